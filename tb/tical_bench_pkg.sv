package tical_bench_pkg;

  import tical_pkg::*;

  localparam int COEF_MAX = (1 << (COEF_W - 1)) - 1;
  localparam int COEF_MIN = -(1 << (COEF_W - 1));

  // lane pipeline alignment in rx_clk cycles
  localparam int LATENCY = 5;
  localparam int RESET_RELEASE = 1;
  localparam int OFFSET_CYCLE = 3;
  localparam int DECISION_CYCLE = 1;
  localparam int COMMIT_CYCLE_MIN = 0;
  localparam int COMMIT_CYCLE_MAX = 0;
  localparam int ACCOUNT_DELAY = (LATENCY - 1 - OFFSET_CYCLE) > 1 ? (LATENCY - 1 - OFFSET_CYCLE) : 1;

  localparam int HISTORY = 64;
  localparam int WORLD_LIMIT = 48;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // ideal pam4 levels in lsb
  localparam int LEVEL_STEP = 16;

  // stimulus kinds
  localparam int DATA_RANDOM = 0;
  localparam int DATA_BALANCED = 1;
  localparam int DATA_EXTREME = 2;

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // corrected sample in half-lsb units
  function automatic int fir(int x_prev, int x, int x_next, int co, int cg, int cs);
    int total;
    total = x * (1 << (COEF_W + 4)) + 2 * cg * x + co * 256 + cs * (x_next - x_prev);
    return clamp((total + (1 << (COEF_W + 2))) >>> (COEF_W + 3), -128, 127);
  endfunction

  function automatic int step_of(longint statistic, longint threshold);
    if (statistic > threshold)
      return -1;
    if (-statistic > threshold)
      return 1;
    return 0;
  endfunction

  function automatic longint shift_left(longint value, int amount);
    if (amount > 40)
      return NEVER;
    return value << amount;
  endfunction

  typedef struct packed {
    logic signed [63:0] offset;
    logic signed [63:0] gain;
    logic signed [63:0] skew;
    logic [63:0] votes;
    logic signed [63:0] cycle;
    logic [4:0] index;
  } frame_entry_t;

  typedef struct packed {
    logic signed [63:0] possible_low;
    logic signed [63:0] possible_high;
    logic signed [63:0] certain_low;
    logic signed [63:0] certain_high;
    logic span;
  } void_event_t;

  // 0 void, 1 valid, 2 either
  function automatic int event_verdict(void_event_t event_, longint low, longint high);
    if (event_.span) begin
      if (event_.certain_low <= high && event_.certain_high >= low)
        return 0;
    end else if (event_.possible_low >= low && event_.possible_high <= high) begin
      return 0;
    end
    if (event_.possible_low <= high && event_.possible_high >= low)
      return 2;
    return 1;
  endfunction

  class coef_bank;
    int active [3][32];
    int shadow [3][32];
    bit [31:0] written;
    int rotation;
    bit skew_sat;
    int commits;
    int id;

    static int next_id = 1;

    function new();
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < 32; i++) begin
          active[c][i] = 0;
          shadow[c][i] = 0;
        end
      written = '0;
      rotation = 0;
      skew_sat = 1'b0;
      commits = 0;
      id = 0;
    endfunction

    function coef_bank copy();
      coef_bank other = new;
      other.active = active;
      other.shadow = shadow;
      other.written = written;
      other.rotation = rotation;
      other.skew_sat = skew_sat;
      other.commits = commits;
      other.id = id;
      return other;
    endfunction

    function bit same_active(coef_bank other);
      if (id == other.id)
        return 1'b1;
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < 32; i++)
          if (active[c][i] != other.active[c][i])
            return 1'b0;
      return 1'b1;
    endfunction

    function bit same(coef_bank other);
      if (written != other.written || rotation != other.rotation || skew_sat != other.skew_sat
          || commits != other.commits || !same_active(other))
        return 1'b0;
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < 32; i++)
          if (shadow[c][i] != other.shadow[c][i])
            return 1'b0;
      return 1'b1;
    endfunction

    function void step(int index, int offset_step, int gain_step, int skew_step);
      shadow[0][index] = clamp(shadow[0][index] + offset_step, COEF_MIN, COEF_MAX);
      shadow[1][index] = clamp(shadow[1][index] + gain_step, COEF_MIN, COEF_MAX);
      shadow[2][index] = clamp(shadow[2][index] + skew_step, COEF_MIN, COEF_MAX);
      written[index] = 1'b1;
    endfunction

    // mean removal keeps the skew sum at zero
    function bit commit();
      longint total;
      longint quotient;
      int remainder;
      int value;
      bit saturated;
      if (written != '1)
        return 1'b0;
      total = 0;
      for (int j = 0; j < 32; j++)
        total += shadow[2][j];
      quotient = total >>> 5;
      remainder = int'(total & 31);
      saturated = 1'b0;
      for (int j = 0; j < 32; j++) begin
        value = shadow[2][j] - int'(quotient) - (((j - rotation + 32) % 32) < remainder ? 1 : 0);
        if (value > COEF_MAX || value < COEF_MIN)
          saturated = 1'b1;
        shadow[2][j] = clamp(value, COEF_MIN, COEF_MAX);
      end
      rotation = (rotation + remainder) % 32;
      skew_sat = saturated;
      active = shadow;
      written = '0;
      commits++;
      id = next_id++;
      return 1'b1;
    endfunction

    // lock loss drops the shadow writes of an unfinished pass
    function void unlock();
      shadow = active;
      written = '0;
    endfunction

    function int skew_sum();
      int total = 0;
      for (int j = 0; j < 32; j++)
        total += active[2][j];
      return total;
    endfunction
  endclass

  // one consistent account of the lane controller and coefficient bank
  class lane_world;
    coef_bank bank;
    longint rows [4][32];
    int frames [32];
    bit [31:0] restart;
    bit [31:0] ready;
    bit [31:0] known;
    int passes;
    bit running;
    longint trigger_cycle;
    frame_entry_t racing [$];
    coef_bank candidates [$];
    longint candidate_good_from [$];
    void_event_t commit_event;
    bit has_commit_event;
    bit aborting;
    longint abort_cycle;
    string origin;

    function new();
      bank = new;
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 32; i++)
          rows[k][i] = 0;
      for (int i = 0; i < 32; i++)
        frames[i] = 0;
      known = '0;
      reset_top();
      passes = 0;
      has_commit_event = 1'b0;
      aborting = 1'b0;
      abort_cycle = 0;
      origin = "start";
    endfunction

    function lane_world copy();
      lane_world other = new;
      other.bank = bank.copy();
      other.rows = rows;
      other.frames = frames;
      other.restart = restart;
      other.ready = ready;
      other.known = known;
      other.passes = passes;
      other.running = running;
      other.trigger_cycle = trigger_cycle;
      other.racing = racing;
      foreach (candidates[k])
        other.candidates.push_back(candidates[k].copy());
      other.candidate_good_from = candidate_good_from;
      other.commit_event = commit_event;
      other.has_commit_event = has_commit_event;
      other.aborting = aborting;
      other.abort_cycle = abort_cycle;
      other.origin = origin;
      return other;
    endfunction

    function bit same(lane_world other);
      if (restart != other.restart || ready != other.ready || running != other.running || passes != other.passes
          || aborting != other.aborting || !bank.same(other.bank))
        return 1'b0;
      for (int i = 0; i < 32; i++) begin
        if (frames[i] != other.frames[i])
          return 1'b0;
        for (int k = 0; k < 4; k++)
          if (rows[k][i] != other.rows[k][i])
            return 1'b0;
      end
      if (has_commit_event != other.has_commit_event || (has_commit_event && commit_event != other.commit_event))
        return 1'b0;
      if (running && (racing.size() != other.racing.size() || trigger_cycle != other.trigger_cycle))
        return 1'b0;
      return 1'b1;
    endfunction

    // lock loss, lane reset or top reset; the sram keeps its rows
    function void reset_top();
      restart = '1;
      ready = '0;
      running = 1'b0;
      racing.delete();
      candidates.delete();
      candidate_good_from.delete();
    endfunction

    function void accumulate(frame_entry_t entry, int update_frames);
      int i = entry.index;
      if (restart[i]) begin
        rows[0][i] = entry.offset;
        rows[1][i] = entry.gain;
        rows[2][i] = entry.skew;
        rows[3][i] = entry.votes;
        frames[i] = 1;
        restart[i] = 1'b0;
      end else begin
        rows[0][i] += entry.offset;
        rows[1][i] += entry.gain;
        rows[2][i] += entry.skew;
        rows[3][i] += entry.votes;
        frames[i]++;
      end
      known[i] = 1'b1;
      ready[i] = frames[i] >= (update_frames < 1 ? 1 : update_frames);
    endfunction

    function void pass_steps(ref longint pass_rows [4][32], ref int pass_frames [32], input int shifts [3],
                             output int steps [3][32]);
      for (int i = 0; i < 32; i++) begin
        if (pass_frames[i] == 0) begin
          steps[0][i] = 0;
          steps[1][i] = 0;
          steps[2][i] = 0;
        end else begin
          steps[0][i] = step_of(pass_rows[0][i], shift_left(longint'(pass_frames[i]), shifts[0]));
          steps[1][i] = step_of(pass_rows[1][i], shift_left(longint'(pass_frames[i]), shifts[1]));
          steps[2][i] = step_of(pass_rows[2][i], pass_rows[3][i] >>> shifts[2]);
        end
      end
    endfunction

    // outcomes of the running pass, one per distinct bank
    function void build_candidates(int shifts [3], int update_frames);
      longint pass_rows [4][32];
      int pass_frames [32];
      bit [31:0] pass_restart;
      int steps [3][32];
      coef_bank candidate;
      bit duplicate;
      candidates.delete();
      candidate_good_from.delete();
      for (int prefix = 0; prefix <= racing.size(); prefix++) begin
        pass_rows = rows;
        pass_frames = frames;
        pass_restart = restart;
        for (int k = 0; k < prefix; k++) begin
          int i = racing[k].index;
          if (pass_restart[i]) begin
            pass_rows[0][i] = racing[k].offset;
            pass_rows[1][i] = racing[k].gain;
            pass_rows[2][i] = racing[k].skew;
            pass_rows[3][i] = racing[k].votes;
            pass_frames[i] = 1;
            pass_restart[i] = 1'b0;
          end else begin
            pass_rows[0][i] += racing[k].offset;
            pass_rows[1][i] += racing[k].gain;
            pass_rows[2][i] += racing[k].skew;
            pass_rows[3][i] += racing[k].votes;
            pass_frames[i]++;
          end
        end
        for (int i = 0; i < 32; i++)
          if (pass_restart[i])
            pass_frames[i] = 0;
        pass_steps(pass_rows, pass_frames, shifts, steps);
        candidate = bank.copy();
        for (int i = 0; i < 32; i++)
          candidate.step(i, steps[0][i], steps[1][i], steps[2][i]);
        void'(candidate.commit());
        duplicate = 1'b0;
        foreach (candidates[k])
          if (candidates[k].same(candidate))
            duplicate = 1'b1;
        if (!duplicate) begin
          candidates.push_back(candidate);
          candidate_good_from.push_back(-1);
        end
      end
    endfunction

    // the pass has committed candidate k
    function void finish_pass(int k, longint commit_low, longint commit_high);
      bank = candidates[k];
      for (int j = 0; j < racing.size(); j++)
        known[racing[j].index] = 1'b0;
      running = 1'b0;
      aborting = 1'b0;
      racing.delete();
      candidates.delete();
      candidate_good_from.delete();
      restart = '1;
      ready = '0;
      passes++;
      commit_event.possible_low = commit_low;
      commit_event.possible_high = commit_high;
      commit_event.certain_low = commit_low;
      commit_event.certain_high = commit_high;
      commit_event.span = 1'b0;
      has_commit_event = 1'b1;
    endfunction
  endclass

  class lane_agent;
    int lane;
    int decision_offset;

    // stimulus
    int data_kind;
    int noise;
    int impair_offset [32];
    int impair_gain [32];
    int impair_skew [32];
    int extreme_value;
    longint random_state;
    int dec_lag;

    // checking
    bit check_outputs;
    bit check_zero_in_reset;
    longint words_checked;
    longint samples_out;
    longint cycles_out;
    int errors;
    int max_worlds_seen;
    longint commits_seen;
    longint skew_checks;
    longint latency_votes [10];
    longint rows_checked;
    longint saturated;
    longint saturated_in_range;
    longint zero_reported;
    longint last_commit_word;
    longint last_counted_word;
    int stepped [32];
    bit trace;
    bit statistics;

    // cycle bookkeeping
    longint cycle;
    bit pin_reset;
    longint reset_asserted;
    longint reset_cycle;
    longint check_from;
    bit pin_lock;

    // histories indexed by word or cycle modulo HISTORY
    byte level [HISTORY][32];
    int ideal [HISTORY][32];
    int sample [HISTORY][32];
    longint sample_word [HISTORY];
    int observed [HISTORY][32];
    longint observed_word [HISTORY];
    logic [255:0] observed_raw [HISTORY];
    bit sent_error [HISTORY][32];
    longint decision_word [HISTORY];
    int decision_gain [HISTORY][32];
    int decision_skew [HISTORY][32];
    int decision_votes [HISTORY][32];

    // frames as the lane builds them
    longint accumulator [4][32];
    void_event_t events [$];
    void_event_t open_spans [4];
    bit span_open [4];
    bit cal_reset;

    // top registers as last written
    bit update_enable;
    int update_frames;
    int shifts [3];

    lane_world worlds [$];
    longint pass_duration_low;
    longint pass_duration_high;

    function new(int lane_index, int seed, int offset);
      lane_world first_world;
      lane = lane_index;
      decision_offset = offset;
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) << 16) ^ longint'(lane_index + 1);
      data_kind = DATA_RANDOM;
      noise = 5;
      extreme_value = 48;
      for (int i = 0; i < 32; i++) begin
        impair_offset[i] = 0;
        impair_gain[i] = 0;
        impair_skew[i] = 0;
      end
      dec_lag = 0;
      check_outputs = 1'b1;
      check_zero_in_reset = 1'b1;
      words_checked = 0;
      samples_out = 0;
      cycles_out = 0;
      errors = 0;
      max_worlds_seen = 1;
      commits_seen = 0;
      skew_checks = 0;
      for (int k = 0; k < 10; k++)
        latency_votes[k] = 0;
      rows_checked = 0;
      saturated = 0;
      saturated_in_range = 0;
      zero_reported = -1;
      last_commit_word = -1;
      last_counted_word = -1;
      for (int i = 0; i < 32; i++)
        stepped[i] = 0;
      trace = 1'b0;
      statistics = 1'b0;
      cycle = 0;
      pin_reset = 1'b1;
      reset_asserted = 0;
      reset_cycle = NEVER;
      check_from = NEVER;
      pin_lock = 1'b0;
      for (int k = 0; k < HISTORY; k++) begin
        sample_word[k] = -1;
        observed_word[k] = -1;
        decision_word[k] = -1;
      end
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 32; i++)
          accumulator[k][i] = 0;
      for (int k = 0; k < 4; k++)
        open_span(k, -NEVER, -NEVER);
      cal_reset = 1'b1;
      update_enable = 1'b0;
      update_frames = 1;
      shifts[0] = 8;
      shifts[1] = 4;
      shifts[2] = 3;
      first_world = new;
      worlds.push_back(first_world);
      pass_duration_low = NEVER;
      pass_duration_high = 0;
    endfunction

    function longint next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int random_below(int limit);
      longint value = next_random();
      return int'((value >> 8) & 64'h7fff_ffff) % limit;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 12)
        $display("BENCH FAIL lane %0d cycle %0d: %s", lane, cycle, message);
    endfunction

    // inactive spans (reset, enable, cdr_lock, cal_rst_n) and point events
    function void open_span(int kind, longint low, longint high);
      if (span_open[kind])
        return;
      open_spans[kind].possible_low = low;
      open_spans[kind].certain_low = high;
      open_spans[kind].possible_high = NEVER;
      open_spans[kind].certain_high = NEVER;
      open_spans[kind].span = 1'b1;
      span_open[kind] = 1'b1;
    endfunction

    function void close_span(int kind, longint low, longint high);
      if (!span_open[kind])
        return;
      open_spans[kind].certain_high = low;
      open_spans[kind].possible_high = high;
      events.push_back(open_spans[kind]);
      span_open[kind] = 1'b0;
    endfunction

    function void point_event(longint low, longint high);
      void_event_t event_;
      event_.possible_low = low;
      event_.possible_high = high;
      event_.certain_low = low;
      event_.certain_high = high;
      event_.span = 1'b0;
      events.push_back(event_);
    endfunction

    function void prune_events();
      while (events.size() > 0 && events[0].possible_high < cycle - 4000)
        void'(events.pop_front());
    endfunction

    // frame position of a cycle, or -1 outside the counter's run
    function int frame_position(longint at);
      if (pin_reset && at >= reset_asserted + 2)
        return -1;
      if (at < reset_cycle)
        return -1;
      return int'((at - reset_cycle) % FRAME_WORDS);
    endfunction

    // stimulus for one word
    function void make_word(longint word);
      int slot = int'(word % HISTORY);
      int previous = int'((word + HISTORY - 1) % HISTORY);
      int following = int'((word + 1) % HISTORY);
      int value;
      int left;
      int right;
      make_ideal(word + 1);
      for (int i = 0; i < 32; i++) begin
        left = i == 0 ? ideal[previous][31] : ideal[slot][i - 1];
        right = i == 31 ? ideal[following][0] : ideal[slot][i + 1];
        value = ideal[slot][i] + impair_offset[i] + (ideal[slot][i] * impair_gain[i]) / 64
                + (impair_skew[i] * (right - left)) / 128;
        sample[slot][i] = clamp(value, -64, 63);
      end
      sample_word[slot] = word;
    endfunction

    function void make_ideal(longint word);
      int slot = int'(word % HISTORY);
      int symbol;
      for (int i = 0; i < 32; i++) begin
        case (data_kind)
          DATA_BALANCED: begin
            if (word[0]) begin
              level[slot][i] = byte'(3 - int'(level[(word + HISTORY - 1) % HISTORY][i]));
              ideal[slot][i] = -ideal[(word + HISTORY - 1) % HISTORY][i];
            end else begin
              symbol = random_below(4);
              level[slot][i] = byte'(symbol);
              ideal[slot][i] = LEVEL_STEP * (2 * symbol - 3) + random_below(2 * noise + 1) - noise;
            end
          end
          DATA_EXTREME: begin
            symbol = random_below(4);
            level[slot][i] = byte'(symbol);
            if (symbol == 0)
              ideal[slot][i] = -extreme_value;
            else if (symbol == 3)
              ideal[slot][i] = extreme_value > 63 ? 63 : extreme_value;
            else
              ideal[slot][i] = LEVEL_STEP * (2 * symbol - 3) + random_below(2 * noise + 1) - noise;
          end
          default: begin
            symbol = random_below(4);
            level[slot][i] = byte'(symbol);
            ideal[slot][i] = LEVEL_STEP * (2 * symbol - 3) + random_below(2 * noise + 1) - noise;
          end
        endcase
      end
    endfunction

    function logic [223:0] adc_word(longint word);
      logic [223:0] packed_word;
      int slot = int'(word % HISTORY);
      for (int i = 0; i < 32; i++)
        packed_word[7 * i +: 7] = 7'(sample[slot][i]);
      return packed_word;
    endfunction

    // prediction of one corrected word under a bank
    function logic [255:0] predict(coef_bank bank, longint word);
      logic [255:0] result;
      int coefficients [3][32];
      int slot = int'(word % HISTORY);
      int previous = int'((word + HISTORY - 1) % HISTORY);
      int following = int'((word + 1) % HISTORY);
      int left;
      int right;
      coefficients = bank.active;
      for (int i = 0; i < 32; i++) begin
        left = i == 0 ? sample[previous][31] : sample[slot][i - 1];
        right = i == 31 ? sample[following][0] : sample[slot][i + 1];
        result[8 * i +: 8] = 8'(fir(left, sample[slot][i], right, coefficients[0][i], coefficients[1][i],
                                    coefficients[2][i]));
      end
      return result;
    endfunction

    // the latest word that a candidate bank failed, scanning back through history
    function longint last_mismatch(coef_bank bank, longint word);
      for (longint w = word; w > word - HISTORY + 8 && w >= check_from; w--) begin
        if (observed_word[w % HISTORY] != w)
          return w;
        if (predict(bank, w) != observed_raw[w % HISTORY])
          return w;
      end
      return word - HISTORY + 8;
    endfunction

    function void observe(longint word, logic [255:0] corrected);
      int slot = int'(word % HISTORY);
      observed_raw[slot] = corrected;
      observed_word[slot] = word;
      for (int i = 0; i < 32; i++)
        observed[slot][i] = int'($signed(corrected[8 * i +: 8]));
      if (word >= check_from && sample_word[slot] == word && sample_word[(word + 1) % HISTORY] == word + 1) begin
        samples_out += 32;
        for (int i = 0; i < 32; i++) begin
          if (observed[slot][i] == 127 || observed[slot][i] == -128)
            saturated++;
          if (sample[slot][i] <= 48 && sample[slot][i] >= -48 && (observed[slot][i] > 126 || observed[slot][i] < -126))
            saturated_in_range++;
        end
        if (check_outputs)
          check_word(word, corrected);
      end
    endfunction

    // every world must explain the word, or move to one of its pass outcomes
    function void check_word(longint word, logic [255:0] corrected);
      lane_world survivors [$];
      lane_world next_world;
      logic [255:0] expected;
      logic [255:0] first_expected;
      bit old_good;
      words_checked++;

      // one account with no pass running: the common case
      if (worlds.size() == 1 && !worlds[0].running) begin
        expected = predict(worlds[0].bank, word);
        if (expected == corrected)
          return;
      end
      foreach (worlds[w]) begin
        expected = predict(worlds[w].bank, word);
        if (w == 0)
          first_expected = expected;
        old_good = expected == corrected;
        if (worlds[w].running) begin
          foreach (worlds[w].candidates[k]) begin
            if (predict(worlds[w].candidates[k], word) != corrected)
              worlds[w].candidate_good_from[k] = word + 1;
            else if (worlds[w].candidate_good_from[k] < 0) begin
              worlds[w].candidate_good_from[k] = last_mismatch(worlds[w].candidates[k], word) + 1;

              // no mismatch in the whole history: the commit can lie anywhere after the pass began
              if (worlds[w].candidate_good_from[k] <= word - HISTORY + 9)
                worlds[w].candidate_good_from[k] = worlds[w].trigger_cycle;
            end
          end
        end
        if (old_good) begin
          survivors.push_back(worlds[w]);
        end else if (worlds[w].running) begin
          foreach (worlds[w].candidates[k]) begin
            if (worlds[w].candidate_good_from[k] >= 0 && worlds[w].candidate_good_from[k] <= word) begin
              next_world = worlds[w].copy();
              next_world.finish_pass(k, worlds[w].candidate_good_from[k] + 1 + COMMIT_CYCLE_MIN,
                                     word + 1 + COMMIT_CYCLE_MAX);
              if (worlds[w].aborting)
                next_world.reset_top();
              note_commit(next_world, worlds[w].trigger_cycle, word);
              if (w == 0 && word != last_counted_word) begin
                last_counted_word = word;
                for (int i = 0; i < 32; i++)
                  if (next_world.bank.active[0][i] != worlds[w].bank.active[0][i]
                      || next_world.bank.active[1][i] != worlds[w].bank.active[1][i])
                    stepped[i]++;
              end
              if (trace)
                $display("lane %0d: commit at word %0d (from %0d), pass began at %0d, candidate %0d of %0d", lane, word,
                         worlds[w].candidate_good_from[k], worlds[w].trigger_cycle, k, worlds[w].candidates.size());
              survivors.push_back(next_world);
            end
          end
        end
      end
      if (survivors.size() == 0) begin
        fail($sformatf("corrected word %0d differs from the model (%0d account(s)): first sample mismatch %s", word,
                       worlds.size(), describe_mismatch(word, first_expected, corrected)));
        // Checking goes on against the closest account, which is settled here, because an aborting account
        // would be dropped later and leave none.
        worlds[0].running = 1'b0;
        worlds[0].aborting = 1'b0;
        survivors.push_back(worlds[0]);
        check_outputs = errors < 12;
      end
      worlds = survivors;
      merge_worlds();
    endfunction

    function void note_commit(lane_world world, longint trigger, longint word);
      if (word != last_commit_word) begin
        commits_seen++;
        skew_checks++;
      end
      last_commit_word = word;
      if (!world.bank.skew_sat && world.bank.skew_sum() != 0)
        fail($sformatf("model skew sum %0d after commit", world.bank.skew_sum()));
      if (word - trigger < pass_duration_low)
        pass_duration_low = word - trigger;
      if (word - trigger > pass_duration_high)
        pass_duration_high = word - trigger;
    endfunction

    function string describe_mismatch(longint word, logic [255:0] expected, logic [255:0] actual);
      int slot = int'(word % HISTORY);
      for (int i = 0; i < 32; i++) begin
        if (expected[8 * i +: 8] != actual[8 * i +: 8])
          return $sformatf("sub-ADC %0d: x=%0d y=%0d expected %0d (coefficients o=%0d g=%0d s=%0d)", i,
                           sample[slot][i], $signed(actual[8 * i +: 8]), $signed(expected[8 * i +: 8]),
                           worlds[0].bank.active[0][i], worlds[0].bank.active[1][i], worlds[0].bank.active[2][i]);
      end
      return "none";
    endfunction

    function void merge_worlds();
      lane_world kept [$];
      bit duplicate;
      if (worlds.size() < 2)
        return;
      foreach (worlds[w]) begin
        duplicate = 1'b0;
        foreach (kept[k])
          if (kept[k].same(worlds[w]))
            duplicate = 1'b1;
        if (!duplicate)
          kept.push_back(worlds[w]);
      end
      worlds = kept;
      if (worlds.size() > max_worlds_seen)
        max_worlds_seen = worlds.size();
      if (worlds.size() > WORLD_LIMIT) begin
        fail($sformatf("%0d accounts of the lane controller remain open", worlds.size()));
        while (worlds.size() > 1)
          void'(worlds.pop_back());
      end
    endfunction

    // decisions for the two words captured at edge at
    function logic [191:0] decisions(longint at);
      logic [191:0] word_pair;
      longint earlier = at - (decision_offset + dec_lag);
      for (int half = 0; half < 2; half++)
        word_pair[96 * half +: 96] = decision_bits(earlier + half, at + DECISION_CYCLE + half);
      return word_pair;
    endfunction

    // the error sign compares the dut's corrected sample with the ideal level
    function logic [95:0] decision_bits(longint word, longint consumed);
      logic [95:0] bits;
      int slot = int'(word % HISTORY);
      int use_slot = int'(consumed % HISTORY);
      int previous = int'((word + HISTORY - 1) % HISTORY);
      int following = int'((word + 1) % HISTORY);
      int threshold;
      int value;
      int slope;
      bit error_sign;
      bit known = word >= 0 && sample_word[slot] == word;
      decision_word[use_slot] = known ? consumed : -1;
      for (int i = 0; i < 32; i++) begin
        if (!known) begin
          bits[3 * i +: 3] = 3'b000;
          continue;
        end
        threshold = 2 * LEVEL_STEP * (2 * int'(level[slot][i]) - 3);
        if (observed_word[slot] == word)
          value = observed[slot][i];
        else
          value = fir(i == 0 ? sample[previous][31] : sample[slot][i - 1], sample[slot][i],
                      i == 31 ? sample[following][0] : sample[slot][i + 1], worlds[0].bank.active[0][i],
                      worlds[0].bank.active[1][i], worlds[0].bank.active[2][i]);
        error_sign = value > threshold;
        bits[3 * i +: 3] = {error_sign, 2'(level[slot][i])};
        slope = (i == 31 ? sample[following][0] : sample[slot][i + 1])
                - (i == 0 ? sample[previous][31] : sample[slot][i - 1]);
        decision_gain[use_slot][i] = (error_sign ? 1 : -1) * (2 * int'(level[slot][i]) - 3);
        decision_skew[use_slot][i] = slope == 0 ? 0 : (error_sign ? 1 : -1) * (slope < 0 ? -1 : 1);
        decision_votes[use_slot][i] = slope == 0 ? 0 : 1;
      end
      return bits;
    endfunction

    // contributions of one cycle, and frame closes
    function void account(longint at);
      int position = frame_position(at);
      int offset_slot = int'((at - OFFSET_CYCLE) % HISTORY);
      int decision_slot = int'(at % HISTORY);
      bit have_offset = at - OFFSET_CYCLE >= 0 && observed_word[offset_slot] == at - OFFSET_CYCLE;
      bit have_decision = decision_word[decision_slot] == at;
      frame_entry_t entry;
      if (position < 0)
        return;
      if (position % 32 == 31) begin
        entry.index = 5'(position / 32);
        entry.offset = accumulator[0][entry.index];
        entry.gain = accumulator[1][entry.index];
        entry.skew = accumulator[2][entry.index];
        entry.votes = accumulator[3][entry.index];
        entry.cycle = at;
        for (int k = 0; k < 4; k++)
          accumulator[k][entry.index] = 0;
        close_frame(entry);
      end
      for (int i = 0; i < 32; i++) begin
        if (have_offset)
          accumulator[0][i] += observed[offset_slot][i];
        if (have_decision) begin
          accumulator[1][i] += decision_gain[decision_slot][i];
          accumulator[2][i] += decision_skew[decision_slot][i];
          accumulator[3][i] += decision_votes[decision_slot][i];
        end
      end
    endfunction

    // 0 void, 1 valid, 2 either
    function int frame_verdict(frame_entry_t entry, lane_world world);
      longint low = entry.cycle - FRAME_WORDS - 32;
      longint high = entry.cycle - 1;
      int verdict = 1;
      int one;
      if (low < reset_cycle)
        return 0;
      foreach (events[k]) begin
        one = event_verdict(events[k], low, high);
        if (one == 0)
          return 0;
        if (one == 2)
          verdict = 2;
      end
      for (int k = 0; k < 4; k++) begin
        if (!span_open[k])
          continue;
        one = event_verdict(open_spans[k], low, high);
        if (one == 0)
          return 0;
        if (one == 2)
          verdict = 2;
      end
      if (world.has_commit_event) begin
        one = event_verdict(world.commit_event, low, high);
        if (one == 0)
          return 0;
        if (one == 2)
          verdict = 2;
      end
      return verdict;
    endfunction

    function void close_frame(frame_entry_t entry);
      lane_world next_worlds [$];
      lane_world other;
      int verdict;
      if (trace)
        $display("lane %0d cycle %0d: frame of sub-ADC %0d O=%0d G=%0d K=%0d N=%0d, verdict %0d, %0d accounts, ready %08h%s",
                 lane, entry.cycle, entry.index, entry.offset, entry.gain, entry.skew, entry.votes,
                 frame_verdict(entry, worlds[0]), worlds.size(), worlds[0].ready,
                 pin_reset || !pin_lock || cal_reset ? " (dropped)" : worlds[0].running ? " (racing)" : "");
      if (pin_reset || !pin_lock || cal_reset)
        return;
      foreach (worlds[w]) begin
        verdict = frame_verdict(entry, worlds[w]);
        if (verdict == 2) begin
          other = worlds[w].copy();
          other.origin = $sformatf("frame %0d of sub-ADC %0d taken as void", entry.cycle, entry.index);
          next_worlds.push_back(other);
        end
        if (verdict != 0)
          take_entry(worlds[w], entry);
        next_worlds.push_back(worlds[w]);
      end
      worlds = next_worlds;
      settle_invisible();
      merge_worlds();
    endfunction

    function void take_entry(lane_world world, frame_entry_t entry);
      if (world.aborting)
        return;
      if (world.running) begin
        if (world.racing.size() >= 16) begin
          fail($sformatf("no commit %0d cycles after the update pass started", entry.cycle - world.trigger_cycle));
          world.running = 1'b0;
          return;
        end
        world.racing.push_back(entry);
        world.build_candidates(shifts, update_frames);
        return;
      end
      world.accumulate(entry, update_frames);
      try_pass(world, entry.cycle);
    endfunction

    function void try_pass(lane_world world, longint at);
      if (world.running || !update_enable || world.ready != '1 || pin_reset || !pin_lock || cal_reset)
        return;
      world.running = 1'b1;
      world.trigger_cycle = at;
      if (trace)
        $display("lane %0d cycle %0d: update pass starts", lane, at);
      world.racing.delete();
      world.build_candidates(shifts, update_frames);
    endfunction

    // a pass whose outcome no output has told apart from the old bank is closed by its expected duration,
    // with one account for each outcome still possible
    function void settle_invisible();
      longint limit;
      lane_world kept [$];
      lane_world next_world;
      longint earliest;
      bit closed_any;
      foreach (worlds[w]) begin
        if (worlds[w].aborting && cycle >= worlds[w].abort_cycle + 96)
          continue;
        if (!worlds[w].running || worlds[w].aborting || pass_duration_high == 0) begin
          kept.push_back(worlds[w]);
          continue;
        end
        limit = worlds[w].trigger_cycle + pass_duration_high + 48;
        if (cycle < limit) begin
          kept.push_back(worlds[w]);
          continue;
        end
        earliest = worlds[w].trigger_cycle + pass_duration_low - 8;
        closed_any = 1'b0;
        foreach (worlds[w].candidates[k]) begin
          if (worlds[w].candidates[k].same_active(worlds[w].bank)
              || worlds[w].candidate_good_from[k] >= 0 && worlds[w].candidate_good_from[k] <= earliest) begin
            next_world = worlds[w].copy();
            next_world.finish_pass(k, earliest, limit);
            next_world.origin = "pass closed by its duration";
            kept.push_back(next_world);
            closed_any = 1'b1;
          end
        end
        if (closed_any)
          commits_seen++;
        else
          kept.push_back(worlds[w]);
      end
      worlds = kept;
    endfunction

    // while every coefficient is zero a corrected sample is twice its code
    function void vote_latency(logic [255:0] corrected);
      longint word;
      bit match;
      if (pin_reset || cycle < check_from + 8 || cycle > check_from + 72 || worlds[0].bank.id != 0 || worlds.size() != 1)
        return;
      for (int stages = 1; stages < 10; stages++) begin
        word = cycle - stages + 1;
        if (sample_word[word % HISTORY] != word)
          continue;
        match = 1'b1;
        for (int i = 0; i < 32; i++)
          if (corrected[8 * i +: 8] != 8'(2 * sample[word % HISTORY][i]))
            match = 1'b0;
        if (match)
          latency_votes[stages]++;
      end
    endfunction

    function int measured_latency();
      int best = 0;
      for (int stages = 1; stages < 10; stages++)
        if (latency_votes[stages] > latency_votes[best])
          best = stages;
      return best;
    endfunction

    // one rx_clk falling edge, after rising edge number cycle
    function void falling_edge(logic [255:0] corrected, bit hclk_level, output logic [223:0] adc,
                               output logic [191:0] dec, output bit dec_drive);
      cycle++;
      cycles_out++;
      vote_latency(corrected);
      if (cycle - LATENCY + 1 >= 0)
        observe(cycle - LATENCY + 1, corrected);
      if (check_zero_in_reset && corrected != '0 && cycle > reset_asserted + 8
          && (pin_reset || cycle < reset_cycle + LATENCY) && zero_reported != reset_asserted) begin
        zero_reported = reset_asserted;
        fail($sformatf("corr_data 0x%064h before word 1 of the lane's reset reached it", corrected));
      end
      if (cycle - ACCOUNT_DELAY >= 0 && statistics)
        account(cycle - ACCOUNT_DELAY);
      make_word(cycle + 1);
      adc = adc_word(cycle + 1);

      // S1 holds zero through cycle 0 of a reset, whatever the pins carry
      if (pin_reset || cycle + 1 <= reset_cycle)
        for (int i = 0; i < 32; i++)
          sample[(cycle + 1) % HISTORY][i] = 0;
      dec_drive = !hclk_level;
      dec = '0;
      if (dec_drive && statistics)
        dec = decisions(cycle + 1);
      if (cycle % 1024 == 0)
        prune_events();
    endfunction

    // pin events, each called at a falling edge after falling_edge(); the lock state needs 32 cycles
    // after its synchronizer before the lane is active again
    function void reset_pin(bit level);
      if (!level && !pin_reset) begin
        pin_reset = 1'b1;
        statistics = 1'b0;
        reset_asserted = cycle;
        check_from = NEVER;
        open_span(0, cycle + 1, cycle + 3);
        open_span(1, cycle + 1, cycle + 3);
        open_span(2, cycle + 1, cycle + 3);
        foreach (worlds[w]) begin
          worlds[w].bank.clear();
          worlds[w].reset_top();
          worlds[w].has_commit_event = 1'b0;
        end
        merge_worlds();
      end else if (level && pin_reset) begin
        pin_reset = 1'b0;
        reset_cycle = cycle + 1 + RESET_RELEASE;
        close_span(0, reset_cycle - 1, reset_cycle - 1);
        if (pin_lock)
          close_span(2, reset_cycle + 31, reset_cycle + 37);
        check_from = reset_cycle + 1;
        for (int k = 0; k < 4; k++)
          for (int i = 0; i < 32; i++)
            accumulator[k][i] = 0;
        foreach (worlds[w])
          worlds[w].reset_top();
      end
    endfunction

    function void lock_pin(bit level);
      if (!level && pin_lock) begin
        pin_lock = 1'b0;
        open_span(2, cycle + 1, cycle + 4);
        lose_lock();
      end else if (level && !pin_lock) begin
        pin_lock = 1'b1;
        if (!pin_reset)
          close_span(2, cycle + 33, cycle + 37);
        foreach (worlds[w])
          worlds[w].reset_top();
      end
    endfunction

    // an aborted pass: its commit may still land for a few cycles; otherwise the lane drops the partial
    // shadow writes when its lock state falls
    function void abort_pass(bit keep_prefix);
      lane_world next_worlds [$];
      lane_world other;
      longint pass_rows [4][32];
      int pass_frames [32];
      int steps [3][32];
      foreach (worlds[w]) begin
        if (worlds[w].running && !worlds[w].aborting) begin
          other = worlds[w].copy();
          other.aborting = 1'b1;
          other.abort_cycle = cycle;
          other.origin = "commit after abort";
          next_worlds.push_back(other);
          pass_rows = worlds[w].rows;
          pass_frames = worlds[w].frames;
          for (int i = 0; i < 32; i++)
            if (worlds[w].restart[i])
              pass_frames[i] = 0;
          worlds[w].pass_steps(pass_rows, pass_frames, shifts, steps);
          for (int prefix = 0; prefix <= (keep_prefix ? 32 : 0); prefix++) begin
            other = worlds[w].copy();
            for (int i = 0; i < prefix; i++)
              other.bank.step(i, steps[0][i], steps[1][i], steps[2][i]);
            if (!keep_prefix)
              other.bank.unlock();
            other.reset_top();
            other.origin = $sformatf("pass aborted after %0d steps", prefix);
            next_worlds.push_back(other);
          end
        end else if (worlds[w].aborting) begin
          next_worlds.push_back(worlds[w]);
        end else begin
          if (!keep_prefix)
            worlds[w].bank.unlock();
          worlds[w].reset_top();
          next_worlds.push_back(worlds[w]);
        end
      end
      worlds = next_worlds;
      merge_worlds();
    endfunction

    function void lose_lock();
      abort_pass(1'b0);
    endfunction

    // lane register writes, with the window of cycles in which they can land
    // a lane without statistics gets no decisions and no frame model; every frame around an enable is void,
    // so the model starts when the enable is sent
    function void start_statistics();
      if (!statistics)
        for (int k = 0; k < 4; k++)
          for (int i = 0; i < 32; i++)
            accumulator[k][i] = 0;
      statistics = 1'b1;
    endfunction

    function void enable_write(bit value, longint low, longint high);
      if (pin_reset)
        return;
      if (value) begin
        close_span(1, low, high);
        start_statistics();
      end else begin
        open_span(1, low, high);
      end
    endfunction

    function void dec_lag_write(int value, longint low, longint high);
      if (pin_reset)
        return;
      point_event(low, high);
    endfunction

    function void top_registers(bit enable, int frames, int offset_shift, int gain_shift, int skew_shift);
      // a write that raises max(UPDATE_FRAMES, 1) clears every ready bit
      if ((frames < 1 ? 1 : frames) > (update_frames < 1 ? 1 : update_frames))
        foreach (worlds[w])
          worlds[w].ready = '0;
      update_enable = enable;
      update_frames = frames;
      shifts[0] = offset_shift;
      shifts[1] = gain_shift;
      shifts[2] = skew_shift;
      foreach (worlds[w])
        try_pass(worlds[w], cycle);
    endfunction

    function void top_reset(bit level);
      if (!level && !cal_reset) begin
        cal_reset = 1'b1;
        open_span(3, cycle + 1, cycle + 5);
        lose_lock();
        foreach (worlds[w])
          worlds[w].passes = 0;
        update_enable = 1'b0;
        update_frames = 1;
        shifts[0] = 8;
        shifts[1] = 4;
        shifts[2] = 3;
      end else if (level && cal_reset) begin
        cal_reset = 1'b0;
        close_span(3, cycle + 33, cycle + 38);
        foreach (worlds[w])
          worlds[w].reset_top();
      end
    endfunction

    // a read can land before a commit and return after it, so the bank as it stood when the read was
    // sent also counts
    coef_bank sent_banks [$];

    function void note_read();
      sent_banks.delete();
      foreach (worlds[w])
        sent_banks.push_back(worlds[w].bank.copy());
    endfunction

    // ring read-back of coefficients prunes the accounts that disagree
    function void check_coefficient(int index, bit shadow, int kind, int value);
      lane_world kept [$];
      int expected;
      bit earlier;
      foreach (worlds[w]) begin
        expected = shadow ? worlds[w].bank.shadow[kind][index] : worlds[w].bank.active[kind][index];
        earlier = 1'b0;
        foreach (sent_banks[k])
          if ((shadow ? sent_banks[k].shadow[kind][index] : sent_banks[k].active[kind][index]) == value)
            earlier = 1'b1;
        if (expected == value || earlier)
          kept.push_back(worlds[w]);
      end
      if (kept.size() == 0) begin
        fail($sformatf("%s %s coefficient of sub-ADC %0d reads %0d, model %0d", shadow ? "shadow" : "active",
                       kind == 0 ? "offset" : kind == 1 ? "gain" : "skew", index, value,
                       shadow ? worlds[0].bank.shadow[kind][index] : worlds[0].bank.active[kind][index]));
        return;
      end
      worlds = kept;
    endfunction

    function void prune(string what, int value, int kind);
      lane_world kept [$];
      int expected;
      foreach (worlds[w]) begin
        expected = kind == 0 ? worlds[w].bank.commits % 256 : kind == 1 ? int'(worlds[w].bank.skew_sat)
                                                                       : worlds[w].passes % 256;
        if (expected == value)
          kept.push_back(worlds[w]);
      end
      if (kept.size() == 0) begin
        fail($sformatf("%s reads %0d, model %0d", what, value,
                       kind == 0 ? worlds[0].bank.commits % 256 : kind == 1 ? int'(worlds[0].bank.skew_sat)
                                                                           : worlds[0].passes % 256));
        return;
      end
      worlds = kept;
    endfunction

    function void check_commits(int value);
      prune("COMMITS", value, 0);
    endfunction

    function void check_skew_sat(bit value);
      prune("STATUS.skew_sat", int'(value), 1);
    endfunction

    function void check_passes(int value);
      prune("PASSES", value, 2);
    endfunction

    // the row as every open account has it, if they agree
    function bit expected_row(int row, output logic [63:0] value);
      int index = row / 4;
      int kind = row % 4;
      logic [63:0] one;
      value = '0;
      foreach (worlds[w]) begin
        if (!worlds[w].known[index])
          return 1'b0;
        foreach (worlds[w].racing[k])
          if (worlds[w].racing[k].index == index)
            return 1'b0;
        one = kind == 3 ? {worlds[w].frames[index][23:0], worlds[w].rows[3][index][39:0]} : worlds[w].rows[kind][index];
        if (w > 0 && one != value)
          return 1'b0;
        value = one;
      end
      rows_checked++;
      return 1'b1;
    endfunction

    function bit offset_near(int index, int expected, int tolerance);
      foreach (worlds[w])
        if (worlds[w].bank.active[0][index] > expected + tolerance || worlds[w].bank.active[0][index] < expected - tolerance)
          return 1'b0;
      return 1'b1;
    endfunction

    function int largest(int kind);
      int best = 0;
      for (int i = 0; i < 32; i++) begin
        if (worlds[0].bank.active[kind][i] > best)
          best = worlds[0].bank.active[kind][i];
        if (-worlds[0].bank.active[kind][i] > best)
          best = -worlds[0].bank.active[kind][i];
      end
      return best;
    endfunction

    function bit idle();
      foreach (worlds[w])
        if (worlds[w].running)
          return 1'b0;
      return 1'b1;
    endfunction

    // each open account holds count frames or more of the sub-ADC since its restart
    function bit gathered(int index, int count);
      foreach (worlds[w])
        if (worlds[w].restart[index] || worlds[w].frames[index] < count)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit all_ready();
      foreach (worlds[w])
        if (worlds[w].ready != '1)
          return 1'b0;
      return 1'b1;
    endfunction

  endclass

endpackage
