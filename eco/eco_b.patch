diff -ru a/rtl/cfr_env.sv b/rtl/cfr_env.sv
--- a/rtl/cfr_env.sv
+++ b/rtl/cfr_env.sv
@@ -16,7 +16,8 @@
   input  logic [5:0]  tbl_addr,
   input  logic [27:0] tbl_wdata,
   output logic        e_exists,
-  output logic [15:0] e_value
+  output logic [15:0] e_value,
+  output logic        ceiling_clip
 );
 
   logic        c_exists;
@@ -38,6 +39,7 @@
     .a_mag    (a_mag),
     .floor    (floor),
     .ceiling  (ceiling),
+    .ceiling_clip(ceiling_clip),
     .tbl_we   (tbl_we),
     .tbl_addr (tbl_addr),
     .tbl_wdata(tbl_wdata),
diff -ru a/rtl/cfr_lane.sv b/rtl/cfr_lane.sv
--- a/rtl/cfr_lane.sv
+++ b/rtl/cfr_lane.sv
@@ -19,6 +19,7 @@
   output logic [7:0]  request_address,
   output logic [27:0] request_data,
   output logic [2:0]  request_status,
+  output logic        request_clipped,
   output logic        request_entry,
   input  logic        command,
   input  logic [5:0]  register_write,
@@ -28,7 +29,8 @@
   input  logic [3:0]  reply_opcode,
   input  logic [1:0]  reply_result,
   input  logic [7:0]  reply_address,
-  input  logic [2:0]  reply_status
+  input  logic [2:0]  reply_status,
+  input  logic        reply_clipped
 );
 
   logic [63:0] beat;
@@ -67,6 +69,7 @@
   logic [15:0] iq_q;
   logic        e_exists;
   logic [15:0] e_value;
+  logic        ceiling_clip;
 
   in_capture u_in_capture (
     .clk_in      (clk_in),
@@ -117,6 +120,8 @@
     .allocate      (allocate),
     .allocate_mute (allocate_mute),
     .status        (request_status),
+    .ceiling_clip  (ceiling_clip),
+    .clipped       (request_clipped),
     .muted         (muted),
     .restart       (restart),
     .datapath_clk  (datapath_clk),
@@ -143,6 +148,7 @@
     .reply_result (reply_result),
     .reply_address(reply_address),
     .reply_status (reply_status),
+    .reply_clipped(reply_clipped),
     .muted        (muted),
     .iq_valid     (iq_valid),
     .iq_i         (iq_i),
@@ -194,7 +200,8 @@
     .tbl_addr  (reply_address[5:0]),
     .tbl_wdata (write_data),
     .e_exists  (e_exists),
-    .e_value   (e_value)
+    .e_value   (e_value),
+    .ceiling_clip(ceiling_clip)
   );
 
 endmodule
diff -ru a/rtl/cfr_parser.sv b/rtl/cfr_parser.sv
--- a/rtl/cfr_parser.sv
+++ b/rtl/cfr_parser.sv
@@ -6,6 +6,7 @@
   input  logic [3:0][7:0]  request_address,
   input  logic [3:0][27:0] request_data,
   input  logic [3:0][2:0]  request_status,
+  input  logic [3:0]       request_clipped,
   input  logic [3:0]       request_entry,
   output logic [3:0]       command,
   output logic [3:0][5:0]  register_write,
@@ -15,7 +16,8 @@
   output logic [3:0][3:0]  reply_opcode,
   output logic [3:0][1:0]  reply_result,
   output logic [3:0][7:0]  reply_address,
-  output logic [3:0][2:0]  reply_status
+  output logic [3:0][2:0]  reply_status,
+  output logic [3:0]       reply_clipped
 );
 
   logic [3:0] pending;
