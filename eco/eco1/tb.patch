diff -ruN a/tb/ecm_tb_model.sv b/tb/ecm_tb_model.sv
--- a/tb/ecm_tb_model.sv
+++ b/tb/ecm_tb_model.sv
@@ -47,8 +47,10 @@
     longint op_arrival [MAX_OPENS];
     int op_immediate [MAX_OPENS];
     bit op_queued [MAX_OPENS];
-    logic [3:0] op_config_allowed [MAX_OPENS];
-    logic [3:0] op_flux_allowed [MAX_OPENS];
+    logic [RESULT_CODES-1:0] op_config_allowed [MAX_OPENS];
+    logic [RESULT_CODES-1:0] op_flux_allowed [MAX_OPENS];
+    bit op_window [MAX_OPENS];
+    longint op_window_failed_at [MAX_OPENS];
     longint op_answer_by [MAX_OPENS];
     int op_result [MAX_OPENS];
     int op_granted [MAX_OPENS];
@@ -62,6 +64,7 @@
     int reserved_for [PHYS];
     bit claimed [PHYS];
     longint last_immediate_arrival;
+    int calm_run;
     int arrivals;
     int framing_drops;
 
@@ -236,6 +239,7 @@
       prescale_since = 0;
       open_count = 0;
       last_immediate_arrival = -1;
+      calm_run = 0;
       arrivals = 0;
       framing_drops = 0;
       open_active = 1'b0;
@@ -402,6 +406,8 @@
       any_rate = 1'b0;
       if (!view_up(source, view))
         return RESULT_RETRY;
