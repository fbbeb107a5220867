module tical_frame_ctl
  import tical_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         locked,
  input  logic                         enable,
  input  logic                         commit_applied,
  input  logic                         dec_lag_write,
  output logic                         active,
  output logic [N_SUB-1:0]             close,
  output logic [7:0]                   frame_position,
  input  logic [N_SUB-1:0][O_W-1:0]    offset_sums,
  input  logic [N_SUB-1:0][G_W-1:0]    gain_sums,
  input  logic [N_SUB-1:0][N_W-1:0]    agree_counts,
  input  logic [N_SUB-1:0][N_W-1:0]    vote_counts,
  output logic                         push_valid,
  output logic [SUM_W-1:0]             push_data,
  input  logic                         fifo_full
);

  function automatic int count_width();
    int width = 0;
    while ((1 << width) < FRAME_WORDS) begin
      width++;
    end
    return width;
  endfunction

  // word counter and staggered closes
  localparam int COUNT_W = count_width();

  logic [COUNT_W-1:0] word_count;
  logic [4:0]         closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else begin
      word_count <= word_count + 1'b1;
    end
  end

  assign closing = word_count[COUNT_W-1:COUNT_W-5];
  assign push_valid = &word_count[COUNT_W-6:0];
  assign frame_position = word_count[COUNT_W-1:COUNT_W-8];

  // Closes are decoded a word ahead to keep the decode out of the accumulator paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close <= '0;
    end else begin
      for (int i = 0; i < N_SUB; i++) begin
        close[i] <= word_count == COUNT_W'(32 * i + 30);
      end
    end
  end

  // statistics run while locked and enabled
  assign active = locked && enable;

  // A commit and a DEC_LAG write count in the first cycle that uses the new bank or the new tap.
  logic commit_event;
  logic dec_lag_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_event <= 1'b0;
      dec_lag_event <= 1'b0;
    end else begin
      commit_event <= commit_applied;
      dec_lag_event <= dec_lag_write;
    end
  end

  // void events and the quiet time before each frame
  logic       void_event;
  logic [5:0] quiet;
  logic       recent_event;
  logic [N_SUB-1:0] void_frame;

  assign void_event = commit_event || dec_lag_event || !active;
  assign recent_event = !quiet[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (void_event) begin
      quiet <= '0;
    end else if (recent_event) begin
      quiet <= quiet + 6'd1;
    end
  end

  // The frame open at reset is void.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      void_frame <= '1;
    end else begin
      for (int i = 0; i < N_SUB; i++) begin
        if (close[i]) begin
          void_frame[i] <= void_event || recent_event;
        end else if (void_event) begin
          void_frame[i] <= 1'b1;
        end
      end
    end
  end

  // The parity flop settles at the end of each cycle, so an entry takes the epoch of its frame's last cycle.
  logic epoch;

  always_ff @(posedge clk) begin
    if (!rst_n || !locked) begin
      epoch <= 1'b0;
    end else if (commit_event) begin
      epoch <= ~epoch;
    end
  end

  // closing entry
  logic                  void_selected;
  logic [O_W-1:0]        offset_selected;
  logic [G_W-1:0]        gain_selected;
  logic [N_W-1:0]        agree_selected;
  logic [N_W-1:0]        count_selected;
  logic signed [K_W-1:0] skew_selected;

  always_comb begin
    void_selected = 1'b0;
    offset_selected = '0;
    gain_selected = '0;
    agree_selected = '0;
    count_selected = '0;
    for (int i = 0; i < N_SUB; i++) begin
      void_selected = void_selected | (void_frame[i] & close[i]);
      offset_selected = offset_selected | (offset_sums[i] & {O_W{close[i]}});
      gain_selected = gain_selected | (gain_sums[i] & {G_W{close[i]}});
      agree_selected = agree_selected | (agree_counts[i] & {N_W{close[i]}});
      count_selected = count_selected | (vote_counts[i] & {N_W{close[i]}});
    end
  end

  assign skew_selected = (K_W'(agree_selected) << 1) - K_W'(count_selected);
  assign push_data = {epoch, !void_selected, closing, count_selected, skew_selected, gain_selected,
                      offset_selected};

  // The top never stalls the sum crossing in functional mode, so an entry must never meet a full FIFO.
  always @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(push_valid && fifo_full));
    end
  end

endmodule
