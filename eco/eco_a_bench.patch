diff -ru a/model/terrapin_model.sv b/model/terrapin_model.sv
--- a/model/terrapin_model.sv
+++ b/model/terrapin_model.sv
@@ -136,6 +136,8 @@
     int windows_done;
     int fall_previous;
     bit fall_previous_known;
+    bit fall_rose;
+    bit fall_rose_known;
 
     // slot ring
     int sample_i [RING];
@@ -193,6 +195,8 @@
       windows_done = 0;
       fall_previous = 0;
       fall_previous_known = 1;
+      fall_rose = 0;
+      fall_rose_known = 1;
     endfunction
 
     // A step result counts as known when both inputs are known, or when one input decides it
@@ -293,14 +297,34 @@
         next_known = rise_known[index];
       end
 
-      for (int j = base; j < base + 32; j++) begin
-        index = j % RING;
+      for (int j = base; j < base + 32; j++)
+        forward_step(j % RING);
+    endfunction
+
+    // no fall step on the slot after a rise
+    function void forward_step(int index);
+      int unsigned step = fall_rose ? 0 : fall_step;
+      bit held_known;
+      bit stepped_known;
+
+      envelope[index] = limit_step(rise[index], fall_previous, step);
+      if (fall_rose_known) begin
         envelope_known[index] = step_known(rise[index], rise_known[index], fall_previous,
-                                           fall_previous_known, fall_step);
-        envelope[index] = limit_step(rise[index], fall_previous, fall_step);
-        fall_previous = envelope[index];
-        fall_previous_known = envelope_known[index];
+                                           fall_previous_known, step);
+      end else begin
+        held_known = step_known(rise[index], rise_known[index], fall_previous,
+                                fall_previous_known, 0);
+        stepped_known = step_known(rise[index], rise_known[index], fall_previous,
+                                   fall_previous_known, fall_step);
+        envelope_known[index] = held_known && stepped_known &&
+                                limit_step(rise[index], fall_previous, 0) ==
+                                limit_step(rise[index], fall_previous, fall_step);
       end
+
+      fall_rose = envelope[index] > fall_previous;
+      fall_rose_known = envelope_known[index] && fall_previous_known;
+      fall_previous = envelope[index];
+      fall_previous_known = envelope_known[index];
     endfunction
 
     // requests
diff -ru a/tb/terrapin_tb.sv b/tb/terrapin_tb.sv
--- a/tb/terrapin_tb.sv
+++ b/tb/terrapin_tb.sv
@@ -1241,6 +1241,148 @@
                  3 * 4 * 15);
   endtask
 
