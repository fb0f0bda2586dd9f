# Valerian-AMC: the limits of the block's specification (requirements, 2026-12-20).
# Names fixed by the architecture: level valerian_amc; clocks mclk, aclk, dclk;
# modes func and shift; port prefixes samp_, trig_, dfi0_, dfi1_, rb_, reg_, scan_.
# Skew, insertion delay, utilisation, hold-buffer area and idle power are measured
# by the project's own scripts, not here.

kind = "block"
kit = "sky130hd"
cells = 72000                 # ceiling: twice the planned 36,000 cells

[limits]
ir_drop_pct = 3               # static drop per rail

[routing]
top_layer = "met4"            # signals on met1 to met4
top_supply_layer = "met5"     # met4 and met5 carry the chip's grid

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.0   # each SRAM draws 7 mW when active
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 7.0

# Clocks: setup uncertainty 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["mclk"]
modes = ["func"]
period_ns = 12.0              # 83.33 MHz
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 16.0              # 62.5 MHz
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["dclk"]
modes = ["func"]
period_ns = 20.0              # 50 MHz
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0              # scan shift at 25 MHz on all three roots
uncertainty_ns = [0.05, 1.20]

# Port budgets, in percent of the port's clock, in both modes.
[[timing.port]]
name = ["samp_*"]             # west: sample words on aclk
modes = ["func", "shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["trig_*"]             # west: trigger from across the die
modes = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["dfi0_*", "dfi1_*"]   # south: both DFI ports
modes = ["func", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["rb_*"]               # north: readback on dclk, adjacent neighbour
modes = ["func", "shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["reg_*", "scan_*", "test_mode"]   # north: chip control is far
modes = ["func", "shift"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Throughput, from the bench's workload run.
[[goal]]
figure = "bench_ingress_drops"            # sample words lost at full rate
max = 0

[[goal]]
figure = "bench_readback_mclk_per_word"   # one 256-bit readback word every 8 mclk
max = 8.0

[[goal]]
figure = "die_area_um2"                   # outline fixed at RTL freeze: 2,414.08 x 1,743.52 um
max = 4209000
