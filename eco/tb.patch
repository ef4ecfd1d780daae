diff -ru a/tb/rwv_model.sv b/tb/rwv_model.sv
--- a/tb/rwv_model.sv
+++ b/tb/rwv_model.sv
@@ -141,6 +141,9 @@
   int records_made;
   longint count_made;
 
+  // records with the rewrite bit accepted on the grading stream since the clk_core reset
+  int rewrite_count;
+
   function automatic int clamp_delay(int value);
     if (value < DELAY_MIN) return DELAY_MIN;
     if (value > DELAY_MAX) return DELAY_MAX;
@@ -278,6 +281,7 @@
         for (int m = 0; m < 4; m++) update_b[s][t][m] = 0;
       end
     end
+    rewrite_count = 0;
     search_phase = SEARCH_IDLE;
     search_track = 0;
     search_last = TRACKS - 1;
@@ -319,8 +323,9 @@
   endtask
 
   // bench reports a record accepted on the grading stream
-  task automatic record_accepted(int part);
+  task automatic record_accepted(int part, bit rewrite);
     if (log_unsent[part] > 0) log_unsent[part]--;
+    if (rewrite) rewrite_count = (rewrite_count + 1) & 16'hFFFF;
   endtask
 
   task automatic push_history();
diff -ru a/tb/rwv_tb.sv b/tb/rwv_tb.sv
--- a/tb/rwv_tb.sv
+++ b/tb/rwv_tb.sv
@@ -46,6 +46,7 @@
   localparam int GATE_CLOSE = 16'h0105;
   localparam int LOG_WPTR = 16'h0106;
   localparam int LOG_DROP = 16'h010A;
+  localparam int REWRITE_COUNT = 16'h010E;
   localparam int OFFSET = 16'h0120;
   localparam int COEF = 16'h0200;
   localparam int LOG = 16'h1000;
@@ -192,6 +193,10 @@
   int write_left;
   bit core_reset_request;
 
+  // grade_ready and wr_gate are also high at these single edges
+  longint ready_edge;
+  longint gate_edge;
+
   // The formatter repeats what the tape already holds while the gate is low, so bits
   // that were never written still match the readback.
   bit echo_tape;
@@ -285,9 +290,9 @@
     write_valid = write_mode == 1 || (write_mode == 2 && tb.stimulus_chance(write_percent));
     if (rest_in_decision && (model.search_phase == model.SEARCH_DECIDE || model.search_phase == model.SEARCH_APPLY))
       write_valid = 1'b0;
-    gate_now = write_left > 0;
+    gate_now = write_left > 0 || core_edge == gate_edge;
     if (write_valid && write_left > 0) write_left--;
-    ready = ready_mode == 1 || (ready_mode == 2 && tb.stimulus_chance(ready_percent));
+    ready = ready_mode == 1 || (ready_mode == 2 && tb.stimulus_chance(ready_percent)) || core_edge == ready_edge;
     value = tb.next_random(stimulus_state);
     bits = value[47:16];
     for (int t = 0; t < TRACKS; t++) begin
@@ -643,7 +648,7 @@
         merged = model.expect_merged[part][found];
         model.take_expected(part, found);
       end
-      model.record_accepted(part);
+      model.record_accepted(part, data[58]);
 
       // Field rules that hold whatever the model says. The rewrite bit of a merged record
       // combines those of its parts, so only its count bound is judged here.
@@ -781,6 +786,7 @@
     function automatic int core_decode(int address);
       int offset;
       if (address >= STATUS && address <= LOG_DROP + 3) return 0;
