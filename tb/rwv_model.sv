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

  // runs of one step at most
  localparam int STEP_RUNS = 4;

  // Places of the merged-gap queue, as the interface states them. The design's own package
  // constant is not used, so that a design with too few places is caught.
  localparam int MERGED_GAPS = 4;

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

  // merged gaps for the search, now and after the previous edge, with the newer one marked
  int gap_first [MERGED_GAPS];
  int gap_last [MERGED_GAPS];
  bit gap_held [MERGED_GAPS];
  int gap_newest;
  int gap1_first [MERGED_GAPS];
  int gap1_last [MERGED_GAPS];
  bit gap1_held [MERGED_GAPS];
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

  // Settling after an acquisition: the edge A + 3 from which window updates count, and
  // how many of the four are still to come. Settling runs on when the track is cleared.
  longint settle_from [TRACKS];
  int settle_left [TRACKS];
  bit settling_before;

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
  int run_start;
  int step_runs;
  int decide_index;
  longint apply_edge;
  bit apply_acquire;
  bit apply_tested;
  bit search_tested;

  // Samples of the current run that missed and that were clear, the clear samples of the step
  // over its runs, and the missing and clear counts and the step of each finished run of the
  // attempt. A run tests its step once the step holds L / 2 clear samples, and otherwise its step
  // is run again, up to four runs. The runs of the last decided attempt stay for the bench.
  int run_missing;
  int run_clear;
  int step_clear;
  int run_misses [$];
  int run_clears [$];
  int run_steps [$];
  int decided_misses [$];
  int decided_clears [$];
  int decided_steps [$];
  int sums [32];
  int best_sum;
  int runner_sum;
  int best_delay;
  bit has_best;

  // the last acquisition, which a clear landing after its edge still undoes
  longint acquire_edge;
  int acquire_track;
  int acquire_old_delay;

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
  // record still waits is merged into it, up to and including the edge at which the log
  // takes the waiting one. Records of one edge go lowest channel first, and records of later
  // edges after them. A record taken while the log holds 256 unsent ones is dropped.
  longint log_next_write [PARTS];
  longint record_write_edge [TRACKS];
  int waiting_entry [TRACKS];

  // the last record merged into its channel's waiting record, and the last retirement
  int merges;
  int merge_track;
  int merge_count;
  longint merge_edge;
  longint retire_edge;

  // untested searches that were repeated, and those that ended the track's turn
  int untested_repeats;
  int untested_ends;

  // searches and repeats begun, gaps merged, and merged gaps that the newest was extended over
  int searches_begun;
  int gaps_merged;
  int gaps_joined;

  // expected grading records with their log entries, and whether they hold a merge
  logic [63:0] expect_record [PARTS][$];
  longint expect_edge [PARTS][$];
  int expect_entry [PARTS][$];
  bit expect_merged [PARTS][$];
  int records_made;
  longint count_made;

  // records with the rewrite bit accepted on the grading stream since the clk_core reset
  int rewrite_count;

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

  // in a merged gap, after edge k - 1
  function automatic bit in_merged_gap(int index);
    for (int g = 0; g < MERGED_GAPS; g++) begin
      if (gap1_held[g] && index >= gap1_first[g] && index <= gap1_last[g]) return 1'b1;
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

  function automatic bit settling(int track);
    return settle_left[track] > 0;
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
    gap_newest = 0;
    for (int g = 0; g < MERGED_GAPS; g++) begin
      gap_first[g] = 0;
      gap_last[g] = 0;
      gap_held[g] = 1'b0;
      gap1_first[g] = 0;
      gap1_last[g] = 0;
      gap1_held[g] = 1'b0;
    end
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
      waiting_entry[t] = -1;
      miss_count[t] = 0;
      settle_from[t] = 0;
      settle_left[t] = 0;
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
    rewrite_count = 0;
    search_phase = SEARCH_IDLE;
    search_track = 0;
    search_last = TRACKS - 1;
    search_attempt = 0;
    search_tested = 1'b1;
    apply_tested = 1'b1;
    run_missing = 0;
    run_clear = 0;
    step_clear = 0;
    run_misses.delete();
    run_clears.delete();
    run_steps.delete();
    decided_misses.delete();
    decided_clears.delete();
    decided_steps.delete();
    apply_acquire = 1'b0;
    apply_edge = -1;
    acquire_edge = -1;
    acquire_track = 0;
    acquire_old_delay = 0;
    settling_before = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      log_written[p] = 0;
      log_drop[p] = 0;
      log_unsent[p] = 0;
      log_next_write[p] = 0;
      expect_record[p].delete();
      expect_edge[p].delete();
      expect_entry[p].delete();
      expect_merged[p].delete();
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

    // A clear that lands after the acquiring edge acts at that edge and wins: the track was
    // never acquired, so it keeps its old delay and does not settle.
    if (acquire_edge == edge_count && acquired[acquire_track] &&
        (!track_en[acquire_track] || reacq[acquire_track])) begin
      delay[acquire_track] = acquire_old_delay;
      settle_left[acquire_track] = 0;
    end
    acquired = acquired & track_en & ~reacq;
  endtask

  // bench reports a record accepted on the grading stream
  task automatic record_accepted(int part, bit rewrite);
    if (log_unsent[part] > 0) log_unsent[part]--;
    if (rewrite) rewrite_count = (rewrite_count + 1) & 16'hFFFF;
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
    for (int g = 0; g < MERGED_GAPS; g++) begin
      gap1_first[g] = gap_first[g];
      gap1_last[g] = gap_last[g];
      gap1_held[g] = gap_held[g];
    end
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
      if (enabled(t) && outstanding && (!acquired[t] || settling(t))) seg_unverified[t] = 1'b1;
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
      if (settling(t) && edge_count >= settle_from[t]) settle_left[t]--;
    end
  endtask

  // A merged gap is free once its last index is 4,093 behind M three edges back. A new gap takes the
  // first free place, and with none free the newest gap is extended over it.
  task automatic merge_gap(int first, int last);
    int place;
    place = -1;
    for (int g = MERGED_GAPS - 1; g >= 0; g--) begin
      if (gap_held[g] && bit_hist[2] - gap_last[g] >= 4093) gap_held[g] = 1'b0;
      if (!gap_held[g]) place = g;
    end
    gaps_merged++;
    if (place >= 0) begin
      gap_first[place] = first;
      gap_last[place] = last;
      gap_held[place] = 1'b1;
      gap_newest = place;
    end else begin
      gap_last[gap_newest] = last;
      gaps_joined++;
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
          if (!previous_written) merge_gap(range_last[range_count - 1] + 1, bit_count - 2);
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
        merges++;
        merge_track = t;
        merge_count = seg_count[t];
        merge_edge = edge_count;
        if (waiting_entry[t] >= 0) merge_record(part, waiting_entry[t], record);
      end else begin
        record_write_edge[t] = log_next_write[part] > edge_count ? log_next_write[part] : edge_count;
        log_next_write[part] = record_write_edge[t] + 1;
        if (log_unsent[part] >= log_capacity) begin
          waiting_entry[t] = -1;
          if (log_drop[part] < 16'hFFFF) log_drop[part]++;
        end else begin
          waiting_entry[t] = log_written[part];
          log_entry[part][log_written[part] % 256] = {2'b00, record[61:0]};
          log_written[part]++;
          log_unsent[part]++;
          expect_record[part].push_back(record);
          expect_edge[part].push_back(edge_count);
          expect_entry[part].push_back(waiting_entry[t]);
          expect_merged[part].push_back(1'b0);
        end
      end
      if (was_acquired) begin
        // the count stops at 15, and runs on while LOSS_COUNT is 0
        if (residual_excess) begin
          if (miss_count[t] < 15) miss_count[t]++;
          if (cfg_loss_count != 0 && miss_count[t] >= cfg_loss_count) begin
            miss_count[t] = 0;
            clear_edge[t] = edge_count + 8;
          end
        end else if (seg_count[t] > 0) begin
          miss_count[t] = 0;
        end
      end
    end
    seg_count[t] = 0;
    seg_energy[t] = 0;
    seg_cross[t] = 0;
    seg_unverified[t] = 1'b0;
  endtask

  // The waiting record keeps its place. Counts and energies add, the energy saturating,
  // rewrite and unverified combine, and acquired is the new record's.
  task automatic merge_record(int part, int entry, logic [63:0] record);
    for (int n = 0; n < expect_record[part].size(); n++) begin
      if (expect_entry[part][n] == entry) begin
        logic [63:0] merged;
        longint energy;
        merged = expect_record[part][n];
        energy = longint'(merged[44:22]) + longint'(record[44:22]);
        merged[58] = merged[58] | record[58];
        merged[57] = record[57];
        merged[56] = merged[56] | record[56];
        merged[55:45] = merged[55:45] + record[55:45];
        merged[44:22] = 23'(energy > ENERGY_MAX ? ENERGY_MAX : energy);
        merged[21:0] = merged[21:0] + record[21:0];
        expect_record[part][n] = merged;
        expect_merged[part][n] = 1'b1;
        log_entry[part][entry % 256] = {2'b00, merged[61:0]};
        return;
      end
    end
    $error("no waiting record of partition %0d to merge into", part);
  endtask

  // an expected record has arrived
  task automatic take_expected(int part, int n);
    expect_record[part].delete(n);
    expect_edge[part].delete(n);
    expect_entry[part].delete(n);
    expect_merged[part].delete(n);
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

  // The first search of a turn takes its first run at the first multiple of 128 at least 128 samples
  // after the start. A repeat takes it at J(dec) + 128, which is off that grid once a step has been
  // run again 32 samples later.
  task automatic begin_attempt(int first_run);
    searches_begun++;
    search_lo = cfg_win_lo;
    search_hi = cfg_win_hi;
    search_step_count = (search_hi - search_lo) / 32 + 1;
    search_length = 128 * (cfg_acq_len > 1 ? cfg_acq_len : 1);
    search_step = 0;
    step_runs = 1;
    run_start = first_run;
    best_sum = 0;
    runner_sum = 0;
    best_delay = 0;
    has_best = 1'b0;
    search_tested = 1'b1;
    run_missing = 0;
    run_clear = 0;
    step_clear = 0;
    run_misses.delete();
    run_clears.delete();
    run_steps.delete();
    for (int m = 0; m < 32; m++) sums[m] = 0;
    search_phase = SEARCH_STEP;
  endtask

  // correlator, decisions and acquisition clears at this edge
  task automatic acquisition(bit sample_valid, logic [255:0] samples);
    bit [31:0] acquired_before;
    acquired_before = acquired;
    case (search_phase)
      SEARCH_IDLE: begin
        if (outstanding && !settling_before) begin
          for (int n = 1; n <= TRACKS; n++) begin
            int t;
            t = (search_last + n) % TRACKS;
            if (enabled(t) && !acquired_before[t]) begin
              search_track = t;
              search_last = t;
              search_attempt = 0;
              failed[t] = 1'b0;
              begin_attempt(((sample_count + int'(sample_valid) + 128 + 127) / 128) * 128);
              break;
            end
          end
        end
      end
      SEARCH_STEP: begin
        if (sample_valid && sample_count >= run_start && sample_count < run_start + search_length) begin
          int x;
          bit missing;
          x = int'(signed'(samples[8*search_track +: 8]));
          missing = 1'b0;

          // a sample misses where a candidate delay reads a merged gap or a bit out of range
          for (int m = 0; m < 32; m++) begin
            int index;
            index = bit_hist[4] - (search_lo + 32 * search_step + m);
            if (search_lo + 32 * search_step + m <= search_hi && (in_merged_gap(index) || !in_range(1, index)))
              missing = 1'b1;
          end

          // Only the step's first L clear samples add, over all its runs. A clear sample reads
          // out of range only above hi, where the bit counts 0.
          if (!missing && step_clear < search_length) begin
            for (int m = 0; m < 32; m++) begin
              int index;
              int value;
              index = bit_hist[4] - (search_lo + 32 * search_step + m);
              value = 0;
              if (in_range(1, index)) value = history_bit(search_track, index) ? 1 : -1;
              sums[m] += x * value;
            end
          end
          run_missing += int'(missing);
          run_clear += int'(!missing);
          step_clear += int'(!missing);
          if (sample_count == run_start + search_length - 1) begin
            bit tested;
            tested = step_clear >= search_length / 2;
            run_misses.push_back(run_missing);
            run_clears.push_back(run_clear);
            run_steps.push_back(search_step);
            run_missing = 0;
            run_clear = 0;

            // Only a run that tests its step is scanned. The fourth run of a step that does not
            // test it leaves the search untested and is its last.
            if (tested) scan_step();
            else if (step_runs == STEP_RUNS) search_tested = 1'b0;
            if (!search_tested || (tested && search_step == search_step_count - 1)) begin
              decide_index = run_start + search_length + 128;
              search_phase = SEARCH_DECIDE;
            end else if (tested) begin
              search_step++;
              step_runs = 1;
              step_clear = 0;
              for (int m = 0; m < 32; m++) sums[m] = 0;
              run_start = run_start + search_length + 128;
            end else begin
              // the same step again, 32 samples further on than a new step would start
              step_runs++;
              run_start = run_start + search_length + 160;
            end
          end
        end
      end
      SEARCH_DECIDE: begin
        if (sample_valid && sample_count == decide_index) begin
          apply_tested = search_tested;
          decided_misses = run_misses;
          decided_clears = run_clears;
          decided_steps = run_steps;
          apply_edge = edge_count + 2;
          search_phase = SEARCH_APPLY;
        end
      end
      SEARCH_APPLY: begin
        // FLOOR and MARGIN as after the decision edge k, RETRY and the enables as after k + 1
        if (edge_count == apply_edge - 1) begin
          apply_acquire = apply_tested && has_best && best_sum > 0 && best_sum >= 16 * cfg_floor &&
                          (best_sum - runner_sum) >= 16 * cfg_margin;
        end
        if (edge_count == apply_edge) begin
          if (apply_acquire) begin
            // a clear at this edge, or a track disabled meanwhile, wins and ends the search
            if (enabled(search_track) && clear_edge[search_track] != edge_count) begin
              acquired[search_track] = 1'b1;
              acquire_edge = edge_count;
              acquire_track = search_track;
              acquire_old_delay = delay[search_track];
              delay[search_track] = best_delay;
              settle_from[search_track] = edge_count + 3;
              settle_left[search_track] = 4;
            end
            search_phase = SEARCH_IDLE;
          end else if (search_attempt < cfg_retry && (apply_tested || outstanding)) begin
            // An untested search counts as a try, and is repeated only while the queue is
            // outstanding as after the previous edge.
            if (!apply_tested) untested_repeats++;
            search_attempt++;
            begin_attempt(decide_index + 128);
          end else if (!apply_tested) begin
            // the turn ends with the track unacquired and its fail bit clear
            untested_ends++;
            search_phase = SEARCH_IDLE;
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
    settling_before = 1'b0;
    for (int t = 0; t < TRACKS; t++) begin
      if (settling(t)) settling_before = 1'b1;
    end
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
    for (int n = 0; n < count; n++) take_expected(part, expect_record[part].size() - 1);
    log_written[part] -= count;
    log_unsent[part] -= count;
    log_drop[part] += count;
  endtask

  initial begin
    log_capacity = 256;
    set_defaults();
    reset_core();
    records_made = 0;
    untested_repeats = 0;
    untested_ends = 0;
    searches_begun = 0;
    gaps_merged = 0;
    gaps_joined = 0;
    merges = 0;
    merge_track = 0;
    merge_count = 0;
    merge_edge = -1;
    retire_edge = -1;
    count_made = 0;
    for (int t = 0; t < TRACKS; t++) history[t] = '0;
  end

endmodule
