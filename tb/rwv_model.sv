// Reference model of rwv_top as seen at its ports and registers.
// The testbench steps it once per clk_core edge with the inputs captured at
// that edge, and lands a configuration snapshot when the bench knows it has
// crossed. It follows the interface document rule by rule and keeps the
// expected grading records per partition, the logs and the register values.
module rwv_model;
  import rwv_pkg::*;

  localparam int HISTORY = 4096;
  localparam int RANGES = 4;
  localparam int HALF = (IN_TAPS - 1) / 2;
  localparam int COEF_MAX = (1 << (COEF_W - 1)) - 1;
  localparam int COEF_MIN = -(1 << (COEF_W - 1));
  localparam int ENERGY_MAX = (1 << 23) - 1;

  // correlator phases
  localparam int SEARCH_IDLE = 0;
  localparam int SEARCH_STEP = 1;
  localparam int SEARCH_DECIDE = 2;
  localparam int SEARCH_APPLY = 3;

  // shadow configuration
  bit cfg_valid;
  bit [31:0] cfg_track_en;
  int cfg_step_in;
  int cfg_step_x;
  int cfg_thr_e;
  int cfg_thr_x;
  int cfg_win_lo;
  int cfg_win_hi;
  int cfg_acq_len;
  int cfg_floor;
  int cfg_margin;
  int cfg_retry;
  int cfg_loss_count;

  // indices, with a short history of what stood after earlier edges
  longint edge_count;
  int bit_count;
  int sample_count;
  int bit_hist [8];
  bit valid_hist [8];
  bit last_valid;

  // write ranges, now and after the two previous edges
  int range_first [RANGES];
  int range_last [RANGES];
  int range_count;
  int range1_first [RANGES];
  int range1_last [RANGES];
  int range1_count;
  int range2_first [RANGES];
  int range2_last [RANGES];
  int range2_count;
  bit pending_valid;
  bit pending_written;
  bit previous_written;
  bit outstanding;
  bit retired_now;

  // History memory: the last bit captured at each index modulo 4,096. Every
  // captured bit has an index, written or not, and a window entry takes the value
  // of its index, which matters only for the unwritten bits that a merged range covers.
  bit [HISTORY-1:0] history [TRACKS];

  // acquisition state, now and after the three previous edges
  bit [31:0] acquired;
  bit [31:0] failed;
  int delay [TRACKS];
  bit [31:0] acquired_hist [3];
  int delay_hist [3][TRACKS];
  longint clear_edge [TRACKS];
  int miss_count [TRACKS];

  // correlator
  int search_phase;
  int search_track;
  int search_last;
  int search_attempt;
  int search_step;
  int search_step_count;
  int search_lo;
  int search_hi;
  int search_length;
  int step_start;
  int decide_index;
  longint apply_edge;
  bit apply_acquire;
  int sums [32];
  int best_sum;
  int runner_sum;
  int best_delay;
  bit has_best;

  // known-bit windows, w[0] newest
  bit window_bit [TRACKS][WINDOW];
  bit window_qual [TRACKS][WINDOW];

  // LMS channels
  int coef_a [TRACKS][IN_TAPS];
  int coef_b [TRACKS][4];
  int update_a [4][TRACKS][IN_TAPS];
  int update_b [4][TRACKS][4];
  bit update_due [4];

  // open segments
  int seg_count [TRACKS];
  longint seg_energy [TRACKS];
  longint seg_cross [TRACKS];
  bit seg_unverified [TRACKS];
  bit close_now [TRACKS];

  // logs and expected grading records
  logic [63:0] log_entry [PARTS][256];
  int log_written [PARTS];
  int log_drop [PARTS];
  int log_unsent [PARTS];
  int log_capacity;

  // The log takes one record per edge, so records that close together wait in their
  // channels. A channel holds one record: one that closes while the channel's previous
  // record still waits is dropped, up to and including the edge at which the log takes the
  // waiting one. Records of one edge go lowest channel first, and records of later edges
  // after them.
  longint log_next_write [PARTS];
  longint record_write_edge [TRACKS];
  int channel_drops;

  // the last record that met its channel's previous record still waiting, and the last retirement
  int collisions;
  int collision_track;
  int collision_count;
  longint collision_edge;
  longint retire_edge;

  logic [63:0] expect_record [PARTS][$];
  longint expect_edge [PARTS][$];
  int records_made;
  longint count_made;

  function automatic int clamp_delay(int value);
    if (value < DELAY_MIN) return DELAY_MIN;
    if (value > DELAY_MAX) return DELAY_MAX;
    return value;
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int track_slot(int track);
    return 4 * (track % PART_TRACKS) + track / PART_TRACKS;
  endfunction

  function automatic bit in_range(int which, int index);
    int count;
    count = which == 0 ? range_count : (which == 1 ? range1_count : range2_count);
    for (int r = 0; r < count; r++) begin
      int first;
      int last;
      first = which == 0 ? range_first[r] : (which == 1 ? range1_first[r] : range2_first[r]);
      last = which == 0 ? range_last[r] : (which == 1 ? range1_last[r] : range2_last[r]);
      if (index >= first && index <= last) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit history_bit(int track, int index);
    return history[track][index & (HISTORY - 1)];
  endfunction

  function automatic int known(int track, int entry);
    if (track < 0 || track >= TRACKS) return 0;
    if (!window_qual[track][entry]) return 0;
    return window_bit[track][entry] ? 1 : -1;
  endfunction

  function automatic bit enabled(int track);
    return cfg_valid && cfg_track_en[track];
  endfunction

  function automatic bit search_running();
    return search_phase != SEARCH_IDLE;
  endfunction

  // nothing the gates wait for is left in the model
  function automatic bit busy();
    if (outstanding || search_running()) return 1'b1;
    for (int t = 0; t < TRACKS; t++) begin
      if (seg_count[t] > 0 || seg_unverified[t]) return 1'b1;
    end
    for (int p = 0; p < PARTS; p++) begin
      if (log_unsent[p] > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int pending_records();
    int total;
    total = 0;
    for (int p = 0; p < PARTS; p++) total += expect_record[p].size();
    return total;
  endfunction

  task automatic set_defaults();
    cfg_track_en = '0;
    cfg_step_in = 4;
    cfg_step_x = 5;
    cfg_thr_e = 400;
    cfg_thr_x = 400;
    cfg_win_lo = 96;
    cfg_win_hi = 4000;
    cfg_acq_len = 4;
    cfg_floor = 0;
    cfg_margin = 0;
    cfg_retry = 3;
    cfg_loss_count = 0;
  endtask

  // clk_core reset: every clk_core register, the shadow is kept but unused
  task automatic reset_core();
    cfg_valid = 1'b0;
    edge_count = 0;
    bit_count = 0;
    sample_count = 0;
    for (int a = 0; a < 8; a++) begin
      bit_hist[a] = 0;
      valid_hist[a] = 1'b0;
    end
    range_count = 0;
    range1_count = 0;
    range2_count = 0;
    for (int r = 0; r < RANGES; r++) begin
      range_first[r] = 0;
      range_last[r] = 0;
      range1_first[r] = 0;
      range1_last[r] = 0;
      range2_first[r] = 0;
      range2_last[r] = 0;
    end
    last_valid = 1'b0;
    pending_valid = 1'b0;
    pending_written = 1'b0;
    previous_written = 1'b0;
    outstanding = 1'b0;
    retired_now = 1'b0;
    acquired = '0;
    failed = '0;
    for (int a = 0; a < 3; a++) acquired_hist[a] = '0;
    for (int t = 0; t < TRACKS; t++) begin
      delay[t] = 0;
      for (int a = 0; a < 3; a++) delay_hist[a][t] = 0;
      clear_edge[t] = -1;
      record_write_edge[t] = 0;
      miss_count[t] = 0;
      for (int j = 0; j < WINDOW; j++) begin
        window_bit[t][j] = 1'b0;
        window_qual[t][j] = 1'b0;
      end
      for (int j = 0; j < IN_TAPS; j++) coef_a[t][j] = 0;
      for (int m = 0; m < 4; m++) coef_b[t][m] = 0;
      seg_count[t] = 0;
      seg_energy[t] = 0;
      seg_cross[t] = 0;
      seg_unverified[t] = 1'b0;
      close_now[t] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      update_due[s] = 1'b0;
      for (int t = 0; t < TRACKS; t++) begin
        for (int j = 0; j < IN_TAPS; j++) update_a[s][t][j] = 0;
        for (int m = 0; m < 4; m++) update_b[s][t][m] = 0;
      end
    end
    search_phase = SEARCH_IDLE;
    search_track = 0;
    search_last = TRACKS - 1;
    search_attempt = 0;
    apply_edge = -1;
    for (int p = 0; p < PARTS; p++) begin
      log_written[p] = 0;
      log_drop[p] = 0;
      log_unsent[p] = 0;
      log_next_write[p] = 0;
      expect_record[p].delete();
      expect_edge[p].delete();
      for (int e = 0; e < 256; e++) log_entry[p][e] = '0;
    end
  endtask

  // a snapshot lands: every unit uses the new values from the next edge on
  task automatic land(input bit [31:0] track_en, input int step_in, input int step_x,
                      input int thr_e, input int thr_x, input int win_lo, input int win_hi,
                      input int acq_len, input int floor_value, input int margin,
                      input int retry, input int loss_count, input bit [31:0] reacq);
    cfg_valid = 1'b1;
    cfg_track_en = track_en;
    cfg_step_in = step_in;
    cfg_step_x = step_x;
    cfg_thr_e = thr_e;
    cfg_thr_x = thr_x;
    cfg_win_lo = clamp_delay(win_lo);
    cfg_win_hi = clamp_delay(win_hi);
    if (cfg_win_hi < cfg_win_lo) cfg_win_hi = cfg_win_lo;
    cfg_acq_len = acq_len;
    cfg_floor = floor_value;
    cfg_margin = margin;
    cfg_retry = retry;
    cfg_loss_count = loss_count;
    acquired = acquired & track_en & ~reacq;
  endtask

  // bench reports a record accepted on the grading stream
  task automatic record_accepted(int part);
    if (log_unsent[part] > 0) log_unsent[part]--;
  endtask

  task automatic push_history();
    for (int a = 7; a > 0; a--) begin
      bit_hist[a] = bit_hist[a-1];
      valid_hist[a] = valid_hist[a-1];
    end
    bit_hist[0] = bit_count;
    valid_hist[0] = last_valid;
    range2_count = range1_count;
    range1_count = range_count;
    for (int r = 0; r < RANGES; r++) begin
      range2_first[r] = range1_first[r];
      range2_last[r] = range1_last[r];
      range1_first[r] = range_first[r];
      range1_last[r] = range_last[r];
    end
    acquired_hist[2] = acquired_hist[1];
    acquired_hist[1] = acquired_hist[0];
    acquired_hist[0] = acquired;
    for (int t = 0; t < TRACKS; t++) begin
      delay_hist[2][t] = delay_hist[1][t];
      delay_hist[1][t] = delay_hist[0][t];
      delay_hist[0][t] = delay[t];
    end
  endtask

  // prediction, residual, update and segment sums of the sample captured now
  task automatic channel_sample(logic [255:0] samples);
    int slot;
    slot = int'((edge_count + 3) % 4);
    for (int t = 0; t < TRACKS; t++) begin
      int x;
      int k_in [IN_TAPS];
      int k_x [4];
      int p_all;
      int p_cross;
      int y;
      int y_cross;
      int e;
      int s;
      bit qualified;
      x = int'(signed'(samples[8*t +: 8]));
      for (int j = 0; j < IN_TAPS; j++) k_in[j] = known(t, 3 - HALF + j);
      k_x[0] = known(t - 1, 3);
      k_x[1] = known(t - 1, 4);
      k_x[2] = known(t + 1, 3);
      k_x[3] = known(t + 1, 4);
      p_cross = 0;
      for (int m = 0; m < 4; m++) p_cross += coef_b[t][m] * k_x[m];
      p_all = p_cross;
      for (int j = 0; j < IN_TAPS; j++) p_all += coef_a[t][j] * k_in[j];
      y = (p_all + 8) >>> 4;
      y_cross = (p_cross + 8) >>> 4;
      e = saturate(x - y, -127, 127);
      s = e > 0 ? 1 : (e < 0 ? -1 : 0);
      qualified = window_qual[t][3];
      if (qualified) begin
        int y_sat;
        y_sat = saturate(y_cross, -63, 63);
        seg_count[t]++;
        seg_energy[t] += longint'(e * e);
        seg_cross[t] += longint'(y_sat * y_sat);
        if (s != 0) begin
          for (int j = 0; j < IN_TAPS; j++) update_a[slot][t][j] = s * k_in[j] * (1 << cfg_step_in);
          for (int m = 0; m < 4; m++) update_b[slot][t][m] = s * k_x[m] * (1 << cfg_step_x);
          update_due[slot] = 1'b1;
        end
      end
      if (enabled(t) && !acquired[t] && outstanding) seg_unverified[t] = 1'b1;
      if (((sample_count + 1) % 1024) == 32 * track_slot(t)) close_now[t] = 1'b1;
    end
  endtask

  task automatic apply_updates();
    int slot;
    slot = int'(edge_count % 4);
    if (!update_due[slot]) return;
    for (int t = 0; t < TRACKS; t++) begin
      for (int j = 0; j < IN_TAPS; j++) begin
        coef_a[t][j] = saturate(coef_a[t][j] + update_a[slot][t][j], COEF_MIN, COEF_MAX);
        update_a[slot][t][j] = 0;
      end
      for (int m = 0; m < 4; m++) begin
        coef_b[t][m] = saturate(coef_b[t][m] + update_b[slot][t][m], COEF_MIN, COEF_MAX);
        update_b[slot][t][m] = 0;
      end
    end
    update_due[slot] = 1'b0;
  endtask

  // window update of an edge E with v(E-4): acquisition after E-3, queue after E-2
  task automatic advance_windows();
    for (int t = 0; t < TRACKS; t++) begin
      bit centre_before;
      int index;
      centre_before = window_qual[t][3];
      for (int j = WINDOW - 1; j > 0; j--) begin
        window_bit[t][j] = window_bit[t][j-1];
        window_qual[t][j] = window_qual[t][j-1];
      end
      index = bit_hist[3] - delay_hist[2][t] + 3;
      window_bit[t][0] = history_bit(t, index);
      window_qual[t][0] = acquired_hist[2][t] && in_range(2, index);
      if (centre_before && !window_qual[t][3]) close_now[t] = 1'b1;
    end
  endtask

  // queue update from the bit captured at the previous edge
  task automatic update_queue();
    bit retire;
    bit full;
    retire = range_count > 0 && (bit_count - range_last[0]) >= 4097;
    full = range_count == RANGES;
    if (pending_valid) begin
      if (pending_written) begin
        if ((!previous_written && !full) || range_count == 0) begin
          range_first[range_count] = bit_count - 1;
          range_last[range_count] = bit_count - 1;
          range_count++;
        end else begin
          range_last[range_count - 1] = bit_count - 1;
        end
      end
      previous_written = pending_written;
    end
    retired_now = retire;
    if (retire) begin
      retire_edge = edge_count;
      for (int r = 0; r < RANGES - 1; r++) begin
        range_first[r] = range_first[r+1];
        range_last[r] = range_last[r+1];
      end
      range_count--;
    end
  endtask

  task automatic close_segment(int t);
    int part;
    int channel;
    bit residual_excess;
    bit cross_excess;
    bit rewrite;
    bit was_acquired;
    logic [63:0] record;
    longint energy;
    part = t / PART_TRACKS;
    channel = t % PART_TRACKS;
    was_acquired = acquired[t];
    if (seg_count[t] > 0 || seg_unverified[t]) begin
      residual_excess = seg_count[t] > 0 && seg_energy[t] > longint'(cfg_thr_e) * seg_count[t];
      cross_excess = seg_count[t] > 0 && seg_cross[t] > longint'(cfg_thr_x) * seg_count[t];
      rewrite = seg_unverified[t] || residual_excess || cross_excess;
      energy = seg_energy[t] > ENERGY_MAX ? ENERGY_MAX : seg_energy[t];
      record[63:59] = 5'(t);
      record[58] = rewrite;
      record[57] = was_acquired;
      record[56] = seg_unverified[t];
      record[55:45] = 11'(seg_count[t]);
      record[44:22] = 23'(energy);
      record[21:0] = 22'(seg_cross[t]);
      records_made++;
      count_made += seg_count[t];
      if (record_write_edge[t] >= edge_count) begin
        collisions++;
        collision_track = t;
        collision_count = seg_count[t];
        collision_edge = edge_count;
        if (log_drop[part] < 16'hFFFF) log_drop[part]++;
        channel_drops++;
      end else if (log_unsent[part] >= log_capacity) begin
        if (log_drop[part] < 16'hFFFF) log_drop[part]++;
      end else begin
        logic [63:0] entry;
        entry = record;
        entry[63:62] = 2'b00;
        record_write_edge[t] = log_next_write[part] > edge_count ? log_next_write[part] : edge_count;
        log_next_write[part] = record_write_edge[t] + 1;
        log_entry[part][log_written[part] % 256] = entry;
        log_written[part]++;
        log_unsent[part]++;
        expect_record[part].push_back(record);
        expect_edge[part].push_back(edge_count);
      end
      if (was_acquired) begin
        if (residual_excess) miss_count[t]++;
        else if (seg_count[t] > 0) miss_count[t] = 0;
        if (cfg_loss_count != 0 && miss_count[t] >= cfg_loss_count) begin
          miss_count[t] = 0;
          clear_edge[t] = edge_count + 8;
        end
      end
    end
    seg_count[t] = 0;
    seg_energy[t] = 0;
    seg_cross[t] = 0;
    seg_unverified[t] = 1'b0;
  endtask

  task automatic scan_step();
    for (int m = 0; m < 32; m++) begin
      int d;
      int v;
      d = search_lo + 32 * search_step + m;
      if (d > search_hi) break;
      v = sums[m];
      if (v > best_sum) begin
        if (has_best && d - best_delay > 2 && best_sum > runner_sum) runner_sum = best_sum;
        best_sum = v;
        best_delay = d;
        has_best = 1'b1;
      end else if (has_best && d - best_delay > 2 && v > runner_sum) begin
        runner_sum = v;
      end
    end
  endtask

  task automatic begin_attempt(int start_index);
    search_lo = cfg_win_lo;
    search_hi = cfg_win_hi;
    search_step_count = (search_hi - search_lo) / 32 + 1;
    search_length = 128 * (cfg_acq_len > 1 ? cfg_acq_len : 1);
    search_step = 0;
    step_start = ((start_index + 128 + 127) / 128) * 128;
    best_sum = 0;
    runner_sum = 0;
    best_delay = 0;
    has_best = 1'b0;
    for (int m = 0; m < 32; m++) sums[m] = 0;
    search_phase = SEARCH_STEP;
  endtask

  // correlator, decisions and acquisition clears at this edge
  task automatic acquisition(bit sample_valid, logic [255:0] samples);
    bit [31:0] acquired_before;
    acquired_before = acquired;
    case (search_phase)
      SEARCH_IDLE: begin
        if (outstanding) begin
          for (int n = 1; n <= TRACKS; n++) begin
            int t;
            t = (search_last + n) % TRACKS;
            if (enabled(t) && !acquired_before[t]) begin
              search_track = t;
              search_last = t;
              search_attempt = 0;
              failed[t] = 1'b0;
              begin_attempt(sample_count + int'(sample_valid));
              break;
            end
          end
        end
      end
      SEARCH_STEP: begin
        if (sample_valid && sample_count >= step_start && sample_count < step_start + search_length) begin
          int x;
          x = int'(signed'(samples[8*search_track +: 8]));
          for (int m = 0; m < 32; m++) begin
            int index;
            int value;
            index = bit_hist[4] - (search_lo + 32 * search_step + m);
            value = 0;
            if (in_range(1, index)) value = history_bit(search_track, index) ? 1 : -1;
            sums[m] += x * value;
          end
          if (sample_count == step_start + search_length - 1) begin
            scan_step();
            if (search_step == search_step_count - 1) begin
              decide_index = step_start + search_length + 128;
              search_phase = SEARCH_DECIDE;
            end else begin
              search_step++;
              step_start = step_start + search_length + 128;
              for (int m = 0; m < 32; m++) sums[m] = 0;
            end
          end
        end
      end
      SEARCH_DECIDE: begin
        if (sample_valid && sample_count == decide_index) begin
          apply_acquire = has_best && best_sum > 0 && best_sum >= 16 * cfg_floor &&
                          (best_sum - runner_sum) >= 16 * cfg_margin;
          apply_edge = edge_count + 2;
          search_phase = SEARCH_APPLY;
        end
      end
      SEARCH_APPLY: begin
        if (edge_count == apply_edge) begin
          if (apply_acquire) begin
            acquired[search_track] = 1'b1;
            delay[search_track] = best_delay;
            search_phase = SEARCH_IDLE;
          end else if (search_attempt < cfg_retry) begin
            search_attempt++;
            begin_attempt(decide_index);
          end else begin
            failed[search_track] = 1'b1;
            search_phase = SEARCH_IDLE;
          end
        end
      end
      default: search_phase = SEARCH_IDLE;
    endcase
    for (int t = 0; t < TRACKS; t++) begin
      if (clear_edge[t] == edge_count) begin
        acquired[t] = 1'b0;
        clear_edge[t] = -1;
      end
    end
  endtask

  // one clk_core edge with the inputs captured at it
  task automatic step(input bit sample_valid, input logic [255:0] samples, input bit write_valid,
                      input logic [31:0] write_bits, input bit write_gate);
    push_history();
    edge_count++;
    for (int t = 0; t < TRACKS; t++) close_now[t] = 1'b0;

    // sample captured now, with coefficients and windows as after the previous edge
    if (sample_valid) channel_sample(samples);
    apply_updates();

    // windows, queue and closes
    if (valid_hist[3]) advance_windows();
    update_queue();
    if (write_valid) begin
      for (int t = 0; t < TRACKS; t++) history[t][bit_count & (HISTORY - 1)] = write_bits[t];
    end
    pending_valid = write_valid;
    pending_written = write_valid && write_gate;
    for (int t = 0; t < TRACKS; t++) begin
      if (retired_now && seg_unverified[t]) close_now[t] = 1'b1;
      if (close_now[t]) close_segment(t);
    end

    // correlator and acquisition
    acquisition(sample_valid, samples);

    // counters
    bit_count += int'(write_valid);
    sample_count += int'(sample_valid);
    last_valid = write_valid;
    outstanding = range_count > 0 || write_gate;
  endtask

  // the last records of a partition turn out to have been dropped
  task automatic drop_last(int part, int count);
    for (int n = 0; n < count; n++) begin
      void'(expect_record[part].pop_back());
      void'(expect_edge[part].pop_back());
    end
    log_written[part] -= count;
    log_unsent[part] -= count;
    log_drop[part] += count;
  endtask

  initial begin
    log_capacity = 256;
    set_defaults();
    reset_core();
    records_made = 0;
    channel_drops = 0;
    collisions = 0;
    collision_track = 0;
    collision_count = 0;
    collision_edge = -1;
    retire_edge = -1;
    count_made = 0;
    for (int t = 0; t < TRACKS; t++) history[t] = '0;
  end

endmodule
