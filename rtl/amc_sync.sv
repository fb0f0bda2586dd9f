// ==========================================================================
// amc_sync.sv : two-flop synchroniser, one per bit
// ==========================================================================

module amc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The first stage may go metastable; it feeds only the second stage.
  // Tools find both stages by the names sync_meta and sync_out.
  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_out;

  // Two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= '0;
      sync_out  <= '0;
    end else begin
      sync_meta <= d;
      sync_out  <= sync_meta;
    end
  end

  assign q = sync_out;

endmodule
