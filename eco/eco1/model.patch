diff --git a/model/allocator.py b/model/allocator.py
index 6053cf5..45a55d3 100644
--- a/model/allocator.py
+++ b/model/allocator.py
@@ -14,9 +14,14 @@ ACCEPT = 0
 NO_DESTINATION = 1
 BAD_RATE = 2
 RETRY = 3
+BAD_DESTINATION = 4
 
 RESULT_NAMES = {ACCEPT: "accept", NO_DESTINATION: "no destination",
-                BAD_RATE: "unsupported rate", RETRY: "retry"}
+                BAD_RATE: "unsupported rate", RETRY: "retry",
+                BAD_DESTINATION: "bad destination"}
+
+# Release that the Switch model follows unless told otherwise
+RELEASE = (1, 2)
 
 
 def wait_microseconds(field_value):
@@ -195,8 +200,9 @@ class Response:
 class Switch:
     """Connection protocol at the level of OPENs, passes and connection events."""
 
-    def __init__(self, slots=RANK_SLOTS, phys=NUM_PHYS):
+    def __init__(self, slots=RANK_SLOTS, phys=NUM_PHYS, release=RELEASE):
         self.slots = slots
+        self.release = release
         self.phys = [Phy(port=p) for p in range(phys)]
         self.queues = {}
         self.window = []
@@ -206,6 +212,7 @@ class Switch:
         self.connections = {}
         self.load_pointer = 0
         self.time_us = 0
+        self.unchecked = []
 
     # Configure one phy
     def configure(self, phy, link_up=None, rate=None, port=None):
@@ -219,19 +226,35 @@ class Switch:
             entry.port = port
         return changed
 
-    def update_config(self, settings):
+    # Apply one bank. With defer_queue the queued OPENs wait for recheck_queue,
+    # as the queue recheck of the RTL runs while passes go on.
+    def update_config(self, settings, defer_queue=False):
         broken = [phy for phy, values in settings.items() if self.configure(phy, **values)]
         for phy in broken:
             self.break_connection(phy)
-        self.recheck()
+        if defer_queue:
+            self.recheck(self.window)
+            for request in self.pending_opens.values():
+                if request not in self.window and request not in self.unchecked:
+                    self.unchecked.append(request)
+        else:
+            self.recheck()
+
+    # Return every register to its reset value, so every link is down
+    def apb_reset(self):
+        self.update_config({phy: {"link_up": False, "rate": 0, "port": phy}
+                            for phy in range(len(self.phys))})
 
     def port_members(self, port, source):
         return [p for p, entry in enumerate(self.phys)
                 if entry.port == port and p != source and entry.link_up]
 
     def arrival_check(self, request):
-        if not self.phys[request.source].link_up:
+        source = self.phys[request.source]
+        if not source.link_up:
             return RETRY
+        if self.release >= (1, 2) and source.port == request.port:
+            return BAD_DESTINATION
         members = self.port_members(request.port, request.source)
         if not members:
             return NO_DESTINATION
@@ -265,11 +288,17 @@ class Switch:
         while len(self.window) < self.slots and any(self.queues[p] for p in ports):
             port = ports[(self.load_pointer + turns) % len(ports)]
             if self.queues[port]:
+                # Check a deferred OPEN before it enters the window
+                request = self.queues[port][0]
+                if request in self.unchecked and self.recheck([request]):
+                    continue
                 self.window.append(self.queues[port].pop(0))
             turns += 1
         self.load_pointer = (self.load_pointer + turns) % max(len(ports), 1)
 
     def forget(self, request):
+        if request in self.unchecked:
+            self.unchecked.remove(request)
         if request in self.window:
             self.window.remove(request)
         else:
@@ -280,12 +309,23 @@ class Switch:
             if holder is request:
                 del self.reservations[phy]
 
-    def recheck(self):
-        for request in list(self.pending_opens.values()):
+    # Answer the OPENs that fail a check and count them
+    def recheck(self, requests=None):
+        if requests is None:
+            requests = self.pending_opens.values()
+        answered = 0
+        for request in list(requests):
+            if request in self.unchecked:
+                self.unchecked.remove(request)
             result = self.arrival_check(request)
             if result != ACCEPT:
                 self.forget(request)
                 self.respond(result, request)
+                answered += 1
+        return answered
+
+    def recheck_queue(self):
+        return self.recheck(self.unchecked)
 
     # Run one pass over the window
     def allocate(self, diagonal=0):
