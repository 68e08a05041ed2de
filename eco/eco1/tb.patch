diff --git a/tb/retimer_tb_check.svh b/tb/retimer_tb_check.svh
index 2029141..53d022c 100644
--- a/tb/retimer_tb_check.svh
+++ b/tb/retimer_tb_check.svh
@@ -71,6 +71,13 @@ int      port_first_drop_k   [2] = '{-1, -1};
 int      port_first_repeat_k [2] = '{-1, -1};
 realtime port_first_repeat   [2] = '{-1.0, -1.0};
 
+// Without a clock offset every repeat is made for a joining lane, and each
+// such repeat, up to three, allows one later drop until the set restarts
+localparam int JOIN_DEBT_MAX = 3;
+
+int      port_join_debt      [2] = '{0, 0};
+int      port_unpaid_drops   [2] = '{0, 0};
+
 // Measurement window
 bit      measuring     = 1'b0;
 realtime measure_start = 0.0;
@@ -539,12 +546,18 @@ task automatic take_port(input int port, input realtime launch);
   for (int q = 0; q < 4; q++)
     take_word(4 * port + q, phy_tx_data[64 * (4 * port + q) +: 64], launch);
   check_own(port, restarts_before);
+  if (port_restarts[port] != restarts_before)
+    port_join_debt[port] = 0;
   if (port_repeat_now[port] && corrupt_now("repeatmiss", 4 * port))
     port_repeat_now[port] = 1'b0;
   if (port_drop_now[port] && corrupt_now("dropmiss", 4 * port))
     port_drop_now[port] = 1'b0;
   if (port_drop_now[port]) begin
     port_drops[port]++;
