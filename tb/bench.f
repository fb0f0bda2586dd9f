// ==========================================================================
// bench.f : file list of the top-level bench
// ==========================================================================
-y rtl
-y tb/models
rtl/amc_pkg.sv
rtl/valerian_amc.sv
tb/amc_tb_pkg.sv
tb/amc_tb_sb.sv
tb/amc_tb_src.sv
tb/amc_tb_regs.sv
tb/amc_tb_sink.sv
tb/amc_tb_dfi.sv
tb/valerian_amc_tb.sv