+  // no fall step after a rise, on every run
+  int hold_checks = 0;
+  int held_slots = 0;
+  bit hold_known [LANES];
+  bit hold_rose [LANES];
+  int hold_previous [LANES];
+  bit env_log_on = 0;
+  int env_log [LANES][$];
+
+  always @(negedge clk_dfe)
+    if (edge_count >= 0 && reset_acted)
+      for (int l = 0; l < LANES; l++)
+        check_hold(l);
+
+  // The envelope starts from 0 after a restart, so a lane whose tvalid is low counts as at 0.
+  function automatic void check_hold(int lane);
+    logic [15:0] word = m_env_tdata[16 * lane +: 16];
+    int target = int'(word);
+    if (m_env_tvalid[lane] !== 1'b1) begin
+      hold_known[lane] = 1;
+      hold_rose[lane] = 0;
+      hold_previous[lane] = 0;
+      return;
+    end
+    if ($isunknown(word)) begin
+      hold_known[lane] = 0;
+      return;
+    end
+    if (env_log_on)
+      env_log[lane].push_back(target);
+    if (hold_known[lane] && hold_rose[lane]) begin
+      hold_checks++;
+      if (target < hold_previous[lane])
+        report_error($sformatf("lane %0d: m_env falls from %0d to %0d on the slot after a rise",
+                               lane, hold_previous[lane], target));
+      else if (target == hold_previous[lane])
+        held_slots++;
+    end
+    hold_rose[lane] = hold_known[lane] && target > hold_previous[lane];
+    hold_known[lane] = 1;
+    hold_previous[lane] = target;
+  endfunction
+
+  function automatic void expect_envelope(int lane, int position, int value);
+    if (env_log[lane].size() <= position)
+      report_error($sformatf("lane %0d: no envelope at position %0d", lane, position));
+    else if (env_log[lane][position] != value)
+      report_error($sformatf("lane %0d: envelope %0d at position %0d, expected %0d",
+                             lane, env_log[lane][position], position, value));
+  endfunction
+
+  // rises after a restart, on the unmute ramp, to the floor and into a drain
+  task automatic run_rise_hold();
+    int unmute_at;
+    int position;
+    int peak_entry;
+    int peaks [LANES] = '{24, 18, 25, 36};
+    int rises [LANES] = '{16000, 1000, 16000, 16000};
+    int falls [LANES] = '{1000, 2000, 3000, 1500};
+    int aligns [LANES] = '{5, 9, 15, 0};
+    logic [31:0] peak_sample = pack_sample(16000, 16000);
+    logic [31:0] sample [2];
+    int level;
+    watchdog_edges = 9000;
+    start_up(0);
+    peak_entry = int'(model.cordic_mag(16000, 16000)) >> 11;
+    for (int l = 0; l < LANES; l++)
+      program_lane(l, 131071, rises[l], falls[l], 10000, 26000, aligns[l]);
+    write_table(ALL_LANES, 0, 12, TABLE_RAMP);
+    send(ALL_LANES, OP_TABLE, peak_entry, table_data(TABLE_STEP, 0, peak_entry));
+    drain_queues();
+    set_traffic(ALL_LANES, SCRIPT);
+    for (int l = 0; l < LANES; l++) begin
+      set_script(l, 0, 0, '0);
+      env_log[l].delete();
+    end
+    env_log_on = 1;
+
+    // one peak a lane, lane 3 mutes four slots after its peak
+    send_together(ALL_LANES, OP_REGISTER, REG_MUTE, 0, unmute_at);
+    for (int n = 0; n < 60; n++) begin
+      position = 2 * (current_beat + 1 - unmute_at);
+      for (int l = 0; l < LANES; l++) begin
+        for (int s = 0; s < 2; s++)
+          sample[s] = position + s == peaks[l] ? peak_sample : '0;
+        set_script(l, position >= 18, 0, {sample[1], sample[0]});
+      end
+      if (position == peaks[3] + 4)
+        send_now(3, OP_REGISTER, REG_MUTE, 1);
+      beat();
+    end
+    run_beats(100);
+    env_log_on = 0;
+
+    // slots 0 and 1 rise from 0 to the floor and stay
+    for (int l = 0; l < LANES; l++) begin
+      expect_envelope(l, 0, 10000);
+      expect_envelope(l, 1, 10000);
+    end
+
+    // rise to the ceiling, one slot held, then the fall step
+    expect_envelope(0, 23, 10000);
+    expect_envelope(0, 24, 26000);
+    expect_envelope(0, 25, 26000);
+    expect_envelope(0, 26, 25000);
+    expect_envelope(0, 27, 24000);
+    expect_envelope(1, 17, 25000);
+    expect_envelope(1, 18, 26000);
+    expect_envelope(1, 19, 26000);
+    expect_envelope(1, 20, 24000);
+    expect_envelope(2, 24, 10000);
+    expect_envelope(2, 25, 26000);
+    expect_envelope(2, 26, 26000);
+    expect_envelope(2, 27, 23000);
+
+    // the drain holds after the rise, then falls to the floor until the mute's reply
+    expect_envelope(3, peaks[3], 26000);
+    expect_envelope(3, peaks[3] + 1, 26000);
+    level = 26000;
+    for (int p = peaks[3] + 2; p < env_log[3].size(); p++) begin
+      level = level - 1500 < 10000 ? 10000 : level - 1500;
+      expect_envelope(3, p, level);
+    end
+    if (env_log[3].size() != peaks[3] + 4 + LATENCY - 141 + 1)
+      report_error($sformatf("lane 3: %0d envelope values up to the mute, expected %0d",
+                             env_log[3].size(), peaks[3] + 4 + LATENCY - 141 + 1));
+
+    // random peaks on every lane
+    // The peaks stay below table entry 13, because an entry never written makes the backward
+    // pass unknown in a four-state simulation even where the model can decide the target.
+    unmute_lanes(4'b1000);
+    for (int l = 0; l < LANES; l++) begin
+      noise_amplitude[l] = 5000;
+      peak_amplitude[l] = 11000;
+      peak_chance[l] = 60;
+    end
+    set_traffic(ALL_LANES, FULL);
+    run_beats(300);
+    $display("rise holds: %0d slots after a rise checked, %0d held", hold_checks, held_slots);
+    expect_count("slots held after a rise", held_slots, 100);
+  endtask
+
   // random traffic, gaps, requests, mutes and input resets
   task automatic run_random();
     int threshold;
@@ -1317,6 +1459,7 @@
       "review": run_review();
       "drain": run_drain();
       "ramp": run_ramp();
+      "rise_hold": run_rise_hold();
       "random": run_random();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -62,6 +62,7 @@
    "+test=review",
    "+test=drain",
    "+test=ramp",
+   "+test=rise_hold",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=random +seed=3"
