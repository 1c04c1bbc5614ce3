allier-ecm protocol and reference models
========================================

In allier-ecm two phys are connected only after the allocator has granted an OPEN, and the
allocator's state is written by more than its own passes: arrivals set pending bits, closes free
phys, and configuration updates take links down and reject OPENs. Two Murphi models check that
protocol at the smallest size at which requests collide. A Python reference model gives the
expected result of every allocation pass and the figures of the rate matcher. The rules they
check are those of *allier-ecm interface* and *allier-ecm specification*.

Running the models
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - command
     - what it runs
     - time
   * - ``make model``
     - both Murphi models, verifiers in ``build/model``
     - about 3 min
   * - ``python3 tests/test_model.py``
     - the reference model's self-test (``python3 -m pytest tests/test_model.py`` works too)
     - 2 s
   * - ``python3 model/rate_matcher.py``
     - the rate matcher figures below
     - 2 s
   * - ``python3 model/gen_allocator_cases.py``
     - rewrites ``tests/cases/allocator_cases.txt``
     - 1 s

``make model`` needs ``rumur`` (Debian package ``rumur``) and a C compiler. Each verifier is
generated with two threads, compiled with ``-O2 -mcx16`` and must finish within 300 s. A model
passes only when its verifier exits with status 0 and prints ``No error found``. Anything else,
a time-out included, fails the target and prints the error trace. The full log is in
``build/model/connection.log`` and ``build/model/pipeline.log``. Without the top-level Makefile
you can run ``make -f model/murphi/murphi.mk model``.

``make model`` runs outside CI. The self-test fails when the committed case file differs from what
the generator writes, so you must regenerate the file after any change to the allocator model.

Model size
----------

Both Murphi models have three phys. Phy 0 forms port 0, and phys 1 and 2 form the wide port 1.
At this size two OPENs can cross, a wide port can offer two phys, two OPENs can contend for one
phy, a claim can hit an OPEN in either port, and two claimants in different ports compete for
the pass's one claim. The pipeline model has a window slot for each phy and a queue in front of
it, so a claim can meet a pending source whose OPEN is not yet ranked. An OPEN's rank has two
levels, with the source phy as the last key. That gives every order of three OPENs except 2, 1,
0, which is the mirror of 1, 2, 0 with the two phys of the wide port swapped.

Both models follow the allocator's claim rules. A pass makes at most one claim, for the
highest-ranked OPEN that takes part, has no usable phy and has a pending source that it could use
whose OPEN is ranked below it. When every such phy is granted in the same pass, nobody claims. A
claim ends the claimant's earlier reservation. A reservation also ends when the reserved phy's
new OPEN arrives, so that the two OPENs meet by rank again.

The deadlock check asks that every state can drain to idle. Because a configuration write can
answer any waiting OPEN, each model has a rule that stops the writes (link and rate changes in
the message model, which keeps at least one link up) for good, and the check must then succeed
without them. Otherwise a deadlock that only a later write frees would pass.

Message model
-------------

``model/murphi/connection.m`` exchanges the protocol's messages between the link layer of every
phy and the block: OPENs, the four response codes, the forwarded frame, data, closes, link-down
and link-up, and rate changes. A pass is one atomic step. The OPEN frame is forwarded to the
granted phy as two dwords, a first part and a last part, each pushed into ``tx`` by its own step.
A break can therefore fall after the first part has reached the link layer and before the last
part has. The tx buffer of each phy holds three dwords, and the response queue of each phy holds
two words. Every dword carries the phy that sent it, so a link layer can tell which connection it
belongs to.

