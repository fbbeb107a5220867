module tical_corr
  import tical_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    active,
  input  logic                    close,
  input  logic signed [OUT_W-1:0] sample,
  input  logic [2:0]              decision,
  input  logic [1:0]              slope,
  output logic signed [O_W-1:0]   offset_sum,
  output logic signed [G_W-1:0]   gain_sum,
  output logic [N_W-1:0]          agree_count,
  output logic [N_W-1:0]          vote_count
);

  logic               error_positive;
  logic [1:0]         level;
  logic               slope_nonzero;
  logic               slope_negative;
  logic signed [2:0]  gain_step;
  logic               skew_agrees;
  logic signed [O_W-1:0] offset_next;
  logic signed [G_W-1:0] gain_next;
  logic [N_W-1:0]        agree_next;
  logic [N_W-1:0]        count_next;

  assign error_positive = decision[2];
  assign level = decision[1:0];
  assign slope_nonzero = slope[1];
  assign slope_negative = slope[0];

  // Levels 0 to 3 stand for -3, -1, +1 and +3, and a negative error sign flips them.
  assign gain_step = error_positive ? {~level[1], level[0], 1'b1} : {level[1], ~level[0], 1'b1};

  // Only agreeing votes are counted, and the skew sum is rebuilt as 2 * agree - count at the close.
  assign skew_agrees = error_positive ^ slope_negative;

  // restart on close and in reset
  logic restart;

  assign restart = close || !rst_n;

  always_comb begin
    offset_next = restart ? '0 : offset_sum;
    gain_next = restart ? '0 : gain_sum;
    agree_next = restart ? '0 : agree_count;
    count_next = restart ? '0 : vote_count;
    if (active) begin
      offset_next = offset_next + O_W'(sample);
      gain_next = gain_next + G_W'(gain_step);
      if (slope_nonzero) begin
        agree_next = agree_next + N_W'(skew_agrees);
        count_next = count_next + 1'b1;
      end
    end
  end

  // The reset shares the restart mux, since active is low during reset.
  always_ff @(posedge clk) begin
    offset_sum <= offset_next;
    gain_sum <= gain_next;
    agree_count <= agree_next;
    vote_count <= count_next;
  end

endmodule
