module tical_lane
  import tical_pkg::*;
(
  input  logic                        rx_clk,
  input  logic                        rx_hclk,
  input  logic                        rx_rst_n,
  input  logic                        cdr_lock,
  input  logic [N_SUB*SAMPLE_W-1:0]   adc_data,
  output logic [N_SUB*OUT_W-1:0]      corr_data,
  input  logic [6*N_SUB-1:0]          dec_data,
  input  logic                        cal_clk,
  input  logic                        cal_rst_n,
  output logic                        sum_valid,
  input  logic                        sum_ready,
  output logic [SUM_W-1:0]            sum_data,
  input  logic                        coef_valid,
  output logic                        coef_ready,
  input  logic [STEP_W-1:0]           coef_data,
  output logic                        lock_cal,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic [7:0]                  ring_in_data,
  input  logic                        ring_in_frame,
  output logic [7:0]                  ring_out_data,
  output logic                        ring_out_frame,
  input  logic                        scan_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [7:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // clock roots
  logic rx_clock;
  logic half_clock;
  logic cal_clock;
  logic ring_clock;

  tical_clock_mux u_rx_clock_mux (
    .clk_func(rx_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(rx_clock)
  );

  tical_clock_mux u_half_clock_mux (
    .clk_func(rx_hclk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(half_clock)
  );

  tical_clock_mux u_cal_clock_mux (
    .clk_func(cal_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(cal_clock)
  );

  tical_clock_mux u_ring_clock_mux (
    .clk_func(ring_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(ring_clock)
  );

  // resets
  logic rx_reset_n;
  logic half_reset_n;
  logic cal_reset_n;
  logic ring_reset_n;

  tical_reset_sync u_rx_reset_sync (
    .clk(rx_clock),
    .rst_n_pin(rx_rst_n),
    .rst_n(rx_reset_n)
  );

  tical_reset_sync u_half_reset_sync (
    .clk(half_clock),
    .rst_n_pin(rx_rst_n),
    .rst_n(half_reset_n)
  );

  tical_reset_sync u_cal_reset_sync (
    .clk(cal_clock),
    .rst_n_pin(cal_rst_n),
    .rst_n(cal_reset_n)
  );

  tical_reset_sync u_ring_reset_sync (
    .clk(ring_clock),
    .rst_n_pin(ring_rst_n),
    .rst_n(ring_reset_n)
  );

  // the cal_clk reset as seen on rx_clk
  logic cal_rx_reset_n;

  tical_reset_sync u_cal_rx_reset_sync (
    .clk(rx_clock),
    .rst_n_pin(cal_rst_n),
    .rst_n(cal_rx_reset_n)
  );

  // lock state
  logic       cdr_locked;
  logic [5:0] lock_count;
  logic       locked;

  tical_sync u_lock_sync (
    .clk(rx_clock),
    .rst_n(rx_reset_n),
    .d(cdr_lock),
    .q(cdr_locked)
  );

  // Any loss of lock and any cal_clk reset hold the state low for at least 32 cycles, long enough for
  // lock_cal to show it and for the step entries in flight to be discarded.
  always_ff @(posedge rx_clock) begin
    if (!rx_reset_n || !cal_rx_reset_n || !cdr_locked) begin
      lock_count <= '0;
    end else if (!lock_count[5]) begin
      lock_count <= lock_count + 6'd1;
    end
  end

  assign locked = lock_count[5];

  tical_sync u_lock_cal_sync (
    .clk(cal_clock),
    .rst_n(cal_reset_n),
    .d(locked),
    .q(lock_cal)
  );

  // coefficient steps from the top
  logic                         step_valid;
  logic                         step_ready;
  logic [STEP_W-1:0]            step_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                         step_full;
  /* verilator lint_on UNUSEDSIGNAL */

  tical_async_fifo #(
    .WIDTH(STEP_W)
  ) u_step_fifo (
    .wr_clk(cal_clock),
    .wr_rst_n(cal_reset_n),
    .wr_valid(coef_valid),
    .wr_ready(coef_ready),
    .wr_data(coef_data),
    .rd_clk(rx_clock),
    .rd_rst_n(rx_reset_n),
    .rd_valid(step_valid),
    .rd_ready(step_ready),
    .rd_data(step_data),
    .wr_full(step_full)
  );

  // coefficient bank
  logic [N_SUB-1:0][COEF_W-1:0] offset_coefs;
  logic [N_SUB-1:0][COEF_W-1:0] gain_coefs;
  logic [N_SUB-1:0][COEF_W-1:0] skew_coefs;
  logic                         view_shadow;
  logic [4:0]                   view_index;
  logic [COEF_W-1:0]            view_offset;
  logic [COEF_W-1:0]            view_gain;
  logic [COEF_W-1:0]            view_skew;
  logic                         skew_saturated;
  logic                         commit_applied;
  logic                         commit_rejected;
  logic [7:0]                   commit_count;

  tical_coef_bank u_coef_bank (
    .clk(rx_clock),
    .rst_n(rx_reset_n),
    .locked(locked),
    .step_valid(step_valid),
    .step_ready(step_ready),
    .step_data(step_data),
    .offset_coefs(offset_coefs),
    .gain_coefs(gain_coefs),
    .skew_coefs(skew_coefs),
    .view_shadow(view_shadow),
    .view_index(view_index),
    .view_offset(view_offset),
    .view_gain(view_gain),
    .view_skew(view_skew),
    .skew_saturated(skew_saturated),
    .commit_applied(commit_applied),
    .commit_rejected(commit_rejected),
    .commit_count(commit_count)
  );

  // FIR array
  logic [N_SUB-1:0][SAMPLE_W-1:0] samples_s1;
  logic [N_SUB-1:0][SAMPLE_W-1:0] samples_s2;
  logic [SAMPLE_W-1:0]            last_sample_s2;
  logic [N_SUB-1:0][1:0]          slopes;
  logic [N_SUB-1:0][OUT_W-1:0]    samples_s4;

  // input word
  always_ff @(posedge rx_clock) begin
    if (!rx_reset_n) begin
      samples_s1 <= '0;
    end else begin
      samples_s1 <= adc_data;
    end
  end

  // Sub-ADC 31 of the previous word is the left neighbour of sub-ADC 0.
  always_ff @(posedge rx_clock) begin
    last_sample_s2 <= samples_s2[N_SUB-1];
  end

  for (genvar i = 0; i < N_SUB; i++) begin : fir
    logic [SAMPLE_W-1:0] prev_sample;
    logic [SAMPLE_W-1:0] next_sample;

    if (i == 0) begin : wrap_prev
      assign prev_sample = last_sample_s2;
    end else begin : left
      assign prev_sample = samples_s2[i-1];
    end

    // Sub-ADC 0 of the next word is already in S1.
    if (i == N_SUB - 1) begin : wrap_next
      assign next_sample = samples_s1[0];
    end else begin : right
      assign next_sample = samples_s2[i+1];
    end

    tical_fir u_fir (
      .clk(rx_clock),
      .sample_s1(samples_s1[i]),
      .sample_s2(samples_s2[i]),
      .prev_sample(prev_sample),
      .next_sample(next_sample),
      .offset_coef(offset_coefs[i]),
      .gain_coef(gain_coefs[i]),
      .skew_coef(skew_coefs[i]),
      .slope(slopes[i]),
      .sample_s4(samples_s4[i]),
      .corrected(corr_data[OUT_W*i+:OUT_W])
    );
  end

  // ring registers
  logic       tgt_valid;
  logic       tgt_write;
  logic [7:0] tgt_addr;
  logic [7:0] tgt_wdata;
  logic [7:0] tgt_rdata;
  logic       tgt_error;
  logic       enable;
  logic       dec_lag_write;
  logic [4:0] dec_lag_next;
  logic [7:0] frame_position;

  tical_ring_node u_ring_node (
    .ring_clk(ring_clock),
    .ring_rst_n(ring_reset_n),
    .in_data(ring_in_data),
    .in_frame(ring_in_frame),
    .out_data(ring_out_data),
    .out_frame(ring_out_frame),
    .tgt_clk(rx_clock),
    .tgt_rst_n(rx_reset_n),
    .tgt_valid(tgt_valid),
    .tgt_write(tgt_write),
    .tgt_addr(tgt_addr),
    .tgt_wdata(tgt_wdata),
    .tgt_rdata(tgt_rdata),
    .tgt_error(tgt_error)
  );

  tical_lane_regs u_regs (
    .clk(rx_clock),
    .rst_n(rx_reset_n),
    .tgt_valid(tgt_valid),
    .tgt_write(tgt_write),
    .tgt_addr(tgt_addr),
    .tgt_wdata(tgt_wdata),
    .tgt_rdata(tgt_rdata),
    .tgt_error(tgt_error),
    .enable(enable),
    .dec_lag_write(dec_lag_write),
    .dec_lag_next(dec_lag_next),
    .view_shadow(view_shadow),
    .view_index(view_index),
    .locked(locked),
    .skew_saturated(skew_saturated),
    .commit_rejected(commit_rejected),
    .commit_count(commit_count),
    .view_offset(view_offset),
    .view_gain(view_gain),
    .view_skew(view_skew),
    .frame_position(frame_position)
  );

  // decisions and the slopes of the same words
  logic [3*N_SUB-1:0] decisions;
  logic [2*N_SUB-1:0] matched_slopes;

  tical_dec_unpack u_dec_unpack (
    .half_clk(half_clock),
    .half_rst_n(half_reset_n),
    .dec_data(dec_data),
    .clk(rx_clock),
    .rst_n(rx_reset_n),
    .decisions(decisions)
  );

  tical_slope_history u_slope_history (
    .clk(rx_clock),
    .rst_n(rx_reset_n),
    .slope_in(slopes),
    .dec_lag_next(dec_lag_next),
    .slope_out(matched_slopes)
  );

  // correlators and frames
  logic                      active;
  logic [N_SUB-1:0]          close;
  logic [N_SUB-1:0][O_W-1:0] offset_sums;
  logic [N_SUB-1:0][G_W-1:0] gain_sums;
  logic [N_SUB-1:0][N_W-1:0] agree_counts;
  logic [N_SUB-1:0][N_W-1:0] vote_counts;

  for (genvar i = 0; i < N_SUB; i++) begin : corr
    tical_corr u_corr (
      .clk(rx_clock),
      .rst_n(rx_reset_n),
      .active(active),
      .close(close[i]),
      .sample(samples_s4[i]),
      .decision(decisions[3*i+:3]),
      .slope(matched_slopes[2*i+:2]),
      .offset_sum(offset_sums[i]),
      .gain_sum(gain_sums[i]),
      .agree_count(agree_counts[i]),
      .vote_count(vote_counts[i])
    );
  end

  logic             push_valid;
  logic [SUM_W-1:0] push_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             push_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             sum_full;

  tical_frame_ctl u_frame_ctl (
    .clk(rx_clock),
    .rst_n(rx_reset_n),
    .test_mode(test_mode),
    .locked(locked),
    .enable(enable),
    .commit_applied(commit_applied),
    .dec_lag_write(dec_lag_write),
    .active(active),
    .close(close),
    .frame_position(frame_position),
    .offset_sums(offset_sums),
    .gain_sums(gain_sums),
    .agree_counts(agree_counts),
    .vote_counts(vote_counts),
    .push_valid(push_valid),
    .push_data(push_data),
    .fifo_full(sum_full)
  );

  // Entries are dropped while the crossing is held in reset.
  tical_async_fifo #(
    .WIDTH(SUM_W)
  ) u_sum_fifo (
    .wr_clk(rx_clock),
    .wr_rst_n(rx_reset_n),
    .wr_valid(push_valid),
    .wr_ready(push_ready),
    .wr_data(push_data),
    .rd_clk(cal_clock),
    .rd_rst_n(cal_reset_n),
    .rd_valid(sum_valid),
    .rd_ready(sum_ready),
    .rd_data(sum_data),
    .wr_full(sum_full)
  );

endmodule
