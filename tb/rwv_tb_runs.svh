  // Runs of the testbench, included in rwv_tb

    // ------------------------------------------------------------------
    // workload: every track acquired and both streams high every cycle

    task automatic run_workload();
      bit [31:0] tracks;
      real figure;
      int response;
      int data;
      bit answered;
      int burst_start [TRACKS];
      int burst_end [TRACKS];
      int burst_from;
      int waited;
      bit [31:0] seen;
      longint reads_end;
      int reads;
      int gap_left;
      tracks = '1;
      cycle_limit = 40000;
      configure(tracks, 160, 191, 64, 32, 3, 1, 2);
      read_mode = 1;
      write_mode = 1;
      ready_mode = 1;

      // the read channel shows old data before the write starts
      wait_core(200);
      if (accepted_total != 0 || model.pending_records() != 0) fail("records before any write");
      align_samples(20, 90);
      start_write(60000);

      // Each track reads full-scale noise for up to 100 samples right after its acquisition,
      // ending before its next segment boundary, so its first record is a miss. With
      // LOSS_COUNT at 2 a single miss clears no track.
      //
      // A read channel gap of 5 cycles after track 8 is found moves the delay write of track 9 to the
      // cycle where their bank works out the next read word of track 8. That word must still be read,
      // as the write index runs on there.
      seen = '0;
      waited = 0;
      gap_left = 0;
      while ((model.acquired & tracks) != tracks && waited < 20000) begin
        for (int t = 0; t < TRACKS; t++) begin
          if (model.acquired[t] && !seen[t]) begin
            seen[t] = 1'b1;
            burst_start[t] = samples_now + 8;
            burst_end[t] = samples_now + 1 + ((32 * model.track_slot(t) - samples_now - 1) & 1023);
            if (burst_end[t] > burst_start[t] + 100) burst_end[t] = burst_start[t] + 100;
            if (t == 8) gap_left = 5;
          end
          garbage[t] = seen[t] && samples_now >= burst_start[t] && samples_now < burst_end[t];
        end
        read_mode = gap_left > 0 ? 0 : 1;
        if (gap_left > 0) gap_left--;
        wait_core(1);
        waited++;
      end
      wait_acquired(tracks, 16);
      wait_core(120);
      for (int t = 0; t < TRACKS; t++) garbage[t] = 1'b0;

      // steady state once every track has closed a full segment since its acquisition
      wait_core(2100);
      window_samples = 0;
      window_edges = 0;
      window_on = 1'b1;
      wait_core(2048);
      window_on = 1'b0;
      figure = real'(window_samples) / real'(window_edges);
      $display("FIGURE samples_per_cycle %0.2f", figure);
      if (window_samples != 32 * longint'(window_edges))
        fail($sformatf("%0d samples entered records in %0d steady cycles, expected 32 per cycle", window_samples,
                       window_edges));

      // Each track reads full-scale noise again for 100 samples just after its next segment
      // boundary, so exactly one of its records has a residual excess.
      burst_from = samples_now;
      for (int t = 0; t < TRACKS; t++)
        burst_start[t] = burst_from + 8 + ((32 * model.track_slot(t) - burst_from) & 1023);
      while (samples_now < burst_from + 1200) begin
        for (int t = 0; t < TRACKS; t++)
          garbage[t] = samples_now >= burst_start[t] && samples_now < burst_start[t] + 100;
        wait_core(1);
      end
      for (int t = 0; t < TRACKS; t++) garbage[t] = 1'b0;

      // REWRITE_COUNT reads while the misses are accepted on the grading stream
      reads_end = core_edge + 1100;
      reads = 0;
      while (core_edge < reads_end - 100) begin
        check_rewrite_count("in the workload");
        reads++;
      end
      wait_core(int'(reads_end - core_edge));
      note($sformatf("%0d REWRITE_COUNT reads in traffic, %0d flagged records", reads, model.rewrite_count));
      if (model.acquired != tracks) fail($sformatf("single misses cleared tracks %h", tracks & ~model.acquired));

      // end of the write and its last records
      write_left = 0;
      wait_core(400);
      freeze();
      check_status("after the write");
      check_rewrite_count("after the write");

      // With every track acquired the retirement is the last thing the gates wait for, and
      // the closing index is read as in the stall run.
      read_mode = 1;
      write_mode = 1;
      while (model.range_count > 0) wait_core(16);
      wait_core(40);
      read_raw(GATE_CLOSE, response, data, answered);
      if (!answered || response != 0) fail("GATE_CLOSE read failed");
      else if (data < (retire_samples & 16'hFFFF) || data > (retire_samples & 16'hFFFF) + 1)
        fail($sformatf("GATE_CLOSE %0d, the last range retired at sample index %0d", data, retire_samples));
      else note($sformatf("gates closed at sample index %0d, the range retired at %0d", data, retire_samples));
      freeze();
      check_acquisition_registers();
      check_offsets(tracks, 1'b1);
      check_coefficients(0);
      check_coefficients(13);
      check_coefficients(31);
      check_logs(2);
      check_rewrite_count("at the end of the workload");
      if (model.rewrite_count < 2 * TRACKS)
        fail($sformatf("%0d records flagged for rewrite in the workload, expected at least %0d", model.rewrite_count,
                       2 * TRACKS));
      $display("FIGURE cycles %0d", core_edge);
    endtask

    // ------------------------------------------------------------------
    // gaps: random rd_valid and wr_valid gaps, so predictions use fresher coefficients

    task automatic run_gaps();
      bit [31:0] tracks;
      tracks = 32'h0000_FFC0;
      cycle_limit = 40000;

      // Small steps leave coefficients off the 16-step grid, so the prediction's rounding
      // shows. The cross-track limit of 2,064 per sample is never reached.
      configure(tracks, 160, 191, 64, 32, 3, 1, 0, 400, 16'h0810, 16'h0032);

      // The sample stream starts 600 cycles before the bit stream, so the sample index
      // runs ahead of the write index. The delays still count against the write index.
      read_mode = 2;
      read_percent = 70;
      write_mode = 0;
      wait_core(600);
      write_mode = 2;
      write_percent = 80;
      ready_mode = 2;
      ready_percent = 60;
      wait_core(150);
      align_samples(20, 90);
      start_write(7000);

      // long gaps of each stream inside the write
      for (int n = 0; n < 6; n++) begin
        wait_core(pick(300, 900));
        read_mode = 0;
        wait_core(40);
        read_mode = 2;
        wait_core(pick(100, 400));
        write_mode = 0;
        wait_core(pick(10, 30));
        write_mode = 2;
      end
      wait_acquired(tracks, 14000);
      wait_write_done();
      wait_core(300);
      freeze();
      check_acquisition_registers();
      check_offsets(tracks, 1'b1);
      check_coefficients(6);
      check_coefficients(7);
      check_coefficients(8);
      check_coefficients(15);
      check_logs(2);

      // a second write in the same gapped streams
      read_mode = 2;
      write_mode = 2;
      ready_mode = 2;
      align_samples(20, 90);
      start_write(1500);
      wait_write_done();
      wait_core(400);
      freeze();
      check_coefficients(9);
      check_coefficients(12);
      check_logs(1);
    endtask

    // ------------------------------------------------------------------
    // writes: a write after old data, back-to-back and overlapping writes of odd
    // lengths with equal delays, a fifth write inside 4,096 bits, and searches
    // after the last write that find no written bit in their window

    task automatic run_writes();
      bit [31:0] tracks;
      int lengths [5];
      int gaps [5];
      int expected;
      int first_write;
      int untested;
      int ended;
      int searches;
      int turns;
      bit applying;
      tracks = '1;
      cycle_limit = 80000;
      for (int t = 0; t < TRACKS; t++) true_delay[t] = 170;

      // A cross-track limit of 544 per sample lies far above the crosstalk's energy, so only
      // residual excess flags a segment. Track 0 reads back with heavy noise, so every record
      // of it is a miss, and with LOSS_COUNT at 0 the count of misses stops at 15 without a clear.
      // An ACQ_LEN of 0 steps as 1 does. Steps of 2 and 4 carry through every coefficient bit.
      noise_level[0] = 45;
      configure(tracks, 145, 176, 16, 16, 3, 0, 0, 400, 16'h0220, 16'h0021);
      read_mode = 1;
      write_mode = 1;
      ready_mode = 2;
      ready_percent = 80;

      // The read channel shows other data before the first write. The formatter rests
      // while each decision is pending, so every track's first qualified bits are read
      // before its write index has moved on.
      wait_core(400);
      if (accepted_total != 0 || model.pending_records() != 0) fail("records before any write");
      align_samples(20, 90);
      rest_in_decision = 1'b1;
      start_write(40000);
      wait_acquired(tracks, 24000);
      rest_in_decision = 1'b0;
      wait_core(1200);
      while (track_records[0] < 17) wait_core(64);
      if (model.miss_count[0] != 15 || !model.acquired[0])
        fail($sformatf("track 0 has %0d consecutive misses and acquired %0d, expected 15 and acquired",
                       model.miss_count[0], model.acquired[0]));
      write_left = 0;
      wait_core(220);
      wait_drained(2000);
      for (int t = 0; t < TRACKS; t++) track_count_sum[t] = 0;
      wait_core(30);

      // The first three overlap in the read head, the last two find four ranges held.
      // The last gap is longer than the delay, so its first bits enter the windows
      // before the range is extended over them.
      lengths = '{101, 55, 1031, 333, 77};
      gaps = '{30, 25, 150, 200, 0};
      first_write = write_first.size();
      for (int w = 0; w < 5; w++) begin
        start_write(lengths[w]);
        wait_write_done();
        wait_core(gaps[w]);
        if (w == 1 && model.range_count < 3) fail("three writes are not held at once");
      end
      if (model.range_count != 4) fail($sformatf("%0d ranges held after the sixth write, expected 4", model.range_count));

      // The tape beyond the last write is erased and reads back as a run of ones, which the
      // formatter repeats while the gate is low.
      for (int t = 0; t < TRACKS; t++) begin
        for (int n = 0; n < 8192; n++) tape[t][(bits_after[0] + n) & 16'hFFFF] = 1'b1;
      end
      echo_tape = 1'b1;
      wait_core(400);
      wait_drained(2000);

      // Every written bit and every merged gap bit entered exactly one record, except the
      // gap bits that entered a window before the extension, all but the last d - 3.
      expected = lengths[0] + lengths[1] + (write_last[first_write + 3] - write_first[first_write + 2] + 1) +
                 (170 - 3) + lengths[4];
      for (int t = 0; t < TRACKS; t++) begin
        if (track_count_sum[t] != expected)
          fail($sformatf("track %0d counted %0d samples over the four writes, expected %0d", t, track_count_sum[t],
                         expected));
      end
      freeze();
      check_acquisition_registers();
      check_offsets(tracks, 1'b1);
      check_coefficients(8);
      check_coefficients(12);
      check_coefficients(15);
      check_coefficients(18);
      check_logs(10);

      // Firmware clears every track while the ranges are still held. Each open segment is
      // then unverified, so every retirement closes it before the next boundary. The searches
      // see only bits that were never written, so every sample of such a search misses, adds to
      // no sum, and leaves its one step without a clear sample in all four runs. The search is
      // untested and counts as a try. A track's turn
      // ends after RETRY + 1 = 4 searches with neither bit set, and the next track is searched,
      // until the queue empties and the search running then ends at its decision. A search of
      // four runs, 288 samples apart, takes about 1,300 samples, so wr_valid is high at about half
      // the edges, which holds the ranges for more than one turn.
      if (model.range_count != 4) fail("the ranges retired before the searches after the writes");
      untested = model.untested_repeats + model.untested_ends;
      ended = model.untested_ends;
      config_write(REACQ_LO, 16'hFFFF);
      config_write(REACQ_HI, 16'hFFFF);
      check_acquisition_registers();
      read_mode = 1;
      write_mode = 2;
      write_percent = 50;
      applying = 1'b0;
      while (model.range_count > 0 || model.search_running()) begin
        wait_core(1);
        if (model.search_phase == model.SEARCH_APPLY && !applying)
          expect_four_missed_runs(128, "a search after the writes");
        applying = model.search_phase == model.SEARCH_APPLY;
      end
      searches = model.untested_repeats + model.untested_ends - untested;
      turns = model.untested_ends - ended;
      note($sformatf("after the writes acquired %h failed %h, %0d untested searches in %0d turns", model.acquired,
                     model.failed, searches, turns));
      if (turns < 2 || searches <= 4 * (turns - 1) || searches > 4 * turns)
        fail($sformatf("%0d untested searches in %0d turns after the last write, expected turns of 4 searches and a last of 1 to 4",
                       searches, turns));
      if ((model.acquired & tracks) != 0 || (model.failed & tracks) != 0)
        fail("a search after the last write acquired its track or set its fail bit");
      wait_core(100);
      freeze();
      check_status("after the searches");
      check_gate_close("after the searches");
      check_acquisition_registers();
      check_offsets(tracks, 1'b0);
      for (int t = 0; t < TRACKS; t++) check_coefficients(t);
      check_logs(4);

      // Track 0 alone is searched over the one delay 170, with RETRY 0
      cycle_limit = core_edge + 50000;
      config_write(TRACK_EN_HI, 0);
      config_write(TRACK_EN_LO, 1);
      config_write(WIN_LO, 170);
      config_write(WIN_HI, 170);
      config_write(ACQ_LEN, 1);
      config_write(FLOOR, 0);
      config_write(MARGIN, 0);
      config_write(RETRY, 0);
      for (int n = 0; n < 4; n++) search_past_end(32);
      check_logs(4);

      // Track 0 alone over the delays 170 to 179
      cycle_limit = core_edge + 45000;
      config_write(WIN_HI, 179);
      for (int n = 0; n < 4; n++) search_into_gap();
      check_logs(4);
    endtask

    // Three writes, and wr_valid stops once the delays 170 to 178 read the first nine bits of
    // the newest one. Delay 179 then reads the last of the 27 bits between the middle and the
    // newest write, which were never written, and delay 170 reads the bit 36 places past the
    // end of the middle write, whose range is still held. That one candidate is out of range at
    // every sample, so every sample misses, the one step misses in all four runs and each search
    // is untested. With RETRY 0 it ends at its decision, 1,248 to 1,375 samples after its start
    // (runs of a missed step are 288 samples apart), and the next search takes track 0 again, until
    // the ranges retire. Two such searches end within 2,800 samples. A
    // correlator that judged the end of the middle range only modulo 32 would take delay 179
    // as in range and decide the search. Each call opens three ranges, so four calls hold the
    // middle write in each of the queue's four places.
    task automatic search_into_gap();
      int middle_last;
      int newest_first;
      int repeats;
      int ends;
      read_mode = 0;
      write_mode = 1;
      start_write(8);
      wait_write_done();
      wait_core(40);
      start_write(16);
      wait_write_done();
      middle_last = last_written_index;
      while (bits_after[0] < middle_last + 28) wait_core(1);
      start_write(16);
      wait_write_done();
      newest_first = write_first[$];
      if (newest_first - middle_last != 28 || model.range_count != 3)
        fail($sformatf("the newest write starts %0d places after the middle one with %0d ranges held, expected 28 and 3",
                       newest_first - middle_last, model.range_count));
      while (bits_after[0] < newest_first + 170 + 8) wait_core(1);
      write_mode = 0;
      wait_core(4);
      if (bits_after[0] - 170 - 8 != newest_first)
        fail($sformatf("delay 178 reads %0d places past the first bit of the newest write", bits_after[0] - 178 - newest_first));
      repeats = model.untested_repeats;
      ends = model.untested_ends;
      read_mode = 1;
      wait_core(2800);
      if (model.acquired[0] || model.failed[0] || model.untested_ends - ends < 2 || model.untested_repeats != repeats)
        fail($sformatf("the searches into the gap between two writes: %0d ended and %0d repeated untested, expected 2 or more and none",
                       model.untested_ends - ends, model.untested_repeats - repeats));
      expect_four_missed_runs(128, "search into the gap between two writes");
      freeze();
      check_status("search into the gap between two writes");
      check_acquisition_registers();

      // the ranges retire and the last search ends untested, which closes the gates
      read_mode = 1;
      write_mode = 1;
      while (model.range_count > 0 || model.outstanding || model.search_running()) wait_core(16);
      freeze();
      check_gate_close("after the search into the gap between two writes");
      check_acquisition_registers();
    endtask

    // A short write ends, and wr_valid stops once the bit at delay 170 lies the given number of
    // places past its last bit. Every sample of the search then reads that one bit, which is out
    // of range although the write's range is still held, so every sample misses, the one step
    // misses in all four runs and the search is untested. With RETRY 0 it ends at its decision, at
    // most 1,375 samples after its start, and the next search takes track 0 again, until the range
    // retires. At 32 places the range
    // ends a whole step of 32 delays before the
    // bit. Four such writes, each after the last one retired, hold the range in each of the
    // queue's four places.
    task automatic search_past_end(int beyond);
      int last;
      int repeats;
      int ends;
      read_mode = 0;
      write_mode = 1;
      start_write(100);
      wait_write_done();
      last = last_written_index;
      while (bits_after[0] < last + 170 + beyond) wait_core(1);
      write_mode = 0;
      wait_core(4);
      if (bits_after[0] - 170 - last != beyond)
        fail($sformatf("the searched bit lies %0d places past the write, not %0d", bits_after[0] - 170 - last, beyond));
      repeats = model.untested_repeats;
      ends = model.untested_ends;
      read_mode = 1;
      wait_core(2800);
      if (model.acquired[0] || model.failed[0] || model.untested_ends - ends < 2 || model.untested_repeats != repeats)
        fail($sformatf("the searches %0d places past the write: %0d ended and %0d repeated untested, expected 2 or more and none",
                       beyond, model.untested_ends - ends, model.untested_repeats - repeats));
      expect_four_missed_runs(128, $sformatf("search %0d places past the write", beyond));
      freeze();
      check_status($sformatf("search %0d places past the write", beyond));
      check_acquisition_registers();

      // the range retires and the last search ends untested, which closes the gates
      read_mode = 1;
      write_mode = 1;
      while (model.range_count > 0 || model.outstanding || model.search_running()) wait_core(16);
      freeze();
      check_gate_close($sformatf("after the search %0d places past the write", beyond));
      check_acquisition_registers();
    endtask

    // The last decided search had one step, which missed every sample of all four runs.
    task automatic expect_four_missed_runs(int samples, string what);
      bit bad;
      bad = model.apply_tested || model.decided_misses.size() != 4;
      for (int n = 0; n < model.decided_misses.size(); n++) begin
        if (model.decided_misses[n] != samples || model.decided_clears[n] != 0 || model.decided_steps[n] != 0)
          bad = 1'b1;
      end
      if (bad) fail($sformatf("%s: the last search decided with runs %s, tested %0d, expected four runs of step 0 missing %0d",
                              what, misses_text(), model.apply_tested, samples));
    endtask

    // ------------------------------------------------------------------
    // stall: grade_ready low across the end of a write and past its retirement

    task automatic run_stall();
      bit [31:0] tracks;
      int accept_samples;
      int response;
      int data;
      bit answered;
      tracks = 32'h00FF_0000;
      cycle_limit = 30000;

      // Track 20 reads back 24 times its bit alone, so its sum at the tape delay over a step
      // of 128 samples is exactly 16 x FLOOR, and it is acquired only if no sample of the
      // second step is lost. The cross-track limit of 272 per sample lies above the
      // crosstalk's energy.
      clean_level[20] = 24;
      configure(tracks, 128, 191, 192, 32, 3, 1, 0, 400, 16'h0110);
      read_mode = 1;
      write_mode = 1;
      ready_mode = 2;
      ready_percent = 40;
      wait_core(100);
      align_samples(20, 90);
      start_write(7000);
      wait_acquired(tracks, 8000);
      while (write_left > 150) wait_core(1);
      ready_mode = 0;
      wait_write_done();

      // the range retires while the final records still wait in the logs
      while (model.range_count > 0) wait_core(16);
      wait_core(100);
      if (model.pending_records() < 8) fail("the stall holds fewer than the eight final records");
      check_status("stalled after the write");
      check_gate_close("stalled after the write");
      if (grade_valid !== 1'b1) fail("no record offered while grade_ready is low");
      check_core_register(REWRITE_COUNT, "REWRITE_COUNT stalled after the write");
      read_raw(STATUS, response, data, answered);
      if (answered && !data[3]) fail("gates closed while records wait for the grading stream");

      // Release: the gates close two edges after the last record is accepted. The closing
      // index may count the sample at the edge after the acceptance or not, since "the
      // sample index at the closing edge" allows both.
      ready_mode = 1;
      wait_drained(2000);
      accept_samples = sample_log[last_accept_edge % 64];
      wait_core(60);
      read_raw(GATE_CLOSE, response, data, answered);
      if (!answered || response != 0) fail("GATE_CLOSE read failed");
      else if (data < accept_samples || data > accept_samples + 1)
        fail($sformatf("GATE_CLOSE %0d, the last record was accepted at sample index %0d", data, accept_samples));
      else note($sformatf("gates closed at sample index %0d, last record accepted at %0d", data, accept_samples));
      freeze();
      check_core_register(REWRITE_COUNT, "REWRITE_COUNT after the stall");
      note($sformatf("%0d of %0d accepted records flagged for rewrite", model.rewrite_count, accepted_total));
      check_acquisition_registers();
      check_coefficients(16);
      check_coefficients(23);
      check_logs(10);
      stall_rewrite_count();
    endtask

    // a REWRITE_COUNT read whose response frame has arrived
    task automatic check_count_frame(logic [47:0] frame, int tag, bit answered, string what);
      if (!answered) fail($sformatf("no response to the REWRITE_COUNT read (%s)", what));
      else if (frame[47:16] !== {frame_head(0, KIND_RESPONSE, RESP_OKAY, tag), 16'(REWRITE_COUNT)})
        fail($sformatf("REWRITE_COUNT read (%s) answered %h", what, frame));
    endtask

    // REWRITE_COUNT against a stalled grading stream: reads while a flagged record is offered with
    // grade_ready low, and a single acceptance at each clk_core cycle of a read's crossing
    task automatic stall_rewrite_count();
      int response;
      int data;
      bit answered;
      int low;
      int high;
      int last_stamp;
      int stamp;
      logic [47:0] frame;
      longint sent_edge;
      int latency;
      int count_before;
      int shown;
      int hidden;
      int last_shown;
      int first_hidden;
      int status_offset;
      cycle_limit = core_edge + 40000;

      // STATUS, answered in the decode cycle like REWRITE_COUNT, sets the reference. With no range
      // held and wr_valid low, wr_gate high at a single edge makes the queue outstanding after that
      // edge alone, so bit 1 shows only in the read whose decode edge follows it.
      if (model.range_count != 0 || model.outstanding) fail("a range is held before the STATUS reads");
      read_mode = 0;
      write_mode = 0;
      ring_queue_frame(frame_head(0, KIND_READ, 0, 102), STATUS, 16'h0000);
      ring_flush(last_stamp);
      sent_edge = core_edge;
      ring_receive(frame, stamp, answered);
      latency = int'(core_edge - sent_edge);
      status_offset = -1;
      for (int offset = 0; offset <= latency; offset++) begin
        ring_queue_frame(frame_head(0, KIND_READ, 0, 103), STATUS, 16'h0000);
        ring_flush(last_stamp);
        gate_edge = next_core_edge() + 1 + offset;
        ring_receive(frame, stamp, answered);
        while (core_edge <= gate_edge + 2) wait_core(1);
        if (!answered || frame[47:16] !== {frame_head(0, KIND_RESPONSE, RESP_OKAY, 103), 16'(STATUS)} ||
            frame[2] || !frame[0])
          fail($sformatf("STATUS read with wr_gate high %0d edges after the request answered %h", offset, frame));
        else if (frame[1] && status_offset >= 0)
          fail($sformatf("STATUS showed wr_gate high at %0d and at %0d edges after the request", status_offset,
                         offset));
        else if (frame[1]) status_offset = offset;
      end
      if (status_offset < 0) fail($sformatf("no STATUS read showed wr_gate high 0 to %0d edges after it", latency));

      // Every track is enabled and none can clear the floor, so every segment is unverified and
      // flagged. The records queue in the logs while grade_ready is low, and the streams then rest.
      configure('1, 160, 191, 16'hFFFF, 0, 0, 1, 0, 0);
      read_mode = 1;
      write_mode = 1;
      ready_mode = 0;
      align_samples(20, 90);
      start_write(20000);
      wait_core(3000);
      read_mode = 0;
      write_mode = 0;
      wait_core(40);
      if (model.pending_records() < 80)
        fail($sformatf("%0d records wait for the grading stream, expected 80 or more", model.pending_records()));

      // grade_ready low: the count stands still while a flagged record is offered
      count_before = model.rewrite_count;
      for (int n = 0; n < 3; n++) begin
        if (grade_valid !== 1'b1 || grade_data[58] !== 1'b1) fail("no flagged record offered while grade_ready is low");
        read_rewrite_count(response, data, answered, low, high);
        if (!answered || response != 0 || data != count_before || high != count_before)
          fail($sformatf("REWRITE_COUNT read %0d (answer %0d) with grade_ready low, the model holds %0d", data,
                         response, count_before));
      end

      // clk_core edges from a read's last request word to its response
      ring_queue_frame(frame_head(0, KIND_READ, 0, 100), REWRITE_COUNT, 16'h0000);
      ring_flush(last_stamp);
      sent_edge = core_edge;
      ring_receive(frame, stamp, answered);
      check_count_frame(frame, 100, answered, "timed");
      latency = int'(core_edge - sent_edge);

      // One flagged record is accepted at the offset-th edge after the last request word. Each
      // read returns the count before or after it, depending on whether it was accepted before the
      // decode edge, and the next read returns the count after it.
      shown = 0;
      hidden = 0;
      last_shown = -1;
      first_hidden = -1;
      for (int offset = 0; offset <= latency; offset++) begin
        count_before = model.rewrite_count;
        if (grade_valid !== 1'b1 || grade_data[58] !== 1'b1) begin
          fail("no flagged record offered for the acceptance in a read");
          break;
        end
        ring_queue_frame(frame_head(0, KIND_READ, 0, 101), REWRITE_COUNT, 16'h0000);
        ring_flush(last_stamp);
        ready_edge = next_core_edge() + 1 + offset;
        ring_receive(frame, stamp, answered);
        check_count_frame(frame, 101, answered, $sformatf("acceptance %0d edges after the request", offset));
        while (core_edge <= ready_edge) wait_core(1);
        if (model.rewrite_count != ((count_before + 1) & 16'hFFFF))
          fail($sformatf("no flagged record accepted at edge %0d", ready_edge));
        data = int'(frame[15:0]);
        if (data == ((count_before + 1) & 16'hFFFF)) begin
          shown++;
          last_shown = offset;
        end else if (data == count_before) begin
          hidden++;
          if (first_hidden < 0) first_hidden = offset;
        end else fail($sformatf("REWRITE_COUNT read %0d, acceptance %0d edges after the request, expected %0d or %0d",
                                data, offset, count_before, count_before + 1));
        check_core_register(REWRITE_COUNT, $sformatf("REWRITE_COUNT after an acceptance at %0d", offset));
      end
      note($sformatf("acceptances 0 to %0d edges after a request: %0d shown (last at %0d), %0d not, STATUS at %0d",
                     latency, shown, last_shown, hidden, status_offset));
      if (shown == 0 || hidden == 0 || first_hidden != last_shown + 1)
        fail("the acceptances that a REWRITE_COUNT read shows do not end at one edge");
      else if (last_shown != status_offset)
        fail($sformatf("REWRITE_COUNT shows acceptances up to %0d edges after the request, STATUS shows the edge %0d",
                       last_shown, status_offset));

      // a write answers SLVERR and leaves the count alone
      write_expect(REWRITE_COUNT, ~model.rewrite_count & 16'hFFFF, RESP_SLVERR, "REWRITE_COUNT");
      check_core_register(REWRITE_COUNT, "REWRITE_COUNT after a write of its complement");
      write_expect(REWRITE_COUNT, 16'h0000, RESP_SLVERR, "REWRITE_COUNT");
      check_core_register(REWRITE_COUNT, "REWRITE_COUNT after a write of 0");

      // the rest of the records, all flagged
      count_before = model.rewrite_count;
      ready_mode = 1;
      wait_drained(2000);
      check_core_register(REWRITE_COUNT, "REWRITE_COUNT after the flagged records");
      note($sformatf("%0d flagged records drained", model.rewrite_count - count_before));
      write_left = 0;
    endtask

    // ------------------------------------------------------------------
    // logfull: the grading stream stalls until a partition's log holds 256
    // unsent records, and the records that find it full are dropped and counted

    task automatic run_logfull();
      bit [31:0] tracks;
      int made;
      int dropped;
      int in_flight;
      int response;
      bit answered;
      tracks = 32'h00FF_0000;
      cycle_limit = 45000;

      // no track can clear the floor, so every segment is unverified and sends a record
      configure(tracks, 160, 191, 16'hFFFF, 0, 0, 1);
      model.log_capacity = 1 << 20;
      read_mode = 1;
      write_mode = 1;
      ready_mode = 0;
      wait_core(100);
      align_samples(20, 90);
      start_write(60000);
      while (model.log_written[2] < 280) wait_core(64);
      read_mode = 0;
      wait_core(40);

      // the records beyond the log and the ones in flight to the stream
      made = model.log_written[2];
      read_raw(LOG_DROP + 2, response, dropped, answered);
      if (!answered || response != 0) fail("LOG_DROP read failed");
      in_flight = made - 256 - dropped;
      note($sformatf("%0d records made, %0d dropped, %0d held outside the log", made, dropped, in_flight));
      if (in_flight < 0 || in_flight > 4)
        fail($sformatf("%0d records made and %0d dropped: the full log held %0d beyond 256", made, dropped, in_flight));
      else model.drop_last(2, dropped);
      check_core_register(LOG_WPTR + 2, "LOG_WPTR 2 with the log full");
      ready_mode = 1;
      wait_drained(2000);
      check_logs(3);
      write_left = 0;
    endtask

    // ------------------------------------------------------------------
    // acquire: dead and periodic tracks, retries and fail bits, REACQ,
    // re-acquisition after a tape slip through LOSS_COUNT, a 40-cycle rd_valid gap,
    // searches that start with a write and run ahead of it, block writes after
    // both resets again, re-acquisitions of one track beside its acquired
    // neighbours in the history memory, searches over the gap of a merged range,
    // and a decision that takes a FLOOR lowered after the search's last run

    task automatic run_acquire();
      bit [31:0] tracks;
      bit [31:0] good;
      bit [1:0] lost;
      int waited;
      tracks = 32'h0000_00FF;
      good = 32'h0000_003F;
      waited = 0;
      cycle_limit = 50000;
      for (int t = 0; t < 8; t++) true_delay[t] = 168 + 6 * t;
      dead_track[6] = 1'b1;
      bit_period[7] = 4;

      // Track 4 has an echo two bit times early. Its sum there is within the margin of
      // the best, so the track is acquired only because lags two away are no runner-up.
      echo_tap[4] = 20;
      configure(tracks, 160, 223, 64, 200, 1, 1, 2, 1200);

      // The sample stream starts 10,000 cycles after the bit stream, so the sample
      // index runs 10,000 behind the write index. The delays count against the write
      // index and must still be found inside the window.
      read_mode = 0;
      write_mode = 1;
      wait_core(10000);
      read_mode = 1;
      ready_mode = 2;
      ready_percent = 70;
      rest_in_decision = 1'b1;
      wait_core(100);
      align_samples(20, 90);
      start_write(30000);

      // a 40-cycle rd_valid gap inside the first search
      wait_core(300);
      read_mode = 0;
      wait_core(40);
      read_mode = 1;
      wait_acquired(good, 8000);
      while (!model.failed[6]) wait_core(16);
      while (!model.failed[7]) wait_core(16);
      freeze();
      check_status("searches failing");
      check_acquisition_registers();
      check_offsets(tracks, 1'b1);
      check_coefficients(3);
      if (model.acquired[7:6] != 2'b00) fail("the dead or the periodic track was acquired");

      // firmware clears track 3, which is searched again in its turn
      note($sformatf("acquired %h failed %h", model.acquired, model.failed));
      config_write(REACQ_LO, 16'h0008);
      check_acquisition_registers();
      read_mode = 1;
      write_mode = 1;
      wait_acquired(32'h0000_0008, 8000);
      note($sformatf("track 3 found again, acquired %h failed %h", model.acquired, model.failed));

      // The tape slips on track 1, and track 5 reads back full-scale noise, which
      // saturates its energy. Residual excess twice clears each, and both are found again.
      true_delay[1] = true_delay[1] + 5;
      garbage[5] = 1'b1;
      lost = 2'b00;
      while (lost != 2'b11 && waited < 12000) begin
        wait_core(16);
        waited += 16;
        if (!model.acquired[1]) lost[0] = 1'b1;
        if (!model.acquired[5]) lost[1] = 1'b1;
      end
      if (lost != 2'b11) fail($sformatf("residual excess did not clear tracks 1 and 5 (%b)", lost));
      note($sformatf("tracks 1 and 5 lost, acquired %h failed %h", model.acquired, model.failed));
      garbage[5] = 1'b0;
      wait_acquired(32'h0000_0022, 10000);

      // the records after the new acquisitions carry on the consecutive-miss counts
      wait_core(2500);
      freeze();
      check_acquisition_registers();
      check_offsets(tracks, 1'b1);
      check_coefficients(1);
      check_logs(4);

      acquire_late();
      acquire_blocks();
      acquire_beside_neighbours();
      acquire_merged_gap();
      acquire_floor_lowered();
      acquire_joined_gap();
      acquire_short_periods();
      acquire_period_of_runs();
    endtask

    // Late searches, at the end of acquire: searches that start with the first bits of a write
    // and so run ahead of it, tested in the fourth run of a step or untested and repeated, an
    // untested search that decides with the queue empty, and an untested search that ends the
    // track's turn with RETRY 0

    // a register field read over the ring, judged against the value that the rules give
    task automatic expect_field(int address, int mask, int value, string what);
      int response;
      int data;
      bit answered;
      read_raw(address, response, data, answered);
      if (!answered || response != 0) fail($sformatf("read of %s answered %0d", what, response));
      else if ((data & mask) != value) fail($sformatf("%s read %0d, expected %0d", what, data & mask, value));
      else note($sformatf("%s %0d", what, data & mask));
    endtask

    // Track 0 is unacquired and the queue is empty, so a write starts its search with its first bits,
    // and the runs of step 0 read ahead of the write. Each is run again L + 160 samples later, and
    // the first three leave step 0 short of L / 2 clear samples, so step 0 takes all four of its
    // runs. Where the step's four runs hold L / 2 clear samples (first_tested 1), the fourth tests
    // it, and the search runs every later step once and acquires the head's delay in its first try.
    // Otherwise (first_tested 0) the fourth run leaves the step short too, so it ends the search
    // untested, and the search counts as a try. With a repeat left (turn_ends 0) the repeat from the
    // decision, reading bits that the write has reached, must find the head's delay. With RETRY 0
    // (turn_ends 1) the untested search ends the track's turn with its fail bit clear, and the next
    // search takes track 0 again, as the only enabled track, and is tested. The samples are aligned
    // to low to high modulo 128 at the write's start, which places the fourth run of step 0.
    task automatic late_search(int delay, string what, int low, int high, bit first_tested, bit turn_ends = 1'b0);
      int repeats;
      int ends;
      int waited;
      int length;
      int clear;
      bit bad;
      repeats = model.untested_repeats;
      ends = model.untested_ends;
      read_mode = 1;
      write_mode = 1;
      wait_core(420);
      align_samples(low, high);
      start_write(20000);

      // the first search's decision
      waited = 0;
      while (model.search_phase != model.SEARCH_APPLY && waited < 12000) begin
        wait_core(1);
        waited++;
      end
      length = model.search_length;
      note($sformatf("%s: the first search decided with runs %s, tested %0d", what, misses_text(), model.apply_tested));
      bad = model.apply_tested != first_tested || step_run_count(0) != 4 ||
            (!first_tested && model.decided_misses.size() != 4);
      clear = 0;
      for (int n = 0; n < model.decided_steps.size(); n++) begin
        if (model.decided_misses[n] + model.decided_clears[n] != length) bad = 1'b1;
        if (model.decided_steps[n] == 0) clear += model.decided_clears[n];
        if (model.decided_steps[n] == 0 && n < 3 && clear >= length / 2) bad = 1'b1;
        if (model.decided_steps[n] == 0 && n == 3 && (clear >= length / 2) != first_tested) bad = 1'b1;
        if (model.decided_steps[n] > 0 && (step_run_count(model.decided_steps[n]) != 1 || model.decided_clears[n] < length / 2))
          bad = 1'b1;
      end
      if (bad)
        fail($sformatf("%s: the first search was expected to run step 0 four times, tested %0d, and then %s",
                       what, first_tested, first_tested ? "every other step once" : "to end"));
      if (!first_tested) begin
        while (model.search_phase == model.SEARCH_APPLY) wait_core(1);
        freeze();
        expect_field(ACQ_LO, 1, 0, $sformatf("ACQ_LO bit 0 (%s, untested)", what));
        expect_field(FAIL_LO, 1, 0, $sformatf("FAIL_LO bit 0 (%s, untested)", what));
        expect_field(STATUS, 16'h0006, 6, $sformatf("STATUS bits 2:1 (%s, untested)", what));
        check_acquisition_registers();
        read_mode = 1;
        write_mode = 1;
      end

      wait_acquired(32'h0000_0001, 12000);
      note($sformatf("%s: acquired at %0d in try %0d after %0d untested searches repeated and %0d ended", what,
                     model.delay[0], model.search_attempt, model.untested_repeats - repeats, model.untested_ends - ends));
      if (first_tested && (model.untested_repeats != repeats || model.untested_ends != ends || model.search_attempt != 0))
        fail($sformatf("%s: expected the first search to acquire, with no untested search", what));
      else if (!first_tested && !turn_ends &&
               (model.untested_repeats != repeats + 1 || model.untested_ends != ends || model.search_attempt != 1))
        fail($sformatf("%s: expected one untested search, repeated, and the repeat to acquire", what));
      else if (!first_tested && turn_ends &&
               (model.untested_repeats != repeats || model.untested_ends != ends + 1 || model.search_attempt != 0))
        fail($sformatf("%s: expected one untested search ending the turn, and the next search to acquire", what));
      if (model.failed[0]) fail($sformatf("%s: the fail bit of track 0 is set", what));
      freeze();
      expect_field(OFFSET, 16'h0FFF, delay, $sformatf("OFFSET 0 (%s)", what));
      expect_field(ACQ_LO, 1, 1, $sformatf("ACQ_LO bit 0 (%s)", what));
      expect_field(FAIL_LO, 1, 0, $sformatf("FAIL_LO bit 0 (%s)", what));
      check_acquisition_registers();
      check_offsets(32'h0000_0001, 1'b1);

      // the write ends and its range retires
      write_left = 0;
      read_mode = 1;
      write_mode = 1;
      while (model.range_count > 0 || model.outstanding) wait_core(16);
      freeze();
    endtask

    task automatic acquire_late();
      int ends;
      int repeats;
      int waited;

      // The write of the runs before ends and retires, and track 0 is cleared and alone. The
      // samples run on for a while, so that the correlator is idle when the late searches start.
      write_left = 0;
      read_mode = 1;
      write_mode = 1;
      while (model.range_count > 0 || model.outstanding || model.search_running()) wait_core(16);
      wait_core(2000);
      freeze();
      check_status("before the late searches");
      cycle_limit = core_edge + 60000;
      rest_in_decision = 1'b0;
      true_delay[0] = 1005;
      main_tap[0] = 40;
      noise_level[0] = 3;
      configure(32'h0000_0001, 1000, 1191, 0, 0, 3, 1, 0);
      config_write(REACQ_LO, 16'h0001);
      if (model.acquired[0] || model.outstanding) fail("track 0 acquired or the queue outstanding before the late searches");
      ready_mode = 1;

      // Step 0's fourth run starts 864 samples after J(0), about 1,030 samples into the write,
      // where fewer than 10 of its samples read ahead of it, so that run alone tests the step.
      late_search(1005, "window 1000 to 1191, runs of 128", 85, 93, 1'b1);

      // the reset ACQ_LEN, a window of 2000 to 2100 and the head at 2030
      true_delay[0] = 2030;
      config_write(ACQ_LEN, 4);
      config_write(WIN_LO, 2000);
      config_write(WIN_HI, 2100);
      config_write(REACQ_LO, 16'h0001);
      late_search(2030, "window 2000 to 2100, runs of 512", 20, 90, 1'b1);

      // A write of 8 bits starts the next search while rd_valid is low, and its range retires
      // before the search takes a sample. Its one step misses in all four runs, so the search is
      // untested and decides with the queue empty. It ends there although RETRY leaves three
      // repeats, leaving track 0 unacquired and its fail bit clear.
      config_write(ACQ_LEN, 1);
      config_write(WIN_LO, 2016);
      config_write(WIN_HI, 2047);
      config_write(REACQ_LO, 16'h0001);
      ends = model.untested_ends;
      repeats = model.untested_repeats;
      write_mode = 1;
      start_write(8);
      wait_write_done();
      wait_core(4);
      if (!model.search_running()) fail("no search started with the write of 8 bits");
      while (model.range_count > 0 || model.outstanding) wait_core(16);
      wait_core(8);
      read_mode = 1;
      waited = 0;
      while (model.search_running() && waited < 2000) begin
        wait_core(1);
        waited++;
      end
      if (model.untested_ends != ends + 1 || model.untested_repeats != repeats)
        fail("the search did not end untested with the queue empty");
      expect_four_missed_runs(128, "search after the write of 8 bits");
      wait_core(20);
      freeze();
      expect_field(ACQ_LO, 1, 0, "ACQ_LO bit 0 (untested, queue empty)");
      expect_field(FAIL_LO, 1, 0, "FAIL_LO bit 0 (untested, queue empty)");
      expect_field(STATUS, 16'h0006, 0, "STATUS bits 2:1 (untested, queue empty)");
      check_acquisition_registers();

      // With RETRY 0 and a window of 2016 to 2047 a search runs ahead of the write until it is
      // about 2,050 bits long. The first search's four runs end at most 255 + 3 x 288 + 128 = 1,247
      // samples after the write's start, so it is untested and ends the turn of track 0. The next search takes
      // track 0 again, and its later runs of the one step read bits that the write has reached.
      config_write(RETRY, 0);
      late_search(2030, "window 2016 to 2047, RETRY 0", 20, 90, 1'b0, 1'b1);
      check_coefficients(0);
      check_logs(4);
      settle_in_gap();
    endtask

    // Tracks 0 and 1 are searched with the write. The formatter stops while the first tested
    // decision is applied, so no window update follows the acquisition and the track settles for
    // as long as wr_valid stays low. Meanwhile no search of the other track may start, and the
    // settling track's samples stay unverified, which its boundary record in the gap shows.
    task automatic settle_in_gap();
      int first;
      int waited;
      longint acquired_edge;
      true_delay[1] = 2035;
      noise_level[1] = 3;
      config_write(RETRY, 3);
      config_write(TRACK_EN_LO, 16'h0003);
      config_write(REACQ_LO, 16'h0001);
      read_mode = 1;
      write_mode = 1;
      start_write(20000);
      waited = 0;
      while (!(model.search_phase == model.SEARCH_APPLY && model.apply_tested) && waited < 12000) begin
        wait_core(1);
        waited++;
      end
      write_mode = 0;
      first = model.search_track;
      while (model.search_phase == model.SEARCH_APPLY) wait_core(1);
      acquired_edge = model.acquire_edge;
      if (!model.acquired[first] || !model.settling(first))
        fail($sformatf("track %0d was not acquired and settling when the formatter stopped", first));
      for (int n = 0; n < 12; n++) begin
        wait_core(100);
        check_status($sformatf("track %0d settling in a wr_valid gap", first));
      end
      if (model.search_running() || !model.settling(first) || model.acquired[1 - first])
        fail($sformatf("a search started while track %0d settled", first));
      note($sformatf("track %0d acquired at %0d and still settling %0d edges later", first, model.delay[first],
                     model.edge_count - acquired_edge));
      write_mode = 1;
      wait_acquired(32'h0000_0003, 12000);
      note($sformatf("track %0d acquired at %0d after the gap", 1 - first, model.delay[1 - first]));
      freeze();
      check_acquisition_registers();
      check_offsets(32'h0000_0003, 1'b1);
      check_logs(4);
    endtask

    // Block writes, at the end of acquire and from both resets again: writes of 1,000 bit times
    // with gaps of 100, which keep the queue outstanding and put a gap into every search, for one
    // track and for four; writes of 1,144 bit times with gaps of 200, which make some run of every
    // search miss, and a long gap, which makes a step miss in all four runs; runs with exactly
    // L / 2 and L / 2 + 1 missing samples; and untested turns that end while the queue stays
    // outstanding, with RETRY 1 and 0

    task automatic acquire_blocks();
      // the last write ends and retires, and the tape model returns to its start values
      write_left = 0;
      read_mode = 1;
      write_mode = 1;
      ready_mode = 1;
      while (model.range_count > 0 || model.outstanding || model.search_running()) wait_core(16);
      freeze();
      tape_defaults(163, 26);
      rest_in_decision = 1'b0;
      ready_percent = 100;

      // Both resets, as at power-up, with both streams running at every edge from them on. The
      // ring reset returns the configuration to its reset values.
      cycle_limit = core_edge + 40000;
      read_mode = 1;
      write_mode = 1;
      ring_defaults();
      power_up(1'b0);
      for (int a = 0; a <= RING_STATUS; a++) read_expect(a, 0, ring_read_value(a), $sformatf("ring register %h", a));
      check_acquisition_registers();

      blocks_one_track();
      blocks_four_tracks();
      blocks_review();
      blocks_long_gap();
      blocks_half_missing(64, 0);
      blocks_half_missing(65, 250);
      blocks_turn_ends(9, 20, 1);
      blocks_turn_ends(14, 17, 0);
      freeze();
      check_acquisition_registers();
      check_logs(2);
    endtask

    // the step and missing samples of each run of the last decided search
    function automatic string misses_text();
      string text;
      text = "";
      for (int n = 0; n < model.decided_misses.size(); n++)
        text = {text, n == 0 ? "" : " ", $sformatf("%0d:%0d", model.decided_steps[n], model.decided_misses[n])};
      return text;
    endfunction

    // runs that the last decided search took of one step
    function automatic int step_run_count(int step);
      int count;
      count = 0;
      for (int n = 0; n < model.decided_steps.size(); n++) count += int'(model.decided_steps[n] == step);
      return count;
    endfunction

    // the most runs that the last decided search took of one step
    function automatic int most_step_runs();
      int most;
      most = 0;
      for (int n = 0; n < model.decided_steps.size(); n++) begin
        if (step_run_count(model.decided_steps[n]) > most) most = step_run_count(model.decided_steps[n]);
      end
      return most;
    endfunction

    // the acquired and fail bits of one track, read over the ring
    task automatic expect_track_bits(int track, bit acquired, bit failed, string what);
      expect_field(ACQ_LO + track / 16, 1 << (track % 16), int'(acquired) << (track % 16),
                   $sformatf("acquired bit of track %0d (%s)", track, what));
      expect_field(FAIL_LO + track / 16, 1 << (track % 16), int'(failed) << (track % 16),
                   $sformatf("fail bit of track %0d (%s)", track, what));
    endtask

    // The writes end, the last range retires and the last search ends, with both streams running,
    // so that the configuration can change.
    task automatic blocks_quiet();
      block_high = 0;
      write_left = 0;
      read_mode = 1;
      write_mode = 1;
      ready_mode = 1;
      while (model.range_count > 0 || model.outstanding || model.search_running()) wait_core(16);
      gap_first.delete();
      gap_last.delete();
      wait_core(40);
    endtask

    // Both streams run at every edge from the resets on. Track 0 alone is enabled, with the
    // window 1,000 to 1,191 (six steps) and the reset values of ACQ_LEN (4), FLOOR, MARGIN and
    // RETRY (3). From the first edge after the configuration has landed, wr_gate is high for
    // 1,000 bit times and low for 100, repeating, so the queue stays outstanding and the samples
    // from a search's first run to its decision always meet a gap.
    //
    // The first search starts with the write, so the first run of step 0, 128 to 255 samples
    // after the start, finds every delay from 1,000 up outside the write at all 512 samples and
    // takes no clear sample. Step 0 is run again 672 samples later. With the samples aligned to 60
    // to 76 modulo 128 at the start, that run begins 852 to 868 samples after the write's first bit
    // and takes at least 256 clear samples, so it tests the step. A gap then costs a run at most
    // 100 + 31 = 131 of its 512 samples, so every later step tests in one run, and the search finds
    // the head at 1,050 in its first try. Its decision falls at most 255 + 672 + 6 x 640 = 4,767
    // samples after the start.
    //
    // Both indices count from the resets, so with the write's first bit at W = r modulo 128, step 5
    // takes the samples W - r + 4,128 to W - r + 4,639, and sample j reads the bits j - 1,195 to
    // j - 1,164. Its samples from W + 4,364 to W + 4,494 read the gap of bits W + 3,200 to W + 3,299,
    // so exactly 131 of them miss. The fifth write, from W + 4,400, is merged into the fourth range
    // because four ranges are held, but its merged gap (W + 4,300 to W + 4,399) lies beyond every
    // bit that step 5 reads.
    task automatic blocks_one_track();
      longint start_samples;
      int repeats;
      int ends;
      bit bad;
      true_delay[0] = 1050;
      main_tap[0] = 40;
      noise_level[0] = 3;
      if (read_mode != 1 || write_mode != 1 || samples_now != bits_after[0])
        fail("the streams do not run from the resets on");
      config_write(WIN_LO, 1000);
      config_write(WIN_HI, 1191);
      config_write(TRACK_EN_LO, 16'h0001);
      align_samples(60, 76);
      block_high = 1000;
      block_low = 100;
      block_position = 0;
      repeats = model.untested_repeats;
      ends = model.untested_ends;

      // the first search and its decision
      while (!model.search_running()) wait_core(1);
      start_samples = samples_now;
      while (model.search_phase != model.SEARCH_APPLY) wait_core(1);
      note($sformatf("first search of track 0 decided with runs (step:missing) %s, tested %0d", misses_text(),
                     model.apply_tested));
      bad = !model.apply_tested || model.decided_misses.size() != 7 || model.decided_misses[0] != 512 ||
            model.decided_clears[0] != 0 || step_run_count(0) != 2 || model.decided_clears[1] < 256;
      for (int n = 2; n < model.decided_misses.size(); n++) begin
        if (model.decided_misses[n] > 131 || model.decided_steps[n] != n - 1) bad = 1'b1;
        if (n == 6 && model.decided_misses[n] != 131) bad = 1'b1;
      end
      if (bad)
        fail($sformatf("the first search under block writes took the runs %s, expected step 0 twice (512, then 256 or fewer), steps 1 to 4 once (131 or fewer) and step 5 once (131)",
                       misses_text()));
      while (!model.acquired[0] && samples_now - start_samples <= 4800) wait_core(1);
      note($sformatf("track 0 acquired at %0d, %0d samples after the first search started", model.delay[0],
                     samples_now - start_samples));
      if (!model.acquired[0] || samples_now - start_samples > 4767 + 3)
        fail($sformatf("track 0 not acquired %0d samples after the first search started, expected at most 4,770",
                       samples_now - start_samples));
      if (model.search_attempt != 0 || model.untested_ends != ends || model.untested_repeats != repeats ||
          model.failed[0])
        fail("track 0 was not acquired by the first try of its first turn");

      // the registers while the block writes go on
      expect_field(ACQ_LO, 16'hFFFF, 1, "ACQ_LO under block writes");
      expect_field(FAIL_LO, 16'hFFFF, 0, "FAIL_LO under block writes");
      expect_field(OFFSET, 16'h0FFF, 1050, "OFFSET 0 under block writes");
      expect_field(STATUS, 16'h0007, 3, "STATUS bits 2:0 under block writes");
      check_status("track 0 acquired under block writes");
      check_acquisition_registers();
      check_offsets(32'h0000_0001, 1'b1);
      wait_core(3000);
      blocks_quiet();
      freeze();
      check_acquisition_registers();
      check_coefficients(0);
    endtask

    // Four tracks in four partitions, with track 0 disabled, under the same block writes. Their
    // searches take them in ascending order after track 0, the last one searched. The first search
    // starts with the write, so its step 0 reads ahead of the write in its first run and takes two
    // or three runs, since the third begins at least 1,472 samples after the write's first bit.
    // Each later search starts more than 4,000 bits into the writes. Every search is tested and
    // acquires its track in the turn's first try.
    task automatic blocks_four_tracks();
      bit [31:0] tracks;
      int order [4];
      int delays [4];
      int repeats;
      bit [31:0] expected;
      order = '{6, 11, 21, 28};
      delays = '{1010, 1100, 1150, 1185};
      tracks = '0;
      for (int n = 0; n < 4; n++) begin
        tracks[order[n]] = 1'b1;
        true_delay[order[n]] = delays[n];
        main_tap[order[n]] = 40;
        noise_level[order[n]] = 3;
      end
      cycle_limit = core_edge + 40000;
      config_write(TRACK_EN_LO, tracks[15:0]);
      config_write(TRACK_EN_HI, tracks[31:16]);
      read_mode = 1;
      write_mode = 1;
      block_high = 1000;
      block_low = 100;
      block_position = 0;
      repeats = model.untested_repeats;
      expected = '0;
      for (int n = 0; n < 4; n++) begin
        int waited;
        expected[order[n]] = 1'b1;
        waited = 0;
        while (model.acquired != expected && waited < 8400) begin
          wait_core(1);
          waited++;
        end
        if (model.acquired != expected)
          fail($sformatf("acquired %h after track %0d, expected %h", model.acquired, order[n], expected));
        if (model.search_attempt != 0)
          fail($sformatf("track %0d acquired in try %0d", order[n], model.search_attempt));
        if (n == 0 && (model.decided_misses[0] != 512 || step_run_count(0) < 2 || step_run_count(0) > 3))
          fail($sformatf("the first search of track %0d took the runs %s, expected step 0 to miss all 512 samples of its first run and to take two or three runs",
                         order[n], misses_text()));
        note($sformatf("track %0d acquired at %0d in try %0d", order[n], model.delay[order[n]], model.search_attempt));
        check_acquisition_registers();
        check_offsets(32'h1 << order[n], 1'b1);
      end
      if (model.untested_repeats != repeats || model.failed != 0)
        fail("the four tracks were not acquired without an untested search");
      expect_field(STATUS, 16'h0007, 3, "STATUS bits 2:0 with four tracks acquired under block writes");
      check_offsets(tracks, 1'b1);
      blocks_quiet();
      freeze();
      check_acquisition_registers();
      check_coefficients(21);
    endtask

    // Track 3 alone, over the single delay 120 in runs of 128 samples (ACQ_LEN 1), with RETRY 1.
    // A write acquires it first. The streams then stop with the write held open, and REACQ starts
    // a new search with the sample index J at J(f), so its first run takes the samples J(0) to
    // J(0) + 127, with J(0) the first multiple of 128 at or above J(f) + 128. With both streams
    // running at every edge from then on, sample J reads the bit M(f) + J - J(f) - 4 - 120, where
    // M(f) is the bit index that the stopped stream has reached. wr_gate is low for the bits of the
    // first missing - 32 samples and of the last 32, so exactly that many samples miss, the first
    // and the last among them. At 64 (L / 2) the run's 64 clear samples test the step, and the search
    // acquires the track at its decision, J(0) + 256. At 65 the run leaves 63 clear samples and does
    // not test the step, and the next run, from J(0) + 288, takes the same step again over written
    // bits. Its clear samples add to the first run's, so it tests the step, the search is tested and
    // acquires the track at J(0) + 544, in its first try.
    // With a floor, the decision needs sums over both runs of the step. FLOOR 250 (4,000) lies between
    // the best sum of the step's first 128 clear samples (4,750 in this case) and that of either run
    // alone (under 2,600), so a correlator that scans or clears a missed run's sums fails it.
    task automatic blocks_half_missing(int missing, int floor_value);
      int step_first;
      int first_bit;
      int repeats;
      bit twice;
      bit bad;
      string what;
      what = $sformatf("%0d of 128 samples missing", missing);
      twice = missing > 64;
      cycle_limit = core_edge + 16000;
      true_delay[3] = 120;
      main_tap[3] = 40;
      noise_level[3] = 3;
      config_write(TRACK_EN_HI, 0);
      config_write(TRACK_EN_LO, 16'h0008);
      config_write(WIN_LO, 120);
      config_write(WIN_HI, 120);
      config_write(ACQ_LEN, 1);
      config_write(RETRY, 1);
      read_mode = 1;
      write_mode = 1;
      start_write(100000);
      wait_acquired(32'h0000_0008, 3000);
      while (model.settling(3)) wait_core(1);
      wait_core(200);
      freeze();
      config_write(FLOOR, floor_value);
      config_write(REACQ_LO, 16'h0008);
      wait_core(2);
      if (!model.search_running() || model.search_track != 3)
        fail($sformatf("no search of track 3 started in the pause (%s)", what));
      step_first = ((samples_now + 255) / 128) * 128;
      first_bit = bits_after[0] + step_first - samples_now - 4 - 120;
      gap_first.push_back(first_bit);
      gap_last.push_back(first_bit + missing - 33);
      gap_first.push_back(first_bit + 96);
      gap_last.push_back(first_bit + 127);
      repeats = model.untested_repeats;
      read_mode = 1;
      write_mode = 1;

      // the first run misses more than half its samples, and its step is run again
      if (twice) begin
        while (model.run_misses.size() == 0) wait_core(1);
        note($sformatf("%s: the first run missed %0d samples, run %0d of step %0d from sample %0d", what,
                       model.run_misses[0], model.step_runs, model.search_step, model.run_start));
        if (model.run_misses[0] != missing || model.run_clears[0] != 128 - missing ||
            model.search_phase != model.SEARCH_STEP || model.search_step != 0 || model.step_runs != 2 ||
            model.run_start != step_first + 288)
          fail($sformatf("%s: the first run missed %0d samples and was not followed by a second run of step 0 from sample %0d",
                         what, model.run_misses[0], step_first + 288));
        freeze();
        expect_field(STATUS, 16'h0006, 6, $sformatf("STATUS bits 2:1 (%s, second run)", what));
        expect_track_bits(3, 1'b0, 1'b0, $sformatf("%s, second run", what));
        check_acquisition_registers();
        read_mode = 1;
        write_mode = 1;
      end

      // the decision
      while (model.search_phase != model.SEARCH_APPLY) wait_core(1);
      note($sformatf("%s: the search decided at sample %0d with runs (step:missing) %s, tested %0d", what,
                     model.decide_index, misses_text(), model.apply_tested));
      bad = !model.apply_tested || model.decided_misses.size() != (twice ? 2 : 1) || model.decided_misses[0] != missing ||
            model.decided_clears[0] != 128 - missing || model.decide_index != step_first + (twice ? 544 : 256);
      if (twice && (model.decided_misses[1] != 0 || model.decided_clears[1] != 128 || model.decided_steps[1] != 0))
        bad = 1'b1;
      if (bad)
        fail($sformatf("%s: the model decided at sample %0d with runs %s, tested %0d", what, model.decide_index,
                       misses_text(), model.apply_tested));
      while (model.search_phase == model.SEARCH_APPLY) wait_core(1);
      freeze();
      if (!model.acquired[3] || model.search_running() || model.search_attempt != 0 || model.untested_repeats != repeats)
        fail($sformatf("%s: the tested search did not acquire track 3 in its first try", what));
      expect_field(STATUS, 16'h0006, 2, $sformatf("STATUS bits 2:1 (%s)", what));
      expect_field(OFFSET + 3, 16'h0FFF, 120, $sformatf("OFFSET 3 (%s)", what));
      expect_track_bits(3, 1'b1, 1'b0, what);
      check_acquisition_registers();
      check_offsets(32'h0000_0008, 1'b1);
      config_write(FLOOR, 0);
      blocks_quiet();
    endtask

    // The review's case: track 13 alone, the window 1,000 to 1,191 (six steps), runs of 128
    // samples every 256 (ACQ_LEN 1), and writes of 1,144 bit times with gaps of 200, repeating.
    // Each range retires before the fourth write after it opens, so no gap is merged. A search
    // spans more than one write period, so some run of every search reads a gap for more than
    // half its samples. The run of the same step that follows reads bits 288 further on, where
    // the gap leaves at most 6 samples missing, so every step tests in one or two runs. Track 13
    // is enabled once the writes have run for 6,000 bit times, and cleared twice more, each search
    // starting a third of the write period later than the one before. The streams stop while each
    // of these writes lands, because the model takes a snapshot some edges after the design does,
    // and a search must start at the same sample in both. Each search must acquire the head's
    // delay in its first try.
    task automatic blocks_review();
      int repeats;
      int ends;
      int waited;
      cycle_limit = core_edge + 40000;
      true_delay[13] = 1120;
      main_tap[13] = 40;
      noise_level[13] = 3;
      config_write(TRACK_EN_HI, 0);
      config_write(TRACK_EN_LO, 0);
      config_write(WIN_LO, 1000);
      config_write(WIN_HI, 1191);
      config_write(ACQ_LEN, 1);
      config_write(RETRY, 3);
      read_mode = 1;
      write_mode = 1;
      block_high = 1144;
      block_low = 200;
      block_position = 0;
      wait_core(6000);
      repeats = model.untested_repeats;
      ends = model.untested_ends;
      for (int n = 0; n < 3; n++) begin
        string what;
        what = $sformatf("writes of 1,144 and gaps of 200, search %0d", n);
        while (block_position != 448 * n) wait_core(1);
        freeze();
        if (n == 0) config_write(TRACK_EN_LO, 16'h2000);
        else config_write(REACQ_LO, 16'h2000);
        read_mode = 1;
        write_mode = 1;
        waited = 0;
        while (model.search_phase != model.SEARCH_APPLY && waited < 3000) begin
          wait_core(1);
          waited++;
        end
        note($sformatf("%s: decided with runs (step:missing) %s, tested %0d", what, misses_text(), model.apply_tested));
        if (!model.apply_tested || model.search_attempt != 0 || most_step_runs() != 2)
          fail($sformatf("%s: expected a tested first try with a step run twice and none more", what));
        while (model.search_phase == model.SEARCH_APPLY) wait_core(1);
        if (!model.acquired[13] || model.delay[13] != 1120)
          fail($sformatf("%s: track 13 was not acquired at 1,120", what));
        freeze();
        expect_field(ACQ_LO, 16'hFFFF, 16'h2000, $sformatf("ACQ_LO (%s)", what));
        expect_field(FAIL_LO, 16'hFFFF, 0, $sformatf("FAIL_LO (%s)", what));
        expect_field(OFFSET + 13, 16'h0FFF, 1120, $sformatf("OFFSET 13 (%s)", what));
        expect_field(STATUS, 16'h0007, 3, $sformatf("STATUS bits 2:0 (%s)", what));
        check_acquisition_registers();
        check_offsets(32'h0000_2000, 1'b1);
        read_mode = 1;
        write_mode = 1;
        while (model.settling(13)) wait_core(1);
      end
      if (model.untested_repeats != repeats || model.untested_ends != ends || model.failed != 0)
        fail("an untested search or a fail bit under writes of 1,144 and gaps of 200");
      freeze();
      check_coefficients(13);
      read_mode = 1;
      write_mode = 1;
    endtask

    // A long gap under the same writes. The streams stop, REACQ clears track 13, and wr_gate stays
    // low for 1,400 bit times from 50 bits after the search's start. The first run that reads into
    // the gap for more than half its samples is run three more times, each 288 bits further on and
    // still inside the gap, so its step never holds L / 2 clear samples in its four runs. The fourth
    // ends the search untested, and the search counts as a try. Its repeat starts 128 samples after
    // the decision, at least 1,150 bits into the gap, so the end of the gap costs a step of the
    // repeat fewer than four runs, and the repeat acquires the head's delay in the second try.
    task automatic blocks_long_gap();
      int repeats;
      int ends;
      int waited;
      int four;
      int clear;
      bit bad;
      cycle_limit = core_edge + 20000;
      repeats = model.untested_repeats;
      ends = model.untested_ends;
      freeze();
      gap_first.push_back(bits_after[0] + 50);
      gap_last.push_back(bits_after[0] + 1449);
      config_write(REACQ_LO, 16'h2000);
      read_mode = 1;
      write_mode = 1;
      waited = 0;
      while (model.search_phase != model.SEARCH_APPLY && waited < 6000) begin
        wait_core(1);
        waited++;
      end
      note($sformatf("long gap: the first search decided with runs (step:missing) %s, tested %0d", misses_text(),
                     model.apply_tested));
      four = model.decided_steps.size() - 4;
      bad = model.apply_tested || four < 0;
      clear = 0;
      for (int n = four; n >= 0 && n < four + 4; n++) begin
        clear += model.decided_clears[n];
        if (clear >= 64 || model.decided_steps[n] != model.decided_steps[four]) bad = 1'b1;
      end
      if (bad) fail("long gap: the first search did not end untested after a step took fewer than 64 clear samples in four runs");
      while (model.search_phase == model.SEARCH_APPLY) wait_core(1);
      if (!model.search_running() || model.search_attempt != 1 || model.untested_repeats != repeats + 1)
        fail("long gap: the untested search was not repeated as the second try");
      freeze();
      expect_field(ACQ_LO, 16'hFFFF, 0, "ACQ_LO (long gap, untested)");
      expect_field(FAIL_LO, 16'hFFFF, 0, "FAIL_LO (long gap, untested)");
      expect_field(STATUS, 16'h0007, 7, "STATUS bits 2:0 (long gap, untested)");
      check_acquisition_registers();
      read_mode = 1;
      write_mode = 1;
      wait_acquired(32'h0000_2000, 4000);
      note($sformatf("long gap: track 13 acquired at %0d in try %0d, the repeat's runs %s", model.delay[13],
                     model.search_attempt, misses_text()));
      if (model.search_attempt != 1 || model.untested_repeats != repeats + 1 || model.untested_ends != ends ||
          model.failed != 0)
        fail("long gap: track 13 was not acquired by the repeat of the untested search");
      freeze();
      expect_field(ACQ_LO, 16'hFFFF, 16'h2000, "ACQ_LO (long gap, repeat)");
      expect_field(FAIL_LO, 16'hFFFF, 0, "FAIL_LO (long gap, repeat)");
      expect_field(OFFSET + 13, 16'h0FFF, 1120, "OFFSET 13 (long gap, repeat)");
      expect_field(STATUS, 16'h0007, 3, "STATUS bits 2:0 (long gap, repeat)");
      check_acquisition_registers();
      check_offsets(32'h0000_2000, 1'b1);
      blocks_quiet();
      freeze();
      check_acquisition_registers();
    endtask

    // Two tracks, the window 96 to 127 in one step of 128 samples (ACQ_LEN 1), and writes of 50
    // bit times every 1,400. Each range retires before the queue holds four, so every gap stays
    // out of range, and no sample reads all 32 delays inside one write for more than 50 - 31 = 19
    // samples. The four runs of the one step read about 1,150 bits, which meet at most one write,
    // so the step takes at most 19 clear samples in all, never tests, and every search is untested.
    // The first track searched ends its turn after RETRY + 1 searches with neither of its bits
    // set, while the queue stays outstanding, and the next search takes the other track. From the
    // edge after that search starts, the write runs on without gaps, so that search reads written
    // bits at all but its first few samples, is tested and acquires the second track before the
    // first track comes round again.
    task automatic blocks_turn_ends(int track_a, int track_b, int retry);
      bit [31:0] tracks;
      int first;
      int second;
      int repeats;
      int ends;
      string what;
      what = $sformatf("RETRY %0d", retry);
      cycle_limit = core_edge + 16000;
      tracks = (32'h1 << track_a) | (32'h1 << track_b);
      true_delay[track_a] = 100;
      true_delay[track_b] = 110;
      for (int t = 0; t < TRACKS; t++) begin
        if (tracks[t]) begin
          main_tap[t] = 40;
          noise_level[t] = 3;
        end
      end
      config_write(TRACK_EN_LO, tracks[15:0]);
      config_write(TRACK_EN_HI, tracks[31:16]);
      config_write(WIN_LO, 96);
      config_write(WIN_HI, 127);
      config_write(ACQ_LEN, 1);
      config_write(RETRY, retry);
      repeats = model.untested_repeats;
      ends = model.untested_ends;
      read_mode = 1;
      write_mode = 1;
      block_high = 50;
      block_low = 1350;
      block_position = 0;
      while (!model.search_running()) wait_core(1);
      first = model.search_track;
      second = first == track_a ? track_b : track_a;
      while (!(model.search_running() && model.search_track == second) && model.acquired == 0) wait_core(1);
      block_high = 0;
      start_write(100000);
      note($sformatf("%s: the turn of track %0d ended after %0d untested searches, track %0d is searched", what, first,
                     model.untested_repeats - repeats + model.untested_ends - ends, second));
      if (model.acquired != 0 || model.failed != 0 || model.untested_repeats != repeats + retry ||
          model.untested_ends != ends + 1)
        fail($sformatf("%s: the turn of track %0d did not end after %0d untested searches with its bits clear", what,
                       first, retry + 1));
      freeze();
      expect_track_bits(first, 1'b0, 1'b0, $sformatf("%s, the turn of track %0d ended", what, first));
      expect_track_bits(second, 1'b0, 1'b0, $sformatf("%s, track %0d searched", what, second));
      expect_field(STATUS, 16'h0006, 6, $sformatf("STATUS bits 2:1 (%s, track %0d searched)", what, second));
      check_acquisition_registers();

      // the second track first, then the first in its next turn
      read_mode = 1;
      write_mode = 1;
      wait_acquired(32'h1 << second, 1000);
      freeze();
      if (model.acquired[first] || model.search_attempt != 0 || model.untested_ends != ends + 1)
        fail($sformatf("%s: track %0d was not acquired in its first try, ahead of track %0d", what, second, first));
      expect_track_bits(second, 1'b1, 1'b0, $sformatf("%s, track %0d acquired", what, second));
      expect_track_bits(first, 1'b0, 1'b0, $sformatf("%s, track %0d acquired", what, second));
      read_mode = 1;
      write_mode = 1;
      wait_acquired(tracks, 2000);
      freeze();
      if (model.failed != 0 || model.untested_ends != ends + 1 || model.untested_repeats != repeats + retry)
        fail($sformatf("%s: track %0d was not acquired in its next turn's first try", what, first));
      expect_track_bits(first, 1'b1, 1'b0, $sformatf("%s, both acquired", what));
      check_acquisition_registers();
      check_offsets(tracks, 1'b1);
      blocks_quiet();
    endtask

    // Re-acquisitions beside acquired neighbours, at the end of acquire. Tracks 8 to 11 share a bank
    // of the history memory, whose port B serves each of them in a fixed slot of every 32 bit times,
    // and the correlator writes a new delay to one of them over the bus that the four share. The
    // four are acquired under one long write. Track 10 is then cleared with REACQ and found again
    // 32 times, at a tape delay that alternates between 184 and 178, while tracks 8, 9 and 11 stay
    // acquired and stream qualified bits. Both streams stop while each REACQ lands, as in the other
    // clears, and restart at an edge that moves the write of the new delay one edge later against
    // the slots in each round, so that the 32 rounds meet every slot. The records and coefficients
    // of the four tracks are judged against the model.
    task automatic acquire_beside_neighbours();
      bit [31:0] tracks;
      tracks = 32'h0000_0F00;
      cycle_limit = core_edge + 60000;
      tape_defaults(163, 26);
      true_delay[8] = 170;
      true_delay[9] = 175;
      true_delay[10] = 181;
      true_delay[11] = 186;
      configure(tracks, 160, 191, 64, 32, 3, 1, 0);
      read_mode = 1;
      write_mode = 1;
      ready_mode = 1;
      wait_core(100);
      align_samples(20, 90);
      start_write(40000);
      wait_acquired(tracks, 8000);
      check_offsets(tracks, 1'b1);

      for (int round = 0; round < 32; round++) begin
        read_mode = 0;
        write_mode = 0;
        wait_core(8);
        true_delay[10] = (round % 2 == 0) ? 184 : 178;
        config_write(REACQ_LO, 16'h0400);
        while ((core_edge - samples_now) % 32 != round) wait_core(1);
        read_mode = 1;
        write_mode = 1;
        wait_acquired(tracks, 2000);
        if (model.delay[10] != true_delay[10])
          fail($sformatf("track 10 found again at %0d, the tape delay is %0d (round %0d)", model.delay[10],
                         true_delay[10], round));
      end
      note($sformatf("track 10 found again 32 times beside its acquired neighbours, acquired %h failed %h",
                     model.acquired, model.failed));

      // two more segments of every track, then the write ends and retires
      wait_core(2100);
      freeze();
      check_acquisition_registers();
      check_offsets(tracks, 1'b1);
      for (int t = 8; t < 12; t++) check_coefficients(t);
      check_logs(2);
      blocks_quiet();
      freeze();
    endtask

    // Merged gaps and a lowered FLOOR, at the end of acquire: a write merged over a gap while four
    // ranges are held, so that a step's run reads only the merged gap, once from both resets into
    // the first place of the four and once joined to the newest of four held gaps, and a search whose
    // decision takes a FLOOR lowered after its last run

    // Track 0 alone, the window 96 to 543 (14 steps) in runs of 128 samples (ACQ_LEN 1), FLOOR and
    // MARGIN 0, RETRY 3 and the head at 537, in step 13. Both streams run at every edge from both
    // resets, so sample j reads bit j - 541. wr_gate is high for bits 548 to 1,068, 1,089 to 1,888,
    // 1,909 to 2,708 and 2,729 to 3,528, and from 3,729 on. Four ranges are held when bit 3,729 is
    // written, so that write is merged into the range from 2,729. The 200 bits between count as in
    // range and form a merged gap, which the search keeps apart. The search starts with bit 548, so
    // J(0) = 768 and run n takes the 128 samples from 768 + 256n up to run 13. Runs 0 to 12 take steps 0 to 12
    // once each, since a gap of 20 costs a run at most 51 samples (runs 2, 5 and 9 meet the three
    // gaps and miss 4, 27 and 51), and run 12 reads the written bits 3,325 to 3,483 of the merged
    // range. The merge is seen from sample 3,731 on, before run 13, whose samples read bits 3,549
    // to 3,707, all in the merged gap, so it misses all 128 samples. Run 14, from sample 4,384
    // (288 after run 13), takes step 13 again over the new write, and the decision at sample 4,640
    // acquires the head's delay in the first try. A correlator that took the merged gap as written would test step 13 in run 13, where
    // samples and bits both hold old data, and with FLOOR and MARGIN at 0 acquire the delay of the
    // noise's peak.
    task automatic acquire_merged_gap();
      int steps [15];
      int misses [15];
      int repeats;
      int ends;
      int waited;
      bit bad;
      steps = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 13};
      misses = '{0, 0, 4, 0, 0, 27, 0, 0, 0, 51, 0, 0, 0, 128, 0};
      tape_defaults(163, 26);
      true_delay[0] = 537;
      main_tap[0] = 40;
      noise_level[0] = 2;
      gap_first = '{0, 1069, 1889, 2709, 3529};
      gap_last = '{547, 1088, 1908, 2728, 3728};
      cycle_limit = core_edge + 20000;
      read_mode = 1;
      write_mode = 1;
      ready_mode = 1;
      ring_defaults();
      power_up(1'b0);
      config_write(WIN_HI, 543);
      config_write(ACQ_LEN, 1);
      config_write(TRACK_EN_LO, 16'h0001);
      if (bits_after[0] > 540 || samples_now != bits_after[0] || model.outstanding)
        fail($sformatf("merged gap: the configuration landed at bit %0d and sample %0d, expected the same index below 540",
                       bits_after[0], samples_now));
      repeats = model.untested_repeats;
      ends = model.untested_ends;
      start_write(100000);

      // the search and its decision
      waited = 0;
      while (model.search_phase != model.SEARCH_APPLY && waited < 6000) begin
        wait_core(1);
        waited++;
      end
      note($sformatf("merged gap: the search decided at sample %0d with runs (step:missing) %s, tested %0d",
                     model.decide_index, misses_text(), model.apply_tested));
      bad = !model.apply_tested || model.decide_index != 4640 || model.decided_steps.size() != 15;
      for (int n = 0; n < model.decided_steps.size() && n < 15; n++) begin
        if (model.decided_steps[n] != steps[n] || model.decided_misses[n] != misses[n] ||
            model.decided_clears[n] != 128 - misses[n])
          bad = 1'b1;
      end
      if (bad)
        fail($sformatf("merged gap: expected steps 0 to 12 once (4, 27 and 51 missing in runs 2, 5 and 9, none else), step 13 twice (128, 0) and the decision at 4,640, the model took %s and decided at %0d",
                       misses_text(), model.decide_index));
      while (model.search_phase == model.SEARCH_APPLY) wait_core(1);
      if (!model.acquired[0] || model.delay[0] != 537 || model.search_attempt != 0 ||
          model.untested_repeats != repeats || model.untested_ends != ends)
        fail("merged gap: track 0 was not acquired at 537 in the first try");
      freeze();
      expect_field(OFFSET, 16'h0FFF, 537, "OFFSET 0 (merged gap)");
      expect_track_bits(0, 1'b1, 1'b0, "merged gap");
      expect_field(STATUS, 16'h0007, 3, "STATUS bits 2:0 (merged gap)");
      check_acquisition_registers();
      check_offsets(32'h0000_0001, 1'b1);

      // two segments of records from the acquired track, then the write ends and retires
      read_mode = 1;
      write_mode = 1;
      while (samples_now < 6200) wait_core(1);
      if (track_last_record[0][57] !== 1'b1 || track_last_edge[0] < model.acquire_edge)
        fail("merged gap: no record of track 0 as acquired");
      blocks_quiet();
      freeze();
      check_acquisition_registers();
      check_coefficients(0);
      check_logs(2);
    endtask

    // Track 0 alone from both resets, the window 97 to 128 (one step) in runs of 128 samples,
    // MARGIN 0, RETRY 0 and FLOOR at its largest, with the head at 108 and wr_valid high at every
    // edge. The search starts with the write, and its one run tests the step, but no sum reaches
    // 16 x FLOOR. The samples stop 49 samples after the run and the write ends, so the decision at
    // J(0) + 256 waits while the range retires. FLOOR is then written 0, a write starts, and the
    // samples start again 408 bit times into it. The decision takes the new FLOOR and acquires the
    // head's delay, and the known bits of track 0 from then on must be those of that delay, which
    // the model's records and coefficients judge. A bank that learnt the delay only at the
    // decision would stream wrong known bits for its first words.
    task automatic acquire_floor_lowered();
      int first;
      int waited;
      int repeats;
      tape_defaults(163, 26);
      true_delay[0] = 108;
      main_tap[0] = 40;
      noise_level[0] = 2;
      cycle_limit = core_edge + 20000;
      read_mode = 1;
      write_mode = 1;
      ready_mode = 1;
      ring_defaults();
      power_up(1'b0);
      config_write(WIN_LO, 97);
      config_write(WIN_HI, 128);
      config_write(ACQ_LEN, 1);
      config_write(FLOOR, 16'hFFFF);
      config_write(RETRY, 0);
      config_write(TRACK_EN_LO, 16'h0001);
      repeats = model.untested_repeats;
      align_samples(20, 90);
      start_write(100000);

      // the one run, and the samples stop before the decision
      waited = 0;
      while (model.search_phase != model.SEARCH_DECIDE && waited < 2000) begin
        wait_core(1);
        waited++;
      end
      first = model.run_start;
      if (model.search_phase != model.SEARCH_DECIDE || model.run_misses.size() != 1 || model.run_misses[0] > 64 ||
          model.best_sum <= 0 || model.best_sum >= 16 * 16'hFFFF)
        fail($sformatf("FLOOR lowered: the one run from sample %0d did not test the step below the floor", first));
      note($sformatf("FLOOR lowered: the run from sample %0d missed %0d samples, best %0d at %0d", first,
                     model.run_misses[0], model.best_sum, model.best_delay));
      while (samples_now < first + 177) wait_core(1);
      read_mode = 0;
      write_left = 0;
      while (model.range_count > 0 || model.outstanding) wait_core(16);
      wait_core(8);
      expect_field(STATUS, 16'h0006, 4, "STATUS bits 2:1 (FLOOR lowered, range retired)");
      config_write(FLOOR, 0);
      if (model.search_phase != model.SEARCH_DECIDE || model.acquired[0])
        fail("FLOOR lowered: the search did not wait for its decision");

      // a new write, and the samples again 408 bit times into it
      start_write(100000);
      while (!previous_bit_written) wait_core(1);
      while (bits_after[0] < write_first[$] + 408) wait_core(1);
      read_mode = 1;
      wait_acquired(32'h0000_0001, 400);
      if (model.decide_index != first + 256 || model.delay[0] != 108 || model.search_attempt != 0 ||
          model.untested_repeats != repeats)
        fail($sformatf("FLOOR lowered: expected track 0 acquired at 108 by the decision at sample %0d", first + 256));
      note($sformatf("FLOOR lowered: track 0 acquired at %0d at sample %0d", model.delay[0], model.decide_index));

      // records and coefficients of the acquired track
      wait_core(2200);
      if (track_last_record[0][57] !== 1'b1 || track_last_edge[0] < model.acquire_edge)
        fail("FLOOR lowered: no record of track 0 as acquired");
      freeze();
      expect_field(OFFSET, 16'h0FFF, 108, "OFFSET 0 (FLOOR lowered)");
      expect_track_bits(0, 1'b1, 1'b0, "FLOOR lowered");
      check_acquisition_registers();
      check_offsets(32'h0000_0001, 1'b1);
      check_coefficients(0);
      blocks_quiet();
      freeze();
      check_acquisition_registers();
      check_logs(2);
    endtask

    // Track 0 again after the case before, without a reset, the window 504 to 599 (three steps) in
    // runs of 512 samples every 640, or 672 after a run that does not test its step (ACQ_LEN 4),
    // RETRY 3 and the head at 550, in step 1. Both
    // streams run at every edge, so sample j reads bit j + o - 554, o being the bit index less the
    // sample index. One-bit writes at bits s, s + 2 and s + 4 and a write from s + 6 on leave four
    // ranges held, so the write's return after 20 bits at s + 200 is merged, and that gap takes the
    // first place. About 1,000 bit times after s, REACQ starts the search, and with
    // G = J(0) + o + 40, wr_gate is low at G - 6, G - 4 and G - 2 and for 584 bit times from G. Each
    // return is merged again. These gaps take the free places in turn, and once none is free the
    // later ones extend the newest, since the first place is still held. With four places the fourth
    // ends as bits G - 2 to G + 583 (with three, the third as G - 4 to G + 583). Step 0
    // reads bits G - 579 to G - 37 of the write. The last merge is seen from sample G - o + 586 on,
    // before step 1's first run starts at G - o + 600 and reads bits G + 29 to G + 571, all in the
    // joined gap, so the run misses all 512 samples. The next run of step 1, 672 samples later, and
    // the run of step 2 read the write after the gap, and the decision falls at G - o + 2,552. A correlator that lost the last gap would test step 1 over old
    // data and acquire a noise peak.
    task automatic acquire_joined_gap();
      int offset;
      int first;
      int gap;
      int joined;
      bit held;
      int steps [4];
      int misses [4];
      int waited;
      bit bad;
      steps = '{0, 1, 1, 2};
      misses = '{0, 512, 0, 0};
      cycle_limit = core_edge + 20000;
      true_delay[0] = 550;
      config_write(WIN_LO, 504);
      config_write(WIN_HI, 599);
      config_write(ACQ_LEN, 4);
      config_write(RETRY, 3);
      if (model.range_count != 0 || model.outstanding || model.search_running())
        fail("joined gap: the queue is not empty before the writes");

      // four ranges and a merged gap in the first place
      read_mode = 1;
      write_mode = 1;
      first = bits_after[0];
      gap_first = '{first + 1, first + 3, first + 5, first + 200};
      gap_last = '{first + 1, first + 3, first + 5, first + 219};
      start_write(100000);
      wait_core(1000);
      freeze();
      if (model.range_count != 4 || !model.gap_held[0] || model.gap_held[1] || model.gap_first[0] != first + 200 ||
          model.gap_last[0] != first + 219)
        fail($sformatf("joined gap: %0d ranges held and the first place not alone holding bits %0d to %0d",
                       model.range_count, first + 200, first + 219));

      // the search and the gaps that are joined in the last place
      config_write(REACQ_LO, 16'h0001);
      read_mode = 1;
      write_mode = 1;
      wait_core(2);
      if (!model.search_running() || model.search_track != 0)
        fail("joined gap: REACQ started no search of track 0");
      offset = bits_after[0] - samples_now;
      gap = model.run_start + offset + 40;
      for (int n = 6; n >= 2; n -= 2) begin
        gap_first.push_back(gap - n);
        gap_last.push_back(gap - n);
      end
      gap_first.push_back(gap);
      gap_last.push_back(gap + 583);

      // the decision
      waited = 0;
      while (model.search_phase != model.SEARCH_APPLY && waited < 4000) begin
        wait_core(1);
        waited++;
      end
      note($sformatf("joined gap: the search decided with runs (step:missing) %s, tested %0d", misses_text(),
                     model.apply_tested));
      joined = gap - 6 + 2 * (model.MERGED_GAPS - 2);
      held = 1'b1;
      for (int g = 0; g < model.MERGED_GAPS; g++) held &= model.gap_held[g];
      if (!held || model.gap_first[model.MERGED_GAPS - 1] != joined || model.gap_last[model.MERGED_GAPS - 1] != gap + 583)
        fail($sformatf("joined gap: the last place does not hold bits %0d to %0d", joined, gap + 583));
      bad = !model.apply_tested || model.decided_steps.size() != 4 || model.decide_index != gap - offset + 2552;
      for (int n = 0; n < model.decided_steps.size() && n < 4; n++) begin
        if (model.decided_steps[n] != steps[n] || model.decided_misses[n] != misses[n] ||
            model.decided_clears[n] != 512 - misses[n])
          bad = 1'b1;
      end
      if (bad)
        fail($sformatf("joined gap: expected the runs 0:0 1:512 1:0 2:0 and the decision at sample %0d, the model took %s and decided at %0d",
                       gap - offset + 2552, misses_text(), model.decide_index));
      while (model.search_phase == model.SEARCH_APPLY) wait_core(1);
      if (!model.acquired[0] || model.delay[0] != 550 || model.search_attempt != 0)
        fail("joined gap: track 0 was not acquired at 550 in the first try");
      freeze();
      expect_field(OFFSET, 16'h0FFF, 550, "OFFSET 0 (joined gap)");
      expect_track_bits(0, 1'b1, 1'b0, "joined gap");
      check_acquisition_registers();
      check_offsets(32'h0000_0001, 1'b1);

      // records of the acquired track, then the write ends and retires
      read_mode = 1;
      write_mode = 1;
      wait_core(2200);
      if (track_last_record[0][57] !== 1'b1 || track_last_edge[0] < model.acquire_edge)
        fail("joined gap: no record of track 0 as acquired");
      blocks_quiet();
      freeze();
      check_acquisition_registers();
      check_coefficients(0);
      check_logs(2);
    endtask

    // Short write periods and a write period equal to the spacing of a step's runs, at the end of
    // acquire, each from both resets with both streams running at every edge and track 0 alone

    // Both resets restore the reset values (window 96 to 4,000 in 123 steps, ACQ_LEN 4, FLOOR and
    // MARGIN 0, RETRY 3), and TRACK_EN enables track 0, whose head reads 3,000 bit times after the
    // write. From the first bit after the configuration lands, wr_gate is high for 560 bit times
    // and low for 60, repeating, and the bits in between read back old data. A range lives for
    // about 4,660 bit times, so four ranges are held for most writes and most writes are merged.
    // A merged gap leaves its place 4,093 bits after its last bit, and with about seven writes in
    // that span and at least one of them opening a range, four places always keep one free, so no
    // gap is joined and a step's run loses at most 60 + 31 = 91 of its 512 samples to each gap it
    // reads. Every step therefore tests in its first run, the runs are 640 samples apart, and the
    // search acquires the head's delay in its first try with its decision at J(0) + 123 x 640,
    // about 79,000 samples after the write starts. With three places the newest gap was extended
    // over written bits, and the runs that read them ended the searches untested.
    task automatic acquire_short_periods();
      longint start_samples;
      longint start_edge;
      int first_run;
      int repeats;
      int ends;
      int joined;
      int merged;
      int waited;
      bit bad;
      tape_defaults(163, 26);
      true_delay[0] = 3000;
      main_tap[0] = 40;
      noise_level[0] = 2;
      cycle_limit = core_edge + 100000;
      read_mode = 1;
      write_mode = 1;
      ready_mode = 1;
      ring_defaults();
      power_up(1'b0);
      repeats = model.untested_repeats;
      ends = model.untested_ends;
      joined = model.gaps_joined;
      merged = model.gaps_merged;
      config_write(TRACK_EN_LO, 16'h0001);
      block_high = 560;
      block_low = 60;
      block_position = 0;
      if (model.outstanding || model.search_running())
        fail("short write periods: the configuration did not land while the queue was empty");

      // the search and its decision
      while (!model.search_running()) wait_core(1);
      start_samples = samples_now;
      start_edge = core_edge;
      first_run = model.run_start;
      waited = 0;
      while (model.search_phase != model.SEARCH_APPLY && waited < 82000) begin
        wait_core(1);
        waited++;
      end
      bad = !model.apply_tested || model.decided_steps.size() != 123 || most_step_runs() != 1 ||
            model.decide_index != first_run + 123 * 640 || model.gaps_joined != joined;
      for (int n = 0; n < model.decided_steps.size(); n++) begin
        if (model.decided_steps[n] != n || model.decided_clears[n] < 512 - 91) bad = 1'b1;
      end
      note($sformatf("short write periods: the search decided at sample %0d (J(0) %0d), tested %0d, %0d runs, most runs of a step %0d, %0d gaps merged and %0d joined",
                     model.decide_index, first_run, model.apply_tested, model.decided_steps.size(), most_step_runs(),
                     model.gaps_merged - merged, model.gaps_joined - joined));
      if (bad)
        fail($sformatf("short write periods: expected 123 steps each tested by its first run with at most 91 samples missing, no gap joined and the decision at sample %0d",
                       first_run + 123 * 640));
      while (model.search_phase == model.SEARCH_APPLY) wait_core(1);
      note($sformatf("short write periods: track 0 acquired %0d at %0d, %0d samples and %0d edges after the search started",
                     model.acquired[0], model.delay[0], samples_now - start_samples, core_edge - start_edge));
      if (!model.acquired[0] || model.delay[0] != 3000 || model.search_attempt != 0 || model.failed[0] ||
          model.untested_repeats != repeats || model.untested_ends != ends)
        fail("short write periods: track 0 was not acquired at 3,000 in the first try");
      freeze();
      expect_field(OFFSET, 16'h0FFF, 3000, "OFFSET 0 (short write periods)");
      expect_track_bits(0, 1'b1, 1'b0, "short write periods");
      check_acquisition_registers();
      check_offsets(32'h0000_0001, 1'b1);

      // a segment of records from the acquired track, then the writes end and retire
      read_mode = 1;
      write_mode = 1;
      wait_core(1200);
      if (track_last_record[0][57] !== 1'b1 || track_last_edge[0] < model.acquire_edge)
        fail("short write periods: no record of track 0 as acquired");
      blocks_quiet();
      freeze();
      check_acquisition_registers();
      check_coefficients(0);
      check_logs(2);
    endtask

    // The same start, the window 1,615 to 1,703 (three steps) in runs of 128 samples (ACQ_LEN 1),
    // FLOOR and MARGIN 0, RETRY 3, and the head at 1,656, in step 1. wr_gate is high for 183 bit
    // times and low for 73, repeating, a period of 256 = L + 128. A run that tests its step is
    // followed by the next step's run 256 samples later, at the same place in the write period,
    // and a run of the same step again 288 later, 32 bits further into the period, so a gap that
    // kept a step short of L / 2 clear samples moves across the runs of that step. A merged gap
    // lives for about 16 write periods, so the four places fill up and the newest gap is often
    // extended over written bits, which makes runs that read them miss. The first search reads
    // ahead of the write and is untested, and its repeat must acquire the head's delay. REACQ
    // then clears the track twice more while the writes go on, 6,000 and 6,085 edges after the
    // acquisition before, once the four places are held and most gaps are joined. Each time the
    // searches must acquire the head's delay again with the fail bit clear, within 150,000 edges.
    task automatic acquire_period_of_runs();
      longint start_samples;
      longint start_edge;
      int repeats;
      int ends;
      int joined;
      int merged;
      int begun;
      int waited;
      tape_defaults(163, 26);
      true_delay[0] = 1656;
      main_tap[0] = 40;
      noise_level[0] = 2;
      cycle_limit = core_edge + 160000;
      read_mode = 1;
      write_mode = 1;
      ready_mode = 1;
      ring_defaults();
      power_up(1'b0);
      config_write(WIN_LO, 1615);
      config_write(WIN_HI, 1703);
      config_write(ACQ_LEN, 1);
      repeats = model.untested_repeats;
      ends = model.untested_ends;
      joined = model.gaps_joined;
      merged = model.gaps_merged;
      begun = model.searches_begun;
      config_write(TRACK_EN_LO, 16'h0001);
      block_high = 183;
      block_low = 73;
      block_position = 0;
      if (model.outstanding || model.search_running())
        fail("write period of the runs: the configuration did not land while the queue was empty");
      while (!model.search_running()) wait_core(1);
      start_samples = samples_now;
      start_edge = core_edge;
      waited = 0;
      while (!model.acquired[0] && waited < 150000) begin
        wait_core(1);
        waited++;
        if (model.search_phase == model.SEARCH_APPLY && model.edge_count == model.apply_edge - 2)
          note($sformatf("write period of the runs: search %0d of track 0 decided at sample %0d, tested %0d, runs (step:missing) %s, best %0d at %0d",
                         model.searches_begun - begun, model.decide_index, model.apply_tested, misses_text(),
                         model.best_sum, model.best_delay));
      end
      note($sformatf("write period of the runs: track 0 acquired %0d at %0d, %0d samples and %0d edges after the first search started, %0d searches, %0d untested (%0d repeated, %0d ended the turn), fail bit %0d, %0d gaps merged and %0d joined",
                     model.acquired[0], model.delay[0], samples_now - start_samples, core_edge - start_edge,
                     model.searches_begun - begun, model.untested_repeats - repeats + model.untested_ends - ends,
                     model.untested_repeats - repeats, model.untested_ends - ends, model.failed[0],
                     model.gaps_merged - merged, model.gaps_joined - joined));
      if (!model.acquired[0] || model.delay[0] != 1656 || model.failed[0])
        fail($sformatf("write period of the runs: track 0 was not acquired at 1,656 within %0d edges", waited));
      freeze();
      expect_field(OFFSET, 16'h0FFF, model.delay[0], "OFFSET 0 (write period of the runs)");
      expect_track_bits(0, model.acquired[0], model.failed[0], "write period of the runs");
      check_acquisition_registers();
      check_offsets(32'h0000_0001, 1'b1);

      // searches again once most merged gaps are joined
      for (int round = 0; round < 2; round++) begin
        string what;
        what = $sformatf("write period of the runs, REACQ %0d", round);
        read_mode = 1;
        write_mode = 1;
        wait_core(6000 + 85 * round);
        freeze();
        repeats = model.untested_repeats;
        ends = model.untested_ends;
        joined = model.gaps_joined;
        merged = model.gaps_merged;
        begun = model.searches_begun;
        config_write(REACQ_LO, 16'h0001);
        cycle_limit = core_edge + 160000;
        read_mode = 1;
        write_mode = 1;
        start_samples = samples_now;
        start_edge = core_edge;
        waited = 0;
        while (!model.acquired[0] && waited < 150000) begin
          wait_core(1);
          waited++;
          if (model.search_phase == model.SEARCH_APPLY && model.edge_count == model.apply_edge - 2)
            note($sformatf("%s: search %0d decided at sample %0d, tested %0d, runs (step:missing) %s, best %0d at %0d",
                           what, model.searches_begun - begun, model.decide_index, model.apply_tested, misses_text(),
                           model.best_sum, model.best_delay));
        end
        note($sformatf("%s: track 0 acquired %0d at %0d, %0d samples and %0d edges after the REACQ, %0d searches, %0d untested (%0d repeated, %0d ended the turn), fail bit %0d, %0d gaps merged and %0d joined",
                       what, model.acquired[0], model.delay[0], samples_now - start_samples, core_edge - start_edge,
                       model.searches_begun - begun, model.untested_repeats - repeats + model.untested_ends - ends,
                       model.untested_repeats - repeats, model.untested_ends - ends, model.failed[0],
                       model.gaps_merged - merged, model.gaps_joined - joined));
        if (!model.acquired[0] || model.delay[0] != 1656 || model.failed[0])
          fail($sformatf("%s: track 0 was not acquired at 1,656 within %0d edges", what, waited));
        if (model.gaps_joined == joined)
          fail($sformatf("%s: no merged gap was joined during the searches", what));
        freeze();
        expect_field(OFFSET, 16'h0FFF, model.delay[0], $sformatf("OFFSET 0 (%s)", what));
        expect_track_bits(0, model.acquired[0], model.failed[0], what);
        check_acquisition_registers();
        check_offsets(32'h0000_0001, 1'b1);
      end
      read_mode = 1;
      write_mode = 1;
      blocks_quiet();
      freeze();
      check_acquisition_registers();
      check_coefficients(0);
      check_logs(2);
    endtask

    // Flushes after an acquisition, at the end of edges: a one-bit range retires a few edges after
    // the acquisition that its write started, and every sample whose centre bit was written must
    // be graded or flagged

    // Per sample of the followed track, count the ones whose centre bit was written, and close
    // the count where the segment closes: at its boundary or where the one-bit range retires.
    task automatic follow_sample(bit sample_valid);
      int centre;
      bit close;
      close = 1'b0;
      if (sample_valid) begin
        centre = bits_after[4] - true_delay[follow_track];
        if (centre >= 0 && written_mask[centre & 16'hFFFF]) follow_written++;
        if (((samples_now + 1) % 1024) == 32 * model.track_slot(follow_track)) close = 1'b1;
      end
      if (follow_flush_index >= 0 && bits_after[0] - follow_flush_index >= 4097) begin
        close = 1'b1;
        follow_flush_edge = core_edge;
        follow_flush_index = -1;
      end
      if (close) begin
        follow_close_edge.push_back(core_edge);
        follow_close_written.push_back(follow_written);
        follow_written = 0;
      end
    endtask

    // A record of the followed track belongs to the last close that it can come from, since it
    // is made six edges after its close. The closes before that one sent no record, which is
    // right only if none of their samples read a written bit, and a verified record must count
    // every sample that did.
    task automatic follow_record(logic [63:0] data);
      int found;
      found = -1;
      for (int n = 0; n < follow_close_edge.size(); n++) begin
        if (follow_close_edge[n] + 6 < core_edge) found = n;
      end
      if (found < 0) begin
        fail($sformatf("record with no segment close before it: %s", record_text(data)));
        return;
      end
      for (int n = 0; n < found; n++) begin
        if (follow_close_written[0] > 0)
          fail($sformatf("segment of track %0d closed at edge %0d with %0d samples of written bits sent no record",
                         follow_track, follow_close_edge[0], follow_close_written[0]));
        void'(follow_close_edge.pop_front());
        void'(follow_close_written.pop_front());
      end
      if (data[56]) follow_unverified++;
      else begin
        follow_verified++;
        if (int'(data[55:45]) != follow_close_written[0])
          fail($sformatf("segment closed at edge %0d: %0d samples read a written bit, the verified record counts %0d: %s",
                         follow_close_edge[0], follow_close_written[0], int'(data[55:45]), record_text(data)));
      end
      void'(follow_close_edge.pop_front());
      void'(follow_close_written.pop_front());
    endtask

    task automatic follow_stop();
      for (int n = 0; n < follow_close_edge.size(); n++) begin
        if (follow_close_written[n] > 0)
          fail($sformatf("segment of track %0d closed at edge %0d with %0d samples of written bits sent no record",
                         follow_track, follow_close_edge[n], follow_close_written[n]));
      end
      follow_close_edge.delete();
      follow_close_written.delete();
      follow_track = -1;
      follow_flush_index = -1;
    endtask

    // Track 16 is acquired and the queue is empty when REACQ clears it. A write of one bit, captured
    // with the sample index at offset past a multiple of 128, starts the search, two bits are left
    // out and a long write follows. The search decides on the sample captured 4,096 - offset edges
    // after the one-bit write and acquires two edges later, and the one-bit range retires 4,097
    // edges after it, so offset - 1 edges after the acquisition. Its flush closes the open segment,
    // and the samples after it stay unverified until their centre entries were taken acquired.
    task automatic flush_after_acquisition(int offset, inout int near);
      longint gate_at;
      longint acquired_edge;
      int verified;
      freeze();
      config_write(REACQ_HI, 16'h0001);
      if (model.acquired[16] || model.outstanding) fail("track 16 acquired or the queue outstanding before the write");
      follow_track = 16;
      follow_written = 0;
      verified = follow_verified;
      read_mode = 1;
      write_mode = 1;
      while ((samples_now % 128) != offset) wait_core(1);
      gate_at = core_edge + 1;
      gate_edge = gate_at;
      follow_flush_index = bits_after[0];
      follow_flush_edge = -1;
      wait_core(3);
      start_write(60000);

      // the acquisition and the flush, in either order
      acquired_edge = -1;
      while ((follow_flush_edge < 0 || acquired_edge < 0) && core_edge < gate_at + 4300) begin
        wait_core(1);
        if (acquired_edge < 0 && model.acquired[16]) acquired_edge = core_edge;
      end
      gate_edge = -1;
      if (follow_flush_edge < 0 || acquired_edge < 0) fail($sformatf("no flush or no acquisition (offset %0d)", offset));
      else if (retire_edge != follow_flush_edge)
        fail($sformatf("the one-bit range retired at edge %0d in the model, at %0d in the bench", retire_edge,
                       follow_flush_edge));
      else begin
        note($sformatf("offset %0d: track 16 acquired at edge %0d, the one-bit range retired %0d edges later",
                       offset, acquired_edge, follow_flush_edge - acquired_edge));
        if (follow_flush_edge >= acquired_edge && follow_flush_edge <= acquired_edge + 5) near++;
      end
      if (model.delay[16] != 300) fail($sformatf("track 16 acquired at %0d", model.delay[16]));

      // two more segments, and the streams stop until every record has been judged
      while (samples_now < retire_samples + 2048) wait_core(16);
      freeze();
      follow_stop();
      if (follow_verified == verified) fail($sformatf("no verified record of track 16 was judged (offset %0d)", offset));

      // the long write ends and retires
      write_left = 0;
      read_mode = 1;
      write_mode = 1;
      while (model.range_count > 0 || model.outstanding) wait_core(16);
    endtask

    task automatic edges_acquired_flush();
      int near;

      // the last write ends and retires, and track 16 alone is enabled, with its crosstalk
      write_left = 0;
      read_mode = 1;
      write_mode = 1;
      while (model.range_count > 0 || model.outstanding || model.search_running()) wait_core(16);
      freeze();
      cycle_limit = core_edge + 100000;
      no_crosstalk[16] = 1'b0;
      true_delay[16] = 300;
      configure(32'h0001_0000, 96, 575, 0, 0, 3, 1, 0, 2000, 2000);
      read_mode = 1;
      write_mode = 1;
      ready_mode = 1;
      wait_core(100);
      align_samples(20, 90);
      start_write(5000);
      wait_acquired(32'h0001_0000, 6000);
      while (model.range_count > 0 || model.outstanding) wait_core(16);
      check_offsets(32'h0001_0000, 1'b1);
      near = 0;
      for (int offset = 1; offset <= 6; offset++) flush_after_acquisition(offset, near);
      note($sformatf("%0d flushes 0 to 5 edges after the acquisition, %0d verified and %0d unverified records judged",
                     near, follow_verified, follow_unverified));
      if (near == 0) fail("no flush fell 0 to 5 edges after its acquisition");
      freeze();
      check_acquisition_registers();
      check_offsets(32'h0001_0000, 1'b1);
      check_coefficients(16);
      check_logs(4);
    endtask

    // ------------------------------------------------------------------
    // edges: DC offset on the edge tracks, partial segments against the mean
    // threshold, acquisition inside a write, an unacquired track at the end of
    // the writes and the flush that closes it, flushes of a whole partition
    // that meet a boundary one to seven edges later, the centre coefficients
    // of two partitions driven to both of their limits, and flushes just after
    // an acquisition

    task automatic run_edges();
      bit [31:0] tracks;
      longint retire_edge;
      int waited;
      int ended;
      tracks = 32'hE001_0003;
      cycle_limit = 30000;
      dead_track[29] = 1'b1;
      dc_level = 6;

      // THR_X of 0 flags every segment with cross energy. Track 16 has no enabled
      // neighbour, so its cross energy is 0 and never over the threshold, and it reads no
      // crosstalk, so its residual lies near THR_E.
      no_crosstalk[16] = 1'b1;
      configure(tracks, 160, 191, 64, 32, 1, 2, 0, 100, 0);
      read_mode = 1;
      write_mode = 1;
      ready_mode = 2;
      ready_percent = 90;
      wait_core(100);
      align_samples(20, 90);
      start_write(4000);
      wait_write_done();
      wait_core(400);
      start_write(333);
      wait_write_done();
      wait_core(300);
      start_write(777);
      wait_write_done();
      wait_core(300);

      // The last write runs until the earlier ranges have retired and a search of the dead
      // track has made its only step inside it, so that the step is tested, in the search's
      // first try. The samples then stop, so that search still waits for its decision while
      // the write ends and its range retires.
      start_write(30000);
      waited = 0;
      while (!(model.range_count == 1 && model.search_track == 29 && model.search_phase == model.SEARCH_DECIDE &&
               model.search_attempt == 0 && model.search_tested) && waited < 10000) begin
        wait_core(1);
        waited++;
      end
      read_mode = 0;
      write_left = 0;
      note($sformatf("the last write ends after %0d bits, with the search of track 29 waiting for its decision",
                     bits_after[0] - write_first[write_first.size() - 1]));

      // the last range retires and flushes the open segment of the unacquired track
      while (model.range_count > 0) wait_core(1);
      retire_edge = core_edge;

      // With no write outstanding, firmware shortens the step and narrows the window while
      // the dead track's search is still in its first try. That try fails, since the track
      // reads 0, and its repeat takes the new values. The repeat reads only bits after the
      // write, so it is untested. It is the last try that RETRY 1 leaves, and the queue is
      // empty, so it ends at its decision, earlier than the old values would let it, with the
      // fail bit clear where a tested last try would set it.
      config_write(ACQ_LEN, 1);
      config_write(WIN_LO, 150);
      config_write(WIN_HI, 160);
      if (!model.search_running() || model.search_track != 29 || model.search_attempt != 0 ||
          model.search_phase != model.SEARCH_DECIDE || !model.search_tested)
        fail("the search after the retirement was not waiting for its first decision when the configuration landed");
      read_mode = 2;
      read_percent = 30;
      while (model.search_running() && model.search_attempt == 0) wait_core(1);
      if (!model.search_running() || model.search_length != 128 || model.search_lo != 150 || model.search_hi != 160)
        fail("the repeat of the search of track 29 did not take the new window and step");
      ended = model.untested_ends;
      while (model.search_running()) wait_core(1);
      if (model.untested_ends != ended + 1 || model.failed[29])
        fail("the repeat of the search of track 29 did not end untested with its fail bit clear");
      read_mode = 0;
      wait_core(40);
      wait_drained(2000);
      if (track_last_edge[29] < retire_edge || !track_last_record[29][56] || track_last_record[29][55:45] != 0)
        fail($sformatf("no flush record of the unacquired track after the retirement, last %s",
                       record_text(track_last_record[29])));
      write_mode = 0;
      wait_core(40);
      check_status("idle after the flush");
      check_gate_close("idle after the flush");
      for (int t = 0; t < TRACKS; t++) begin
        if (tracks[t] && !dead_track[t] && track_unverified_counted[t] == 0)
          fail($sformatf("track %0d never sent a segment that was acquired inside it", t));
      end
      check_acquisition_registers();
      check_offsets(tracks, 1'b1);
      check_coefficients(0);
      check_coefficients(1);
      check_coefficients(30);
      check_coefficients(31);
      if (model.coef_b[0][0] != 0 || model.coef_b[0][1] != 0 || model.coef_b[31][2] != 0 || model.coef_b[31][3] != 0)
        fail("a missing neighbour's tap moved");
      check_logs(4);

      edges_flushes();
      edges_limits();
      edges_acquired_flush();
    endtask

    // A retirement flushes the eight channels of partition 0 at edge F, and the log takes one of
    // their records per edge. Channel 7 was acquired inside its open segment, so it flushes too, and
    // its boundary falls k edges after F, while its flush record still waits. The write that follows
    // keeps its short segment qualified.
    task automatic flush_then_boundary(int k);
      int target;
      int merges_before;
      longint edge_before;
      longint flush_edge;
      int words;
      words = 0;
      target = (32 * model.track_slot(7) - 2 - k) & 1023;

      // The last bit of the write is captured at an edge whose sample makes F + k the close edge.
      while ((samples_now & 1023) != target) wait_core(1);
      write_left = 1;
      wait_core(100);
      start_write(30000);

      // About 650 edges before F, track 7 is cleared and searched first, then the other seven are
      // cleared, which keeps them unacquired until after F.
      wait_core(4097 - 100 - 650);
      freeze();
      config_write(REACQ_LO, 16'h0080);
      wait_core(2);
      if (!model.search_running() || model.search_track != 7) fail("the search of track 7 did not start");
      config_write(REACQ_LO, 16'h007F);
      merges_before = model.merges;
      edge_before = model.retire_edge;
      read_mode = 1;
      write_mode = 1;

      // From about 150 edges before F to 150 after it, reads of the newest log entry meet the
      // burst's writes and the sends behind them on the log's single port. The start moves by two
      // edges from one k to the next, so that reads land at different places in the burst.
      wait_core(494 - 2 * (k % 4));
      flush_edge = 0;
      while (flush_edge == 0 || core_edge < flush_edge + 150) begin
        check_log_word(0, model.log_written[0] - 1, words % 4, $sformatf("around the flush, k = %0d", k));
        words++;
        if (flush_edge == 0 && model.retire_edge != edge_before) flush_edge = retire_edge;
      end
      if (model.retire_edge == edge_before || flush_edge < retire_edge)
        fail($sformatf("more than one range retired around the flush (k = %0d)", k));
      if (!model.acquired[7]) fail($sformatf("track 7 was not acquired at the flush (k = %0d)", k));
      if (model.merges != merges_before + 1 || model.merge_track != 7 ||
          model.merge_edge != model.retire_edge + k || model.merge_count == 0)
        fail($sformatf("no record of track 7 with qualified samples closed %0d edges after the flush", k));
      else note($sformatf("flush at %0d, track 7 closed %0d qualified samples %0d edges later, %0d log words read",
                          model.retire_edge, model.merge_count, k, words));

      // the last eight records, the flushed ones among them, read back in traffic
      for (int n = 8; n >= 1; n--) check_log_entry(0, model.log_written[0] - n, $sformatf("after the flush, k = %0d", k));
      check_core_register(LOG_DROP, "LOG_DROP 0 after the flush");
      wait_acquired(32'h0000_00FF, 8000);
    endtask

    // A retirement flushes the eight channels of partition 0 while track 7 is still searched, and
    // the search acquires track 7 j edges after F, while the flushed record of track 7 waits for
    // the log. That record keeps the acquired state from before F. The search decides at a
    // multiple of 128 samples, so F is placed by the end of the write and the search's start by
    // the sample at which track 7 is cleared.
    task automatic flush_then_acquisition(int j);
      int before_end;
      int decision;
      longint edge_before;
      before_end = (3 - j - 4098) & 1023;
      while ((samples_now & 1023) != before_end) wait_core(1);
      decision = samples_now + 4095 + j;
      write_left = 1;
      wait_core(100);
      start_write(30000);
      while (samples_now < decision - 450) wait_core(1);
      freeze();
      config_write(REACQ_LO, 16'h0080);
      wait_core(2);
      if (!model.search_running() || model.search_track != 7 || model.run_start + 256 != decision)
        fail($sformatf("the search of track 7 does not decide at sample %0d", decision));
      config_write(REACQ_LO, 16'h007F);
      edge_before = model.retire_edge;
      read_mode = 1;
      write_mode = 1;
      while (model.retire_edge == edge_before) wait_core(1);
      if (model.acquired[7]) fail("track 7 was acquired before the flush");
      while (!model.acquired[7] && model.edge_count < model.retire_edge + 20) wait_core(1);
      if (model.edge_count - model.retire_edge != j)
        fail($sformatf("track 7 was acquired %0d edges after the flush, not %0d", model.edge_count - model.retire_edge, j));
      else note($sformatf("flush at %0d, track 7 acquired %0d edges later", model.retire_edge, j));
      wait_acquired(32'h0000_00FF, 8000);
    endtask

    task automatic edges_flushes();
      cycle_limit = core_edge + 100000;
      dc_level = 0;
      configure(32'h0000_00FF, 160, 191, 64, 32, 3, 1);
      read_mode = 1;
      write_mode = 1;
      ready_mode = 2;
      ready_percent = 50;
      align_samples(20, 90);
      start_write(30000);
      wait_acquired(32'h0000_00FF, 8000);
      for (int k = 1; k <= 7; k++) flush_then_boundary(k);
      flush_then_acquisition(3);

      // the last write ends and retires, and the gates close once its records are accepted
      write_left = 0;
      while (model.range_count > 0 || model.search_running()) wait_core(16);
      wait_drained(2000);
      wait_core(40);
      check_status("idle after the flushes");
      check_gate_close("idle after the flushes");
      check_acquisition_registers();
      check_offsets(32'h0000_00FF, 1'b1);
      check_coefficients(7);
      check_logs(12);
    endtask

    // Track 1 reads back a held level while tracks 0 to 2 write patterns of seven bits. Their seven
    // windows ask for a centre coefficient of about twice its range, so it saturates, and it is read
    // back while it stands at the limit. Track 8, channel 0 of partition 1, does the same beside
    // tracks 7 and 9, starting from 0, since edges enables it here for the first time. Its centre
    // coefficient crosses 0 in both directions before it leaves for each limit, so a clamp that
    // takes the sign of the wrong side throws it to the opposite limit or lets it wrap.
    task automatic hold_at_limit(int track, int limit);
      int waited;
      for (int tries = 0; tries < 20; tries++) begin
        read_mode = 1;
        write_mode = 1;
        waited = 0;
        while (model.coef_a[track][1] != limit && waited < 8000) begin
          wait_core(1);
          waited++;
        end
        freeze();
        if (model.coef_a[track][1] == limit) break;
      end
      if (model.coef_a[track][1] != limit)
        fail($sformatf("the centre coefficient of track %0d stands at %0d, not at %0d", track, model.coef_a[track][1],
                       limit));
      else note($sformatf("track %0d at the limit %0d", track, limit));
      check_coefficients(track);
    endtask

    task automatic drive_to_limit(int level, int limit);
      held_level[1] = level;
      held_level[8] = level;
      hold_at_limit(1, limit);
      hold_at_limit(8, limit);
    endtask

    task automatic edges_limits();
      cycle_limit = core_edge + 60000;
      configure(32'h0000_03FF, 160, 191, 64, 32, 3, 1, 0, 400, 400, 16'h0077);
      read_mode = 1;
      write_mode = 1;
      ready_mode = 1;
      align_samples(20, 90);
      start_write(40000);
      wait_acquired(32'h0000_0387, 8000);
      for (int first = 0; first <= 7; first += 7) begin
        bit_pattern[first] = 16'h0068;
        bit_pattern[first + 1] = 16'h0056;
        bit_pattern[first + 2] = 16'h0067;
        for (int t = first; t < first + 3; t++) pattern_length[t] = 7;
        held[first + 1] = 1'b1;
      end
      drive_to_limit(127, 8191);
      drive_to_limit(-127, -8192);
      drive_to_limit(127, 8191);
      for (int t = 0; t < 10; t++) pattern_length[t] = 0;
      held[1] = 1'b0;
      held[8] = 1'b0;
      write_left = 0;
      wait_core(400);
      freeze();
      check_coefficients(0);
      check_coefficients(2);
      check_coefficients(7);
      check_coefficients(9);
      check_logs(4);
    endtask

    // ------------------------------------------------------------------
    // ring: every register, the response codes, forwarding, reserved and cut
    // frames, and both kinds of overrun

    // a frame for another node leaves one cycle after each of its words
    task automatic check_forward(int hop, int kind, int response, int address, int data, int gap0, int gap1);
      int tag;
      int in_stamps [3];
      int last_stamp;
      int waited;
      logic [47:0] frame;
      logic [95:0] stamps;
      logic [15:0] head;
      tag = pick(0, 255);
      tx_stamps.delete();
      ring_queue_frame(frame_head(hop, kind, response, tag), 16'(address), 16'(data), gap0, gap1);
      ring_flush(last_stamp);
      for (int n = 0; n < 3; n++) in_stamps[n] = tx_stamps[tx_stamps.size() - 3 + n];
      waited = 0;
      while (rx_frame.size() == 0 && waited < 20) begin
        wait_ring(1);
        waited++;
      end
      if (rx_frame.size() == 0) begin
        fail($sformatf("frame with hop %0d kind %0d was not forwarded", hop, kind));
        return;
      end
      frame = rx_frame.pop_front();
      stamps = rx_stamps.pop_front();
      head = kind == KIND_RESPONSE ? frame_head(hop, kind, response, tag) : frame_head(hop - 1, kind, response, tag);
      if (frame !== {head, 16'(address), 16'(data)})
        fail($sformatf("forwarded frame %h, expected %h", frame, {head, 16'(address), 16'(data)}));
      if (stamps !== {32'(in_stamps[0]), 32'(in_stamps[1]), 32'(in_stamps[2])})
        fail($sformatf("forwarded words at ring cycles %0d %0d %0d, input words at %0d %0d %0d", stamps[95:64],
                       stamps[63:32], stamps[31:0], in_stamps[0], in_stamps[1], in_stamps[2]));
    endtask

    task automatic expect_silence(int cycles, string what);
      wait_ring(cycles);
      if (rx_frame.size() != 0) begin
        fail($sformatf("%s: unexpected frame %h on the ring", what, rx_frame[0]));
        rx_frame.delete();
        rx_stamps.delete();
      end
    endtask

    task automatic run_ring();
      int response;
      int data;
      bit answered;
      int latency;
      int last_stamp;
      int stamp;
      logic [47:0] frame;
      int read_only [11];
      int no_register [27];
      int close_before;
      int close_after;
      int samples_before;
      cycle_limit = 60000;

      // reset values
      for (int a = 0; a <= RING_STATUS; a++) read_expect(a, 0, ring_read_value(a), $sformatf("ring register %h", a));

      // all ones, then a random value, each read back through its field width
      for (int a = 0; a <= LOSS_COUNT; a++) begin
        config_write(a, 16'hFFFF, 1'b0);
        read_expect(a, 0, ring_read_value(a), $sformatf("ring register %h", a));
        config_write(a, pick(0, 65535), 1'b0);
        read_expect(a, 0, ring_read_value(a), $sformatf("ring register %h", a));
      end
      config_write(REACQ_LO, 16'hFFFF, 1'b0);
      read_expect(REACQ_LO, 0, 0, "REACQ_LO");
      config_write(REACQ_HI, 16'h8001, 1'b0);
      read_expect(REACQ_HI, 0, 0, "REACQ_HI");
      for (int a = 0; a <= LOSS_COUNT; a++) config_write(a, ring_reset_value(a), 1'b0);
      wait_ring(SNAPSHOT_WAIT);
      land_snapshot();
      for (int a = 0; a <= RING_STATUS; a++) read_expect(a, 0, ring_read_value(a), $sformatf("ring register %h", a));

      // core-side registers after reset
      check_status("idle");
      check_gate_close("idle");
      check_acquisition_registers();
      for (int p = 0; p < PARTS; p++) begin
        check_core_register(LOG_WPTR + p, "LOG_WPTR");
        check_core_register(LOG_DROP + p, "LOG_DROP");
      end
      check_offsets(32'h8002_0001, 1'b0);
      check_coefficients(0);
      check_coefficients(31);

      // read-only registers refuse writes and keep their values
      read_only = '{STATUS, ACQ_LO, FAIL_HI, GATE_CLOSE, LOG_WPTR + 2, LOG_DROP + 1, REWRITE_COUNT, OFFSET + 5,
                    COEF + 16'h108, COEF + 16'h372, LOG + 16'h123};
      foreach (read_only[n]) write_expect(read_only[n], 16'h1234, RESP_SLVERR, $sformatf("read-only %h", read_only[n]));
      check_core_register(REWRITE_COUNT, "REWRITE_COUNT after a write");
      check_core_register(OFFSET + 5, "OFFSET 5");
      check_core_register(COEF + 16'h108, "COEF");
      check_acquisition_registers();

      // Addresses that hold no register. 0x010E answered DECERR up to release 1.1 and now holds
      // REWRITE_COUNT, so its neighbours and its aliases under other high bits are tried here.
      check_core_register(REWRITE_COUNT, "REWRITE_COUNT, DECERR up to release 1.1");
      no_register = '{16'h000F, 16'h0010, 16'h00FF, 16'h010F, 16'h0110, 16'h0116, 16'h011E, 16'h011F, 16'h014E,
                      16'h0140, 16'h01FF, 16'h020E, 16'h0205, 16'h0207, 16'h020C, 16'h020F, 16'h0280, 16'h03F8,
                      16'h050E, 16'h0600, 16'h0FFF, 16'h2000, 16'h210E, 16'h410E, 16'h8000, 16'h810E, 16'hFFFF};
      foreach (no_register[n]) begin
        read_expect(no_register[n], RESP_DECERR, 0, $sformatf("address %h", no_register[n]));
        write_expect(no_register[n], 16'h5555, RESP_DECERR, $sformatf("address %h", no_register[n]));
      end
      for (int a = 0; a <= RING_STATUS; a++) read_expect(a, 0, ring_read_value(a), $sformatf("ring register %h", a));

      // words separated by idle cycles
      ring_access(KIND_WRITE, MARGIN, 16'h0077, response, data, answered, latency, 2, 3);
      if (!answered || response != 0 || latency != 0) fail("gapped write not answered at once with OKAY");
      ring_register[MARGIN] = 16'h0077;
      ring_access(KIND_READ, MARGIN, 0, response, data, answered, latency, 1, 4);
      if (!answered || response != 0 || data != 16'h0077) fail("gapped read did not return MARGIN");
      ring_access(KIND_READ, OFFSET + 3, 0, response, data, answered, latency, 3, 1);
      if (!answered || response != 0 || data != 0) fail("gapped core read did not return OFFSET 3");
      config_write(MARGIN, ring_reset_value(MARGIN));

      // forwarding with hop counts, requests lowered by one and responses unchanged
      for (int hop = 1; hop <= 15; hop++)
        check_forward(hop, hop % 2, 0, pick(0, 65535), pick(0, 65535), pick(0, 2), pick(0, 2));
      for (int n = 0; n < 4; n++)
        check_forward(pick(0, 15), KIND_RESPONSE, n, pick(0, 65535), pick(0, 65535), pick(0, 1), pick(0, 1));

      // a forwarded write leaves this node's registers alone
      check_forward(1, KIND_WRITE, 0, TRACK_EN_LO, 16'hFFFF, 0, 0);
      check_forward(2, KIND_WRITE, 0, RING_STATUS, 16'h0001, 0, 0);
      read_expect(TRACK_EN_LO, 0, ring_read_value(TRACK_EN_LO), "TRACK_EN_LO after a forwarded write");

      // back-to-back frames, then reserved-kind frames which are dropped
      tx_stamps.delete();
      ring_queue_frame(frame_head(3, KIND_READ, 0, 1), 16'h1111, 16'h0000);
      ring_queue_frame(frame_head(4, KIND_WRITE, 0, 2), 16'h2222, 16'h3333);
      ring_flush(last_stamp);
      wait_ring(6);
      if (rx_frame.size() != 2) fail($sformatf("%0d of two back-to-back frames forwarded", rx_frame.size()));
      else begin
        if (rx_frame[0] !== {frame_head(2, KIND_READ, 0, 1), 16'h1111, 16'h0000}) fail("first back-to-back frame changed");
        if (rx_frame[1] !== {frame_head(3, KIND_WRITE, 0, 2), 16'h2222, 16'h3333}) fail("second back-to-back frame changed");
      end
      rx_frame.delete();
      rx_stamps.delete();
      ring_queue_frame(frame_head(0, KIND_RESERVED, 0, 9), TRACK_EN_LO, 16'h00FF);
      ring_queue_frame(frame_head(4, KIND_RESERVED, 0, 10), TRACK_EN_LO, 16'h00FF);
      ring_flush(last_stamp);
      expect_silence(10, "reserved kind");
      read_expect(TRACK_EN_LO, 0, ring_read_value(TRACK_EN_LO), "TRACK_EN_LO after a reserved frame");

      // a frame cut short by a new first word is dropped
      tx_word.push_back({2'b11, frame_head(0, KIND_WRITE, 0, 20)});
      tx_word.push_back({2'b10, 16'(THR_E)});
      ring_access(KIND_READ, THR_E, 0, response, data, answered, latency);
      if (!answered || response != 0 || data != ring_read_value(THR_E)) fail("request after a cut frame not answered");
      expect_silence(6, "cut request");
      read_expect(THR_E, 0, ring_read_value(THR_E), "THR_E after a cut write");
      allow_cut_output = 1'b1;
      tx_word.push_back({2'b11, frame_head(3, KIND_READ, 0, 21)});
      tx_word.push_back({2'b10, 16'h4444});
      check_forward(2, KIND_READ, 0, 16'h5555, 16'h0000, 0, 0);
      expect_silence(6, "cut forwarded frame");
      allow_cut_output = 1'b0;

      // a request while another waits for the clk_core side is dropped and counted
      ring_queue_frame(frame_head(0, KIND_READ, 0, 30), OFFSET + 7, 16'h0000);
      ring_queue_frame(frame_head(0, KIND_READ, 0, 31), THR_X, 16'h0000);
      gated_read_busy = 1'b1;
      ring_flush(last_stamp);
      ring_receive(frame, stamp, answered);
      gated_read_busy = 1'b0;
      if (!answered || frame !== {frame_head(0, KIND_RESPONSE, 0, 30), 16'(OFFSET + 7), 16'h0000})
        fail($sformatf("pending core read answered %h", frame));
      expect_silence(10, "request while another was pending");
      ring_overrun = 1'b1;
      read_expect(RING_STATUS, 0, 1, "RING_STATUS after a pending overrun");
      config_write(RING_STATUS, 0);
      read_expect(RING_STATUS, 0, 1, "RING_STATUS after writing 0");
      config_write(RING_STATUS, 1);
      read_expect(RING_STATUS, 0, 0, "RING_STATUS after writing 1");

      // a frame that arrives while the node answers is dropped and counted
      ring_queue_frame(frame_head(0, KIND_READ, 0, 40), THR_X, 16'h0000);
      ring_queue_frame(frame_head(2, KIND_READ, 0, 41), 16'h6666, 16'h0000);
      ring_flush(last_stamp);
      ring_receive(frame, stamp, answered);
      if (!answered || frame !== {frame_head(0, KIND_RESPONSE, 0, 40), 16'(THR_X), 16'(ring_read_value(THR_X))})
        fail($sformatf("ring-side read answered %h", frame));
      expect_silence(10, "frame while answering");
      ring_overrun = 1'b1;
      read_expect(RING_STATUS, 0, 1, "RING_STATUS after an answering overrun");
      config_write(RING_STATUS, 1);
      read_expect(RING_STATUS, 0, 0, "RING_STATUS cleared");
      check_status("end of ring run");

      // REWRITE_COUNT reads with the gates closed and the sample index moving. A read that opened
      // the gates would close them again at a later sample index, which GATE_CLOSE would show.
      read_mode = 1;
      wait_core(40);
      if (!gates_quiet()) fail("the gates are not idle before the REWRITE_COUNT reads");
      read_raw(GATE_CLOSE, response, close_before, answered);
      if (!answered || response != 0) fail("GATE_CLOSE read failed");
      check_status("before REWRITE_COUNT reads with the gates closed");
      for (int n = 0; n < 4; n++) begin
        check_rewrite_count("with the gates closed");
        read_raw(STATUS, response, data, answered);
        if (!answered || response != 0 || data[3])
          fail($sformatf("STATUS read %h (answer %0d) right after a REWRITE_COUNT read with the gates closed", data,
                         response));
      end
      read_raw(GATE_CLOSE, response, close_after, answered);
      if (!answered || response != 0 || close_after != close_before)
        fail($sformatf("GATE_CLOSE moved from %0d to %0d over REWRITE_COUNT reads", close_before, close_after));
      else note($sformatf("GATE_CLOSE stayed at %0d over REWRITE_COUNT reads", close_after));

      // The same check sees a read that opens the gates: an ACQ_LO read moves GATE_CLOSE into
      // the span of sample indices that the read took.
      samples_before = samples_now;
      check_core_register(ACQ_LO, "ACQ_LO with the gates closed");
      wait_core(GATE_SLACK);
      read_raw(GATE_CLOSE, response, close_after, answered);
      if (!answered || response != 0 || close_after == close_before ||
          ((close_after - samples_before) & 16'hFFFF) > samples_now - samples_before)
        fail($sformatf("GATE_CLOSE read %0d after an ACQ_LO read at sample indices %0d to %0d", close_after,
                       samples_before, samples_now));
      read_mode = 0;
    endtask

    // ------------------------------------------------------------------
    // Resets

    // hold a reset for the minimum length from now, counted in clk_ring cycles
    task automatic assert_core_reset();
      rst_core_n = 1'b0;
      core_reset_request = 1'b1;
    endtask

    task automatic assert_ring_reset();
      rst_ring_n = 1'b0;
      ring_reset_request = 1'b1;
      tx_word.delete();
      ring_defaults();
    endtask

    // after a clk_core reset the core asks for a snapshot of the kept configuration
    task automatic core_reset_landed();
      wait_first_snapshot();
    endtask

    // a configuration write starts a snapshot, and rst_core_n falls `offset` cycles after its last word
    task automatic core_reset_in_snapshot(int offset, int value);
      int last_stamp;
      logic [47:0] frame;
      int stamp;
      bit answered;
      ring_queue_frame(frame_head(0, KIND_WRITE, 0, 50), THR_X, 16'(value));
      ring_flush(last_stamp);
      wait_core(offset);
      @(negedge clk_core);
      assert_core_reset();
      ring_receive(frame, stamp, answered, 40);
      if (!answered || frame[41:40] != 2'(RESP_OKAY)) fail($sformatf("THR_X write answered %h during a clk_core reset", frame));
      ring_register[THR_X] = value;
      wait_ring(RESET_RING_CYCLES);
      core_reset_request = 1'b0;
      wait_core(4);
      core_reset_landed();
      read_expect(THR_X, 0, value, "THR_X kept through a clk_core reset");
    endtask

    // a core read waits for the clk_core side, and rst_core_n falls `offset` cycles after its last word
    task automatic core_reset_in_read(int offset);
      int last_stamp;
      logic [47:0] frame;
      int stamp;
      bit answered;
      ring_queue_frame(frame_head(0, KIND_READ, 0, 51), OFFSET + 25, 16'h0000);
      gated_read_busy = 1'b1;
      ring_flush(last_stamp);
      wait_core(offset);
      @(negedge clk_core);
      assert_core_reset();
      ring_receive(frame, stamp, answered, 60);
      gated_read_busy = 1'b0;
      if (!answered) fail($sformatf("core read lost in a clk_core reset %0d cycles after its request", offset));
      else if (frame !== {frame_head(0, KIND_RESPONSE, RESP_SLVERR, 51), 16'(OFFSET + 25), 16'h0000} &&
               frame !== {frame_head(0, KIND_RESPONSE, RESP_OKAY, 51), 16'(OFFSET + 25), 16'h0000})
        fail($sformatf("core read in a clk_core reset answered %h", frame));
      wait_ring(RESET_RING_CYCLES);
      core_reset_request = 1'b0;
      wait_core(4);
      core_reset_landed();
    endtask

    // A REWRITE_COUNT read whose last word is taken `offset` clk_ring cycles after the one at which
    // rst_core_n is released, with no traffic. While the clk_core side is in reset it answers SLVERR,
    // and once it has been out of reset for two synchronizer stages each way it answers the cleared count.
    task automatic count_read_at_core_release(int offset);
      int queue_at;
      int last_stamp;
      int stamp;
      logic [47:0] frame;
      bit answered;
      queue_at = RESET_RING_CYCLES + offset - 3;
      @(negedge clk_ring);
      assert_core_reset();
      if (queue_at <= RESET_RING_CYCLES) begin
        wait_ring(queue_at);
        ring_queue_frame(frame_head(0, KIND_READ, 0, 52), REWRITE_COUNT, 16'h0000);
        wait_ring(RESET_RING_CYCLES - queue_at);
        core_reset_request = 1'b0;
      end else begin
        wait_ring(RESET_RING_CYCLES);
        core_reset_request = 1'b0;
        wait_ring(queue_at - RESET_RING_CYCLES);
        ring_queue_frame(frame_head(0, KIND_READ, 0, 52), REWRITE_COUNT, 16'h0000);
      end
      ring_flush(last_stamp);
      ring_receive(frame, stamp, answered);
      if (!answered)
        fail($sformatf("no answer to a REWRITE_COUNT read %0d clk_ring cycles after a clk_core release", offset));
      else if (frame[47:16] !== {frame_head(0, KIND_RESPONSE, frame[41:40], 52), 16'(REWRITE_COUNT)} ||
               (!(frame[41:40] == RESP_SLVERR && frame[15:0] == 0 && offset <= 4) &&
                !(frame[41:40] == RESP_OKAY && frame[15:0] == model.rewrite_count && offset > 0)))
        fail($sformatf("REWRITE_COUNT read %0d clk_ring cycles after a clk_core release answered %h", offset, frame));
      else note($sformatf("REWRITE_COUNT read %0d clk_ring cycles after a clk_core release answered %0d", offset,
                          frame[41:40]));
      core_reset_landed();
    endtask

    task automatic run_reset_core();
      bit [31:0] tracks;
      int last_stamp;
      logic [47:0] frame;
      int stamp;
      bit answered;
      int response;
      int data;
      int count_before;
      tracks = 32'hFF00_0000;
      cycle_limit = 50000;
      configure(tracks, 160, 191);

      // rst_core_n in each cycle of a snapshot handshake and of a core read
      for (int offset = 0; offset <= 40; offset += (offset < 16 ? 1 : 3)) begin
        core_reset_in_snapshot(offset, 16'h0100 + offset);
        core_reset_in_read(offset);
      end
      config_write(THR_X, 400);

      // a REWRITE_COUNT read whose last word comes from 3 clk_ring cycles before the release to 8 after it
      for (int offset = -3; offset <= 8; offset++) count_read_at_core_release(offset);

      // traffic, then rst_core_n in mid-traffic with a core read waiting
      read_mode = 1;
      write_mode = 1;
      ready_mode = 2;
      ready_percent = 60;
      wait_core(100);
      align_samples(20, 90);
      start_write(9000);
      wait_acquired(32'h0F00_0000, 4000);
      check_rewrite_count("in traffic before a clk_core reset");
      count_before = model.rewrite_count;
      if (count_before == 0) fail("no record flagged for rewrite before the clk_core reset");
      else note($sformatf("%0d records flagged for rewrite before the clk_core reset", count_before));
      ring_queue_frame(frame_head(0, KIND_READ, 0, 60), COEF + 16'h300, 16'h0000);
      ring_flush(last_stamp);
      assert_core_reset();
      ring_receive(frame, stamp, answered, 60);
      if (!answered || frame !== {frame_head(0, KIND_RESPONSE, RESP_SLVERR, 60), 16'(COEF + 16'h300), 16'h0000})
        fail($sformatf("core read cut by a clk_core reset answered %h", frame));
      read_expect(TRACK_EN_HI, 0, 16'hFF00, "TRACK_EN_HI during a clk_core reset");

      // a core-side read that arrives while the clk_core side is in reset cannot be answered
      read_expect(ACQ_HI, RESP_SLVERR, 0, "ACQ_HI during a clk_core reset");
      read_expect(COEF + 16'h311, RESP_SLVERR, 0, "COEF during a clk_core reset");
      read_expect(REWRITE_COUNT, RESP_SLVERR, 0, "REWRITE_COUNT during a clk_core reset");
      wait_ring(RESET_RING_CYCLES);

      // every input is already active at the first edge after the release
      core_reset_request = 1'b0;
      wait_core(32);
      land_snapshot();
      read_raw(STATUS, response, data, answered);
      if (!answered || response != 0 || !data[0]) fail($sformatf("STATUS right after a clk_core reset %0d %h", response, data));
      check_rewrite_count("after a clk_core reset in traffic");
      if (model.rewrite_count >= count_before)
        fail($sformatf("%0d records flagged since the clk_core reset, so a count kept through it cannot be told apart",
                       model.rewrite_count));
      check_core_register(ACQ_HI, "ACQ_HI after a clk_core reset");
      check_core_register(OFFSET + 24, "OFFSET 24 after a clk_core reset");
      check_coefficients(24);
      wait_acquired(32'h0300_0000, 4000);

      // a record offered while grade_ready is low is withdrawn by the reset
      ready_mode = 0;
      while (grade_valid !== 1'b1) wait_core(1);
      wait_core(3);
      core_reset_request = 1'b1;
      wait_ring(RESET_RING_CYCLES);
      core_reset_request = 1'b0;
      ready_mode = 2;
      wait_core(32);
      land_snapshot();
      check_rewrite_count("after a clk_core reset that withdrew a record");
      wait_acquired(32'h0300_0000, 4000);
      write_left = 0;
      wait_core(300);
      freeze();
      check_acquisition_registers();
      check_offsets(tracks, 1'b1);
      check_coefficients(24);
      check_coefficients(25);
      check_logs(4);
    endtask

    // a configuration write starts a snapshot, and rst_ring_n falls `offset` clk_core cycles after its last word
    task automatic ring_reset_in_snapshot(int offset);
      int last_stamp;
      ring_queue_frame(frame_head(0, KIND_WRITE, 0, 70), THR_X, 16'(16'h0200 + offset));
      ring_flush(last_stamp);
      allow_cut_output = 1'b1;
      wait_core(offset);
      @(negedge clk_core);
      assert_ring_reset();
      wait_ring(RESET_RING_CYCLES);
      rx_frame.delete();
      rx_stamps.delete();
      ring_reset_request = 1'b0;
      wait_ring(4);
      allow_cut_output = 1'b0;
      wait_ring(2 * SNAPSHOT_WAIT);
      land_snapshot();
      read_expect(THR_X, 0, 16'h0190, "THR_X after a clk_ring reset");
      check_status("after a clk_ring reset in a snapshot");
    endtask

    // a core read waits for the clk_core side, and rst_ring_n falls `offset` clk_core cycles after its last word
    task automatic ring_reset_in_read(int offset);
      int last_stamp;
      ring_queue_frame(frame_head(0, KIND_READ, 0, 71), OFFSET + 2, 16'h0000);
      gated_read_busy = 1'b1;
      ring_flush(last_stamp);
      allow_cut_output = 1'b1;
      wait_core(offset);
      @(negedge clk_core);
      assert_ring_reset();
      wait_ring(RESET_RING_CYCLES);
      gated_read_busy = 1'b0;
      while (rx_frame.size() > 0) begin
        logic [47:0] frame;
        frame = rx_frame.pop_front();
        void'(rx_stamps.pop_front());
        if (frame !== {frame_head(0, KIND_RESPONSE, RESP_OKAY, 71), 16'(OFFSET + 2), 16'h0000})
          fail($sformatf("core read before a clk_ring reset answered %h", frame));
      end
      ring_reset_request = 1'b0;
      wait_ring(4);
      allow_cut_output = 1'b0;
      wait_ring(2 * SNAPSHOT_WAIT);
      land_snapshot();
      check_core_register(OFFSET + 2, "OFFSET 2 after a clk_ring reset in a read");
    endtask

    task automatic run_reset_ring();
      bit [31:0] tracks;
      int last_stamp;
      tracks = 32'h0000_00FF;
      cycle_limit = 50000;

      // rst_ring_n in each cycle of a snapshot handshake and of a core read
      for (int offset = 0; offset <= 40; offset += (offset < 16 ? 1 : 3)) begin
        ring_reset_in_snapshot(offset);
        ring_reset_in_read(offset);
      end

      // traffic, then rst_ring_n with a frame half sent, inside a stretch of the write where both streams rest
      configure(tracks, 160, 191);
      read_mode = 1;
      write_mode = 1;
      ready_mode = 2;
      ready_percent = 70;
      wait_core(100);
      align_samples(20, 90);
      start_write(6000);
      wait_acquired(tracks, 6000);
      freeze();
      tx_word.push_back({2'b11, frame_head(0, KIND_WRITE, 0, 80)});
      tx_word.push_back({2'b10, 16'(TRACK_EN_LO)});
      ring_flush(last_stamp);
      allow_cut_output = 1'b1;
      assert_ring_reset();

      // frames sent during the reset are neither answered nor forwarded
      wait_ring(4);
      ring_queue_frame(frame_head(0, KIND_READ, 0, 81), THR_E, 16'h0000);
      ring_queue_frame(frame_head(2, KIND_READ, 0, 82), THR_E, 16'h0000);
      wait_ring(RESET_RING_CYCLES - 4);
      rx_frame.delete();
      rx_stamps.delete();
      allow_cut_output = 1'b0;

      // a request whose first word meets the first edge after the release
      ring_reset_request = 1'b0;
      tx_word.delete();
      tx_word.push_back(18'd0);
      tx_word.push_back(18'd0);
      read_expect(TRACK_EN_LO, 0, 0, "TRACK_EN_LO at the first cycle after a clk_ring reset");
      for (int a = 0; a <= RING_STATUS; a++) read_expect(a, 0, ring_read_value(a), $sformatf("ring register %h", a));

      // the reset values reach the core in the snapshot that follows the release
      wait_ring(2 * SNAPSHOT_WAIT);
      land_snapshot();
      check_acquisition_registers();
      check_status("after a clk_ring reset in a write");
      read_mode = 1;
      write_mode = 1;
      wait_core(600);
      write_left = 0;
      wait_core(300);
      freeze();
      check_acquisition_registers();
      check_coefficients(2);
      check_logs(4);

      // rst_ring_n for the minimum length with both streams running and records flowing
      ring_reset_in_traffic(tracks);

      // rst_ring_n in each clk_core cycle of a REWRITE_COUNT read
      ring_reset_in_count_reads();
    endtask

    // A REWRITE_COUNT read, and rst_ring_n falling `offset` clk_core cycles after its last word while
    // flagged records are accepted. A response that left before the reset and the read repeated at
    // the first clk_ring edge after the release both hold every record counted up to them.
    task automatic ring_reset_in_count_read(int offset, inout int answers);
      int last_stamp;
      int low;
      int high;
      int response;
      int data;
      bit answered;
      low = model.rewrite_count;
      ring_queue_frame(frame_head(0, KIND_READ, 0, 73), REWRITE_COUNT, 16'h0000);
      ring_flush(last_stamp);
      allow_cut_output = 1'b1;
      wait_core(offset);
      @(negedge clk_core);
      assert_ring_reset();
      high = model.rewrite_count;
      wait_ring(RESET_RING_CYCLES);
      while (rx_frame.size() > 0) begin
        logic [47:0] frame;
        frame = rx_frame.pop_front();
        void'(rx_stamps.pop_front());
        answers++;
        if (frame[47:16] !== {frame_head(0, KIND_RESPONSE, RESP_OKAY, 73), 16'(REWRITE_COUNT)} ||
            !count_between(int'(frame[15:0]), low, high))
          fail($sformatf("REWRITE_COUNT read, clk_ring reset %0d cycles later, answered %h, the model counted %0d to %0d",
                         offset, frame, low, high));
      end
      ring_reset_request = 1'b0;
      tx_word.delete();
      tx_word.push_back(18'd0);
      tx_word.push_back(18'd0);
      read_rewrite_count(response, data, answered, low, high);
      allow_cut_output = 1'b0;
      if (!answered || response != 0 || !count_between(data, low, high))
        fail($sformatf("REWRITE_COUNT read %0d (answer %0d) after a clk_ring reset %0d cycles in, model %0d to %0d",
                       data, response, offset, low, high));
    endtask

    // Every segment is flagged, and the records wait in the logs while the streams rest. They are
    // accepted a few at a time through the resets, so the count moves while each read crosses.
    task automatic ring_reset_in_count_reads();
      int count_before;
      int last_stamp;
      int stamp;
      logic [47:0] frame;
      bit answered;
      longint sent_edge;
      int latency;
      int answers;
      cycle_limit = core_edge + 40000;
      configure('1, 160, 191, 16'hFFFF, 0, 0, 1, 0, 0);
      read_mode = 1;
      write_mode = 1;
      ready_mode = 0;
      align_samples(20, 90);
      start_write(30000);
      wait_core(6000);
      read_mode = 0;
      write_mode = 0;
      wait_core(40);

      // The offsets run past the response of a read without reset.
      ring_queue_frame(frame_head(0, KIND_READ, 0, 72), REWRITE_COUNT, 16'h0000);
      ring_flush(last_stamp);
      sent_edge = core_edge;
      ring_receive(frame, stamp, answered);
      latency = int'(core_edge - sent_edge);
      if (!answered || frame !== {frame_head(0, KIND_RESPONSE, RESP_OKAY, 72), 16'(REWRITE_COUNT),
                                  16'(model.rewrite_count)})
        fail($sformatf("REWRITE_COUNT read with the streams at rest answered %h", frame));
      ready_mode = 2;
      ready_percent = 1;
      count_before = model.rewrite_count;
      answers = 0;
      for (int offset = 0; offset <= latency + 8; offset++) ring_reset_in_count_read(offset, answers);
      if (grade_valid !== 1'b1) fail("the flagged records ran out before the last clk_ring reset");
      note($sformatf("clk_ring resets 0 to %0d cycles into REWRITE_COUNT reads: %0d answered first, %0d flagged accepted",
                     latency + 8, answers, model.rewrite_count - count_before));
      wait_ring(2 * SNAPSHOT_WAIT);
      land_snapshot();
      ready_mode = 1;
      wait_drained(4000);
      check_core_register(REWRITE_COUNT, "REWRITE_COUNT after the clk_ring resets");
      write_left = 0;
    endtask

    // The streams stop at the release, before the snapshot that brings the reset values can
    // land, so that the model takes it between the same two samples as the core side.
    task automatic ring_reset_in_traffic(bit [31:0] tracks);
      int last_stamp;
      longint edges_before;
      longint samples_before;
      cycle_limit = core_edge + 20000;
      configure(tracks, 160, 191);
      read_mode = 1;
      write_mode = 1;
      ready_mode = 2;
      ready_percent = 70;
      align_samples(20, 90);
      start_write(8000);
      wait_acquired(tracks, 6000);
      wait_core(pick(100, 400));
      tx_word.push_back({2'b11, frame_head(0, KIND_WRITE, 0, 84)});
      tx_word.push_back({2'b10, 16'(TRACK_EN_LO)});
      ring_flush(last_stamp);
      allow_cut_output = 1'b1;
      @(negedge clk_ring);
      assert_ring_reset();
      edges_before = core_edge;
      samples_before = samples_now;
      wait_ring(RESET_RING_CYCLES - 1);
      @(negedge clk_ring);
      rx_frame.delete();
      rx_stamps.delete();
      allow_cut_output = 1'b0;
      if (samples_now - samples_before != core_edge - edges_before)
        fail("the samples did not run through the clk_ring reset");

      // a request whose first word meets the first edge after the release
      ring_reset_request = 1'b0;
      read_mode = 0;
      write_mode = 0;
      tx_word.delete();
      tx_word.push_back(18'd0);
      tx_word.push_back(18'd0);
      read_expect(TRACK_EN_LO, 0, 0, "TRACK_EN_LO at the first cycle after a clk_ring reset in traffic");
      for (int a = 0; a <= RING_STATUS; a++) read_expect(a, 0, ring_read_value(a), $sformatf("ring register %h", a));
      wait_ring(2 * SNAPSHOT_WAIT);
      land_snapshot();
      wait_drained(2000);
      check_acquisition_registers();
      check_status("after a clk_ring reset in traffic");
      read_mode = 1;
      write_mode = 1;
      wait_core(300);
      write_left = 0;
      wait_core(300);
      freeze();
      check_coefficients(3);
      check_logs(4);
    endtask

    // pick n distinct tracks
    function automatic bit [31:0] pick_tracks(int n);
      bit [31:0] tracks;
      int track;
      tracks = '0;
      while ($countones(tracks) < n) begin
        track = pick(0, TRACKS - 1);
        tracks[track] = 1'b1;
      end
      return tracks;
    endfunction

    task automatic check_after_reset(bit [31:0] tracks, string what);
      check_status(what);
      check_gate_close(what);
      check_core_register(REWRITE_COUNT, what);
      check_acquisition_registers();
      for (int p = 0; p < PARTS; p++) begin
        check_core_register(LOG_WPTR + p, "LOG_WPTR");
        check_core_register(LOG_DROP + p, "LOG_DROP");
      end
      check_offsets(tracks, 1'b0);
      for (int t = 0; t < TRACKS; t++) if (tracks[t]) begin
        check_coefficients(t);
        break;
      end
    endtask

    task automatic run_reset_both();
      bit [31:0] tracks;
      int last_stamp;
      cycle_limit = 50000;
      tracks = pick_tracks(8);
      note($sformatf("tracks %h", tracks));

      // The lowest track's tape delay lies one above the one-delay window used later, so
      // there it is acquired at 175 although its sum at 176 is larger.
      for (int t = 0; t < TRACKS; t++) if (tracks[t]) begin
        true_delay[t] = 176;
        break;
      end
      configure(tracks, 160, 191);
      read_mode = 2;
      read_percent = 85;
      write_mode = 2;
      write_percent = 90;
      ready_mode = 2;
      ready_percent = 70;
      wait_core(100);
      align_samples(20, 90);
      start_write(pick(3000, 5000));
      for (int n = 0; n < 6; n++) begin
        wait_core(pick(200, 500));
        read_expect(THR_E, 0, ring_read_value(THR_E), "THR_E in traffic");
      end

      // both resets together for the minimum length, in traffic and in a frame
      tx_word.push_back({2'b11, frame_head(0, KIND_READ, 0, 90)});
      tx_word.push_back({2'b10, 16'(OFFSET)});
      ring_flush(last_stamp);
      allow_cut_output = 1'b1;
      wait_core(pick(0, 4));
      @(negedge clk_ring);
      assert_core_reset();
      assert_ring_reset();
      write_left = 0;
      wait_ring(RESET_RING_CYCLES - 1);
      @(negedge clk_ring);
      ring_reset_request = 1'b0;
      core_reset_request = 1'b0;
      read_mode = 0;
      write_mode = 0;
      wait_ring(4);
      rx_frame.delete();
      rx_stamps.delete();
      allow_cut_output = 1'b0;
      wait_first_snapshot();
      for (int a = 0; a <= RING_STATUS; a++) read_expect(a, 0, ring_read_value(a), $sformatf("ring register %h", a));
      check_after_reset(tracks, "after both resets");

      // traffic again from the reset state, with a high bound below the low one
      configure(tracks, 175, 150);
      read_mode = 2;
      write_mode = 2;
      align_samples(20, 90);
      start_write(pick(2500, 3500));
      wait_core(2000);

      // rst_core_n alone for the minimum length, both streams at rest inside the write
      freeze();
      wait_core(pick(0, 7));
      assert_core_reset();
      wait_ring(RESET_RING_CYCLES);
      core_reset_request = 1'b0;
      wait_core(4);
      wait_first_snapshot();
      check_after_reset(tracks, "after the clk_core reset");
      read_expect(TRACK_EN_LO, 0, ring_read_value(TRACK_EN_LO), "TRACK_EN_LO kept");
      read_mode = 2;
      write_mode = 2;
      wait_core(2500);

      // The window holds the delay 175 alone, and the sums at larger delays of its step are
      // no candidates.
      freeze();
      check_acquisition_registers();
      check_offsets(tracks, 1'b0);
      for (int t = 0; t < TRACKS; t++) if (tracks[t]) begin
        if (!model.acquired[t] || model.delay[t] != 175)
          fail($sformatf("track %0d was not acquired at 175 in the one-delay window", t));
        break;
      end

      // rst_ring_n alone for the minimum length
      @(negedge clk_ring);
      assert_ring_reset();
      wait_ring(RESET_RING_CYCLES - 1);
      @(negedge clk_ring);
      ring_reset_request = 1'b0;
      wait_ring(4);
      for (int a = 0; a <= RING_STATUS; a++) read_expect(a, 0, ring_read_value(a), $sformatf("ring register %h", a));
      wait_ring(2 * SNAPSHOT_WAIT);
      land_snapshot();
      check_acquisition_registers();
      read_mode = 2;
      write_mode = 2;
      wait_core(500);
      write_left = 0;
      wait_core(300);
      freeze();
      check_logs(2);

      // both resets together in each cycle of a snapshot handshake and of a core read
      cycle_limit = core_edge + 40000;
      for (int offset = 0; offset <= 40; offset += (offset < 16 ? 1 : 3)) begin
        both_resets_in_transfer(offset, 1'b0);
        both_resets_in_transfer(offset, 1'b1);
      end
      check_after_reset(tracks, "after both resets in the transfers");
    endtask

    // A configuration write or a core read, and both resets falling together `offset` clk_core
    // cycles after its last word, for the minimum length
    task automatic both_resets_in_transfer(int offset, bit read);
      int last_stamp;
      if (read) begin
        ring_queue_frame(frame_head(0, KIND_READ, 0, 94), OFFSET + 3, 16'h0000);
        gated_read_busy = 1'b1;
      end else begin
        ring_queue_frame(frame_head(0, KIND_WRITE, 0, 95), THR_X, 16'(16'h0300 + offset));
      end
      ring_flush(last_stamp);
      allow_cut_output = 1'b1;
      wait_core(offset);
      @(negedge clk_core);
      assert_core_reset();
      assert_ring_reset();
      gated_read_busy = 1'b0;
      wait_ring(RESET_RING_CYCLES);
      core_reset_request = 1'b0;
      ring_reset_request = 1'b0;
      wait_ring(4);
      rx_frame.delete();
      rx_stamps.delete();
      allow_cut_output = 1'b0;
      wait_first_snapshot();
      read_expect(THR_X, 0, ring_read_value(THR_X), $sformatf("THR_X after both resets %0d cycles into a transfer",
                                                              offset));
      check_status($sformatf("after both resets %0d cycles into a transfer", offset));
    endtask

    // ------------------------------------------------------------------
    // random: a mix of writes, stream gaps, stalls, REACQ and register checks

    task automatic run_random();
      bit [31:0] tracks;
      int steps [5];
      int action;
      int track;
      cycle_limit = 40000;
      tracks = pick_tracks(pick(6, 10));
      note($sformatf("tracks %h", tracks));
      steps = '{16'h0054, 16'h0043, 16'h0032, 16'h0065, 16'h0021};

      // A margin of 0 lets a periodic track be acquired at one of its equal peaks, and a
      // low window bound under 96 is raised to 96 on the clk_core side.
      for (int t = 0; t < TRACKS; t++) if (tracks[t]) begin
        bit_period[t] = 6;
        break;
      end
      configure(tracks, 60, 191, 64, 0, pick(0, 2), 1, pick(0, 3), pick(60, 400), pick(100, 400), steps[pick(0, 4)]);
      read_mode = 1;
      write_mode = 1;
      ready_mode = 2;
      ready_percent = 80;
      wait_core(100);
      align_samples(20, 90);
      start_write(pick(3000, 5000));
      wait_core(3000);
      for (int phase = 0; phase < 10; phase++) begin
        read_mode = pick(1, 2);
        read_percent = pick(50, 95);
        write_mode = pick(1, 2);
        write_percent = pick(60, 100);
        ready_mode = pick(0, 2);
        ready_percent = pick(30, 100);
        action = pick(0, 4);
        case (action)
          0: begin
            if (!model.outstanding) align_samples(20, 90);
            start_write(pick(50, 2500));
            wait_core(pick(300, 1500));
          end
          1: begin
            freeze();
            check_acquisition_registers();
            check_offsets(tracks, 1'b0);
            for (int t = 0; t < TRACKS; t++) if (tracks[t] && model.acquired[t]) begin
              check_coefficients(t);
              break;
            end
            check_logs(1);
          end
          2: begin
            freeze();
            if (model.outstanding && model.acquired != 0) begin
              track = pick(0, TRACKS - 1);
              while (!model.acquired[track]) track = (track + 1) % TRACKS;
              config_write(track < 16 ? REACQ_LO : REACQ_HI, 1 << (track % 16));
              check_acquisition_registers();
            end
          end
          3: begin
            track = pick(0, TRACKS - 1);
            noise_level[track] = 40;
            wait_core(pick(800, 1600));
            noise_level[track] = 2;
          end
          default: wait_core(pick(300, 1200));
        endcase
      end
      write_left = 0;
      ready_mode = 1;
      read_mode = 1;
      write_mode = 1;
      wait_core(400);
      freeze();
      check_acquisition_registers();
      check_offsets(tracks, 1'b0);
      check_logs(2);
    endtask
