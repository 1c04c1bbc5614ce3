Run 23: the port-change hold at the accept and at the end of a direction
========================================================================

Run 23 laid out both levels again from commit c8373d3, which repairs the hold of a phy's transmit
register at a break in three timings, and signed off each with the recorded full sign-off. Every
layout figure below comes from ``make finish THREADS=8`` on that commit.

Cause and repair
----------------

A source phy whose ``PORT`` update was applied in the cycle in which its accept left the response
bus showed a deletable idle on ``tx`` for one cycle and then withdrew it untaken. The allocator
decided the hold from ``accept_wait_q``, which clears only at that edge, while ``tx`` shows the
register from the next cycle on. The hold now counts an accept that leaves in the cycle of the
update as gone (commit 4634e75).

The same lag lies between the rate matcher's report of the end of a direction (``close_sent``),
which the allocator sees in the cycle after the last dword left ``tx``, and the break's hold. Three
timings gave a wrong count of reports, found by reading the RTL and by the testbench's new sweeps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - timing
     - effect before the repair
     - repair
   * - a break held in the cycle in which the phy's close (its own or the partner's) leaves ``tx``
     - a second report one cycle after the first
     - no release while a close is loaded (4634e75)
   * - a second update of a closing phy applied in the cycle of its report
     - the phy is held with nothing left to report and stays busy for ever
     - no hold in the cycle of a report (3259162)
   * - a second update held one cycle before the last held dword leaves
     - a second report one cycle after the first
     - a pending release covers every later hold (c8373d3)

The assertion ``a_close_sent_once`` in the allocator checks that no phy reports two ends within
two cycles.

Testbench
---------

Run ``close`` got three sweeps (commits c38f82c and 9b6c9ef): a ``PORT`` or link update of a
source with ``tx_ready`` and ``resp_ready`` low, swept around the move of its accept; a ``PORT``
update as a close leaves ``tx``, with the phy's next connection waiting; and a second ``PORT``
update of a phy after a break, swept around the cycle in which its last held dword (case b) or its
close (case a) leaves ``tx``. The cycle at which an update is applied is not visible at the ports,
so the sweeps infer it from the partner's break close or from the reject of a waiting OPEN, after
measuring that lag. Each sweep fails if the cycles next to the critical edge were not reached.

Run ``close`` with the final testbench on each RTL (Verilator, ``+test=close``):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - RTL
     - result
   * - 32cefad
     - fails: ``phy 3: tx dword 2:00000000 withdrawn before it was taken`` at cycle 99806
   * - 4634e75
     - fails: ``no grant for 64 cycles while OPEN 1498 from phy 5 could use idle phy 14`` at cycle
       127000, the closing phy held for ever (case a)
   * - 3259162
     - fails: ``a_close_sent_once`` at 155,245 ns, two reports when the second update is held one
       cycle before the held dword leaves (case b)
   * - c8373d3
     - passes; ``make bench`` passes 12 of 12, and ``make top-break``, the allocator and the data
       path unit tests pass

The sweep of an update as a close leaves ``tx`` does not fail at the ports on 32cefad: the next
connection of the phy was granted at least 19 cycles after its close left, and the spurious report
came one or two cycles after the break. With ``a_close_sent_once`` added to 32cefad's RTL, run
``close`` of commit c38f82c's testbench fails on it at 121,515 ns. Run ``close`` grew from 93,415 to 145,390 cycles.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - cells
     - registers
     - area with macros (um2)
   * - release 1.3 as laid out in run 22 (75e8d72)
     - 76,651
     - 14,003
     - 14,043.4
   * - c8373d3
     - 76,390
     - 14,003
     - 14,037.5

Layouts
-------