+      if (address == REWRITE_COUNT) return 0;
       if (address >= OFFSET && address < OFFSET + TRACKS) return 0;
       if (address >= COEF && address < COEF + 16'h0400) begin
         offset = address & 16'h00FF;
@@ -796,6 +802,7 @@
       int part;
       int channel;
       int entry;
+      if (address == REWRITE_COUNT) return model.rewrite_count & 16'hFFFF;
       if (address == ACQ_LO) return int'(model.acquired[15:0]);
       if (address == ACQ_HI) return int'(model.acquired[31:16]);
       if (address == FAIL_LO) return int'(model.failed[15:0]);
@@ -821,7 +828,8 @@
     task automatic read_raw(input int address, output int response, output int data, output bit answered);
       int latency;
       bit gated;
-      gated = address >= 16'h0100 && address != STATUS && address != GATE_CLOSE && core_decode(address) != 2;
+      gated = address >= 16'h0100 && address != STATUS && address != GATE_CLOSE && address != REWRITE_COUNT &&
+              core_decode(address) != 2;
       if (gated) gated_read_busy = 1'b1;
       ring_access(KIND_READ, address, 0, response, data, answered, latency);
       if (gated) begin
@@ -837,7 +845,8 @@
       bit answered;
       int latency;
       bit gated;
-      gated = address >= 16'h0100 && address != STATUS && address != GATE_CLOSE && expect_response == 0;
+      gated = address >= 16'h0100 && address != STATUS && address != GATE_CLOSE && address != REWRITE_COUNT &&
+              expect_response == 0;
       if (gated) gated_read_busy = 1'b1;
       ring_access(KIND_READ, address, 0, response, data, answered, latency);
       if (gated) begin
@@ -931,6 +940,37 @@
                           gate_close_low & 16'hFFFF, gate_close_high & 16'hFFFF));
     endtask
 
+    // The count only rises, so a read in traffic must return one of the values that the model
+    // held between the request and the response, modulo 2^16.
+    function automatic bit count_between(int value, int low, int high);
+      return ((value - low) & 16'hFFFF) <= ((high - low) & 16'hFFFF);
+    endfunction
+
+    task automatic read_rewrite_count(output int response, output int data, output bit answered, output int low,
+                                      output int high);
+      low = model.rewrite_count;
+      read_raw(REWRITE_COUNT, response, data, answered);
+      high = model.rewrite_count;
+    endtask
+
+    task automatic check_rewrite_count(string what);
+      int response;
+      int data;
+      bit answered;
+      int low;
+      int high;
+      read_rewrite_count(response, data, answered, low, high);
+      if (!answered || response != 0) fail($sformatf("REWRITE_COUNT read (%s) answered %0d", what, response));
+      else if (!count_between(data, low, high))
+        fail($sformatf("REWRITE_COUNT (%s) read %0d, the model counted %0d to %0d", what, data, low, high));
+    endtask
+
+    // The first clk_core edge after now. Its inputs may already be driven, but those of the
+    // edges after it are not.
+    function automatic longint next_core_edge();
+      return clk_core ? core_edge + 1 : core_edge;
+    endfunction
+
     task automatic freeze();
       read_mode = 0;
       write_mode = 0;
@@ -1102,8 +1142,10 @@
           fail($sformatf("partition %0d: %0d expected records never arrived, first %s", p,
                          model.expect_record[p].size(), record_text(model.expect_record[p][0])));
       end
+      check_rewrite_count("at the end of the run");
       $display("records %0d, samples in records %0d, saturated energies %0d, merged in a channel %0d, edges %0d",
                accepted_total, accepted_count_sum, saturated_records, model.merges, core_edge);
+      $display("records flagged for rewrite %0d", model.rewrite_count);
       finishing = 1'b1;
       if (errors == 0) $display("BENCH PASS");
       else $display("BENCH FAIL (%0d errors)", errors);
@@ -1118,8 +1160,8 @@
     ring_cycle = 0;
     errors = 0;
     finishing = 1'b0;
-    rst_core_n = 1'b0;
-    rst_ring_n = 1'b0;
+    rst_core_n = 1'b1;
+    rst_ring_n = 1'b1;
     rd_sample = '0;
     rd_valid = 1'b0;
     wr_bit = '0;
@@ -1129,11 +1171,13 @@
     ring_in_data = '0;
     ring_in_valid = 1'b0;
     ring_in_first = 1'b0;
-    scan_mode = 1'b0;
+    scan_mode = 1'b1;
     scan_en = 1'b0;
     scan_in = '0;
-    core_reset_request = 1'b1;
-    ring_reset_request = 1'b1;
+    core_reset_request = 1'b0;
+    ring_reset_request = 1'b0;
+    ready_edge = -1;
+    gate_edge = -1;
     read_mode = 0;
     read_percent = 100;
     write_mode = 0;
@@ -1206,6 +1250,17 @@
     cycle_limit = 200000;
     $display("run %s seed %0d clk_core %0.3f ns", test_name, seed, period_ns);
 
