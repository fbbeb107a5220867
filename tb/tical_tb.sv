`timescale 1ns / 1ps

module tical_tb;

  import tical_pkg::*;
  import tical_bench_pkg::*;

  // lane registers
  localparam logic [7:0] LANE_CTRL = 8'h00;
  localparam logic [7:0] LANE_DEC_LAG = 8'h01;
  localparam logic [7:0] LANE_STATUS = 8'h02;
  localparam logic [7:0] LANE_COMMITS = 8'h03;
  localparam logic [7:0] LANE_COEF_SEL = 8'h04;
  localparam logic [7:0] LANE_COEF_O = 8'h05;
  localparam logic [7:0] LANE_COEF_G = 8'h06;
  localparam logic [7:0] LANE_COEF_S = 8'h07;
  localparam logic [7:0] LANE_WORD_CNT = 8'h08;

  // top registers
  localparam logic [7:0] TOP_CTRL = 8'h00;
  localparam logic [7:0] TOP_UPDATE_FRAMES = 8'h01;
  localparam logic [7:0] TOP_DB_OFFSET = 8'h02;
  localparam logic [7:0] TOP_DB_GAIN = 8'h03;
  localparam logic [7:0] TOP_DB_SKEW = 8'h04;
  localparam logic [7:0] TOP_DBG_LANE = 8'h05;
  localparam logic [7:0] TOP_DBG_ROW = 8'h06;
  localparam logic [7:0] TOP_DBG_STATUS = 8'h07;
  localparam logic [7:0] TOP_DBG_DATA = 8'h08;
  localparam logic [7:0] TOP_LOCK = 8'h10;
  localparam logic [7:0] TOP_PASSES = 8'h11;

  localparam logic [7:0] STATUS_OK = 8'h80;
  localparam logic [7:0] STATUS_BUSY = 8'h81;
  localparam logic [7:0] STATUS_RESET = 8'h82;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'h83;
  localparam logic [7:0] STATUS_TIMEOUT = 8'h84;
  localparam logic [7:0] STATUS_LOST = 8'hfe;

  localparam real RING_PERIOD = 10.0;
  localparam real CAL_PERIOD = 1.25;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RESET_MIN_NS = 16 * RING_PERIOD;
  localparam real QUIET_NS = 1200.0;

  // the minimum reset length in lane cycles, at the slowest lane clock
  localparam longint RESET_CYCLES = 160;

  // run options
  string test_name;
  int seed;
  real period_ns;
  real lane_period_ps [8];
  real lane_phase_ps [8];
  int lane_ppm [8] = '{0, 4600, 1300, 3700, 800, 2900, 4100, 2000};

  // ports
  // The clocks start low by declaration: set low by an initial block instead, a clock that a random start
  // leaves high would fall at time 0, and every falling-edge count of the bench would run one cycle ahead.
  logic [7:0] rx_clk = '0;
  logic [7:0] rx_hclk = '0;
  logic [7:0] rx_rst_n;
  logic [7:0] cdr_lock;
  logic [223:0] adc_data [8];
  logic [255:0] corr_data [8];
  logic [191:0] dec_data [8];
  logic cal_clk = 1'b0;
  logic cal_rst_n;
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic scan_clk = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // requested pin levels, applied at the next falling edge of the pin's clock
  logic [7:0] rx_reset_request;
  logic [7:0] lock_request;
  logic cal_reset_request;
  logic ring_reset_request;
  bit scan_clock_on;
  bit lane_clock_stop [8];

  // lock loss aimed at a commit: 1 while a lane waits for its pass, 2 once cdr_lock has fallen and returned
  int aim_state [8] = '{default: 0};
  longint aim_commits [8];

  // per-lane reset plans, run by each lane's own falling edge: 1 after its next pass starts and a delay,
  // 2 at a frame position modulo 32, 3 at a frame position; the reset then lasts plan_length cycles.
  // Plan 4 drops cdr_lock at a frame position and leaves it low, and plan 5 raises it at a frame position.
  int plan_kind [8];
  longint plan_delay [8];
  longint plan_length [8];
  longint plan_count [8];
  int plan_state [8];

  lane_agent agents [8];
  bit agents_ready;
  int errors;
  longint checks;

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

  tical_ring_host ring (
    .ring_clk(ring_clk),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // options and agents, before the first clock edge
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    for (int k = 0; k < 8; k++) begin
      lane_period_ps[k] = period_ns * 1000.0 * (1.0 + lane_ppm[k] * 1.0e-6);
      lane_phase_ps[k] = 37.0 * k;
      agents[k] = new(k, seed, DEC_LAG_OFFSET);
      agents[k].dec_lag = decision_lag_for(k);
      agents[k].trace = $test$plusargs($sformatf("trace_lane=%0d", k));
      rx_reset_request[k] = 1'b0;
      lock_request[k] = 1'b0;
      lane_clock_stop[k] = 1'b0;
      aim_state[k] = 0;
      plan_kind[k] = 0;
      plan_state[k] = 0;
    end
    cal_reset_request = 1'b0;
    ring_reset_request = 1'b0;
    scan_clock_on = 1'b0;
    errors = 0;
    checks = 0;
    agents_ready = 1'b1;
  end

  // the equalizer latency of each lane, which dec_lag must match
  function automatic int decision_lag_for(int lane);
    int lag = 6 - DEC_LAG_OFFSET + 2 + (lane * 3) % 7;
    return lag < 0 ? 0 : lag > 31 ? 31 : lag;
  endfunction

  // lane clocks, rx_hclk rising with every other rx_clk rising edge
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic [223:0] adc_word;
    logic [191:0] dec_word;
    bit dec_drive;

    initial begin
      longint toggles;
      real edge_ps;
      real wait_ns;
      rx_clk[k] = 1'b0;
      rx_hclk[k] = 1'b0;
      toggles = 0;
      #0.001;
      forever begin
        toggles++;
        edge_ps = lane_phase_ps[k] + real'(toggles) * lane_period_ps[k] / 2.0;
        wait_ns = real'(longint'(edge_ps)) / 1000.0 - $realtime;
        #(wait_ns);
        if (!lane_clock_stop[k]) begin
          rx_clk[k] = ~rx_clk[k];
          if (rx_clk[k])
            rx_hclk[k] = ~rx_hclk[k];
        end
      end
    end

    initial begin
      rx_rst_n[k] = 1'b0;
      cdr_lock[k] = 1'b0;
    end

    // The lane's clock stops as its next pass starts, so that the top fills the step crossing while the lane
    // stands still, and then runs in bursts that take one step entry each: two edges bring the write pointer
    // across, and a step entry occupies the bank for three. The commit entry is then at the head, the bank
    // pops it at the first edge of the last run and raises the apply stage at the 36th. cdr_lock falls after
    // edge 33, so the lock state falls at edge 36 as well, and the commit must be dropped whole.
    initial begin
      int changed;
      forever begin
        wait (aim_state[k] == 1);
        while (agents[k].commits_seen == aim_commits[k] || agents[k].idle())
          @(negedge rx_clk[k]);
        lane_clock_stop[k] = 1'b1;
        if (agents[k].worlds.size() != 1 || agents[k].worlds[0].racing.size() != 0) begin
          fail($sformatf("lane %0d: %0d accounts open as the pass starts, so its commit cannot be aimed at", k,
                         agents[k].worlds.size()));
        end else begin
          changed = 0;
          for (int i = 0; i < 32; i++)
            if (agents[k].worlds[0].candidates[0].active[2][i] != agents[k].worlds[0].bank.active[2][i])
              changed++;
          $display("%0t: lane %0d pass started, its commit changes %0d of 32 skews", $realtime, k, changed);
          if (changed < 32)
            fail($sformatf("lane %0d: the commit of the pass leaves %0d skews as they are", k, 32 - changed));
        end
        #(200.0);

        // step entries
        for (int step = 0; step < 32; step++) begin
          lane_clock_stop[k] = 1'b0;
          repeat (step == 0 ? 2 + 3 : 3) @(posedge rx_clk[k]);
          @(negedge rx_clk[k]);
          lane_clock_stop[k] = 1'b1;
          #(40.0);
        end

        // commit entry
        lane_clock_stop[k] = 1'b0;
        repeat (33) @(posedge rx_clk[k]);
        lock_request[k] = 1'b0;
        #(200.0);
        lock_request[k] = 1'b1;
        aim_state[k] = 2;
      end
    end

    always @(negedge rx_clk[k]) begin
      last_rise_ns[k] = $realtime - lane_period_ps[k] / 2000.0;
      if (agents_ready && plan_kind[k] != 0) begin
        case (plan_state[k])
          0: begin
            if (plan_kind[k] == 1 && !agents[k].idle()
                || plan_kind[k] == 2 && agents[k].frame_position(agents[k].cycle) % 32 == int'(plan_delay[k])
                || plan_kind[k] >= 3 && agents[k].frame_position(agents[k].cycle) == int'(plan_delay[k])) begin
              plan_state[k] = plan_kind[k] == 1 ? 1 : plan_kind[k] == 4 ? 3 : plan_kind[k] == 5 ? 4 : 2;
              plan_count[k] = 0;
            end
          end
          1: begin
            plan_count[k]++;
            if (plan_count[k] >= plan_delay[k]) begin
              plan_state[k] = 2;
              plan_count[k] = 0;
            end
          end
          2: begin
            rx_reset_request[k] = 1'b0;
            plan_count[k]++;
            if (plan_count[k] >= plan_length[k]) begin
              rx_reset_request[k] = 1'b1;
              plan_kind[k] = 0;
              plan_state[k] = 0;
            end
          end
          3: begin
            lock_request[k] = 1'b0;
            plan_kind[k] = 0;
            plan_state[k] = 0;
          end
          4: begin
            lock_request[k] = 1'b1;
            plan_kind[k] = 0;
            plan_state[k] = 0;
          end
          default: plan_state[k] = 0;
        endcase
      end
      if (agents_ready) begin
        agents[k].falling_edge(corr_data[k], rx_hclk[k], adc_word, dec_word, dec_drive);
        adc_data[k] <= adc_word;
        if (dec_drive)
          dec_data[k] <= dec_word;
        if (rx_reset_request[k] !== rx_rst_n[k]) begin
          rx_rst_n[k] = rx_reset_request[k];
          agents[k].reset_pin(rx_reset_request[k]);
        end
        if (lock_request[k] !== cdr_lock[k]) begin
          cdr_lock[k] = lock_request[k];
          agents[k].lock_pin(lock_request[k]);
        end
      end
    end
  end

  initial begin
    cal_clk = 1'b0;
    forever begin
      #(CAL_PERIOD / 2.0);
      cal_clk = ~cal_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  initial begin
    cal_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  always @(negedge cal_clk) begin
    if (cal_reset_request !== cal_rst_n) begin
      cal_rst_n = cal_reset_request;
      for (int k = 0; k < 8; k++)
        agents[k].top_reset(cal_reset_request);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_request !== ring_rst_n) begin
      ring_rst_n = ring_reset_request;
      ring.reset_edge(ring_reset_request);
    end
  end

  // checks outside the agents
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0t: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(longint actual, longint expected, string what);
    checks++;
    if (actual != expected)
      fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, actual, expected));
  endfunction

  // times and cycles
  // counted from the lane's last rising edge, so a stopped clock is allowed for
  real last_rise_ns [8];

  function automatic longint lane_cycle_at(int lane, real time_ns);
    real periods = (time_ns - last_rise_ns[lane]) * 1000.0 / lane_period_ps[lane];
    longint whole = longint'(periods - 0.5);
    return agents[lane].cycle + whole;
  endfunction

  function automatic real ring_edge_ns(longint ring_cycle);
    return RING_PERIOD * real'(ring_cycle);
  endfunction

  task automatic wait_ns(real amount);
    #(amount);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // register access
  task automatic access(bit write, int hop, logic [7:0] address, logic [7:0] data, output logic [7:0] rdata,
                        output logic [7:0] status);
    ring.access(write, hop, address, data, rdata, status);
  endtask

  task automatic top_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] rdata;
    logic [7:0] status;
    ring.access(1'b1, 0, address, data, rdata, status);
    expect_equal(status, STATUS_OK, $sformatf("status of top write 0x%02h", address));
  endtask

  task automatic top_read(logic [7:0] address, output logic [7:0] rdata);
    logic [7:0] status;
    ring.access(1'b0, 0, address, 8'd0, rdata, status);
    expect_equal(status, STATUS_OK, $sformatf("status of top read 0x%02h", address));
  endtask

  task automatic lane_write(int lane, logic [7:0] address, logic [7:0] data);
    logic [7:0] rdata;
    logic [7:0] status;
    ring.access(1'b1, lane + 1, address, data, rdata, status);
    expect_equal(status, STATUS_OK, $sformatf("status of lane %0d write 0x%02h", lane, address));
  endtask

  task automatic lane_read(int lane, logic [7:0] address, output logic [7:0] rdata);
    logic [7:0] status;
    ring.access(1'b0, lane + 1, address, 8'd0, rdata, status);
    expect_equal(status, STATUS_OK, $sformatf("status of lane %0d read 0x%02h", lane, address));
  endtask

  // window of lane cycles in which a write sent at ring cycle start acts
  function automatic void landing(int lane, longint start, output longint low, output longint high);
    real request_ns = ring_edge_ns(start + 2) + RING_PERIOD / 2.0 + RING_PERIOD * real'(lane + 1);
    low = lane_cycle_at(lane, request_ns);
    high = low + 6;
  endfunction

  // a write that voids frames is placed between frame closes, so the void rule has one outcome
  task automatic placed_lane_write(int lane, logic [7:0] address, logic [7:0] data, output longint low,
                                   output longint high);
    logic [7:0] rdata;
    logic [7:0] status;
    longint start;
    longint planned;
    int position_low;
    int position_high;
    while (ring.requests.size() > 0 || ring.send_index >= 0)
      @(negedge ring_clk);
    planned = ring.cycle + 2 > ring.next_start ? ring.cycle + 2 : ring.next_start;
    forever begin
      landing(lane, planned, low, high);
      position_low = agents[lane].frame_position(low) % 32;
      position_high = agents[lane].frame_position(high) % 32;
      if (agents[lane].frame_position(low) < 0 || (position_low >= 4 && position_high <= 26 && position_low <= position_high))
        break;
      planned++;
    end
    if (address == LANE_CTRL)
      agents[lane].enable_write(data[0], low, high);
    else if (address == LANE_DEC_LAG)
      agents[lane].dec_lag_write(int'(data[4:0]), low, high);
    ring.result(ring.post(1'b1, lane + 1, address, data, planned), rdata, status, start);
    expect_equal(status, STATUS_OK, $sformatf("status of lane %0d write 0x%02h", lane, address));
    expect_equal(start, planned, "start of a placed ring packet");
  endtask

  // coefficient read-back, checked against every open account of the lane
  task automatic check_coefficients(int lane, int index, bit shadow);
    int ids [4];
    logic [7:0] rdata;
    logic [7:0] status;
    longint start;
    agents[lane].note_read();
    ids[0] = ring.post(1'b1, lane + 1, LANE_COEF_SEL, {shadow, 2'b00, 5'(index)}, 0);
    for (int kind = 0; kind < 3; kind++)
      ids[kind + 1] = ring.post(1'b0, lane + 1, LANE_COEF_O + 8'(kind), 8'd0, 0);
    for (int j = 0; j < 4; j++) begin
      ring.result(ids[j], rdata, status, start);
      expect_equal(status, STATUS_OK, $sformatf("status of lane %0d coefficient access %0d", lane, j));
      if (j > 0 && status == STATUS_OK) begin
        checks++;
        agents[lane].check_coefficient(index, shadow, j - 1, int'($signed(rdata)));
      end
    end
  endtask

  // lane setup in one burst: dec_lag, then enable; every frame is void around it
  task automatic lane_setup(bit [7:0] lanes, bit [7:0] enables);
    int ids [$];
    int lane_of [$];
    logic [7:0] address_of [$];
    longint start;
    longint low;
    longint high;
    logic [7:0] rdata;
    logic [7:0] status;
    for (int k = 0; k < 8; k++) begin
      if (!lanes[k])
        continue;
      ids.push_back(ring.post(1'b1, k + 1, LANE_DEC_LAG, 8'(agents[k].dec_lag), 0));
      lane_of.push_back(k);
      address_of.push_back(LANE_DEC_LAG);
      if (enables[k]) begin
        agents[k].start_statistics();
        ids.push_back(ring.post(1'b1, k + 1, LANE_CTRL, 8'd1, 0));
        lane_of.push_back(k);
        address_of.push_back(LANE_CTRL);
      end
    end
    foreach (ids[j]) begin
      ring.result(ids[j], rdata, status, start);
      expect_equal(status, STATUS_OK, $sformatf("status of lane %0d write 0x%02h", lane_of[j], address_of[j]));
      landing(lane_of[j], start, low, high);
      if (address_of[j] == LANE_CTRL)
        agents[lane_of[j]].enable_write(1'b1, low, high);
      else
        agents[lane_of[j]].dec_lag_write(agents[lane_of[j]].dec_lag, low, high);
    end
  endtask

  // quiet start: the ring output stays idle from the fourth ring_clk edge, by which its reset has acted
  // whatever the start state, until the bench sends its first packet
  task automatic watch_ring_idle();
    int edges = 0;
    while (ring.packets_sent == 0) begin
      @(negedge ring_clk);
      edges++;
      if (edges >= 4 && (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0))
        fail($sformatf("ring output frame %b data 0x%02h at ring cycle %0d, before any packet was sent", ring_out_frame,
                       ring_out_data, edges));
    end
  endtask

  // power-on: every reset held, then released in its own clock; the top is set up while every frame is
  // still void, so no pass can depend on when its registers land
  task automatic power_on(bit [7:0] enables, int frames, int offset_shift, int gain_shift, int skew_shift,
                          bit update_enable = 1'b1);
    bit quiet_start = $test$plusargs("quiet_start");

    // With quiet_start every pin is released at its minimum length from time 0, and the traffic runs for more
    // than a frame with no packet, so a transfer, frame or step that nobody started shows at the ring or as a
    // corrected word that differs from the uncalibrated model.
    if (quiet_start) begin
      fork
        watch_ring_idle();
      join_none
      wait_ns(RESET_MIN_NS - $realtime);
    end else begin
      wait_ns(RESET_MIN_NS + 40.0);
    end
    ring_reset_request = 1'b1;
    cal_reset_request = 1'b1;
    for (int k = 0; k < 8; k++) begin
      rx_reset_request[k] = 1'b1;
      lock_request[k] = 1'b1;
    end
    if (quiet_start)
      wait_ns(QUIET_NS);
    wait_ring_cycles(3);
    top_setup(update_enable, frames, offset_shift, gain_shift, skew_shift);
    lane_setup(enables == 8'h00 ? 8'hff : enables, enables);
  endtask

  // waits
  task automatic wait_commits(bit [7:0] lanes, int count, real limit_ns, string what);
    longint target [8];
    real deadline = $realtime + limit_ns;
    bit done;
    for (int k = 0; k < 8; k++)
      target[k] = agents[k].commits_seen + count;
    forever begin
      done = 1'b1;
      for (int k = 0; k < 8; k++)
        if (lanes[k] && agents[k].commits_seen < target[k])
          done = 1'b0;
      if (done)
        return;
      if ($realtime > deadline) begin
        for (int k = 0; k < 8; k++)
          if (lanes[k] && agents[k].commits_seen < target[k])
            fail($sformatf("%s: lane %0d saw %0d of %0d commits", what, k, agents[k].commits_seen - target[k] + count,
                           count));
        return;
      end
      wait_ns(20.0);
    end
  endtask

  // wait until the lane's word counter is between two positions modulo 32
  task automatic wait_position(int lane, int low, int high);
    int position;
    forever begin
      position = agents[lane].frame_position(agents[lane].cycle) % 32;
      if (position >= low && position <= high)
        return;
      @(negedge rx_clk[lane]);
    end
  endtask

  task automatic wait_idle_lane(int lane, real limit_ns);
    real deadline = $realtime + limit_ns;
    while (!agents[lane].idle() && $realtime < deadline)
      @(negedge rx_clk[lane]);
    if (!agents[lane].idle())
      fail($sformatf("lane %0d: update pass still running", lane));
  endtask

  // register checks
  task automatic check_word_count(int lane, longint start, logic [7:0] value);
    longint low;
    longint high;
    bit found = 1'b0;
    landing(lane, start, low, high);
    for (longint at = low; at <= high; at++)
      if (agents[lane].frame_position(at) / 4 == int'(value))
        found = 1'b1;
    checks++;
    if (!found)
      fail($sformatf("lane %0d WORD_CNT reads %0d, the model's counter reads %0d to %0d in cycles %0d to %0d", lane,
                     value, agents[lane].frame_position(low) / 4, agents[lane].frame_position(high) / 4, low, high));
  endtask

  task automatic check_commits(int lane);
    logic [7:0] rdata;
    lane_read(lane, LANE_COMMITS, rdata);
    checks++;
    agents[lane].check_commits(int'(rdata));
  endtask

  task automatic check_status(int lane, bit lock);
    logic [7:0] rdata;
    lane_read(lane, LANE_STATUS, rdata);
    expect_equal(rdata[0], lock, $sformatf("lane %0d STATUS.lock", lane));
    expect_equal(rdata[2], 0, $sformatf("lane %0d STATUS.commit_rejected", lane));
    checks++;
    agents[lane].check_skew_sat(rdata[1]);
  endtask

  task automatic check_passes(int lane);
    logic [7:0] rdata;
    top_write(TOP_DBG_LANE, 8'(lane));
    top_read(TOP_PASSES, rdata);
    checks++;
    agents[lane].check_passes(int'(rdata));
  endtask

  // selected bytes of one sram row of the lane that DBG_LANE holds, the others left 0
  task automatic read_row(int lane, int row, logic [7:0] mask, output logic [63:0] value);
    int ids [$];
    int bytes [$];
    logic [7:0] status;
    longint start;
    logic [7:0] rdata;
    ids.push_back(ring.post(1'b1, 0, TOP_DBG_ROW, 8'(row), 0));
    ids.push_back(ring.post(1'b0, 0, TOP_DBG_STATUS, 8'd0, 0));
    for (int k = 0; k < 8; k++) begin
      if (mask[k]) begin
        ids.push_back(ring.post(1'b0, 0, TOP_DBG_DATA + 8'(k), 8'd0, 0));
        bytes.push_back(k);
      end
    end
    value = '0;
    foreach (ids[j]) begin
      ring.result(ids[j], rdata, status, start);
      expect_equal(status, STATUS_OK, $sformatf("status of debug access %0d for lane %0d row %0d", j, lane, row));
      if (j == 1)
        expect_equal(rdata[0], 1, $sformatf("DBG_STATUS for lane %0d row %0d", lane, row));
      if (j >= 2)
        value[8 * bytes[j - 2] +: 8] = rdata;
    end
  endtask

  // debug read of selected bytes of one sram row, away from its sub-ADC's own frame close
  task automatic debug_row(int lane, int row, bit full, logic [7:0] byte_mask = 8'h00);
    logic [63:0] expected;
    logic [63:0] value;
    logic [7:0] mask;
    bit known;
    int index = row / 4;
    int position;
    forever begin
      position = agents[lane].frame_position(agents[lane].cycle);
      if (position < 0 || ((position - 32 * index - 31 + 2048) % 1024 > 40 && (32 * index + 31 - position + 2048) % 1024 > 120))
        break;
      @(negedge rx_clk[lane]);
    end
    known = agents[lane].expected_row(row, expected);
    mask = byte_mask != 8'h00 ? byte_mask : full ? 8'hff : 8'h8f;
    read_row(lane, row, mask, value);
    if (known) begin
      checks++;
      for (int k = 0; k < 8; k++)
        if (mask[k] && value[8 * k +: 8] != expected[8 * k +: 8])
          fail($sformatf("lane %0d sram row %0d (sub-ADC %0d, %s) byte %0d reads 0x%02h, model 0x%02h (row 0x%016h)",
                         lane, row, index, row % 4 == 0 ? "offset" : row % 4 == 1 ? "gain" : row % 4 == 2 ? "skew" :
                         "frames and votes", k, value[8 * k +: 8], expected[8 * k +: 8], expected));
    end
  endtask

  // a row read while the lane controller is between passes; a row that no read could check fails
  task automatic audit_row(int lane, int row);
    longint checked = agents[lane].rows_checked;
    top_write(TOP_DBG_LANE, 8'(lane));
    for (int attempt = 0; attempt < 3 && agents[lane].rows_checked == checked; attempt++) begin
      wait_idle_lane(lane, 3000.0);
      debug_row(lane, row, 1'b0, 8'h83);
    end
    if (agents[lane].rows_checked == checked)
      fail($sformatf("lane %0d sram row %0d: the model's accounts never agreed on it, so it went unchecked", lane,
                     row));
  endtask

  // top registers in one burst
  task automatic top_setup(bit enable, int frames, int offset_shift, int gain_shift, int skew_shift);
    int ids [5];
    longint start;
    logic [7:0] rdata;
    logic [7:0] status;
    logic [7:0] values [5] = '{8'(frames), 8'(offset_shift), 8'(gain_shift), 8'(skew_shift), {7'd0, enable}};
    logic [7:0] addresses [5] = '{TOP_UPDATE_FRAMES, TOP_DB_OFFSET, TOP_DB_GAIN, TOP_DB_SKEW, TOP_CTRL};
    for (int k = 0; k < 8; k++)
      agents[k].top_registers(enable, frames, offset_shift, gain_shift, skew_shift);
    for (int j = 0; j < 5; j++)
      ids[j] = ring.post(1'b1, 0, addresses[j], values[j], 0);
    for (int j = 0; j < 5; j++) begin
      ring.result(ids[j], rdata, status, start);
      expect_equal(status, STATUS_OK, $sformatf("status of top write 0x%02h", addresses[j]));
    end
  endtask

  // packets at the minimum spacing, with the cycle each one started
  longint starts [];

  task automatic burst(bit write [], int hop [], logic [7:0] address [], logic [7:0] wdata [],
                       output logic [7:0] rdata [], output logic [7:0] status []);
    int ids [];
    ids = new[address.size()];
    rdata = new[address.size()];
    status = new[address.size()];
    starts = new[address.size()];
    foreach (address[k])
      ids[k] = ring.post(write[k], hop[k], address[k], wdata[k], 0);
    foreach (address[k])
      ring.result(ids[k], rdata[k], status[k], starts[k]);
  endtask

  // pin changes
  task automatic lane_reset(int lane, real length_ns);
    rx_reset_request[lane] = 1'b0;
    wait_ns(length_ns);
    rx_reset_request[lane] = 1'b1;
    @(negedge rx_clk[lane]);
    @(negedge rx_clk[lane]);
  endtask

  task automatic cal_reset(real length_ns);
    cal_reset_request = 1'b0;
    wait_ns(length_ns);
    cal_reset_request = 1'b1;
    @(negedge cal_clk);
    @(negedge cal_clk);
  endtask

  // outcome
  function automatic int total_errors();
    int total = errors + ring.errors;
    for (int k = 0; k < 8; k++)
      total += agents[k].errors;
    return total;
  endfunction

  task automatic finish_test();
    longint words = 0;
    for (int k = 0; k < 8; k++) begin
      words += agents[k].words_checked;
      $display("lane %0d: %0d words checked, %0d commits, %0d sram rows, %0d accounts at most, %0d open", k,
               agents[k].words_checked, agents[k].commits_seen, agents[k].rows_checked, agents[k].max_worlds_seen,
               agents[k].worlds.size());
    end
    $display("test %s: %0d words checked, %0d register checks, %0d ring packets, %0t simulated", test_name, words,
             checks, ring.packets_sent, $realtime);
    if (total_errors() == 0 && words > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s: %0d errors", test_name, total_errors() + (words == 0 ? 1 : 0));
    $finish;
  endtask

  // a run stops at its 20th error, so failing runs stay short
  initial begin
    forever begin
      #100.0;
      if (total_errors() >= 20) begin
        $display("BENCH FAIL test %s: stopped at %0d errors, %0t", test_name, total_errors(), $realtime);
        $finish;
      end
    end
  end

  real watchdog_ns;
  initial begin
    watchdog_ns = 0.0;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: test %s still running at %0t", test_name, $realtime);
    $finish;
  end

  // random impairments, a few LSB of offset and percent of gain and skew
  task automatic impair_all(int lane, int offset_range, int gain_range, int skew_range);
    for (int i = 0; i < 32; i++) begin
      agents[lane].impair_offset[i] = agents[lane].random_below(2 * offset_range + 1) - offset_range;
      agents[lane].impair_gain[i] = agents[lane].random_below(2 * gain_range + 1) - gain_range;
      agents[lane].impair_skew[i] = agents[lane].random_below(2 * skew_range + 1) - skew_range;
    end
  endtask

  // workload: sustained traffic on every lane, update passes on every lane
  task automatic test_workload();
    longint start_cycles [8];
    longint start_samples [8];
    real throughput;
    watchdog_ns = 16000.0;
    for (int k = 0; k < 8; k++)
      impair_all(k, 2, 3, 8);
    power_on(8'hff, 1, 0, 0, 4);
    for (int k = 0; k < 8; k++) begin
      start_cycles[k] = agents[k].cycles_out;
      start_samples[k] = agents[k].samples_out;
    end
    wait_commits(8'hff, 2, 9000.0, "workload");

    // Every lane has just committed, so no pass is due for most of a frame. New passes stop here, and the
    // rows read at the end gather several frames.
    for (int k = 0; k < 8; k++)
      agents[k].top_registers(1'b0, 1, 0, 0, 4);
    top_write(TOP_CTRL, 8'd0);

    // Samples are counted per rx_clk cycle of their own lane and taken at the nominal period, because the
    // down-spread lanes run slower than 1 GHz by design.
    throughput = 0.0;
    for (int k = 0; k < 8; k++)
      throughput += real'(agents[k].samples_out - start_samples[k])
                    / (real'(agents[k].cycles_out - start_cycles[k]) * period_ns);
    for (int k = 0; k < 8; k++)
      if (agents[k].measured_latency() != LATENCY)
        fail($sformatf("lane %0d: corrected words leave %0d edges after capture, the specification says %0d", k,
                       agents[k].measured_latency(), LATENCY));

    // read-back on two lanes
    for (int k = 0; k < 8; k += 5) begin
      wait_idle_lane(k, 2000.0);
      check_commits(k);
      check_passes(k);
      for (int i = 3; i < 32; i += 19)
        check_coefficients(k, i, 1'b0);
    end
    check_status(0, 1'b1);

    // gain and skew sums of single sub-ADCs, bytes 0, 1 and 7, against the model
    audit_row(7, 4 * 14 + 2);
    audit_row(7, 4 * 22 + 1);
    audit_row(2, 4 * 24 + 2);
    $display("FIGURE gsps %0.1f", throughput);
    $display("FIGURE latency_cycles %0d", agents[0].measured_latency());
    finish_test();
  endtask

  // R1: a per-sub-ADC offset settles within one LSB of its inverse and stays there
  task automatic test_offset_loop();
    int lane = 2;
    int offsets [4] = '{2, -2, 1, -1};
    int indices [4] = '{5, 12, 20, 29};
    int expected;
    int settled [4];
    int passes;
    bit done;
    watchdog_ns = 22000.0;
    agents[lane].data_kind = DATA_BALANCED;
    agents[lane].noise = 3;
    foreach (indices[j])
      agents[lane].impair_offset[indices[j]] = offsets[j];
    power_on(8'h1 << lane, 1, 9, 0, 0);
    for (int j = 0; j < 4; j++)
      settled[j] = -1;
    passes = 0;
    while (passes < 12) begin
      wait_commits(8'h1 << lane, 1, 4000.0, "offset loop");
      passes++;
      $display("pass %0d: offsets %0d %0d %0d %0d", passes, agents[lane].worlds[0].bank.active[0][indices[0]],
               agents[lane].worlds[0].bank.active[0][indices[1]], agents[lane].worlds[0].bank.active[0][indices[2]],
               agents[lane].worlds[0].bank.active[0][indices[3]]);
      for (int j = 0; j < 4; j++) begin
        expected = -offsets[j] * (1 << (COEF_W - 4));
        if (agents[lane].offset_near(indices[j], expected, 1)) begin
          if (settled[j] < 0)
            settled[j] = passes;
        end else if (settled[j] >= 0) begin
          fail($sformatf("offset of sub-ADC %0d left %0d +- 1 after pass %0d", indices[j], expected, passes));
        end
      end
      done = 1'b1;
      for (int j = 0; j < 4; j++)
        if (settled[j] < 0 || passes < settled[j] + 1)
          done = 1'b0;
      if (done)
        break;
    end
    for (int j = 0; j < 4; j++) begin
      if (settled[j] < 0)
        fail($sformatf("offset of sub-ADC %0d never came within one LSB of %0d", indices[j],
                       -offsets[j] * (1 << (COEF_W - 4))));
      else
        $display("sub-ADC %0d: offset %0d LSB cancelled after %0d passes", indices[j], offsets[j], settled[j]);
    end
    wait_idle_lane(lane, 2000.0);
    foreach (indices[j])
      check_coefficients(lane, indices[j], 1'b0);
    check_coefficients(lane, 0, 1'b0);
    finish_test();
  endtask

  // R2, R9: lock loss in mid-frame, then sums and coefficients against the model
  task automatic test_lock_return();
    int lane = 3;
    logic [7:0] rdata;
    watchdog_ns = 56000.0;
    impair_all(lane, 2, 3, 8);
    power_on(8'h1 << lane | 8'h01, 1, 1, 1, 4);
    wait_commits(8'h1 << lane, 1, 9000.0, "first pass");
    top_write(TOP_DBG_LANE, 8'(lane));

    // drop lock in mid-frame while no pass runs
    wait_idle_lane(lane, 4000.0);
    wait_position(lane, 12, 12);
    lock_request[lane] = 1'b0;
    wait_ns(120.0);
    lane_read(lane, LANE_STATUS, rdata);
    expect_equal(rdata[0], 0, "STATUS.lock during lock loss");
    top_read(TOP_LOCK, rdata);
    expect_equal(rdata, 8'hff & ~(8'h1 << lane), "LOCK during lock loss");
    wait_ns(150.0);
    wait_position(lane, 13, 13);
    lock_request[lane] = 1'b1;
    wait_ns(200.0);
    top_read(TOP_LOCK, rdata);
    expect_equal(rdata, 8'hff, "LOCK after lock return");
    check_status(lane, 1'b1);

    // rows before and after their restart write
    wait_ns(800.0);
    debug_row(lane, 4 * 30 + 3, 1'b1);
    debug_row(lane, 4 * 2 + 3, 1'b1);
    debug_row(lane, 4 * 2, 1'b1);
    debug_row(lane, 4 * 2 + 2, 1'b0);
    wait_commits(8'h1 << lane, 1, 6000.0, "pass after lock return");
    wait_idle_lane(lane, 2000.0);
    check_commits(lane);
    check_passes(lane);
    for (int i = 1; i < 32; i += 10)
      check_coefficients(lane, i, 1'b0);
    check_coefficients(lane, 4, 1'b1);

    lock_loss_granted();
    finish_test();
  endtask

  // R3: skews sum to zero after every commit; one skew driven into its upper limit on lane 1 and one into
  // its lower limit on lane 4, where the next step must hold it there
  task automatic test_skew_mean();
    int lanes [2] = '{1, 4};
    int pushed [2] = '{7, 22};
    int sign [2] = '{1, -1};
    int ids [$];
    int index [$];
    logic [7:0] rdata;
    logic [7:0] status;
    longint start;
    bit saturated [2];
    bit held [2];
    watchdog_ns = 36000.0;
    for (int n = 0; n < 2; n++) begin
      impair_all(lanes[n], 1, 2, 0);
      for (int i = 0; i < 32; i++)
        agents[lanes[n]].impair_skew[i] = 5 * sign[n];
      agents[lanes[n]].impair_skew[pushed[n]] = -14 * sign[n];
      saturated[n] = 1'b0;
      held[n] = 1'b0;
    end
    power_on(8'h12, 1, 0, 0, 5);

    // until each pushed skew has taken a step while it sat at its limit
    for (int pass = 0; pass < 14 && !(saturated[0] && saturated[1] && held[0] && held[1]); pass++) begin
      for (int n = 0; n < 2; n++)
        if (agents[lanes[n]].worlds[0].bank.active[2][pushed[n]] == (sign[n] > 0 ? COEF_MAX : COEF_MIN))
          held[n] = 1'b1;
      wait_commits(8'h12, 1, 4000.0, "skew pass");
      for (int n = 0; n < 2; n++) begin
        saturated[n] |= agents[lanes[n]].worlds[0].bank.skew_sat;
        $display("pass %0d: skew of lane %0d sub-ADC %0d is %0d, skew_sat %0d", pass + 1, lanes[n], pushed[n],
                 agents[lanes[n]].worlds[0].bank.active[2][pushed[n]], agents[lanes[n]].worlds[0].bank.skew_sat);
      end
    end
    for (int n = 0; n < 2; n++) begin
      if (!saturated[n] || !held[n])
        fail($sformatf("lane %0d: no commit saturated a skew, or sub-ADC %0d took no step at its limit (%0d)",
                       lanes[n], pushed[n], agents[lanes[n]].worlds[0].bank.active[2][pushed[n]]));
      else if (agents[lanes[n]].worlds[0].bank.active[2][pushed[n]] != (sign[n] > 0 ? COEF_MAX : COEF_MIN))
        fail($sformatf("lane %0d sub-ADC %0d left its limit: %0d", lanes[n], pushed[n],
                       agents[lanes[n]].worlds[0].bank.active[2][pushed[n]]));
    end

    // the saturated commits, read back, with the pushed sub-ADC among them
    for (int n = 0; n < 2; n++) begin
      wait_idle_lane(lanes[n], 2000.0);
      check_status(lanes[n], 1'b1);
      ids.delete();
      index.delete();
      agents[lanes[n]].note_read();
      for (int i = 1; i < 32; i += n == 0 ? 3 : 7) begin
        ids.push_back(ring.post(1'b1, lanes[n] + 1, LANE_COEF_SEL, 8'(i), 0));
        ids.push_back(ring.post(1'b0, lanes[n] + 1, LANE_COEF_S, 8'd0, 0));
        index.push_back(i);
      end
      for (int j = 0; j < ids.size(); j++) begin
        ring.result(ids[j], rdata, status, start);
        if (j % 2 == 1) begin
          expect_equal(status, STATUS_OK, "status of a skew read");
          checks++;
          agents[lanes[n]].check_coefficient(index[j / 2], 1'b0, 2, int'($signed(rdata)));
        end
      end
      $display("lane %0d: %0d commits checked for a zero skew sum, last skew_sat %0d", lanes[n],
               agents[lanes[n]].skew_checks, agents[lanes[n]].worlds[0].bank.skew_sat);
    end
    finish_test();
  endtask

  task automatic wait_plans(bit [7:0] lanes, real limit_ns);
    real deadline = $realtime + limit_ns;
    bit busy;
    forever begin
      busy = 1'b0;
      for (int k = 0; k < 8; k++)
        if (lanes[k] && plan_kind[k] != 0)
          busy = 1'b1;
      if (!busy)
        break;
      if ($realtime > deadline) begin
        fail("a planned lane reset never happened");
        for (int k = 0; k < 8; k++)
          plan_kind[k] = 0;
        break;
      end
      wait_ns(10.0);
    end
    wait_ns(20.0);
  endtask

  // Every skew is driven half one way and half the other, so that each pass steps all 32 by one LSB with a
  // zero sum and its commit changes every skew. One pass runs on these skews, and each lane's process in
  // g_lane then aims its lock loss at the commit of the next. A skew that the lane applied alone while
  // unlocked shows in the corrected words.
  task automatic commit_lock_loss();
    real deadline = $realtime + 12000.0;
    bit waiting;
    $display("%0t: commit_lock_loss phase", $realtime);
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 32; i++)
        agents[k].impair_skew[i] = i % 2 == 0 ? 8 : -8;
      aim_commits[k] = agents[k].commits_seen;
      aim_state[k] = 1;
    end
    forever begin
      waiting = 1'b0;
      for (int k = 0; k < 8; k++)
        if (aim_state[k] == 1)
          waiting = 1'b1;
      if (!waiting)
        break;
      if ($realtime > deadline) begin
        for (int k = 0; k < 8; k++)
          if (aim_state[k] == 1)
            fail($sformatf("lane %0d never reached the commit of its second pass", k));
        break;
      end
      wait_ns(20.0);
    end

    // the lock state returns, and no account may hold the dropped commit
    wait_ns(400.0);
    for (int k = 0; k < 8; k++)
      if (aim_state[k] == 2 && agents[k].commits_seen != aim_commits[k] + 1)
        fail($sformatf("lane %0d: %0d commits seen, the one that met the lock loss must be dropped", k,
                       agents[k].commits_seen - aim_commits[k]));
  endtask

  // R4: a lane reset at each point of a step sequence never commits a partial set
  task automatic test_reset_steps();
    longint span;
    watchdog_ns = 40000.0;
    for (int k = 0; k < 8; k++)
      impair_all(k, 2, 3, 8);
    power_on(8'hff, 1, 0, 0, 4);

    // a step sequence lasts about 400 cycles; it is measured once a commit has been seen
    span = 440;
    for (int round = 0; round < 2; round++) begin
      if (agents[0].pass_duration_high > 0)
        span = agents[0].pass_duration_high + 16;
      for (int k = 0; k < 8; k++) begin
        plan_delay[k] = (longint'(k) * 2 + round) * span / 16;
        plan_length[k] = RESET_CYCLES;
        plan_state[k] = 0;
        plan_kind[k] = 1;
      end
      wait_plans(8'hff, 12000.0);
      lane_setup(8'hff, 8'hff);
    end

    // a partial commit would show as a change that no account explains
    wait_commits(8'hff, 1, 9000.0, "pass after the resets");
    commit_lock_loss();
    for (int k = 0; k < 8; k++)
      check_commits(k);
    finish_test();
  endtask

  // R6: update_frames 1 and 2, every step against the model, and every sub-ADC stepped in each phase
  task automatic check_stepped(bit [7:0] lanes, string phase);
    for (int k = 0; k < 8; k++) begin
      if (!lanes[k])
        continue;
      for (int i = 0; i < 32; i++) begin
        if (agents[k].stepped[i] == 0)
          fail($sformatf("lane %0d sub-ADC %0d got no offset or gain step %s", k, i, phase));
        agents[k].stepped[i] = 0;
      end
    end
  endtask

  task automatic test_update_fast();
    watchdog_ns = 90000.0;
    for (int k = 0; k < 8; k += 3)
      impair_all(k, 2, 3, 8);
    power_on(8'h49, 1, 0, 0, 3);
    wait_commits(8'h49, 2, 9000.0, "passes at update_frames 1");
    check_stepped(8'h49, "at update_frames 1");
    cal_reset(RESET_MIN_NS);
    top_setup(1'b1, 2, 0, 0, 3);
    wait_commits(8'h49, 2, 16000.0, "passes at update_frames 2");
    check_stepped(8'h49, "at update_frames 2");
    for (int k = 0; k < 8; k += 3) begin
      wait_idle_lane(k, 2000.0);
      check_passes(k);
      check_commits(k);
    end

    update_frames_raised(3);
    update_frames_raised_idle(3);
    finish_test();
  endtask

  // R7: coefficients driven far, samples at 48 LSB and at full scale
  task automatic test_range_limits();
    int lane = 4;
    watchdog_ns = 17000.0;
    for (int i = 0; i < 32; i++) begin
      agents[lane].impair_offset[i] = i % 2 == 0 ? 6 : -6;
      agents[lane].impair_gain[i] = i % 4 < 2 ? -8 : 8;
      agents[lane].impair_skew[i] = i == 9 ? -12 : 2;
    end
    agents[lane].noise = 2;
    power_on(8'h1 << lane, 1, 0, 0, 5);
    wait_commits(8'h1 << lane, 1, 6000.0, "first pass toward the limits");

    // The lane clock stops in mid-pass, so the step crossing fills and the pass must wait for coef_ready
    // without losing an entry.
    while (agents[lane].idle())
      @(negedge rx_clk[lane]);
    wait_ns(60.0);
    lane_clock_stop[lane] = 1'b1;
    wait_ns(150.0);
    lane_clock_stop[lane] = 1'b0;
    wait_commits(8'h1 << lane, 3, 12000.0, "passes toward the limits");

    agents[lane].data_kind = DATA_EXTREME;
    agents[lane].extreme_value = 48;
    agents[lane].saturated = 0;
    agents[lane].saturated_in_range = 0;
    wait_ns(600.0);
    if (agents[lane].saturated_in_range > 0)
      fail($sformatf("%0d samples within 48 LSB saturated", agents[lane].saturated_in_range));
    agents[lane].extreme_value = 64;
    agents[lane].saturated = 0;
    wait_ns(600.0);
    if (agents[lane].saturated == 0)
      fail("no sample saturated at full scale");
    $display("saturated samples %0d, largest coefficient magnitudes %0d %0d %0d", agents[lane].saturated,
             agents[lane].largest(0), agents[lane].largest(1), agents[lane].largest(2));
    finish_test();
  endtask

  // each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_reset_alone();
    logic [7:0] rdata;
    logic [7:0] status;
    logic [7:0] first_status;
    logic [7:0] value;
    int ids [3];
    longint start;
    watchdog_ns = 27000.0;
    for (int k = 0; k < 8; k++)
      impair_all(k, 2, 3, 8);
    power_on(8'hff, 1, 0, 0, 4);
    wait_ns(300.0);

    // each lane reset
    for (int k = 0; k < 8; k++) begin
      rx_reset_request[k] = 1'b0;
      wait_ns(20.0);
      ids[0] = ring.post(1'b0, k + 1, LANE_CTRL, 8'd0, 0);
      wait_ns(RESET_MIN_NS - 20.0);
      @(negedge ring_clk);
      rx_reset_request[k] = 1'b1;
      ring.result(ids[0], rdata, status, start);
      expect_equal(status, STATUS_RESET, $sformatf("lane %0d access in reset", k));
      value = 8'(5 + k);
      access(1'b1, k + 1, LANE_DEC_LAG, value, rdata, status);
      if (status != STATUS_RESET)
        expect_equal(status, STATUS_OK, $sformatf("lane %0d access in the first cycle after its reset", k));
      first_status = status;
      ids[0] = ring.post(1'b0, k + 1, LANE_DEC_LAG, 8'd0, 0);
      ids[1] = ring.post(1'b0, k + 1, LANE_CTRL, 8'd0, 0);
      ids[2] = ring.post(1'b0, k + 1, LANE_COMMITS, 8'd0, 0);
      for (int j = 0; j < 3; j++) begin
        ring.result(ids[j], rdata, status, start);
        expect_equal(status, STATUS_OK, $sformatf("lane %0d read %0d after reset", k, j));
        expect_equal(rdata, j == 0 && first_status == STATUS_OK ? value : 8'd0,
                     $sformatf("lane %0d %s after reset", k, j == 0 ? "DEC_LAG" : j == 1 ? "CTRL" : "COMMITS"));
      end
      lane_setup(8'h1 << k, 8'h1 << k);
    end

    // the top alone: lanes keep their coefficients
    wait_ns(400.0);
    cal_reset_request = 1'b0;
    wait_ns(60.0);
    access(1'b0, 0, TOP_CTRL, 8'd0, rdata, status);
    expect_equal(status, STATUS_RESET, "top access in reset");
    access(1'b0, 1, LANE_CTRL, 8'd0, rdata, status);
    expect_equal(status, STATUS_OK, "lane access during the top's reset");
    wait_ns(RESET_MIN_NS);
    @(negedge ring_clk);
    cal_reset_request = 1'b1;
    access(1'b1, 0, TOP_DB_SKEW, 8'd9, rdata, status);
    if (status != STATUS_RESET)
      expect_equal(status, STATUS_OK, "top access in the first cycle after its reset");
    top_read(TOP_DB_SKEW, rdata);
    expect_equal(rdata, status == STATUS_OK ? 8'd9 : 8'd3, "DB_SKEW after the first access");
    top_read(TOP_CTRL, rdata);
    expect_equal(rdata, 8'd0, "top CTRL after reset");
    top_read(TOP_UPDATE_FRAMES, rdata);
    expect_equal(rdata, 8'd1, "UPDATE_FRAMES after reset");
    top_read(TOP_DB_OFFSET, rdata);
    expect_equal(rdata, 8'd8, "DB_OFFSET after reset");
    top_read(TOP_PASSES, rdata);
    expect_equal(rdata, 8'd0, "PASSES after reset");
    top_setup(1'b1, 1, 0, 0, 4);

    // the ring alone, with a packet on the ring
    fork
      access(1'b1, 3, LANE_COEF_SEL, 8'd17, rdata, status);
      begin
        wait_ring_cycles(4);
        ring_reset_request = 1'b0;
      end
    join
    expect_equal(status, STATUS_LOST, "packet during the ring's reset");
    wait_ns(RESET_MIN_NS);
    @(negedge ring_clk);
    ring_reset_request = 1'b1;

    // the nodes leave reset at the third rising edge after the pin, and byte 0 goes out in the next cycle
    wait_ring_cycles(2);
    access(1'b1, 5, LANE_COEF_SEL, 8'd9, rdata, status);
    expect_equal(status, STATUS_OK, "ring access in the first cycle after the ring's reset");
    lane_read(4, LANE_COEF_SEL, rdata);
    expect_equal(rdata, 8'd9, "COEF_SEL written in the first cycle after the ring's reset");
    lane_read(2, LANE_COEF_SEL, rdata);
    if (rdata != 8'd17)
      expect_equal(rdata, 8'd0, "COEF_SEL of the packet cut by the ring's reset");
    wait_commits(8'hff, 1, 9000.0, "passes after the resets");
    finish_test();
  endtask

  // resets at their minimum length, alone and together, across the cycles of crossings
  task automatic test_reset_min();
    logic [7:0] rdata;
    logic [7:0] status;
    watchdog_ns = 26000.0;
    for (int k = 0; k < 8; k++)
      impair_all(k, 2, 3, 8);
    power_on(8'hff, 1, 0, 0, 4);
    wait_ns(2200.0 + 10.0 * seed);

    // each lane's reset in its own cycle after a sum entry is pushed
    for (int k = 0; k < 8; k++) begin
      plan_delay[k] = (31 + k) % 32;
      plan_length[k] = RESET_CYCLES;
      plan_state[k] = 0;
      plan_kind[k] = 2;
    end
    wait_plans(8'hff, 3000.0);
    lane_setup(8'hff, 8'hff);

    // the top's reset in successive cal_clk cycles after a push on lane 0
    for (int step = 0; step < 3; step++) begin
      wait_position(0, 31, 31);
      repeat (step * 3) @(negedge cal_clk);
      cal_reset(RESET_MIN_NS);
    end
    top_setup(1'b1, 1, 0, 0, 4);

    // the ring's reset in each cycle of a handshake
    for (int step = 0; step < 4; step++) begin
      fork
        access(1'b1, 2, LANE_COEF_SEL, 8'(step), rdata, status);
        begin
          wait_ring_cycles(2 + step);
          ring_reset_request = 1'b0;
          wait_ns(RESET_MIN_NS);
          @(negedge ring_clk);
          ring_reset_request = 1'b1;
        end
      join
      wait_ring_cycles(4);
      lane_read(1, LANE_COEF_SEL, rdata);
      if (rdata != 8'(step) && status == STATUS_OK)
        fail($sformatf("COEF_SEL lost an access reported done (ring reset %0d cycles in)", step));
    end

    // a lane reset against a ring access to it, in successive ring cycles
    for (int step = 0; step < 3; step++) begin
      fork
        access(1'b1, 7, LANE_COEF_SEL, 8'(20 + step), rdata, status);
        begin
          wait_ring_cycles(2 + step);
          lane_reset(6, RESET_MIN_NS);
        end
      join
      lane_read(6, LANE_COEF_SEL, rdata);
      if (status == STATUS_OK && rdata != 8'(20 + step))
        expect_equal(rdata, 8'd0, "COEF_SEL after a lane reset against a write reported done");
      else if (status != STATUS_OK)
        expect_equal({status, rdata}, {STATUS_RESET, 8'd0}, "lane write against its reset, and COEF_SEL after it");
    end
    lane_setup(8'h40, 8'h40);

    // every reset together
    ring_reset_request = 1'b0;
    cal_reset_request = 1'b0;
    for (int k = 0; k < 8; k++)
      rx_reset_request[k] = 1'b0;
    wait_ns(RESET_MIN_NS);
    ring_reset_request = 1'b1;
    cal_reset_request = 1'b1;
    for (int k = 0; k < 8; k++)
      rx_reset_request[k] = 1'b1;
    wait_ring_cycles(4);
    top_setup(1'b1, 1, 0, 0, 4);
    lane_setup(8'hff, 8'hff);
    wait_commits(8'hff, 1, 9000.0, "passes after the resets");
    for (int k = 0; k < 8; k += 3)
      check_commits(k);
    finish_test();
  endtask

  // C3: back-to-back packets, reset, bad address, busy, read-back of every register; the top's registers are
  // swept before any lane gathers statistics, so no pass can see the swept values
  task automatic test_ring_access();
    bit write [];
    int hop [];
    logic [7:0] address [];
    logic [7:0] wdata [];
    logic [7:0] rdata [];
    logic [7:0] status [];
    logic [7:0] value;
    logic [7:0] state;
    int count;
    watchdog_ns = 27000.0;
    impair_all(0, 2, 3, 8);
    power_on(8'h00, 1, 0, 0, 4);

    // every register of the top and of lane 0, back to back
    count = 0;
    write = new[40];
    hop = new[40];
    address = new[40];
    wdata = new[40];
    for (int a = 0; a < 18; a++) begin
      write[count] = 1'b0;
      hop[count] = 0;
      address[count] = 8'(a < 16 ? a : 16 + a - 16);
      wdata[count] = 8'd0;
      count++;
    end
    for (int a = 0; a < 9; a++) begin
      write[count] = 1'b0;
      hop[count] = 1;
      address[count] = 8'(a);
      wdata[count] = 8'd0;
      count++;
    end
    write[count] = 1'b0; hop[count] = 0; address[count] = 8'h12; wdata[count] = 8'd0; count++;
    write[count] = 1'b0; hop[count] = 1; address[count] = 8'h09; wdata[count] = 8'd0; count++;
    write[count] = 1'b1; hop[count] = 1; address[count] = LANE_STATUS; wdata[count] = 8'hff; count++;
    write[count] = 1'b1; hop[count] = 0; address[count] = TOP_LOCK; wdata[count] = 8'h00; count++;
    write[count] = 1'b0; hop[count] = 9; address[count] = 8'h00; wdata[count] = 8'd0; count++;
    write[count] = 1'b0; hop[count] = 15; address[count] = 8'h00; wdata[count] = 8'd0; count++;
    write = new[count](write);
    hop = new[count](hop);
    address = new[count](address);
    wdata = new[count](wdata);
    burst(write, hop, address, wdata, rdata, status);
    for (int j = 0; j < count; j++) begin
      if (hop[j] >= 9)
        expect_equal(status[j], 8'h00, $sformatf("status of an unclaimed packet with hop %0d", hop[j]));
      else if (j >= 27)
        expect_equal(status[j], STATUS_NO_REGISTER, $sformatf("status of node %0d %s 0x%02h", hop[j],
                     write[j] ? "write" : "read", address[j]));
      else
        expect_equal(status[j], STATUS_OK, $sformatf("status of node %0d read 0x%02h", hop[j], address[j]));
    end
    expect_equal(rdata[0], 8'd1, "top CTRL");
    expect_equal(rdata[1], 8'd1, "UPDATE_FRAMES");
    expect_equal(rdata[2], 8'd0, "DB_OFFSET");
    expect_equal(rdata[3], 8'd0, "DB_GAIN");
    expect_equal(rdata[4], 8'd4, "DB_SKEW");
    expect_equal(rdata[5], 8'd0, "DBG_LANE");
    expect_equal(rdata[6], 8'd0, "DBG_ROW");
    expect_equal(rdata[16], 8'hff, "LOCK");
    expect_equal(rdata[17], 8'd0, "PASSES");
    expect_equal(rdata[18], 8'd0, "lane CTRL");
    expect_equal(rdata[19], 8'(agents[0].dec_lag), "lane DEC_LAG");
    expect_equal(rdata[20], 8'd1, "lane STATUS");
    expect_equal(rdata[21], 8'd0, "lane COMMITS");
    expect_equal(rdata[22], 8'd0, "lane COEF_SEL");
    expect_equal(rdata[23], 8'd0, "lane COEF_O");
    expect_equal(rdata[24], 8'd0, "lane COEF_G");
    expect_equal(rdata[25], 8'd0, "lane COEF_S");

    // every writable register takes and returns a value
    write = new[12];
    hop = new[12];
    address = new[12];
    wdata = new[12];
    for (int a = 1; a < 7; a++) begin
      write[2 * a - 2] = 1'b1;
      write[2 * a - 1] = 1'b0;
      hop[2 * a - 2] = 0;
      hop[2 * a - 1] = 0;
      address[2 * a - 2] = 8'(a);
      address[2 * a - 1] = 8'(a);
      wdata[2 * a - 2] = a == 1 ? 8'hff : 8'(a + 40);
      wdata[2 * a - 1] = 8'd0;
    end
    burst(write, hop, address, wdata, rdata, status);
    for (int a = 1; a < 7; a++) begin
      expect_equal(status[2 * a - 2], STATUS_OK, $sformatf("status of a write to top register 0x%02h", a));
      expect_equal(rdata[2 * a - 1], a == 1 ? 8'hff : a == 5 ? 8'(a + 40) & 8'h07 : a == 6 ? 8'(a + 40) & 8'h7f
                   : 8'(a + 40) & 8'h1f, $sformatf("top register 0x%02h after a write", a));
    end
    top_setup(1'b1, 1, 0, 0, 4);
    lane_write(0, LANE_COEF_SEL, 8'hff);
    lane_read(0, LANE_COEF_SEL, state);
    expect_equal(state, 8'h9f, "COEF_SEL after a write of 0xff");
    lane_write(0, LANE_COEF_SEL, 8'h00);

    // a lane in reset, and a busy node behind a stopped clock
    rx_reset_request[5] = 1'b0;
    wait_ns(40.0);
    access(1'b1, 6, LANE_COEF_SEL, 8'd3, value, state);
    expect_equal(state, STATUS_RESET, "access to a lane in reset");
    rx_reset_request[5] = 1'b1;
    wait_ns(60.0);
    lane_read(5, LANE_COEF_SEL, state);
    expect_equal(state, 8'd0, "COEF_SEL written while its lane was in reset");
    lane_setup(8'h20, 8'h00);
    lane_clock_stop[6] = 1'b1;
    wait_ns(5.0);
    access(1'b1, 7, LANE_COEF_SEL, 8'd11, value, state);
    expect_equal(state, 8'h84, "access to a lane whose clock is stopped");
    access(1'b0, 7, LANE_COEF_SEL, 8'd0, value, state);
    expect_equal(state, STATUS_BUSY, "access behind an open handshake");
    lane_clock_stop[6] = 1'b0;
    wait_ns(60.0);
    lane_read(6, LANE_COEF_SEL, state);
    expect_equal(state, 8'd11, "COEF_SEL written when its clock resumed");

    // every lane's registers, back to back
    write = new[24];
    hop = new[24];
    address = new[24];
    wdata = new[24];
    for (int k = 0; k < 8; k++) begin
      for (int a = 0; a < 3; a++) begin
        write[3 * k + a] = 1'b0;
        hop[3 * k + a] = k + 1;
        address[3 * k + a] = a == 0 ? LANE_DEC_LAG : a == 1 ? LANE_STATUS : LANE_WORD_CNT;
        wdata[3 * k + a] = 8'd0;
      end
    end
    burst(write, hop, address, wdata, rdata, status);
    for (int k = 0; k < 8; k++) begin
      expect_equal(status[3 * k], STATUS_OK, $sformatf("lane %0d DEC_LAG status", k));
      expect_equal(rdata[3 * k], 8'(agents[k].dec_lag), $sformatf("lane %0d DEC_LAG", k));
      expect_equal(rdata[3 * k + 1][0], 1, $sformatf("lane %0d STATUS.lock", k));
      check_word_count(k, starts[3 * k + 2], rdata[3 * k + 2]);
    end
    check_commits(0);
    check_passes(0);

    ring_late_acknowledge();
    finish_test();
  endtask

  // a dec_lag write while statistics run: frames void, statistics right afterwards
  task automatic test_dec_lag_change();
    int lane = 5;
    longint low;
    longint high;
    watchdog_ns = 19000.0;
    impair_all(lane, 2, 3, 8);
    impair_all(1, 2, 3, 8);
    power_on(8'h1 << lane | 8'h02, 1, 0, 0, 4);
    wait_commits(8'h1 << lane | 8'h02, 1, 9000.0, "first pass");

    // the equalizer changes its latency and the register follows
    wait_idle_lane(lane, 3000.0);
    placed_lane_write(lane, LANE_DEC_LAG, 8'(agents[lane].dec_lag + 5), low, high);
    agents[lane].dec_lag += 5;
    placed_lane_write(1, LANE_DEC_LAG, 8'(agents[1].dec_lag), low, high);
    wait_ns(1500.0);
    top_write(TOP_DBG_LANE, 8'(lane));
    debug_row(lane, 4 * 31 + 3, 1'b1);
    debug_row(lane, 4 * 31 + 1, 1'b0);
    debug_row(lane, 4 * 31 + 2, 1'b0);
    wait_commits(8'h1 << lane | 8'h02, 1, 9000.0, "pass after the change");
    top_write(TOP_DBG_LANE, 8'(lane));
    debug_row(lane, 4 * 3 + 3, 1'b1);
    debug_row(lane, 4 * 3 + 2, 1'b0);
    check_passes(lane);
    finish_test();
  endtask

  // shift mode in mid-traffic, then every domain reset and back to work
  task automatic test_scan_modes();
    logic [7:0] rdata;
    logic [7:0] status;
    bit write [];
    int hop [];
    logic [7:0] address [];
    logic [7:0] wdata [];
    logic [7:0] values [];
    logic [7:0] outcomes [];
    watchdog_ns = 10000.0;
    impair_all(0, 2, 3, 8);
    power_on(8'h01, 1, 0, 0, 4);
    wait_ns(1500.0);
    for (int k = 0; k < 8; k++) begin
      agents[k].check_outputs = 1'b0;
      agents[k].check_zero_in_reset = 1'b0;
    end
    ring.disturb();
    scan_clock_on = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    wait_ns(300.0);
    scan_en = 1'b0;
    wait_ns(40.0);
    ring_reset_request = 1'b0;
    cal_reset_request = 1'b0;
    for (int k = 0; k < 8; k++)
      rx_reset_request[k] = 1'b0;
    wait_ns(40.0);
    test_mode = 1'b0;
    scan_clock_on = 1'b0;
    wait_ns(RESET_MIN_NS);
    for (int k = 0; k < 8; k++) begin
      agents[k].check_outputs = 1'b1;
      agents[k].check_zero_in_reset = 1'b1;
    end

    // the ring first, with lane 0 still in reset behind it
    ring_reset_request = 1'b1;
    wait_ring_cycles(3);
    access(1'b0, 1, LANE_STATUS, 8'd0, rdata, status);
    expect_equal(status, STATUS_RESET, "lane 0 access while its domain is still in reset");
    cal_reset_request = 1'b1;
    for (int k = 0; k < 8; k++)
      rx_reset_request[k] = 1'b1;
    wait_ring_cycles(3);
    lane_setup(8'hff, 8'h01);
    top_setup(1'b1, 1, 0, 0, 4);
    wait_commits(8'h01, 1, 9000.0, "pass after shift mode");
    check_commits(0);

    // word counter, an unlisted address and the shadow bank of lane 0
    write = '{1'b0, 1'b0};
    hop = '{1, 1};
    address = '{LANE_WORD_CNT, 8'h09};
    wdata = '{8'd0, 8'd0};
    burst(write, hop, address, wdata, values, outcomes);
    expect_equal(outcomes[0], STATUS_OK, "status of lane 0 WORD_CNT read");
    check_word_count(0, starts[0], values[0]);
    expect_equal(outcomes[1], STATUS_NO_REGISTER, "status of lane 0 read of 0x09");
    wait_idle_lane(0, 2000.0);
    check_coefficients(0, 9, 1'b1);
    finish_test();
  endtask

  // lane 0 register writes change only their own fields, and DEC_LAG voids frames where a COEF_SEL write
  // does not
  task automatic test_lane_registers();
    int lane = 0;
    longint low;
    longint high;
    logic [7:0] rdata;
    watchdog_ns = 24000.0;
    impair_all(lane, 2, 3, 8);
    power_on(8'h01, 1, 0, 0, 4);
    wait_commits(8'h01, 1, 9000.0, "first pass");

    // view select against the other writable registers
    wait_idle_lane(lane, 3000.0);
    lane_write(lane, LANE_COEF_SEL, 8'h0b);
    placed_lane_write(lane, LANE_DEC_LAG, 8'(agents[lane].dec_lag + 3), low, high);
    agents[lane].dec_lag += 3;
    lane_read(lane, LANE_COEF_SEL, rdata);
    expect_equal(rdata, 8'h0b, "lane 0 COEF_SEL after a DEC_LAG write");
    placed_lane_write(lane, LANE_CTRL, 8'd1, low, high);
    lane_read(lane, LANE_COEF_SEL, rdata);
    expect_equal(rdata, 8'h0b, "lane 0 COEF_SEL after a CTRL write");

    // reads leave DEC_LAG as written
    for (int j = 0; j < 2; j++) begin
      lane_read(lane, LANE_DEC_LAG, rdata);
      expect_equal(rdata, 8'(agents[lane].dec_lag), $sformatf("lane 0 DEC_LAG, read %0d after its write", j + 1));
    end

    // view selects in mid-frame keep every frame
    for (int j = 0; j < 6; j++) begin
      wait_ns(150.0);
      lane_write(lane, LANE_COEF_SEL, 8'(3 * j + 1));
    end
    wait_ns(600.0);
    top_write(TOP_DBG_LANE, 8'(lane));
    debug_row(lane, 4 * 31 + 3, 1'b1);
    debug_row(lane, 4 * 7 + 3, 1'b1);
    wait_commits(8'h01, 1, 6000.0, "pass after the writes");
    wait_idle_lane(lane, 3000.0);
    check_commits(lane);
    check_passes(lane);
    finish_test();
  endtask

  // Lane 0 coefficients far from zero: gains past half range both ways, one skew through the lower half
  // without clipping, steps cut off by a late lock loss, and a lane reset with offsets set. DEC_LAG 21
  // selects the slope tap that no other run uses.
  task automatic test_bank_limits();
    int lane = 0;
    int drop_before [3] = '{12, 28, 44};
    logic [7:0] rdata;
    watchdog_ns = 56000.0;
    agents[lane].dec_lag = 21;
    impair_all(lane, 1, 1, 1);
    agents[lane].impair_offset[8] = 3;
    agents[lane].impair_offset[22] = -3;
    agents[lane].impair_offset[29] = 7;
    agents[lane].impair_gain[5] = 8;
    agents[lane].impair_gain[31] = -8;
    agents[lane].impair_skew[9] = 4;
    agents[lane].impair_skew[13] = 9;
    agents[lane].impair_skew[19] = 9;
    agents[lane].impair_skew[22] = -5;
    agents[lane].impair_skew[31] = -6;
    power_on(8'h01, 1, 0, 0, 3);

    // every commit read back while the gains and the skews of sub-ADCs 13 and 19 walk
    for (int pass = 0; pass < 10; pass++) begin
      wait_commits(8'h01, 1, 5000.0, "pass toward the limits");
      check_status(lane, 1'b1);
      check_coefficients(lane, 13, 1'b0);
      check_coefficients(lane, pass % 2 == 0 ? 19 : 31, 1'b0);
      $display("pass %0d: gains %0d %0d, skews %0d %0d %0d, skew_sat %0d", pass + 1,
               agents[lane].worlds[0].bank.active[1][5], agents[lane].worlds[0].bank.active[1][31],
               agents[lane].worlds[0].bank.active[2][13], agents[lane].worlds[0].bank.active[2][19],
               agents[lane].worlds[0].bank.active[2][31], agents[lane].worlds[0].bank.skew_sat);
    end

    // A skew common to every sub-ADC steps them all alike, so mean removal moves every shadow skew back
    // at the commit.
    for (int i = 0; i < 32; i++)
      agents[lane].impair_skew[i] += 8;
    for (int pass = 0; pass < 2; pass++) begin
      wait_commits(8'h01, 1, 5000.0, "pass with a common skew");
      check_coefficients(lane, 9, 1'b1);
    end

    // lock lost after the last steps of a pass and before its commit
    foreach (drop_before[j]) begin
      while (agents[lane].idle())
        @(negedge rx_clk[lane]);
      repeat (agents[lane].pass_duration_low - drop_before[j])
        @(negedge rx_clk[lane]);
      lock_request[lane] = 1'b0;
      wait_ns(60.0);
      lock_request[lane] = 1'b1;
      wait_ns(80.0);
      check_coefficients(lane, 22, 1'b1);
      check_coefficients(lane, 29, 1'b1);
      wait_commits(8'h01, 1, 5000.0, "pass after a lock loss");
    end

    // a lane reset clears every coefficient
    wait_idle_lane(lane, 3000.0);
    lane_reset(lane, RESET_MIN_NS);
    lane_setup(8'h01, 8'h01);
    wait_ns(200.0);
    check_coefficients(lane, 8, 1'b0);
    check_coefficients(lane, 22, 1'b0);
    wait_commits(8'h01, 1, 5000.0, "pass after the lane reset");
    check_commits(lane);
    finish_test();
  endtask

  // a read of a lane register whose rx_clk stops 20 ns before byte 2 reaches the node and resumes resume_ns
  // after it
  task automatic read_across_stop(int lane, logic [7:0] address, real resume_ns, output logic [7:0] rdata,
                                  output logic [7:0] status);
    longint planned;
    longint start;
    real data_ns;
    int id;
    while (ring.requests.size() > 0 || ring.send_index >= 0)
      @(negedge ring_clk);
    planned = ring.cycle + 4;
    data_ns = ring_edge_ns(planned + 2) + RING_PERIOD / 2.0 + RING_PERIOD * real'(lane + 1);
    id = ring.post(1'b0, lane + 1, address, 8'd0, planned);
    wait_ns(data_ns - 20.0 - $realtime);
    lane_clock_stop[lane] = 1'b1;
    wait_ns(data_ns + resume_ns - $realtime);
    lane_clock_stop[lane] = 1'b0;
    ring.result(id, rdata, status, start);
    expect_equal(start, planned, "start of a placed ring packet");
  endtask

  // A lane clock that resumes late moves the acknowledge across the edge that forwards byte 10. Bytes 10 and
  // 11 must report one outcome, done with the register's value or a timeout with 0.
  task automatic ring_late_acknowledge();
    int lane = 0;
    logic [7:0] rdata;
    logic [7:0] status;
    real resume;
    int done_count = 0;
    int timeout_count = 0;
    $display("%0t: ring_late_acknowledge phase", $realtime);
    for (int step = 0; step < 22; step++) begin
      resume = 22.0 + 2.0 * real'(step);
      read_across_stop(lane, LANE_DEC_LAG, resume, rdata, status);
      checks++;
      if (status == STATUS_OK && rdata == 8'(agents[lane].dec_lag))
        done_count++;
      else if (status == STATUS_TIMEOUT && rdata == 8'd0)
        timeout_count++;
      else
        fail($sformatf("lane %0d DEC_LAG read, rx_clk resumed %0.1f ns after byte 2: byte 10 0x%02h, byte 11 0x%02h",
                       lane, resume, rdata, status));
      wait_ring_cycles(2);
    end
    $display("lane %0d: %0d reads done, %0d timed out", lane, done_count, timeout_count);
    if (done_count == 0 || timeout_count == 0)
      fail("the resume times never crossed the edge that forwards byte 10");
    lane_read(lane, LANE_DEC_LAG, rdata);
    expect_equal(rdata, 8'(agents[lane].dec_lag), $sformatf("lane %0d DEC_LAG after the reads", lane));
  endtask

  // the sweep alone, on the partition's own ring node
  task automatic test_ring_late_acknowledge();
    watchdog_ns = 14000.0;
    power_on(8'h00, 1, 0, 0, 4);
    ring_late_acknowledge();
    finish_test();
  endtask

  // until each lane's accounts have all ready bits set
  task automatic wait_ready(bit [7:0] lanes, real limit_ns);
    real deadline = $realtime + limit_ns;
    bit waiting;
    forever begin
      waiting = 1'b0;
      for (int k = 0; k < 8; k++)
        if (lanes[k] && !agents[k].all_ready())
          waiting = 1'b1;
      if (!waiting)
        return;
      if ($realtime > deadline) begin
        fail("not every sub-ADC became ready");
        return;
      end
      wait_ns(20.0);
    end
  endtask

  // a write sent at ring cycle planned lands after lane cycle after, between the closes of sub-ADCs index - 1 and index
  function automatic bit lands_before_close(int lane, int index, longint planned, longint after);
    longint low;
    longint high;
    int position_low;
    int position_high;
    landing(lane, planned, low, high);
    position_low = agents[lane].frame_position(low);
    position_high = agents[lane].frame_position(high);
    return low > after && position_low >= 32 * index + 4 && position_high <= 32 * index + 26
           && position_low <= position_high;
  endfunction

  // DEC_LAG writes of their own value, count per lane, each landing just before the lane's sub-ADC index[k]
  // closes its frame, so that sub-ADC loses two frames and every other sub-ADC one. A lane's writes are two
  // frames apart, so their void frames never join.
  task automatic lag_writes(bit [7:0] lanes, int index [8], int count);
    int remaining [8];
    longint after [8];
    longint planned;
    longint best;
    int chosen;
    longint next_free;
    longint low;
    longint high;
    int order_lane [$];
    longint order_start [$];
    int ids [$];
    logic [7:0] rdata;
    logic [7:0] status;
    longint start;
    for (int k = 0; k < 8; k++) begin
      remaining[k] = lanes[k] ? count : 0;
      after[k] = 0;
    end
    while (ring.requests.size() > 0 || ring.send_index >= 0)
      @(negedge ring_clk);
    next_free = ring.cycle + 2 > ring.next_start ? ring.cycle + 2 : ring.next_start;

    // earliest fitting start first
    forever begin
      best = NEVER;
      chosen = -1;
      for (int k = 0; k < 8; k++) begin
        if (remaining[k] == 0)
          continue;
        planned = next_free;
        while (!lands_before_close(k, index[k], planned, after[k]) && planned < next_free + 1000)
          planned++;
        if (planned < best && planned < next_free + 1000) begin
          best = planned;
          chosen = k;
        end
      end
      if (chosen < 0)
        break;
      landing(chosen, best, low, high);
      agents[chosen].dec_lag_write(agents[chosen].dec_lag, low, high);
      order_lane.push_back(chosen);
      order_start.push_back(best);
      ids.push_back(ring.post(1'b1, chosen + 1, LANE_DEC_LAG, 8'(agents[chosen].dec_lag), best));
      remaining[chosen]--;
      after[chosen] = high + FRAME_WORDS + 64;

      // a packet holds the ring for 12 cycles
      next_free = best + 12;
    end
    for (int k = 0; k < 8; k++)
      if (remaining[k] > 0)
        fail($sformatf("no DEC_LAG write lands before sub-ADC %0d closes on lane %0d", index[k], k));

    foreach (ids[j]) begin
      ring.result(ids[j], rdata, status, start);
      expect_equal(status, STATUS_OK, $sformatf("status of lane %0d write 0x%02h", order_lane[j], LANE_DEC_LAG));
      expect_equal(start, order_start[j], "start of a placed ring packet");
    end
  endtask

  // UPDATE_FRAMES raised once all ready bits are set, then the update enabled. The frames counted before the
  // write fall short, and no pass may start until each sub-ADC holds the new count. The top's reset opens the
  // phase, so that the update is off and the rows start again. One sub-ADC of every lane is then held three
  // frames behind the others, so that a pass started by the others' ready bits alone shows in PASSES.
  task automatic update_frames_raised(int skew_shift);
    int raised = 10;
    bit [7:0] lanes = 8'hff;
    bit [7:0] idle_lanes;
    longint commits [8];
    int lagging [8];
    real enabled_ns;
    real deadline;
    real short_from [8];
    bit [7:0] checked = '0;
    bit [7:0] uncommitted;
    bit others;
    int short_checks = 0;
    $display("%0t: update_frames_raised phase", $realtime);
    cal_reset(RESET_MIN_NS);
    top_setup(1'b0, 1, 0, 0, skew_shift);

    // every lane gathers statistics
    for (int k = 0; k < 8; k++)
      idle_lanes[k] = !agents[k].statistics;
    lane_setup(idle_lanes, idle_lanes);
    wait_ready(lanes, 6000.0);
    for (int k = 0; k < 8; k++)
      agents[k].top_registers(1'b0, raised, 0, 0, skew_shift);
    top_write(TOP_UPDATE_FRAMES, 8'(raised));
    for (int k = 0; k < 8; k++) begin
      agents[k].top_registers(1'b1, raised, 0, 0, skew_shift);
      commits[k] = agents[k].commits_seen;
    end
    top_write(TOP_CTRL, 8'd1);
    enabled_ns = $realtime;

    // one sub-ADC of every lane falls three frames behind the others
    // The lanes start together, so each lags its own sub-ADC to keep the writes' slots apart on the ring.
    for (int k = 0; k < 8; k++)
      lagging[k] = (18 + 4 * (k - 5) + 32) % 32;
    lag_writes(lanes, lagging, 3);

    // a few frames after the enable, far short of the new count
    if ($realtime < enabled_ns + 4.0 * 1024.0)
      wait_ns(enabled_ns + 4.0 * 1024.0 - $realtime);
    for (int k = 0; k < 8; k++)
      if (lanes[k] && agents[k].commits_seen != commits[k])
        fail($sformatf("lane %0d committed before every sub-ADC had %0d frames", k, raised));
    for (int k = 0; k < 8; k++) begin
      if (!lanes[k])
        continue;
      check_passes(k);
      check_commits(k);
    end

    // every other sub-ADC holds the count, and no pass may start while the lagging one is short
    deadline = $realtime + 1024.0 * real'(raised + 3) + 2000.0;
    for (int k = 0; k < 8; k++)
      short_from[k] = -1.0;
    while (checked != lanes && $realtime < deadline) begin
      for (int k = 0; k < 8; k++) begin
        if (!lanes[k] || checked[k])
          continue;
        others = 1'b1;
        for (int i = 0; i < 32; i++)
          if (i != lagging[k] && !agents[k].gathered(i, raised))
            others = 1'b0;
        if (agents[k].gathered(lagging[k], raised)) begin
          if (short_from[k] < 0.0)
            fail($sformatf("lane %0d sub-ADC %0d never fell behind the others", k, lagging[k]));
          checked[k] = 1'b1;
        end else if (others && short_from[k] < 0.0) begin
          short_from[k] = $realtime;
        end else if (others && $realtime > short_from[k] + real'(agents[k].pass_duration_high) + 100.0) begin
          if (agents[k].commits_seen != commits[k])
            fail($sformatf("lane %0d committed while sub-ADC %0d had fewer than %0d frames", k, lagging[k], raised));
          check_passes(k);
          short_checks++;
          checked[k] = 1'b1;
        end
      end
      wait_ns(20.0);
    end
    $display("%0t: PASSES read on %0d lanes while the lagging sub-ADC was short", $realtime, short_checks);

    for (int k = 0; k < 8; k++)
      uncommitted[k] = lanes[k] && agents[k].commits_seen == commits[k];
    wait_commits(uncommitted, 1, 1024.0 * real'(raised) + 2000.0, "pass at the raised UPDATE_FRAMES");
    for (int k = 0; k < 8; k++) begin
      if (!lanes[k])
        continue;
      wait_idle_lane(k, 2000.0);
      check_passes(k);
      check_commits(k);
    end
  endtask

  // UPDATE_FRAMES raised while no entry reaches any controller: lanes 0 to 6 have their statistics off, so
  // every frame is void, and lane 7's rx_clk is stopped. The raise from 1 to 8 sets bit 3 alone, so a raise
  // that reads too few bits is seen too. Every sub-ADC holds the old count, so only the raise
  // itself can clear the ready bits, and no pass may start until the statistics run again and every sub-ADC
  // holds the new count. A ready bit kept on the old count lets lanes 0 to 6 commit at once, and lane 7 as
  // soon as its clock runs again, which shows in PASSES. The top's reset opens the phase, so that the update
  // is off and the rows start again.
  task automatic update_frames_raised_idle(int skew_shift);
    int raised = 8;
    bit short_by_two;
    bit [7:0] lanes = 8'hff;
    bit [7:0] idle_lanes;
    longint commits [8];
    longint low;
    longint high;
    $display("%0t: update_frames_raised_idle phase", $realtime);
    cal_reset(RESET_MIN_NS);
    top_setup(1'b0, 1, 0, 0, skew_shift);
    for (int k = 0; k < 8; k++)
      idle_lanes[k] = !agents[k].statistics;
    lane_setup(idle_lanes, idle_lanes);
    wait_ready(lanes, 6000.0);

    // no entry from here on; the entries already on their way arrive within a frame
    for (int k = 0; k < 7; k++)
      placed_lane_write(k, LANE_CTRL, 8'd0, low, high);
    lane_clock_stop[7] = 1'b1;
    wait_ns(1500.0);
    for (int k = 0; k < 8; k++)
      commits[k] = agents[k].commits_seen;
    for (int k = 0; k < 8; k++)
      agents[k].top_registers(1'b0, raised, 0, 0, skew_shift);
    top_write(TOP_UPDATE_FRAMES, 8'(raised));
    for (int k = 0; k < 8; k++)
      agents[k].top_registers(1'b1, raised, 0, 0, skew_shift);
    top_write(TOP_CTRL, 8'd1);

    // a pass started on the old count commits well within this wait on lanes 0 to 6
    wait_ns(3000.0);
    for (int k = 0; k < 8; k++) begin
      if (agents[k].commits_seen != commits[k])
        fail($sformatf("lane %0d committed with no entry since UPDATE_FRAMES was raised to %0d", k, raised));
      check_passes(k);
    end

    // lane 7's clock runs again, and one of its sub-ADCs needs at least two more frames (2 us) for the raised count
    short_by_two = 1'b0;
    for (int i = 0; i < 32; i++)
      if (!agents[7].gathered(i, raised - 1))
        short_by_two = 1'b1;
    if (!short_by_two)
      fail($sformatf("lane 7 holds %0d frames on every sub-ADC as its clock stops", raised - 1));
    lane_clock_stop[7] = 1'b0;
    wait_ns(1500.0);
    if (agents[7].commits_seen != commits[7])
      fail($sformatf("lane 7 committed within 1.5 us of its clock's return, short of %0d frames", raised));
    check_passes(7);

    // the statistics run again, and every lane passes once its sub-ADCs hold the raised count
    lane_setup(8'h7f, 8'h7f);
    wait_commits(lanes, 1, 1024.0 * real'(raised) + 3000.0, "pass at the UPDATE_FRAMES raised with no entry");
    for (int k = 0; k < 8; k++) begin
      wait_idle_lane(k, 2000.0);
      check_passes(k);
      check_commits(k);
    end
  endtask

  // lock loss on each lane a set number of cycles after a frame close, once the row holds two frames
  task automatic drop_after_close(int kind, int rotation, int index, output logic [63:0] standing [8],
                                  output int delay [8]);
    int position;
    for (int k = 0; k < 8; k++) begin
      forever begin
        position = agents[k].frame_position(agents[k].cycle);
        if (agents[k].gathered(index, 2) && position >= 32 * index + 31 + 16 && position < 32 * index + 31 + 400)
          break;
        @(negedge rx_clk[k]);
      end
      if (!agents[k].expected_row(4 * index + 3, standing[k]))
        fail($sformatf("lane %0d: the model has no single row for sub-ADC %0d", k, index));
      delay[k] = (k + rotation) % 8 + 1;

      // The pin changes at the second falling edge after the planned position, in cycle close + delay.
      plan_delay[k] = 32 * index + 31 + delay[k] - 2;
      plan_length[k] = RESET_CYCLES;
      plan_state[k] = 0;
      plan_kind[k] = kind;
    end
    wait_plans(8'hff, 3000.0);
  endtask

  // frame count and low vote bits of each lane's row against both outcomes
  task automatic check_rows_after_drop(int index, logic [63:0] standing [8], int delay [8], string cause);
    logic [63:0] added;
    logic [63:0] value;
    logic [63:0] bits = 64'h0000_ff00_0000_ffff;
    for (int k = 0; k < 8; k++) begin
      void'(agents[k].expected_row(4 * index + 3, added));
      top_write(TOP_DBG_LANE, 8'(k));
      read_row(k, 4 * index + 3, 8'h23, value);
      checks++;
      if ((value & bits) == (added & bits))
        $display("lane %0d, %s %0d cycles after the close: entry added, F %0d", k, cause, delay[k], value[47:40]);
      else if ((value & bits) == (standing[k] & bits))
        $display("lane %0d, %s %0d cycles after the close: entry dropped, F %0d", k, cause, delay[k], value[47:40]);
      else
        fail($sformatf("lane %0d sub-ADC %0d, %s %0d cycles after the close: F %0d N %0d, expected F %0d N %0d%s",
                       k, index, cause, delay[k], value[47:40], value[15:0], added[47:40], added[15:0],
                       $sformatf(" or F %0d N %0d", standing[k][47:40], standing[k][15:0])));
    end
  endtask

  // Lock loss one to eight cycles after the frame close of sub-ADC 17, so that on some lanes lock_cal falls
  // while the entry's accumulation is in progress. The row must show the entry added to the frames that
  // stood, or no change where the grant came after lock_cal fell. A top reset opens the phase and leaves the
  // update off, so that no pass restarts a row.
  task automatic lock_loss_granted();
    int index = 17;
    int returned = 9;
    bit [7:0] idle_lanes;
    logic [63:0] standing [8];
    int delay [8];
    longint checked;
    $display("%0t: lock_loss_granted phase", $realtime);
    cal_reset(RESET_MIN_NS);

    // every lane gathers statistics
    for (int k = 0; k < 8; k++)
      idle_lanes[k] = !agents[k].statistics;
    lane_setup(idle_lanes, idle_lanes);

    // cdr_lock stays low until the rows are read, so that no later frame rewrites them
    drop_after_close(4, 0, index, standing, delay);
    check_rows_after_drop(index, standing, delay, "cdr_lock low");

    // cdr_lock rises in the cycle in which sub-ADC 7 closes. The lock state stays low for the next 33
    // cycles, whose last two open the guard of the frame that sub-ADC 9 starts 64 cycles later, so that
    // frame is void by two cycles, and the next sub-ADC's frame is valid.
    for (int k = 0; k < 8; k++) begin
      plan_delay[k] = 32 * (returned - 2) + 31 - 2;
      plan_state[k] = 0;
      plan_kind[k] = 5;
    end
    wait_plans(8'hff, 3000.0);

    // a lane reset clears CTRL.enable, which holds the rows as well
    drop_after_close(3, 4, index, standing, delay);
    check_rows_after_drop(index, standing, delay, "rx_rst_n low");

    // the frame count of sub-ADC 9 leaves out its void frame
    for (int k = 0; k < 8; k++) begin
      checked = agents[k].rows_checked;
      top_write(TOP_DBG_LANE, 8'(k));
      debug_row(k, 4 * returned + 3, 1'b0, 8'h20);
      if (agents[k].rows_checked == checked)
        fail($sformatf("lane %0d sram row %0d: the model's accounts disagree on it, so it went unchecked", k,
                       4 * returned + 3));
    end
  endtask

  initial begin
    #0.5;
    case (test_name)
      "workload": test_workload();
      "offset_loop": test_offset_loop();
      "lock_return": test_lock_return();
      "skew_mean": test_skew_mean();
      "reset_steps": test_reset_steps();
      "update_fast": test_update_fast();
      "range_limits": test_range_limits();
      "reset_alone": test_reset_alone();
      "reset_min": test_reset_min();
      "ring_access": test_ring_access();
      "dec_lag_change": test_dec_lag_change();
      "scan_modes": test_scan_modes();
      "lane_registers": test_lane_registers();
      "bank_limits": test_bank_limits();
      "ring_late_acknowledge": test_ring_late_acknowledge();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