+      if (((view == VIEW_OLD) ? old_port[source] : cfg_port[source]) == 4'(port))
+        return RESULT_BAD_DESTINATION;
       for (int p = 0; p < PHYS; p++) begin
         if (p == source)
           continue;
@@ -449,7 +455,8 @@
     endfunction
 
     // A write to PHY_CONFIG, and what it must do to connections and pending OPENs
-    function void note_phy_config(int phy, bit up, logic [3:0] rate, int port);
+    function void note_phy_config(int phy, bit up, logic [3:0] rate, int port, bit recheck = 1'b1);
+      mark_window();
       if (!cfg_flux) begin
         for (int p = 0; p < PHYS; p++) begin
           old_up[p] = cfg_up[p];
@@ -477,6 +484,12 @@
       cfg_port[phy] = 4'(port);
       cfg_flux = 1'b1;
       cfg_changed_at = cycle;
+      if (recheck)
+        recheck_pending();
+    endfunction
+
+    // Allow each reject that the configuration as written calls for
+    function void recheck_pending();
       foreach (pending_ids[i]) begin
         int id;
         int result;
@@ -492,10 +505,13 @@
       end
     endfunction
 
-    // An apb reset returns the registers to their reset values
+    // An apb reset returns the registers to their reset values. Judge the
+    // pending OPENs once every link is down, because core gets all of the
+    // reset values in one bank.
     function void note_apb_reset();
       for (int p = 0; p < PHYS; p++)
-        note_phy_config(p, 1'b0, 4'h0, p);
+        note_phy_config(p, 1'b0, 4'h0, p, 1'b0);
+      recheck_pending();
       prescale = 900;
       prescale_since = cycle;
     endfunction
@@ -515,11 +531,54 @@
       foreach (pending_ids[i]) begin
         int id;
         id = pending_ids[i];
-        if (op_queued[id] && op_config_allowed[id] != 4'h0 && op_answer_by[id] == 0)
+        if (op_queued[id] && op_config_allowed[id] != '0 && op_answer_by[id] == 0)
           op_answer_by[id] = cycle + 300;
+        if (op_queued[id] && op_window[id] && op_config_allowed[id] != '0 && op_window_failed_at[id] == 0)
+          op_window_failed_at[id] = cycle;
       end
     endfunction
 
+    function int queued_count();
+      int count;
+      count = 0;
+      foreach (pending_ids[i])
+        if (op_queued[pending_ids[i]])
+          count++;
+      return count;
+    endfunction
+
+    // Count the cycles in which nothing can keep a queued OPEN out of the
+    // window: no update under way, the responses drained every cycle, and
+    // room in the window for every OPEN still waiting for its answer
+    function void note_calm();
+      if (!cfg_flux && cycle - cfg_changed_at >= 2 * SETTLE && resp_ready_mode == READY_ALWAYS
+          && queued_count() <= WINDOW_SLOTS)
+        calm_run++;
+      else
+        calm_run = 0;
+    endfunction
+
+    // Mark the OPENs that are surely in the window, where they stay until answered
+    function void mark_window();
+      if (calm_run < 4 * SETTLE)
+        return;
+      foreach (pending_ids[i]) begin
+        int id;
+        id = pending_ids[i];
+        if (op_queued[id] && cycle - op_arrival[id] >= 2 * SETTLE)
+          op_window[id] = 1'b1;
+      end
+    endfunction
+
+    function string allowed_names(int id);
+      string text;
+      text = "";
+      for (int result = 0; result < RESULT_CODES; result++)
+        if (op_config_allowed[id][result] || op_flux_allowed[id][result])
+          text = {text, (text == "") ? "" : " or ", result_name(result)};
+      return text;
+    endfunction
+
     function void note_prescale(int value);
       prescale = value;
       prescale_since = cycle;
@@ -853,6 +912,11 @@
                && was_port[granted] == 4'(op_port[id]) && was_rate[granted] >= op_rate[id]))
         fail($sformatf("OPEN %0d from phy %0d (port %0d, rate %h) was granted phy %0d, which can't serve it",
                        id, source, op_port[id], op_rate[id], granted));
+
+      // The pass that granted it ran under the configuration in force, with the window checked
+      if (!cfg_flux && cfg_changed_at <= resp_last_empty - SETTLE && cfg_port[source] == 4'(op_port[id]))
+        fail($sformatf("OPEN %0d from phy %0d was granted phy %0d, but phy %0d belongs to its destination port %0d",
+                       id, source, granted, source, op_port[id]));
       if (conn_up[granted] && break_kind[granted] != BREAK_NONE)
         end_connection(granted, 1'b1);
       if (conn_up[source] && break_kind[source] != BREAK_NONE)
@@ -932,10 +996,16 @@
         case (result)
           RESULT_ACCEPT: accept_seen(id, granted);
           RESULT_RETRY: begin
-            if (!op_config_allowed[id][RESULT_RETRY] && !op_flux_allowed[id][RESULT_RETRY])
-              claim_seen(id);
+            // An update answers a window OPEN that it fails before the next pass, so no claim comes after it
+            if (!op_config_allowed[id][RESULT_RETRY] && !op_flux_allowed[id][RESULT_RETRY]) begin
+              if (op_window_failed_at[id] > 0 && resp_last_empty >= op_window_failed_at[id])
+                fail($sformatf("OPEN %0d from phy %0d to port %0d, in the window at an update that it fails, got a retry, expected %s",
+                               id, source, op_port[id], allowed_names(id)));
+              else
+                claim_seen(id);
+            end
           end
-          RESULT_NO_DESTINATION, RESULT_BAD_RATE: begin
+          RESULT_NO_DESTINATION, RESULT_BAD_RATE, RESULT_BAD_DESTINATION: begin
             if (!op_config_allowed[id][result] && !op_flux_allowed[id][result])
               fail($sformatf("OPEN %0d from phy %0d to port %0d: %s, which neither its arrival nor a configuration update calls for",
                              id, source, op_port[id], result_name(result)));
@@ -1176,6 +1246,7 @@
       end else begin
         resp_idle_run = 0;
       end
+      note_calm();
 
       // OPENs owed a grant in an earlier pass
       if (owed_ids.size() != 0 && resp_idle_run >= 4) begin
@@ -1458,8 +1529,10 @@
       op_arrival[id] = 0;
       op_immediate[id] = -1;
       op_queued[id] = 1'b0;
-      op_config_allowed[id] = 4'h0;
-      op_flux_allowed[id] = 4'h0;
+      op_config_allowed[id] = '0;
+      op_flux_allowed[id] = '0;
+      op_window[id] = 1'b0;
+      op_window_failed_at[id] = 0;
       op_answer_by[id] = 0;
       op_result[id] = -1;
       op_granted[id] = -1;
@@ -1493,13 +1566,6 @@
         fail($sformatf("OPEN %0d from phy %0d: granted phy %0d, expected %0d", id, op_source[id], op_granted[id], granted));
     endfunction
 
-    // Every link is down after an apb reset, so either reject fits
-    function void check_result_among(int id, int results);
-      if (op_state[id] == OPEN_ANSWERED && !results[op_result[id]])
-        fail($sformatf("OPEN %0d from phy %0d to port %0d: %s", id, op_source[id], op_port[id],
-                       result_name(op_result[id])));
-    endfunction
-
     function void check_taken(int id, int timeout);
       if (!open_taken(id))
         fail($sformatf("OPEN %0d from phy %0d not taken in %0d cycles", id, op_source[id], timeout));
diff -ruN a/tb/ecm_tb_pkg.sv b/tb/ecm_tb_pkg.sv
--- a/tb/ecm_tb_pkg.sv
+++ b/tb/ecm_tb_pkg.sv
@@ -13,6 +13,9 @@
   // Cycles after which a pending OPEN or an idle phy surely shows in a pass
   localparam int SETTLE = 16;
 
+  // OPENs that the allocator's window holds
+  localparam int WINDOW_SLOTS = 8;
+
   // OPEN states in the bench
   localparam int OPEN_WAITING = 0;
   localparam int OPEN_SENDING = 1;
@@ -50,6 +53,8 @@
   localparam int RESULT_NO_DESTINATION = 1;
   localparam int RESULT_BAD_RATE = 2;
   localparam int RESULT_RETRY = 3;
+  localparam int RESULT_BAD_DESTINATION = 4;
+  localparam int RESULT_CODES = 5;
 
   // Connection rates (byte 1 of the frame)
   localparam logic [3:0] RATE_1G5 = 4'h8;
@@ -79,6 +84,7 @@
       RESULT_NO_DESTINATION: return "reject (no destination)";
       RESULT_BAD_RATE: return "reject (unsupported rate)";
       RESULT_RETRY: return "reject (retry)";
+      RESULT_BAD_DESTINATION: return "reject (bad destination)";
       default: return $sformatf("result %0d", result);
     endcase
   endfunction
diff -ruN a/tb/ecm_tb_runs.sv b/tb/ecm_tb_runs.sv
--- a/tb/ecm_tb_runs.sv
+++ b/tb/ecm_tb_runs.sv
@@ -766,24 +766,26 @@
       bench.phase("configure 16 phys at 12 Gbit/s");
       configure_all(RATE_12G);
 
-      bench.phase("no destination: port 7 with its link down, and a phy asking for its own port");
+      bench.phase("rejects at arrival: port 7 with its link down, and a phy asking for its own port");
       phy_config(7, 1'b0, RATE_12G, 7);
       config_commit();
       id = bench.new_open(0, 7, RATE_6G, bench.sas_of(0), 16'h0);
       expect_answer(id, RESULT_NO_DESTINATION);
       id = bench.new_open(3, 3, RATE_6G, bench.sas_of(3), 16'h0);
-      expect_answer(id, RESULT_NO_DESTINATION);
+      expect_answer(id, RESULT_BAD_DESTINATION);
 
       bench.phase("wide port {5, 6} asked for by phy 5");
       phy_config(6, 1'b0, RATE_12G, 5);
       config_commit();
       id = bench.new_open(5, 5, RATE_6G, bench.sas_of(5), 16'h0);
-      expect_answer(id, RESULT_NO_DESTINATION);
+      expect_answer(id, RESULT_BAD_DESTINATION);
       phy_config(6, 1'b1, RATE_12G, 5);
       config_commit();
       id = bench.new_open(5, 5, RATE_6G, bench.sas_of(5), 16'h0);
-      expect_answer(id, RESULT_ACCEPT, 6);
-      wait_idle(5);
+      expect_answer(id, RESULT_BAD_DESTINATION);
+      id = bench.new_open(4, 5, RATE_6G, bench.sas_of(4), 16'h0);
+      expect_answer(id, RESULT_ACCEPT);
+      wait_idle(4);
 
       bench.phase("unsupported rate: 22.5 Gbit/s asked of 12 Gbit/s phys");
       id = bench.new_open(1, 4, RATE_22G5, bench.sas_of(1), 16'h0);
@@ -853,6 +855,176 @@
       quiesce();
     endtask
 
+    // Send OPENs from one phy until the queue stops taking them, and return
+    // how many it took. The last one may stay on the bus.
+    task fill_responses(int source, int port, logic [3:0] rate, int limit, output int taken);
+      int id;
+      int count;
+      taken = 0;
+      while (taken < limit) begin
+        id = bench.new_open(source, port, rate, bench.sas_of(source), 16'h0);
+        count = 0;
+        while (count < 40 && !bench.open_taken(id)) begin
+          step(1);
+          count++;
+        end
+        if (!bench.open_taken(id))
+          break;
+        taken++;
+      end
+    endtask
+
+    task run_bad_destination();
+      int id;
+      int holder;
+      int window [$];
+      int failing [$];
+      int waiting [$];
+      int moved;
+      int fast;
+      int taken;
+      string label;
+
+      bench.phase("configure 16 phys at 12 Gbit/s");
+      configure_all(RATE_12G);
+
+      label = "wide port {5, 6}: phy 5 asks for its own port while phy 6 is up and idle";
+      bench.phase(label);
+      phy_config(6, 1'b1, RATE_12G, 5);
+      config_commit();
+      id = bench.new_open(5, 5, RATE_6G, bench.sas_of(5), 16'h0);
+      expect_answer(id, RESULT_BAD_DESTINATION, -1, 100);
+      if (bench.op_state[id] == OPEN_ANSWERED && bench.op_answered_at[id] - bench.op_arrival[id] > 16)
+        bench.fail($sformatf("bad destination for phy 5 took %0d cycles", bench.op_answered_at[id] - bench.op_arrival[id]));
+      stay_idle(5, 6, 100, label);
+
+      // Check the order of the arrival checks around the new one
+      id = bench.new_open(5, 5, RATE_22G5, bench.sas_of(5), 16'h0);
+      expect_answer(id, RESULT_BAD_DESTINATION, -1, 100);
+      id = bench.new_open(4, 5, RATE_6G, bench.sas_of(4), 16'h0);
+      expect_answer(id, RESULT_ACCEPT);
+      wait_idle(4);
+      phy_config(5, 1'b0, RATE_12G, 5);
+      config_commit();
+      id = bench.new_open(5, 5, RATE_6G, bench.sas_of(5), 16'h0);
+      expect_answer(id, RESULT_RETRY, -1, 100);
+      phy_config(5, 1'b1, RATE_12G, 5);
+      phy_config(6, 1'b1, RATE_12G, 6);
+      config_commit();
+
+      bench.phase("narrow port 3: phy 3 asks for its own port");
+      id = bench.new_open(3, 3, RATE_6G, bench.sas_of(3), 16'h0);
+      expect_answer(id, RESULT_BAD_DESTINATION, -1, 100);
+      stay_idle(3, 3, 60, "phy 3 asks for its own port");
+
+      // Eight OPENs for busy port 15 fill the window, so later ones stay in
+      // the queue. Phy 0 waits longest and ranks first.
+      bench.phase("fill the window: phys 0 to 7 wait for port 15, which phy 14 holds");
+      hold_connection(14, 15, holder);
+      for (int p = 0; p < WINDOW_SLOTS; p++)
+        window.push_back(bench.new_open(p, 15, RATE_6G, bench.sas_of(p), (p == 0) ? 16'h8000 : 16'h0));
+      foreach (window[i])
+        wait_arrived(window[i]);
+      step(2 * SETTLE);
+
+      // Idle phy 9 would serve the OPEN at once from the window
+      label = "queued OPEN: phy 8 waits for port 9 and moves into it";
+      bench.phase(label);
+      moved = bench.new_open(8, 9, RATE_6G, bench.sas_of(8), 16'h0);
+      wait_arrived(moved);
+      step(2 * SETTLE);
+      bench.expect_pending(moved);
+      phy_config(8, 1'b1, RATE_12G, 9);
+      config_commit();
+      expect_answer(moved, RESULT_BAD_DESTINATION, -1, 300);
+      stay_idle(8, 9, 60, label);
+      foreach (window[i])
+        bench.expect_pending(window[i]);
+      phy_config(8, 1'b1, RATE_12G, 8);
+      config_commit();
+
+      // Hold the response bus until the FIFO is full, so that the recheck
+      // stalls on the rejects of phys 8 to 11 before it reaches phy 12. The
+      // pass after the update then runs first, and phy 0 claims phy 12.
+      label = "queued OPEN: phy 12 moves into port 15, and phy 0 claims it";
+      bench.phase(label);
+      for (int p = 8; p < 12; p++)
+        failing.push_back(bench.new_open(p, 13, RATE_12G, bench.sas_of(p), 16'h0));
+      moved = bench.new_open(12, 15, RATE_6G, bench.sas_of(12), 16'h0);
+      foreach (failing[i])
+        wait_arrived(failing[i]);
+      wait_arrived(moved);
+      step(2 * SETTLE);
+      foreach (failing[i])
+        bench.expect_pending(failing[i]);
+      bench.resp_ready_mode = READY_LOW;
+      fill_responses(13, 0, RATE_22G5, 24, taken);
+      bench.phase($sformatf("%0d rejects wait on the response bus", taken));
+      phy_config(13, 1'b1, RATE_6G, 13);
+      phy_config(12, 1'b1, RATE_12G, 15);
+      config_commit();
+      step(SETTLE);
+      bench.resp_ready_mode = READY_ALWAYS;
+      expect_answer(moved, RESULT_RETRY, -1, 300);
+      foreach (failing[i])
+        expect_answer(failing[i], RESULT_BAD_RATE, -1, 300);
+      expect_answer(window[0], RESULT_ACCEPT, 12, 600);
+      if (bench.op_state[window[0]] == OPEN_ANSWERED && bench.op_answered_at[window[0]] < bench.op_answered_at[moved])
+        bench.fail("the accept for phy 0 left before the retry for phy 12, whose phy it took");
+      for (int i = 1; i < window.size(); i++)
+        bench.expect_pending(window[i]);
+      quiesce();
+      phy_config(12, 1'b1, RATE_12G, 12);
+      phy_config(13, 1'b1, RATE_12G, 13);
+      config_commit();
+
+      // The OPEN from phy 4 waits only because phy 4 is connected. Moving phy
+      // 4 breaks that connection, and the update also brings up phy 3 of port
+      // 2 for the OPEN from phy 1, so a pass is due when the window is walked.
+      // Phy 1's OPEN is loaded first and phy 4's last, into slot 7.
+      label = "window OPEN: phy 4 moves into port 6, which it waits for, as phy 3 comes up";
+      bench.phase(label);
+      phy_config(3, 1'b0, RATE_12G, 2);
+      config_commit();
+      hold_connection(11, 2, holder);
+      hold_connection(14, 13, holder);
+      hold_connection(4, 10, holder);
+      window.delete();
+      fast = bench.new_open(1, 2, RATE_6G, bench.sas_of(1), 16'h0);
+      wait_arrived(fast);
+      step(SETTLE);
+      waiting = {0, 5, 7, 8, 9, 12};
+      foreach (waiting[i])
+        window.push_back(bench.new_open(waiting[i], 13, RATE_6G, bench.sas_of(waiting[i]), 16'h0));
+      foreach (window[i])
+        wait_arrived(window[i]);
+      step(SETTLE);
+      moved = bench.new_open(4, 6, RATE_6G, bench.sas_of(4), 16'h0);
+      wait_arrived(moved);
+      step(5 * SETTLE);
+      bench.expect_pending(fast);
+      bench.expect_pending(moved);
+
+      // Slow clk so that the second write lands before core applies the first
+      bench.slow_period_ns = 4.0;
+      step(4);
+      phy_config(3, 1'b1, RATE_12G, 2);
+      bench.note_phy_config(4, 1'b1, RATE_12G, 6);
+      apb_write_now(ADDR_PHY_CONFIG + 12'(4 * 4), {20'h0, 4'd6, RATE_12G, 4'h1});
+      config_commit();
+      bench.slow_period_ns = 0.0;
+      expect_answer(moved, RESULT_BAD_DESTINATION, -1, 300);
+      expect_answer(fast, RESULT_ACCEPT, 3, 300);
+      if (bench.op_state[fast] == OPEN_ANSWERED && bench.op_result[moved] == RESULT_BAD_DESTINATION
+          && bench.op_answered_at[fast] < bench.op_answered_at[moved])
+        bench.fail("the accept for phy 1 left before the reject for phy 4, so the two writes reached core in separate updates");
+      stay_idle(6, 6, 100, label);
+      quiesce();
+      phy_config(3, 1'b1, RATE_12G, 3);
+      phy_config(4, 1'b1, RATE_12G, 4);
+      config_commit();
+    endtask
+
     // What the destination does while the accept of its source waits
     localparam int HELD_STREAM = 0;
     localparam int HELD_CLOSE = 1;
@@ -1389,9 +1561,7 @@
       apb_poll(ADDR_CONFIG_STATUS, 32'h0, 40);
       bench.note_config_applied();
       foreach (ids[i])
-        wait_answer(ids[i], 600);
-      foreach (ids[i])
-        bench.check_result_among(ids[i], (1 << RESULT_NO_DESTINATION) | (1 << RESULT_RETRY));
+        expect_answer(ids[i], RESULT_RETRY, -1, 600);
       for (int p = 0; p < PHYS; p++)
         wait_idle(p, 200);
       if (ports.tx_valid != 16'h0)
@@ -1679,7 +1849,7 @@
 
       bench.phase("OPEN from phy 3 for its own narrow port 3");
       id = bench.new_open(3, 3, RATE_6G, bench.sas_of(3), 16'h0);
-      expect_answer(id, RESULT_NO_DESTINATION, -1, 100);
+      expect_answer(id, RESULT_BAD_DESTINATION, -1, 100);
       if (bench.op_state[id] == OPEN_ANSWERED && bench.op_answered_at[id] - bench.op_arrival[id] > 16)
         bench.fail($sformatf("reject for phy 3's own port took %0d cycles", bench.op_answered_at[id] - bench.op_arrival[id]));
       id = bench.new_open(5, 3, RATE_6G, bench.sas_of(5), 16'h0);
@@ -1691,17 +1861,17 @@
       int id;
       int holder;
 
-      bench.phase("wide port {3, 4}: phy 3 waits for busy phy 4, whose link goes down");
+      // The source is in the port it asks for, so busy phy 4 is never waited for
+      bench.phase("wide port {3, 4}: phy 3 asks for its own port while phy 4 is busy");
       phy_config(4, 1'b1, RATE_22G5, 3);
       config_commit();
       hold_connection(4, 12, holder);
       id = bench.new_open(3, 3, RATE_6G, bench.sas_of(3), 16'h0);
-      wait_arrived(id);
-      step(SETTLE);
-      bench.expect_pending(id);
+      expect_answer(id, RESULT_BAD_DESTINATION, -1, 100);
+      if (bench.op_state[id] == OPEN_ANSWERED && bench.op_answered_at[id] - bench.op_arrival[id] > 16)
+        bench.fail($sformatf("reject for phy 3's own wide port took %0d cycles", bench.op_answered_at[id] - bench.op_arrival[id]));
       phy_config(4, 1'b0, RATE_22G5, 3);
       config_commit();
-      expect_answer(id, RESULT_NO_DESTINATION, -1, 300);
       wait_idle(12, 600);
       phy_config(4, 1'b1, RATE_22G5, 4);
       config_commit();
@@ -1719,10 +1889,8 @@
       step(SETTLE);
       phy_config(3, 1'b1, RATE_22G5, 6);
       config_commit();
-      step(2 * SETTLE);
-      bench.expect_pending(id);
+      expect_answer(id, RESULT_BAD_DESTINATION, -1, 300);
       bench.close_pair(13);
-      expect_answer(id, RESULT_ACCEPT, 6, 1000);
       quiesce();
       phy_config(3, 1'b1, RATE_22G5, 3);
       config_commit();
@@ -1737,7 +1905,7 @@
       phy_config(3, 1'b1, RATE_22G5, 6);
       phy_config(6, 1'b0, RATE_22G5, 6);
       config_commit();
-      expect_answer(id, RESULT_NO_DESTINATION, -1, 300);
+      expect_answer(id, RESULT_BAD_DESTINATION, -1, 300);
       wait_idle(13, 600);
       phy_config(3, 1'b1, RATE_22G5, 3);
       phy_config(6, 1'b1, RATE_22G5, 6);
@@ -1995,7 +2163,7 @@
       own_port_narrow();
       case_done("source asks for its own narrow port", counted);
       own_port_wide();
-      case_done("source left alone in its wide port", counted);
+      case_done("source asks for its own wide port", counted);
       own_port_moves();
       case_done("source moved into its destination port", counted);
       run_mixed_rates();
@@ -2029,6 +2197,7 @@
         "wide": run_wide();
         "crossing": run_crossing();
         "rejects": run_rejects();
+        "bad_destination": run_bad_destination();
         "rates": run_rates();
         "close": run_close();
         "apb": run_apb();
diff -ruN a/tb/tb.mk b/tb/tb.mk
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -1,7 +1,8 @@
 # Top-level testbench runs
 
-# Sign-off takes twelve runs at most, so the two reset tests share one
-BENCH_RUNS = +test=workload +test=uncontended +test=contention +test=wide +test=crossing +test=rejects \
+# Sign-off takes twelve runs at most, so the two reset tests share one, and
+# the bad destination test runs after the other rejects
+BENCH_RUNS = +test=workload +test=uncontended +test=contention +test=wide +test=crossing +test=rejects,bad_destination \
   +test=rates +test=close +test=apb +test=reset_core,reset_apb +test=random +test=review
 
 TB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
