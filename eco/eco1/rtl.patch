diff --git a/rtl/top/ebuf_read.sv b/rtl/top/ebuf_read.sv
index f2de19b..535c352 100644
--- a/rtl/top/ebuf_read.sv
+++ b/rtl/top/ebuf_read.sv
@@ -100,8 +100,7 @@ module ebuf_read
   logic       repeating;
   logic       settled;
   logic       restart_q;
-  logic [2:0] base_prog;
-  logic [2:0] join_step [4];
+  logic [1:0] join_debt;
 
   // offset measure
   logic       armed;
@@ -120,8 +119,10 @@ module ebuf_read
   logic [3:0] start_ok_q;
   logic [3:0] below_lane_q;
   logic [3:0] above_lane_q;
+  logic [3:0] return_lane_q;
   logic       below_q;
   logic       above_q;
+  logic       return_q;
   logic [4:0] used_q;
   logic       skip_q;
   logic       skip_next_q;
@@ -154,13 +155,6 @@ module ebuf_read
   end
 
 
-  // manual offsets are signed codeword steps from the set's first lane
-  always_comb begin
-    for (int k = 0; k < 4; k++) begin
-      join_step[k] = prog[k] - base_prog;
-    end
-  end
-
   // ===========================================================================
   // Reference lanes
   // ===========================================================================
@@ -227,10 +221,13 @@ module ebuf_read
   assign run_next     = (running & ~leave_now) | join_now;
   assign lanes_behind = waiting & member_q & ~join_ok_q & {4{enable_q}};
 
