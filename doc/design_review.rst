allier-ecm design review
========================

The first plan of allier-ecm was reviewed against the allier-ecm partition hand-off sheet by
reviewers who had no part in it and had only the sheet and the plan. Each looked for one class of
fault (ordinary operation, limits and mode changes, budgets), worked concrete cases through the
plan step by step and recomputed its budgets. Only faults shown with a failing case were reported.
Fifteen were found, three of them twice, so twelve are listed below. *allier-ecm specification*
carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With a two-word read buffer and a word that lands two edges after its read, ``tx_ready``
       high two cycles in three after a pause leaves ``tx_valid`` low about once in 50 cycles
       while the SRAM holds data. A cycle model gives 640 to 647 dwords per 1000 cycles against
       666.
     - blocker
     - a three-word read buffer
     - testbench run ``workload`` (``phy_dwords_per_kcycle`` 666 after a ``tx_ready`` pause), data
       path unit test (666 to 667 on both slot phases), reference model self-test
   * - DR-2
     - At 8 slots, the OPEN of phy 4 waits in the queue while a window OPEN of phy 6 takes phy 4.
       When the OPEN of phy 4 later wins phy 9, connection 4-9 overwrites the live 4-6. Separately,
       OPENs 0 to 1, 1 to 2, 2 to 3 and 3 to 0 all sit in the window, every destination is a
       pending source, and no pass grants.
     - blocker
     - a pending-source vector over queue and window, rows only for OPENs whose source is idle,
       and a claim by rank that answers the lower-ranked OPEN with a retry reject
     - testbench run ``crossing``, allocator unit test (victim in the window and in the queue, a cycle
       of four), Murphi message model (deadlock)
   * - DR-3
     - Phys 0 and 1 of a wide initiator port share a SAS address and send OPENs 4 cycles apart
       with wait time 0. Keys and addresses are equal, both slots get the same rank, and one row
       is empty or shared.
     - major
     - the source phy number as the last rank key
     - testbench run ``contention``, allocator unit test (equal keys and addresses)
   * - DR-4
     - Rows 0, 1 and 2 (in rank order) request wide port {14, 15}. With diagonals (i + j) mod 16
       and priority on diagonal 0, the array grants (1, 15) and (2, 14), and the top-ranked row gets
       nothing.
     - major
     - in each port only the ``k`` highest-ranked rows request, where ``k`` is the number of
       usable phys of the port
     - allocator pass test (200 model cases at every priority diagonal, wide ports of 2 and 4),
       testbench runs ``contention`` and ``wide``
   * - DR-5
     - The plan gave beat 0 to internal fields, so the destination received 2 dwords of internal
       fields and no valid CRC in place of the 28-byte frame and its CRC.
     - major
     - the frame is stored and forwarded intact, and the source phy and destination port arrive
       as sideband (``open_src_phy``, ``open_dst_port``)
     - forwarded-frame comparison in every testbench run that grants an OPEN, OPEN queue unit test
   * - DR-6
     - Pass N grants OPEN A (for wide port {4, 5}) phy 4 and writes the phy table 3 cycles after
       its rank. Pass N+1 reads the table 2 cycles after that rank, still sees A pending and grants
       it phy 5.
     - major
     - a pass reads and writes the phy table and the slot valid bits within its 2 cycles, and
       rows are gated by live valid and source-idle bits
     - Murphi pipeline model, the allocator's assertions that no phy has two partners, testbench run
       ``wide`` (back-to-back passes)
   * - DR-7
     - From a random start the response FIFO count is 5, its gate enable (push or pop) stays 0
       through reset, and ``resp_valid`` is 1 with a random word afterwards.
     - blocker
     - the synchronized reset is ORed into the enable of every clock gate
     - testbench runs in four-state simulation (``make bench-sim``); planned: sign-off gate-level
       simulation from random starts
   * - DR-8
     - ``func`` held ``scan_en`` at 0 and ``shift`` held it at 1. Sign-off rejects a held scan enable in
       both modes, and the scan-enable tree was timed in neither.
     - blocker
     - ``shift`` holds only ``test_mode`` and gives ``scan_en`` an input delay
     - sign-off's early check of both modes' constraints (``make early``); planned: sign-off timing in
       the ``shift`` mode
   * - DR-9
     - OPEN 3 to narrow port {5} waits while phy 5 is connected. The link of phy 5 then goes
       down, the OPEN is never rejected and phy 3 stays masked. A lowered rate, a map change and an
       ``apb`` reset alone do the same.
     - major
     - every configuration update reruns the arrival checks on the window and the queue and
       rejects the OPENs that fail
     - testbench run ``rejects`` (link down, lowered rate, map change and an ``apb`` reset under
       pending OPENs), allocator and OPEN queue unit tests
   * - DR-10
     - A ranker with 120 pairs of 80-bit compares is about 36,000 cells, the allocator about
       50,000 and the block about 81,000, against the planned 50,000.
     - blocker
     - the rank key is fixed at arrival, each slot is compared once at load, and a precedence
       matrix keeps the order, with 15 comparators (allocator about 18,000 cells)
     - cells by unit at the first synthesis (run 1: the allocator took 27,620 cells at 16 slots,
       so ``RANK_SLOTS`` is 8); planned: sign-off size check
   * - DR-11
     - Four matcher SRAMs stacked are 134.4 um against a core about 134 um high at 48% (die near
       187 by 134 um), and the gaps push utilization down to 42%.
     - major
     - a block of two columns of two on each side, the outer column facing the die edge and the
       inner one the core, with the M6 crossing counted against the 20% of the grid
     - floorplan check in ``make test`` (macro places, orientation, utilization), placement of run 2
   * - DR-12
     - With ``rx_ready`` as a fill flag alone, a link layer sends back to back at 34 bits a cycle
       while a write slot drains at most 32. The data latency reaches 9 cycles after 64 dwords and
       11 after 96, against 8.
     - major
     - ``rx_ready`` allows at most two transfers in any three cycles
     - data path unit test (6 cycles with back-to-back offered traffic), the crossbar's pacing
       assertion, the testbench's pacing check

