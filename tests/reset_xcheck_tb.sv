`timescale 1ns / 1ps

module reset_xcheck_host (
  input  logic       ring_clk,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  initial begin
    ring_in_data = 8'd0;
    ring_in_frame = 1'b0;
  end

  // one packet, driven at falling edges
  task automatic send(input bit write, input int hop, input logic [7:0] address, input logic [7:0] data);
    for (int position = 0; position < 12; position++) begin
      @(negedge ring_clk);
      ring_in_frame = position == 0;
      case (position)
        0: ring_in_data = {write, 4'(hop), 3'd0};
        1: ring_in_data = address;
        2: ring_in_data = data;
        default: ring_in_data = 8'd0;
      endcase
    end
    @(negedge ring_clk);
    ring_in_data = 8'd0;
    ring_in_frame = 1'b0;
  endtask

  // returned packets: header, address, read data and status
  logic [7:0] symbols [12];
  int position = -1;

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      position = 0;
    end
    if (position >= 0) begin
      symbols[position] = ring_out_data;
      position++;
      if (position == 12) begin
        $display("PACKET %0.3f header %b address %b data %b status %b", $realtime, symbols[0], symbols[1],
                 symbols[10], symbols[11]);
        position = -1;
      end
    end
  end

endmodule

module reset_xcheck_top_tb;

  localparam real CAL_HALF = 0.625;
  localparam real RING_HALF = 5.0;
  localparam real SCAN_HALF = 5.0;

  logic [7:0] rx_clk;
  logic [7:0] rx_hclk;
  logic [7:0] rx_rst_n;
  logic [7:0] cdr_lock;
  logic [223:0] adc_data [8];
  logic [255:0] corr_data [8];
  logic [191:0] dec_data [8];
  logic cal_clk;
  logic cal_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  tical_top dut (
    .rx_clk_0(rx_clk[0]),
    .rx_hclk_0(rx_hclk[0]),
    .rx_rst_n_0(rx_rst_n[0]),
    .cdr_lock_0(cdr_lock[0]),
    .adc_data_0(adc_data[0]),
    .corr_data_0(corr_data[0]),
    .dec_data_0(dec_data[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_hclk_1(rx_hclk[1]),
    .rx_rst_n_1(rx_rst_n[1]),
    .cdr_lock_1(cdr_lock[1]),
    .adc_data_1(adc_data[1]),
    .corr_data_1(corr_data[1]),
    .dec_data_1(dec_data[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_hclk_2(rx_hclk[2]),
    .rx_rst_n_2(rx_rst_n[2]),
    .cdr_lock_2(cdr_lock[2]),
    .adc_data_2(adc_data[2]),
    .corr_data_2(corr_data[2]),
    .dec_data_2(dec_data[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_hclk_3(rx_hclk[3]),
    .rx_rst_n_3(rx_rst_n[3]),
    .cdr_lock_3(cdr_lock[3]),
    .adc_data_3(adc_data[3]),
    .corr_data_3(corr_data[3]),
    .dec_data_3(dec_data[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_hclk_4(rx_hclk[4]),
    .rx_rst_n_4(rx_rst_n[4]),
    .cdr_lock_4(cdr_lock[4]),
    .adc_data_4(adc_data[4]),
    .corr_data_4(corr_data[4]),
    .dec_data_4(dec_data[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_hclk_5(rx_hclk[5]),
    .rx_rst_n_5(rx_rst_n[5]),
    .cdr_lock_5(cdr_lock[5]),
    .adc_data_5(adc_data[5]),
    .corr_data_5(corr_data[5]),
    .dec_data_5(dec_data[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_hclk_6(rx_hclk[6]),
    .rx_rst_n_6(rx_rst_n[6]),
    .cdr_lock_6(cdr_lock[6]),
    .adc_data_6(adc_data[6]),
    .corr_data_6(corr_data[6]),
    .dec_data_6(dec_data[6]),
    .rx_clk_7(rx_clk[7]),
    .rx_hclk_7(rx_hclk[7]),
    .rx_rst_n_7(rx_rst_n[7]),
    .cdr_lock_7(cdr_lock[7]),
    .adc_data_7(adc_data[7]),
    .corr_data_7(corr_data[7]),
    .dec_data_7(dec_data[7]),
    .cal_clk(cal_clk),
    .cal_rst_n(cal_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reset_xcheck_host host (
    .ring_clk(ring_clk),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // lane clocks at the down-spread limit and in between, each with its own phase
  for (genvar k = 0; k < 8; k++) begin : lane
    real half_ns;

    initial begin
      half_ns = 0.5 * (1.0 + 0.000625 * k);
      rx_clk[k] = 1'b0;
      rx_hclk[k] = 1'b0;
      adc_data[k] = '0;
      dec_data[k] = '0;
      #(0.041 * k + 0.013);
      forever begin
        #(half_ns);
        rx_clk[k] = ~rx_clk[k];
        if (rx_clk[k]) begin
          rx_hclk[k] = ~rx_hclk[k];
        end
      end
    end

    // Samples and decisions are known but held, since a changing word on all eight lanes makes the
    // four-state simulation several times slower. The lane-level run drives them at random.
    initial begin
      #0.3;
      for (int word = 0; word < 7; word++) begin
        adc_data[k][32*word +: 32] = $urandom;
      end
      for (int word = 0; word < 6; word++) begin
        dec_data[k][32*word +: 32] = $urandom;
      end
    end
  end

  initial begin
    cal_clk = 1'b0;
    forever begin
      #(CAL_HALF);
      cal_clk = ~cal_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_HALF);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_HALF);
      scan_clk = ~scan_clk;
    end
  end

  // Watched ports are printed at every change seen at a falling edge of their clock, x and z included.
  // The script holds the list of control ports and judges the log.
  logic [7:0] last_ring_data = 8'bz;
  logic last_ring_frame = 1'bz;

  always @(negedge ring_clk) begin
    if (ring_out_data !== last_ring_data) begin
      $display("SAMPLE %0.3f ring_out_data %b", $realtime, ring_out_data);
      last_ring_data = ring_out_data;
    end
    if (ring_out_frame !== last_ring_frame) begin
      $display("SAMPLE %0.3f ring_out_frame %b", $realtime, ring_out_frame);
      last_ring_frame = ring_out_frame;
    end
  end

  // every reset low from the start, then released one domain after another, each at a falling edge
  // of its own clock
  initial begin
    rx_rst_n = '0;
    cdr_lock = '1;
    cal_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("PHASE %0.3f asserted", $realtime);

    #200.0;
    $display("PHASE %0.3f held", $realtime);

    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("PHASE %0.3f ring_rst_n released", $realtime);
    #13.0;
    @(negedge cal_clk);
    cal_rst_n = 1'b1;
    $display("PHASE %0.3f cal_rst_n released", $realtime);
    for (int k = 0; k < 8; k++) begin
      #5.0;
      @(negedge rx_clk[k]);
      rx_rst_n[k] = 1'b1;
      $display("PHASE %0.3f rx_rst_n_%0d released", $realtime, k);
    end

    // the lock state needs 32 rx_clk cycles and two synchronizers
    #80.0;
    $display("PHASE %0.3f released", $realtime);

    // status-like registers of the top and of every lane, read over the ring
    host.send(1'b0, 0, 8'h10, 8'd0);
    host.send(1'b0, 0, 8'h07, 8'd0);
    host.send(1'b0, 0, 8'h11, 8'd0);
    for (int k = 0; k < 8; k++) begin
      host.send(1'b0, k + 1, 8'h02, 8'd0);
    end
    host.send(1'b0, 8, 8'h08, 8'd0);
    repeat (12) @(negedge ring_clk);
    $display("DONE %0.3f", $realtime);
    $finish;
  end

endmodule

module reset_xcheck_lane_tb;

  localparam real RX_HALF = 0.5;
  localparam real CAL_HALF = 0.625;
  localparam real RING_HALF = 5.0;
  localparam real SCAN_HALF = 5.0;

  logic rx_clk;
  logic rx_hclk;
  logic rx_rst_n;
  logic cdr_lock;
  logic [223:0] adc_data;
  logic [255:0] corr_data;
  logic [191:0] dec_data;
  logic cal_clk;
  logic cal_rst_n;
  logic sum_valid;
  logic sum_ready;
  logic [60:0] sum_data;
  logic coef_valid;
  logic coef_ready;
  logic [11:0] coef_data;
  logic lock_cal;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  tical_lane dut (
    .rx_clk(rx_clk),
    .rx_hclk(rx_hclk),
    .rx_rst_n(rx_rst_n),
    .cdr_lock(cdr_lock),
    .adc_data(adc_data),
    .corr_data(corr_data),
    .dec_data(dec_data),
    .cal_clk(cal_clk),
    .cal_rst_n(cal_rst_n),
    .sum_valid(sum_valid),
    .sum_ready(sum_ready),
    .sum_data(sum_data),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
    .lock_cal(lock_cal),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reset_xcheck_host host (
    .ring_clk(ring_clk),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  initial begin
    rx_clk = 1'b0;
    rx_hclk = 1'b0;
    adc_data = '0;
    dec_data = '0;
    #0.013;
    forever begin
      #(RX_HALF);
      rx_clk = ~rx_clk;
      if (rx_clk) begin
        rx_hclk = ~rx_hclk;
      end
    end
  end

  always @(negedge rx_clk) begin
    for (int word = 0; word < 7; word++) begin
      adc_data[32*word +: 32] <= $urandom;
    end
    if (!rx_hclk) begin
      for (int word = 0; word < 6; word++) begin
        dec_data[32*word +: 32] <= $urandom;
      end
    end
  end

  initial begin
    cal_clk = 1'b0;
    forever begin
      #(CAL_HALF);
      cal_clk = ~cal_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_HALF);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_HALF);
      scan_clk = ~scan_clk;
    end
  end

  // the top's side of the crossings: every sum entry is taken, no step entry is offered
  initial begin
    sum_ready = 1'b1;
    coef_valid = 1'b0;
    coef_data = '0;
  end

  // watched ports, judged by the script
  logic last_sum_valid = 1'bz;
  logic last_coef_ready = 1'bz;
  logic last_lock_cal = 1'bz;
  logic [7:0] last_ring_data = 8'bz;
  logic last_ring_frame = 1'bz;

  always @(negedge cal_clk) begin
    if (sum_valid !== last_sum_valid) begin
      $display("SAMPLE %0.3f sum_valid %b", $realtime, sum_valid);
      last_sum_valid = sum_valid;
    end
    if (coef_ready !== last_coef_ready) begin
      $display("SAMPLE %0.3f coef_ready %b", $realtime, coef_ready);
      last_coef_ready = coef_ready;
    end
    if (lock_cal !== last_lock_cal) begin
      $display("SAMPLE %0.3f lock_cal %b", $realtime, lock_cal);
      last_lock_cal = lock_cal;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_out_data !== last_ring_data) begin
      $display("SAMPLE %0.3f ring_out_data %b", $realtime, ring_out_data);
      last_ring_data = ring_out_data;
    end
    if (ring_out_frame !== last_ring_frame) begin
      $display("SAMPLE %0.3f ring_out_frame %b", $realtime, ring_out_frame);
      last_ring_frame = ring_out_frame;
    end
  end

  initial begin
    rx_rst_n = 1'b0;
    cdr_lock = 1'b1;
    cal_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("PHASE %0.3f asserted", $realtime);

    #200.0;
    $display("PHASE %0.3f held", $realtime);

    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("PHASE %0.3f ring_rst_n released", $realtime);
    #13.0;
    @(negedge cal_clk);
    cal_rst_n = 1'b1;
    $display("PHASE %0.3f cal_rst_n released", $realtime);
    #5.0;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    $display("PHASE %0.3f rx_rst_n released", $realtime);

    #80.0;
    $display("PHASE %0.3f released", $realtime);

    // the lane node answers hop 0
    host.send(1'b0, 0, 8'h02, 8'd0);
    host.send(1'b0, 0, 8'h00, 8'd0);
    host.send(1'b0, 0, 8'h08, 8'd0);

    // long enough for several sum entries to cross
    repeat (12) @(negedge ring_clk);
    $display("DONE %0.3f", $realtime);
    $finish;
  end

endmodule
