diff -ru a/rtl/fall_pass.sv b/rtl/fall_pass.sv
--- a/rtl/fall_pass.sv
+++ b/rtl/fall_pass.sv
@@ -13,6 +13,10 @@
   logic [16:0] rise_plus;
   logic        follow;
   logic [15:0] fallen;
+  (* keep *) logic [15:0] stepped;
+  logic        above;
+  logic        hold;
+  logic        rose;
 
   always_ff @(posedge clk) begin
     if (restart) begin
@@ -34,14 +38,22 @@
   assign follow = rise_plus >= {1'b0, e_value};
   assign fallen = e_value - fall_step;
 
+  // no fall step on the sample after a rise
+  // the step of the base pass is kept whole, so that the revision only adds a hold beside it
+  assign above   = rise > e_value;
+  assign hold    = rose & ~above & running & ~restart;
+  assign stepped = (restart || !running) ? 16'd0 : follow ? rise : fallen;
+
   always_ff @(posedge clk) begin
     if (restart || !running) begin
-      e_value <= '0;
-    end else if (follow) begin
-      e_value <= rise;
+      rose <= 1'b0;
     end else begin
-      e_value <= fallen;
+      rose <= above;
     end
   end
 
+  always_ff @(posedge clk) begin
+    e_value <= hold ? e_value : stepped;
+  end
+
 endmodule
Only in base/rtl: models