Second review
-------------

A second reading of the plan against the sheet, with no runs, gave five more cases. Each held for
the plan as first written. Each has a directed phase in the testbench run ``review``, which was
run on the design as it stood before any fix.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - Phys 3 and 9 stream and an OPEN from phy 5 to phy 9 waits. Phy 3's link goes down, both
       buffers are emptied and phy 9 is made idle at once, so the next pass grants 5 to 9 while
       phy 9's link layer still sends old data and its close, which then end up in the new
       connection.
     - major
     - the partner of a broken phy stays busy. Its receive direction takes and drops its dwords
       up to its own close, or until its link goes down, and only then is it idle
     - testbench run ``review`` (three timings of the partner's close), run ``close``, allocator
       unit test
   * - DR-14
     - Phy 3's OPEN waits for the busy phy 9 and phy 3's link goes down. The checks after an
       update look only at the destination, so the OPEN stays and is granted once 9 is idle. The
       connection can never end, and a link that comes back gets a connection it never asked for.
     - major
     - every arrival and every update answers an OPEN whose source link is down with a retry
       reject. A link written down is carried down in the next bank even when it was written up
       again before that bank left
     - testbench run ``review`` (update, back-to-back down and up writes, arrival from a down
       source), APB and OPEN queue unit tests
   * - DR-15
     - An OPEN from the narrow port's own phy 3 to port 3 passes the arrival checks, makes phy 3
       a pending source and can then never be granted or claimed. A later OPEN for port 3 hangs
       behind it.
     - major
     - the source never counts as a phy of its destination port, so the OPEN is answered with no
       destination at arrival and after every update
     - testbench run ``review``, OPEN queue unit test
   * - DR-16
     - In wide port {14, 15}, phy 14 runs at 12G and phy 15 at 24G. The top-ranked OPEN needs 24G
       and the second one can use either. With both rows requesting, the wrapped diagonal can
       give phy 15 to the second OPEN, and the first waits while phy 14 stays free.
     - major
     - a port whose taking-part OPENs cannot all use the same phys grants only its
       highest-ranked OPEN that has a usable phy in that pass
     - testbench run ``review`` (every priority diagonal), allocator array test
   * - DR-17
     - After a ``core`` reset alone, the core's copy of the configuration has every link down
       until the APB side sends it again, about a microsecond later. An OPEN offered in the
       first cycles after the reset is answered with no destination.
     - major
     - ``open_ready`` stays low after a ``core`` reset until the configuration has been received
       and applied
     - testbench runs ``review`` and ``reset_core`` (an OPEN on the first cycle after the reset)

Review of the compact derivative
--------------------------------

The plan of the compact derivative was read against the hand-off sheet and the records of release
1.0 by a reader who had no part in it. Three faults were found, each with a failing case, and the
plan was fixed before the layout work. *allier-ecm specification*, section Compact derivative,
carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - On the 197.96 um wide die of the plan, the 50 um bump pattern puts VDD columns near x =
       11.5, 61.5, 111.5 and 161.5 um and VSS columns near 36.5, 86.5, 136.5 and 186.5 um. With
       release 1.0's macro places, the west block has a VSS column over it and VDD 22 to 28 um
       away, and the east block the reverse. Release 1.0 read 2.47% where a block drew from
       columns about 25 um away, so at the higher power density both rails come near 3.1%
       (estimate).
     - major
     - each block is centred midway between a VDD and a VSS column, found by the floorplan script
       from the die and the bump pitch (x = 47.7 and 147.7 um on the 195.372 um die)
     - sign-off's IR check on the first two compact layouts (run 14: VSS 2.97%, then 2.34% with
       the blocks lowered), and the full sign-off of run 15
   * - C-2
     - The release 1.0 strap formulas on the compact core give 20 M6 and 28 M7 pairs, 19.6% and
       19.4% of their tracks, so one more pair breaks 20%. A 4.32 um M6 pitch over the blocks
       leaves 548 crossing tracks for about 580 signals.
     - major
     - M6 and M7 keep their pitches and width, and M6 stays at 5.76 um over the blocks, never
       closer than 5.04 um. The formulas gave 29 M7 pairs (20.4%) on the derived core, so dense
       M7 now spans only each block and the reach to its two bump columns (26 pairs, 18.3%)
     - the grid step's check, which stopped the first floorplan at 20.4% (run 14), and the
       floorplan check's strap items (M6 19.7%, M7 18.3%, M6 pitch 5.76 um over the blocks),
       global routing with no edge short of tracks (run 14). The routed layout has 100 and 191
       nets across the west and east blocks on M6, against the estimate of 580
   * - C-3
     - The plan divided the placed area by 90% of the die and left out the 2.16 um core margin.
       The compact core less the keep-out is about 23,872 um2, so 14,925 um2 is 62.5% at the
       floorplan and about 65% with the SRAM hold buffers. At the base's placement density of
       0.60 global placement would stop, and a target utilization of 0.59 would fail the
       floorplan check, whose placed utilization may lie at most 3 points above the target.
     - minor
     - a target utilization of 0.62, from which the script derives the die, and a placement
       density of 0.65
     - the floorplan check on the placed DEF (62% target, 64.2% placed, run 14) and on the final
       DEF (run 15)