Each link layer checks what reaches it. A frame while it is connected, a frame part after a close,
a last part without a first part, data before the whole frame, data or a close without a
connection or from a phy that is not its peer, data after the close of its direction, a second
close, a response without an OPEN and an accept while it is connected are all errors. A link layer
that holds only the first part of a frame sends nothing, and a close drops the part that it holds.
The model also checks:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - property
     - meaning
   * - partners point at each other
     - a connected phy's partner is connected to it (ownership)
   * - link layers agree with the table
     - a connected link layer's peer is the phy's partner in the block (ownership)
   * - no phy has two partners
     - no two live connections share a phy (ownership)
   * - reservations belong to pending OPENs
     - a reserved phy is held for an OPEN that is still pending
   * - no partial frame outlives its connection
     - a link layer that holds the first part of a frame has its phy connected or draining, so a
       close is still to come
   * - every state can drain to idle
     - from every state, once links and rates stop changing, all OPENs can be answered and all
       connections closed (deadlock)

The rule at a break rests on what has left ``tx`` of the granted phy. When a part of its frame has
left, the phy gets the close and then drains. When none has, its link layer never saw the OPEN,
so it gets no close and is idle at once.

The cover ``reserved phy free to send a higher-ranked OPEN`` must be hit, which shows that the
run reaches states in which a claimed phy can send an OPEN that ranks above its claimant.

The constant ``CLOSE_AFTER_WHOLE_FRAME`` brings back the first fix of M2, which closes a granted
phy only once its whole frame has left ``tx``. The model then leaves a link layer with the first
part of a frame and its phy idle. ``KEPT_RESERVATION`` keeps a reservation when the reserved phy
sends a new OPEN. In the trace that follows, phy 2's OPEN claims phy 0, phy 0 sends a new OPEN
that ranks above phy 2's, and the two wait for each other with nothing left to fire.

Pipeline model
--------------

``model/murphi/pipeline.m`` runs the allocator cycle by cycle. One rule is one clock edge, and
every decision at an edge reads the state before it. A pass reads the phy state table, the
pending-source vector, the reservations, the slot valid bits and the precedence matrix at an
even edge, and writes them at the next odd edge. The answers of the pass are queued at the edge
after that. A checked OPEN waits in its port's queue until the window loads it, one OPEN at each
even edge, so it takes part from the next pass on. Loading waits at an update edge. A forwarder
read takes an edge with no frame write and no load. A configuration update takes the slot of one
pass. Arrivals, closes and the end of a partner's drain happen at any edge. A break makes its
partner drain, except a granted phy whose frame has not been forwarded, which is idle at once.

Besides the ownership properties and the deadlock property of the message model, the pipeline
model checks that no pass grants from a stale state: at its write edge, a pass must find its
rows still valid and holding the same OPEN, and both phys of each grant still idle. It also
checks that every OPEN gets exactly one response, that every stored OPEN is pending, unanswered
and still has a destination, that no source's ``rx_ready`` opens before its frame has been
forwarded, that no claim takes an OPEN that ranks above its claimant, and that a free slot
exists for every load. The cover ``new OPEN of a reserved phy ranks above its claimant`` must be
hit. It holds when the arrival register holds that OPEN, before the edge that stores it.

Four constants bring back faults for you to see.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - constant
     - what the model then reports
   * - ``LATE_WRITE``
     - a pass written at the next pass's read edge, as in the first plan, grants a slot that is
       no longer valid (DR-6)
   * - ``PENDING_WITH_RESPONSE``
     - no error now. Pending bits cleared with the response word used to let the next pass claim
       the same phy again (P4), but a claim takes only a phy whose OPEN is in the window, and
       the claim's own write removes it from there
   * - ``QUEUED_VICTIM``
     - a claim that may take a phy whose OPEN is still queued takes an OPEN that ranks above
       its claimant
   * - ``KEPT_RESERVATION``
     - with the reservation kept at a new OPEN, phy 2 claims phy 0, phy 0's new OPEN ranks
       above phy 2's, and the two can never be answered once the writes stop

With ``SLOT_COUNT`` set to 2, fewer slots than phys, the model reports an OPEN that waits for a
full window.

Findings
--------

