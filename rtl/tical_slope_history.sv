module tical_slope_history
  import tical_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2*N_SUB-1:0]   slope_in,
  input  logic [4:0]           dec_lag_next,
  output logic [2*N_SUB-1:0]   slope_out
);

  localparam int DEPTH = 32;

  // The history shifts by one word per cycle, so the tap is fixed by dec_lag and no write decode is
  // needed. Entry k holds the slope of the word that was in S2 k + 1 cycles earlier.
  logic [2*N_SUB-1:0] entries [DEPTH];

  always_ff @(posedge clk) begin
    entries[0] <= slope_in;
    for (int k = 1; k < DEPTH; k++) begin
      entries[k] <= entries[k-1];
    end
  end

  // The decision word reaches the correlators one cycle after its capture, so the tap for an
  // equalizer delay of DEC_LAG_OFFSET + dec_lag words is dec_lag + DEC_LAG_OFFSET - 1.
  logic [4:0]       tap;
  logic [DEPTH-1:0] tap_select;

  assign tap = dec_lag_next + 5'(DEC_LAG_OFFSET - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_select <= DEPTH'(1) << 5'(DEC_LAG_OFFSET - 1);
    end else begin
      tap_select <= DEPTH'(1) << tap;
    end
  end

  always_comb begin
    slope_out = '0;
    for (int k = 0; k < DEPTH; k++) begin
      slope_out = slope_out | (entries[k] & {(2 * N_SUB){tap_select[k]}});
    end
  end

endmodule
