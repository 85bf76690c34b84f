diff -ru a/model/terrapin_model.sv b/model/terrapin_model.sv
--- a/model/terrapin_model.sv
+++ b/model/terrapin_model.sv
@@ -10,6 +10,7 @@
   localparam int DISCARD_BEATS = 8;
   localparam int RESET_CYCLES = 4;
   localparam int UNITY = 32768;
+  localparam int CLAMP_EDGES = 52;
 
   // slot arithmetic
 
@@ -123,6 +124,9 @@
     int lane_state;
     int drain_end;
     bit overrun;
+    logic ceiling_flag;
+    int clamp_edge [$];
+    logic clamp_hit [$];
     int accepted_beat [2];
     int reply_edge [$];
     logic [31:0] reply_word [$];
@@ -174,6 +178,9 @@
       lane_state = MUTED;
       drain_end = 0;
       overrun = 0;
+      ceiling_flag = 0;
+      clamp_edge.delete();
+      clamp_hit.delete();
       accepted_beat[0] = -2 * REQUEST_SPAN;
       accepted_beat[1] = -2 * REQUEST_SPAN;
       reply_edge.delete();
@@ -244,6 +251,8 @@
       int unsigned applied;
       int unsigned clipped;
       int k;
+      int raised;
+      logic hit;
 
       foreach (minimums[j])
         minimums[j] = minimum[(p + delay - 7 + j) % RING];
@@ -258,9 +267,20 @@
         target[index] = clamp(table_target(clipped, table_value[k], table_slope[k]),
                               int'(floor), int'(ceiling));
         target_known[index] = table_written[k] || floor >= ceiling;