+    if (port_join_debt[port] > 0)
+      port_join_debt[port]--;
+    else
+      port_unpaid_drops[port]++;
     if (port_first_drop_k[port] < 0)
       port_first_drop_k[port] = port_group_k[port];
     $display("port %s: skip dropped at %0.1f ns, group of %0d at codeword %0d",
@@ -552,6 +565,8 @@ task automatic take_port(input int port, input realtime launch);
   end
   if (port_repeat_now[port]) begin
     port_repeats[port]++;
+    if (port_join_debt[port] < JOIN_DEBT_MAX)
+      port_join_debt[port]++;
     if (port_first_repeat[port] < 0.0) begin
       port_first_repeat[port]   = $realtime;
       port_first_repeat_k[port] = port_group_k[port];
diff --git a/tb/retimer_tb_runs.svh b/tb/retimer_tb_runs.svh
index 9a64f0f..2815a81 100644
--- a/tb/retimer_tb_runs.svh
+++ b/tb/retimer_tb_runs.svh
@@ -840,6 +840,17 @@ task automatic run_lockloss();
   wait_synced(TRANSMIT_ASYM, 4000.0, "set start");
   wait_ns(300.0);
 
+  // Lane 4 rejoins with CTRL.OFFSET_MANUAL set while the reader trails it by
+  // lane 5's 24 words, and every codeword of the set is compared afterwards
+  manual_rejoin(4);
+  compare_up_set(8'b0000_0001, 100, "up set after lane 4 rejoined with OFFSET_MANUAL");
+  wait_ns(300.0);
+
+  // Lane 4 loses one header with CTRL.OFFSET_MANUAL set, lane 5 still 24
+  // words behind it
+  manual_lost_header(4);
+  wait_ns(300.0);
+
   // Lane 4 loses lock on garbage, then rejoins
   disturb_receiver(8'b0000_0001);
   rx_garbage[4] = 1'b1;
@@ -965,15 +976,16 @@ task automatic slip_group(input int place);
   reg_write(ADDR_LANE_STAT + 8'(4 * 5), 32'h0);
 endtask
 
-// Once lane 5 has rejoined, every codeword of the up set is compared for a
-// number of codewords, with no skip dropped or repeated
-task automatic compare_up_set(input int codewords, input string what);
+// Once a lane has rejoined, every codeword of the up set is compared for a
+// number of codewords, with no skip repeated and no drop beyond the join
+// repeats before it
+task automatic compare_up_set(input logic [7:0] partners, input int codewords, input string what);
   int      drops_before;
   int      repeats_before;
   realtime deadline;
 
-  settle(8'b0000_0010, 4000.0, what);
-  drops_before    = port_drops[0];
+  settle(partners, 4000.0, what);
+  drops_before    = port_unpaid_drops[0];
   repeats_before  = port_repeats[0];
   watch_set_mask  = '{8'b0000_0111, 8'h00};
   watch_set_count = '{0, 0};
@@ -984,9 +996,9 @@ task automatic compare_up_set(input int codewords, input string what);
   watch_set = '{1'b0, 1'b0};
   if (watch_set_count[0] < codewords)
     fail_step($sformatf("%s: %0d codewords of the up set compared, %0d expected", what, watch_set_count[0], codewords));
-  if (port_drops[0] != drops_before || port_repeats[0] != repeats_before)
-    fail_step($sformatf("%s: %0d drops and %0d repeats with no clock offset", what,
-                       port_drops[0] - drops_before, port_repeats[0] - repeats_before));
+  if (port_unpaid_drops[0] != drops_before || port_repeats[0] != repeats_before)
+    fail_step($sformatf("%s: %0d drops beyond the join repeats before them and %0d repeats with no clock offset", what,
+                       port_unpaid_drops[0] - drops_before, port_repeats[0] - repeats_before));
 endtask
 
 task automatic run_slip_repeat();
@@ -998,7 +1010,7 @@ task automatic run_slip_repeat();
 
   for (int group = 0; group < SLIP_GROUPS; group++) begin
     slip_group(group);
-    compare_up_set((group == SLIP_GROUPS - 1) ? 200 : 24,
+    compare_up_set(8'b0000_0010, (group == SLIP_GROUPS - 1) ? 200 : 24,
                    $sformatf("up set after four slipped words from word %0d", group));
   end
   $display("up set: %0d groups of four slipped words on lane 5", SLIP_GROUPS);
@@ -1368,9 +1380,10 @@ task automatic run_tx_reset();
   configure(1'b1);
   wait_synced(TRANSMIT_ASYM, 4000.0, "set start");
 
-  // A lane that joins after the first start is given repeats, so drops and
-  // repeats count from the first reset on
-  drops_before   = port_drops;
+  // A lane that joins after the first start is given repeats, so repeats
+  // count from the first reset on, and drops beyond the join repeats before
+  // them
+  drops_before   = port_unpaid_drops;
   repeats_before = port_repeats;
 
   for (int round = 0; round < TX_RESET_ROUNDS; round++)
@@ -1385,6 +1398,11 @@ task automatic run_tx_reset();
       realtime     first_header;
       realtime     refeed;
       int          first_cycles;
+      int          first_lane;
+      bit          manual;
+      logic [2:0]  programmed [LANES];
+      logic [2:0]  offset;
+      logic [31:0] control;
       logic [31:0] value;
 
       which     = (port == 0) ? "tx_a" : "tx_b";
@@ -1392,6 +1410,21 @@ task automatic run_tx_reset();
       lanes     = TRANSMIT_ASYM & ((port == 0) ? 8'h0F : 8'hF0);
       receivers = ~TRANSMIT_ASYM & ((port == 0) ? 8'hF0 : 8'h0F);
       period    = clock_period[9 + port];
+
+      // The last round restarts the down set with CTRL.OFFSET_MANUAL set, on
+      // the offset in force while it runs. The up set is left out, because
+      // lane 6 starts writing after the reversal at an arbitrary slot, and
+      // its four-bit offset can lie outside what three bits of OFFSET_i hold.
+      manual = (round == TX_RESET_ROUNDS - 1) && (port == 1);
+      if (manual) begin
+        for (int i = 0; i < LANES; i++)
+          if (receivers[i]) begin
+            read_offset_in_force(i, $sformatf("before the transmit reset of %s", name), programmed[i]);
+            reg_write(ADDR_OFFSET + 8'(4 * i), 32'(programmed[i]));
+          end
+        reg_read(ADDR_CTRL, control);
+        reg_write(ADDR_CTRL, control | 32'h4);
+      end
       for (int j = 0; j < LANES; j++)
         if (lanes[j])
           reg_write(ADDR_LANE_STAT + 8'(4 * j), 32'h0);
@@ -1489,6 +1522,27 @@ task automatic run_tx_reset();
           fail_step($sformatf("LANE_STAT_%0d %h: underflow counted from before the minimum transmit reset of %s to the end of its window",
                              j, value, name));
       end
+
+      // Offsets in force after a manual start, OFFSET_k less OFFSET of the
+      // set's first lane
+      if (manual) begin
+        first_lane = -1;
+        for (int i = LANES - 1; i >= 0; i--)
+          if (receivers[i])
+            first_lane = i;
+        for (int i = 0; i < LANES; i++) begin
+          if (!receivers[i])
+            continue;
+          read_offset_in_force(i, $sformatf("after the restart of %s with OFFSET_MANUAL", name), offset);
+          if (corrupt_now("manualstart", i))
+            offset = ~offset;
+          if (offset != 3'(programmed[i] - programmed[first_lane]))
+            fail_step($sformatf("OFFSET_%0d: offset %0d in force after the restart of %s with OFFSET_MANUAL, %0d programmed and %0d for lane %0d, so %0d expected",
+                               i, offset, name, programmed[i], programmed[first_lane], first_lane,
+                               3'(programmed[i] - programmed[first_lane])));
+        end
+        reg_write(ADDR_CTRL, control);
+      end
     end
 
   $display("FIGURE tx_a_first_header_cycles %0d", first_worst[0]);
@@ -1516,9 +1570,9 @@ task automatic run_tx_reset();
   wait_ns(40 * CW_WORDS * 1.6);
   check_drop_repeat();
   for (int port = 0; port < 2; port++)
-    if (port_drops[port] != drops_before[port] || port_repeats[port] != repeats_before[port])
-      fail_step($sformatf("port %s: %0d drops and %0d repeats after the transmit resets, with no clock offset",
-                         port == 0 ? "A" : "B", port_drops[port] - drops_before[port],
+    if (port_unpaid_drops[port] != drops_before[port] || port_repeats[port] != repeats_before[port])
+      fail_step($sformatf("port %s: %0d drops beyond the join repeats before them and %0d repeats after the transmit resets, with no clock offset",
+                         port == 0 ? "A" : "B", port_unpaid_drops[port] - drops_before[port],
                          port_repeats[port] - repeats_before[port]));
   check_lane_stats(~TRANSMIT_ASYM, 8'h00);
   check_states(TRANSMIT_ASYM, "after the transmit resets");
@@ -1540,7 +1594,12 @@ task automatic run_join_late();
                        value));
   wait_ns(200.0);
 
-  // Lane 4 leaves the up set and rejoins it at its programmed offset
+  // Lane 2 comes back one word behind lane 3, with skip groups 128
+  // codewords apart
+  late_join(2, 3);
+  wait_ns(200.0);
+
+  // Lane 4 leaves the up set and rejoins it with CTRL.OFFSET_MANUAL set
   manual_rejoin(4);
   wait_ns(200.0);
 
@@ -1551,6 +1610,10 @@ task automatic run_join_late();
   rx_garbage[6] = 1'b1;
   disturb(8'b0100_0000);
   reg_write(ADDR_CTRL, 32'h3);
+  deadline = $realtime + 4000.0;
+  while (lane_state[5:4] !== STATE_OFF && $realtime < deadline)
+    @(posedge hclk);
+  check_offset_clear(2, "right after lane 2 was drained out of the down set");
   deadline = $realtime + 6000.0;
   forever begin
     reg_read(ADDR_STATUS, value);
@@ -1733,8 +1796,11 @@ initial begin
       rx_skew[5]       = 24;
     end
     "join_late": begin
-      idle_percent = 10;
-      rx_skew[3]   = 8;
+      idle_percent     = 10;
+      rx_skew[3]       = 8;
+      rx_bit_offset[2] = rx_bit_offset[3];
+      skip_spacing_lo  = '{SKIP_SPACING, 20};
+      skip_spacing_hi  = '{SKIP_SPACING, 126};
     end
     "reset_alone", "reset_min": begin
       idle_percent = 10;
@@ -1756,6 +1822,10 @@ initial begin
     clock_period[1 + i] = offset_period(1.6, rx_ppm[direction_of(i)]);
   for (int c = 0; c < CLOCKS; c++)
     clock_phase[c] = 0.5 + $urandom_range(1000) * clock_period[c] / 1000.0;
+
+  // Lane 2 later comes back exactly one word behind lane 3
+  if (test_name == "join_late")
+    clock_phase[1 + 2] = clock_phase[1 + 3];
   power_on_state();
   clocks_go  = 1'b1;
   streams_on = 1'b1;
diff --git a/tb/retimer_tb_steps.svh b/tb/retimer_tb_steps.svh
index a32a51a..32c09f3 100644
--- a/tb/retimer_tb_steps.svh
+++ b/tb/retimer_tb_steps.svh
@@ -214,31 +214,34 @@ task automatic tx_reset_at_word(input int port, input int position, input int sl
 endtask
 
 // ============================================================================
-// Rejoin at a programmed offset
+// Rejoin with manual offsets
 // ============================================================================
 // The lane's headers are left out of 13 codewords, so it loses lock after
 // four of them and relocks on the fourth header that returns. Its writer
 // stops at the boundary of the first codeword left out and starts again
 // exactly 16 codewords later, so its slots keep their place and the offset
 // that the lane had at the set start still aligns it. The lane must lead
-// the set at offset 0, and with every OFFSET_i equal it rejoins at 0 again.
+// the set at offset 0. A join is measured with CTRL.OFFSET_MANUAL set too,
+// so it rejoins at offset 0 again.
 //
-// The fill alone decides a join at a programmed offset, and the slot before
-// the restart holds a codeword from before the loss. The set's lanes must
-// therefore arrive within a few words of each other, so that the reader
-// reaches the restart slot before the lane can join.
+// The slot before the restart holds a codeword from before the loss, so the
+// lane joins only once the reader has reached its matched slot. A reader
+// that trails the lane by more than a codeword, behind a skewed lane of the
+// set, must still wait for it.
 localparam int BLANK_CODEWORDS = 13;
 
 task automatic manual_rejoin(input int lane);
   logic [7:0]  partners;
   logic [31:0] control;
   logic [31:0] value;
+  logic [2:0]  previous;
   realtime     deadline;
 
   partners = partners_of(lane);
   reg_read(ADDR_OFFSET + 8'(4 * lane), value);
   if (value[10:8] != 3'd0 || value[2:0] != 3'd0)
     fail_step($sformatf("OFFSET_%0d %h before its rejoin: offset 0 in force and programmed expected", lane, value));
+  previous = value[10:8];
   reg_read(ADDR_CTRL, control);
   reg_write(ADDR_CTRL, control | 32'h4);
   disturb_receiver(partners);
@@ -250,19 +253,20 @@ task automatic manual_rejoin(input int lane);
   poll_lock(lane, 1'b0, deadline, value);
   if (value[8 + lane] !== 1'b0)
     fail_step($sformatf("STATUS %h: lane %0d still locked after %0d codewords without headers", value, lane, BLANK_CODEWORDS));
+  check_offset_clear(lane, "after it left its set on lock loss");
   deadline = $realtime + (BLANK_CODEWORDS + 8) * CW_WORDS * 1.6;
   poll_lock(lane, 1'b1, deadline, value);
   if (value[8 + lane] !== 1'b1)
     fail_step($sformatf("STATUS %h: lane %0d not locked again after its headers returned", value, lane));
   settle(partners, 4000.0, $sformatf("lane %0d rejoin with OFFSET_MANUAL", lane));
 
-  // Offset in force is OFFSET_lane less OFFSET of the set's first lane
+  // The rejoin is measured, and the lane's slots kept their place
   reg_read(ADDR_OFFSET + 8'(4 * lane), value);
   if (corrupt_now("manualoffset", lane))
     value[10] = ~value[10];
-  if (value[10:8] != 3'd0)
-    fail_step($sformatf("OFFSET_%0d %h after a rejoin with OFFSET_MANUAL and every OFFSET_i zero: offset %0d in force, 0 expected",
-                       lane, value, value[10:8]));
+  if (value[10:8] != previous)
+    fail_step($sformatf("OFFSET_%0d %h after a measured rejoin with OFFSET_MANUAL: offset %0d in force, %0d before the loss expected",
+                       lane, value, value[10:8], previous));
   reg_write(ADDR_CTRL, control);
   blank_count[lane] = 0;
 
@@ -301,7 +305,7 @@ task automatic cut_skip_group(input int lane, input int place);
   while (rx_word[lane] < (k + 2) * CW_WORDS)
     @(posedge hclk);
   wait_dropped(partners);
-  settle(partners, 4000.0, $sformatf("lane %0d after the header of skip %0d of the group at codeword %0d was lost",
+  settle(partners, 4000.0, $sformatf("lane %0d after the header of skip %0d of the group at codeword %0d previous lost",
                                      lane, place + 1, k));
   blank_count[lane] = 0;
 
@@ -312,3 +316,189 @@ task automatic cut_skip_group(input int lane, input int place);
   reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);
   $display("lane %0d: header of skip %0d of the group at codeword %0d lost, lane rejoined", lane, place + 1, k);
 endtask
+
+// ============================================================================
+// Offset read-back outside a running set
+// ============================================================================
+// A read that starts within 20 core cycles of a leave may still return the
+// offset, so the read waits that long and first confirms from LANE_STAT_i
+// that the lane is out of RUN.
+localparam int OFFSET_SETTLE_CYCLES = 20;
+
+task automatic check_offset_clear(input int lane, input string what);
+  logic [31:0] value;
+
+  repeat (OFFSET_SETTLE_CYCLES)
+    @(posedge core_clk);
+  reg_read(ADDR_LANE_STAT + 8'(4 * lane), value);
+  if (value[21:20] === STATE_RUN) begin
+    fail_step($sformatf("LANE_STAT_%0d %h %s: lane in RUN, expected out of its set", lane, value, what));
+    return;
+  end
+  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
+  if (corrupt_now("offsetclear", lane))
+    value[9] = 1'b1;
+  if (value[10:8] != 3'd0)
+    fail_step($sformatf("OFFSET_%0d %h %s: offset %0d shown, zero expected while the lane is not read by a running set",
+                       lane, value, what, value[10:8]));
+endtask
+
+// ============================================================================
+// Late join and the return to minimum fill
+// ============================================================================
+// The lane loses lock on garbage and comes back one word behind the latest
+// lane of its set, so it joins after one skip group is repeated for it. The
+// next skip group is dropped to pay the repeat back, which brings the level
+// to minimum fill without a restart, and the latency bound holds again. The
+// lane then leaves once more and returns at its own skew. The offset in
+// force reads zero from each leave until the join.
+localparam int JOIN_WINDOW_WORDS  = 100 * CW_WORDS;
+localparam int JOIN_RETURN_WORDS  = (SKIP_SPACING + 2 + 4) * CW_WORDS;
+localparam int GARBAGE_START_WORD = 4;
+
+// Lock lost on garbage, and regained with the stream at a new skew
+task automatic relock(input int lane, input int skew);
+  logic [31:0] value;
+
+  // Garbage that starts inside a header would leave the marker with random
+  // fields in the aligned word, so it starts a few words into a codeword
+  do begin
+    @(negedge rx_clk[lane]);
+    #0.1;
+  end while (rx_word[lane] % CW_WORDS != GARBAGE_START_WORD);
+  rx_garbage[lane] = 1'b1;
+  poll_lock(lane, 1'b0, $realtime + 1000.0, value);
+  if (value[8 + lane] !== 1'b0)
+    fail_step($sformatf("STATUS %h: lane %0d still locked on garbage", value, lane));
+  check_offset_clear(lane, "right after the lane left its set");
+
+  rx_skew[lane]    = skew;
+  rx_garbage[lane] = 1'b0;
+  poll_lock(lane, 1'b1, $realtime + 1000.0, value);
+  if (value[8 + lane] !== 1'b1)
+    fail_step($sformatf("STATUS %h: lane %0d not locked again after the garbage", value, lane));
+  check_offset_clear(lane, "while the lane waits to join");
+endtask
+
+task automatic late_join(input int lane, input int latest);
+  logic [7:0]  partners;
+  logic [31:0] value;
+  string       name;
+  int          port;
+  int          own_skew;
+  int          repeats_before;
+  int          drops_before;
+  realtime     deadline;
+  realtime     repeat_time;
+  realtime     drop_time;
+
+  partners = partners_of(lane);
+  port     = (lane < 4) ? 1 : 0;
+  name     = (port == 0) ? "A" : "B";
+  own_skew = rx_skew[lane];
+  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
+  $display("OFFSET_%0d %h before the lane leaves its set", lane, value);
+
+  // One word behind the latest lane: one repeat, then the join
+  disturb_receiver(partners);
+  repeats_before = port_repeats[port];
+  drops_before   = port_drops[port];
+  relock(lane, rx_skew[latest] + 1);
+  deadline = $realtime + 2 * (SKIP_SPACING + 2) * CW_WORDS * 1.6;
+  while (port_repeats[port] == repeats_before && $realtime < deadline)
+    @(posedge hclk);
+  repeat_time = $realtime;
+  settle(partners, 2000.0, $sformatf("lane %0d joining one word behind lane %0d", lane, latest));
+  if (port_repeats[port] - repeats_before != 1 || port_drops[port] != drops_before)
+    fail_step($sformatf("port %s: %0d repeats and %0d drops before lane %0d joined one word behind lane %0d, one repeat expected",
+                       name, port_repeats[port] - repeats_before, port_drops[port] - drops_before, lane, latest));
+  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
+  $display("OFFSET_%0d %h after the lane joined one word behind lane %0d", lane, value, latest);
+
+  // The first skip group after the join pays the repeat back
+  deadline = repeat_time + JOIN_RETURN_WORDS * 1.6;
+  while (port_drops[port] == drops_before && $realtime < deadline)
+    @(posedge hclk);
+  drop_time = $realtime;
+  if (port_drops[port] == drops_before)
+    fail_step($sformatf("port %s: no skip dropped at the first skip group after the join repeat for lane %0d (%0.0f ns), so the level stays a codeword above minimum fill",
+                       name, lane, drop_time - repeat_time));
+  else
+    $display("FIGURE late_join_settle_ns %0.1f", drop_time - repeat_time);
+
+  // Latency at minimum fill again
+  clear_latency(port);
+  watch_latency[port] = 1'b1;
+  repeat (JOIN_WINDOW_WORDS)
+    port_edge(port);
+  watch_latency[port] = 1'b0;
+  $display("port %s after the late join of lane %0d: latency mean %0.2f ns, max %0.2f ns over %0d codewords",
+           name, lane, watch_latency_count[port] == 0 ? 0.0 : watch_latency_sum[port] / watch_latency_count[port],
+           watch_latency_max[port], watch_latency_count[port]);
+  $display("FIGURE late_join_latency_ns %0.2f", watch_latency_max[port]);
+  if (watch_latency_count[port] == 0)
+    fail_step($sformatf("port %s: no codeword forwarded after the late join", name));
+  if (watch_latency_max[port] > LATENCY_LIMIT)
+    fail_step($sformatf("port %s: latency %0.2f ns after the late join of lane %0d, over the %0.1f ns limit",
+                       name, watch_latency_max[port], lane, LATENCY_LIMIT));
+
+  // Back at its own skew
+  disturb_receiver(partners);
+  relock(lane, own_skew);
+  settle(partners, 4000.0, $sformatf("lane %0d back at its own skew", lane));
+  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
+  $display("OFFSET_%0d %h after the lane joined at its own skew", lane, value);
+endtask
+
+// ============================================================================
+// Offset in force
+// ============================================================================
+// OFFSET_i[10:8] of a lane that LANE_STAT_i shows in RUN. Callers read it at
+// least 20 core cycles after the lane's join, outside the window in which
+// either value may be returned.
+task automatic read_offset_in_force(input int lane, input string what, output logic [2:0] offset);
+  logic [31:0] value;
+
+  offset = 3'd0;
+  reg_read(ADDR_LANE_STAT + 8'(4 * lane), value);
+  if (value[21:20] !== STATE_RUN) begin
+    fail_step($sformatf("LANE_STAT_%0d %h %s: lane not in RUN, so no offset in force", lane, value, what));
+    return;
+  end
+  reg_read(ADDR_OFFSET + 8'(4 * lane), value);
+  offset = value[10:8];
+  $display("OFFSET_%0d %h %s", lane, value, what);
+endtask
+
+// ============================================================================
+// Lost header with manual offsets
+// ============================================================================
+// The lane loses one header and keeps lock while CTRL.OFFSET_MANUAL is set.
+// Every codeword that arrives while its writer holds is dropped, so its
+// later slots move back by one codeword or more and less than a buffer, and
+// its programmed offset no longer aligns it. The rejoin is measured, so
+// every codeword of the set must match afterwards and the offset in force
+// must differ from the one before the loss.
+task automatic manual_lost_header(input int lane);
+  logic [7:0]  partners;
+  logic [31:0] control;
+  logic [2:0]  previous;
+  logic [2:0]  current;
+
+  partners = partners_of(lane);
+  read_offset_in_force(lane, "before its header is lost", previous);
+  reg_read(ADDR_CTRL, control);
+  reg_write(ADDR_CTRL, control | 32'h4);
+
+  lose_header(lane);
+  compare_up_set(partners, 100, $sformatf("up set after lane %0d lost a header with OFFSET_MANUAL", lane));
+
+  read_offset_in_force(lane, "after its rejoin on a lost header", current);
+  if (corrupt_now("lostoffset", lane))
+    current = previous;
+  if (current == previous)
+    fail_step($sformatf("OFFSET_%0d: offset %0d in force both before a lost header and after the rejoin with OFFSET_MANUAL, so the rejoin was not measured",
+                       lane, current));
+  reg_write(ADDR_CTRL, control);
+  reg_write(ADDR_LANE_STAT + 8'(4 * lane), 32'h0);
+endtask
