`timescale 1ns/1ps
// Self-checking testbench of rwv_top. A tape model writes random bits on
// 32 tracks and reads them back through a small channel of its own (ISI,
// crosstalk, offset and noise), and the reference model predicts every
// grading record and register value from the same port traffic. A run is
// chosen with +test=NAME and +seed=N.
module rwv_tb;
  import rwv_pkg::*;

  // A snapshot has landed this many clk_ring cycles after the write that started it.
  localparam int SNAPSHOT_WAIT = 16;

  // Records that close within this many edges of each other may reach the log in
  // either order, since the specification leaves the order of simultaneous closes free.
  localparam int REORDER_EDGES = 16;

  // Edges from the last busy edge after which the clock gates are surely closed.
  localparam int GATE_SLACK = 12;

  localparam int RESET_RING_CYCLES = 16;
  localparam int RING_TIMEOUT = 400;

  // ring-side register addresses
  localparam int TRACK_EN_LO = 16'h0000;
  localparam int TRACK_EN_HI = 16'h0001;
  localparam int STEP = 16'h0002;
  localparam int THR_E = 16'h0003;
  localparam int THR_X = 16'h0004;
  localparam int WIN_LO = 16'h0005;
  localparam int WIN_HI = 16'h0006;
  localparam int ACQ_LEN = 16'h0007;
  localparam int FLOOR = 16'h0008;
  localparam int MARGIN = 16'h0009;
  localparam int RETRY = 16'h000A;
  localparam int LOSS_COUNT = 16'h000B;
  localparam int REACQ_LO = 16'h000C;
  localparam int REACQ_HI = 16'h000D;
  localparam int RING_STATUS = 16'h000E;

  // core-side register addresses
  localparam int STATUS = 16'h0100;
  localparam int ACQ_LO = 16'h0101;
  localparam int ACQ_HI = 16'h0102;
  localparam int FAIL_LO = 16'h0103;
  localparam int FAIL_HI = 16'h0104;
  localparam int GATE_CLOSE = 16'h0105;
  localparam int LOG_WPTR = 16'h0106;
  localparam int LOG_DROP = 16'h010A;
  localparam int REWRITE_COUNT = 16'h010E;
  localparam int OFFSET = 16'h0120;
  localparam int COEF = 16'h0200;
  localparam int LOG = 16'h1000;

  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_RESPONSE = 2;
  localparam int KIND_RESERVED = 3;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int core_high_ps;
  int core_low_ps;
  int errors;
  longint cycle_limit;
  bit finishing;

  // ports
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic [255:0] rd_sample;
  logic rd_valid;
  logic [31:0] wr_bit;
  logic wr_valid;
  logic wr_gate;
  logic [63:0] grade_data;
  logic grade_valid;
  logic grade_ready;
  logic [15:0] ring_in_data;
  logic ring_in_valid;
  logic ring_in_first;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic scan_mode;
  logic scan_en;
  logic [rwv_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [rwv_pkg::SCAN_CHAINS-1:0] scan_out;

  rwv_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .rd_sample(rd_sample),
    .rd_valid(rd_valid),
    .wr_bit(wr_bit),
    .wr_valid(wr_valid),
    .wr_gate(wr_gate),
    .grade_data(grade_data),
    .grade_valid(grade_valid),
    .grade_ready(grade_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rwv_model model ();

  // checking tasks and runs, declared below
  typedef class bench_program;
  bench_program tb;

  // ------------------------------------------------------------------
  // Reporting

  // ------------------------------------------------------------------
  // Random numbers: separate streams for the per-edge stimulus, the test
  // program and the ring, so the order of processes cannot change them

  bit [63:0] stimulus_state;
  bit [63:0] program_state;

  // ------------------------------------------------------------------
  // Clocks: clk_ring is asynchronous with an odd phase

  // The half periods are set from period_ns by the main initial block at time 0. The first edge waits
  // for them, so that no flop of a random start state is clocked at time 0.
  initial begin
    clk_core = 1'b0;
    wait (core_low_ps > 0 && core_high_ps > 0);
    forever begin
      #(core_low_ps * 1ps);
      clk_core = 1'b1;
      #(core_high_ps * 1ps);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #13.7ns;
    forever begin
      #20ns;
      clk_ring = 1'b1;
      #20ns;
      clk_ring = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Tape model

  int true_delay [TRACKS];
  int main_tap [TRACKS];
  int noise_level [TRACKS];
  int dc_level;
  int echo_tap [TRACKS];
  bit garbage [TRACKS];
  bit no_crosstalk [TRACKS];
  bit dead_track [TRACKS];
  int clean_level [TRACKS];
  int bit_period [TRACKS];

  // A written pattern repeats every pattern_length bits, aligned so that every track's bit at
  // the read head takes the same place in its pattern whatever the delays. A held track reads
  // back held_level whatever was written.
  bit [15:0] bit_pattern [TRACKS];
  int pattern_length [TRACKS];
  bit held [TRACKS];
  int held_level [TRACKS];
  bit [65535:0] tape [TRACKS];

  // readback of one track for a sample whose M(k-5) is given
  // ------------------------------------------------------------------
  // Per-edge stimulus and checks. The handler runs at the falling edge
  // before edge k: it drives the inputs that edge k captures, judges the
  // outputs that edge k sees and steps the model through edge k.

  int read_mode;          // 0 off, 1 every cycle, 2 random
  int read_percent;
  int write_mode;
  int write_percent;
  int ready_mode;
  int ready_percent;
  int write_left;
  bit core_reset_request;

  // grade_ready and wr_gate are also high at these single edges
  longint ready_edge;
  longint gate_edge;

  // Block writes: wr_gate high for block_high bit times and low for block_low, repeating, counted
  // from block_position. wr_gate is also low for the bits whose indices lie in one of the gaps.
  int block_high;
  int block_low;
  int block_position;
  int gap_first [$];
  int gap_last [$];

  // The formatter repeats what the tape already holds while the gate is low, so bits
  // that were never written still match the readback.
  bit echo_tape;

  // wr_valid rests from the last sample of a search's last step until its decision is applied.
  bit rest_in_decision;

  longint core_edge;
  int bits_after [8];     // M after edges k-1 ... k-8
  int samples_now;        // J after the last edge
  int sample_log [64];
  int release_edges;
  bit core_active;
  bit core_reset_acted;
  bit hold_pending;
  logic [63:0] hold_data;

  // written ranges as the bench counts them
  int write_first [$];
  int write_last [$];
  bit previous_bit_written;
  int last_written_index;

  // accepted records
  longint accepted_total;
  longint accepted_count_sum;
  int saturated_records;
  int track_count_sum [TRACKS];
  int track_records [TRACKS];
  int track_unverified_counted [TRACKS];
  logic [63:0] track_last_record [TRACKS];
  longint track_last_edge [TRACKS];
  logic [63:0] stream_log [PARTS][256];
  int stream_count [PARTS];
  longint last_accept_edge;
  bit window_on;
  longint window_samples;
  longint window_edges;

  // the last range retirement and the sample index after it
  longint retire_edge;
  int retire_samples;

  // Written bits by index, and the segments of one followed track as the bench closes them:
  // the close edge and how many of the segment's samples read a written centre bit. A one-bit
  // range at follow_flush_index closes the open segment where it retires.
  bit [65535:0] written_mask;
  int follow_track;
  int follow_written;
  int follow_flush_index;
  longint follow_flush_edge;
  longint follow_close_edge [$];
  int follow_close_written [$];
  int follow_verified;
  int follow_unverified;

  // clock gate tracking
  longint last_busy_edge;
  bit close_pending;
  int gate_close_low;
  int gate_close_high;
  bit gated_read_busy;

  always @(negedge clk_core) core_cycle();

  task automatic core_cycle();
    bit sample_valid;
    bit write_valid;
    bit gate_now;
    bit ready;
    logic [255:0] samples;
    logic [31:0] bits;
    bit offered;
    logic [63:0] offered_data;
    bit [63:0] value;
    bit was_active;

    core_edge++;

    // outputs as edge k will see them, judged against the reset state they were made in
    offered = grade_valid;
    offered_data = grade_data;
    was_active = core_active && rst_core_n === 1'b1;
    if (core_reset_acted) begin
      if ($isunknown(offered)) tb.fail("grade_valid is unknown");
      else if (offered && !was_active) tb.fail("grade_valid high while the clk_core side is in reset");
      else if (offered && $isunknown(offered_data)) tb.fail("grade_data is unknown while valid");
    end

    // reset: asserted at once, released here between edges
    if (core_reset_request) rst_core_n = 1'b0;
    else if (rst_core_n !== 1'b1) begin
      rst_core_n = 1'b1;
      release_edges = 0;
    end
    if (!rst_core_n) begin
      release_edges = 0;
      core_reset_acted = 1'b1;
    end
    core_active = rst_core_n && release_edges >= 2;

    // inputs for this edge
    sample_valid = read_mode == 1 || (read_mode == 2 && tb.stimulus_chance(read_percent));
    write_valid = write_mode == 1 || (write_mode == 2 && tb.stimulus_chance(write_percent));
    if (rest_in_decision && (model.search_phase == model.SEARCH_DECIDE || model.search_phase == model.SEARCH_APPLY))
      write_valid = 1'b0;
    gate_now = write_left > 0 || core_edge == gate_edge || (block_high > 0 && block_position < block_high);
    for (int g = 0; g < gap_first.size(); g++) begin
      if (bits_after[0] >= gap_first[g] && bits_after[0] <= gap_last[g]) gate_now = 1'b0;
    end
    if (write_valid && write_left > 0) write_left--;
    if (write_valid && block_high > 0) block_position = (block_position + 1) % (block_high + block_low);
    ready = ready_mode == 1 || (ready_mode == 2 && tb.stimulus_chance(ready_percent)) || core_edge == ready_edge;
    value = tb.next_random(stimulus_state);
    bits = value[47:16];
    for (int t = 0; t < TRACKS; t++) begin
      if (bit_period[t] > 0) bits[t] = (bits_after[0] % bit_period[t]) < bit_period[t] / 2;
      if (pattern_length[t] > 0) bits[t] = bit_pattern[t][(bits_after[0] + true_delay[t]) % pattern_length[t]];
      if (echo_tape && !gate_now) bits[t] = tape[t][bits_after[0] & 16'hFFFF];
    end
    for (int t = 0; t < TRACKS; t++) begin
      if (sample_valid) samples[8*t +: 8] = tb.readback(t, bits_after[4]);
      else begin
        value = tb.next_random(stimulus_state);
        samples[8*t +: 8] = value[15:8];
      end
    end
    rd_valid = sample_valid;
    rd_sample = samples;
    wr_valid = write_valid;
    wr_bit = bits;
    wr_gate = gate_now;
    grade_ready = ready;
    if (core_active && write_valid) begin
      written_mask[bits_after[0] & 16'hFFFF] = gate_now;
      if (gate_now) begin
        for (int t = 0; t < TRACKS; t++) tape[t][bits_after[0] & 16'hFFFF] = bits[t];
        if (!previous_bit_written) write_first.push_back(bits_after[0]);
        last_written_index = bits_after[0];
      end else if (previous_bit_written) begin
        write_last.push_back(last_written_index);
      end
      previous_bit_written = gate_now;
    end

    // grading stream
    if (core_reset_acted) begin
      if (hold_pending && core_active && (offered !== 1'b1 || offered_data !== hold_data))
        tb.fail($sformatf("record withdrawn or changed before acceptance: %s", tb.record_text(hold_data)));
      hold_pending = core_active && offered === 1'b1 && !ready;
      hold_data = offered_data;
      if (core_active && offered === 1'b1 && ready) tb.accept_record(offered_data);
    end

    // model and counters
    if (core_active) begin
      model.step(sample_valid, samples, write_valid, bits, gate_now);
      if (follow_track >= 0) tb.follow_sample(sample_valid);
      for (int a = 7; a > 0; a--) bits_after[a] = bits_after[a-1];
      bits_after[0] = bits_after[1] + int'(write_valid);
      samples_now += int'(sample_valid);
      if (model.retired_now) begin
        retire_edge = core_edge;
        retire_samples = samples_now;
      end
      if (window_on) begin
        window_edges++;
        if (!sample_valid || !write_valid) tb.fail("throughput window is not steady");
      end
    end else begin
      model.reset_core();
      for (int a = 0; a < 8; a++) bits_after[a] = 0;
      samples_now = 0;
      hold_pending = 1'b0;
      previous_bit_written = 1'b0;
      for (int p = 0; p < PARTS; p++) stream_count[p] = 0;
    end
    sample_log[core_edge % 64] = samples_now;
    if (rst_core_n && release_edges < 1000000) release_edges++;

    track_gates();
  endtask

  task automatic track_gates();
    if (!core_active) begin
      last_busy_edge = core_edge;
      close_pending = 1'b0;
      gate_close_low = 0;
      gate_close_high = 0;
      return;
    end
    if (model.busy() || gated_read_busy) begin
      last_busy_edge = core_edge;
      close_pending = 1'b1;
    end else if (close_pending && core_edge - last_busy_edge >= GATE_SLACK) begin
      gate_close_low = sample_log[(last_busy_edge - 4) % 64];
      gate_close_high = samples_now;
      close_pending = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // Records accepted on the grading stream

  // ------------------------------------------------------------------
  // Register ring: a driver and monitor at the falling edge of clk_ring

  int ring_cycle;
  int ring_release_edges;
  bit ring_reset_request;
  bit ring_reset_acted;
  bit ring_active;
  bit [63:0] ring_state;
  logic [17:0] tx_word [$];     // {valid, first, data}
  int tx_sent_stamp;
  int tx_stamps [$];
  logic [47:0] rx_frame [$];
  logic [95:0] rx_stamps [$];
  logic [15:0] rx_building [3];
  int rx_building_stamp [3];
  int rx_words;
  bit allow_cut_output;
  int ring_trace_from;
  longint cycle_limit_override;

  // expected ring-side registers
  int ring_register [16];
  bit [31:0] reacq_pending;
  bit ring_overrun;
  int next_tag;

  always @(posedge clk_ring) ring_cycle++;
  always @(negedge clk_ring) ring_tick();

  task automatic ring_tick();
    bit [63:0] value;

    if (ring_trace_from > 0 && ring_cycle >= ring_trace_from && ring_cycle <= ring_trace_from + 40)
      $display("ring %0d in %0d %0d %h out %0d %0d %h", ring_cycle, ring_in_valid, ring_in_first, ring_in_data,
               ring_out_valid, ring_out_first, ring_out_data);

    // output registered at the last edge, judged against the reset state it was made in
    if (ring_reset_acted) begin
      if ($isunknown(ring_out_valid)) tb.fail("ring_out_valid is unknown");
      else if (ring_out_valid && (rst_ring_n !== 1'b1 || ring_release_edges <= 2))
        tb.fail("ring_out_valid high while the clk_ring side is in reset");
      else if (ring_out_valid) begin
        if ($isunknown(ring_out_first) || $isunknown(ring_out_data)) tb.fail("ring output word is unknown");
        if (ring_out_first) begin
          if (rx_words != 0 && !allow_cut_output) tb.fail("ring output frame cut short");
          rx_words = 0;
        end else if (rx_words == 0) begin
          tb.fail("ring output word outside a frame");
        end
        if (ring_out_first || rx_words != 0) begin
          rx_building[rx_words] = ring_out_data;
          rx_building_stamp[rx_words] = ring_cycle;
          rx_words++;
          if (rx_words == 3) begin
            rx_frame.push_back({rx_building[0], rx_building[1], rx_building[2]});
            rx_stamps.push_back({32'(rx_building_stamp[0]), 32'(rx_building_stamp[1]), 32'(rx_building_stamp[2])});
            rx_words = 0;
          end
        end
      end
    end

    // reset: asserted at once, released here between edges
    if (ring_reset_request) rst_ring_n = 1'b0;
    else if (rst_ring_n !== 1'b1) begin
      rst_ring_n = 1'b1;
      ring_release_edges = 0;
    end
    if (!rst_ring_n) begin
      ring_release_edges = 0;
      ring_reset_acted = 1'b1;
      rx_words = 0;
    end
    ring_active = rst_ring_n && ring_release_edges >= 2;

    // next input word
    value = tb.next_random(ring_state);
    if (tx_word.size() > 0) begin
      logic [17:0] word;
      word = tx_word.pop_front();
      ring_in_valid = word[17];
      ring_in_first = word[16];
      ring_in_data = word[17] ? word[15:0] : value[31:16];
      if (word[17]) begin
        tx_sent_stamp = ring_cycle + 1;
        tx_stamps.push_back(ring_cycle + 1);
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_first = value[5];
      ring_in_data = value[31:16];
    end
    if (rst_ring_n && ring_release_edges < 1000000) ring_release_edges++;
  endtask

  // queue a frame; gap_after[n] idle cycles follow word n
  // wait until every queued word has been driven; returns the capture edge of the last
  // wait for the next frame on ring_out; answered is 0 after the timeout
  // one request for this node and its response
  // ------------------------------------------------------------------
  // Expected register values

  // 0 OKAY value known, 1 OKAY value not judged, 2 DECERR
  // ------------------------------------------------------------------
  // Register accesses with their checks

  // a configuration write; the snapshot it starts lands in the model once it has surely crossed
  // ------------------------------------------------------------------
  // Phases of traffic

  // stop both streams inside a write, so no sample or bit moves while registers are read
  // move samples to a phase of the 128-sample grid where a search start is not near its edge
  // ------------------------------------------------------------------
  // Start-up and configuration

  // the configuration most runs use: a narrow window around the tape delays
  // ------------------------------------------------------------------
  // Runs


  // ------------------------------------------------------------------
  // End of a run

  // Checking tasks and runs, as class methods so the simulator compiles each once
  class bench_program;

    task automatic fail(string text);
      errors++;
      if (errors <= 40) $display("ERROR edge %0d ring %0d: %s", core_edge, ring_cycle, text);
      if (errors == 200) begin
        $display("BENCH FAIL (stopped after %0d errors)", errors);
        $finish;
      end
    endtask

    task automatic note(string text);
      $display("[%0d] %s", core_edge, text);
    endtask

    function automatic string record_text(logic [63:0] record);
      return $sformatf("track %0d rewrite %0d acquired %0d unverified %0d count %0d energy %0d cross %0d",
                       record[63:59], record[58], record[57], record[56], record[55:45], record[44:22],
                       record[21:0]);
    endfunction

    function automatic bit [63:0] next_random(inout bit [63:0] state);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function automatic int pick(int low, int high);
      bit [63:0] value;
      value = next_random(program_state);
      return low + int'(value[40:8] % 33'(high - low + 1));
    endfunction

    function automatic bit stimulus_chance(int percent);
      bit [63:0] value;
      value = next_random(stimulus_state);
      return int'(value[30:8] % 100) < percent;
    endfunction

    function automatic int tape_value(int track, int index);
      return tape[track][index & 16'hFFFF] ? 1 : -1;
    endfunction

    function automatic logic [7:0] readback(int track, int bits_back);
      int centre;
      int value;
      int neighbour;
      bit [63:0] noise;
      if (dead_track[track]) return 8'd0;
      if (held[track]) return 8'(held_level[track]);
      centre = bits_back - true_delay[track];
      if (clean_level[track] > 0) return 8'(clean_level[track] * tape_value(track, centre));
      value = 4 * tape_value(track, centre - 2) + 13 * tape_value(track, centre - 1) +
              main_tap[track] * tape_value(track, centre) + 17 * tape_value(track, centre + 1) +
              (5 + echo_tap[track]) * tape_value(track, centre + 2);
      if (track > 0 && !no_crosstalk[track]) begin
        neighbour = bits_back - true_delay[track - 1];
        value += 6 * tape_value(track - 1, neighbour) + 3 * tape_value(track - 1, neighbour - 1);
      end
      if (track < TRACKS - 1 && !no_crosstalk[track]) begin
        neighbour = bits_back - true_delay[track + 1];
        value += 6 * tape_value(track + 1, neighbour) + 3 * tape_value(track + 1, neighbour - 1);
      end
      value += dc_level;
      if (noise_level[track] > 0) begin
        noise = next_random(stimulus_state);
        value += int'(noise[40:8] % 33'(2 * noise_level[track] + 1)) - noise_level[track];
      end
      if (garbage[track]) begin
        noise = next_random(stimulus_state);
        value = noise[20] ? 127 : -127;
      end
      if (value > 127) value = 127;
      if (value < -128) value = -128;
      return 8'(value);
    endfunction

    task automatic tape_defaults(int delay_low, int delay_span);
      for (int t = 0; t < TRACKS; t++) begin
        true_delay[t] = delay_low + (t * 11 + seed * 7) % delay_span;
        main_tap[t] = 34 + 2 * (t % 5);
        noise_level[t] = 2;
        echo_tap[t] = 0;
        garbage[t] = 1'b0;
        no_crosstalk[t] = 1'b0;
        dead_track[t] = 1'b0;
        clean_level[t] = 0;
        bit_period[t] = 0;
        bit_pattern[t] = '0;
        pattern_length[t] = 0;
        held[t] = 1'b0;
        held_level[t] = 0;
      end
      dc_level = 0;
    endtask

    function automatic bit gates_quiet();
      return !close_pending && core_edge - last_busy_edge > GATE_SLACK;
    endfunction

    task automatic accept_record(logic [63:0] data);
      int part;
      int track;
      int count;
      int found;
      longint limit;
      longint energy;
      longint cross_energy;
      bit expect_rewrite;
      bit merged;
      merged = 1'b0;
      part = int'(data[63:62]);
      track = int'(data[63:59]);
      count = int'(data[55:45]);
      energy = longint'(data[44:22]);
      cross_energy = longint'(data[21:0]);
      found = -1;
      if (model.expect_record[part].size() > 0) begin
        limit = model.expect_edge[part][0] + REORDER_EDGES;
        for (int n = 0; n < model.expect_record[part].size(); n++) begin
          if (model.expect_edge[part][n] > limit) break;
          if (model.expect_record[part][n] === data) begin
            found = n;
            break;
          end
        end
      end
      if (found < 0) begin
        if (model.expect_record[part].size() > 0) begin
          fail($sformatf("partition %0d record %s, model expects %s (closed at edge %0d)", part,
                         record_text(data), record_text(model.expect_record[part][0]),
                         model.expect_edge[part][0]));
          model.take_expected(part, 0);
        end else begin
          fail($sformatf("partition %0d record %s, model expects none", part, record_text(data)));
        end
      end else begin
        merged = model.expect_merged[part][found];
        model.take_expected(part, found);
      end
      model.record_accepted(part, data[58]);

      // Field rules that hold whatever the model says. The rewrite bit of a merged record
      // combines those of its parts, so only its count bound is judged here.
      if (count > 1024 + (merged ? 4 * (track % PART_TRACKS) : 0))
        fail($sformatf("record count over its bound: %s", record_text(data)));
      if (count == 0 && !data[56]) fail($sformatf("empty verified segment sent a record: %s", record_text(data)));
      if (energy > longint'(count) * 16129) fail($sformatf("energy over count x 127^2: %s", record_text(data)));
      if (cross_energy > longint'(count) * 3969) fail($sformatf("cross energy over count x 63^2: %s", record_text(data)));
      if (!merged && energy < 23'h7FFFFF) begin
        expect_rewrite = data[56] || (count > 0 && (energy > longint'(model.cfg_thr_e) * count ||
                                                    cross_energy > longint'(model.cfg_thr_x) * count));
        if (data[58] !== expect_rewrite)
          fail($sformatf("rewrite flag does not follow the thresholds: %s", record_text(data)));
      end else if (data[56] && !data[58]) begin
        fail($sformatf("unverified record without rewrite: %s", record_text(data)));
      end

      accepted_total++;
      accepted_count_sum += count;
      if (energy == 23'h7FFFFF) saturated_records++;
      track_count_sum[track] += count;
      track_records[track]++;
      if (data[56] && count > 0) track_unverified_counted[track]++;
      track_last_record[track] = data;
      track_last_edge[track] = core_edge;
      stream_log[part][stream_count[part] % 256] = {2'b00, data[61:0]};
      stream_count[part]++;
      last_accept_edge = core_edge;
      if (window_on) window_samples += count;
      if (track == follow_track) follow_record(data);
    endtask

    function automatic logic [15:0] frame_head(int hop, int kind, int response, int tag);
      return {4'(hop), 2'(kind), 2'(response), 8'(tag)};
    endfunction

    task automatic ring_queue_frame(logic [15:0] word0, logic [15:0] word1, logic [15:0] word2,
                                    int gap0 = 0, int gap1 = 0);
      tx_word.push_back({2'b11, word0});
      repeat (gap0) tx_word.push_back(18'd0);
      tx_word.push_back({2'b10, word1});
      repeat (gap1) tx_word.push_back(18'd0);
      tx_word.push_back({2'b10, word2});
    endtask

    task automatic ring_flush(output int last_stamp);
      while (tx_word.size() > 0) @(posedge clk_ring);
      last_stamp = tx_sent_stamp;
    endtask

    task automatic wait_ring(int cycles);
      repeat (cycles) @(posedge clk_ring);
    endtask

    task automatic wait_core(int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    task automatic ring_receive(output logic [47:0] frame, output int stamp, output bit answered,
                                input int timeout = RING_TIMEOUT);
      int waited;
      logic [95:0] stamps;
      waited = 0;
      answered = 1'b0;
      frame = '0;
      stamp = 0;
      while (rx_frame.size() == 0 && waited < timeout) begin
        @(posedge clk_ring);
        waited++;
      end
      if (rx_frame.size() > 0) begin
        frame = rx_frame.pop_front();
        stamps = rx_stamps.pop_front();
        stamp = int'(stamps[95:64]);
        answered = 1'b1;
      end
    endtask

    task automatic ring_access(input int kind, input int address, input int data, output int response,
                               output int read_data, output bit answered, output int latency,
                               input int gap0 = 0, input int gap1 = 0);
      int tag;
      int last_stamp;
      int stamp;
      logic [47:0] frame;
      tag = next_tag;
      next_tag = (next_tag + 37) & 8'hFF;
      ring_queue_frame(frame_head(0, kind, 0, tag), 16'(address), 16'(data), gap0, gap1);
      ring_flush(last_stamp);
      ring_receive(frame, stamp, answered);
      response = 0;
      read_data = 0;
      latency = 0;
      if (!answered) return;
      latency = stamp - last_stamp;
      response = int'(frame[41:40]);
      read_data = int'(frame[15:0]);
      if (frame[47:44] != 4'd0 || frame[43:42] != 2'(KIND_RESPONSE) || frame[39:32] != 8'(tag) ||
          frame[31:16] != 16'(address))
        fail($sformatf("response frame %h does not answer tag %0d address %h", frame, tag, address));
    endtask

    function automatic int field_mask(int address);
      case (address)
        STEP: return 16'h0077;
        WIN_LO, WIN_HI: return 16'h0FFF;
        ACQ_LEN, RETRY, LOSS_COUNT: return 16'h000F;
        default: return 16'hFFFF;
      endcase
    endfunction

    function automatic int ring_reset_value(int address);
      case (address)
        STEP: return 16'h0054;
        THR_E, THR_X: return 16'h0190;
        WIN_LO: return 16'h0060;
        WIN_HI: return 16'h0FA0;
        ACQ_LEN: return 16'h0004;
        RETRY: return 16'h0003;
        default: return 0;
      endcase
    endfunction

    task automatic ring_defaults();
      for (int a = 0; a < 16; a++) ring_register[a] = ring_reset_value(a);
      reacq_pending = '0;
      ring_overrun = 1'b0;
    endtask

    function automatic int ring_read_value(int address);
      if (address == REACQ_LO || address == REACQ_HI) return 0;
      if (address == RING_STATUS) return int'(ring_overrun);
      return ring_register[address];
    endfunction

    function automatic int core_decode(int address);
      int offset;
      if (address >= STATUS && address <= LOG_DROP + 3) return 0;
      if (address == REWRITE_COUNT) return 0;
      if (address >= OFFSET && address < OFFSET + TRACKS) return 0;
      if (address >= COEF && address < COEF + 16'h0400) begin
        offset = address & 16'h00FF;
        if ((offset >> 4) >= PART_TRACKS) return 2;
        if ((offset & 15) < IN_TAPS || ((offset & 15) >= 8 && (offset & 15) < 12)) return 0;
        return 2;
      end
      if (address >= LOG && address < LOG + 16'h1000) return 1;
      return 2;
    endfunction

    function automatic int core_value(int address);
      int part;
      int channel;
      int entry;
      if (address == REWRITE_COUNT) return model.rewrite_count & 16'hFFFF;
      if (address == ACQ_LO) return int'(model.acquired[15:0]);
      if (address == ACQ_HI) return int'(model.acquired[31:16]);
      if (address == FAIL_LO) return int'(model.failed[15:0]);
      if (address == FAIL_HI) return int'(model.failed[31:16]);
      if (address >= LOG_WPTR && address < LOG_WPTR + 4) return model.log_written[address - LOG_WPTR] % 256;
      if (address >= LOG_DROP && address < LOG_DROP + 4) return model.log_drop[address - LOG_DROP];
      if (address >= OFFSET && address < OFFSET + TRACKS) return model.delay[address - OFFSET] & 16'h0FFF;
      if (address >= COEF && address < COEF + 16'h0400) begin
        part = (address - COEF) >> 8;
        channel = (address >> 4) & 15;
        entry = address & 15;
        if (entry < IN_TAPS) return model.coef_a[8 * part + channel][entry] & 16'hFFFF;
        return model.coef_b[8 * part + channel][entry - 8] & 16'hFFFF;
      end
      if (address >= LOG) begin
        part = (address - LOG) >> 10;
        entry = ((address - LOG) >> 2) & 255;
        return int'(stream_log[part][entry] >> (16 * (address & 3))) & 16'hFFFF;
      end
      return 0;
    endfunction

    task automatic read_raw(input int address, output int response, output int data, output bit answered);
      int latency;
      bit gated;
      gated = address >= 16'h0100 && address != STATUS && address != GATE_CLOSE && address != REWRITE_COUNT &&
              core_decode(address) != 2;
      if (gated) gated_read_busy = 1'b1;
      ring_access(KIND_READ, address, 0, response, data, answered, latency);
      if (gated) begin
        wait_ring(2);
        gated_read_busy = 1'b0;
      end
    endtask

    task automatic read_expect(int address, int expect_response, int expect_data, string what,
                               bit judge_data = 1'b1);
      int response;
      int data;
      bit answered;
      int latency;
      bit gated;
      gated = address >= 16'h0100 && address != STATUS && address != GATE_CLOSE && address != REWRITE_COUNT &&
              expect_response == 0;
      if (gated) gated_read_busy = 1'b1;
      ring_access(KIND_READ, address, 0, response, data, answered, latency);
      if (gated) begin
        wait_ring(2);
        gated_read_busy = 1'b0;
      end
      if (!answered) fail($sformatf("no response to the read of %s (%h)", what, address));
      else if (response != expect_response)
        fail($sformatf("read of %s (%h) answered %0d, expected %0d", what, address, response, expect_response));
      else if (judge_data && data != expect_data)
        fail($sformatf("read of %s (%h) gave %h, expected %h", what, address, data, expect_data));
      else if (address <= RING_STATUS && response == 0 && latency != 0)
        fail($sformatf("ring-side read of %s answered %0d cycles late", what, latency));
    endtask

    task automatic write_expect(int address, int data, int expect_response, string what);
      int response;
      int read_data;
      bit answered;
      int latency;
      ring_access(KIND_WRITE, address, data, response, read_data, answered, latency);
      if (!answered) fail($sformatf("no response to the write of %s (%h)", what, address));
      else if (response != expect_response)
        fail($sformatf("write of %s (%h) answered %0d, expected %0d", what, address, response, expect_response));
      else if (read_data != 0) fail($sformatf("write response of %s carries data %h", what, read_data));
      else if (address <= RING_STATUS && latency != 0)
        fail($sformatf("ring-side write of %s answered %0d cycles late", what, latency));
    endtask

    task automatic config_write(int address, int data, bit land = 1'b1);
      write_expect(address, data, 0, $sformatf("register %h", address));
      if (address == REACQ_LO) reacq_pending[15:0] |= 16'(data);
      else if (address == REACQ_HI) reacq_pending[31:16] |= 16'(data);
      else if (address == RING_STATUS) begin
        if (data & 1) ring_overrun = 1'b0;
      end else ring_register[address] = data & field_mask(address);
      if (address <= REACQ_HI && land) begin
        wait_ring(SNAPSHOT_WAIT);
        land_snapshot();
      end
    endtask

    task automatic land_snapshot();
      model.land({16'(ring_register[TRACK_EN_HI]), 16'(ring_register[TRACK_EN_LO])},
                 ring_register[STEP] & 7, (ring_register[STEP] >> 4) & 7, ring_register[THR_E],
                 ring_register[THR_X], ring_register[WIN_LO], ring_register[WIN_HI], ring_register[ACQ_LEN],
                 ring_register[FLOOR], ring_register[MARGIN], ring_register[RETRY], ring_register[LOSS_COUNT],
                 reacq_pending);
      reacq_pending = '0;
    endtask

    task automatic check_core_register(int address, string what);
      read_expect(address, 0, core_value(address), what);
    endtask

    task automatic check_status(string what);
      int response;
      int data;
      bit answered;
      bit quiet_before;
      bit busy_before;
      bit [2:0] status_before;
      bit [2:0] status_after;
      quiet_before = gates_quiet();
      busy_before = model.outstanding;
      status_before = {model.search_running(), model.outstanding, model.cfg_valid};
      read_raw(STATUS, response, data, answered);
      status_after = {model.search_running(), model.outstanding, model.cfg_valid};
      if (!answered || response != 0) begin
        fail($sformatf("STATUS read (%s) answered %0d", what, response));
        return;
      end
      if (((data[2:0] ^ status_before) & ~(status_before ^ status_after)) != 0 || data[15:4] != 0)
        fail($sformatf("STATUS (%s) read %h, expected bits 2:0 %b", what, data, status_before));
      if (quiet_before && gates_quiet() && data[3])
        fail($sformatf("STATUS (%s) shows the gates open while idle", what));
      if (busy_before && model.outstanding && !data[3])
        fail($sformatf("STATUS (%s) shows the gates closed during a write", what));
    endtask

    task automatic check_gate_close(string what);
      int response;
      int data;
      bit answered;
      read_raw(GATE_CLOSE, response, data, answered);
      if (!answered || response != 0) fail($sformatf("GATE_CLOSE read (%s) answered %0d", what, response));
      else if (((data - gate_close_low) & 16'hFFFF) > gate_close_high - gate_close_low)
        fail($sformatf("GATE_CLOSE (%s) read %0d, expected %0d to %0d (low 16 bits)", what, data,
                       gate_close_low & 16'hFFFF, gate_close_high & 16'hFFFF));
      else note($sformatf("GATE_CLOSE (%s) %0d, expected %0d to %0d (low 16 bits)", what, data,
                          gate_close_low & 16'hFFFF, gate_close_high & 16'hFFFF));
    endtask

    // The count only rises, so a read in traffic must return one of the values that the model
    // held between the request and the response, modulo 2^16.
    function automatic bit count_between(int value, int low, int high);
      return ((value - low) & 16'hFFFF) <= ((high - low) & 16'hFFFF);
    endfunction

    task automatic read_rewrite_count(output int response, output int data, output bit answered, output int low,
                                      output int high);
      low = model.rewrite_count;
      read_raw(REWRITE_COUNT, response, data, answered);
      high = model.rewrite_count;
    endtask

    task automatic check_rewrite_count(string what);
      int response;
      int data;
      bit answered;
      int low;
      int high;
      read_rewrite_count(response, data, answered, low, high);
      if (!answered || response != 0) fail($sformatf("REWRITE_COUNT read (%s) answered %0d", what, response));
      else if (!count_between(data, low, high))
        fail($sformatf("REWRITE_COUNT (%s) read %0d, the model counted %0d to %0d", what, data, low, high));
    endtask

    // The first clk_core edge after now. Its inputs may already be driven, but those of the
    // edges after it are not.
    function automatic longint next_core_edge();
      return clk_core ? core_edge + 1 : core_edge;
    endfunction

    task automatic freeze();
      read_mode = 0;
      write_mode = 0;
      ready_mode = 1;
      wait_core(8);
      wait_drained(4000);
      wait_core(8);
    endtask

    task automatic wait_drained(int timeout);
      int waited;
      waited = 0;
      while ((model.pending_records() > 0 || grade_valid === 1'b1) && waited < timeout) begin
        wait_core(1);
        waited++;
      end
      if (waited >= timeout) fail($sformatf("%0d records never arrived", model.pending_records()));
    endtask

    task automatic start_write(int length);
      write_left = length;
    endtask

    task automatic wait_write_done();
      while (write_left > 0) wait_core(1);
    endtask

    task automatic align_samples(int low, int high);
      int waited;
      waited = 0;
      while (((samples_now % 128) < low || (samples_now % 128) > high) && waited < 2000) begin
        wait_core(1);
        waited++;
      end
    endtask

    task automatic wait_acquired(bit [31:0] tracks, int timeout);
      int waited;
      waited = 0;
      while ((model.acquired & tracks) != tracks && waited < timeout) begin
        wait_core(16);
        waited += 16;
      end
      if ((model.acquired & tracks) != tracks)
        fail($sformatf("tracks %h not acquired in the model after %0d cycles", tracks & ~model.acquired, timeout));
    endtask

    task automatic check_acquisition_registers();
      check_core_register(ACQ_LO, "ACQ_LO");
      check_core_register(ACQ_HI, "ACQ_HI");
      check_core_register(FAIL_LO, "FAIL_LO");
      check_core_register(FAIL_HI, "FAIL_HI");
    endtask

    task automatic check_offsets(bit [31:0] tracks, bit against_tape);
      int response;
      int data;
      bit answered;
      for (int t = 0; t < TRACKS; t++) begin
        if (tracks[t]) begin
          read_raw(OFFSET + t, response, data, answered);
          if (!answered || response != 0) fail($sformatf("OFFSET %0d read answered %0d", t, response));
          else if (data != core_value(OFFSET + t))
            fail($sformatf("OFFSET %0d read %0d, the model holds %0d", t, data, core_value(OFFSET + t)));
          else if (against_tape && model.acquired[t] && data != true_delay[t])
            fail($sformatf("OFFSET %0d read %0d, the tape delay is %0d", t, data, true_delay[t]));
        end
      end
    endtask

    task automatic check_coefficients(int track);
      int part;
      int channel;
      part = track / PART_TRACKS;
      channel = track % PART_TRACKS;
      for (int j = 0; j < IN_TAPS; j++)
        check_core_register(COEF + 16'h100 * part + 16'h10 * channel + j, $sformatf("COEF %0d a[%0d]", track, j));
      for (int m = 0; m < 4; m++)
        check_core_register(COEF + 16'h100 * part + 16'h10 * channel + 8 + m, $sformatf("COEF %0d b[%0d]", track, m));
    endtask

    task automatic check_logs(int entries);
      for (int p = 0; p < PARTS; p++) begin
        check_core_register(LOG_WPTR + p, $sformatf("LOG_WPTR %0d", p));
        check_core_register(LOG_DROP + p, $sformatf("LOG_DROP %0d", p));
        if (model.log_written[p] != stream_count[p] && model.log_drop[p] == 0)
          fail($sformatf("partition %0d wrote %0d records, the stream carried %0d", p, model.log_written[p],
                         stream_count[p]));
        for (int n = 1; n <= entries && n <= stream_count[p]; n++) begin
          int entry;
          entry = (stream_count[p] - n) % 256;
          for (int w = 0; w < 4; w++)
            check_core_register(LOG + 16'h400 * p + 4 * entry + w, $sformatf("LOG %0d entry %0d word %0d", p, entry, w));
        end
      end
    endtask

    // log entries read back against the model's log, whether or not they have been sent
    task automatic check_log_word(int part, int entry, int word, string what);
      int response;
      int data;
      bit answered;
      logic [63:0] expected;
      expected = model.log_entry[part][entry % 256];
      read_raw(LOG + 16'h400 * part + 4 * (entry % 256) + word, response, data, answered);
      if (!answered || response != 0)
        fail($sformatf("LOG %0d entry %0d word %0d (%s) answered %0d", part, entry % 256, word, what, response));
      else if (data != int'(expected[16 * word +: 16]))
        fail($sformatf("LOG %0d entry %0d word %0d (%s) read %h, the model holds %h", part, entry % 256, word, what,
                       data, expected[16 * word +: 16]));
    endtask

    task automatic check_log_entry(int part, int entry, string what);
      for (int w = 0; w < 4; w++) check_log_word(part, entry, w, what);
    endtask

    task automatic wait_first_snapshot();
      int response;
      int data;
      bit answered;
      for (int n = 0; n < 40; n++) begin
        read_raw(STATUS, response, data, answered);
        if (answered && response == 0 && data[0]) begin
          land_snapshot();
          return;
        end
        wait_ring(4);
      end
      fail("the first snapshot never landed");
    endtask

    // Both resets from the start. At the minimum length they are released together, and
    // otherwise the ring side leaves reset one clk_ring cycle ahead.
    task automatic power_up(bit minimum);
      core_reset_request = 1'b1;
      ring_reset_request = 1'b1;
      wait_ring(minimum ? RESET_RING_CYCLES : RESET_RING_CYCLES + 4);
      ring_reset_request = 1'b0;
      if (!minimum) wait_ring(1);
      core_reset_request = 1'b0;
      wait_core(4);
      wait_first_snapshot();
    endtask

    task automatic configure(bit [31:0] tracks, int window_low, int window_high, int floor_value = 64,
                             int margin = 32, int retry = 3, int acq_len = 1, int loss = 0,
                             int thr_e = 400, int thr_x = 400, int step = 16'h0054);
      config_write(STEP, step);
      config_write(THR_E, thr_e);
      config_write(THR_X, thr_x);
      config_write(WIN_LO, window_low);
      config_write(WIN_HI, window_high);
      config_write(ACQ_LEN, acq_len);
      config_write(FLOOR, floor_value);
      config_write(MARGIN, margin);
      config_write(RETRY, retry);
      config_write(LOSS_COUNT, loss);
      config_write(TRACK_EN_LO, tracks[15:0]);
      config_write(TRACK_EN_HI, tracks[31:16]);
    endtask

    `include "rwv_tb_runs.svh"

    task automatic finish_run();
      ready_mode = 1;
      wait_drained(6000);
      for (int p = 0; p < PARTS; p++) begin
        if (model.expect_record[p].size() > 0)
          fail($sformatf("partition %0d: %0d expected records never arrived, first %s", p,
                         model.expect_record[p].size(), record_text(model.expect_record[p][0])));
      end
      check_rewrite_count("at the end of the run");
      $display("records %0d, samples in records %0d, saturated energies %0d, merged in a channel %0d, edges %0d",
               accepted_total, accepted_count_sum, saturated_records, model.merges, core_edge);
      $display("records flagged for rewrite %0d", model.rewrite_count);
      $display("untested searches repeated %0d, ended %0d", model.untested_repeats, model.untested_ends);
      finishing = 1'b1;
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

  endclass

  initial begin
    tb = new;
    core_edge = 0;
    ring_cycle = 0;
    errors = 0;
    finishing = 1'b0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    rd_sample = '0;
    rd_valid = 1'b0;
    wr_bit = '0;
    wr_valid = 1'b0;
    wr_gate = 1'b0;
    grade_ready = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    core_reset_request = 1'b0;
    ring_reset_request = 1'b0;
    ready_edge = -1;
    gate_edge = -1;
    block_high = 0;
    block_low = 0;
    block_position = 0;
    read_mode = 0;
    read_percent = 100;
    write_mode = 0;
    write_percent = 100;
    ready_mode = 1;
    ready_percent = 100;
    write_left = 0;
    echo_tape = 1'b0;
    rest_in_decision = 1'b0;
    samples_now = 0;
    release_edges = 0;
    core_active = 1'b0;
    core_reset_acted = 1'b0;
    hold_pending = 1'b0;
    hold_data = '0;
    for (int a = 0; a < 8; a++) bits_after[a] = 0;
    for (int a = 0; a < 64; a++) sample_log[a] = 0;
    accepted_total = 0;
    accepted_count_sum = 0;
    saturated_records = 0;
    for (int t = 0; t < TRACKS; t++) begin
      track_count_sum[t] = 0;
      track_records[t] = 0;
      track_unverified_counted[t] = 0;
      track_last_record[t] = '0;
      track_last_edge[t] = 0;
    end
    for (int p = 0; p < PARTS; p++) begin
      stream_count[p] = 0;
      for (int e = 0; e < 256; e++) stream_log[p][e] = '0;
    end
    last_accept_edge = 0;
    retire_edge = 0;
    retire_samples = 0;
    written_mask = '0;
    follow_track = -1;
    follow_written = 0;
    follow_flush_index = -1;
    follow_flush_edge = -1;
    follow_verified = 0;
    follow_unverified = 0;
    window_on = 1'b0;
    window_samples = 0;
    window_edges = 0;
    last_busy_edge = 0;
    close_pending = 1'b0;
    gate_close_low = 0;
    gate_close_high = 0;
    gated_read_busy = 1'b0;
    ring_release_edges = 0;
    ring_reset_acted = 1'b0;
    ring_active = 1'b0;
    tx_sent_stamp = 0;
    rx_words = 0;
    allow_cut_output = 1'b0;
    previous_bit_written = 1'b0;
    last_written_index = 0;
    next_tag = 5;
    tb.ring_defaults();

    if (!$value$plusargs("ring_trace=%d", ring_trace_from)) ring_trace_from = 0;
    if (!$value$plusargs("edges=%d", cycle_limit_override)) cycle_limit_override = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    core_high_ps = int'(period_ns * 500.0);
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    stimulus_state = 64'h9E3779B97F4A7C15 ^ (64'(seed + 1) * 64'hD1B54A32D192ED03);
    program_state = 64'hC2B2AE3D27D4EB4F ^ (64'(seed + 1) * 64'h165667B19E3779F9);
    ring_state = 64'h94D049BB133111EB ^ (64'(seed + 1) * 64'hBF58476D1CE4E5B9);
    void'(tb.next_random(stimulus_state));
    void'(tb.next_random(program_state));
    for (int t = 0; t < TRACKS; t++) begin
      for (int w = 0; w < 65536 / 64; w++) tape[t][64 * w +: 64] = tb.next_random(program_state);
    end
    tb.tape_defaults(163, 26);
    cycle_limit = 200000;
    $display("run %s seed %0d clk_core %0.3f ns", test_name, seed, period_ns);

    // Both resets fall once in the first half period of clk_core, with scan_mode high so that they
    // pass straight through the synchronizers. An RTL flop clears only on a falling edge of its
    // reset, and a random start state can hold a synchronizer's output low from time 0.
    #(period_ns / 8.0 * 1ns);
    core_reset_request = 1'b1;
    ring_reset_request = 1'b1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(period_ns / 8.0 * 1ns);
    scan_mode = 1'b0;

    tb.power_up(test_name == "reset_both");
    case (test_name)
      "workload": tb.run_workload();
      "gaps": tb.run_gaps();
      "writes": tb.run_writes();
      "stall": tb.run_stall();
      "ring": tb.run_ring();
      "reset_core": tb.run_reset_core();
      "reset_ring": tb.run_reset_ring();
      "reset_both": tb.run_reset_both();
      "acquire": tb.run_acquire();
      "logfull": tb.run_logfull();
      "edges": tb.run_edges();
      "random": tb.run_random();
      default: tb.fail($sformatf("unknown test %s", test_name));
    endcase
    tb.finish_run();
  end

  // watchdog
  always @(posedge clk_core) begin
    if (core_edge > (cycle_limit_override > 0 ? cycle_limit_override : cycle_limit) && !finishing) begin
      $display("BENCH FAIL watchdog: %0d clk_core edges", core_edge);
      $finish;
    end
  end

endmodule