+        raised = clamp(table_target(clipped, table_value[k], table_slope[k]), int'(floor), 65535);
+        hit = raised > int'(ceiling);
+        if (!table_written[k] && floor <= ceiling && ceiling < 65535)
+          hit = 1'bx;
       end else begin
         target[index] = clamp(0, int'(floor), int'(ceiling));
         target_known[index] = 1;
+        hit = floor > ceiling;
+      end
+
+      // the clamp of slot p acts a fixed number of edges after its capture
+      if (hit !== 1'b0) begin
+        clamp_edge.push_back(run_edge + p + CLAMP_EDGES);
+        clamp_hit.push_back(hit);
       end
     endfunction
 
@@ -340,7 +360,8 @@
             table_written[address[5:0]] = 1;
           end
         4'd3: begin
-          status = {13'd0, overrun, lane_state == DRAINING, lane_state == MUTED};
+          status = {12'd0, ceiling_status(edge_number), overrun, lane_state == DRAINING,
+                    lane_state == MUTED};
           overrun = 0;
         end
         default:
@@ -371,6 +392,7 @@
         lane_state = LIVE;
       end else if (!mute && lane_state == MUTED) begin
         restart(edge_number, beat);
+        fill_clamps(edge_number);
       end
     endfunction
 
@@ -437,8 +459,48 @@
 
     // the lane stops after its mute reply has been driven
     function void settle(int edge_number);
-      if (lane_state == DRAINING && edge_number >= drain_end)
+      if (lane_state == DRAINING && edge_number >= drain_end) begin
         lane_state = MUTED;
+        drop_clamps(drain_end);
+      end
+    endfunction
+
+    // ceiling flag
+
+    // The datapath clock runs again from c_u + 2, and until slot 0 reaches the clamp the shaper
+    // holds an invalid slot, which clips when floor is above ceiling.
+    function void fill_clamps(int edge_number);
+      if (floor > ceiling)
+        for (int e = edge_number + 2; e < edge_number + CLAMP_EDGES; e++) begin
+          clamp_edge.push_back(e);
+          clamp_hit.push_back(1'b1);
+        end
+    endfunction
+
+    // a muted lane sets no flag, so the clamp at the clock's last edge after the mute's reply
+    // does not count
+    function void drop_clamps(int last_edge);
+      while (clamp_edge.size() > 0 && clamp_edge[$] > last_edge) begin
+        void'(clamp_edge.pop_back());
+        void'(clamp_hit.pop_back());
+      end
+    endfunction
+
+    // A read captured at c reports the clamps up to edge c and clears the flag at c + 1, where
+    // a clamp of that same edge wins. Those clamps stay queued, so they set the flag again.
+    function logic ceiling_status(int edge_number);
+      logic reported;
+
+      while (clamp_edge.size() > 0 && clamp_edge[0] <= edge_number) begin
+        void'(clamp_edge.pop_front());
+        case (clamp_hit.pop_front())
+          1'b1: ceiling_flag = 1;
+          default: if (ceiling_flag !== 1'b1) ceiling_flag = 1'bx;
+        endcase
+      end
+      reported = ceiling_flag;
+      ceiling_flag = 0;
+      return reported;
     endfunction
 
   endclass
diff -ru a/tb/terrapin_tb.sv b/tb/terrapin_tb.sv
--- a/tb/terrapin_tb.sv
+++ b/tb/terrapin_tb.sv
@@ -371,6 +371,9 @@
     logic [33:0] iq_ref = {model.iq_tvalid[lane], model.iq_tuser[lane], model.iq_tdata[32 * lane +: 32]};
     logic [16:0] env_dut = {m_env_tvalid[lane], m_env_tdata[16 * lane +: 16]};
     logic [16:0] env_ref = {model.env_tvalid[lane], model.env_tdata[16 * lane +: 16]};
+    for (int b = 0; b < 34; b++)
+      if (iq_ref[b] === 1'bx)
+        iq_dut[b] = 1'bx;
     if (iq_dut !== iq_ref)
       report_error($sformatf("lane %0d m_iq: valid %b user %b data %h (I %0d Q %0d), model valid %b user %b data %h (I %0d Q %0d)",
                              lane, iq_dut[33], iq_dut[32], iq_dut[31:0], $signed(iq_dut[15:0]),
@@ -487,7 +490,7 @@
     end
     if (reply && (word[31:28] !== request[63:60] || word[23:16] !== request[59:52] ||
                   word[27:26] === 2'd3 || word[25:24] !== 2'd0 ||
-                  (request[63:60] != OP_STATUS && word[15:0] !== '0) || word[15:3] !== '0))
+                  (request[63:60] != OP_STATUS && word[15:0] !== '0) || word[15:4] !== '0))
       report_error($sformatf("lane %0d: reply word %h does not fit request %h captured at edge %0d",
                              lane, word, request, capture));
   endfunction
@@ -1306,10 +1309,241 @@
     expect_count("replies", replies_seen, 20);
   endtask
 
+  // ceiling flag replies, by capture beat
+  int flag_set_replies = 0;
+  int flag_clear_replies = 0;
+  bit status_seen [LANES][HISTORY];
+  logic [31:0] status_word [LANES][HISTORY];
+
+  always @(negedge clk_dfe)
+    if (edge_count >= LATENCY && reset_acted)
+      for (int l = 0; l < LANES; l++)
+        if (m_iq_tvalid[l] === 1'b1 && m_iq_tuser[l] === 1'b1 &&
+            m_iq_tdata[32 * l + 28 +: 4] === OP_STATUS) begin
+          status_seen[l][((edge_count - LATENCY) / 2) & (HISTORY - 1)] = 1;
+          status_word[l][((edge_count - LATENCY) / 2) & (HISTORY - 1)] = m_iq_tdata[32 * l +: 32];
+          if (m_iq_tdata[32 * l + 3] === 1'b1)
+            flag_set_replies++;
+          else
+            flag_clear_replies++;
+        end
+
+  // a status read on the next beat, returning its capture edge
+  function automatic int read_status(int lane);
+    send_now(lane, OP_STATUS, 0, 0);
+    status_seen[lane][(current_beat + 1) & (HISTORY - 1)] = 0;
+    return 2 * (current_beat + 1);
+  endfunction
+
+  function automatic void expect_flag(int lane, int capture, bit flag, string what);
+    int slot = (capture / 2) & (HISTORY - 1);
+    if (!status_seen[lane][slot])
+      report_error($sformatf("lane %0d: no status reply to the read at edge %0d (%s)", lane, capture, what));
+    else if (status_word[lane][slot][3] !== flag)
+      report_error($sformatf("lane %0d: ceiling flag %b in the read at edge %0d, expected %b (%s)",
+                             lane, status_word[lane][slot][3], capture, flag, what));
+  endfunction
+
+  // zero samples stay at the floor and the peak sample clips at the ceiling
+  task automatic clip_setup(int aligns [LANES]);
+    int peak_entry = int'(model.cordic_mag(16000, 16000)) >> 11;
+    for (int l = 0; l < LANES; l++)
+      program_lane(l, 131071, 2000, 1000, 10000, 26000, aligns[l]);
+    write_table(ALL_LANES, 0, 12, TABLE_RAMP);
+    send(ALL_LANES, OP_TABLE, peak_entry, table_data(TABLE_STEP, 0, peak_entry));
+    drain_queues();
+    set_traffic(ALL_LANES, SCRIPT);
+    for (int l = 0; l < LANES; l++)
+      set_script(l, 1, 0, '0);
+  endtask
+
+  // one peak on lanes in mask, on the next beat
+  task automatic clip_now(logic [3:0] mask);
+    logic [31:0] peak = pack_sample(16000, 16000);
+    for (int l = 0; l < LANES; l++)
+      if (mask[l])
+        set_script(l, 1, 0, {pack_sample(0, 0), peak});
+    beat();
+    for (int l = 0; l < LANES; l++)
+      set_script(l, 1, 0, '0);
+  endtask
+
+  // A clip acts CLAMP_EDGES after the capture of its slot. Lane l clips at edge c + offset,
+  // where c is the capture of a read. Offsets up to 0 are in that read, later ones in the next.
+  task automatic run_clip_timing();
+    int aligns [LANES] = '{0, 3, 8, 15};
+    int offsets [2][LANES] = '{'{0, 1, 2, 3}, '{1, 3, -1, -2}};
+    int read_beat;
+    int read_edge [3];
+    int clip_edge;
+    logic [31:0] peak = pack_sample(16000, 16000);
+    logic [31:0] zero = pack_sample(0, 0);
+    int beat_number;
+    watchdog_edges = 9000;
+    start_up(0);
+    clip_setup(aligns);
+    unmute_lanes(ALL_LANES);
+    run_beats(60);
+    for (int l = 0; l < LANES; l++)
+      void'(read_status(l));
+    run_beats(80);
+
+    for (int r = 0; r < 2; r++) begin
+      read_beat = current_beat + 40;
+      read_edge[0] = 2 * read_beat;
+      read_edge[1] = 2 * (read_beat + 4);
+      read_edge[2] = 2 * (read_beat + 84);
+      while (current_beat + 1 <= read_beat + 84) begin
+        beat_number = current_beat + 1;
+        for (int l = 0; l < LANES; l++) begin
+          clip_edge = read_edge[0] + offsets[r][l];
+          if (2 * beat_number + CLAMP_EDGES == clip_edge)
+            set_script(l, 1, 0, {zero, peak});
+          else if (2 * beat_number + 1 + CLAMP_EDGES == clip_edge)
+            set_script(l, 1, 0, {peak, zero});
+          else
+            set_script(l, 1, 0, '0);
+          for (int k = 0; k < 3; k++)
+            if (2 * beat_number == read_edge[k])
+              void'(read_status(l));
+        end
+        beat();
+      end
+      run_beats(82);
+      for (int l = 0; l < LANES; l++) begin
+        expect_flag(l, read_edge[0], offsets[r][l] <= 0, $sformatf("clip at c + %0d", offsets[r][l]));
+        expect_flag(l, read_edge[1], offsets[r][l] >= 1, "the read after");
+        expect_flag(l, read_edge[2], 0, "the third read");
+      end
+    end
+  endtask
+
+  // the flag across lane states and resets, and clips of invalid slots
+  task automatic run_clip_states();
+    int aligns [LANES] = '{2, 6, 11, 0};
+    int read_edge [LANES];
+    int later_edge [LANES];
+    int extra_edge;
+    int muted_edge [LANES];
+    int unmute_at;
+    // after the timing part of the same run, both domains are reset instead of starting up
+    watchdog_edges = edge_count + 12000;
+    if (edge_count == 0) begin
+      start_up(0);
+    end else begin
+      pulse_reset(RESET_BOTH, 0);
+      run_beats(12);
+    end
+    clip_setup(aligns);
+    unmute_lanes(ALL_LANES);
+    run_beats(60);
+
+    // a clip on every lane, then an input reset, which keeps the flag
+    clip_now(ALL_LANES);
+    run_beats(40);
+    pulse_reset(RESET_IN, 1);
+    run_beats(20);
+    read_edge[3] = read_status(3);
+    run_beats(4);
+    later_edge[3] = read_status(3);
+    run_beats(80);
+
+    // lane 0 across a mute and an unmute, lane 1 read while draining, lane 2 read while muted
+    send(4'b0111, OP_REGISTER, REG_MUTE, 1);
+    run_beats(10);
+    read_edge[1] = read_status(1);
+    extra_edge = read_status(3);
+    wait_state(4'b0111, MUTED);
+    run_beats(80);
+    read_edge[2] = read_status(2);
+    run_beats(4);
+    later_edge[2] = read_status(2);
+    later_edge[1] = read_status(1);
+    run_beats(80);
+    unmute_lanes(4'b0001);
+    run_beats(80);
+    read_edge[0] = read_status(0);
+    run_beats(4);
+    later_edge[0] = read_status(0);
+    run_beats(82);
+    expect_flag(0, read_edge[0], 1, "kept across a mute, a drain and an unmute");
+    expect_flag(0, later_edge[0], 0, "cleared by the read before");
+    expect_flag(1, read_edge[1], 1, "read while draining");
+    expect_flag(1, later_edge[1], 0, "cleared by a read while draining");
+    expect_flag(2, read_edge[2], 1, "read while muted");
+    expect_flag(2, later_edge[2], 0, "cleared by a read while muted");
+    expect_flag(3, read_edge[3], 1, "kept across rst_in_n");
+    expect_flag(3, later_edge[3], 0, "cleared by the read before");
+    expect_flag(3, extra_edge, 0, "no clip since");
+
+    // a clip just ahead of a clk_dfe reset, which clears the flag
+    unmute_lanes(4'b0110);
+    run_beats(30);
+    clip_now(ALL_LANES);
+    run_beats(40);
+    pulse_reset(RESET_DFE, 3);
+    run_beats(12);
+    for (int l = 0; l < LANES; l++)
+      read_edge[l] = read_status(l);
+    run_beats(82);
+    for (int l = 0; l < LANES; l++)
+      expect_flag(l, read_edge[l], 0, "cleared by rst_dfe_n");
+
+    // floor above ceiling: every slot clips, valid or not, and only while the datapath runs
+    program_lane(0, 131071, 2000, 1000, 30000, 20000, 4);
+    program_lane(1, 131071, 2000, 1000, 12001, 12000, 9);
+    program_lane(2, 131071, 2000, 1000, 10000, 26000, 0);
+    program_lane(3, 131071, 2000, 1000, 65535, 0, 15);
+    drain_queues();
+    set_script(0, 0, 0, '0);
+    run_beats(80);
+    for (int l = 0; l < LANES; l++)
+      read_edge[l] = read_status(l);
+    run_beats(82);
+    for (int l = 0; l < LANES; l++)
+      expect_flag(l, read_edge[l], 0, "muted with floor above ceiling");
+    send_together(ALL_LANES, OP_REGISTER, REG_MUTE, 0, unmute_at);
+    run_beats(1);
+    for (int l = 0; l < LANES; l++)
+      read_edge[l] = read_status(l);
+    run_beats(80);
+    for (int l = 0; l < LANES; l++)
+      later_edge[l] = read_status(l);
+    run_beats(82);
+    for (int l = 0; l < LANES; l++) begin
+      expect_flag(l, read_edge[l], l != 2, "clamps of the restart, ahead of slot 0");
+      expect_flag(l, later_edge[l], l != 2, "live with floor above ceiling");
+    end
+    // a read captured at c_m + 156 clears at the last edge of the datapath clock, whose clamp no
+    // longer counts because the lane is muted by then
+    run_beats(80);
+    send_together(ALL_LANES, OP_REGISTER, REG_MUTE, 1, unmute_at);
+    while (current_beat + 1 < unmute_at + LATENCY / 2)
+      beat();
+    for (int l = 0; l < LANES; l++)
+      read_edge[l] = read_status(l);
+    run_beats(4);
+    for (int l = 0; l < LANES; l++)
+      later_edge[l] = read_status(l);
+    run_beats(80);
+    for (int l = 0; l < LANES; l++)
+      muted_edge[l] = read_status(l);
+    run_beats(82);
+    for (int l = 0; l < LANES; l++) begin
+      expect_flag(l, read_edge[l], l != 2, "clips up to the end of the drain");
+      expect_flag(l, later_edge[l], 0, "no flag from the clamp at the clock's last edge");
+      expect_flag(l, muted_edge[l], 0, "no clip while muted");
+    end
+  endtask
+
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     case (test_name)
+      "clip": begin
+        run_clip_timing();
+        run_clip_states();
+      end
       "workload": run_workload();
       "resets": run_resets();
       "config": run_config();
@@ -1330,6 +1564,7 @@
     expect_count("clip checks", clip_checks, 100);
     expect_count("envelope step checks", step_checks, 100);
     expect_count("replies checked", replies_expected, 1);
+    $display("status reads with the ceiling flag set %0d, clear %0d", flag_set_replies, flag_clear_replies);
     $display("test %s seed %0d: %0d cycles checked, %0d samples, %0d replies (%0d required), %0d discards, %0d clip checks, %0d step checks",
              test_name, seed, checked_edges, samples_seen, replies_seen, replies_expected, discards_seen,
              clip_checks, step_checks);
--- a/design.json
+++ b/design.json
@@ -55,6 +55,7 @@
   "data": [],
   "seconds": 5,
   "plusargs": [
+   "+test=clip",
    "+test=workload",
    "+test=resets",
    "+test=config",
