// ==========================================================================
// amc_sync_meta.sv : synchroniser model with metastable first stage
// ==========================================================================

module amc_sync
  import amc_tb_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_out;

  // Input as the first stage sees it, after the path delay
  logic [WIDTH-1:0] d_late;
  logic [WIDTH-1:0] d_path;
  real              delay_ns;

  // Input history per bit
  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] prior;
  realtime          changed[WIDTH];

  // Clock period and random state
  realtime     last_edge;
  real         period;
  int unsigned state;
  int unsigned captures;
  int unsigned wide;

  // Seed from +meta_seed and the instance name, so each instance draws
  // its own repeatable sequence without touching the bench's $urandom
  initial begin
    string name;
    string pattern;
    string text;
    int unsigned seed;
    if (!$value$plusargs("meta_seed=%d", seed)) seed = 1;
    name = $sformatf("%m");

    // A crossing path slower than the others by +sync_delay_ns, on the
    // instances whose path contains +sync_delay_inst. It stands for a
    // routed aclk to mclk path within the constraints' 12 ns bound, which
    // bounds no path against another.
    delay_ns = 0.0;
    if ($value$plusargs("sync_delay_inst=%s", pattern) && $value$plusargs("sync_delay_ns=%s", text)) begin
      for (int i = 0; i + pattern.len() <= name.len(); i++) begin
        if (name.substr(i, i + pattern.len() - 1) == pattern) delay_ns = text.atoreal();
      end
    end
    if (delay_ns > 0.0) begin
      meta_delayed++;
      $display("DELAY %m width %0d: input path %0.1f ns late", WIDTH, delay_ns);
    end
    d_late = d;
    state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int i = 0; i < name.len(); i++) begin
      state = (state ^ 32'(name[i])) * 32'h0100_0193;
    end
    if (state == 0) state = 32'h1;
    seen = d;
    prior = d;
    for (int i = 0; i < WIDTH; i++) begin
      changed[i] = -1.0e9;
    end
    last_edge = -1.0e9;
    period = 0.0;
  end

  function automatic bit coin();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  always @(d) begin
    d_late <= #(delay_ns) d;
  end

  assign d_path = (delay_ns > 0.0) ? d_late : d;

  // Time of each bit's last change and the value it left
  always @(d_path) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d_path[i] !== seen[i]) begin
        prior[i] = seen[i];
        changed[i] = $realtime;
      end
    end
    seen = d_path;
  end

  // First stage: a bit that changed within the last tenth of a period
  // resolves to either value
  // The shortest interval between rising edges, since a gated clock
  // leaves long gaps that are not its period
  always @(posedge clk) begin
    if (last_edge > 0.0 && (period == 0.0 || $realtime - last_edge < period)) begin
      period = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  always @(posedge clk or negedge rst_n) begin
    logic [WIDTH-1:0] value;
    int late;
    if (!rst_n) begin
      sync_meta <= '0;
      sync_out  <= '0;
    end else begin
      value = d_path;
      late = 0;
      for (int i = 0; i < WIDTH; i++) begin
        if (period > 0.0 && $realtime - changed[i] < 0.1 * period) begin
          late++;
          if (coin()) value[i] = prior[i];
        end
      end
      if (late > 0) begin
        captures++;
        meta_captures++;
      end
      if (late > 1) begin
        wide++;
        meta_wide++;
      end
      sync_meta <= value;
      sync_out  <= sync_meta;
    end
  end

  assign q = sync_out;

  final begin
    if (captures > 0) begin
      $display("META %m width %0d: %0d captures in the aperture, %0d with several bits", WIDTH, captures, wide);
    end
  end

endmodule
