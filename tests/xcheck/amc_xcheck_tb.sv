// ==========================================================================
// amc_xcheck_tb.sv : four-state check of control outputs after reset
// ==========================================================================

`timescale 1ns/1ps

module amc_xcheck_tb;

  // Clocks and reset
  logic aclk = 1'b0;
  logic mclk = 1'b0;
  logic dclk = 1'b0;
  logic rst_n = 1'b0;

  always #8.0  aclk = ~aclk;
  always #6.0  mclk = ~mclk;
  always #10.0 dclk = ~dclk;

  // Inputs held at known values
  logic [255:0] samp_data   = '0;
  logic         samp_valid  = 1'b0;
  logic         trig_strobe = 1'b0;
  logic [4:0]   trig_offset = '0;
  logic [127:0] dfi0_rddata = '0;
  logic [3:0]   dfi0_rddata_valid = '0;
  logic         dfi0_init_complete = 1'b0;
  logic [127:0] dfi1_rddata = '0;
  logic [3:0]   dfi1_rddata_valid = '0;
  logic         dfi1_init_complete = 1'b0;
  logic         rb_ready  = 1'b0;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in   = '0;

  // Outputs
  logic [55:0]  dfi0_address, dfi1_address;
  logic [11:0]  dfi0_bank, dfi1_bank;
  logic [3:0]   dfi0_ras_n, dfi0_cas_n, dfi0_we_n, dfi0_cs_n;
  logic [3:0]   dfi1_ras_n, dfi1_cas_n, dfi1_we_n, dfi1_cs_n;
  logic [3:0]   dfi0_cke, dfi0_odt, dfi0_reset_n, dfi0_wrdata_en, dfi0_rddata_en;
  logic [3:0]   dfi1_cke, dfi1_odt, dfi1_reset_n, dfi1_wrdata_en, dfi1_rddata_en;
  logic [127:0] dfi0_wrdata, dfi1_wrdata;
  logic [15:0]  dfi0_wrdata_mask, dfi1_wrdata_mask;
  logic         dfi0_init_start, dfi1_init_start;
  logic [63:0]  rb_data;
  logic         rb_valid;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic [7:0]   scan_out;

  valerian_amc dut (.*);

  // Control outputs
  logic [65:0] control;
  assign control = {dfi0_ras_n, dfi0_cas_n, dfi0_we_n, dfi0_cs_n,
                    dfi1_ras_n, dfi1_cas_n, dfi1_we_n, dfi1_cs_n,
                    dfi0_cke, dfi0_odt, dfi0_reset_n, dfi0_wrdata_en, dfi0_rddata_en,
                    dfi1_cke, dfi1_odt, dfi1_reset_n, dfi1_wrdata_en, dfi1_rddata_en,
                    dfi0_init_start, dfi1_init_start, rb_valid, reg_ack};

  int errors = 0;
  int checks = 0;
  int commands = 0;

  // Register write
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    @(posedge mclk);
    reg_req   <= 1'b1;
    reg_we    <= 1'b1;
    reg_addr  <= addr;
    reg_wdata <= data;
    do @(posedge mclk); while (!reg_ack);
    reg_req <= 1'b0;
    reg_we  <= 1'b0;
  endtask

  // Reset, then start the scheduler and a record with frequent refresh
  initial begin
    #100.0;
    rst_n = 1'b1;
    #400.0;
    reg_write(8'h38, {16'd200, 16'd54});
    reg_write(8'h40, 32'h0000_001B);
    reg_write(8'h04, 32'h0000_0001);
    @(posedge aclk);
    samp_valid <= 1'b1;
  end

  // Sample after every domain has left reset
  initial begin
    #160.0;
    repeat (3000) begin
      @(negedge mclk);
      checks++;
      if (dfi0_cs_n !== 4'hf && dfi1_cs_n !== 4'hf) commands++;
      if ($isunknown(control)) begin
        errors++;
        if (errors < 10) $display("XCHECK unknown control output at %0t: %b", $time, control);
      end
    end
    $display("XCHECK %0d slots with commands on both channels", commands);
    if (errors == 0 && checks == 3000 && commands >= 100) begin
      $display("XCHECK %0d samples, no unknown control output", checks);
      $display("BENCH PASS");
    end else begin
      $display("XCHECK %0d of %0d samples unknown, or too few commands", errors, checks);
      $display("BENCH FAIL");
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
