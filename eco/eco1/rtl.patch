diff -ruN a/rtl/ecm_allocator.sv b/rtl/ecm_allocator.sv
--- a/rtl/ecm_allocator.sv
+++ b/rtl/ecm_allocator.sv
@@ -106,6 +106,7 @@
   logic [SLOTS-1:0][15:0] phy_precedence_q;
   logic [SLOTS-1:0] answer_q;
   logic [SLOTS-1:0][1:0] answer_code_q;
+  logic [SLOTS-1:0] answer_bad_destination_q;
   logic [SLOTS-1:0][3:0] answer_dst_q;
   wire [SLOTS-1:0][SLOTS-1:0] precedence;
   wire [SLOTS-1:0][SLOTS-1:0] same_port;
@@ -192,7 +193,7 @@
     lane_second_data = '0;
     for (int slot = 0; slot < SLOTS; slot++) begin
       logic [15:0] word;
-      word = {slot_port[slot], answer_dst_q[slot], slot_src[slot], 2'b00, answer_code_q[slot]};
+      word = {slot_port[slot], answer_dst_q[slot], slot_src[slot], 1'b0, answer_bad_destination_q[slot], answer_code_q[slot]};
       lane_first_data = lane_first_data | (drain_first[slot+1] ? word : '0);
       lane_second_data = lane_second_data | (drain_second[slot+1] ? word : '0);
     end
@@ -318,10 +319,12 @@
   logic [15:0] new_port_mask;
   logic [15:0] new_serve_mask;
   logic [15:0] walk_others;
+  logic walk_bad_destination;
   logic walk_no_destination;
   logic walk_bad_rate;
   logic walk_source_down;
-  logic walk_reject;
+  (* keep *) logic walk_reject;
+  (* keep *) logic [2:0] walk_code;
 
   assign mask_port = walking_q ? slot_port[walk_index_q] : load_port;
   assign mask_rate = walking_q ? slot_rate[walk_index_q] : load_rate;
@@ -334,13 +337,43 @@
   end
 
   assign walk_others = live_link_up_q & ~slot_src_onehot[walk_index_q];
+
+  // Check the next slot of the walk a cycle ahead and register the result, because the walk's own
+  // in-port vector arrives too late for one more gate level. The walk starts in the cycle after
+  // the update is applied, so the first slot is checked against the bank being applied. Loads
+  // and updates wait while the walk runs, so the slot and the configuration stay as checked.
+  logic [SLOT_W-1:0] loopback_index;
+  logic [15:0][3:0] loopback_ports;
+  logic walk_loopback_q;
+
+  assign loopback_index = walking_q ? walk_index_q + 1'b1 : '0;
+  assign loopback_ports = apply_now ? cfg_port : live_port_q;
+
+  always_ff @(posedge clk) begin
+    walk_loopback_q <= (loopback_ports[slot_src[loopback_index]] == slot_port[loopback_index]);
+  end
+
+  assign walk_bad_destination = walk_loopback_q;
   assign walk_no_destination = ~|(new_port_mask & walk_others);
   assign walk_bad_rate = ~|(new_serve_mask & walk_others);
 
   // Answer the OPEN of a source whose link went down with a retry, because
   // its link layer has been reset and no longer waits for an answer
   assign walk_source_down = ~|(live_link_up_q & slot_src_onehot[walk_index_q]);
-  assign walk_reject = walking_q & slot_valid_q[walk_index_q] & (walk_no_destination | walk_bad_rate | walk_source_down);
+  // The released reject and code stay apart from the new reason, so that the change joins the
+  // released logic behind its last gate rather than rebuilding its cone
+  (* keep *) logic walk_reject_released;
+  (* keep *) logic walk_reject_loopback;
+  (* keep *) logic [1:0] walk_code_released;
+
+  assign walk_reject_released = walking_q & slot_valid_q[walk_index_q]
+                              & (walk_no_destination | walk_bad_rate | walk_source_down);
+  assign walk_reject_loopback = walking_q & slot_valid_q[walk_index_q] & walk_bad_destination;
+  assign walk_reject = walk_reject_released | walk_reject_loopback;
+  assign walk_code_released = walk_source_down ? RESULT_RETRY[1:0]
+                            : walk_no_destination ? RESULT_NO_DESTINATION[1:0] : RESULT_BAD_RATE[1:0];
+  assign walk_code = (walk_bad_destination & ~walk_source_down) ? RESULT_BAD_DESTINATION[2:0]
+                   : {1'b0, walk_code_released};
 
   // Load one OPEN into the lowest free slot in the first cycle of a pass
 
@@ -611,20 +644,21 @@
     end
   end
 
+  // Bit 2 of an answer code has a register of its own, so that the released registers keep their
+  // names and places
   always_ff @(posedge clk) begin
     for (int slot = 0; slot < SLOTS; slot++) begin
       if (pass_claim[slot]) begin
         reserve_phy_q[slot] <= victim_index;
       end
       if (pass_grant[slot]) begin
-        answer_code_q[slot] <= RESULT_ACCEPT[1:0];
+        {answer_bad_destination_q[slot], answer_code_q[slot]} <= RESULT_ACCEPT[2:0];
         answer_dst_q[slot] <= row_phy[slot];
       end else if (pass_victim[slot]) begin
-        answer_code_q[slot] <= RESULT_RETRY[1:0];
+        {answer_bad_destination_q[slot], answer_code_q[slot]} <= RESULT_RETRY[2:0];
         answer_dst_q[slot] <= '0;
       end else if (walk_reject & walk_slot[slot]) begin
-        answer_code_q[slot] <= walk_source_down ? RESULT_RETRY[1:0]
-                             : walk_no_destination ? RESULT_NO_DESTINATION[1:0] : RESULT_BAD_RATE[1:0];
+        {answer_bad_destination_q[slot], answer_code_q[slot]} <= walk_code;
         answer_dst_q[slot] <= '0;
       end
     end
diff -ruN a/rtl/ecm_open_queue.sv b/rtl/ecm_open_queue.sv
--- a/rtl/ecm_open_queue.sv
+++ b/rtl/ecm_open_queue.sv
@@ -150,7 +150,11 @@
   logic [PHY_W-1:0] recheck_src_q;
   logic [PORT_W-1:0] recheck_port_q;
   logic [RATE_W-1:0] recheck_rate_q;
-  logic [3:0] check_result;
+  (* keep *) logic [3:0] check_result;
+  // The checker's released result and the new loopback stay apart, so that the change joins the
+  // released logic behind its last gate
+  (* keep *) logic [3:0] check_result_released;
+  (* keep *) logic check_loopback;
 
   ecm_queue_checker u_checker (
     .src       (frame_done ? frame_src : recheck_src_q),
@@ -159,9 +163,12 @@
     .link_up   (live_link_up),
     .link_rate (live_link_rate),
     .port_map  (live_port),
-    .result    (check_result)
+    .result    (check_result_released),
+    .loopback  (check_loopback)
   );
 
+  assign check_result = check_loopback ? RESULT_BAD_DESTINATION : check_result_released;
+
   // Decision register
 
   logic decision_valid_q;
@@ -388,7 +395,7 @@
   logic recheck_live;
   logic recheck_turn;
   logic recheck_source_down;
-  logic recheck_fails;
+  (* keep *) logic recheck_fails;
   logic recheck_reject;
   logic recheck_done;
 
@@ -400,7 +407,11 @@
   // Retry the OPEN of a source whose own link went down, because its link
   // layer has been reset and no longer waits for an answer
   assign recheck_source_down = ~live_link_up[recheck_src_q];
-  assign recheck_fails = recheck_source_down | (check_result != RESULT_ACCEPT);
+  // The released reasons to fail a recheck stay apart from the new one, as the checker's result does
+  (* keep *) logic recheck_fails_released;
+
+  assign recheck_fails_released = recheck_source_down | (check_result_released != RESULT_ACCEPT);
+  assign recheck_fails = recheck_fails_released | check_loopback;
   assign recheck_reject = recheck_turn & recheck_live & recheck_fails & qrej_free & ~arrival_reject;
   assign recheck_done = recheck_turn & (~recheck_live | ~recheck_fails | recheck_reject);
   assign recheck_start = (recheck_q != '0) & (~recheck_valid_q | recheck_done);
diff -ruN a/rtl/ecm_pkg.sv b/rtl/ecm_pkg.sv
--- a/rtl/ecm_pkg.sv
+++ b/rtl/ecm_pkg.sv
@@ -27,5 +27,6 @@
   localparam logic [3:0] RESULT_NO_DESTINATION = 4'd1;
   localparam logic [3:0] RESULT_BAD_RATE = 4'd2;
   localparam logic [3:0] RESULT_RETRY = 4'd3;
+  localparam logic [3:0] RESULT_BAD_DESTINATION = 4'd4;
 
 endpackage
diff -ruN a/rtl/ecm_queue_checker.sv b/rtl/ecm_queue_checker.sv
--- a/rtl/ecm_queue_checker.sv
+++ b/rtl/ecm_queue_checker.sv
@@ -9,20 +9,27 @@
   input  logic [NUM_PHYS-1:0]       link_up,
   input  logic [NUM_PHYS*4-1:0]     link_rate,
   input  logic [NUM_PHYS*4-1:0]     port_map,
-  output logic [3:0]                result
+  output logic [3:0]                result,
+  output logic                      loopback
 );
 
+  logic [NUM_PHYS-1:0] in_port;
   logic [NUM_PHYS-1:0] member;
   logic [NUM_PHYS-1:0] fast_enough;
 
   // Find the phys of the port that could serve, leaving out the source
   always_comb begin
     for (int phy = 0; phy < NUM_PHYS; phy++) begin
-      member[phy] = link_up[phy] & (port_map[4*phy +: 4] == port) & (PHY_W'(phy) != src);
+      in_port[phy] = (port_map[4*phy +: 4] == port);
+      member[phy] = link_up[phy] & in_port[phy] & (PHY_W'(phy) != src);
       fast_enough[phy] = link_rate[4*phy +: 4] >= rate;
     end
   end
 
+  // Reject an OPEN that would leave through the port that received it
+  assign loopback = in_port[src];
+
+  // The released reasons; the OPEN queue puts a bad destination ahead of them
   assign result = (member == '0) ? RESULT_NO_DESTINATION
                 : ((member & fast_enough) == '0) ? RESULT_BAD_RATE
                 : RESULT_ACCEPT;