diff --git a/model/murphi/connection.m b/model/murphi/connection.m
index 8de8656..d857f8d 100644
--- a/model/murphi/connection.m
+++ b/model/murphi/connection.m
@@ -10,6 +10,9 @@ const
   -- Set to true to bring back the first fix of M2, under which a break
   -- closes a granted phy only once its whole frame has left tx.
   CLOSE_AFTER_WHOLE_FRAME: false;
+  -- Set to true for releases 1.0 and 1.1, which have no bad destination
+  -- check and accept an OPEN into the source's own wide port.
+  LOOPBACK_ACCEPTED: false;
 
 type
   phy_t: 0..PHY_COUNT-1;
@@ -23,7 +26,7 @@ type
   response_index_t: 0..RESPONSE_DEPTH-1;
   response_count_t: 0..RESPONSE_DEPTH;
 
-  result_t: enum { ACCEPT, NO_DESTINATION, BAD_RATE, RETRY };
+  result_t: enum { ACCEPT, NO_DESTINATION, BAD_RATE, RETRY, BAD_DESTINATION };
   -- The OPEN frame is forwarded as two parts
   kind_t: enum { FRAME_FIRST, FRAME_LAST, DATA, CLOSE };
 
@@ -191,6 +194,15 @@ var
   member: boolean;
   fast: boolean;
 begin
+  -- Answer a source whose link is down with a retry, so that no OPEN is
+  -- granted to a link layer that has been reset
+  if !config[source].link_up then
+    return RETRY;
+  end;
+  if !LOOPBACK_ACCEPTED & port_of(source) = port then
+    return BAD_DESTINATION;
+  end;
+
   member := false;
   fast := false;
   for phy: phy_t do
@@ -216,12 +228,6 @@ begin
   for phy: phy_t do
     if table[phy].pending then
       result := arrival_result(phy, table[phy].port, table[phy].rate);
-
-      -- Answer the OPEN of a phy whose own link is down, so that it is never
-      -- granted to a link layer that has been reset
-      if !config[phy].link_up then
-        result := RETRY;
-      end;
       if result != ACCEPT then
         clear_open(phy);
         respond(phy, result, 0);
@@ -851,6 +857,11 @@ invariant "no phy has two partners"
       -> link[first].peer != link[second].peer
   end end;
 
+invariant "no connection inside one port"
+  forall phy: phy_t do
+    (!LOOPBACK_ACCEPTED & table[phy].connected) -> port_of(table[phy].partner) != port_of(phy)
+  end;
+
 invariant "reservations belong to pending OPENs"
   forall phy: phy_t do
     table[phy].reserved -> table[table[phy].claimant].pending
diff --git a/model/murphi/murphi.mk b/model/murphi/murphi.mk
index c600758..d08bc66 100644
--- a/model/murphi/murphi.mk
+++ b/model/murphi/murphi.mk
@@ -1,6 +1,10 @@
 # Murphi protocol models
 
-MODEL_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
+# Expand the root at once, while this file is the last one read. A recipe
+# expands later, when an including Makefile has read further files.
+ifeq ($(origin MODEL_ROOT),undefined)
+MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
+endif
 MODEL_SOURCE = $(MODEL_ROOT)/model/murphi
 MODEL_BUILD = $(MODEL_ROOT)/build/model
 MODEL_NAMES = connection pipeline
diff --git a/model/murphi/pipeline.m b/model/murphi/pipeline.m
index 923408a..ef5a2f4 100644
--- a/model/murphi/pipeline.m
+++ b/model/murphi/pipeline.m
@@ -8,6 +8,9 @@ const
   -- PENDING_WITH_RESPONSE clears pending bits with the response word.
   LATE_WRITE: false;
   PENDING_WITH_RESPONSE: false;
+  -- Set to true for releases 1.0 and 1.1, which have no bad destination
+  -- check and accept an OPEN into the source's own wide port.
+  LOOPBACK_ACCEPTED: false;
 
 type
   phy_t: 0..PHY_COUNT-1;
@@ -106,6 +109,13 @@ begin
   end;
 end;
 
+-- Arrival checks after the pending source, in their order
+function passes_checks(source: phy_t; port: port_t): boolean;
+begin
+  return link_up[source] & (LOOPBACK_ACCEPTED | port_of(source) != port)
+         & has_destination(source, port);
+end;
+
 procedure clear_slot(slot: slot_t);
 begin
   slots[slot].valid := false;
