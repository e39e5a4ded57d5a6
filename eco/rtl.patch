--- a/rtl/collector_state.sv
+++ b/rtl/collector_state.sv
@@ -2,6 +2,8 @@
 // and timeout registers behind the staging register, flush request, inactivity
 // timer, the state of the half that is not filling, sequence number, running
 // checksum and the snapshot of the closed message that the drain patches from.
+// The inactivity timers count ticks of 1,024 cycles from one counter that the
+// collectors share.
 // The snapshot is taken at the close in cycle 6, its set lengths one cycle
 // later, the closing residue as the close marker passes cycle 8 and the
 // checksum as it passes cycles 10 and 11.
@@ -244,6 +246,17 @@
         commit_late_collector <= config_collector;
     end
 
+    // timeout ticks
+    reg [9:0] tick_count;
+    always @(posedge clk) begin
+        if (reset)
+            tick_count <= 10'd0;
+        else
+            tick_count <= tick_count + 10'd1;
+    end
+
+    wire tick = tick_count == 10'd1023;
+
     genvar c;
     generate
         for (c = 0; c < COLLECTORS; c = c + 1) begin : collector
@@ -289,13 +302,14 @@
             end
 
             // inactivity timer, restarted by every slot of the collector in cycle 6
+            // A restart in the cycle of a tick wins, so that tick is not counted.
             reg [15:0] timer;
             always @(posedge clk) begin
                 if (reset)
                     timer <= 16'd0;
                 else if (slot_seen[c])
                     timer <= timeout;
-                else if (timer != 16'd0)
+                else if (tick && timer != 16'd0)
                     timer <= timer - 16'd1;
             end
 
