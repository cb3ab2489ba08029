--- a/tb/tfe_tb.sv
+++ b/tb/tfe_tb.sv
@@ -18,6 +18,7 @@
   real reg_period = 41.666;
   real adc_phase = 0.0;
   real reg_phase = 0.0;
+  real reg_stretch = 0.0;
 
   logic core_clk = 1'b0;
   logic adc_clk = 1'b0;
@@ -51,8 +52,9 @@
     int unsigned name_hash;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("period_ns=%f", core_period));
+    // Hash only the first test's name, so a test keeps its clock phases when others follow it in the run
     name_hash = 32'h811C_9DC5;
-    for (int index = 0; index < test.len(); index++) begin
+    for (int index = 0; index < test.len() && test[index] != "+"; index++) begin
       name_hash = mix(name_hash, test[index]);
     end
     adc_phase = 1.0 + real'(name_hash % 16000) / 100.0;
@@ -80,12 +82,15 @@
   end
 
   initial begin
+    realtime low;
     #0.001;
     #(reg_phase);
     forever begin
       reg_clk = 1'b1;
       #(reg_period / 2.0) reg_clk = 1'b0;
-      #(reg_period / 2.0);
+      low = reg_period / 2.0 + reg_stretch;
+      reg_stretch = 0.0;
+      #(low);
     end
   end
 
@@ -214,6 +219,7 @@
   logic [63:0] pen_held = 64'h0;
   int pen_latency_worst = -1;
   int pen_reports = 0;
+  int pen_drops = 0;
   int pass_first_seq = 0;
   int scan_seq = 0;
 
