diff -ruN a/rtl/acu_report.sv b/rtl/acu_report.sv
--- a/rtl/acu_report.sv
+++ b/rtl/acu_report.sv
@@ -137,6 +137,7 @@
 
   // CROSS-TRIGGERS
   logic [3:0]   xtrig_hit;
+  logic [3:0]   xtrig_pulse;
 
   // HISTORY
   logic [2:0]   frame_delay;             // frame_go in E+2, E+3, E+4
@@ -461,11 +462,20 @@
     end
   end
 
+  // A failure can last one cycle, shorter than a period of the fabric
+  // clock that samples these outputs, so each pulse is held for four.
+  acu_xtrig_hold u_xtrig_hold (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .hit   (xtrig_hit),
+    .pulse (xtrig_pulse)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       xtrig_out <= '0;
     end else begin
-      xtrig_out <= xtrig_hit;
+      xtrig_out <= xtrig_pulse;
     end
   end
 
diff -ruN a/rtl/acu_xtrig_hold.sv b/rtl/acu_xtrig_hold.sv
--- a/rtl/acu_xtrig_hold.sv
+++ b/rtl/acu_xtrig_hold.sv
@@ -0,0 +1,33 @@
+// Holds each cross-trigger request high for three cycles after its last hit.
+module acu_xtrig_hold (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic [3:0] hit,
+  output logic [3:0] pulse
+);
+
+  logic [1:0] remaining [4];     // hold cycles left after this one
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int i = 0; i < 4; i++) begin
+        remaining[i] <= 2'd0;
+      end
+    end else begin
+      for (int i = 0; i < 4; i++) begin
+        if (hit[i]) begin
+          remaining[i] <= 2'd3;
+        end else if (remaining[i] != 2'd0) begin
+          remaining[i] <= remaining[i] - 2'd1;
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      pulse[i] = hit[i] | (remaining[i] != 2'd0);
+    end
+  end
+
+endmodule
