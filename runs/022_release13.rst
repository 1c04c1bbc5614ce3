Run 22: release 1.3, both levels from the repaired RTL
======================================================

Run 22 synthesized the RTL of release 1.3 (functional ECO 1 in the RTL, and the six repaired
defects of the allocator, the break and the status path), laid out both levels from it within their
frozen outlines, and signed off each with the recorded full sign-off. Every layout figure below
comes from ``make finish THREADS=8`` on commit 75e8d72; the layouts were built twice on two
machines, and the final DEFs were byte for byte equal both times.

Testbench against release 1.2's RTL
-----------------------------------

The repaired testbench was run on release 1.2's RTL with functional ECO 1 applied (commit 2f42bde,
before any repair), one run at a time with the plusargs of ``design.json``. Six runs fail and six
pass:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - run
     - failed checks
     - defect that it shows
   * - ``contention``
     - 7
     - only the eight OPENs of the window were ranked; grants did not follow rank
   * - ``crossing``
     - 41
     - claim reservation deadlock
   * - ``rejects,bad_destination``
     - 2
     - queued cases that reach the window only with 16 slots
   * - ``close``
     - 126
     - break while a frame is forwarded or before a frame dword left ``tx``; port change of a phy
       with its link up
   * - ``apb``
     - 4
     - ``CONNECTED`` with the previous partner
   * - ``review``
     - 15
     - break and claim cases of the review phases

On the RTL of release 1.3 all twelve runs of ``make bench`` pass, in about 11 s together.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - cells
     - registers
     - area with macros (um2)
   * - release 1.2's function (2f42bde), same script
     - 71,158
     - 13,337
     - 13,383.9
   * - first 16-slot window, eight claim columns
     - 83,913
     - 15,106
     - 15,024.6
   * - slot n for source phy n, key, port and rate read from the queue, ripple rank compare
     - 75,658
     - 13,970
     - 13,998.0
   * - the same with a tree rank compare
     - 76,165
     - 13,970
     - 14,001.0
   * - release 1.3 (75e8d72)
     - 76,651
     - 14,003
     - 14,043.4

The first 16-slot form copied each OPEN's key, port and rate into its slot; reading them from the
queue's per-source registers saved about 8,200 cells. The ripple rank compare's estimated slack
was -281 ps at synthesis and the tree's -154 ps, so the tree was kept. Of the release's cells the
allocator's own logic holds 13,322, its pass 5,451, its response FIFO 1,028, the crossbar 7,684 and
the OPEN queue 5,108.

Layouts
-------