+  // A repeat made for a lane behind leaves a codeword of debt, paid back by
+  // a drop once every running lane is at the return mark, so a late join
+  // does not keep the extra latency.
   assign first_of_group = skip_q && !last_skip;
   assign repeat_now     = decide && first_of_group && ((marks_on && below_q) || (lanes_behind != 4'd0));
-  assign drop_now       = decide && first_of_group && marks_on && above_q && skip_next_q
-                          && !repeat_now && (waiting == 4'd0) && (run_next != 4'd0);
+  assign drop_now       = decide && first_of_group && marks_on && (above_q || ((join_debt != 2'd0) && return_q))
+                          && skip_next_q && !repeat_now && (waiting == 4'd0) && (run_next != 4'd0);
 
   assign step = set_run && !drop_now && (run_next != 4'd0)
                 && (!at_boundary || decide)
@@ -307,7 +304,7 @@ module ebuf_read
       repeating   <= 1'b0;
       settled     <= 1'b0;
       restart_q   <= 1'b0;
-      base_prog   <= '0;
+      join_debt   <= '0;
       for (int k = 0; k < 4; k++) begin
         offset[k] <= '0;
       end
@@ -343,7 +340,7 @@ module ebuf_read
         last_skip <= 1'b0;
         repeating <= 1'b0;
         restart_q <= !restart_q;
-        base_prog <= prog[ref_member];
+        join_debt <= '0;
         for (int k = 0; k < 4; k++) begin
           offset[k] <= start_offset[k];
         end
@@ -364,6 +361,19 @@ module ebuf_read
           marks_on <= 1'b1;
         end
 
+        // join debt
+        if (drop_now) begin
+          if (join_debt != 2'd0) begin
+            join_debt <= join_debt - 2'd1;
+          end
+        end else if (step && repeat_now) begin
+          if (marks_on && below_q) begin
+            join_debt <= '0;
+          end else if (join_debt != 2'd3) begin
+            join_debt <= join_debt + 2'd1;
+          end
+        end
+
         if (drop_now) begin
           rptr      <= rptr + 8'd16;
           last_skip <= 1'b1;
@@ -380,16 +390,14 @@ module ebuf_read
           end
         end
 
-        // offsets of joining lanes
+        // Offsets of joining lanes are measured in both modes, because a
+        // lost header or lock moves a lane's later slots away from the
+        // programmed offset.
         for (int k = 0; k < 4; k++) begin
-          if (member_q[k] && !running[k] && !waiting[k] && !header_lost[k]) begin
-            if (offset_manual) begin
-              offset[k]  <= {join_step[k][2], join_step[k]};
-              waiting[k] <= 1'b1;
-            end else if (armed && match_valid[k] && ref_matched_q) begin
-              offset[k]  <= match_slot[k] + ref_base_q;
-              waiting[k] <= 1'b1;
-            end
+          if (member_q[k] && !running[k] && !waiting[k] && !header_lost[k]
+              && armed && match_valid[k] && ref_matched_q) begin
+            offset[k]  <= match_slot[k] + ref_base_q;
+            waiting[k] <= 1'b1;
           end
         end
       end else begin
@@ -412,9 +420,10 @@ module ebuf_read
   assign set_running = set_run;
   assign restart     = restart_q;
 
+  // the offset in force reads zero while the lane is out of a running set
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      offset_used[3*k +: 3] = offset[k][2:0];
+      offset_used[3*k +: 3] = (set_run && running[k]) ? offset[k][2:0] : 3'd0;
     end
   end
 
@@ -449,7 +458,7 @@ module ebuf_read
   logic       ref_data_hdr;
 
   assign candidates   = set_run ? (member_q & ~running & ~waiting) : member_q;
-  assign arm_wanted   = !offset_manual && (set_run ? (candidates != 4'd0) : (enable && (member_q != 4'd0)));
+  assign arm_wanted   = set_run ? (candidates != 4'd0) : (enable && (member_q != 4'd0));
   assign ref_data_hdr = hdr_write[ref_lane] && (write_type[ref_lane] != TYPE_SKIP);
 
   always_ff @(posedge clk) begin
@@ -493,6 +502,7 @@ module ebuf_read
   logic [4:0] used_max;
   logic [7:0] low_mark;
   logic [7:0] high_mark;
+  logic [7:0] return_mark;
   logic [7:0] level [4];
 
   // Credits in use per lane are registered before their maximum, and the
@@ -521,8 +531,9 @@ module ebuf_read
 
   // The marks are a codeword plus twice the level's jitter apart, so a repeat
   // never leaves the level above the high mark and a drop never below the low.
-  assign low_mark  = {3'd0, start_fill} + PATH_WORDS;
-  assign high_mark = low_mark + 8'd20;
+  assign low_mark    = {3'd0, start_fill} + PATH_WORDS;
+  assign high_mark   = low_mark + 8'd20;
+  assign return_mark = low_mark + 8'd16;
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
@@ -569,8 +580,10 @@ module ebuf_read
       start_ok_q    <= '0;
       below_lane_q  <= '0;
       above_lane_q  <= '0;
+      return_lane_q <= '0;
       below_q       <= 1'b0;
       above_q       <= 1'b0;
+      return_q      <= 1'b0;
       used_q        <= '0;
       skip_q        <= 1'b0;
       skip_next_q   <= 1'b0;
@@ -594,13 +607,15 @@ module ebuf_read
         readable_q[k]   <= ((fill[k] >= 8'd2) || ((fill[k] == 8'd1) && !step)) && (fill[k] <= FILL_LIMIT);
         empty_q[k]      <= fill[k] == 8'd0;
         join_ok_q[k]    <= (fill[k] > {3'd0, start_fill}) && (fill[k] <= FILL_LIMIT);
-        past_match_q[k] <= offset_manual || !slot_from_match[k][3];
+        past_match_q[k] <= !slot_from_match[k][3];
         start_ok_q[k]   <= (start_fill_of[k] > {3'd0, start_fill}) && (start_fill_of[k] <= FILL_LIMIT);
         below_lane_q[k] <= running[k] && (level[k] < low_mark);
         above_lane_q[k] <= !running[k] || (level[k] > high_mark);
+        return_lane_q[k] <= !running[k] || (level[k] >= return_mark);
       end
       below_q     <= below_lane_q != 4'd0;
       above_q     <= above_lane_q == 4'hF;
+      return_q    <= return_lane_q == 4'hF;
       skip_q      <= skip_here;
       skip_next_q <= skip_after;
     end