@@ -552,7 +562,7 @@ procedure recheck();
 begin
   for slot: slot_t do
     if slots[slot].valid then
-      if !link_up[slots[slot].source] | !has_destination(slots[slot].source, slots[slot].port) then
+      if !passes_checks(slots[slot].source, slots[slot].port) then
         respond(slots[slot].source);
         clear_slot(slot);
       end;
@@ -560,7 +570,7 @@ begin
   end;
   for phy: phy_t do
     if queued(phy) then
-      if !link_up[phy] | !has_destination(phy, queued_port(phy)) then
+      if !passes_checks(phy, queued_port(phy)) then
         respond(phy);
         remove_queued(phy);
       end;
@@ -675,7 +685,7 @@ ruleset high: boolean do
       if table[arrival.source].pending then
         error "a link layer sent a second OPEN";
       end;
-      accept := has_destination(arrival.source, arrival.port);
+      accept := passes_checks(arrival.source, arrival.port);
       direct := queues[arrival.port].count = 0 & free_slot_exists();
       if direct then
         arrival_slot := first_free_slot();
@@ -844,6 +854,14 @@ invariant "stored OPENs have a destination"
     queued(phy) -> has_destination(phy, queued_port(phy))
   end;
 
+invariant "stored OPENs pass the arrival checks"
+  forall slot: slot_t do
+    slots[slot].valid -> passes_checks(slots[slot].source, slots[slot].port)
+  end
+  & forall phy: phy_t do
+    queued(phy) -> passes_checks(phy, queued_port(phy))
+  end;
+
 -- Deadlock
 liveness "every state can drain to idle"
   forall phy: phy_t do