Both levels keep their outlines, pin orders, macro places, grids and bump plans. The floorplan
check now holds a frozen outline to the current netlist's share of its core (base 50.5%, compact
65.1%, from ``FROZEN_UTILIZATION``) and stops the build if the floorplan is more than one point off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (flow's final report and ``make targets``)
     - ``allier_ecm``
     - ``allier_ecm_compact``
   * - final DEF (md5)
     - ``ed3b68747a4b...``
     - ``a744eed8bb7c...``
   * - setup WNS at SS, hold WNS at FF
     - +44.3 ps, +8.6 ps
     - +37.4 ps, +9.2 ps
   * - cells placed and routed
     - 89,756
     - 92,513
   * - cell area without fill, decap and taps
     - 12,554.2 um2
     - 12,756.1 um2
   * - global routing
     - 18 edges over the held-back share, none short of tracks
     - 759 edges over the held-back share, none short of tracks
   * - detailed routing
     - no violation
     - no violation
   * - utilization of the frozen core at the floorplan, placed and routed
     - 50.5%, 52.3%, 54.5%
     - 65.2%, 67.6%, 71.3% (limit 71.6%)
   * - ``make targets``
     - 6 of 6 passed
     - 6 of 6 passed

Sign-off of the base level
--------------------------

In the working tree at commit 75e8d72, with the layout above, ``signoff run signoff/allier_ecm.toml
-j 8 --record`` ran every check in 61 minutes (the slowest, the timing audit of both modes, ended
at 3,671 s). Its verdict lines, without the notes, were these::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  placement    4 of 4 items passed, 106 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  grid         7 of 7 items passed, 221 s
    PASS  equiv        6 of 6 items passed, 394 s
    PASS  crossings    10 of 10 items passed, 404 s
    PASS  lvs          7 of 7 items passed, 593 s
    PASS  bench        16 of 16 items passed, 976 s
    PASS  power        4 of 4 items passed, 1433 s
    PASS  macros       11 of 11 items passed, 1451 s
    PASS  electrical   13 of 13 items passed, 1454 s
    PASS  parasitics   3 of 3 items passed, 1458 s
    PASS  slack        36 of 36 items passed, 1463 s
    PASS  corners      11 of 11 items passed, 1463 s
    PASS  routing      6 of 6 items passed, 1468 s
    PASS  coverage     3 of 3 items passed, 1551 s
    PASS  ir           2 of 2 items passed, 1687 s
    PASS  rtl          6 of 6 items passed, 1734 s
    PASS  gatesim      24 of 24 items passed, 2337 s
    PASS  drc          3 of 3 items passed, 2360 s
    PASS  mutants      2 of 2 items passed, 2578 s
    PASS  exceptions   3 of 3 items passed, 3668 s
    PASS  clocks       16 of 16 items passed, 3670 s
    PASS  constrained  19 of 19 items passed, 3670 s
    PASS  sdc          21 of 21 items passed, 3671 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS allier_ecm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its 15 recorded figures to runs/signoff.csv. The figures that it reported:

- setup slack at SS 51.6 ps in ``func`` (TT +213.1, FF +289.3) and 1,288.1 ps in ``shift``; hold
  slack +28.7 ps at SS, +16.7 at TT and +8.1 at FF in both modes;
- 76,642 cells synthesized as sign-off counts them, 89,756 placed, 661,202 um of wire;
- power on the workload at TT 92.5 mW: 62.1 mW in the macros, 12.8 in flip-flops, 5.2 in the clock
  tree, 1.2 of leakage; activity from a run without cell delays, macros at their stated power;
- static IR drop 2.46% on VDD (17.3 mV, at a matcher SRAM) and 1.85% on VSS, fed at 84 and 70
  bump points;
- DRC on 74 of the die's 368 windows: no marker outside the 13 rules that stock blocks break too
  (53,458 markers there); the GDS holds every wire, via, pin and cell of the database; LVS passed;
- lines 99.6% (956 of 960) and branches 98.1% (361 of 368) covered; 29 of 30 mutants caught (one
  more proved equal) and 19 of 20 control mutants. The survivors are the forwarder's lines 96 and
  99, which release 1.0's record lists as undecided.

``make targets THREADS=8`` then passed all six checks: SLVT on 0.00% of 89,756 cells, no shape
above M7, the floorplan check on the placed (52.3%) and the final DEF (54.5%; one item not
checked), 8 scan chains of 14,003 flip-flops, and the reset check (62 checks).

Sign-off of the compact level
-----------------------------

Once the base level's sign-off had ended, ``signoff run signoff/allier_ecm_compact.toml -j 8
--record`` ran on the compact layout in the working tree at the same commit, in 65 minutes (the
timing audit ended at 3,899 s). Its verdict lines, without the notes, were these::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 53 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  crossings    10 of 10 items passed, 266 s
    PASS  lvs          7 of 7 items passed, 438 s
    PASS  coverage     3 of 3 items passed, 935 s
    PASS  macros       11 of 11 items passed, 1311 s
    PASS  routing      6 of 6 items passed, 1416 s
    PASS  bench        16 of 16 items passed, 1418 s
    PASS  electrical   13 of 13 items passed, 1447 s
    PASS  parasitics   3 of 3 items passed, 1455 s
    PASS  slack        36 of 36 items passed, 1463 s
    PASS  corners      11 of 11 items passed, 1463 s
    PASS  rtl          6 of 6 items passed, 1611 s
    PASS  drc          3 of 3 items passed, 2207 s
    PASS  gatesim      24 of 24 items passed, 2210 s
    PASS  power        4 of 4 items passed, 2418 s
    PASS  mutants      2 of 2 items passed, 2449 s
    PASS  ir           2 of 2 items passed, 2577 s
    PASS  exceptions   3 of 3 items passed, 3896 s
    PASS  clocks       16 of 16 items passed, 3897 s
    PASS  constrained  19 of 19 items passed, 3898 s
    PASS  sdc          21 of 21 items passed, 3899 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS allier_ecm_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that it reported:

- setup slack at SS 39.4 ps in ``func`` (TT +207.9, FF +289.5) and 1,211.2 ps in ``shift``; hold
  slack +22.2 ps at SS, +17.3 at TT and +8.9 at FF in both modes;
- 92,513 cells placed, 678,327 um of wire;
- power on the workload at TT 93.2 mW: 62.2 mW in the macros, 12.8 in flip-flops, 5.1 in the clock
  tree, 1.2 of leakage;
- static IR drop 1.93% on VDD (13.5 mV) and 2.35% on VSS (16.5 mV, at a matcher SRAM), fed at 70
  and 54 bump points;
- DRC on 56 of the die's 280 windows: no marker outside the 13 rules that stock blocks break too
  (42,152 markers there); the GDS holds every wire, via, pin and cell of the database; LVS passed;
- coverage and mutants as on the base level: 99.6% of lines, 98.1% of branches, 29 of 30 and 19 of
  20, with the same two forwarder survivors.

``make targets FLOW_VARIANT=compact THREADS=8`` passed all six checks: SLVT on 0.00% of 92,513
cells, no shape above M7, the floorplan check on the placed (67.6%) and the final DEF (71.3%), 8
scan chains of 14,003 flip-flops, and the reset check. On both levels the one item of the final
floorplan check that is not checked is the keep-out's routing blockages, which the final DEF does
not keep; the wiring inside the keep-out is checked in its place.

Continuous integration
----------------------

On a clone of commit 75e8d72, with an empty home folder and the system path alone, ``.ci/run``
passed in 37.3 minutes, while the two layouts were built and the base level's sign-off ran beside
it. Its sign-off check of the sources, testbench, coverage and mutants passed 4 checks, with lock
not applicable in a clone.

Not done
--------

No release run from a fresh clone was made, and no tag was set for release 1.3.