Both levels keep their outlines, pin orders, macro places, grids and bump plans.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (flow's final report and ``make targets``)
     - ``allier_ecm``
     - ``allier_ecm_compact``
   * - final DEF (md5)
     - ``5de62ee72878...``
     - ``ff1b0d31263e...``
   * - setup WNS at SS, hold WNS at FF
     - +40.1 ps, +12.3 ps
     - +47.2 ps, +11.9 ps
   * - cells placed and routed
     - 90,684
     - 92,096
   * - cell area without fill, decap and taps
     - 12,601.5 um2
     - 12,718.2 um2
   * - global routing
     - 30 edges over the held-back share, none short of tracks
     - 157 edges over the held-back share, none short of tracks
   * - detailed routing
     - no violation
     - no violation
   * - utilization of the frozen core at the floorplan, placed and routed
     - 50.4%, 52.3%, 54.7%
     - 65.1%, 67.5%, 71.1% (limit 71.6%)
   * - ``make targets``
     - 6 of 6 passed
     - 6 of 6 passed

Sign-off of the base level
--------------------------

In the working tree at commit c8373d3, with the layout above, ``signoff run signoff/allier_ecm.toml
-j 8 --record`` ran every check in 55 minutes (the timing audit of both modes ended at 3,278 s).
Its verdict lines, without the notes and the lines not applicable, were these::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 66 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  crossings    10 of 10 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  macros       11 of 11 items passed, 382 s
    PASS  lvs          7 of 7 items passed, 490 s
    PASS  coverage     3 of 3 items passed, 617 s
    PASS  electrical   13 of 13 items passed, 934 s
    PASS  parasitics   3 of 3 items passed, 938 s
    PASS  slack        36 of 36 items passed, 941 s
    PASS  corners      11 of 11 items passed, 942 s
    PASS  routing      6 of 6 items passed, 1229 s
    PASS  power        4 of 4 items passed, 1413 s
    PASS  bench        16 of 16 items passed, 1416 s
    PASS  rtl          6 of 6 items passed, 1503 s
    PASS  ir           2 of 2 items passed, 1669 s
    PASS  gatesim      24 of 24 items passed, 1732 s
    PASS  drc          3 of 3 items passed, 2006 s
    PASS  mutants      2 of 2 items passed, 2181 s
    PASS  exceptions   3 of 3 items passed, 3276 s
    PASS  clocks       16 of 16 items passed, 3276 s
    PASS  constrained  19 of 19 items passed, 3277 s
    PASS  sdc          21 of 21 items passed, 3278 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS allier_ecm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its 15 recorded figures to runs/signoff.csv. The figures that it reported:

- setup slack at SS 38.2 ps in ``func`` (TT +208.8, FF +289.5) and 1,289.5 ps in ``shift``; hold
  slack +33.9 ps at SS, +21.1 at TT and +10.8 at FF in both modes;
- 76,381 cells synthesized as sign-off counts them, 90,684 placed, 642,124 um of wire;
- power on the workload at TT 92.6 mW: 62.1 mW in the macros, 12.8 in flip-flops, 5.2 in the clock
  tree, 1.2 of leakage;
- static IR drop 2.45% on VDD (17.1 mV, at a matcher SRAM) and 1.86% on VSS, fed at 84 and 70
  bump points;
- DRC on 74 of the die's 368 windows: no marker outside the rules that stock blocks break too
  (51,069 markers in 12 of them); the GDS holds every wire, via, pin and cell of the database; LVS
  passed;
- lines 99.6% (958 of 962) and branches 98.1% (362 of 369) covered; 29 of 30 mutants caught (one
  more proved equal) and 19 of 20 control mutants, with the forwarder's lines 96 and 99 surviving as
  before.

Sign-off of the compact level
-----------------------------

``signoff run signoff/allier_ecm_compact.toml -j 8 --record`` started seven minutes after the base
level's, beside it, on the compact layout in the same working tree, and ran in 55 minutes (the
timing audit ended at 3,316 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  crossings    10 of 10 items passed, 202 s
    PASS  macros       11 of 11 items passed, 267 s
    PASS  lvs          7 of 7 items passed, 507 s
    PASS  equiv        6 of 6 items passed, 634 s
    PASS  bench        16 of 16 items passed, 674 s
    PASS  coverage     3 of 3 items passed, 919 s
    PASS  rtl          6 of 6 items passed, 923 s
    PASS  electrical   13 of 13 items passed, 1018 s
    PASS  parasitics   3 of 3 items passed, 1024 s
    PASS  slack        36 of 36 items passed, 1030 s
    PASS  corners      11 of 11 items passed, 1030 s
    PASS  power        4 of 4 items passed, 1368 s
    PASS  routing      6 of 6 items passed, 1542 s
    PASS  ir           2 of 2 items passed, 1756 s
    PASS  drc          3 of 3 items passed, 1807 s
    PASS  gatesim      24 of 24 items passed, 1847 s
    PASS  mutants      2 of 2 items passed, 1976 s
    PASS  exceptions   3 of 3 items passed, 3314 s
    PASS  clocks       16 of 16 items passed, 3314 s
    PASS  constrained  19 of 19 items passed, 3314 s
    PASS  sdc          21 of 21 items passed, 3316 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS allier_ecm_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that it reported:

- setup slack at SS 53.0 ps in ``func`` (TT +217.3, FF +291.8) and 1,325.8 ps in ``shift``; hold
  slack +17.3 ps at SS, +18.0 at TT and +11.0 at FF in both modes;
- 92,096 cells placed, 643,547 um of wire;
- power on the workload at TT 92.8 mW: 62.2 mW in the macros, 12.8 in flip-flops, 5.2 in the clock
  tree, 1.2 of leakage;
- static IR drop 1.88% on VDD (13.1 mV) and 2.37% on VSS (16.6 mV, at a matcher SRAM), fed at 70
  and 54 bump points;
- DRC on 56 of the die's 280 windows: no marker outside the rules that stock blocks break too
  (42,774 markers in 13 of them); LVS passed;
- coverage and mutants as on the base level.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (sign-off)
     - base, run 22
     - base, run 23
     - compact, run 22
     - compact, run 23
   * - setup slack at SS, ``func``
     - +51.6 ps
     - +38.2 ps
     - +39.4 ps
     - +53.0 ps
   * - hold slack at FF
     - +8.1 ps
     - +10.8 ps
     - +8.9 ps
     - +11.0 ps
   * - cells placed
     - 89,756
     - 90,684
     - 92,513
     - 92,096
   * - wire
     - 661,202 um
     - 642,124 um
     - 678,327 um
     - 643,547 um
   * - IR drop, VDD and VSS
     - 2.46%, 1.85%
     - 2.45%, 1.86%
     - 1.93%, 2.35%
     - 1.88%, 2.37%
   * - power at TT
     - 92.5 mW
     - 92.6 mW
     - 93.2 mW
     - 92.8 mW

``make targets THREADS=4`` passed all six checks on both levels (the SLVT share, no shape above M7,
the floorplan check on the placed and the final DEF, 8 scan chains of 14,003 flip-flops, and the
reset check). As in run 22, the one item of the final floorplan check that is not checked is the
keep-out's routing blockages, which the final DEF does not keep.

Continuous integration
----------------------

On a clone of commit c8373d3, with an empty home folder and the system path alone, ``.ci/run``
passed in 25.7 minutes (``test: all steps passed``), while both sign-offs ran beside it. Its
sign-off check of the sources, testbench, coverage and mutants passed 4 checks, with lock not
applicable in a clone.

Not done
--------

No ECO was tried: both levels were laid out again from the RTL, since the flow took both from
synthesis to GDS in five minutes. No release run from a fresh clone was made, and no tag was set for release 1.3.
An earlier layout of commit 4634e75 (base level: setup +49.8 ps, hold +11.8 ps at FF) ran a full
sign-off without ``--record``; it passed every check except the record comparison, since its wire
length had moved 2.4% from run 22's recorded figure, and was superseded by the repairs above.