@@ -35,6 +37,7 @@
         reply_result[n]   <= decode_result(request_opcode[n], request_address[n], request_status[n][0]);
         reply_address[n]  <= request_address[n];
         reply_status[n]   <= (request_opcode[n] == 4'd3) ? request_status[n] : 3'd0;
+        reply_clipped[n]  <= (request_opcode[n] == 4'd3) & request_clipped[n];
       end
     end
   end
diff -ru a/rtl/lane_regs.sv b/rtl/lane_regs.sv
--- a/rtl/lane_regs.sv
+++ b/rtl/lane_regs.sv
@@ -10,6 +10,7 @@
   input  logic        status_read,
   input  logic        queue_full,
   input  logic        mute_reply,
+  input  logic        ceiling_clip,
   input  logic        command,
   input  logic [5:0]  register_write,
   input  logic [16:0] write_data,
@@ -18,6 +19,7 @@
   output logic        allocate,
   output logic        allocate_mute,
   output logic [2:0]  status,
+  output logic        clipped,
   output logic        muted,
   output logic        restart,
   output logic        datapath_clk,
@@ -81,6 +83,20 @@
     allocate_mute <= accept & mute_write & live;
   end
 
+  // ceiling clip flag
+  // the flag is on the lane's own clock, so that a read while draining or muted clears it. Only a
+  // live or draining lane can set it, since the compare is frozen behind the stopped datapath
+  // clock while muted, and a clip beside a clearing read wins.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      clipped <= 1'b0;
+    end else if (~muted & ceiling_clip) begin
+      clipped <= 1'b1;
+    end else if (accept & status_read) begin
+      clipped <= 1'b0;
+    end
+  end
+
   // beats after an unmute
   // count clk_dfe edges, not loads, because the loads pause during a clk_in reset. From 17 the
   // count reaches 0 just before beat b_u + 9 is evaluated.
diff -ru a/rtl/out_stage.sv b/rtl/out_stage.sv
--- a/rtl/out_stage.sv
+++ b/rtl/out_stage.sv
@@ -9,6 +9,7 @@
   input  logic [1:0]  reply_result,
   input  logic [7:0]  reply_address,
   input  logic [2:0]  reply_status,
+  input  logic        reply_clipped,
   input  logic        muted,
   input  logic        iq_valid,
   input  logic [15:0] iq_i,
@@ -31,6 +32,8 @@
   logic [1:0][7:0]  countdown;
   logic [1:0][16:0] word;
   logic [16:0]      leaving;
+  logic [1:0]       clipped_word;
+  logic             leaving_clipped;
   logic             replying;
   logic             envelope_on;
 
@@ -68,7 +71,8 @@
 
   always_ff @(posedge clk) begin
     if (command) begin
-      word[reply_entry] <= {reply_opcode, reply_result, reply_address, reply_status};
+      word[reply_entry]         <= {reply_opcode, reply_result, reply_address, reply_status};
+      clipped_word[reply_entry] <= reply_clipped;
     end
   end
 
@@ -76,6 +80,7 @@
   assign due[1]     = waiting[1] & (countdown[1] == 8'd0);
   assign replying   = |due;
   assign leaving    = due[0] ? word[0] : word[1];
+  assign leaving_clipped = due[0] ? clipped_word[0] : clipped_word[1];
   assign queue_full = &waiting;
   assign mute_reply = |(due & mute_entry);
 
@@ -95,7 +100,7 @@
       m_env_tvalid <= envelope_on;
       m_env_tdata  <= envelope_on ? e_value : 16'd0;
       if (replying) begin
-        m_iq_tdata <= {leaving[16:11], 2'b00, leaving[10:3], 13'd0, leaving[2:0]};
+        m_iq_tdata <= {leaving[16:11], 2'b00, leaving[10:3], 12'd0, leaving_clipped, leaving[2:0]};
       end else if (iq_valid) begin
         m_iq_tdata <= {iq_q, iq_i};
       end else begin
diff -ru a/rtl/shaper.sv b/rtl/shaper.sv
--- a/rtl/shaper.sv
+++ b/rtl/shaper.sv
@@ -13,7 +13,8 @@
   input  logic [5:0]  tbl_addr,
   input  logic [27:0] tbl_wdata,
   output logic        c_exists,
-  output logic [15:0] c_value
+  output logic [15:0] c_value,
+  output logic        ceiling_clip
 );
 
   logic [3:0]         valid;
@@ -92,8 +93,10 @@
   // floor and ceiling
   assign raised = (target < floor) ? floor : target;
 
+  assign ceiling_clip = raised > ceiling;
+
   always_ff @(posedge clk) begin
-    c_value <= (raised > ceiling) ? ceiling : raised;
+    c_value <= ceiling_clip ? ceiling : raised;
   end
 
 endmodule
diff -ru a/rtl/terrapin_cfr.sv b/rtl/terrapin_cfr.sv
--- a/rtl/terrapin_cfr.sv
+++ b/rtl/terrapin_cfr.sv
@@ -28,6 +28,7 @@
   logic [3:0][7:0]  request_address;
   logic [3:0][27:0] request_data;
   logic [3:0][2:0]  request_status;
+  logic [3:0]       request_clipped;
   logic [3:0]       request_entry;
 
   logic [3:0]       command;
@@ -39,6 +40,7 @@
   logic [3:0][1:0]  reply_result;
   logic [3:0][7:0]  reply_address;
   logic [3:0][2:0]  reply_status;
+  logic [3:0]       reply_clipped;
 
   // resets
   rst_sync u_rst_dfe (
@@ -62,6 +64,7 @@
     .request_address(request_address),
     .request_data   (request_data),
     .request_status (request_status),
+    .request_clipped(request_clipped),
     .request_entry  (request_entry),
     .command        (command),
     .register_write (register_write),
@@ -71,7 +74,8 @@
     .reply_opcode   (reply_opcode),
     .reply_result   (reply_result),
     .reply_address  (reply_address),
-    .reply_status   (reply_status)
+    .reply_status   (reply_status),
+    .reply_clipped  (reply_clipped)
   );
 
   // lanes
@@ -96,6 +100,7 @@
     .request_address(request_address[0]),
     .request_data   (request_data[0]),
     .request_status (request_status[0]),
+    .request_clipped(request_clipped[0]),
     .request_entry  (request_entry[0]),
     .command        (command[0]),
     .register_write (register_write[0]),
@@ -105,7 +110,8 @@
     .reply_opcode   (reply_opcode[0]),
     .reply_result   (reply_result[0]),
     .reply_address  (reply_address[0]),
-    .reply_status   (reply_status[0])
+    .reply_status   (reply_status[0]),
+    .reply_clipped  (reply_clipped[0])
   );
 
   cfr_lane #(
@@ -129,6 +135,7 @@
     .request_address(request_address[1]),
     .request_data   (request_data[1]),
     .request_status (request_status[1]),
+    .request_clipped(request_clipped[1]),
     .request_entry  (request_entry[1]),
     .command        (command[1]),
     .register_write (register_write[1]),
@@ -138,7 +145,8 @@
     .reply_opcode   (reply_opcode[1]),
     .reply_result   (reply_result[1]),
     .reply_address  (reply_address[1]),
-    .reply_status   (reply_status[1])
+    .reply_status   (reply_status[1]),
+    .reply_clipped  (reply_clipped[1])
   );
 
   cfr_lane #(