+    // Both resets fall once in the first half period of clk_core, with scan_mode high so that they
+    // pass straight through the synchronizers. An RTL flop clears only on a falling edge of its
+    // reset, and a random start state can hold a synchronizer's output low from time 0.
+    #(period_ns / 8.0 * 1ns);
+    core_reset_request = 1'b1;
+    ring_reset_request = 1'b1;
+    rst_core_n = 1'b0;
+    rst_ring_n = 1'b0;
+    #(period_ns / 8.0 * 1ns);
+    scan_mode = 1'b0;
+
     tb.power_up(test_name == "reset_both");
     case (test_name)
       "workload": tb.run_workload();
diff -ru a/tb/rwv_tb_runs.svh b/tb/rwv_tb_runs.svh
--- a/tb/rwv_tb_runs.svh
+++ b/tb/rwv_tb_runs.svh
@@ -14,6 +14,8 @@
       int burst_from;
       int waited;
       bit [31:0] seen;
+      longint reads_end;
+      int reads;
       tracks = '1;
       cycle_limit = 40000;
       configure(tracks, 160, 191, 64, 32, 3, 1, 2);
@@ -73,7 +75,16 @@
         wait_core(1);
       end
       for (int t = 0; t < TRACKS; t++) garbage[t] = 1'b0;