Review of functional ECO 1
--------------------------

The plan of functional ECO 1 (bad destination) was read against the hand-off sheet, the plan and
the released interface specification and specification by a reader who had no part in it. One
major and three minor faults were found, each with a failing case, and the plan was fixed before
the ECO was written. *allier-ecm specification*, section Functional ECO 1, carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - The start is each level's final database, in which filler and decap cells take the third
       of the core that the logic leaves (about 7,600 um2 on the compact level). The new cells
       find no free site, fillers removed to make room are start cells that the frozen placement
       check reports as removed, the final fill adds new instances, and the final database lacks
       the keep-out's routing blockages, so nothing keeps the incremental router off M1 to M5
       there.
     - major
     - the layout script removes only the filler and decap cells under each new cell's
       footprint, found by their masters, and fills the gaps again at the end; the frozen table
       lists them as one exception with that reason; the ECO's targets count functional cells
       only; the script checks the keep-out's routing blockages and recreates any that are
       missing before it routes
     - frozen placement in the recorded sign-off of each ECO level, and the floorplan check on
       the ECO's final DEF, keep-out wiring included (runs 18 and 20)
   * - E-2
     - Port 5 is phys 6 and 7, both connected; phy 2 is in port 1. B (source 9, port 5) ranks
       first and A (source 2, port 5) third. An update sets ``PORT`` of phy 2 to 5. Phy 2 is an
       idle, live pending source of port 5, so a starved B claims it: A gets a retry, not the
       bad destination that the plan predicted, and the planned run never meets the case.
     - minor
     - the claim wins and the moved OPEN is answered with a retry; a row of the interface's
       order table. In this design the window's walk ends before the next pass, so the case
       arises for a queued OPEN, whose recheck runs while passes go on
     - case (e) of the testbench run ``bad_destination``, and the reference model's test of the
       claim
   * - E-3
     - Applied at an update, the order starts with the pending-source check, which every
       pending OPEN meets, since its own OPEN is the pending one. The released Resets row gives a
       reject for no destination after an ``apb`` reset, where the arrival checks (and the
       design) give a retry, since every source link is then down.
     - minor
     - at an update the order starts at the link check; the pending-source check belongs to
       arrival alone; the Resets row gives a retry, in every release
     - the ``reset_apb`` run, which checks the code of every answer, and cases (c) to (e) of the
       run ``bad_destination``, which move a live source
   * - E-4
     - Selecting each slot's source ``PORT`` out of 16 and comparing it takes about 30 gates a
       slot, about 240 for eight slots, so with the queue's check, the FIFO bits and the encoding
       at least about 320 gates against the plan's 100 to 200.
     - minor
     - the size is estimated from the form chosen. The queue's checker takes the decoded
       source's bit of its in-port vector. The allocator first did the same in its walk; that
       form put the check behind the walk's source select and in-port compare, and the first
       layouts missed setup by about 400 ps at SS, so the walk now checks the next slot a cycle
       ahead and registers the result (one select and compare, not one a slot)
     - the ECO's cell counts in the records of runs 17 to 20 against the estimate

