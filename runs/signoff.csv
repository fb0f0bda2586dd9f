name,figure,value
valerian_amc,bench_counts_clear_in_aperture,0
valerian_amc,bench_counts_reads_late,0
valerian_amc,bench_counts_reads_neither,0
valerian_amc,bench_counts_starts,16
valerian_amc,bench_full_end_ns,70259
valerian_amc,bench_full_start_ns,21959
valerian_amc,bench_idle_end_ns,120311
valerian_amc,bench_idle_start_ns,96307
valerian_amc,bench_ingress_drops,0
valerian_amc,bench_readback_mclk_per_word,7.86
valerian_amc,bench_startfull_starts,8
valerian_amc,cell_area_um2,534355
valerian_amc,core_area_um2,4.09724e+06
valerian_amc,die_area_um2,4.18541e+06
valerian_amc,excepted_endpoints,9040
valerian_amc,exceptions,6
valerian_amc,hold_slack_ns,0.072418
valerian_amc,max_delays_ns,52
valerian_amc,period_ns,12
valerian_amc,power_mw,175.308
valerian_amc,setup_slack_ns,0.448078
valerian_amc,synth_cells,30206
valerian_amc,timed_endpoints,58847
valerian_amc,wire_length_um,3.51959e+06
valerian_amc-eco1,bench_counts_clear_in_aperture,0
valerian_amc-eco1,bench_counts_reads_late,0
valerian_amc-eco1,bench_counts_reads_neither,0
valerian_amc-eco1,bench_counts_starts,16
valerian_amc-eco1,bench_full_end_ns,69839
valerian_amc-eco1,bench_full_start_ns,21539
valerian_amc-eco1,bench_idle_end_ns,120587
valerian_amc-eco1,bench_idle_start_ns,95827
valerian_amc-eco1,bench_ingress_drops,0
valerian_amc-eco1,bench_readback_mclk_per_word,7.86
valerian_amc-eco1,cell_area_um2,533791
valerian_amc-eco1,core_area_um2,4.09724e+06
valerian_amc-eco1,die_area_um2,4.18541e+06
valerian_amc-eco1,excepted_endpoints,8944
valerian_amc-eco1,exceptions,6
valerian_amc-eco1,hold_slack_ns,0.07353
valerian_amc-eco1,max_delays_ns,52
valerian_amc-eco1,period_ns,12
valerian_amc-eco1,power_mw,176.275
valerian_amc-eco1,setup_slack_ns,0.054665
valerian_amc-eco1,synth_cells,30263
valerian_amc-eco1,timed_endpoints,58597
valerian_amc-eco1,wire_length_um,3.5665e+06
valerian_amc-eco2,bench_counts_clear_in_aperture,0
valerian_amc-eco2,bench_counts_reads_late,0
valerian_amc-eco2,bench_counts_reads_neither,0
valerian_amc-eco2,bench_counts_starts,16
valerian_amc-eco2,bench_full_end_ns,70259
valerian_amc-eco2,bench_full_start_ns,21959
valerian_amc-eco2,bench_idle_end_ns,120311
valerian_amc-eco2,bench_idle_start_ns,96307
valerian_amc-eco2,bench_ingress_drops,0
valerian_amc-eco2,bench_readback_mclk_per_word,7.86
valerian_amc-eco2,bench_startfull_starts,8
valerian_amc-eco2,cell_area_um2,537043
valerian_amc-eco2,core_area_um2,4.09724e+06
valerian_amc-eco2,die_area_um2,4.18541e+06
valerian_amc-eco2,excepted_endpoints,9030
valerian_amc-eco2,exceptions,6
valerian_amc-eco2,hold_slack_ns,0.055231
valerian_amc-eco2,max_delays_ns,52
valerian_amc-eco2,period_ns,12
valerian_amc-eco2,power_mw,176.161
valerian_amc-eco2,setup_slack_ns,0.430044
valerian_amc-eco2,synth_cells,30314
valerian_amc-eco2,timed_endpoints,58775
valerian_amc-eco2,wire_length_um,3.56572e+06