Each of these was found by a model, as an error trace, before the rule in the model was changed
to the fix shown. Each is a testbench case, and each fix must be carried by the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - case
     - scenario, messages in order
     - fix
   * - M1
     - Phy 0 sends an OPEN to port 0, where it is the only phy, and a reject for no destination
       is queued. Link 0 goes down and up before the reject leaves. The reject reaches a link
       layer that has no OPEN.
     - Responses for a phy whose link is down are dropped, and a link reset must outlast the
       responses queued for the phy. This is a rule for the function block.
   * - M2
     - Phy 0 opens port 1, phy 1 opens port 0. The pass grants 0 to 2. Link 0 goes down before
       the frame has left ``tx`` of phy 2. The break sends a close to phy 2, which never saw
       the frame. With the frame in two parts and a close only after the whole frame, a second
       trace remains. Phy 2 opens port 0 and is granted phy 0. The first part reaches the link
       layer of phy 0, and link 2 goes down before the last part is forwarded. No close is
       sent, and phy 0 is idle while its link layer holds the first part of a frame.
     - The partner gets the close when a part of its frame has left ``tx``. The parts not yet
       out are dropped, so the close follows the last part that the link layer saw. When no
       part has left ``tx``, the frame is dropped and no close is sent.
   * - M3
     - Phy 1 opens port 0, and the pass grants 1 to 0. Link 0 goes down while the accept for
       phy 1 waits on the response bus. The close on ``tx`` of phy 1 arrives before the accept.
     - ``tx`` of a phy holds while an accept for it waits on the response bus. The same holds
       the target's first data dwords.
   * - M4
     - Phy 1 opens port 0. Link 1 goes down and up. The pass grants the old OPEN, and the
       accept reaches a reset link layer.
     - A configuration update also answers the pending OPEN of every phy whose link is down.
       The model answers it with a retry reject.
   * - M5
     - Phy 1 opens port 0 and phy 2 opens port 1. The pass grants 1 to 0 and the accept reaches
       phy 1. Link 0 goes down, so phy 1 gets a close and is idle at once. The next pass grants
       2 to 1 while the link layer of phy 1 still holds the old connection.
     - After a break the partner drains: its ``rx_ready`` stays high and its dwords are dropped
       up to its own close. It becomes idle only then, and after the break close has left its
       ``tx``.
   * - M6
     - Phy 1 opens port 1 and gets phy 2. Phy 2 sends its close, which reaches phy 1. Link 2
       goes down, and the break sends phy 1 a second close.
     - The break close is sent only when the direction toward the partner has not ended.
   * - P1
     - Phy 1 sends an OPEN for port 0 at the edge at which an update takes link 0 down. The
       arrival check sees the old configuration and stores the OPEN after the recheck ran, so it
       waits for a phy that has gone.
     - No frame is taken at an update edge.
   * - P2
     - Phy 2 opens port 0 and is granted phy 0. Link 0 goes down at the edge at which the
       forwarder sends the frame. The forwarder opens ``rx_ready`` of phy 2, which is no longer
       connected.
     - A break cancels the forward of its connection.
   * - P3
     - The OPENs of phys 2 and 0 for port 1 fill both slots. A pass grants 2 to 1, and at its
       write edge phy 1's OPEN for port 0 goes to the queue. Link 0 goes down, and at the update
       edge the recheck rejects the queued OPEN while the loader moves it into the free slot.
     - The window loader waits at an update edge.
   * - P4
     - Link 0 goes down. Phys 1 and 2 each open port 1 (crossing OPENs in one wide port), and
       phy 1 ranks higher. The pass claims phy 2. The next pass reads in the cycle in which the retry is queued,
       still sees phy 2 pending, and claims it again: two retries for one OPEN.
     - A pass clears the pending bits of the OPENs that it answers at its own write edge. Only
       the response word is queued a cycle later.
   * - P5
     - Link 1 is down. Phy 0 opens port 1 and claims phy 2. Link 1 comes up, and the next pass
       grants 0 to 1. The reservation of phy 2 stays, and phy 2 never takes part again.
     - A grant releases every reservation that the granted OPEN holds.
   * - P6
     - Phy 2 opens port 0 while phy 0's OPEN for port 1 waits in the queue. The pass claims
       phy 0, and at the same edge the loader moves phy 0's OPEN into a slot. The pass write
       removes it from the queue, where it no longer is, and the slot keeps an answered OPEN.
     - The pass write removes a victim by its source phy, wherever it is.
   * - P7
     - Phy 0 holds a claim on phy 2. A higher-ranked OPEN of phy 1 then claims phy 0. The
       reservation of phy 2 is released only with the retry word, so the next pass still sees
       it.
     - A pass releases the reservations of every OPEN that it answers at its write edge.
   * - P8
     - Phy 1's OPEN claims phy 2, whose OPEN is at the head of the queue. At the pass write edge
       the loader moves that OPEN into a slot while the write removes it.
     - At that edge the removal wins and the load is cancelled.