diff --git a/tests/test_model.py b/tests/test_model.py
index b678adf..c76ec09 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -18,8 +18,8 @@ from allocator import (ACCEPT, BAD_RATE, NO_DESTINATION, RETRY, Open, Phy, Switc
 CASES = os.path.join(ROOT, "tests", "cases", "allocator_cases.txt")
 
 
-def full_switch(slots=allocator.RANK_SLOTS):
-    switch = Switch(slots=slots)
+def full_switch(slots=allocator.RANK_SLOTS, **options):
+    switch = Switch(slots=slots, **options)
     for phy in range(16):
         switch.configure(phy, link_up=True, rate=0xC)
     return switch
@@ -212,7 +212,7 @@ def test_arrival_checks():
 
 
 def test_source_is_never_its_own_destination():
-    switch = full_switch()
+    switch = full_switch(release=(1, 1))
     switch.arrive(4, 4, 0xC)
     assert results(switch) == [(NO_DESTINATION, 4, 0)]
 
@@ -288,6 +288,141 @@ def test_reservation_released_when_claimant_is_answered():
     assert not switch.reservations
 
 
+# Bad destination (release 1.2)
+
+def test_bad_destination_code():
+    assert allocator.BAD_DESTINATION == 4
+    assert allocator.RESULT_NAMES[allocator.BAD_DESTINATION] == "bad destination"
+
+
+def test_narrow_loopback_is_a_bad_destination():
+    switch = full_switch()
+    switch.arrive(4, 4, 0xC)
+    assert results(switch) == [(allocator.BAD_DESTINATION, 4, 0)]
+    assert not switch.phys[4].pending
+
+
+def test_wide_loopback_with_another_phy_up():
+    switch = full_switch()
+    switch.update_config({9: {"port": 8}})
+    switch.arrive(9, 8, 0xC)
+    switch.arrive(8, 8, 0xC)
+    assert results(switch) == [(allocator.BAD_DESTINATION, 9, 0),
+                               (allocator.BAD_DESTINATION, 8, 0)]
+    assert not switch.pending_opens
+
+
+def test_wide_loopback_accepted_before_release_1_2():
+    switch = full_switch(release=(1, 1))
+    switch.update_config({9: {"port": 8}})
+    switch.arrive(9, 8, 0xC)
+    switch.allocate()
+    assert results(switch) == [(ACCEPT, 9, 8)]
+
+
+def test_bad_destination_comes_after_retry_and_before_rate():
+    switch = full_switch()
+    switch.update_config({9: {"port": 8}, 8: {"rate": 0xA}, 2: {"link_up": False}})
+
+    # Pending source and source link down answer first
+    switch.arrive(9, 3, 0xC)
+    switch.arrive(9, 8, 0xA)
+    switch.arrive(2, 2, 0xC)
+    assert results(switch) == [(RETRY, 9, 0), (RETRY, 2, 0)]
+
+    # Own port ahead of the rate of the other phy
+    switch.allocate()
+    switch.arrive(9, 8, 0xC)
+    assert results(switch)[-2:] == [(ACCEPT, 9, 3), (allocator.BAD_DESTINATION, 9, 0)]
+
+
+def test_update_moves_window_source_into_its_port():
+    switch = full_switch()
+    switch.arrive(1, 5, 0xC)
+    switch.allocate()
+    switch.arrive(6, 5, 0xC)
+    switch.allocate()
+    assert switch.pending_opens[6] in switch.window
+    switch.update_config({6: {"port": 5}}, defer_queue=True)
+    assert results(switch)[-1] == (allocator.BAD_DESTINATION, 6, 0)
+    assert not switch.phys[6].pending and not switch.window
+
+
+def test_update_moves_queued_source_into_its_port():
+    switch = full_switch(slots=1)
+    switch.arrive(2, 5, 0xC)
+    switch.allocate()
+    switch.arrive(1, 5, 0xC, wait=50)
+    switch.allocate()
+    switch.arrive(6, 5, 0xC, wait=10)
+    assert switch.queues[5] == [switch.pending_opens[6]]
+    switch.update_config({6: {"port": 5}}, defer_queue=True)
+    assert switch.phys[6].pending
+    assert switch.recheck_queue() == 1
+    assert results(switch)[-1] == (allocator.BAD_DESTINATION, 6, 0)
+    assert not switch.phys[6].pending and not switch.queues[5]
+
+
+def test_update_with_source_link_down_is_a_retry():
+    switch = full_switch(slots=1)
+    switch.arrive(2, 5, 0xC)
+    switch.allocate()
+    switch.arrive(6, 5, 0xC, wait=50)
+    switch.allocate()
+    switch.arrive(7, 5, 0xC, wait=10)
+    assert switch.pending_opens[6] in switch.window and switch.queues[5]
+    switch.update_config({6: {"port": 5, "link_up": False}, 7: {"port": 5, "link_up": False}})
+    assert results(switch)[1:] == [(RETRY, 6, 0), (RETRY, 7, 0)]
+
+
+def test_claim_of_moved_source_wins_over_its_recheck():
+    switch = full_switch(slots=1)
+    switch.arrive(2, 5, 0xC)
+    switch.allocate()
+    switch.arrive(1, 5, 0xC, wait=50)
+    switch.allocate()
+    switch.arrive(6, 5, 0xC, wait=10)
+    switch.update_config({6: {"port": 5}}, defer_queue=True)
+    assert switch.phys[6].pending
+
+    # Phy 5 is connected, so the window OPEN of phy 1 is starved and claims phy 6
+    rows, result = switch.allocate()
+    assert result.claims == {0: 6}
+    assert switch.recheck_queue() == 0
+    switch.allocate()
+    assert results(switch) == [(ACCEPT, 2, 5), (RETRY, 6, 0), (ACCEPT, 1, 6)]
+
+
+def test_recheck_reaches_queued_open_at_load():
+    switch = full_switch(slots=1)
+    switch.arrive(2, 3, 0xC)
+    switch.arrive(6, 5, 0xC)
+    switch.load_window()
+    switch.update_config({6: {"port": 5}}, defer_queue=True)
+    switch.allocate()
+    assert switch.phys[6].pending
+    switch.allocate()
+    assert results(switch) == [(ACCEPT, 2, 3), (allocator.BAD_DESTINATION, 6, 0)]
+
+
+def test_apb_reset_retries_every_pending_open():
+    switch = full_switch(slots=2)
+    switch.update_config({6: {"port": 7}, 7: {"port": 6}})
+    switch.arrive(0, 1, 0xC)
+    switch.allocate()
+    switch.arrive(6, 6, 0xC)
+    switch.arrive(3, 1, 0xC)
+    switch.arrive(4, 1, 0xC)
+    switch.arrive(5, 1, 0xC)
+    switch.load_window()
+    assert len(switch.window) == 2 and switch.queues[1]
+    switch.apb_reset()
+    assert sorted(results(switch)[1:]) == [(RETRY, 3, 0), (RETRY, 4, 0), (RETRY, 5, 0),
+                                           (RETRY, 6, 0)]
+    assert switch.phys[0].partner is None and not switch.pending_opens
+    assert all(phy.port == number for number, phy in enumerate(switch.phys))
+
+
 # Case file
 
 def test_case_file_is_current():
