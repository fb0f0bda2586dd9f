// ==========================================================================
// amc_rst_sync.sv : reset synchroniser, asynchronous assert
// ==========================================================================

module amc_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic rst_meta_n;
  logic rst_out_n;

  // Assert at once, release after two clock edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_meta_n <= 1'b0;
      rst_out_n  <= 1'b0;
    end else begin
      rst_meta_n <= 1'b1;
      rst_out_n  <= rst_meta_n;
    end
  end

  // In test mode the tester drives the reset directly
  assign rst_sync_n = test_mode ? rst_n : rst_out_n;

endmodule