@@ -162,6 +170,7 @@
     .request_address(request_address[2]),
     .request_data   (request_data[2]),
     .request_status (request_status[2]),
+    .request_clipped(request_clipped[2]),
     .request_entry  (request_entry[2]),
     .command        (command[2]),
     .register_write (register_write[2]),
@@ -171,7 +180,8 @@
     .reply_opcode   (reply_opcode[2]),
     .reply_result   (reply_result[2]),
     .reply_address  (reply_address[2]),
-    .reply_status   (reply_status[2])
+    .reply_status   (reply_status[2]),
+    .reply_clipped  (reply_clipped[2])
   );
 
   cfr_lane #(
@@ -195,6 +205,7 @@
     .request_address(request_address[3]),
     .request_data   (request_data[3]),
     .request_status (request_status[3]),
+    .request_clipped(request_clipped[3]),
     .request_entry  (request_entry[3]),
     .command        (command[3]),
     .register_write (register_write[3]),
@@ -204,7 +215,8 @@
     .reply_opcode   (reply_opcode[3]),
     .reply_result   (reply_result[3]),
     .reply_address  (reply_address[3]),
-    .reply_status   (reply_status[3])
+    .reply_status   (reply_status[3]),
+    .reply_clipped  (reply_clipped[3])
   );
 
   // scan chains are stitched after placement