What the writer had to decide
-----------------------------

The interface leaves these points open or does not cover them. The models and the reference model
decide them as follows.

- A claim whose victim is granted in the same pass is dropped, and the claimant waits. No other
  claimant takes its turn in that pass.
- A port whose rows differ only through a reservation counts as a port of mixed rates. Only its
  highest-ranked row with a usable phy is granted, even when another row's reserved phy is free.
- After a break, a link layer that has received a close and still holds its own direction ends
  only by sending its close, which the draining phy takes.

What the models leave out
-------------------------

The message model leaves out the queue and the window (every pending OPEN is ranked at once, so
it never meets an OPEN that is not yet ranked), the frame SRAM, the data path timing, map
changes, resets and the APB side. Rates change only on phy 2, and every direction carries at most
one data dword before its close. The frame has two parts rather than eight dwords, which is
enough to place a break between a part that has left ``tx`` and one that has not. Because map
changes are left out, the transmit register that a phy with a changed ``PORT`` must hold is not
checked.

The pipeline model leaves out link rates and rate changes, map changes, the response FIFO's depth
and ``open_ready``, resets, the data path, the forwarder's eight dwords and frame drops. The
ranker's steps are left out, because at both 8 and 16 ``RANK_SLOTS`` a loaded OPEN is ranked in
time for the next pass. The recheck walk takes one pass slot instead of 16 cycles, which is
enough to put a new OPEN of a claimed phy ahead of its claimant's grant. Every partner of a
forwarded frame drains, since the model has no ``tx``. The close at a break is checked in the
message model alone.

Neither model covers more than three phys or more than one wide port, and neither checks the
status path. The deadlock check shows that every state can drain, not that it must, so a round
of retries that repeats for as long as the updates go on is not ruled out.

Reference model
---------------

``model/allocator.py`` holds the arrival checks, the rank key, the allocation pass with its
per-port masking and its one claim, closes, link-down and the configuration recheck. A ``Switch``
object runs them over OPENs, passes and configuration updates. Its window has a slot for every
phy and loads every queued OPEN ahead of a pass. Set ``loads_held`` to keep new OPENs in the
queue, as a recheck walk does, and they then take no part and cannot be claimed. An ``Open``
given to ``allocation_pass`` directly can be marked ``ranked=False``, for an OPEN that is loaded
but not yet ranked, which likewise takes no part and cannot be claimed.
``model/gen_allocator_cases.py`` writes 200 cases for the allocation pass (36 directed and 164
random) to ``tests/cases/allocator_cases.txt``, with their format at the top of the file. Each
case gives the phy that the wrapped-diagonal array picks, the set of phys that the rules allow
and the pass's one claim, if any.

