// Shared delay correlator
//
// One enabled, unacquired track at a time is correlated against 32 consecutive delays per step, over
// sample-index spans that follow the interface specification's Acquisition rules. In the 128 samples
// after each run of a step the 32 sums are scanned for the best and the runner-up, and the window moves
// on by 32 delays. A sample that finds a candidate delay's bit out of range, or reads a merged gap, adds
// to no sum. The runs of one step add up, and until they hold half a run of clear samples the step is
// taken again by a run 32 samples later than a new step's, up to four runs. A step that misses in all
// four leaves the search untested and ends it. At the decision sample a tested search acquires the
// track, is repeated or sets the fail bit. An untested search counts as an attempt, and is repeated
// while attempts are left and the queue is outstanding, or else ends with the fail bit clear. The
// correlator keeps each track's fail bit and acquired state, while the delays live in the banks. The
// best delay goes out on the narrow delay bus as soon as the last scan ends, accepted or not, so the
// bank's buffer fills before any acquisition, and delays come back over the banks' read chains.
module corr
  import rwv_pkg::*;
(
  input  logic               clk,
  input  logic               clk_free,
  input  logic               rst_n,

  input  logic [31:0]        track_enabled,
  input  logic [11:0]        cfg_win_lo,
  input  logic [11:0]        cfg_win_hi,
  input  logic [3:0]         cfg_acq_len,
  input  logic [15:0]        cfg_floor,
  input  logic [15:0]        cfg_margin,
  input  logic [3:0]         cfg_retry,
  input  logic [31:0]        reacq,
  input  logic [31:0]        lost,

  input  logic [11:0]        bit_index,
  input  logic [3:1]         valid_late,
  input  logic               outstanding,
  input  logic [3:0][11:0]   enter_delay,
  input  logic [3:0][12:0]   leave_delay,
  input  logic [GAP_PLACES-1:0][11:0] gap_enter,
  input  logic [GAP_PLACES-1:0][11:0] gap_leave,
  input  logic [3:0]         range_valid,
  input  logic [2:0]         range_head,

  input  logic               smp_valid,
  input  logic [15:0]        smp_index,
  input  logic [7:0]         corr_sample,
  output logic [4:0]         corr_track,

  output logic [4:0]         slot,
  output logic [7:0]         bank_rd_en,
  output logic [8:0]         bank_rd_addr,
  input  logic [31:0]        read_west,
  input  logic [31:0]        read_east,

  output logic [31:0]        acquired,
  output logic               delay_valid,
  output logic               delay_load,
  output logic               delay_read,
  output logic [4:0]         delay_track,
  output logic [11:0]        delay_value,
  output logic [2:0]         load_range,
  output logic               load_inside,
  output logic               search_busy,
  output logic               settling,

  input  logic               corr_req,
  input  logic [5:0]         corr_addr,
  output logic [15:0]        corr_rdata,
  output logic               corr_ack
);

  localparam int SUM_W = 19;
  localparam logic [4:0] CORR_SLOT = 5'd4;

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_INIT,
    SEARCH_WAIT,
    SEARCH_STEP,
    SEARCH_GAP,
    SEARCH_APPLY
  } phase_t;

  function automatic logic [11:0] clamp_delay(logic [11:0] value);
    if (value < 12'(DELAY_MIN)) begin
      return 12'(DELAY_MIN);
    end
    if (value > 12'(DELAY_MAX)) begin
      return 12'(DELAY_MAX);
    end
    return value;
  endfunction

  function automatic logic [4:0] lowest_set(logic [31:0] value);
    logic [4:0] position;
    position = '0;
    for (int t = 31; t >= 0; t--) begin
      if (value[t]) begin
        position = 5'(t);
      end
    end
    return position;
  endfunction

  // thermometer of a 5-bit value, bit m set for value >= m, built as a tree of 62 gates
  function automatic logic [32:0] at_least(logic [4:0] value);
    logic [32:0] level;
    level = 33'd1;
    for (int b = 0; b < 5; b++) begin
      for (int m = (1 << (b + 1)) - 1; m >= 0; m--) begin
        if (m >= (1 << b)) begin
          level[m] = value[b] & level[m - (1 << b)];
        end else begin
          level[m] = value[b] | level[m];
        end
      end
    end
    level[32] = 1'b0;
    return level;
  endfunction

  // lags m with first_gap >= m and m >= last_gap, from the gaps clamped to -1 to 31 and 0 to 32
  function automatic logic [31:0] lags_between(logic first_none, logic [4:0] first_top, logic last_none,
                                               logic [4:0] last_bottom);
    logic [32:0] first_at_least;
    logic [32:0] last_at_least;
    logic [31:0] upto;
    logic [31:0] from;
    first_at_least = at_least(first_top);
    last_at_least = at_least(last_bottom);
    for (int m = 0; m < 32; m++) begin
      upto[m] = ~first_none & first_at_least[m];
      from[m] = ~last_none & ~last_at_least[m+1];
    end
    return upto & from;
  endfunction

  phase_t                    phase;
  logic [4:0]                track;
  logic [4:0]                search_from;
  logic [3:0]                attempt;
  logic [11:0]               step_delay;
  logic [11:0]               search_hi;
  logic [3:0]                step_units;
  logic [15:0]               next_index;
  logic                      final_step;
  logic [1:0]                step_runs;
  logic                      run_done;
  logic                      run_missed;
  logic                      step_done;
  logic                      decide_ok;
  logic                      untested;
  logic [31:0]               fail;

  logic [11:0]               win_lo;
  logic [11:0]               win_hi_clamped;
  logic [11:0]               win_hi;
  logic [31:0]               candidates;
  logic [31:0]               from_mask;
  logic [31:0]               upper;
  logic [4:0]                pick;
  logic                      start;
  logic                      sample_event;
  logic [15:0]               step_length;
  logic                      last_step;
  logic [8:0]                start_block;
  logic                      retry_tested;
  logic                      retry_untested;
  logic                      begin_retry;
  logic                      accept;
  logic [31:0]               clear;
  logic                      acquiring;
  logic [2:0]                settle_step;

  logic signed [SUM_W-1:0]   sums [32];
  logic                      scan_active;
  logic                      scan_done;
  logic [4:0]                scan_count;
  logic [11:0]               scan_delay;
  logic signed [SUM_W-1:0]   scan_sum;
  logic                      scan_far;
  logic [17:0]               best_sum;
  logic [17:0]               runner_sum;
  logic [11:0]               best_delay;
  logic                      has_best;

  logic                      pending;
  logic [11:0]               saved_delay;
  logic                      early_load;
  logic                      restore;
  logic                      delay_update;

  logic [1:0]                read_index;
  logic                      read_due;
  logic                      save_wait;
  logic                      offset_wait;
  logic                      save_start;
  logic                      offset_start;
  logic                      read_start;
  logic [4:0]                read_track;
  logic                      read_save;
  logic                      read_land;
  logic                      read_done;
  logic [31:0]               read_data;

  logic [13:0]               first_offset;
  logic [13:0]               last_offset;
  logic [3:0][13:0]          first_gap;
  logic [3:0][13:0]          last_gap;
  logic [3:0]                first_none;
  logic [3:0][4:0]           first_top;
  logic [3:0]                last_none;
  logic [3:0][4:0]           last_bottom;
  logic [3:0]                range_live;
  logic [6:0]                index_three_back;
  logic [6:0]                window_pos;
  logic [6:0]                rotate;
  logic [7:0][127:0]         rotated;
  logic [31:0]               lag_in_range;
  logic [31:0]               lag_word;
  logic [31:0]               lag_mask;
  logic [31:0]               lag_bit;
  logic [11:0]               candidate_span;
  logic [4:0]                top_next;
  logic [4:0]                candidate_top;
  logic [13:0]               last_top;
  logic [GAP_PLACES-1:0]     merged_touch_next;
  logic [GAP_PLACES-1:0]     merged_touch;
  logic                      merged_read;
  logic [4:0]                candidate_top_late;
  logic [31:0]               candidate_level;
  logic                      lag_missing;
  logic [10:0]               clear_count;
  logic [10:0]               clear_base;
  logic                      clear_room;
  logic                      sample_adds;
  logic                      accumulate;
  logic                      accumulate_next;
  logic                      step_begin;
  logic                      step_begin_next;
  logic signed [SUM_W-1:0]   sample_plus;
  logic signed [SUM_W-1:0]   sample_minus;

  logic [6:0]                fetch_target;
  logic [6:0]                top_word;
  logic [1:0]                word_count;
  logic                      fetch_resync;
  logic [1:0]                land_valid;
  logic [1:0][1:0]           land_word;
  logic [127:0]              buffer;

  logic [12:0]               load_probe;
  logic [3:0]                range_passed;
  logic [3:0]                range_covering;
  logic [11:0]               offset_value;

  // window, step length and the attempt's fixed settings
  assign win_lo = clamp_delay(cfg_win_lo);
  assign win_hi_clamped = clamp_delay(cfg_win_hi);
  assign win_hi = (win_hi_clamped < win_lo) ? win_lo : win_hi_clamped;
  assign step_length = {5'd0, step_units, 7'd0};
  assign last_step = ({1'b0, step_delay} + 13'd32) > {1'b0, search_hi};

  // next track after the last one searched, with search_from one above it
  assign candidates = track_enabled & ~acquired;
  assign from_mask = 32'hFFFF_FFFF << search_from;
  assign upper = candidates & from_mask;
  assign pick = (|upper) ? lowest_set(upper) : lowest_set(candidates);
  assign start = (phase == SEARCH_IDLE) & outstanding & (|candidates) & ~settling;

  // J(0) is the first multiple of 128 at or after J(start) + 128, where J(start) counts the samples
  // captured up to and including the start edge
  assign start_block = 9'((smp_index + {15'd0, smp_valid} + 16'd255) >> 7);

  // steps on sample indices
  assign sample_event = smp_valid & (smp_index == next_index);
  assign accept = (best_sum != 18'd0) &
                  ({2'd0, best_sum} >= {cfg_floor, 4'd0}) &
                  ({2'd0, best_sum - runner_sum} >= {cfg_margin, 4'd0});
  assign retry_tested = ~untested & ~decide_ok & (attempt < cfg_retry);
  assign retry_untested = untested & outstanding & (attempt < cfg_retry);
  assign begin_retry = (phase == SEARCH_APPLY) & (retry_tested | retry_untested);

  // A run is judged one edge after it ends, once its last sample's miss has landed. A missed run is
  // taken again over the same step, except the fourth, which ends the search untested.
  assign step_done = run_done & (~run_missed | (step_runs == 2'd3));
  assign clear = reacq | lost | ~track_enabled;

  always_comb begin
    accumulate_next = 1'b0;
    case (phase)
      SEARCH_WAIT: accumulate_next = sample_event;
      SEARCH_STEP: accumulate_next = smp_valid & ~sample_event;
      SEARCH_GAP: accumulate_next = sample_event & ~final_step;
      default: accumulate_next = 1'b0;
    endcase
  end

  assign step_begin_next = accumulate_next & (phase != SEARCH_STEP) & (step_runs == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= SEARCH_IDLE;
      track <= '0;
      search_from <= '0;
      attempt <= '0;
      step_delay <= '0;
      search_hi <= '0;
      step_units <= '0;
      next_index <= '0;
      final_step <= 1'b0;
      step_runs <= '0;
      run_done <= 1'b0;
      decide_ok <= 1'b0;
      fail <= '0;
      accumulate <= 1'b0;
      step_begin <= 1'b0;
    end else begin
      accumulate <= accumulate_next;
      step_begin <= step_begin_next;
      run_done <= (phase == SEARCH_STEP) & sample_event;
      case (phase)
        SEARCH_IDLE: begin
          if (start) begin
            phase <= SEARCH_INIT;
            track <= pick;
            search_from <= pick + 5'd1;
            fail[pick] <= 1'b0;
            attempt <= '0;
            step_delay <= win_lo;
            search_hi <= win_hi;
            step_units <= (cfg_acq_len == 4'd0) ? 4'd1 : cfg_acq_len;
            final_step <= 1'b0;
            step_runs <= '0;
          end
        end
        SEARCH_INIT: begin
          phase <= SEARCH_WAIT;
          next_index <= {start_block, 7'd0};
        end
        SEARCH_WAIT: begin
          if (sample_event) begin
            phase <= SEARCH_STEP;
            next_index <= next_index + step_length;
          end
        end
        SEARCH_STEP: begin
          if (sample_event) begin
            phase <= SEARCH_GAP;
            next_index <= next_index + 16'd128;
          end
        end
        SEARCH_GAP: begin
          if (step_done) begin
            final_step <= last_step | run_missed;
            step_runs <= '0;
            if (!last_step) begin
              step_delay <= step_delay + 12'd32;
            end
          end else if (run_done) begin
            // a run again over the same step starts 32 samples later than a new step would, so that
            // writes whose period divides L + 128 meet it at another place
            step_runs <= step_runs + 2'd1;
            next_index <= next_index + 16'd32;
          end
          if (sample_event) begin
            if (final_step) begin
              phase <= SEARCH_APPLY;
              decide_ok <= accept & ~untested;
            end else begin
              phase <= SEARCH_STEP;
              next_index <= next_index + step_length;
            end
          end
        end
        SEARCH_APPLY: begin
          // A repeat starts as a new search would at J(dec), so its first step begins at J(dec) + 128
          if (begin_retry) begin
            phase <= SEARCH_WAIT;
            attempt <= attempt + 4'd1;
            next_index <= next_index + 16'd128;
            step_delay <= win_lo;
            search_hi <= win_hi;
            step_units <= (cfg_acq_len == 4'd0) ? 4'd1 : cfg_acq_len;
            final_step <= 1'b0;
            step_runs <= '0;
          end else begin
            phase <= SEARCH_IDLE;
            if (!decide_ok && !untested) begin
              fail[track] <= 1'b1;
            end
          end
        end
        default: phase <= SEARCH_IDLE;
      endcase
    end
  end

  assign search_busy = phase != SEARCH_IDLE;
  assign corr_track = track;

  // scan of the 32 sums in ascending delay, clearing each one
  assign scan_sum = sums[scan_count];
  assign scan_far = {1'b0, scan_delay} > ({1'b0, best_delay} + 13'd2);
  assign has_best = best_sum != 18'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_done <= 1'b0;
      scan_count <= '0;
      scan_delay <= '0;
      best_sum <= '0;
      runner_sum <= '0;
      best_delay <= '0;
    end else begin
      scan_done <= scan_active & (scan_count == 5'd31);
      if ((phase == SEARCH_IDLE && start) || begin_retry) begin
        best_sum <= '0;
        runner_sum <= '0;
        best_delay <= '0;
      end else if (scan_active && scan_delay <= search_hi) begin
        if (scan_sum > $signed({1'b0, best_sum})) begin
          if (has_best && scan_far && best_sum > runner_sum) begin
            runner_sum <= best_sum;
          end
          best_sum <= scan_sum[17:0];
          best_delay <= scan_delay;
        end else if (has_best && scan_far && scan_sum > $signed({1'b0, runner_sum})) begin
          runner_sum <= scan_sum[17:0];
        end
      end
      if (step_done && !run_missed) begin
        scan_active <= 1'b1;
        scan_count <= '0;
        scan_delay <= step_delay;
      end else if (scan_active) begin
        scan_active <= scan_count != 5'd31;
        scan_count <= scan_count + 5'd1;
        scan_delay <= scan_delay + 12'd1;
      end
    end
  end

  // Lag masks, queue as after edge k-1 for the sample captured at edge k. M(k-3) - M(k-5) is taken
  // off the range delays so that the gaps are counted from index M(k-5) - D of lag 0.
  assign first_offset = {2'd0, step_delay} + 14'd3 + {13'd0, valid_late[2]} + {13'd0, valid_late[3]};
  assign last_offset = {2'd0, step_delay} + 14'd2 + {13'd0, valid_late[2]} + {13'd0, valid_late[3]};

  for (genvar s = 0; s < 4; s++) begin : g_gap
    assign first_gap[s] = {2'b0, enter_delay[s]} - first_offset;
    assign last_gap[s] = {1'b0, leave_delay[s]} - last_offset;
  end

  // M three edges back, from the valid bits that the write index has counted since
  assign index_three_back = bit_index[6:0] - 7'(valid_late[1]) - 7'(valid_late[2]) - 7'(valid_late[3]);

  // highest candidate lag of the step, since the last step's lags above search_hi are not candidates
  assign candidate_span = search_hi - step_delay;
  assign top_next = (|candidate_span[11:5]) ? 5'd31 : candidate_span[4:0];

  // A sample that reads a merged gap at any candidate lag misses, and adds to no sum
  assign last_top = last_offset + {9'd0, top_next};

  for (genvar g = 0; g < GAP_PLACES; g++) begin : g_merged
    assign merged_touch_next[g] = ({2'd0, gap_enter[g]} >= first_offset) & ({2'd0, gap_leave[g]} <= last_top);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_none <= '0;
      first_top <= '0;
      last_none <= '0;
      last_bottom <= '0;
      range_live <= '0;
      window_pos <= '0;
      candidate_top <= '0;
      merged_touch <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        first_none[s] <= first_gap[s][13];
        first_top[s] <= (|first_gap[s][12:5]) ? 5'd31 : first_gap[s][4:0];
        last_none[s] <= ~last_gap[s][13] & (|last_gap[s][12:5]);
        last_bottom[s] <= last_gap[s][13] ? 5'd0 : last_gap[s][4:0];
      end
      range_live <= range_valid;
      window_pos <= index_three_back - step_delay[6:0] + {2'd0, track[1:0], 3'd0};
      candidate_top <= top_next;
      merged_touch <= merged_touch_next;
    end
  end

  always_comb begin
    lag_in_range = '0;
    for (int s = 0; s < 4; s++) begin
      lag_in_range = lag_in_range | ({32{range_live[s]}} & lags_between(first_none[s], first_top[s], last_none[s],
                                                                         last_bottom[s]));
    end
  end

  // lag m reads buffer position window_pos - m
  assign rotate = window_pos - 7'd31;
  assign rotated[0] = buffer;

  for (genvar b = 0; b < 7; b++) begin : g_rotate
    localparam int SHIFT = 64 >> b;

    assign rotated[b+1] = rotate[6-b] ? {rotated[b][SHIFT-1:0], rotated[b][127:SHIFT]} : rotated[b];
  end

  for (genvar m = 0; m < 32; m++) begin : g_lag
    assign lag_word[m] = rotated[7][31-m];
  end

  // accumulation, two edges after the sample
  assign sample_plus = SUM_W'(signed'(corr_sample));
  assign sample_minus = -sample_plus;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_mask <= '0;
      lag_bit <= '0;
      merged_read <= 1'b0;
      candidate_top_late <= '0;
      for (int m = 0; m < 32; m++) begin
        sums[m] <= '0;
      end
    end else begin
      lag_mask <= lag_in_range;
      lag_bit <= lag_word;
      merged_read <= |merged_touch;
      candidate_top_late <= candidate_top;
      // The runs of one step add up, and the sums of a step that ends untested are cleared at once
      for (int m = 0; m < 32; m++) begin
        if ((scan_active && scan_count == 5'(m)) || (step_done && run_missed)) begin
          sums[m] <= '0;
        end else if (sample_adds && lag_mask[m]) begin
          sums[m] <= sums[m] + (lag_bit[m] ? sample_plus : sample_minus);
        end
      end
    end
  end

  // A sample that misses adds to no sum. The runs of a step count its clear samples together, and only
  // the first L of them add, so that the sums stay within L x 128. A run that leaves the step with fewer
  // than L / 2 clear samples is a missed run.
  assign candidate_level = 32'(at_least(candidate_top_late));
  assign lag_missing = (|(candidate_level & ~lag_mask)) | merged_read;
  assign clear_base = step_begin ? 11'd0 : clear_count;
  assign clear_room = clear_base < {step_units, 7'd0};
  assign sample_adds = accumulate & ~lag_missing & clear_room;
  assign run_missed = clear_count < {1'b0, step_units, 6'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (accumulate) begin
      clear_count <= clear_base + {10'd0, ~lag_missing & clear_room};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      untested <= 1'b0;
    end else if ((phase == SEARCH_IDLE && start) || begin_retry) begin
      untested <= 1'b0;
    end else if (step_done && run_missed) begin
      untested <= 1'b1;
    end
  end

  // Correlator reads. Samples captured from edge s+2 to s+33 after a read at edge s use indices
  // M(s-3) - D - 31 to M(s-3) - D + 31, which lie in three consecutive words, so the read asks for
  // the top one and word_count tracks how many words below it the buffer holds. These words end
  // 34 or more bits behind M(s-3) and start less than 4,096 bits back, as in the track reads.
  assign fetch_target = 7'((bit_index - step_delay + 12'd31 + {7'd0, track[1:0], 3'd0}) >> 5);
  assign fetch_resync = (phase == SEARCH_IDLE) | (step_done && !last_step) | begin_retry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      bank_rd_en <= '0;
      bank_rd_addr <= '0;
      top_word <= '0;
      word_count <= '0;
      land_valid <= '0;
      land_word <= '0;
    end else begin
      slot <= slot + 5'd1;
      bank_rd_en <= '0;
      if (slot == CORR_SLOT - 5'd1 && !fetch_resync) begin
        if (word_count != 2'd0 && fetch_target == top_word + 7'd1) begin
          bank_rd_en <= 8'd1 << track[4:2];
          bank_rd_addr <= {track[1:0], fetch_target};
          top_word <= fetch_target;
          word_count <= (word_count == 2'd3) ? 2'd3 : word_count + 2'd1;
        end else if (word_count != 2'd0 && fetch_target == top_word) begin
          if (word_count != 2'd3) begin
            bank_rd_en <= 8'd1 << track[4:2];
            bank_rd_addr <= {track[1:0], top_word - 7'(word_count)};
            word_count <= word_count + 2'd1;
          end
        end else begin
          bank_rd_en <= 8'd1 << track[4:2];
          bank_rd_addr <= {track[1:0], fetch_target};
          top_word <= fetch_target;
          word_count <= 2'd1;
        end
      end else if (fetch_resync) begin
        word_count <= 2'd0;
      end
      land_valid <= {land_valid[0], |bank_rd_en};
      land_word <= {land_word[0], bank_rd_addr[1:0]};
    end
  end

  // Only the bank that was read drives its chain, so the two chains are merged with an OR.
  assign read_data = read_west | read_east;

  for (genvar w = 0; w < 4; w++) begin : g_buffer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer[32 * w +: 32] <= '0;
      end else if (land_valid[1] && land_word[1] == 2'(w)) begin
        buffer[32 * w +: 32] <= read_data;
      end
    end
  end

  // Track delays. The best delay of a tested search is sent when the last scan ends, 95 cycles or more
  // before the acquisition, whether or not it passes FLOOR and MARGIN, so that the bank's buffer and
  // range pointer are ready for either decision. A decision that does not acquire writes the old delay
  // back. OFFSET keeps showing the old delay, held in saved_delay, until then.
  assign early_load = scan_done & final_step & (phase == SEARCH_GAP) & ~untested;
  assign restore = (phase == SEARCH_APPLY) & pending & (~decide_ok | clear[track]);
  assign delay_update = early_load | restore;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (early_load) begin
      pending <= 1'b1;
    end else if (phase == SEARCH_APPLY) begin
      pending <= 1'b0;
    end
  end

  // Delay reads. A bank answers in a cycle where slot[2:0] is 7, with the delay of track slot[4:3] + 1,
  // which it selects for its next track read anyway. A read therefore goes out when slot[2:0] is 5 and
  // that track is the one wanted, and never meets a correlator word, which is on the chains at slot 6.
  assign read_index = slot[4:3] + 2'd1;
  assign read_due = (slot[2:0] == 3'd5) & ~delay_update;
  assign save_start = save_wait & read_due & (track[1:0] == read_index);
  assign offset_start = offset_wait & read_due & (corr_addr[1:0] == read_index) & ~save_start;
  assign read_start = save_start | offset_start;
  assign read_track = save_start ? track : corr_addr[4:0];

  // A delay write on the bus in the answer cycle reaches its bank one edge later, so that answer may be
  // stale and the read goes out again.
  assign read_done = read_land & ~delay_valid;

  // delay bus, one write or one read per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay_load <= 1'b0;
      delay_read <= 1'b0;
      delay_track <= '0;
      delay_value <= '0;
    end else begin
      delay_valid <= delay_update;
      delay_load <= early_load;
      delay_read <= read_start;
      if (delay_update) begin
        delay_track <= track;
        delay_value <= restore ? saved_delay : best_delay;
      end else if (read_start) begin
        delay_track <= read_track;
      end
    end
  end

  // delay reads waiting and landing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_wait <= 1'b0;
      offset_wait <= 1'b0;
      read_save <= 1'b0;
      read_land <= 1'b0;
      saved_delay <= '0;
    end else begin
      read_land <= delay_read;
      if (read_start) begin
        read_save <= save_start;
      end
      if (phase == SEARCH_IDLE && start) begin
        save_wait <= 1'b1;
      end else if (read_done && read_save) begin
        save_wait <= 1'b0;
        saved_delay <= read_data[11:0];
      end
      if (corr_req && corr_addr[5]) begin
        offset_wait <= 1'b1;
      end else if (read_done && !read_save) begin
        offset_wait <= 1'b0;
      end

      // The searched track's old delay is read at the start of its search, long before its first write.
      // Judged once the reset is known to be released: a four-state run from power-up enters this branch
      // at time 0 with the reset and these registers still unknown. The guard is part of the condition, so
      // that it adds no branch to the coverage.
      old_delay_first : assert (rst_n !== 1'b1 || !(delay_update && save_wait));
    end
  end

  // range pointer of the delay on the bus
  assign load_probe = {1'b0, delay_value};

  for (genvar s = 0; s < 4; s++) begin : g_probe
    assign range_passed[s] = range_valid[s] & (load_probe <= leave_delay[s]);
    assign range_covering[s] = range_valid[s] & (load_probe > leave_delay[s]) & (load_probe <= {1'b0, enter_delay[s]});
  end

  assign load_range = range_head + 3'(range_passed[0]) + 3'(range_passed[1]) + 3'(range_passed[2])
                      + 3'(range_passed[3]);
  assign load_inside = |range_covering;

  // The acquired state runs on the ungated clock, because REACQ, a disable and a loss can arrive
  // while gate GH is closed. A clear wins over an acquisition at the same edge.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      acquired <= '0;
    end else begin
      acquired <= (acquired | ({32{(phase == SEARCH_APPLY) & decide_ok}} & (32'd1 << track))) & ~clear;
    end
  end

  // Settling of the track just acquired, which holds off the next search so that track stays the one
  // in corr_track. Steps 1 and 2 pass the two edges after the acquisition, and 3 to 6 count four
  // window updates, after which the track's windows have a qualified centre.
  assign acquiring = (phase == SEARCH_APPLY) & decide_ok & ~clear[track];
  assign settling = settle_step != 3'd0;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      settle_step <= '0;
    end else if (acquiring) begin
      settle_step <= 3'd1;
    end else if (settle_step == 3'd1 || settle_step == 3'd2) begin
      settle_step <= settle_step + 3'd1;
    end else if (settling && valid_late[3]) begin
      settle_step <= (settle_step == 3'd6) ? 3'd0 : settle_step + 3'd1;
    end
  end

  // register reads, OFFSET answered once its delay read is done
  assign offset_value = (pending && corr_addr[4:0] == track) ? saved_delay : read_data[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_ack <= 1'b0;
      corr_rdata <= '0;
    end else begin
      corr_ack <= (corr_req & ~corr_addr[5]) | (read_done & ~read_save);
      if (corr_req && !corr_addr[5]) begin
        case (corr_addr[1:0])
          2'd0: corr_rdata <= acquired[15:0];
          2'd1: corr_rdata <= acquired[31:16];
          2'd2: corr_rdata <= fail[15:0];
          default: corr_rdata <= fail[31:16];
        endcase
      end else if (read_done && !read_save) begin
        corr_rdata <= {4'd0, offset_value};
      end
    end
  end

endmodule