-      wait_core(1100);
+
+      // REWRITE_COUNT reads while the misses are accepted on the grading stream
+      reads_end = core_edge + 1100;
+      reads = 0;
+      while (core_edge < reads_end - 100) begin
+        check_rewrite_count("in the workload");
+        reads++;
+      end
+      wait_core(int'(reads_end - core_edge));
+      note($sformatf("%0d REWRITE_COUNT reads in traffic, %0d flagged records", reads, model.rewrite_count));
       if (model.acquired != tracks) fail($sformatf("single misses cleared tracks %h", tracks & ~model.acquired));
 
       // end of the write and its last records
@@ -81,6 +92,7 @@
       wait_core(400);
       freeze();
       check_status("after the write");
+      check_rewrite_count("after the write");
 
       // With every track acquired the retirement is the last thing the gates wait for, and
       // the closing index is read as in the stall run.
@@ -100,6 +112,10 @@
       check_coefficients(13);
       check_coefficients(31);
       check_logs(2);
+      check_rewrite_count("at the end of the workload");
+      if (model.rewrite_count < 2 * TRACKS)
+        fail($sformatf("%0d records flagged for rewrite in the workload, expected at least %0d", model.rewrite_count,
+                       2 * TRACKS));
       $display("FIGURE cycles %0d", core_edge);
     endtask
 
@@ -311,6 +327,8 @@
       if (model.pending_records() < 8) fail("the stall holds fewer than the eight final records");
       check_status("stalled after the write");
       check_gate_close("stalled after the write");
+      if (grade_valid !== 1'b1) fail("no record offered while grade_ready is low");
+      check_core_register(REWRITE_COUNT, "REWRITE_COUNT stalled after the write");
       read_raw(STATUS, response, data, answered);
       if (answered && !data[3]) fail("gates closed while records wait for the grading stream");
 
@@ -327,10 +345,157 @@
         fail($sformatf("GATE_CLOSE %0d, the last record was accepted at sample index %0d", data, accept_samples));
       else note($sformatf("gates closed at sample index %0d, last record accepted at %0d", data, accept_samples));
       freeze();
+      check_core_register(REWRITE_COUNT, "REWRITE_COUNT after the stall");
+      note($sformatf("%0d of %0d accepted records flagged for rewrite", model.rewrite_count, accepted_total));
       check_acquisition_registers();
       check_coefficients(16);
       check_coefficients(23);
       check_logs(10);
+      stall_rewrite_count();
+    endtask
+
+    // a REWRITE_COUNT read whose response frame has arrived
+    task automatic check_count_frame(logic [47:0] frame, int tag, bit answered, string what);
+      if (!answered) fail($sformatf("no response to the REWRITE_COUNT read (%s)", what));
+      else if (frame[47:16] !== {frame_head(0, KIND_RESPONSE, RESP_OKAY, tag), 16'(REWRITE_COUNT)})
+        fail($sformatf("REWRITE_COUNT read (%s) answered %h", what, frame));
+    endtask
+
+    // REWRITE_COUNT against a stalled grading stream: reads while a flagged record is offered with
+    // grade_ready low, and a single acceptance at each clk_core cycle of a read's crossing
+    task automatic stall_rewrite_count();
+      int response;
+      int data;
+      bit answered;
+      int low;
+      int high;
+      int last_stamp;
+      int stamp;
+      logic [47:0] frame;
+      longint sent_edge;
+      int latency;
+      int count_before;
+      int shown;
+      int hidden;
+      int last_shown;
+      int first_hidden;
+      int status_offset;
+      cycle_limit = core_edge + 40000;
+
+      // STATUS, answered in the decode cycle like REWRITE_COUNT, sets the reference. With no range
+      // held and wr_valid low, wr_gate high at a single edge makes the queue outstanding after that
+      // edge alone, so bit 1 shows only in the read whose decode edge follows it.
+      if (model.range_count != 0 || model.outstanding) fail("a range is held before the STATUS reads");
+      read_mode = 0;
+      write_mode = 0;
+      ring_queue_frame(frame_head(0, KIND_READ, 0, 102), STATUS, 16'h0000);
+      ring_flush(last_stamp);
+      sent_edge = core_edge;
+      ring_receive(frame, stamp, answered);
+      latency = int'(core_edge - sent_edge);
+      status_offset = -1;
+      for (int offset = 0; offset <= latency; offset++) begin
+        ring_queue_frame(frame_head(0, KIND_READ, 0, 103), STATUS, 16'h0000);
+        ring_flush(last_stamp);
+        gate_edge = next_core_edge() + 1 + offset;
+        ring_receive(frame, stamp, answered);
+        while (core_edge <= gate_edge + 2) wait_core(1);
+        if (!answered || frame[47:16] !== {frame_head(0, KIND_RESPONSE, RESP_OKAY, 103), 16'(STATUS)} ||
+            frame[2] || !frame[0])
+          fail($sformatf("STATUS read with wr_gate high %0d edges after the request answered %h", offset, frame));
+        else if (frame[1] && status_offset >= 0)
+          fail($sformatf("STATUS showed wr_gate high at %0d and at %0d edges after the request", status_offset,
+                         offset));
+        else if (frame[1]) status_offset = offset;
+      end
+      if (status_offset < 0) fail($sformatf("no STATUS read showed wr_gate high 0 to %0d edges after it", latency));
+
+      // Every track is enabled and none can clear the floor, so every segment is unverified and
+      // flagged. The records queue in the logs while grade_ready is low, and the streams then rest.
+      configure('1, 160, 191, 16'hFFFF, 0, 0, 1, 0, 0);
+      read_mode = 1;
+      write_mode = 1;
+      ready_mode = 0;
+      align_samples(20, 90);
+      start_write(20000);
+      wait_core(3000);
+      read_mode = 0;
+      write_mode = 0;
+      wait_core(40);
+      if (model.pending_records() < 80)
+        fail($sformatf("%0d records wait for the grading stream, expected 80 or more", model.pending_records()));
+
+      // grade_ready low: the count stands still while a flagged record is offered
+      count_before = model.rewrite_count;
+      for (int n = 0; n < 3; n++) begin
+        if (grade_valid !== 1'b1 || grade_data[58] !== 1'b1) fail("no flagged record offered while grade_ready is low");
+        read_rewrite_count(response, data, answered, low, high);
+        if (!answered || response != 0 || data != count_before || high != count_before)
+          fail($sformatf("REWRITE_COUNT read %0d (answer %0d) with grade_ready low, the model holds %0d", data,
+                         response, count_before));
+      end
+
+      // clk_core edges from a read's last request word to its response
+      ring_queue_frame(frame_head(0, KIND_READ, 0, 100), REWRITE_COUNT, 16'h0000);
+      ring_flush(last_stamp);
+      sent_edge = core_edge;
+      ring_receive(frame, stamp, answered);
+      check_count_frame(frame, 100, answered, "timed");
+      latency = int'(core_edge - sent_edge);
+
+      // One flagged record is accepted at the offset-th edge after the last request word. Each
+      // read returns the count before or after it, depending on whether it was accepted before the
+      // decode edge, and the next read returns the count after it.
+      shown = 0;
+      hidden = 0;
+      last_shown = -1;
+      first_hidden = -1;
+      for (int offset = 0; offset <= latency; offset++) begin
+        count_before = model.rewrite_count;
+        if (grade_valid !== 1'b1 || grade_data[58] !== 1'b1) begin
+          fail("no flagged record offered for the acceptance in a read");
+          break;
+        end
+        ring_queue_frame(frame_head(0, KIND_READ, 0, 101), REWRITE_COUNT, 16'h0000);
+        ring_flush(last_stamp);
+        ready_edge = next_core_edge() + 1 + offset;
+        ring_receive(frame, stamp, answered);
+        check_count_frame(frame, 101, answered, $sformatf("acceptance %0d edges after the request", offset));
+        while (core_edge <= ready_edge) wait_core(1);
+        if (model.rewrite_count != ((count_before + 1) & 16'hFFFF))
+          fail($sformatf("no flagged record accepted at edge %0d", ready_edge));
+        data = int'(frame[15:0]);
+        if (data == ((count_before + 1) & 16'hFFFF)) begin
+          shown++;
+          last_shown = offset;
+        end else if (data == count_before) begin
+          hidden++;
+          if (first_hidden < 0) first_hidden = offset;
+        end else fail($sformatf("REWRITE_COUNT read %0d, acceptance %0d edges after the request, expected %0d or %0d",
+                                data, offset, count_before, count_before + 1));
+        check_core_register(REWRITE_COUNT, $sformatf("REWRITE_COUNT after an acceptance at %0d", offset));
+      end
+      note($sformatf("acceptances 0 to %0d edges after a request: %0d shown (last at %0d), %0d not, STATUS at %0d",
+                     latency, shown, last_shown, hidden, status_offset));
+      if (shown == 0 || hidden == 0 || first_hidden != last_shown + 1)
+        fail("the acceptances that a REWRITE_COUNT read shows do not end at one edge");
+      else if (last_shown != status_offset)
+        fail($sformatf("REWRITE_COUNT shows acceptances up to %0d edges after the request, STATUS shows the edge %0d",
+                       last_shown, status_offset));
+
+      // a write answers SLVERR and leaves the count alone
+      write_expect(REWRITE_COUNT, ~model.rewrite_count & 16'hFFFF, RESP_SLVERR, "REWRITE_COUNT");
+      check_core_register(REWRITE_COUNT, "REWRITE_COUNT after a write of its complement");
+      write_expect(REWRITE_COUNT, 16'h0000, RESP_SLVERR, "REWRITE_COUNT");
+      check_core_register(REWRITE_COUNT, "REWRITE_COUNT after a write of 0");
+
+      // the rest of the records, all flagged
+      count_before = model.rewrite_count;
+      ready_mode = 1;
+      wait_drained(2000);
+      check_core_register(REWRITE_COUNT, "REWRITE_COUNT after the flagged records");
+      note($sformatf("%0d flagged records drained", model.rewrite_count - count_before));
+      write_left = 0;
     endtask
 
     // ------------------------------------------------------------------
@@ -764,8 +929,11 @@
       int last_stamp;
       int stamp;
       logic [47:0] frame;
-      int read_only [10];
-      int no_register [18];
+      int read_only [11];
+      int no_register [27];
+      int close_before;
+      int close_after;
+      int samples_before;
       cycle_limit = 60000;
 
       // reset values
@@ -800,16 +968,20 @@
       check_coefficients(31);
 
       // read-only registers refuse writes and keep their values
-      read_only = '{STATUS, ACQ_LO, FAIL_HI, GATE_CLOSE, LOG_WPTR + 2, LOG_DROP + 1, OFFSET + 5,
+      read_only = '{STATUS, ACQ_LO, FAIL_HI, GATE_CLOSE, LOG_WPTR + 2, LOG_DROP + 1, REWRITE_COUNT, OFFSET + 5,
                     COEF + 16'h108, COEF + 16'h372, LOG + 16'h123};
       foreach (read_only[n]) write_expect(read_only[n], 16'h1234, RESP_SLVERR, $sformatf("read-only %h", read_only[n]));
+      check_core_register(REWRITE_COUNT, "REWRITE_COUNT after a write");
       check_core_register(OFFSET + 5, "OFFSET 5");
       check_core_register(COEF + 16'h108, "COEF");
       check_acquisition_registers();
 
-      // addresses that hold no register
-      no_register = '{16'h000F, 16'h0010, 16'h00FF, 16'h010E, 16'h011F, 16'h0140, 16'h01FF, 16'h0205, 16'h0207,
-                      16'h020C, 16'h020F, 16'h0280, 16'h03F8, 16'h0600, 16'h0FFF, 16'h2000, 16'h8000, 16'hFFFF};
+      // Addresses that hold no register. 0x010E answered DECERR up to release 1.1 and now holds
+      // REWRITE_COUNT, so its neighbours and its aliases under other high bits are tried here.
+      check_core_register(REWRITE_COUNT, "REWRITE_COUNT, DECERR up to release 1.1");
+      no_register = '{16'h000F, 16'h0010, 16'h00FF, 16'h010F, 16'h0110, 16'h0116, 16'h011E, 16'h011F, 16'h014E,
+                      16'h0140, 16'h01FF, 16'h020E, 16'h0205, 16'h0207, 16'h020C, 16'h020F, 16'h0280, 16'h03F8,
+                      16'h050E, 16'h0600, 16'h0FFF, 16'h2000, 16'h210E, 16'h410E, 16'h8000, 16'h810E, 16'hFFFF};
       foreach (no_register[n]) begin
         read_expect(no_register[n], RESP_DECERR, 0, $sformatf("address %h", no_register[n]));
         write_expect(no_register[n], 16'h5555, RESP_DECERR, $sformatf("address %h", no_register[n]));
@@ -900,6 +1072,38 @@
       config_write(RING_STATUS, 1);
       read_expect(RING_STATUS, 0, 0, "RING_STATUS cleared");
       check_status("end of ring run");
+
+      // REWRITE_COUNT reads with the gates closed and the sample index moving. A read that opened
+      // the gates would close them again at a later sample index, which GATE_CLOSE would show.
+      read_mode = 1;
+      wait_core(40);
+      if (!gates_quiet()) fail("the gates are not idle before the REWRITE_COUNT reads");
+      read_raw(GATE_CLOSE, response, close_before, answered);
+      if (!answered || response != 0) fail("GATE_CLOSE read failed");
+      check_status("before REWRITE_COUNT reads with the gates closed");
+      for (int n = 0; n < 4; n++) begin
+        check_rewrite_count("with the gates closed");
+        read_raw(STATUS, response, data, answered);
+        if (!answered || response != 0 || data[3])
+          fail($sformatf("STATUS read %h (answer %0d) right after a REWRITE_COUNT read with the gates closed", data,
+                         response));
+      end
+      read_raw(GATE_CLOSE, response, close_after, answered);
+      if (!answered || response != 0 || close_after != close_before)
+        fail($sformatf("GATE_CLOSE moved from %0d to %0d over REWRITE_COUNT reads", close_before, close_after));
+      else note($sformatf("GATE_CLOSE stayed at %0d over REWRITE_COUNT reads", close_after));
+
+      // The same check sees a read that opens the gates: an ACQ_LO read moves GATE_CLOSE into
+      // the span of sample indices that the read took.
+      samples_before = samples_now;
+      check_core_register(ACQ_LO, "ACQ_LO with the gates closed");
+      wait_core(GATE_SLACK);
+      read_raw(GATE_CLOSE, response, close_after, answered);
+      if (!answered || response != 0 || close_after == close_before ||
+          ((close_after - samples_before) & 16'hFFFF) > samples_now - samples_before)
+        fail($sformatf("GATE_CLOSE read %0d after an ACQ_LO read at sample indices %0d to %0d", close_after,
+                       samples_before, samples_now));
+      read_mode = 0;
     endtask
 
     // ------------------------------------------------------------------
@@ -968,6 +1172,42 @@
       core_reset_landed();
     endtask
 
+    // A REWRITE_COUNT read whose last word is taken `offset` clk_ring cycles after the one at which
+    // rst_core_n is released, with no traffic. While the clk_core side is in reset it answers SLVERR,
+    // and once it has been out of reset for two synchronizer stages each way it answers the cleared count.
+    task automatic count_read_at_core_release(int offset);
+      int queue_at;
+      int last_stamp;
+      int stamp;
+      logic [47:0] frame;
+      bit answered;
+      queue_at = RESET_RING_CYCLES + offset - 3;
+      @(negedge clk_ring);
+      assert_core_reset();
+      if (queue_at <= RESET_RING_CYCLES) begin
+        wait_ring(queue_at);
+        ring_queue_frame(frame_head(0, KIND_READ, 0, 52), REWRITE_COUNT, 16'h0000);
+        wait_ring(RESET_RING_CYCLES - queue_at);
+        core_reset_request = 1'b0;
+      end else begin
+        wait_ring(RESET_RING_CYCLES);
+        core_reset_request = 1'b0;
+        wait_ring(queue_at - RESET_RING_CYCLES);
+        ring_queue_frame(frame_head(0, KIND_READ, 0, 52), REWRITE_COUNT, 16'h0000);
+      end
+      ring_flush(last_stamp);
+      ring_receive(frame, stamp, answered);
+      if (!answered)
+        fail($sformatf("no answer to a REWRITE_COUNT read %0d clk_ring cycles after a clk_core release", offset));
+      else if (frame[47:16] !== {frame_head(0, KIND_RESPONSE, frame[41:40], 52), 16'(REWRITE_COUNT)} ||
+               (!(frame[41:40] == RESP_SLVERR && frame[15:0] == 0 && offset <= 4) &&
+                !(frame[41:40] == RESP_OKAY && frame[15:0] == model.rewrite_count && offset > 0)))
+        fail($sformatf("REWRITE_COUNT read %0d clk_ring cycles after a clk_core release answered %h", offset, frame));
+      else note($sformatf("REWRITE_COUNT read %0d clk_ring cycles after a clk_core release answered %0d", offset,
+                          frame[41:40]));
+      core_reset_landed();
+    endtask
+
     task automatic run_reset_core();
       bit [31:0] tracks;
       int last_stamp;
@@ -976,6 +1216,7 @@
       bit answered;
       int response;
       int data;
+      int count_before;
       tracks = 32'hFF00_0000;
       cycle_limit = 50000;
       configure(tracks, 160, 191);
@@ -987,6 +1228,9 @@
       end
       config_write(THR_X, 400);
 
+      // a REWRITE_COUNT read whose last word comes from 3 clk_ring cycles before the release to 8 after it
+      for (int offset = -3; offset <= 8; offset++) count_read_at_core_release(offset);
+
       // traffic, then rst_core_n in mid-traffic with a core read waiting
       read_mode = 1;
       write_mode = 1;
@@ -996,6 +1240,10 @@
       align_samples(20, 90);
       start_write(9000);
       wait_acquired(32'h0F00_0000, 4000);
+      check_rewrite_count("in traffic before a clk_core reset");
+      count_before = model.rewrite_count;
+      if (count_before == 0) fail("no record flagged for rewrite before the clk_core reset");
+      else note($sformatf("%0d records flagged for rewrite before the clk_core reset", count_before));
       ring_queue_frame(frame_head(0, KIND_READ, 0, 60), COEF + 16'h300, 16'h0000);
       ring_flush(last_stamp);
       assert_core_reset();
@@ -1007,6 +1255,7 @@
       // a core-side read that arrives while the clk_core side is in reset cannot be answered
       read_expect(ACQ_HI, RESP_SLVERR, 0, "ACQ_HI during a clk_core reset");
       read_expect(COEF + 16'h311, RESP_SLVERR, 0, "COEF during a clk_core reset");
+      read_expect(REWRITE_COUNT, RESP_SLVERR, 0, "REWRITE_COUNT during a clk_core reset");
       wait_ring(RESET_RING_CYCLES);
 
       // every input is already active at the first edge after the release
@@ -1015,6 +1264,10 @@
       land_snapshot();
       read_raw(STATUS, response, data, answered);
       if (!answered || response != 0 || !data[0]) fail($sformatf("STATUS right after a clk_core reset %0d %h", response, data));
+      check_rewrite_count("after a clk_core reset in traffic");
+      if (model.rewrite_count >= count_before)
+        fail($sformatf("%0d records flagged since the clk_core reset, so a count kept through it cannot be told apart",
+                       model.rewrite_count));
       check_core_register(ACQ_HI, "ACQ_HI after a clk_core reset");
       check_core_register(OFFSET + 24, "OFFSET 24 after a clk_core reset");
       check_coefficients(24);
@@ -1030,6 +1283,7 @@
       ready_mode = 2;
       wait_core(32);
       land_snapshot();
+      check_rewrite_count("after a clk_core reset that withdrew a record");
       wait_acquired(32'h0300_0000, 4000);
       write_left = 0;
       wait_core(300);
@@ -1152,6 +1406,97 @@
 
       // rst_ring_n for the minimum length with both streams running and records flowing
       ring_reset_in_traffic(tracks);
+
+      // rst_ring_n in each clk_core cycle of a REWRITE_COUNT read
+      ring_reset_in_count_reads();
+    endtask
+
+    // A REWRITE_COUNT read, and rst_ring_n falling `offset` clk_core cycles after its last word while
+    // flagged records are accepted. A response that left before the reset and the read repeated at
+    // the first clk_ring edge after the release both hold every record counted up to them.
+    task automatic ring_reset_in_count_read(int offset, inout int answers);
+      int last_stamp;
+      int low;
+      int high;
+      int response;
+      int data;
+      bit answered;
+      low = model.rewrite_count;
+      ring_queue_frame(frame_head(0, KIND_READ, 0, 73), REWRITE_COUNT, 16'h0000);
+      ring_flush(last_stamp);
+      allow_cut_output = 1'b1;
+      wait_core(offset);
+      @(negedge clk_core);
+      assert_ring_reset();
+      high = model.rewrite_count;
+      wait_ring(RESET_RING_CYCLES);
+      while (rx_frame.size() > 0) begin
+        logic [47:0] frame;
+        frame = rx_frame.pop_front();
+        void'(rx_stamps.pop_front());
+        answers++;
+        if (frame[47:16] !== {frame_head(0, KIND_RESPONSE, RESP_OKAY, 73), 16'(REWRITE_COUNT)} ||
+            !count_between(int'(frame[15:0]), low, high))
+          fail($sformatf("REWRITE_COUNT read, clk_ring reset %0d cycles later, answered %h, the model counted %0d to %0d",
+                         offset, frame, low, high));
+      end
+      ring_reset_request = 1'b0;
+      tx_word.delete();
+      tx_word.push_back(18'd0);
+      tx_word.push_back(18'd0);
+      read_rewrite_count(response, data, answered, low, high);
+      allow_cut_output = 1'b0;
+      if (!answered || response != 0 || !count_between(data, low, high))
+        fail($sformatf("REWRITE_COUNT read %0d (answer %0d) after a clk_ring reset %0d cycles in, model %0d to %0d",
+                       data, response, offset, low, high));
+    endtask
+
+    // Every segment is flagged, and the records wait in the logs while the streams rest. They are
+    // accepted a few at a time through the resets, so the count moves while each read crosses.
+    task automatic ring_reset_in_count_reads();
+      int count_before;
+      int last_stamp;
+      int stamp;
+      logic [47:0] frame;
+      bit answered;
+      longint sent_edge;
+      int latency;
+      int answers;
+      cycle_limit = core_edge + 40000;
+      configure('1, 160, 191, 16'hFFFF, 0, 0, 1, 0, 0);
+      read_mode = 1;
+      write_mode = 1;
+      ready_mode = 0;
+      align_samples(20, 90);
+      start_write(30000);
+      wait_core(6000);
+      read_mode = 0;
+      write_mode = 0;
+      wait_core(40);
+
+      // The offsets run past the response of a read without reset.
+      ring_queue_frame(frame_head(0, KIND_READ, 0, 72), REWRITE_COUNT, 16'h0000);
+      ring_flush(last_stamp);
+      sent_edge = core_edge;
+      ring_receive(frame, stamp, answered);
+      latency = int'(core_edge - sent_edge);
+      if (!answered || frame !== {frame_head(0, KIND_RESPONSE, RESP_OKAY, 72), 16'(REWRITE_COUNT),
+                                  16'(model.rewrite_count)})
+        fail($sformatf("REWRITE_COUNT read with the streams at rest answered %h", frame));
+      ready_mode = 2;
+      ready_percent = 1;
+      count_before = model.rewrite_count;
+      answers = 0;
+      for (int offset = 0; offset <= latency + 8; offset++) ring_reset_in_count_read(offset, answers);
+      if (grade_valid !== 1'b1) fail("the flagged records ran out before the last clk_ring reset");
+      note($sformatf("clk_ring resets 0 to %0d cycles into REWRITE_COUNT reads: %0d answered first, %0d flagged accepted",
+                     latency + 8, answers, model.rewrite_count - count_before));
+      wait_ring(2 * SNAPSHOT_WAIT);
+      land_snapshot();
+      ready_mode = 1;
+      wait_drained(4000);
+      check_core_register(REWRITE_COUNT, "REWRITE_COUNT after the clk_ring resets");
+      write_left = 0;
     endtask
 
     // The streams stop at the release, before the snapshot that brings the reset values can
@@ -1225,6 +1570,7 @@
     task automatic check_after_reset(bit [31:0] tracks, string what);
       check_status(what);
       check_gate_close(what);
+      check_core_register(REWRITE_COUNT, what);
       check_acquisition_registers();
       for (int p = 0; p < PARTS; p++) begin
         check_core_register(LOG_WPTR + p, "LOG_WPTR");
