// ==========================================================================
// amc_regport.sv : register port registers at the pins
// ==========================================================================

module amc_regport (
  // clock and reset
  input  logic        mclk,
  input  logic        rst_mn,

  // register port pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // register file
  output logic        port_req,
  output logic        port_we,
  output logic [7:0]  port_addr,
  output logic [31:0] port_wdata,
  input  logic [31:0] port_rdata
);

  // ------------------------------------------------------------------------
  // Request capture
  // ------------------------------------------------------------------------
  // The master holds its request until it sees reg_ack, so the request is
  // taken once: port_req and reg_ack block it in the two cycles after.
  logic take;

  assign take = reg_req & ~port_req & ~reg_ack;

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      port_req <= 1'b0;
    end else begin
      port_req <= take;
    end
  end

  // Held from one request to the next
  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      port_we    <= 1'b0;
      port_addr  <= '0;
      port_wdata <= '0;
    end else if (take) begin
      port_we    <= reg_we;
      port_addr  <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // ------------------------------------------------------------------------
  // Acknowledgement and read data
  // ------------------------------------------------------------------------
  // reg_rdata is 0 but in the acknowledgement of a read; outside it and the
  // cycle after, it holds its 0.
  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= port_req;
      if (port_req || reg_ack) begin
        reg_rdata <= (port_req && !port_we) ? port_rdata : 32'h0000_0000;
      end
    end
  end

endmodule
