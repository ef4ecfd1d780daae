// Shared delay correlator
//
// One enabled, unacquired track at a time is correlated against 32 consecutive delays per step, over
// sample-index spans that follow the interface specification's Acquisition rules. In the 128 samples
// after each step the 32 sums are scanned for the best and the runner-up, and the window moves on by
// 32 delays. At the decision sample the track is acquired, the search is repeated or the fail bit is
// set. The correlator keeps each track's fail bit and acquired state, while the delays live in the
// banks. A new delay goes out on the narrow delay bus as soon as the last scan accepts it, so the
// bank's buffer fills before acquisition, and delays come back over the banks' read chains.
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
  input  logic [3:2]         valid_late,
  input  logic               outstanding,
  input  logic [3:0][12:0]   enter_delay,
  input  logic [3:0][12:0]   leave_delay,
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

  // lags m with first_gap >= m and m >= last_gap
  function automatic logic [31:0] lags_between(logic signed [13:0] first_gap, logic signed [13:0] last_gap);
    logic [32:0] first_at_least;
    logic [32:0] last_at_least;
    logic [31:0] upto;
    logic [31:0] from;
    first_at_least = at_least(first_gap[4:0]);
    last_at_least = at_least(last_gap[4:0]);
    for (int m = 0; m < 32; m++) begin
      upto[m] = ~first_gap[13] & ((|first_gap[12:5]) | first_at_least[m]);
      from[m] = last_gap[13] | (~(|last_gap[12:5]) & ~last_at_least[m+1]);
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
  logic                      decide_ok;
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
  logic                      begin_retry;
  logic                      accept;
  logic [31:0]               clear;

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
  logic                      late_load;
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

  logic [2:0][6:0]           index_delayed;
  logic [13:0]               first_offset;
  logic [13:0]               last_offset;
  logic [3:0][13:0]          first_gap;
  logic [3:0][13:0]          last_gap;
  logic [3:0]                range_live;
  logic [6:0]                window_pos;
  logic [6:0]                rotate;
  logic [7:0][127:0]         rotated;
  logic [31:0]               lag_in_range;
  logic [31:0]               lag_word;
  logic [31:0]               lag_mask;
  logic [31:0]               lag_bit;
  logic                      accumulate;
  logic                      accumulate_next;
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
  assign start = (phase == SEARCH_IDLE) & outstanding & (|candidates);

  // J(0) is the first multiple of 128 at or after J(start) + 128, where J(start) counts the samples
  // captured up to and including the start edge
  assign start_block = 9'((smp_index + {15'd0, smp_valid} + 16'd255) >> 7);

  // steps on sample indices
  assign sample_event = smp_valid & (smp_index == next_index);
  assign accept = (best_sum != 18'd0) &
                  ({2'd0, best_sum} >= {cfg_floor, 4'd0}) &
                  ({2'd0, best_sum - runner_sum} >= {cfg_margin, 4'd0});
  assign begin_retry = (phase == SEARCH_APPLY) & ~decide_ok & (attempt < cfg_retry);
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
      decide_ok <= 1'b0;
      fail <= '0;
      accumulate <= 1'b0;
    end else begin
      accumulate <= accumulate_next;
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
            final_step <= last_step;
            if (!last_step) begin
              step_delay <= step_delay + 12'd32;
            end
          end
        end
        SEARCH_GAP: begin
          if (sample_event) begin
            if (final_step) begin
              phase <= SEARCH_APPLY;
              decide_ok <= accept;
            end else begin
              phase <= SEARCH_STEP;
              next_index <= next_index + step_length;
            end
          end
        end
        SEARCH_APPLY: begin
          // A repeat starts as a new search would at J(dec), so its first step begins at J(dec) + 128.
          if (begin_retry) begin
            phase <= SEARCH_WAIT;
            attempt <= attempt + 4'd1;
            next_index <= next_index + 16'd128;
            step_delay <= win_lo;
            search_hi <= win_hi;
            step_units <= (cfg_acq_len == 4'd0) ? 4'd1 : cfg_acq_len;
            final_step <= 1'b0;
          end else begin
            phase <= SEARCH_IDLE;
            if (!decide_ok) begin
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
      if (phase == SEARCH_STEP && sample_event) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_delayed <= '0;
      first_gap <= '0;
      last_gap <= '0;
      range_live <= '0;
      window_pos <= '0;
    end else begin
      index_delayed <= {index_delayed[1:0], bit_index[6:0]};
      for (int s = 0; s < 4; s++) begin
        first_gap[s] <= {1'b0, enter_delay[s]} - first_offset;
        last_gap[s] <= {1'b0, leave_delay[s]} - last_offset;
      end
      range_live <= range_valid;
      window_pos <= index_delayed[2] - step_delay[6:0] + {2'd0, track[1:0], 3'd0};
    end
  end

  always_comb begin
    lag_in_range = '0;
    for (int s = 0; s < 4; s++) begin
      lag_in_range = lag_in_range | ({32{range_live[s]}} & lags_between(first_gap[s], last_gap[s]));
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
      for (int m = 0; m < 32; m++) begin
        sums[m] <= '0;
      end
    end else begin
      lag_mask <= lag_in_range;
      lag_bit <= lag_word;
      for (int m = 0; m < 32; m++) begin
        if (scan_active && scan_count == 5'(m)) begin
          sums[m] <= '0;
        end else if (accumulate && lag_mask[m]) begin
          sums[m] <= sums[m] + (lag_bit[m] ? sample_plus : sample_minus);
        end
      end
    end
  end

  // Correlator reads. Samples captured from edge s+2 to s+33 after a read at edge s use indices
  // M(s-3) - D - 31 to M(s-3) - D + 31, which lie in three consecutive words, so the read asks for
  // the top one and word_count tracks how many words below it the buffer holds. These words end
  // 34 or more bits behind M(s-3) and start less than 4,096 bits back, as in the track reads.
  assign fetch_target = 7'((bit_index - step_delay + 12'd31 + {7'd0, track[1:0], 3'd0}) >> 5);
  assign fetch_resync = (phase == SEARCH_IDLE) | (phase == SEARCH_STEP && sample_event && !last_step) |
                        begin_retry;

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

  // Track delays. An accepted delay is sent when the last scan ends, more than 90 cycles before the
  // acquisition, so that the bank's buffer and range pointer are ready by then. OFFSET keeps showing
  // the old delay, held in saved_delay, until the acquisition.
  assign early_load = scan_done & final_step & (phase == SEARCH_GAP) & accept;
  assign late_load = (phase == SEARCH_APPLY) & decide_ok & ~pending & ~clear[track];
  assign restore = (phase == SEARCH_APPLY) & pending & (~decide_ok | clear[track]);
  assign delay_update = early_load | late_load | restore;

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
      delay_load <= early_load | late_load;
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
      // at time 0 with the reset and these registers still unknown.
      if (rst_n === 1'b1) begin
        old_delay_first : assert (!(delay_update && save_wait));
      end
    end
  end

  // range pointer of the delay on the bus
  assign load_probe = {1'b0, delay_value};

  for (genvar s = 0; s < 4; s++) begin : g_probe
    assign range_passed[s] = range_valid[s] & (load_probe <= leave_delay[s]);
    assign range_covering[s] = range_valid[s] & (load_probe > leave_delay[s]) & (load_probe <= enter_delay[s]);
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