Review of release 1.3
---------------------

The plan of release 1.3 (the window of every pending OPEN, the claim and reservation rules, the
break and the status snapshot) was read against the hand-off sheet, with *allier-ecm
specification* and *allier-ecm interface* as they then stood, by a reader who had no part in it.
Eight faults were found, each with a failing case. One was fixed in the RTL and four in the
documents, two are limitations that the documents state, and one was rejected.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - Phy 5 of wide port {4, 5} is reserved for OPEN C, phy 4 is free, and a higher-ranked OPEN D
       of the port takes part. The plan's rule that the ``k`` highest-ranked rows request leaves
       ``k`` undefined, so a pass could give phy 4 to C while D waits, and in a narrow port grant
       nothing.
     - blocker
     - none in the RTL, which counts a port with a reserved phy as mixed, so only its
       highest-ranked taking-part row with a usable phy requests (D gets phy 4 and C phy 5 in a
       later pass; in a narrow port C gets its phy). The interface and the specification now say so
     - planned: the allocation pass test on the model's cases 26, 58, 82, 103 and 145, which hold
       a reserved phy and a higher-ranked OPEN of its port (the test does not build against the
       current pass)
   * - R-2
     - An update moves a reserved phy out of its claimant's port or below the claimant's rate. The
       reservation stays, and a higher-ranked OPEN of the phy's new port waits while the phy is
       idle.
     - major
     - every reservation ends when a configuration update is applied, and a claimant that still
       has no usable phy claims again by rank
     - testbench run ``crossing`` (an update moves a reserved phy into port 7, or drops it below
       its claimant's rate, while the retry of its OPEN waits in a full response FIFO, and a
       higher-ranked OPEN then takes the phy), allocator unit test (an update ends a reservation,
       both cases, and the claimant claims again)
   * - R-3
     - A phy whose ``PORT`` changes with its link up gets no close and does not drain, and its link
       layer is neither reset nor told of the break. Dwords of the old connection that it still
       offers on ``rx`` (held valid, sent later, or its late close) are taken into the phy's next
       connection.
     - major
     - none in the block. A drain until the link layer's close can last until the link goes down,
       because that link layer need not close. The interface and the integration notes give the
       rule for the chip: move a phy only while it is idle, or with ``LINK_UP`` 0 in the same
       update
     - not covered; a known limitation
   * - R-4
     - A pass starts only once the answers of the last one are in the response FIFO, two a cycle,
       so after a pass of 7 or 8 grants the next starts 6 cycles later rather than 2, and an
       uncontended OPEN that arrives then is accepted later than the latency table gives (at edge
       13 in the case worked).
     - minor
     - none. The behaviour is release 1.0's, a pass every 2 cycles holds while no answers wait,
       and the latency target is set without contention. The specification states the rule
     - not covered; a known limitation
   * - R-5
     - The interface gave releases 1.0 to 1.2 as equal apart from result code 4, while their
       window, claims, reservations, breaks and status snapshot behave otherwise.
     - major
     - the interface's introduction lists these as errata of releases 1.0 to 1.2 and names the
       repaired design release 1.3
     - testbench runs ``contention`` (an OPEN for a free phy behind eight waiting ones, fourteen
       OPENs for one phy), ``crossing`` (a claimed phy opens again), ``apb`` (``PHY_STATUS[8]``
       across a grant) and ``reset_core`` (the snapshot across a ``core`` reset alone), and the
       break test (``make top-break``)
   * - R-6
     - The plan does not say whether the walk after an update rewrites the port and serve masks of
       a slot that it keeps.
     - minor
     - the specification states that the walk loads both masks of every slot it visits, as the
       RTL does
     - testbench run ``bad_destination``, where phy 0's window OPEN is granted phy 12, which an
       update moved into its port
   * - R-7
     - Close and drain rest on the first frame dword that appeared on ``tx``, while a SAS link
       layer acts only on a whole address frame.
     - minor
     - none. The interface's rule, that a close follows the part of the frame that left (model
       finding M2), is kept, since the alternative changes the link layer's contract
     - the break test (``make top-break``, the source's link taken down across the grant and the
       forward with ``tx_ready`` high, low after one frame dword and low from before the grant)
   * - R-8
     - The rate matchers' cells in the specification's unit table do not add up: 16 x 2,088 and
       8 x 602 are 38,224, or 38,232 with the eight macros, against 38,352.
     - minor
     - the record of run 10 holds only the block's total of 70,906 cells, which with the nine
       macros equals the sum of the unit figures, 38,352 included. The split, which the record
       does not hold, is removed
     - no test; the sum of the unit table against the total in the record of run 10
