module tical_coef_bank
  import tical_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           locked,
  input  logic                           step_valid,
  output logic                           step_ready,
  input  logic [STEP_W-1:0]              step_data,
  output logic [N_SUB-1:0][COEF_W-1:0]   offset_coefs,
  output logic [N_SUB-1:0][COEF_W-1:0]   gain_coefs,
  output logic [N_SUB-1:0][COEF_W-1:0]   skew_coefs,
  input  logic                           view_shadow,
  input  logic [4:0]                     view_index,
  output logic [COEF_W-1:0]              view_offset,
  output logic [COEF_W-1:0]              view_gain,
  output logic [COEF_W-1:0]              view_skew,
  output logic                           skew_saturated,
  output logic                           commit_applied,
  output logic                           commit_rejected,
  output logic [7:0]                     commit_count
);

  localparam logic signed [COEF_W-1:0] COEF_MAX = {1'b0, {(COEF_W - 1){1'b1}}};
  localparam logic signed [COEF_W-1:0] COEF_MIN = {1'b1, {(COEF_W - 1){1'b0}}};
  localparam int TOTAL_W = COEF_W + 5;
  localparam int WIDE_W = COEF_W + 2;

  function automatic logic signed [COEF_W-1:0] stepped(input logic signed [COEF_W-1:0] value,
                                                       input logic [1:0] code);
    if (code == 2'b01 && value != COEF_MAX) begin
      return value + 1'b1;
    end else if (code == 2'b11 && value != COEF_MIN) begin
      return value - 1'b1;
    end
    return value;
  endfunction

  logic signed [COEF_W-1:0] offset_shadow [N_SUB];
  logic signed [COEF_W-1:0] gain_shadow [N_SUB];
  logic signed [COEF_W-1:0] skew_shadow [N_SUB];
  logic signed [COEF_W-1:0] offset_active [N_SUB];
  logic signed [COEF_W-1:0] gain_active [N_SUB];
  logic signed [COEF_W-1:0] skew_active [N_SUB];

  // entry register
  logic                 entry_valid;
  logic [STEP_W-1:0]    entry;
  logic                 entry_commit;
  logic [1:0]           entry_skew_step;
  logic [1:0]           entry_gain_step;
  logic [1:0]           entry_offset_step;
  logic [4:0]           entry_index;
  logic                 step_stage;
  logic                 summing;
  logic                 adding;
  logic                 adding_first;
  logic                 quotient_stage;
  logic                 apply_stage;
  logic [N_SUB-1:0]     written;

  // While unlocked every entry is popped and dropped.
  assign step_ready = !locked
                   || !(entry_valid || step_stage || summing || adding || quotient_stage || apply_stage);
  assign {entry_commit, entry_skew_step, entry_gain_step, entry_offset_step, entry_index} = entry;

  always_ff @(posedge clk) begin
    if (!rst_n || !locked) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= step_valid && step_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid && step_ready) begin
      entry <= step_data;
    end
  end

  // A commit runs only once every shadow set was stepped since the last one. Losing lock abandons it.
  logic       commit_start;
  logic [4:0] sum_index;

  assign commit_start = entry_valid && entry_commit && (&written);

  always_ff @(posedge clk) begin
    if (!rst_n || !locked) begin
      commit_rejected <= 1'b0;
      step_stage <= 1'b0;
      summing <= 1'b0;
      sum_index <= '0;
      quotient_stage <= 1'b0;
      apply_stage <= 1'b0;
    end else begin
      commit_rejected <= entry_valid && entry_commit && !(&written);
      step_stage <= entry_valid && !entry_commit;
      if (commit_start) begin
        summing <= 1'b1;
      end else if (&sum_index) begin
        summing <= 1'b0;
      end
      if (summing) begin
        sum_index <= sum_index + 5'd1;
      end
      quotient_stage <= adding && !summing;
      apply_stage <= quotient_stage;
    end
  end

  // shadow read for steps, for the skew sum and for the register view
  logic [4:0]               shadow_index;
  logic [N_SUB-1:0]         shadow_select;
  logic [N_SUB-1:0]         active_select;
  logic signed [COEF_W-1:0] offset_selected;
  logic signed [COEF_W-1:0] gain_selected;
  logic signed [COEF_W-1:0] skew_selected;
  logic signed [COEF_W-1:0] offset_viewed;
  logic signed [COEF_W-1:0] gain_viewed;
  logic signed [COEF_W-1:0] skew_viewed;

  assign shadow_index = summing ? sum_index : entry_valid ? entry_index : view_index;
  assign shadow_select = N_SUB'(1) << shadow_index;
  assign active_select = N_SUB'(1) << view_index;

  always_comb begin
    offset_selected = '0;
    gain_selected = '0;
    skew_selected = '0;
    offset_viewed = '0;
    gain_viewed = '0;
    skew_viewed = '0;
    for (int j = 0; j < N_SUB; j++) begin
      offset_selected = offset_selected | (offset_shadow[j] & {COEF_W{shadow_select[j]}});
      gain_selected = gain_selected | (gain_shadow[j] & {COEF_W{shadow_select[j]}});
      skew_selected = skew_selected | (skew_shadow[j] & {COEF_W{shadow_select[j]}});
      offset_viewed = offset_viewed | (offset_active[j] & {COEF_W{active_select[j]}});
      gain_viewed = gain_viewed | (gain_active[j] & {COEF_W{active_select[j]}});
      skew_viewed = skew_viewed | (skew_active[j] & {COEF_W{active_select[j]}});
    end
  end

  // A step reads its set in one cycle and writes it back in the next, to keep the read mux and the
  // write decode in separate cycles.
  logic signed [COEF_W-1:0] offset_held;
  logic signed [COEF_W-1:0] gain_held;
  logic signed [COEF_W-1:0] skew_held;

  always_ff @(posedge clk) begin
    offset_held <= offset_selected;
    gain_held <= gain_selected;
    skew_held <= skew_selected;
  end

  // skew sum, one held shadow set per cycle
  logic signed [TOTAL_W-1:0] skew_total;

  always_ff @(posedge clk) begin
    if (!rst_n || !locked) begin
      adding <= 1'b0;
      adding_first <= 1'b0;
    end else begin
      adding <= summing;
      adding_first <= summing && sum_index == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (adding) begin
      skew_total <= (adding_first ? TOTAL_W'(0) : skew_total) + TOTAL_W'(skew_held);
    end
  end

  // floor and rotated remainder
  logic signed [COEF_W-1:0] quotient;
  logic [4:0]               remainder;
  logic [4:0]               rotation;
  logic [N_SUB-1:0]         ones;
  logic [N_SUB-1:0]         extra_mask;

  assign quotient = skew_total[TOTAL_W-1:5];
  assign remainder = skew_total[4:0];
  assign ones = (N_SUB'(1) << remainder) - 1'b1;

  always_ff @(posedge clk) begin
    extra_mask <= (ones << rotation) | (ones >> (N_SUB - int'(rotation)));
  end

  // centred skews, saturated
  logic signed [COEF_W-1:0] skew_centred [N_SUB];
  logic [N_SUB-1:0]         clipped;

  for (genvar j = 0; j < N_SUB; j++) begin : centre
    logic signed [WIDE_W-1:0] wide;

    assign wide = WIDE_W'(skew_shadow[j]) - WIDE_W'(quotient) - WIDE_W'(extra_mask[j]);
    assign clipped[j] = wide > WIDE_W'(COEF_MAX) || wide < WIDE_W'(COEF_MIN);
    assign skew_centred[j] = wide > WIDE_W'(COEF_MAX) ? COEF_MAX
                           : wide < WIDE_W'(COEF_MIN) ? COEF_MIN
                           : wide[COEF_W-1:0];
  end

  // banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < N_SUB; j++) begin
        offset_shadow[j] <= '0;
        gain_shadow[j] <= '0;
        skew_shadow[j] <= '0;
        offset_active[j] <= '0;
        gain_active[j] <= '0;
        skew_active[j] <= '0;
      end
    end else if (!locked) begin
      for (int j = 0; j < N_SUB; j++) begin
        offset_shadow[j] <= offset_active[j];
        gain_shadow[j] <= gain_active[j];
        skew_shadow[j] <= skew_active[j];
      end
    end else if (apply_stage) begin
      for (int j = 0; j < N_SUB; j++) begin
        skew_shadow[j] <= skew_centred[j];
        offset_active[j] <= offset_shadow[j];
        gain_active[j] <= gain_shadow[j];
        skew_active[j] <= skew_centred[j];
      end
    end else if (step_stage) begin
      offset_shadow[entry_index] <= stepped(offset_held, entry_offset_step);
      gain_shadow[entry_index] <= stepped(gain_held, entry_gain_step);
      skew_shadow[entry_index] <= stepped(skew_held, entry_skew_step);
    end
  end

  // commit bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      rotation <= '0;
      skew_saturated <= 1'b0;
      commit_count <= '0;
    end else if (!locked) begin
      written <= '0;
    end else if (apply_stage) begin
      written <= '0;
      rotation <= rotation + remainder;
      skew_saturated <= |clipped;
      commit_count <= commit_count + 8'd1;
    end else if (step_stage) begin
      written[entry_index] <= 1'b1;
    end
  end

  assign commit_applied = apply_stage && locked;

  // register view
  always_ff @(posedge clk) begin
    if (!view_shadow) begin
      view_offset <= offset_viewed;
      view_gain <= gain_viewed;
      view_skew <= skew_viewed;
    end else if (!entry_valid && !summing) begin
      view_offset <= offset_selected;
      view_gain <= gain_selected;
      view_skew <= skew_selected;
    end
  end

  for (genvar j = 0; j < N_SUB; j++) begin : outputs
    assign offset_coefs[j] = offset_active[j];
    assign gain_coefs[j] = gain_active[j];
    assign skew_coefs[j] = skew_active[j];
  end

endmodule