``model/rate_matcher.py`` is a cycle model of one phy's buffer in a matcher SRAM shared with its
pair: the packer, the ring of 120 dwords, the read buffer, the transmit register and the
``rx_ready`` flag with its skid and pacing. It moves real data bits, so the self-test also
checks that every dword leaves in order and unchanged.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - design review
     - model
   * - data dwords per 1000 cycles after a ``tx_ready`` pause, two-word read buffer
     - about 640 to 647
     - 638 to 640
   * - the same, three-word read buffer
     - at least 666
     - 666 to 667
   * - data latency, paced (edges from the ``rx`` beat to the last write)
     - at most 8
     - 6
   * - data latency without pacing, after 64 and 96 dwords
     - 9 and 11
     - 8 and 10
   * - skid that never overflows the ring, with and without pacing
     -
     - 3 and 4 dwords
   * - packer staging peak, paced
     -
     - 100 bits

The throughput figures cover both slot phases, every phase of the ``tx_ready`` pattern and pauses
of 200 to 211 cycles. The window starts 12 cycles after the pause, because the transmit register
still holds the idle that it took before the pause. A window that starts at the pause gives 665
with three words. The model's latencies are one cycle below the review's unpaced figures under
the specification's definition, which counts edges from the ``rx`` transfer.

Last run
--------

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - model
     - states
     - time
     - result
   * - message model
     - 774,318
     - 93 s
     - no error, cover hit 1,334 times
   * - message model with ``KEPT_RESERVATION``
     - 16,227
     - 1 s
     - deadlock (nothing left to fire)
   * - message model with ``CLOSE_AFTER_WHOLE_FRAME``
     - 3,001
     - 0 s
     - error trace (partial frame)
   * - pipeline model
     - 683,224
     - 60 s
     - no error, cover hit 12,752 times
   * - pipeline model with ``KEPT_RESERVATION``
     - 736,536
     - 111 s
     - drain to idle violated
   * - pipeline model with ``KEPT_RESERVATION`` and writes that never stop
     - 368,268
     - 41 s
     - no error
   * - pipeline model with ``LATE_WRITE``
     - 15,512
     - 1 s
     - error trace (slot no longer valid)
   * - pipeline model with ``PENDING_WITH_RESPONSE``
     - 723,808
     - 103 s
     - no error
   * - pipeline model with ``QUEUED_VICTIM``
     - 4,040
     - 0 s
     - error trace (claim above its claimant)
   * - pipeline model with ``SLOT_COUNT`` 2
     - 14,959
     - 1 s
     - error trace (full window)
   * - reference model self-test
     - 51 checks
     - 2 s
     - 51 passed

The two models passed in one run of ``make model`` with two threads, which took 2 min 55 s. The
other rows were each run with one thread and stopped at their first error. The run in which the
writes never stop shows why the writes must stop: with the old reservation rule the deadlock
check then passes, because a later write frees every waiting OPEN. Before these rules the models
reached 391,978 states in 37 s (message model) and 215,024 states in 12 s (pipeline model) on the
same machine. The stop rule doubled the message model. The pipeline model grew by the stop rule
and the third slot together.

These were run with rumur 2025.02.02 and GCC 12.4. Of the first 48 self-test checks, 16 fail on
the reference model as it was before these rules: the new cases, the cases whose setup now holds
or limits the loads (their queue no longer fills), the cycle of four (one claim a pass) and the
case file. The other three checks cover a crossing pair whose victim is held out of the window for
a pass, a victim that ranks above the would-be claimant, and rows given to the pass that are not
yet ranked. With a claimant in every port in place of the one claim a pass, 4 of the 51 checks
fail: the cycle of four, the one claim a pass, the claimant whose victim is granted and the case
file, which then holds two claims in one case.

The allocation pass unit test drives ``row_ranked`` from the RANKED field of the cases. It passed
all 200 cases at 16 rows and the 181 that fit at 8 rows, with both simulators. The case file then
holds 39 claims, 12 of them in the 67 cases with an OPEN that is loaded but not yet ranked, and
121 cases have an OPEN on its way to the window. Cases written by the model with a claimant in
every port hold 50 claims, and the pass test fails 13 of its checks on them in 8 cases: in 2 the
model claims where the highest-ranked claimant's only victim is granted and the design claims
nothing, and 7 hold more than one claim.
