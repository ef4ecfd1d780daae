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
      seen = '0;
      waited = 0;
      while ((model.acquired & tracks) != tracks && waited < 20000) begin
        for (int t = 0; t < TRACKS; t++) begin
          if (model.acquired[t] && !seen[t]) begin
            seen[t] = 1'b1;
            burst_start[t] = samples_now + 8;
            burst_end[t] = samples_now + 1 + ((32 * model.track_slot(t) - samples_now - 1) & 1023);
            if (burst_end[t] > burst_start[t] + 100) burst_end[t] = burst_start[t] + 100;
          end
          garbage[t] = seen[t] && samples_now >= burst_start[t] && samples_now < burst_end[t];
        end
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
      wait_core(1100);
      if (model.acquired != tracks) fail($sformatf("single misses cleared tracks %h", tracks & ~model.acquired));

      // end of the write and its last records
      write_left = 0;
      wait_core(400);
      freeze();
      check_status("after the write");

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
      tracks = '1;
      cycle_limit = 70000;
      for (int t = 0; t < TRACKS; t++) true_delay[t] = 170;

      // A cross-track limit of 544 per sample lies far above the crosstalk's energy, so only
      // residual excess flags a segment. Track 0 reads back with heavy noise, so every record
      // of it is a miss, and with LOSS_COUNT at 0 the misses go on past 15 without a clear.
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
      if (model.miss_count[0] < 16)
        fail($sformatf("track 0 has %0d consecutive misses, expected 16 or more", model.miss_count[0]));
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
      // see only bits that were never written, which count as 0 even though they match the
      // readback at every delay, so each fails.
      if (model.range_count != 4) fail("the ranges retired before the searches after the writes");
      config_write(REACQ_LO, 16'hFFFF);
      config_write(REACQ_HI, 16'hFFFF);
      check_acquisition_registers();
      read_mode = 1;
      write_mode = 1;
      while (model.range_count > 0 || model.search_running()) wait_core(16);
      if ((model.failed & tracks) == 0) fail("no search failed after the last write");
      note($sformatf("after the writes acquired %h failed %h", model.acquired, model.failed));
      wait_core(100);
      freeze();
      check_status("after the searches");
      check_acquisition_registers();
      check_offsets(tracks, 1'b0);
      for (int t = 0; t < TRACKS; t++) check_coefficients(t);
      check_logs(4);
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
      check_acquisition_registers();
      check_coefficients(16);
      check_coefficients(23);
      check_logs(10);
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
    // re-acquisition after a tape slip through LOSS_COUNT, a 40-cycle rd_valid gap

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
    endtask

    // ------------------------------------------------------------------
    // edges: DC offset on the edge tracks, partial segments against the mean
    // threshold, acquisition inside a write, an unacquired track at the end of
    // the writes and the flush that closes it, and flushes of a whole partition
    // that meet a boundary one to seven edges later, and a centre coefficient
    // driven to both of its limits

    task automatic run_edges();
      bit [31:0] tracks;
      longint retire_edge;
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
      start_write(1500);
      wait_write_done();

      // the last range retires and flushes the open segment of the unacquired track
      while (model.range_count > 0) wait_core(1);
      retire_edge = core_edge;

      // With no write outstanding, firmware shortens the step and narrows the window while
      // the dead track's search is still in its first try. The repeat takes the new values,
      // so it ends earlier than the old ones would let it.
      read_mode = 2;
      read_percent = 30;
      config_write(ACQ_LEN, 1);
      config_write(WIN_LO, 150);
      config_write(WIN_HI, 160);
      if (!model.search_running() || model.search_attempt != 0 || model.search_phase == model.SEARCH_APPLY)
        fail("the search after the retirement was not in its first try when the configuration landed");
      while (model.search_running()) wait_core(1);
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
    // back while it stands at the limit.
    task automatic drive_to_limit(int level, int limit);
      int waited;
      held_level[1] = level;
      for (int tries = 0; tries < 20; tries++) begin
        read_mode = 1;
        write_mode = 1;
        waited = 0;
        while (model.coef_a[1][1] != limit && waited < 8000) begin
          wait_core(1);
          waited++;
        end
        freeze();
        if (model.coef_a[1][1] == limit) break;
      end
      if (model.coef_a[1][1] != limit)
        fail($sformatf("the centre coefficient of track 1 stands at %0d, not at %0d", model.coef_a[1][1], limit));
      else note($sformatf("track 1 at the limit %0d", limit));
      check_coefficients(1);
    endtask

    task automatic edges_limits();
      cycle_limit = core_edge + 60000;
      configure(32'h0000_00FF, 160, 191, 64, 32, 3, 1, 0, 400, 400, 16'h0077);
      read_mode = 1;
      write_mode = 1;
      ready_mode = 1;
      align_samples(20, 90);
      start_write(40000);
      wait_acquired(32'h0000_0007, 8000);
      bit_pattern[0] = 16'h0068;
      bit_pattern[1] = 16'h0056;
      bit_pattern[2] = 16'h0067;
      for (int t = 0; t < 3; t++) pattern_length[t] = 7;
      held[1] = 1'b1;
      drive_to_limit(127, 8191);
      drive_to_limit(-127, -8192);
      drive_to_limit(127, 8191);
      for (int t = 0; t < 3; t++) pattern_length[t] = 0;
      held[1] = 1'b0;
      write_left = 0;
      wait_core(400);
      freeze();
      check_coefficients(0);
      check_coefficients(2);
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
      int read_only [10];
      int no_register [18];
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
      read_only = '{STATUS, ACQ_LO, FAIL_HI, GATE_CLOSE, LOG_WPTR + 2, LOG_DROP + 1, OFFSET + 5,
                    COEF + 16'h108, COEF + 16'h372, LOG + 16'h123};
      foreach (read_only[n]) write_expect(read_only[n], 16'h1234, RESP_SLVERR, $sformatf("read-only %h", read_only[n]));
      check_core_register(OFFSET + 5, "OFFSET 5");
      check_core_register(COEF + 16'h108, "COEF");
      check_acquisition_registers();

      // addresses that hold no register
      no_register = '{16'h000F, 16'h0010, 16'h00FF, 16'h010E, 16'h011F, 16'h0140, 16'h01FF, 16'h0205, 16'h0207,
                      16'h020C, 16'h020F, 16'h0280, 16'h03F8, 16'h0600, 16'h0FFF, 16'h2000, 16'h8000, 16'hFFFF};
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

    task automatic run_reset_core();
      bit [31:0] tracks;
      int last_stamp;
      logic [47:0] frame;
      int stamp;
      bit answered;
      int response;
      int data;
      tracks = 32'hFF00_0000;
      cycle_limit = 50000;
      configure(tracks, 160, 191);

      // rst_core_n in each cycle of a snapshot handshake and of a core read
      for (int offset = 0; offset <= 40; offset += (offset < 16 ? 1 : 3)) begin
        core_reset_in_snapshot(offset, 16'h0100 + offset);
        core_reset_in_read(offset);
      end
      config_write(THR_X, 400);

      // traffic, then rst_core_n in mid-traffic with a core read waiting
      read_mode = 1;
      write_mode = 1;
      ready_mode = 2;
      ready_percent = 60;
      wait_core(100);
      align_samples(20, 90);
      start_write(9000);
      wait_acquired(32'h0F00_0000, 4000);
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
      wait_ring(RESET_RING_CYCLES);

      // every input is already active at the first edge after the release
      core_reset_request = 1'b0;
      wait_core(32);
      land_snapshot();
      read_raw(STATUS, response, data, answered);
      if (!answered || response != 0 || !data[0]) fail($sformatf("STATUS right after a clk_core reset %0d %h", response, data));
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
