module tical_lane_ctl
  import tical_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,
  input  logic test_mode,
  input  logic lock_cal,
  input  logic update_enable,
  input  logic [7:0] update_frames,
  input  logic [4:0] deadband_offset,
  input  logic [4:0] deadband_gain,
  input  logic [4:0] deadband_skew,
  input  logic sum_valid,
  output logic sum_ready,
  input  logic [SUM_W-1:0] sum_data,
  output logic coef_valid,
  input  logic coef_ready,
  output logic [STEP_W-1:0] coef_data,
  input  logic debug_start,
  input  logic [6:0] debug_row,
  output logic debug_done,
  output logic [63:0] debug_data,
  output logic [7:0] passes
);

  localparam logic [1:0] STEP_UP = 2'b01;
  localparam logic [1:0] STEP_DOWN = 2'b11;
  localparam logic [1:0] STEP_NONE = 2'b00;

  // An entry arrives at most once every 32 rx_clk cycles, which is 25.6 cycles of this clock, and the
  // longest wait for the port is a pass read, an idle cycle and the accumulation ahead of it. A head
  // entry that waits longer than this could let the crossing fill.
  localparam int SUM_WAIT_LIMIT = 24;

  // sram port
  // The chip enable is forced low in test mode, so shifting the scan chains never writes the macro.
  logic sram_ce;
  logic sram_we;
  logic [6:0] sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic sram_enable;

  assign sram_enable = sram_ce && !test_mode;

  tical_sram_128x64 u_sram (
    .clk(clk),
    .ce(sram_enable),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // sub-adc state
  logic [N_SUB-1:0] restart;
  logic [N_SUB-1:0] ready;
  logic [N_SUB-1:0] passed;
  logic expected_epoch;

  // arriving entry
  logic entry_full;
  logic [SUM_W-1:0] entry;
  logic entry_epoch;
  logic entry_valid;
  logic [4:0] entry_index;
  logic [N_W-1:0] entry_votes;
  logic [K_W-1:0] entry_skew;
  logic [G_W-1:0] entry_gain;
  logic [O_W-1:0] entry_offset;
  logic entry_accept;

  assign {entry_epoch, entry_valid, entry_index, entry_votes, entry_skew, entry_gain, entry_offset} = entry;
  assign sum_ready = !entry_full;
  assign entry_accept = lock_cal && entry_valid && entry_epoch == expected_epoch && !passed[entry_index];

  // port jobs
  typedef enum logic [1:0] {
    JOB_ACCUMULATE,
    JOB_PASS,
    JOB_DEBUG
  } job_t;

  logic job_busy;
  job_t job;
  logic [2:0] job_step;
  logic job_last;
  logic job_keep;
  logic accumulate_go;
  logic pass_request;
  logic pass_go;
  logic debug_pending;
  logic debug_go;

  assign accumulate_go = !job_busy && entry_full && entry_accept;
  assign pass_go = !job_busy && !entry_full && pass_request;
  assign debug_go = !job_busy && !entry_full && !pass_request && debug_pending;

  always_comb begin
    case (job)
      JOB_ACCUMULATE: job_last = job_step == 3'd6;
      JOB_PASS: job_last = job_step == 3'd4;
      default: job_last = job_step == 3'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_busy <= 1'b0;
      job <= JOB_ACCUMULATE;
      job_step <= 3'd0;
      job_keep <= 1'b0;
    end else if (accumulate_go || pass_go || debug_go) begin
      job_busy <= 1'b1;
      job_step <= 3'd0;
      job_keep <= lock_cal;
      if (accumulate_go) begin
        job <= JOB_ACCUMULATE;
      end else if (pass_go) begin
        job <= JOB_PASS;
      end else begin
        job <= JOB_DEBUG;
      end
    end else if (job_busy) begin
      job_step <= job_step + 3'd1;
      job_keep <= job_keep && lock_cal;
      if (job_last) begin
        job_busy <= 1'b0;
      end
    end
  end

  // entry register, held until its accumulation ends
  logic accumulate_active;
  logic accumulate_end;

  assign accumulate_active = job_busy && job == JOB_ACCUMULATE;
  assign accumulate_end = accumulate_active && job_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= 1'b0;
    end else if (sum_valid && sum_ready) begin
      entry_full <= 1'b1;
    end else if (entry_full && !job_busy && !entry_accept) begin
      entry_full <= 1'b0;
    end else if (accumulate_end) begin
      entry_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_ready) begin
      entry <= sum_data;
    end
  end

  // accumulation
  // Reads and writes alternate in pairs (r0 r1 w0 w1 r2 r3 w2 w3), and each write adds to the
  // read data still held on the macro output, so no read register is needed.
  logic accumulate_fresh;
  logic [63:0] accumulate_base;
  logic [63:0] accumulate_addend;
  logic [63:0] accumulate_sum;
  logic [23:0] frames_old;
  logic [23:0] frames_new;
  logic [7:0] frames_needed;
  logic ready_new;
  logic [7:0] frames_limit;
  logic [7:0] frames_limit_q;
  logic frames_raised;

  // The frame count a pass needs is max(UPDATE_FRAMES, 1). A write that raises it clears every ready
  // bit at the next edge (below), so that each sub-ADC qualifies again at its next accepted entry, and a
  // pass cannot start in the write's own cycle either.
  assign frames_limit = update_frames == 8'd0 ? 8'd1 : update_frames;
  assign frames_raised = frames_limit > frames_limit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_limit_q <= 8'd1;
    end else begin
      frames_limit_q <= frames_limit;
    end
  end

  // The restart-or-add choice is taken once, at the grant, so that a lock loss during the job does not
  // change it. The frame count that sets the ready bit is taken at the grant and again at a raise during
  // the job, so that a job granted before the raise sets its bit on the raised count; a lowering during
  // the job leaves the count taken at the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_fresh <= 1'b1;
      frames_needed <= 8'd1;
    end else begin
      if (accumulate_go) begin
        accumulate_fresh <= restart[entry_index];
      end
      if (accumulate_go || frames_raised) begin
        frames_needed <= frames_limit;
      end
    end
  end

  assign accumulate_base = accumulate_fresh ? 64'd0 : sram_rdata;
  assign frames_old = sram_rdata[63:40];

  always_comb begin
    case (job_step)
      3'd1: accumulate_addend = 64'(signed'(entry_offset));
      3'd2: accumulate_addend = 64'(signed'(entry_gain));
      3'd5: accumulate_addend = 64'(signed'(entry_skew));
      default: accumulate_addend = 64'(entry_votes);
    endcase
  end

  assign frames_new = accumulate_fresh ? 24'd1 : frames_old + 24'd1;

  assign ready_new = frames_new >= {16'd0, frames_needed};

  // update pass, one sub-adc per port job
  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_READ,
    PASS_WAIT,
    PASS_SEND,
    PASS_COMMIT
  } pass_t;

  pass_t pass_state;
  logic [4:0] pass_index;
  logic pass_active;
  logic pass_start;
  logic [23:0] frames;
  logic [39:0] votes;
  logic [63:0] threshold;
  logic [63:0] magnitude;
  logic statistic_negative;
  logic exceeds;
  logic [1:0] step_code;
  logic [1:0] offset_step;
  logic [1:0] gain_step;
  logic [1:0] skew_step;

  assign pass_request = pass_state == PASS_READ;
  assign pass_active = job_busy && job == JOB_PASS;
  assign pass_start = update_enable && lock_cal && &ready && !frames_raised;

  always_ff @(posedge clk) begin
    if (pass_active && job_step == 3'd1) begin
      frames <= sram_rdata[63:40];
      votes <= sram_rdata[39:0];
    end
  end

  // The broadcast deadbands are taken into each controller one cycle after the top's register
  // write, so that the wire from the top's register file and the threshold arithmetic are not timed
  // in one cycle (top run 11: u_top_regs/deadband_skew to u_lane_ctl_3/sram_wdata, -17.5 ps at SS).
  // A visit reads them many cycles after any write can land, so a write still takes effect at the
  // next visit.
  logic [4:0] deadband_offset_q;
  logic [4:0] deadband_gain_q;
  logic [4:0] deadband_skew_q;

  always_ff @(posedge clk) begin
    deadband_offset_q <= deadband_offset;
    deadband_gain_q <= deadband_gain;
    deadband_skew_q <= deadband_skew;
  end

  // one shifter serves all three thresholds: frames go left by the deadband, votes go right
  logic [39:0] shift_value;
  logic [5:0] shift_amount;

  always_comb begin
    case (job_step)
      3'd2: begin
        shift_value = 40'(frames);
        shift_amount = 6'd31 - 6'(deadband_offset_q);
      end
      3'd3: begin
        shift_value = 40'(frames);
        shift_amount = 6'd31 - 6'(deadband_gain_q);
      end
      default: begin
        shift_value = votes;
        shift_amount = 6'd31 + 6'(deadband_skew_q);
      end
    endcase
  end

  assign threshold = 64'({shift_value, 31'd0} >> shift_amount);

  // |x| > t is taken as ~x >= t for negative x, which avoids a negation
  assign statistic_negative = sram_rdata[63];
  assign magnitude = sram_rdata ^ {64{statistic_negative}};

  // shared adder
  // The pass compares by adding the inverted threshold: the carry out is set exactly when the
  // magnitude exceeds the threshold, or equals it with the carry in set for a negative statistic.
  logic [63:0] adder_a;
  logic [63:0] adder_b;
  logic adder_carry;
  logic [64:0] adder_sum;

  assign adder_a = pass_active ? magnitude : accumulate_base;
  assign adder_b = pass_active ? ~threshold : accumulate_addend;
  assign adder_carry = pass_active && statistic_negative;
  assign adder_sum = {1'b0, adder_a} + {1'b0, adder_b} + 65'(adder_carry);
  assign accumulate_sum = adder_sum[63:0];
  assign exceeds = adder_sum[64];

  always_comb begin
    if (!exceeds) begin
      step_code = STEP_NONE;
    end else if (statistic_negative) begin
      step_code = STEP_UP;
    end else begin
      step_code = STEP_DOWN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_step <= STEP_NONE;
      gain_step <= STEP_NONE;
      skew_step <= STEP_NONE;
    end else if (pass_active) begin
      if (job_step == 3'd2) begin
        offset_step <= step_code;
      end
      if (job_step == 3'd3) begin
        gain_step <= step_code;
      end
      if (job_step == 3'd4) begin
        skew_step <= step_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      pass_index <= 5'd0;
      passes <= 8'd0;
    end else if (!lock_cal) begin
      pass_state <= PASS_IDLE;
    end else begin
      case (pass_state)
        PASS_IDLE: begin
          if (pass_start) begin
            pass_state <= PASS_READ;
            pass_index <= 5'd0;
          end
        end
        PASS_READ: begin
          if (pass_go) begin
            pass_state <= PASS_WAIT;
          end
        end
        PASS_WAIT: begin
          if (job_last) begin
            pass_state <= PASS_SEND;
          end
        end
        PASS_SEND: begin
          if (coef_ready) begin
            pass_index <= pass_index + 5'd1;
            if (pass_index == 5'd31) begin
              pass_state <= PASS_COMMIT;
            end else begin
              pass_state <= PASS_READ;
            end
          end
        end
        PASS_COMMIT: begin
          if (coef_ready) begin
            pass_state <= PASS_IDLE;
            passes <= passes + 8'd1;
          end
        end
        default: begin
          pass_state <= PASS_IDLE;
        end
      endcase
    end
  end

  assign coef_valid = pass_state == PASS_SEND || pass_state == PASS_COMMIT;
  assign coef_data = pass_state == PASS_COMMIT ? {1'b1, 11'd0} : {1'b0, skew_step, gain_step, offset_step, pass_index};

  // masks and epoch, cleared while the lane is unlocked
  logic commit_sent;

  assign commit_sent = pass_state == PASS_COMMIT && coef_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !lock_cal) begin
      restart <= '1;
      ready <= '0;
      passed <= '0;
      expected_epoch <= 1'b0;
    end else begin
      if (accumulate_end && job_keep) begin
        restart[entry_index] <= 1'b0;
        ready[entry_index] <= ready_new;
      end
      if (frames_raised) begin
        ready <= '0;
      end
      if (pass_go) begin
        restart[pass_index] <= 1'b1;
        ready[pass_index] <= 1'b0;
        passed[pass_index] <= 1'b1;
      end
      if (commit_sent) begin
        passed <= '0;
        expected_epoch <= !expected_epoch;
      end
    end
  end

  // debug read
  logic debug_capture;

  assign debug_capture = job_busy && job == JOB_DEBUG && job_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_pending <= 1'b0;
      debug_done <= 1'b0;
    end else begin
      debug_done <= debug_capture && !debug_pending && !debug_start;
      if (debug_start) begin
        debug_pending <= 1'b1;
      end else if (debug_go) begin
        debug_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (debug_capture) begin
      debug_data <= sram_rdata;
    end
  end

  // port schedule
  logic [6:0] job_row;
  logic next_ce;
  logic next_we;
  logic [6:0] next_addr;
  logic [63:0] next_wdata;

  always_comb begin
    next_ce = 1'b0;
    next_we = 1'b0;
    next_addr = 7'd0;
    next_wdata = job_step == 3'd6 ? {frames_new, accumulate_sum[39:0]} : accumulate_sum;
    job_row = 7'd0;
    if (accumulate_go) begin
      next_ce = 1'b1;
      next_addr = {entry_index, 2'd0};
    end else if (pass_go) begin
      next_ce = 1'b1;
      next_addr = {pass_index, 2'd3};
    end else if (debug_go) begin
      next_ce = 1'b1;
      next_addr = debug_row;
    end else if (accumulate_active) begin
      case (job_step)
        3'd0: job_row = {entry_index, 2'd1};
        3'd1: job_row = {entry_index, 2'd0};
        3'd2: job_row = {entry_index, 2'd1};
        3'd3: job_row = {entry_index, 2'd2};
        3'd4: job_row = {entry_index, 2'd3};
        3'd5: job_row = {entry_index, 2'd2};
        default: job_row = {entry_index, 2'd3};
      endcase
      next_ce = 1'b1;
      next_we = job_step == 3'd1 || job_step == 3'd2 || job_step >= 3'd5;
      next_addr = job_row;
    end else if (pass_active && job_step <= 3'd1) begin
      next_ce = 1'b1;
      next_addr = {pass_index, job_step[0] ? 2'd1 : 2'd0};
    end else if (pass_active && job_step == 3'd2) begin
      next_ce = 1'b1;
      next_addr = {pass_index, 2'd2};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= next_ce;
      sram_we <= next_we;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= next_addr;
    sram_wdata <= next_wdata;
  end

  // crossing never fills
  logic [4:0] sum_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_wait <= 5'd0;
    end else if (sum_valid && !sum_ready) begin
      sum_wait <= sum_wait + 5'd1;
    end else begin
      sum_wait <= 5'd0;
    end
  end

  // The synchronized reset and the counter start at unknown levels, so the check waits for the pin as well.
  always_ff @(posedge clk) begin
    if (rst_n_pin && rst_n) begin
      assert (sum_wait < 5'(SUM_WAIT_LIMIT));
    end
  end

endmodule
