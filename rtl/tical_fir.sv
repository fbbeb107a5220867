module tical_fir
  import tical_pkg::*;
#(
  parameter int COEF_BITS = COEF_W
) (
  input  logic                        clk,
  input  logic signed [SAMPLE_W-1:0]  sample_s1,
  output logic signed [SAMPLE_W-1:0]  sample_s2,
  input  logic signed [SAMPLE_W-1:0]  prev_sample,
  input  logic signed [SAMPLE_W-1:0]  next_sample,
  input  logic signed [COEF_BITS-1:0] offset_coef,
  input  logic signed [COEF_BITS-1:0] gain_coef,
  input  logic signed [COEF_BITS-1:0] skew_coef,
  output logic [1:0]                  slope,
  output logic signed [OUT_W-1:0]     sample_s4,
  output logic signed [OUT_W-1:0]     corrected
);

  // The sum is held in units of 2^-SHIFT output steps until it is rounded.
  localparam int SHIFT = COEF_BITS + 3;
  localparam int TOTAL_W = COEF_BITS + 12;
  localparam int DIGITS = (COEF_BITS + 1) / 2;
  localparam int EARLY = DIGITS + 4;
  localparam int LATE = DIGITS;
  localparam int MAX_ROWS = 12;

  function automatic int reduced(input int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  // The skew rows wait for the difference, so they join the tree once the early rows are down to three.
  function automatic int inject_level();
    int rows = EARLY;
    int level = 0;
    while (rows > 3) begin
      rows = reduced(rows);
      level++;
    end
    return level;
  endfunction

  function automatic int rows_at(input int target);
    int rows = EARLY;
    for (int level = 0; level < target; level++) begin
      rows = reduced(rows) + ((level + 1 == inject_level()) ? LATE : 0);
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int level = inject_level();
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  // Every row has its sign bit inverted in place, and this constant undoes the inversions.
  function automatic logic [TOTAL_W-1:0] tree_constant();
    logic [TOTAL_W-1:0] value = TOTAL_W'(1) << (SHIFT - 1);
    value = value - (TOTAL_W'(1) << (COEF_BITS + 10));
    value = value - (TOTAL_W'(1) << (COEF_BITS + 7));
    for (int k = 0; k < DIGITS; k++) begin
      value = value - (TOTAL_W'(1) << (2 * k + 9));
    end
    return value;
  endfunction

  function automatic int prefix_depth();
    int depth = 0;
    while ((1 << depth) < SAMPLE_W + 1) begin
      depth++;
    end
    return depth;
  endfunction

  localparam int PREFIX_LEVELS = prefix_depth();
  localparam int INJECT = inject_level();
  localparam int LEVELS = tree_levels();

  logic [SAMPLE_W:0]               minuend;
  logic [SAMPLE_W:0]               subtrahend;
  logic [SAMPLE_W:0]               half_sum;
  logic [SAMPLE_W:0]               generate_prefix [PREFIX_LEVELS+1];
  logic [SAMPLE_W:0]               propagate_prefix [PREFIX_LEVELS+1];
  logic signed [SAMPLE_W:0]        difference;
  logic [2*DIGITS:0]               gain_bits;
  logic [2*DIGITS:0]               skew_bits;
  logic [DIGITS-1:0]               gain_neg;
  logic [DIGITS-1:0]               skew_neg;
  logic [DIGITS-1:0][SAMPLE_W:0]   gain_rows;
  logic [DIGITS-1:0][SAMPLE_W+1:0] skew_rows;
  logic [TOTAL_W-1:0]              correction_row;
  logic [EARLY-1:0][TOTAL_W-1:0]   early_rows;
  logic [LATE-1:0][TOTAL_W-1:0]    late_rows;
  logic [MAX_ROWS-1:0][TOTAL_W-1:0] tree [LEVELS+1];
  logic [TOTAL_W-1:0]              sum_s3;
  logic [TOTAL_W-1:0]              carry_s3;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOTAL_W-1:0]              total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [OUT_W:0]                  rounded;
  logic [OUT_W-1:0]                saturated;

  // aligned word
  always_ff @(posedge clk) begin
    sample_s2 <= sample_s1;
  end

  // The difference is a parallel-prefix subtraction because it sits ahead of the skew product.
  assign minuend = (SAMPLE_W + 1)'(next_sample);
  assign subtrahend = ~((SAMPLE_W + 1)'(prev_sample));
  assign half_sum = minuend ^ subtrahend;
  assign generate_prefix[0] = (minuend & subtrahend) | {{SAMPLE_W{1'b0}}, half_sum[0]};
  assign propagate_prefix[0] = half_sum;

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : prefix
    localparam int SPAN = 1 << level;

    for (genvar bit_index = 0; bit_index <= SAMPLE_W; bit_index++) begin : column
      if (bit_index >= SPAN) begin : combine
        assign generate_prefix[level+1][bit_index] = generate_prefix[level][bit_index]
            | (propagate_prefix[level][bit_index] & generate_prefix[level][bit_index-SPAN]);
        assign propagate_prefix[level+1][bit_index] = propagate_prefix[level][bit_index]
            & propagate_prefix[level][bit_index-SPAN];
      end else begin : keep
        assign generate_prefix[level+1][bit_index] = generate_prefix[level][bit_index];
        assign propagate_prefix[level+1][bit_index] = propagate_prefix[level][bit_index];
      end
    end
  end

  // carry in of the negation
  assign difference = half_sum ^ {generate_prefix[PREFIX_LEVELS][SAMPLE_W-1:0], 1'b1};

  // slope
  assign slope = {difference != '0, difference[SAMPLE_W]};

  // radix-4 booth digits of the coefficients
  assign gain_bits = {(2 * DIGITS)'(gain_coef), 1'b0};
  assign skew_bits = {(2 * DIGITS)'(skew_coef), 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : digit
    logic [2:0] gain_group;
    logic [2:0] skew_group;
    logic [SAMPLE_W:0]   gain_magnitude;
    logic [SAMPLE_W+1:0] skew_magnitude;

    assign gain_group = gain_bits[2*k+2:2*k];
    assign skew_group = skew_bits[2*k+2:2*k];

    always_comb begin
      case (gain_group)
        3'b001, 3'b010, 3'b101, 3'b110: gain_magnitude = (SAMPLE_W + 1)'(sample_s2);
        3'b011, 3'b100:                 gain_magnitude = {sample_s2, 1'b0};
        default:                        gain_magnitude = '0;
      endcase
      case (skew_group)
        3'b001, 3'b010, 3'b101, 3'b110: skew_magnitude = (SAMPLE_W + 2)'(difference);
        3'b011, 3'b100:                 skew_magnitude = {difference, 1'b0};
        default:                        skew_magnitude = '0;
      endcase
    end

    assign gain_neg[k] = gain_group[2];
    assign skew_neg[k] = skew_group[2];
    assign gain_rows[k] = gain_magnitude ^ {(SAMPLE_W + 1){gain_neg[k]}};
    assign skew_rows[k] = skew_magnitude ^ {(SAMPLE_W + 2){skew_neg[k]}};

    // gain rows, doubled
    assign early_rows[4+k] = TOTAL_W'({~gain_rows[k][SAMPLE_W], gain_rows[k][SAMPLE_W-1:0]}) << (2 * k + 1);
    assign late_rows[k] = TOTAL_W'({~skew_rows[k][SAMPLE_W+1], skew_rows[k][SAMPLE_W:0]}) << (2 * k);
    assign correction_row[2*k] = skew_neg[k];
    assign correction_row[2*k+1] = gain_neg[k];
  end

  assign correction_row[TOTAL_W-1:2*DIGITS] = '0;

  // constant, increments, unit gain and offset
  assign early_rows[0] = tree_constant();
  assign early_rows[1] = correction_row;
  assign early_rows[2] = TOTAL_W'({~sample_s2[SAMPLE_W-1], sample_s2[SAMPLE_W-2:0]}) << (COEF_BITS + 4);
  assign early_rows[3] = TOTAL_W'({~offset_coef[COEF_BITS-1], offset_coef[COEF_BITS-2:0]}) << 8;

  // carry-save tree
  assign tree[0] = (MAX_ROWS * TOTAL_W)'(early_rows);

  for (genvar level = 0; level < LEVELS; level++) begin : stage
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int OUTPUTS = reduced(COUNT);

    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [TOTAL_W-1:0] a;
      logic [TOTAL_W-1:0] b;
      logic [TOTAL_W-1:0] c;

      assign a = tree[level][3*group];
      assign b = tree[level][3*group+1];
      assign c = tree[level][3*group+2];
      assign tree[level+1][2*group] = a ^ b ^ c;
      assign tree[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : pass
      assign tree[level+1][row-GROUPS] = tree[level][row];
    end

    if (level + 1 == INJECT) begin : merge
      for (genvar row = 0; row < LATE; row++) begin : late
        assign tree[level+1][OUTPUTS+row] = late_rows[row];
      end
      for (genvar row = OUTPUTS + LATE; row < MAX_ROWS; row++) begin : unused
        assign tree[level+1][row] = '0;
      end
    end else begin : fill
      for (genvar row = OUTPUTS; row < MAX_ROWS; row++) begin : unused
        assign tree[level+1][row] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_s3 <= tree[LEVELS][0];
    carry_s3 <= tree[LEVELS][1];
  end

  // add, round and saturate
  assign total = sum_s3 + carry_s3;
  assign rounded = total[TOTAL_W-1:SHIFT];
  assign saturated = (rounded[OUT_W] == rounded[OUT_W-1]) ? rounded[OUT_W-1:0]
                   : {rounded[OUT_W], {(OUT_W - 1){~rounded[OUT_W]}}};

  always_ff @(posedge clk) begin
    sample_s4 <= saturated;
    corrected <= sample_s4;
  end

endmodule
