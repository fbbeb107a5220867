module tical_top
  import tical_pkg::*;
(
  input  logic rx_clk_0,
  input  logic rx_hclk_0,
  input  logic rx_rst_n_0,
  input  logic cdr_lock_0,
  input  logic [223:0] adc_data_0,
  output logic [255:0] corr_data_0,
  input  logic [191:0] dec_data_0,
  input  logic rx_clk_1,
  input  logic rx_hclk_1,
  input  logic rx_rst_n_1,
  input  logic cdr_lock_1,
  input  logic [223:0] adc_data_1,
  output logic [255:0] corr_data_1,
  input  logic [191:0] dec_data_1,
  input  logic rx_clk_2,
  input  logic rx_hclk_2,
  input  logic rx_rst_n_2,
  input  logic cdr_lock_2,
  input  logic [223:0] adc_data_2,
  output logic [255:0] corr_data_2,
  input  logic [191:0] dec_data_2,
  input  logic rx_clk_3,
  input  logic rx_hclk_3,
  input  logic rx_rst_n_3,
  input  logic cdr_lock_3,
  input  logic [223:0] adc_data_3,
  output logic [255:0] corr_data_3,
  input  logic [191:0] dec_data_3,
  input  logic rx_clk_4,
  input  logic rx_hclk_4,
  input  logic rx_rst_n_4,
  input  logic cdr_lock_4,
  input  logic [223:0] adc_data_4,
  output logic [255:0] corr_data_4,
  input  logic [191:0] dec_data_4,
  input  logic rx_clk_5,
  input  logic rx_hclk_5,
  input  logic rx_rst_n_5,
  input  logic cdr_lock_5,
  input  logic [223:0] adc_data_5,
  output logic [255:0] corr_data_5,
  input  logic [191:0] dec_data_5,
  input  logic rx_clk_6,
  input  logic rx_hclk_6,
  input  logic rx_rst_n_6,
  input  logic cdr_lock_6,
  input  logic [223:0] adc_data_6,
  output logic [255:0] corr_data_6,
  input  logic [191:0] dec_data_6,
  input  logic rx_clk_7,
  input  logic rx_hclk_7,
  input  logic rx_rst_n_7,
  input  logic cdr_lock_7,
  input  logic [223:0] adc_data_7,
  output logic [255:0] corr_data_7,
  input  logic [191:0] dec_data_7,
  input  logic cal_clk,
  input  logic cal_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // clock roots
  logic cal_clk_root;
  logic ring_clk_root;

  tical_clock_mux u_cal_clock_mux (
    .clk_func(cal_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(cal_clk_root)
  );

  tical_clock_mux u_ring_clock_mux (
    .clk_func(ring_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(ring_clk_root)
  );

  // resets
  logic cal_rst_sync_n;
  logic ring_rst_sync_n;

  tical_reset_sync u_cal_reset_sync (
    .clk(cal_clk_root),
    .rst_n_pin(cal_rst_n),
    .rst_n(cal_rst_sync_n)
  );

  tical_reset_sync u_ring_reset_sync (
    .clk(ring_clk_root),
    .rst_n_pin(ring_rst_n),
    .rst_n(ring_rst_sync_n)
  );

  // chains run through lanes 0 to 7, and placement stitches the top's own segment after lane 7
  logic [7:0] scan_chain [N_LANE];

  assign scan_out = scan_chain[N_LANE-1];

  // top ring node and its registers
  logic [7:0] ring_data [N_LANE+1];
  logic ring_frame [N_LANE+1];
  logic register_valid;
  logic register_write;
  logic [7:0] register_addr;
  logic [7:0] register_wdata;
  logic [7:0] register_rdata;
  logic register_error;

  tical_ring_node u_ring_node (
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_sync_n),
    .in_data(ring_in_data),
    .in_frame(ring_in_frame),
    .out_data(ring_data[0]),
    .out_frame(ring_frame[0]),
    .tgt_clk(cal_clk_root),
    .tgt_rst_n(cal_rst_sync_n),
    .tgt_valid(register_valid),
    .tgt_write(register_write),
    .tgt_addr(register_addr),
    .tgt_wdata(register_wdata),
    .tgt_rdata(register_rdata),
    .tgt_error(register_error)
  );

  assign ring_out_data = ring_data[N_LANE];
  assign ring_out_frame = ring_frame[N_LANE];

  logic update_enable;
  logic [7:0] update_frames;
  logic [4:0] deadband_offset;
  logic [4:0] deadband_gain;
  logic [4:0] deadband_skew;
  logic [N_LANE-1:0] debug_start;
  logic [6:0] debug_row;
  logic [N_LANE-1:0] debug_done;
  logic [N_LANE*64-1:0] debug_data;
  logic [N_LANE-1:0] lock_cal;
  logic [N_LANE*8-1:0] passes;

  tical_top_regs u_top_regs (
    .clk(cal_clk_root),
    .rst_n(cal_rst_sync_n),
    .tgt_valid(register_valid),
    .tgt_write(register_write),
    .tgt_addr(register_addr),
    .tgt_wdata(register_wdata),
    .tgt_rdata(register_rdata),
    .tgt_error(register_error),
    .update_enable(update_enable),
    .update_frames(update_frames),
    .deadband_offset(deadband_offset),
    .deadband_gain(deadband_gain),
    .deadband_skew(deadband_skew),
    .debug_start(debug_start),
    .debug_row(debug_row),
    .debug_done(debug_done),
    .debug_data(debug_data),
    .lock_cal(lock_cal),
    .passes(passes)
  );

  // lane controllers
  logic [N_LANE-1:0] sum_valid;
  logic [N_LANE-1:0] sum_ready;
  logic [SUM_W-1:0] sum_data [N_LANE];
  logic [N_LANE-1:0] coef_valid;
  logic [N_LANE-1:0] coef_ready;
  logic [STEP_W-1:0] coef_data [N_LANE];

  tical_lane_ctl u_lane_ctl_0 (
    .clk(cal_clk_root),
    .rst_n(cal_rst_sync_n),
    .rst_n_pin(cal_rst_n),
    .test_mode(test_mode),
    .lock_cal(lock_cal[0]),
    .update_enable(update_enable),
    .update_frames(update_frames),
    .deadband_offset(deadband_offset),
    .deadband_gain(deadband_gain),
    .deadband_skew(deadband_skew),
    .sum_valid(sum_valid[0]),
    .sum_ready(sum_ready[0]),
    .sum_data(sum_data[0]),
    .coef_valid(coef_valid[0]),
    .coef_ready(coef_ready[0]),
    .coef_data(coef_data[0]),
    .debug_start(debug_start[0]),
    .debug_row(debug_row),
    .debug_done(debug_done[0]),
    .debug_data(debug_data[0*64 +: 64]),
    .passes(passes[0*8 +: 8])
  );

  tical_lane_ctl u_lane_ctl_1 (
    .clk(cal_clk_root),
    .rst_n(cal_rst_sync_n),
    .rst_n_pin(cal_rst_n),
    .test_mode(test_mode),
    .lock_cal(lock_cal[1]),
    .update_enable(update_enable),
    .update_frames(update_frames),
    .deadband_offset(deadband_offset),
    .deadband_gain(deadband_gain),
    .deadband_skew(deadband_skew),
    .sum_valid(sum_valid[1]),
    .sum_ready(sum_ready[1]),
    .sum_data(sum_data[1]),
    .coef_valid(coef_valid[1]),
    .coef_ready(coef_ready[1]),
    .coef_data(coef_data[1]),
    .debug_start(debug_start[1]),
    .debug_row(debug_row),
    .debug_done(debug_done[1]),
    .debug_data(debug_data[1*64 +: 64]),
    .passes(passes[1*8 +: 8])
  );

  tical_lane_ctl u_lane_ctl_2 (
    .clk(cal_clk_root),
    .rst_n(cal_rst_sync_n),
    .rst_n_pin(cal_rst_n),
    .test_mode(test_mode),
    .lock_cal(lock_cal[2]),
    .update_enable(update_enable),
    .update_frames(update_frames),
    .deadband_offset(deadband_offset),
    .deadband_gain(deadband_gain),
    .deadband_skew(deadband_skew),
    .sum_valid(sum_valid[2]),
    .sum_ready(sum_ready[2]),
    .sum_data(sum_data[2]),
    .coef_valid(coef_valid[2]),
    .coef_ready(coef_ready[2]),
    .coef_data(coef_data[2]),
    .debug_start(debug_start[2]),
    .debug_row(debug_row),
    .debug_done(debug_done[2]),
    .debug_data(debug_data[2*64 +: 64]),
    .passes(passes[2*8 +: 8])
  );

  tical_lane_ctl u_lane_ctl_3 (
    .clk(cal_clk_root),
    .rst_n(cal_rst_sync_n),
    .rst_n_pin(cal_rst_n),
    .test_mode(test_mode),
    .lock_cal(lock_cal[3]),
    .update_enable(update_enable),
    .update_frames(update_frames),
    .deadband_offset(deadband_offset),
    .deadband_gain(deadband_gain),
    .deadband_skew(deadband_skew),
    .sum_valid(sum_valid[3]),
    .sum_ready(sum_ready[3]),
    .sum_data(sum_data[3]),
    .coef_valid(coef_valid[3]),
    .coef_ready(coef_ready[3]),
    .coef_data(coef_data[3]),
    .debug_start(debug_start[3]),
    .debug_row(debug_row),
    .debug_done(debug_done[3]),
    .debug_data(debug_data[3*64 +: 64]),
    .passes(passes[3*8 +: 8])
  );

  tical_lane_ctl u_lane_ctl_4 (
    .clk(cal_clk_root),
    .rst_n(cal_rst_sync_n),
    .rst_n_pin(cal_rst_n),
    .test_mode(test_mode),
    .lock_cal(lock_cal[4]),
    .update_enable(update_enable),
    .update_frames(update_frames),
    .deadband_offset(deadband_offset),
    .deadband_gain(deadband_gain),
    .deadband_skew(deadband_skew),
    .sum_valid(sum_valid[4]),
    .sum_ready(sum_ready[4]),
    .sum_data(sum_data[4]),
    .coef_valid(coef_valid[4]),
    .coef_ready(coef_ready[4]),
    .coef_data(coef_data[4]),
    .debug_start(debug_start[4]),
    .debug_row(debug_row),
    .debug_done(debug_done[4]),
    .debug_data(debug_data[4*64 +: 64]),
    .passes(passes[4*8 +: 8])
  );

  tical_lane_ctl u_lane_ctl_5 (
    .clk(cal_clk_root),
    .rst_n(cal_rst_sync_n),
    .rst_n_pin(cal_rst_n),
    .test_mode(test_mode),
    .lock_cal(lock_cal[5]),
    .update_enable(update_enable),
    .update_frames(update_frames),
    .deadband_offset(deadband_offset),
    .deadband_gain(deadband_gain),
    .deadband_skew(deadband_skew),
    .sum_valid(sum_valid[5]),
    .sum_ready(sum_ready[5]),
    .sum_data(sum_data[5]),
    .coef_valid(coef_valid[5]),
    .coef_ready(coef_ready[5]),
    .coef_data(coef_data[5]),
    .debug_start(debug_start[5]),
    .debug_row(debug_row),
    .debug_done(debug_done[5]),
    .debug_data(debug_data[5*64 +: 64]),
    .passes(passes[5*8 +: 8])
  );

  tical_lane_ctl u_lane_ctl_6 (
    .clk(cal_clk_root),
    .rst_n(cal_rst_sync_n),
    .rst_n_pin(cal_rst_n),
    .test_mode(test_mode),
    .lock_cal(lock_cal[6]),
    .update_enable(update_enable),
    .update_frames(update_frames),
    .deadband_offset(deadband_offset),
    .deadband_gain(deadband_gain),
    .deadband_skew(deadband_skew),
    .sum_valid(sum_valid[6]),
    .sum_ready(sum_ready[6]),
    .sum_data(sum_data[6]),
    .coef_valid(coef_valid[6]),
    .coef_ready(coef_ready[6]),
    .coef_data(coef_data[6]),
    .debug_start(debug_start[6]),
    .debug_row(debug_row),
    .debug_done(debug_done[6]),
    .debug_data(debug_data[6*64 +: 64]),
    .passes(passes[6*8 +: 8])
  );

  tical_lane_ctl u_lane_ctl_7 (
    .clk(cal_clk_root),
    .rst_n(cal_rst_sync_n),
    .rst_n_pin(cal_rst_n),
    .test_mode(test_mode),
    .lock_cal(lock_cal[7]),
    .update_enable(update_enable),
    .update_frames(update_frames),
    .deadband_offset(deadband_offset),
    .deadband_gain(deadband_gain),
    .deadband_skew(deadband_skew),
    .sum_valid(sum_valid[7]),
    .sum_ready(sum_ready[7]),
    .sum_data(sum_data[7]),
    .coef_valid(coef_valid[7]),
    .coef_ready(coef_ready[7]),
    .coef_data(coef_data[7]),
    .debug_start(debug_start[7]),
    .debug_row(debug_row),
    .debug_done(debug_done[7]),
    .debug_data(debug_data[7*64 +: 64]),
    .passes(passes[7*8 +: 8])
  );

  // lanes, threaded by the ring in lane order
  tical_lane u_lane_0 (
    .rx_clk(rx_clk_0),
    .rx_hclk(rx_hclk_0),
    .rx_rst_n(rx_rst_n_0),
    .cdr_lock(cdr_lock_0),
    .adc_data(adc_data_0),
    .corr_data(corr_data_0),
    .dec_data(dec_data_0),
    .cal_clk(cal_clk_root),
    .cal_rst_n(cal_rst_n),
    .sum_valid(sum_valid[0]),
    .sum_ready(sum_ready[0]),
    .sum_data(sum_data[0]),
    .coef_valid(coef_valid[0]),
    .coef_ready(coef_ready[0]),
    .coef_data(coef_data[0]),
    .lock_cal(lock_cal[0]),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_data[0]),
    .ring_in_frame(ring_frame[0]),
    .ring_out_data(ring_data[1]),
    .ring_out_frame(ring_frame[1]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_chain[0])
  );

  tical_lane u_lane_1 (
    .rx_clk(rx_clk_1),
    .rx_hclk(rx_hclk_1),
    .rx_rst_n(rx_rst_n_1),
    .cdr_lock(cdr_lock_1),
    .adc_data(adc_data_1),
    .corr_data(corr_data_1),
    .dec_data(dec_data_1),
    .cal_clk(cal_clk_root),
    .cal_rst_n(cal_rst_n),
    .sum_valid(sum_valid[1]),
    .sum_ready(sum_ready[1]),
    .sum_data(sum_data[1]),
    .coef_valid(coef_valid[1]),
    .coef_ready(coef_ready[1]),
    .coef_data(coef_data[1]),
    .lock_cal(lock_cal[1]),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_data[1]),
    .ring_in_frame(ring_frame[1]),
    .ring_out_data(ring_data[2]),
    .ring_out_frame(ring_frame[2]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  tical_lane u_lane_2 (
    .rx_clk(rx_clk_2),
    .rx_hclk(rx_hclk_2),
    .rx_rst_n(rx_rst_n_2),
    .cdr_lock(cdr_lock_2),
    .adc_data(adc_data_2),
    .corr_data(corr_data_2),
    .dec_data(dec_data_2),
    .cal_clk(cal_clk_root),
    .cal_rst_n(cal_rst_n),
    .sum_valid(sum_valid[2]),
    .sum_ready(sum_ready[2]),
    .sum_data(sum_data[2]),
    .coef_valid(coef_valid[2]),
    .coef_ready(coef_ready[2]),
    .coef_data(coef_data[2]),
    .lock_cal(lock_cal[2]),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_data[2]),
    .ring_in_frame(ring_frame[2]),
    .ring_out_data(ring_data[3]),
    .ring_out_frame(ring_frame[3]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  tical_lane u_lane_3 (
    .rx_clk(rx_clk_3),
    .rx_hclk(rx_hclk_3),
    .rx_rst_n(rx_rst_n_3),
    .cdr_lock(cdr_lock_3),
    .adc_data(adc_data_3),
    .corr_data(corr_data_3),
    .dec_data(dec_data_3),
    .cal_clk(cal_clk_root),
    .cal_rst_n(cal_rst_n),
    .sum_valid(sum_valid[3]),
    .sum_ready(sum_ready[3]),
    .sum_data(sum_data[3]),
    .coef_valid(coef_valid[3]),
    .coef_ready(coef_ready[3]),
    .coef_data(coef_data[3]),
    .lock_cal(lock_cal[3]),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_data[3]),
    .ring_in_frame(ring_frame[3]),
    .ring_out_data(ring_data[4]),
    .ring_out_frame(ring_frame[4]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  tical_lane u_lane_4 (
    .rx_clk(rx_clk_4),
    .rx_hclk(rx_hclk_4),
    .rx_rst_n(rx_rst_n_4),
    .cdr_lock(cdr_lock_4),
    .adc_data(adc_data_4),
    .corr_data(corr_data_4),
    .dec_data(dec_data_4),
    .cal_clk(cal_clk_root),
    .cal_rst_n(cal_rst_n),
    .sum_valid(sum_valid[4]),
    .sum_ready(sum_ready[4]),
    .sum_data(sum_data[4]),
    .coef_valid(coef_valid[4]),
    .coef_ready(coef_ready[4]),
    .coef_data(coef_data[4]),
    .lock_cal(lock_cal[4]),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_data[4]),
    .ring_in_frame(ring_frame[4]),
    .ring_out_data(ring_data[5]),
    .ring_out_frame(ring_frame[5]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4])
  );

  tical_lane u_lane_5 (
    .rx_clk(rx_clk_5),
    .rx_hclk(rx_hclk_5),
    .rx_rst_n(rx_rst_n_5),
    .cdr_lock(cdr_lock_5),
    .adc_data(adc_data_5),
    .corr_data(corr_data_5),
    .dec_data(dec_data_5),
    .cal_clk(cal_clk_root),
    .cal_rst_n(cal_rst_n),
    .sum_valid(sum_valid[5]),
    .sum_ready(sum_ready[5]),
    .sum_data(sum_data[5]),
    .coef_valid(coef_valid[5]),
    .coef_ready(coef_ready[5]),
    .coef_data(coef_data[5]),
    .lock_cal(lock_cal[5]),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_data[5]),
    .ring_in_frame(ring_frame[5]),
    .ring_out_data(ring_data[6]),
    .ring_out_frame(ring_frame[6]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5])
  );

  tical_lane u_lane_6 (
    .rx_clk(rx_clk_6),
    .rx_hclk(rx_hclk_6),
    .rx_rst_n(rx_rst_n_6),
    .cdr_lock(cdr_lock_6),
    .adc_data(adc_data_6),
    .corr_data(corr_data_6),
    .dec_data(dec_data_6),
    .cal_clk(cal_clk_root),
    .cal_rst_n(cal_rst_n),
    .sum_valid(sum_valid[6]),
    .sum_ready(sum_ready[6]),
    .sum_data(sum_data[6]),
    .coef_valid(coef_valid[6]),
    .coef_ready(coef_ready[6]),
    .coef_data(coef_data[6]),
    .lock_cal(lock_cal[6]),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_data[6]),
    .ring_in_frame(ring_frame[6]),
    .ring_out_data(ring_data[7]),
    .ring_out_frame(ring_frame[7]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6])
  );

  tical_lane u_lane_7 (
    .rx_clk(rx_clk_7),
    .rx_hclk(rx_hclk_7),
    .rx_rst_n(rx_rst_n_7),
    .cdr_lock(cdr_lock_7),
    .adc_data(adc_data_7),
    .corr_data(corr_data_7),
    .dec_data(dec_data_7),
    .cal_clk(cal_clk_root),
    .cal_rst_n(cal_rst_n),
    .sum_valid(sum_valid[7]),
    .sum_ready(sum_ready[7]),
    .sum_data(sum_data[7]),
    .coef_valid(coef_valid[7]),
    .coef_ready(coef_ready[7]),
    .coef_data(coef_data[7]),
    .lock_cal(lock_cal[7]),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_data[7]),
    .ring_in_frame(ring_frame[7]),
    .ring_out_data(ring_data[8]),
    .ring_out_frame(ring_frame[8]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7])
  );

endmodule