@@ -245,6 +251,9 @@
     end
     if (wanted == '1) begin
       fail($sformatf("pen report %016h for frame %0d entry %0d, which the model does not report", pen_data, frame, entry));
+    end else if (wanted[PEN_DROPPED]) begin
+      fail($sformatf("pen report %016h for frame %0d entry %0d, which pen_detected_only drops (detected %b)",
+                     pen_data, frame, entry, pen_data[44]));
     end else if (pen_data != wanted) begin
       fail($sformatf("pen report frame %0d entry %0d: %016h, expected %016h (position %0d/%0d, peak %0d/%0d, channel %0d/%0d, detected %b/%b)",
                      frame, entry, pen_data, wanted, pen_data[15:0], wanted[15:0], pen_data[31:16], wanted[31:16],
@@ -257,7 +266,11 @@
     if (seq_reported[seq % SEQS]) begin
       fail($sformatf("second pen report for frame %0d entry %0d", frame, entry));
     end
+    if (seq_quiet[seq % SEQS]) begin
+      fail($sformatf("pen report for frame %0d entry %0d after pen_detected_only was set (detected %b)", frame, entry, pen_data[44]));
+    end
     seq_reported[seq % SEQS] = 1;
+    seq_pen_cycle[seq % SEQS] = core_cycle;
     if (seq_words_done[seq % SEQS] != 4'hF) begin
       fail($sformatf("pen report for frame %0d entry %0d before the slot's last word", frame, entry));
       return;
@@ -281,11 +294,21 @@
       if (seq_kind[slot] != 2 || seq_superseded[slot] || seq_excused[slot] || seq_reported[slot]) begin
         scan_seq++;
       end else if (seq_words_done[slot] == 4'hF && core_cycle > last_word_cycle(scan_seq) + 200) begin
-        fail($sformatf("no pen report for frame %0d entry %0d", seq_frame[slot], seq_entry[slot]));
+        if (pen_dropped(scan_seq)) begin
+          pen_drops++;
+        end else begin
+          fail($sformatf("no pen report for frame %0d entry %0d", seq_frame[slot], seq_entry[slot]));
+        end
         scan_seq++;
       end else if (scan_seq < latest - 1) begin
         if (!seq_superseded[slot] && seq_words_done[slot] != 4'hF) begin
           fail($sformatf("listen slot of frame %0d entry %0d was left unfinished", seq_frame[slot], seq_entry[slot]));
+        end else if (seq_words_done[slot] == 4'hF && pen_dropped(scan_seq)) begin
+          // Count a dropped report once the slot's report would have come
+          if (core_cycle <= last_word_cycle(scan_seq) + PEN_LATENCY_MAX) begin
+            break;
+          end
+          pen_drops++;
         end
         scan_seq++;
       end else begin
@@ -373,6 +396,8 @@
       shadow_table_length = data;
     end else if (address == REG_BEACON) begin
       shadow_beacon = data;
+    end else if (address == REG_CONTROL) begin
+      shadow_detected_only = data[2];
     end
   endfunction
 
@@ -382,6 +407,7 @@
     end
     shadow_table_length = 16;
     shadow_beacon = 0;
+    shadow_detected_only = 0;
   endfunction
 
   task automatic reg_write(logic [15:0] address, logic [31:0] data);
@@ -500,13 +526,13 @@
     for (int f = 0; f < MAX_FRAMES; f++) begin
       frame_excused[f] = 0;
     end
-    reg_write(REG_CONTROL, 32'h1);
+    reg_write(REG_CONTROL, {29'h0, shadow_detected_only, 2'b01});
     $display("[%0t] run set", $realtime);
   endtask
 
   task automatic stop_after(int frame);
     wait_slot(frame, 0);
-    reg_write(REG_CONTROL, 32'h0);
+    reg_write(REG_CONTROL, {29'h0, shadow_detected_only, 2'b00});
     $display("[%0t] run cleared in frame %0d", $realtime, frame);
     wait_idle();
   endtask
@@ -1241,6 +1267,381 @@
     run_case(case_frames() - 1, 1);
   endtask
 
+  // pen_detected_only (CONTROL[2])
+  bit chained = 0;
+
+  // Start a test on its own case, from power-up or, after another test of the run, from all three resets
+  task automatic pen_start(string name);
+    afe_mode = AFE_SLOTS;
+    if (!chained) begin
+      power_up();
+    end else begin
+      afe_gap = '{1, 1, 1, 1};
+      afe_set_gaps = 0;
+      afe_tail_gap = 4'h0;
+      ready_mode = 0;
+      test_mode = 1'b0;
+      outcomes_open = 0;
+      master_limit = 400;
+      fork
+        core_reset(CORE_RESET_MIN);
+        adc_reset(ADC_RESET_MIN);
+        reg_reset(REG_RESET_MIN);
+      join
+      judge = 1;
+      master_quiet = 1'b0;
+      wait_core(40);
+    end
+    load_case(name);
+    check_reset_values();
+  endtask
+
+  task automatic control_expect(logic [31:0] data, logic [31:0] wanted, string what);
+    reg_write(REG_CONTROL, data);
+    reg_expect(REG_CONTROL, wanted, 32'hFFFF_FFFF, what);
+  endtask
+
+  // Reports given and dropped since a test started, against the loaded case
+  task automatic check_pen_counts(int reports_before, int drops_before);
+    int reports;
+    int drops;
+    reports = pen_reports - reports_before;
+    drops = pen_drops - drops_before;
+    $display("[%0t] %0d pen reports given and %0d dropped; the model gives %0d and drops %0d",
+             $realtime, reports, drops, int'(pen_list[0]) - case_drops, case_drops);
+    if (reports != int'(pen_list[0]) - case_drops || drops != case_drops) begin
+      fail($sformatf("%0d pen reports given and %0d dropped, the model gives %0d and drops %0d",
+                     reports, drops, int'(pen_list[0]) - case_drops, case_drops));
+    end
+  endtask
+
+  task automatic test_pen_control();
+    int unsigned strobes;
+    pen_start("still");
+
+    // Written and read back while idle
+    $display("[%0t] CONTROL[2] written and read back", $realtime);
+    control_expect(32'h4, 32'h4, "pen_detected_only written 1");
+    control_expect(32'h0, 32'h0, "pen_detected_only written 0");
+    control_expect(32'hFFFF_FFFC, 32'h4, "CONTROL written all ones but run and recalibrate");
+    control_expect(32'hFFFF_FFF8, 32'h0, "CONTROL written all ones above pen_detected_only");
+
+    // Cleared by core_rst_n only
+    reg_write(REG_CONTROL, 32'h4);
+    reg_reset(REG_RESET_MIN);
+    reg_expect(REG_CONTROL, 32'h4, 32'hFFFF_FFFF, "pen_detected_only after reg_rst_n");
+    adc_reset(ADC_RESET_MIN);
+    reg_expect(REG_CONTROL, 32'h4, 32'hFFFF_FFFF, "pen_detected_only after adc_rst_n");
+    core_reset(CORE_RESET_MIN);
+    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "pen_detected_only after core_rst_n");
+
+    // Beside recalibrate, which stays pending while no frame starts
+    $display("[%0t] CONTROL[2] beside run and recalibrate", $realtime);
+    control_expect(32'h6, 32'h6, "recalibrate requested with pen_detected_only");
+    control_expect(32'h0, 32'h2, "pen_detected_only cleared, recalibrate pending");
+    control_expect(32'h4, 32'h6, "pen_detected_only set again, recalibrate pending");
+
+    // Beside run
+    program_case();
+    start_run();
+    wait_slot(0, 1);
+    reg_expect(REG_CONTROL, 32'h5, 32'hFFFF_FFFF, "run with pen_detected_only after the seed frame started");
+    control_expect(32'h1, 32'h1, "pen_detected_only cleared while running");
+    control_expect(32'h5, 32'h5, "pen_detected_only set while running");
+    stop_after(1);
+    reg_expect(REG_CONTROL, 32'h4, 32'hFFFF_FFFF, "run cleared, pen_detected_only kept");
+    strobes = strobe_count;
+    wait_core(2000);
+    if (strobe_count != strobes) begin
+      fail("a slot started with run clear and pen_detected_only set");
+    end
+    check_pass(1);
+  endtask
+
+  // Pens above and below PEN_THRESHOLD, each with the field at 0 and at 1
+  task automatic test_pen_gate();
+    int reports;
+    int drops;
+    pen_start("gate");
+    reports = pen_reports;
+    drops = pen_drops;
+    run_case(case_frames() - 1, 1);
+    check_pen_counts(reports, drops);
+  endtask
+
+  // The field changed between listen slots
+  task automatic test_pen_switch();
+    int reports;
+    int drops;
+    pen_start("switch");
+    reports = pen_reports;
+    drops = pen_drops;
+    run_case(case_frames() - 1, 1);
+    check_pen_counts(reports, drops);
+  endtask
+
+  // Frames, counters and STATUS with the field at 1, then the same case at 0
+  task automatic test_pen_stream();
+    logic [15:0] addresses [4] = '{REG_FRAME_COUNT, REG_DROP_COUNT, REG_SLOT_COUNT, REG_STATUS};
+    logic [31:0] filtered [4];
+    logic [31:0] data;
+    int reports;
+    int drops;
+    int streamed;
+    pen_start("filtered");
+    reports = pen_reports;
+    drops = pen_drops;
+    run_case(case_frames() - 1, 1);
+    check_pen_counts(reports, drops);
+    streamed = frames_streamed;
+    for (int index = 0; index < 4; index++) begin
+      reg_read(addresses[index], filtered[index]);
+    end
+
+    next_case("unfiltered");
+    reports = pen_reports;
+    drops = pen_drops;
+    run_case(case_frames() - 1, 1);
+    check_pen_counts(reports, drops);
+    if (frames_streamed != streamed) begin
+      fail($sformatf("%0d frames streamed with pen_detected_only at 0, %0d at 1", frames_streamed, streamed));
+    end
+    for (int index = 0; index < 4; index++) begin
+      reg_read(addresses[index], data);
+      if (data != filtered[index]) begin
+        fail($sformatf("register %04h reads %08h with pen_detected_only at 0, %08h at 1", addresses[index], data, filtered[index]));
+      end
+    end
+    $display("[%0t] same frames and counters at either value: %0d frames streamed, FRAME_COUNT %08h DROP_COUNT %08h SLOT_COUNT %08h STATUS %08h",
+             $realtime, streamed, filtered[0], filtered[1], filtered[2], filtered[3]);
+  endtask
+
+  // A CONTROL write swept over the report of a listen slot
+  // Each trial writes the field while the report of a listen slot is in flight, and the next listen slot must
+  // follow the new value. A report whose pen_valid rises after the write's reg_ack must follow the new value,
+  // one whose pen_valid rises before the write's reg_req the old value, and one in between either, whole.
+  // The design takes the field in the cycle before pen_valid, and the ports show neither that cycle nor the
+  // one in which the write lands. A trial is therefore placed by the core edge that first samples the request,
+  // counted from pen_valid, and one offset must split all trials, setting and clearing: earlier requests reach
+  // the report in flight, later ones only the next report. Trials must lie in the cycles on both sides of it.
+  // adc_clk, which times the slots, runs at almost exactly four periods of reg_clk, so at a fixed phase the
+  // requests fall only every fourth or fifth core cycle from the report. Each trial therefore stretches one low
+  // phase of reg_clk by RACE_STRETCH, 0.618 of its period, which moves the register edges evenly over the
+  // report. reg_clk is asynchronous, and a longer low phase keeps within its timing.
+  localparam real RACE_STRETCH = 25.75;
+  localparam int RACE_TRIALS = 96;
+
+  // Write delays from the slot's last word: one acknowledged before pen_valid, one requested after it, and the
+  // cycles around the report's last stage
+  int race_delays [9] = '{0, 42, 21, 22, 23, 24, 25, 26, 27};
+
+  bit race_armed = 0;
+  bit race_taken = 0;
+  bit race_close = 0;
+  realtime race_taken_time = 0.0;
+  realtime core_edge_time = 0.0;
+  longint race_request_cycle = -1;
+  longint race_req_cycle = -1;
+  longint race_ack_cycle = -1;
+
+  int race_count = 0;
+  bit race_set [RACE_TRIALS];
+  bit race_near [RACE_TRIALS];
+  longint race_request [RACE_TRIALS];
+  longint race_req [RACE_TRIALS];
+  longint race_ack [RACE_TRIALS];
+  bit race_reported [RACE_TRIALS];
+  longint race_pen [RACE_TRIALS];
+  longint race_word [RACE_TRIALS];
+
+  // Note the register edge that takes the request and the core edge after it
+  always @(posedge reg_clk) begin
+    if (race_armed && reg_req && !race_taken) begin
+      race_taken = 1;
+      race_taken_time = $realtime;
+      race_close = race_close || $realtime - core_edge_time < 0.01;
+    end
+  end
+
+  // Note the rise of reg_req and reg_ack as the first core edge after it
+  always @(posedge reg_req) begin
+    if (race_armed && race_req_cycle < 0) begin
+      race_req_cycle = longint'(core_cycle);
+      race_close = race_close || $realtime - core_edge_time < 0.01;
+    end
+  end
+
+  always @(posedge reg_ack) begin
+    if (race_armed && race_ack_cycle < 0) begin
+      race_ack_cycle = longint'(core_cycle);
+      race_close = race_close || $realtime - core_edge_time < 0.01;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    if (race_taken && race_request_cycle < 0) begin
+      race_request_cycle = longint'(core_cycle);
+      race_close = race_close || $realtime - race_taken_time < 0.01;
+    end
+    core_edge_time = $realtime;
+  end
+
+  task automatic race_trial(int frame, int index, bit set, int delay);
+    int seq;
+    int limit;
+    wait_slot(frame, index);
+    seq = int'(strobe_count) - 1;
+    seq_excused[seq % SEQS] = 1;
+
+    // Wait for every bus to drive the slot's last word
+    limit = 1000;
+    do begin
+      @(posedge core_clk);
+      limit--;
+    end while (limit > 0 && !(g_afe[0].u_afe.last_pending && g_afe[1].u_afe.last_pending && g_afe[2].u_afe.last_pending
+                              && g_afe[3].u_afe.last_pending && g_afe[0].u_afe.last_slot == seq % SEQS));
+    if (limit == 0) begin
+      fail($sformatf("race slot of frame %0d entry %0d never sent its last word", frame, index));
+      return;
+    end
+
+    reg_stretch = RACE_STRETCH;
+    wait_core(delay);
+    race_taken = 0;
+    race_close = 0;
+    race_request_cycle = -1;
+    race_req_cycle = -1;
+    race_ack_cycle = -1;
+    race_armed = 1;
+    reg_write(REG_CONTROL, set ? 32'h5 : 32'h1);
+    race_armed = 0;
+    race_set[race_count] = set;
+    race_near[race_count] = race_close;
+    race_request[race_count] = race_request_cycle;
+    race_req[race_count] = race_req_cycle;
+    race_ack[race_count] = race_ack_cycle;
+
+    // The next listen slot, after a beacon slot, follows the new value. It starts after the report in flight.
+    wait_slot(frame, index + 2);
+    seq_quiet[(seq + 2) % SEQS] = set;
+    race_reported[race_count] = seq_reported[seq % SEQS];
+    race_pen[race_count] = longint'(seq_pen_cycle[seq % SEQS]);
+    race_word[race_count] = longint'(last_word_cycle(seq));
+    race_count++;
+  endtask
+
+  task automatic judge_race();
+    longint latency;
+    longint latency_low;
+    longint latency_high;
+    longint pen;
+    longint offset;
+    longint newest;
+    longint oldest;
+    bit reported;
+    bit took_new;
+    int outcomes [2][2];
+    int near;
+    int after_ack;
+    int before_req;
+    latency_low = 1 << 30;
+    latency_high = -1;
+    newest = -(1 << 30);
+    oldest = 1 << 30;
+    near = 0;
+    after_ack = 0;
+    before_req = 0;
+    outcomes = '{'{0, 0}, '{0, 0}};
+
+    // Latency from the last word to pen_valid, which places the reports that were dropped
+    for (int trial = 0; trial < race_count; trial++) begin
+      if (race_reported[trial]) begin
+        latency = race_pen[trial] - race_word[trial];
+        latency_low = (latency < latency_low) ? latency : latency_low;
+        latency_high = (latency > latency_high) ? latency : latency_high;
+      end
+    end
+    if (latency_high < 0 || latency_low != latency_high) begin
+      fail($sformatf("race slots reported %0d to %0d core cycles after their last word, so a dropped report cannot be placed",
+                     latency_low, latency_high));
+      return;
+    end
+
+    for (int trial = 0; trial < race_count; trial++) begin
+      reported = race_reported[trial];
+      pen = reported ? race_pen[trial] : race_word[trial] + latency_low;
+      took_new = race_set[trial] ? !reported : reported;
+      offset = race_request[trial] - pen;
+      outcomes[race_set[trial]][took_new]++;
+      $display("[%0t] race trial %0d: %s, reg_req %0d, request taken %0d and reg_ack %0d cycles from pen_valid%s, %s value",
+               $realtime, trial, race_set[trial] ? "set" : "clear", race_req[trial] - pen, offset, race_ack[trial] - pen,
+               reported ? "" : " (dropped, placed)", took_new ? "new" : "old");
+      if (race_near[trial] || race_request[trial] < 0 || race_req[trial] < 0 || race_ack[trial] < 0) begin
+        near++;
+        continue;
+      end
+
+      // pen_valid rises at the edge before pen, and a rise noted as cycle N lies between edges N - 1 and N
+      if (race_ack[trial] <= pen - 1) begin
+        after_ack++;
+        if (!took_new) begin
+          fail($sformatf("race trial %0d: pen_valid rose after the reg_ack of a %s write, but the report followed the old value",
+                         trial, race_set[trial] ? "setting" : "clearing"));
+        end
+      end
+      if (race_req[trial] >= pen) begin
+        before_req++;
+        if (took_new) begin
+          fail($sformatf("race trial %0d: pen_valid rose before the reg_req of a %s write, but the report followed the new value",
+                         trial, race_set[trial] ? "setting" : "clearing"));
+        end
+      end
+      if (took_new) begin
+        newest = (offset > newest) ? offset : newest;
+      end else begin
+        oldest = (offset < oldest) ? offset : oldest;
+      end
+    end
+    $display("[%0t] race: %0d trials, %0d of them too close to a clock edge to place; pen latency %0d cycles",
+             $realtime, race_count, near, latency_low);
+    $display("[%0t] race: pen_valid rose after reg_ack in %0d trials and before reg_req in %0d", $realtime, after_ack, before_req);
+    $display("[%0t] race: setting reached the report in flight %0d times and not %0d times, clearing %0d and %0d times",
+             $realtime, outcomes[1][1], outcomes[1][0], outcomes[0][1], outcomes[0][0]);
+    $display("[%0t] race: the report in flight took the new value for requests up to %0d cycles from pen_valid, the old value from %0d",
+             $realtime, newest, oldest);
+    if (newest >= oldest) begin
+      fail($sformatf("race: no request cycle separates the writes that reached the report in flight (up to %0d) from those that did not (from %0d)",
+                     newest, oldest));
+    end else if (oldest != newest + 1) begin
+      fail($sformatf("race: no trial placed its request %0d to %0d cycles from pen_valid, so the sweep leaves the boundary open",
+                     newest + 1, oldest - 1));
+    end
+    if (outcomes[0][0] == 0 || outcomes[0][1] == 0 || outcomes[1][0] == 0 || outcomes[1][1] == 0) begin
+      fail("race: the sweep did not give both outcomes for setting and for clearing the field");
+    end
+    if (after_ack == 0 || before_req == 0) begin
+      fail("race: the sweep has no trial whose pen_valid rose after reg_ack, or none before reg_req");
+    end
+  endtask
+
+  task automatic test_pen_race();
+    int drops;
+    pen_start("race");
+    program_case();
+    start_run();
+    drops = pen_drops;
+    for (int step = 0; step < case_frames() - 2 && 2 * step + 1 < RACE_TRIALS; step++) begin
+      race_trial(step + 1, 0, 1, race_delays[step % 9]);
+      race_trial(step + 1, 4, 0, race_delays[step % 9]);
+    end
+    stop_after(case_frames() - 1);
+    check_pass(1);
+    if (pen_drops - drops != race_count / 2) begin
+      fail($sformatf("%0d reports dropped after %0d trials that set the field", pen_drops - drops, race_count / 2));
+    end
+    judge_race();
+  endtask
+
   function automatic string case_of(string name);
     case (name)
       "workload", "frame_ready": return "workload";
@@ -1264,20 +1665,11 @@
     $finish;
   endtask
 
-  initial begin
-    realtime limit;
-    #0.01;
-    limit = 8.0e6;
-    fork
-      begin
-        #(limit);
-        fail($sformatf("watchdog: %s did not finish in %0.1f ms of simulated time", test, limit / 1.0e6));
-        finish_run();
-      end
-    join_none
-    load_case(case_of(test));
-    $display("[%0t] test %s, core clock %0.3f ns, ADC phase %0.2f ns, register phase %0.2f ns", $realtime, test, core_period, adc_phase, reg_phase);
-    case (test)
+  task automatic run_test(string name);
+    int unsigned errors_before;
+    errors_before = errors;
+    $display("[%0t] test %s", $realtime, name);
+    case (name)
       "workload": test_workload();
       "frame_ready": test_frame_ready();
       "resets": test_resets();
@@ -1290,8 +1682,52 @@
       "seed_decay": test_seed_decay();
       "table_order": test_table_order();
       "writes_running": test_writes_running();
-      default: fail($sformatf("unknown test %s", test));
+      "pen_control": test_pen_control();
+      "pen_gate": test_pen_gate();
+      "pen_switch": test_pen_switch();
+      "pen_race": test_pen_race();
+      "pen_stream": test_pen_stream();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+    chained = 1;
+    $display("[%0t] test %s finished with %0d errors, %0d in the run so far", $realtime, name, errors - errors_before, errors);
+  endtask
+
+  initial begin
+    realtime limit;
+    string names [$];
+    int start;
+    #0.01;
+    limit = 8.0e6;
+    fork
+      begin
+        #(limit);
+        fail($sformatf("watchdog: %s did not finish in %0.1f ms of simulated time", test, limit / 1.0e6));
+        finish_run();
+      end
+    join_none
+
+    // Split a run of several tests, written first+second, and expand the group of the pen_detected_only tests
+    start = 0;
+    for (int index = 0; index <= test.len(); index++) begin
+      if (index == test.len() || test[index] == "+") begin
+        if (test.substr(start, index - 1) == "pen_detected_only") begin
+          names.push_back("pen_control");
+          names.push_back("pen_gate");
+          names.push_back("pen_switch");
+          names.push_back("pen_race");
+          names.push_back("pen_stream");
+        end else begin
+          names.push_back(test.substr(start, index - 1));
+        end
+        start = index + 1;
+      end
+    end
+    load_case(case_of(names[0]));
+    $display("[%0t] test %s, core clock %0.3f ns, ADC phase %0.2f ns, register phase %0.2f ns", $realtime, test, core_period, adc_phase, reg_phase);
+    foreach (names[index]) begin
+      run_test(names[index]);
+    end
     finish_run();
   end
 
--- a/tb/tfe_tb_pkg.sv
+++ b/tb/tfe_tb_pkg.sv
@@ -38,6 +38,9 @@
   localparam logic [15:0] REG_READBACK = 16'h8000;
   localparam logic [31:0] CHIP_ID = 32'h5446_4501;
 
+  // Pen report bit that marks a listen slot whose report pen_detected_only drops
+  localparam int PEN_DROPPED = 47;
+
   // Timed register list and AFE faults
   localparam int OP_WRITE = 1;
   localparam int OP_READ = 2;
@@ -64,6 +67,7 @@
   shortint expected_delta [MAX_FRAMES * 32 * 64];
   int unsigned expected_raw [MAX_FRAMES * 32 * 64];
   bit case_loaded = 0;
+  int case_drops = 0;
 
   // Progress of the run
   int unsigned errors = 0;
@@ -75,6 +79,7 @@
   int unsigned shadow_table [16];
   int unsigned shadow_table_length = 16;
   int unsigned shadow_beacon = 0;
+  bit shadow_detected_only = 0;
 
   // Slot tracker
   int unsigned strobe_count = 0;
@@ -95,6 +100,8 @@
   bit seq_excused [SEQS];
   bit seq_reset [SEQS];
   bit seq_reported [SEQS];
+  bit seq_quiet [SEQS];
+  longint unsigned seq_pen_cycle [SEQS];
   bit seq_last_of_frame [SEQS];
   longint unsigned seq_strobe_cycle [SEQS];
   longint unsigned seq_word_cycle [SEQS][4];
@@ -222,16 +229,19 @@
     return expected_raw[node_index(frame, line, channel)];
   endfunction
 
-  // Case file loading
+  // Case file loading, from tests/cases or the folder that +cases= names
   function automatic void load_case(string name);
+    string folder;
     string prefix;
     logic [63:0] word;
     int frame;
     int line;
     int channel;
-    prefix = {"tests/cases/", name};
-    $readmemh("tests/cases/panel.hex", panel);
-    $readmemh("tests/cases/wave.hex", wave);
+    folder = "tests/cases";
+    void'($value$plusargs("cases=%s", folder));
+    prefix = {folder, "/", name};
+    $readmemh({folder, "/panel.hex"}, panel);
+    $readmemh({folder, "/wave.hex"}, wave);
     $readmemh({prefix, ".stim.hex"}, stim);
     $readmemh({prefix, ".regs.hex"}, init_regs);
     $readmemh({prefix, ".ops.hex"}, ops);
@@ -258,9 +268,17 @@
       word = raw_list[index];
       expected_raw[node_index(int'(word[63:48]), int'(word[47:40]), int'(word[39:32]))] = 32'(word[15:0]);
     end
+    case_drops = 0;
+    for (int index = 1; index <= int'(pen_list[0]); index++) begin
+      case_drops += pen_list[index][PEN_DROPPED];
+    end
     case_loaded = 1;
     $display("[%0t] case %s: C = %0d, %0d frames, %0d expected deltas, %0d pen reports, %0d timed accesses, %0d faults",
-             $realtime, name, stim[0], stim[1], delta_list[0], pen_list[0], ops[0], faults[0]);
+             $realtime, name, stim[0], stim[1], delta_list[0], int'(pen_list[0]) - case_drops, ops[0], faults[0]);
+    if (case_drops > 0) begin
+      $display("[%0t] case %s: %0d listen slots give no report, since pen_detected_only is set and the pen is not detected",
+               $realtime, name, case_drops);
+    end
   endfunction
 
   function automatic int case_frames();
@@ -289,6 +307,7 @@
   endfunction
 
   // Pen report expected for a frame and table entry, or all ones when none is listed
+  // A listed report with bit PEN_DROPPED set is one that the design must not give.
   function automatic logic [63:0] expected_pen(int frame, int entry);
     for (int index = 1; index <= int'(pen_list[0]); index++) begin
       if (int'(pen_list[index][63:48]) == frame && int'(pen_list[index][43:40]) == entry) begin
@@ -298,6 +317,12 @@
     return '1;
   endfunction
 
+  function automatic bit pen_dropped(int seq);
+    logic [63:0] wanted;
+    wanted = expected_pen(seq_frame[seq % SEQS], seq_entry[seq % SEQS]);
+    return seq_quiet[seq % SEQS] || (wanted != '1 && wanted[PEN_DROPPED]);
+  endfunction
+
   // Faults that the AFE applies to one slot attempt on one bus
   function automatic int fault_kind(int frame, int index, int attempt, int bus, output int number);
     int unsigned word;
--- a/tb/tfe_tb_tracker.sv
+++ b/tb/tfe_tb_tracker.sv
@@ -171,6 +171,8 @@
     seq_attempt[slot] = attempt;
     seq_superseded[slot] = 0;
     seq_reported[slot] = 0;
+    seq_quiet[slot] = 0;
+    seq_pen_cycle[slot] = 0;
     seq_excused[slot] = outcomes_open || slot_faulted(here.frame, here.index, attempt);
     seq_reset[slot] = 0;
     seq_strobe_cycle[slot] = core_cycle;
--- a/design.json
+++ b/design.json
@@ -85,7 +85,7 @@
       "+test=xtalk +verilator+error+limit+10000",
       "+test=seed_decay +verilator+error+limit+10000",
       "+test=table_order +verilator+error+limit+10000",
-      "+test=writes_running +verilator+error+limit+10000"
+      "+test=writes_running+pen_detected_only +verilator+error+limit+10000"
     ]
   },
   "spec": "doc/plan.rst",
