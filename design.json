{
  "top": "valerian_amc",
  "files": [
    "rtl/amc_pkg.sv",
    "rtl/amc_sync.sv",
    "rtl/amc_rst_sync.sv",
    "rtl/amc_cg.sv",
    "rtl/amc_sram_512x32.sv",
    "rtl/amc_sram_256x32.sv",
    "rtl/amc_wfifo.sv",
    "rtl/amc_evfifo.sv",
    "rtl/amc_sched.sv",
    "rtl/amc_dfi.sv",
    "rtl/amc_channel.sv",
    "rtl/amc_ingress.sv",
    "rtl/amc_rec_chan.sv",
    "rtl/amc_rec_rd.sv",
    "rtl/amc_recmgr.sv",
    "rtl/amc_readback.sv",
    "rtl/amc_regs.sv",
    "rtl/amc_regport.sv",
    "rtl/valerian_amc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "aclk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "dclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "valerian_amc_tb",
    "files": [
      "tb/amc_tb_pkg.sv",
      "tb/amc_tb_sb.sv",
      "tb/amc_tb_src.sv",
      "tb/amc_tb_regs.sv",
      "tb/amc_tb_sink.sv",
      "tb/amc_tb_dfi.sv",
      "tb/valerian_amc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=triggers",
      "+test=refusals",
      "+test=hold,readback_end",
      "+test=backpressure",
      "+test=restart,stopped_reads",
      "+test=overflow",
      "+test=registers,guard,dcmd",
      "+test=reset",
      "+test=model +case=model_a,model_b,model_c,model_d",
      "+test=counts",
      "+test=startfull,lastword"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/amc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/valerian_amc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}