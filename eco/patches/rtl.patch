diff -ru a/rtl/blade_indexer.sv b/rtl/blade_indexer.sv
--- a/rtl/blade_indexer.sv
+++ b/rtl/blade_indexer.sv
@@ -214,8 +214,11 @@
   assign event_spool = event_timeout ? timeout_spool : arrival_spool;
   assign event_seed = (front_state == F_OPR_APPLY) && (decision == DECIDE_SEED);
   assign event_accept = (front_state == F_OPR_APPLY) && (decision == DECIDE_ACCEPT);
-  assign event_glitch = (front_state == F_OPR_APPLY) && (decision == DECIDE_GLITCH);
-  assign event_long = (front_state == F_OPR_APPLY) && (decision == DECIDE_LONG);
+  // An OPR below PERIOD_MIN re-seeds a spool that is not locked, as a long one does, so that a spool turning
+  // faster than PERIOD_MIN never locks onto every second OPR.
+  assign event_glitch = (front_state == F_OPR_APPLY) && (decision == DECIDE_GLITCH) && locked[arrival_spool];
+  assign event_long = (front_state == F_OPR_APPLY)
+                      && ((decision == DECIDE_LONG) || ((decision == DECIDE_GLITCH) && !locked[arrival_spool]));
   assign event_any = event_seed || event_accept || event_long || event_timeout;
 
   // WRITE PATH HANDSHAKE
@@ -431,8 +434,11 @@
   end
 
   // ARRIVAL DATAPATH
-  logic [24:0]       limit_high;          // P + tolerance
-  logic [25:0]       limit_low;           // P - tolerance, signed
+  logic [24:0]       limit_high;          // W while it is summed, then P + W
+  logic [25:0]       limit_low;           // P while W is summed, then P - W, signed
+  logic [7:0]        window_bits;         // RELATIVE bits still to add
+  logic [2:0]        window_index;        // weight of window_bits[0]
+  logic [23:0]       window_part;
   logic [23:0]       opr_samples;
   logic              below_min;
   logic              above_max;
@@ -478,6 +484,9 @@
   assign opr_samples = opr_distance[31:8];
   assign below_min = opr_samples < period_min;
   assign above_max = opr_samples > period_max;
+  // W = RELATIVE * floor(P / 256) + ABSOLUTE is summed one RELATIVE bit a cycle from registers alone, up to
+  // RELATIVE's highest set bit, so the OPR path keeps no multiplier and no spool select before its adders.
+  assign window_part = {8'd0, limit_low[23:8]} << window_index;
   assign below_tolerance = locked[arrival_spool] && ($signed({2'b00, opr_samples}) < $signed(limit_low));
   assign above_tolerance = locked[arrival_spool] && ({1'b0, opr_samples} > limit_high);
 
@@ -613,7 +622,7 @@
           front_next = F_SUB;
         end
       end
-      F_OPR_SUB: front_next = F_OPR_CMP;
+      F_OPR_SUB: front_next = (window_bits == 8'd0) ? F_OPR_CMP : F_OPR_SUB;
       F_OPR_CMP: front_next = F_OPR_APPLY;
       F_OPR_APPLY: front_next = (decision == DECIDE_ACCEPT) ? F_FLUSH : F_IDLE;
       F_FLUSH: begin
@@ -707,12 +716,26 @@
       arrival_spool <= head_spool;
       arrival_probe <= (head_channel > 5'd8) ? (head_channel[3:0] - 4'd1) : head_channel[3:0];
     end
+    if (arrival_take && channel_opr) begin
+      limit_high <= {9'd0, lock_tolerance[15:0]};
+      limit_low <= {2'b00, period256[head_spool][31:8]};
+      window_bits <= lock_tolerance[23:16];
+      window_index <= '0;
+    end
 
     case (front_state)
       F_OPR_SUB: begin
         diff <= arrival_time - opr_last[arrival_spool];
-        limit_high <= {1'b0, period256[arrival_spool][31:8]} + {1'b0, lock_tolerance};
-        limit_low <= {2'b00, period256[arrival_spool][31:8]} - {2'b00, lock_tolerance};
+        if (window_bits != 8'd0) begin
+          if (window_bits[0]) begin
+            limit_high <= limit_high + {1'b0, window_part};
+          end
+          window_bits <= window_bits >> 1;
+          window_index <= window_index + 3'd1;
+        end else begin
+          limit_high <= limit_low[24:0] + limit_high;
+          limit_low <= limit_low - {1'b0, limit_high};
+        end
       end
       F_OPR_CMP: begin
         if (!seeded[arrival_spool]) begin
diff -ru a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -234,7 +234,7 @@
       holdoff <= 8'd32;
       period_min <= 24'd64_000;
       period_max <= 24'd8_200_000;
-      lock_tolerance <= 24'd4_096;
+      lock_tolerance <= 24'h03_0000;
       guard_shift <= 4'd8;
       blade_count <= {8'd128, 8'd128};
       half_pitch <= {16'd256, 16'd256};
