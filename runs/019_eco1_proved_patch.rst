Run 19: functional ECO 1 with a proved patch, both levels
=========================================================

Run 19 rebuilt functional ECO 1 on both released layouts with a patch that a SAT solver proves,
and repaired their timing with the ECO's own cells only. The compact ECO level was signed off in
full with ``signoff run signoff/allier_ecm_compact_eco1.toml -j 8 --record`` (62 minutes): it now
passes equivalence against the synthesized patched netlist and the RTL, the frozen layout, the
testbench on the final netlist, power, IR drop and DRC, and fails only setup at SS, by 37.2 ps.
The base ECO level's layout of this run passed ``make eco1-targets``, but was deleted before its
sign-off by a faulty make rule (see below); it is being built again, and its sign-off is not part
of this record yet.

What changed since run 18
-------------------------

* 7ce33ff: the patch script proves what its simulation proposes (*allier-ecm specification*,
  section ECO flow). A SAT solver (CaDiCaL through python-sat) proves each released net before it
  stands in for a synthesized one, refuses a replacement unless every point behind it is proved,
  turns the counterexamples of points that the patterns saw unchanged into patterns, and proves
  every point of the finished patch. It also reads each bit of a macro's bus on a pin of its own:
  both netlists write those buses as concatenations, which the script had read as one net, so
  every macro output bit had counted as 0 in the simulation.
* 37d7fd8, 45f1b21: the timing repair first sizes and buffers the ECO's own cells with every
  released cell untouchable and every released net closed to it (those without a pin on an ECO
  cell), then repairs within footprints, and repairs hold only where an end misses the 6 ps
  margin. The layout script skips the patch's moves on its own dropped cells, and both scripts
  route again up to twice where violations are left and stop if any remain.
* 913a173, 3fb8f19 (tools only), 03ac395, 08e1eff: the repair takes the layout tool's price of
  area against period and a high effort from a hook in ``tools/``, for the ECO alone.
* f47385c, 304fcd8: each new flip-flop joins the shortest core chain, at the nearest flip-flop of
  that chain, and takes the clock branch and scan enable of its nearest flip-flop of the clock.
  ``make eco1-targets`` checks the placed DEF, which is the released one, against the released
  chain file. The compact level's layout of this run was built before these two commits.

The patch
---------

Both levels start from the same synthesized netlist of the patched RTL. The solver found 64 points
that the 8,192 random patterns showed unchanged but that the change does reach. With their
counterexamples as patterns, 198 of 13,638 compared points changed (13,520 points in run 18; the
118 more are macro bus bits): in the allocator the answers, ``reserved_q``, ``drop_src_q``, the
slot and reserve valid bits and the response FIFO's words, and in the OPEN queue the recheck,
release and live registers and the arrival reject. No register of the pass changes; the pass
registers that run 18's trial found different came from its unproved stand-ins.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - patch (``build/eco1/LEVEL/patch.rpt`` and ``patch.log``)
     - base
     - compact
   * - released nets replaced
     - 124
     - 120
   * - replacements that the solver refused
     - 164
     - 107
   * - points rebuilt from the synthesized gates
     - 47
     - 29
   * - new gates, new flip-flops
     - 1,181, 9
     - 1,152, 9
   * - released gates removed, inputs moved
     - 357, 335
     - 291, 302
   * - final proof: points and new register inputs proved equal
     - 13,647 of 13,647
     - 13,647 of 13,647
   * - run time, one thread
     - about 50 minutes
     - about 35 minutes

A proof that the solver leaves undecided after 20,000 conflicts is tried once more with 2,000,000;
one point on each level needed that, and none was left undecided.

The layouts
-----------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - layout (the layout script's record and logs)
     - base
     - compact
   * - cells placed on spans cleared of fill, fill and decap cells removed
     - 1,190, 1,324
     - 1,161, 1,332
   * - nets routed again by the ECO
     - 2,834
     - 2,697
   * - setup at SS before repair (extracted)
     - -420.7 ps
     - -495.0 ps
   * - repair: buffers inserted, cells resized (none of them released)
     - 1,019, 730
     - 1,355, 706
   * - nets routed again by the repair, extra routing rounds
     - 2,678, 2
     - 3,055, 2
   * - hold repair
     - none: 8.2 ps at FF met the 6 ps margin
     - none: 8.2 ps at FF met the 6 ps margin
   * - setup at SS, the flow's final report
     - -76.8 ps
     - -80.0 ps

The repair was tried three ways on the base level's database of this patch before these layouts:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - repair
     - setup at SS
     - routing
   * - the layout tool's default price of area (the make run with 03ac395, whose setting the
       repair did not read)
     - -301.8 ps, final
     - clean
   * - price 30 and high effort, any net may be buffered (trial)
     - -30.8 ps, the repair's estimate; 1,979 buffers
     - 23,315 violations, in the rows beside the densest ECO cells (76 of them in 6 x 6 um)
   * - the same with the released nets closed (trial, then the make run before f47385c)
     - -58.2 ps, final; about 1,370 buffers
     - clean after one extra round

The make run repeated the trial's final DEF byte for byte (``c011aeca...``). The chain commits
then changed the base layout to the one in the first table, whose figures are the flow's own.

Sign-off
--------

Compact level, ``build/signoff/allier_ecm_compact_eco1/report.json``:

::

    PASS  lock, rebuilt (N/A), placement, grid, size, structure, design, bench, equiv, frozen,
          coverage, crossings, macros, lvs, parasitics, electrical, corners, rtl, routing, gatesim,
          power, drc, ir, mutants, clocks, constrained, exceptions, sdc, goals
    FAIL  slack        35 of 36 items passed, 1200 s
            fail setup/func/SS: -0.037174 ns (at least 0), u_allocator.walk_index_q[0]$_DFF_P_/QN to
            u_allocator.reserved_q[1]$_DFF_P_/D; 28 of 28178 endpoints miss, by 0.5052 ns in all
    PASS  equiv        registers: 13353 of 13353 registers' next states proved equal to the
                       synthesised netlist; macros: 1433 of 1433 macro inputs
    PASS  rtl          13353 of 13353 registers' next states proved equal to the RTL
    PASS  frozen       ports, pins, pin_order, outline, placement: 0 changes; 0 frozen.except
                       names that match no change
    PASS  gatesim      24 of 24 items passed, among them test=rejects,bad_destination
    SIGNOFF FAIL allier_ecm_compact_eco1 (not signed off): 28 passed; failed: slack; not applicable:
          antenna, rebuilt, levels, faults, record

Sign-off counts 2,516 cells added (the ECO's 1,161 and its repair's buffers), 291 removed, none
resized or moved among the released cells, and 6,515 nets routed again. The record added 15 rows
under ``allier_ecm_compact_eco1`` to runs/signoff.csv; the rows of both released levels are
unchanged.

The base ECO level: ``make eco1-handoff`` passed ``RESULTS`` set to the ECO's results to its
sub-make, whose ECO rules then read the ECO layout as the released one. The patch stamp changed,
an empty patch was written over the base patch, the base ECO layout was deleted, and the released
flow started on the base results. It rewrote the released floorplan databases (byte for byte the
same, by the placement stamp's checksum) and deleted the released base flow's logs and reports
before it stopped; the released final DEF is still ``b5ff7695...``. a53a371 mends the rule. The
base patch and layout are being built again by ``make eco1-finish``.

Against the released levels
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (sign-off)
     - release 1.0 (run 11)
     - release 1.1 (run 15)
     - compact ECO (run 19)
   * - setup WNS at SS, ``func``
     - +34.2 ps
     - +47.5 ps
     - -37.2 ps (28 endpoints)
   * - setup WNS at SS, ``shift``
     - +1248.8 ps
     - +1302.1 ps
     - +1301.5 ps
   * - hold WNS at FF, worst of both modes
     - +9.4 ps
     - +7.7 ps
     - +7.7 ps
   * - static drop VDD, VSS
     - 2.47%, 1.81%
     - 1.88%, 2.34%
     - 1.88% (13.1 mV), 2.34% (16.4 mV)
   * - power on the workload at TT
     - 91.7 mW
     - 91.9 mW
     - 91.9 mW
   * - router DRC markers, DRC deck violations beyond the stock markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - cell area without fill, decap and taps
     - 11,739 um2
     - 11,857 um2
     - 12,060 um2
   * - wire length
     - 601,991 um
     - 586,630 um
     - 607,680 um
   * - cells placed and routed
     - 83,279
     - 84,408
     - 86,633

Power and the drop stay within 0.1 mW and 0.01 points of release 1.1: the ECO's cells switch
little in the workload, whose power is mostly the macros' (62.2 mW).

Worst five setup paths at SS, ``func``
--------------------------------------

Compact level (``scripts/worst_paths.py`` on sign-off's ``timing/func/SS/setup.rpt``):

::

    -37.2 ps  walk_index_q[0] -> reserved_q[1]   28 stages, arrival 1383 ps  SDFHx1 78, OR5x2 74, AO32x1 58
    -35.4 ps  walk_index_q[0] -> reserved_q[15]  25 stages, arrival 1371 ps  AO332x2 92, SDFHx1 78, AND2x2 63
    -32.7 ps  walk_index_q[0] -> reserved_q[8]   28 stages, arrival 1380 ps  SDFHx1 78, OR5x2 74, AO32x1 58
    -31.4 ps  walk_index_q[0] -> reserved_q[10]  27 stages, arrival 1380 ps  SDFHx1 78, OR5x2 74, AO32x1 58
    -30.9 ps  walk_index_q[0] -> reserved_q[5]   27 stages, arrival 1382 ps  SDFHx1 78, OR5x2 74, AO32x1 58

All five run through the allocator's released walk logic to about 860 ps and then through 10 of
the ECO's gates and 4 of its repair's buffers (about 520 ps) into ``reserved_q``, whose input the
patch rebuilt from the synthesized netlist from a released net onwards. The repair cannot shorten
that logic, only size and buffer it; a shorter patch for ``reserved_q`` is the way to close it.

``make eco1-targets``
---------------------

Base level, on the layout of this run that was deleted later (after f47385c and 304fcd8):

::

    targets: vt-share    PASS SLVT on 0.00% of 85131 cells, limit 25%
    targets: gds-layers  PASS no shape above M7 on 38 layers
    targets: floorplan   PASS 36 items passed, 0 failed, 0 not checked, utilization 49.8% in 3_place.def
    targets: floorplan-final PASS 35 items passed, 0 failed, 1 not checked, utilization 52.4% in 6_final.def
    targets: scan-check  PASS 8 of 8 chains, 13337 flip-flops, in 6_final.v
    targets: reset-check PASS 46 control-output checks passed, 0 failed
    targets: PASS 6 of 6 checks

The nine new flip-flops sit on the chains as 1,839 and 1,840 flip-flops, and take their clocks
from flip-flops at most 3.8 um away. Compact level, built before f47385c:

::

    targets: floorplan-final FAIL 33 items passed, 2 failed, 1 not checked, utilization 68.3% in 6_final.def
      check_floorplan: FAIL utilization: 68.3% of the core beside the keep-out (15863 of 23231 um2),
        target 62% less 1 points or more 10% after the tree and repair
      check_floorplan: FAIL chain balance: lengths [1838, 1838, 1839, 1838, 1848, 1838, 1839, 459]
    targets: FAIL 5 of 6 checks passed (vt-share, gds-layers, floorplan, scan-check, reset-check pass)

The chain balance is what f47385c mends. The utilization is 0.1 point over the floorplan's limit
of 68.2%, from the ECO's cells and the repair's 1,355 buffers.

Hand-off views
--------------

The compact ECO level's views were written and read back by ``make handoff
HANDOFF_RESULTS=build/handoff_src_compact_eco1 LEVEL=allier_ecm_compact_eco1
LEVEL_SUFFIX=_compact_eco1 FLOW_VARIANT=compact``, from a copy of the signed-off layout's final
files, because ``make eco1-handoff`` would now build that layout again under the chain commits.
Every view was read back in a fresh session (``build/handoff_compact_eco1/allier_ecm_readback.txt``):
86,642 instances in the final netlist, 1,348 pins on the abstract and the DEF in the pin order,
the keep-out free of wires on M1 to M5 in the DEF and the GDS, and the three timing models.

Not run
-------

The compact level's layout was not rebuilt with the chain commits, so its chains and its final
utilization stay as measured here. The base ECO level's sign-off, the release runs from a fresh
clone and the ``v1.2`` tag were not made. The figures of this run come from layouts built in the
working tree; ``make`` rebuilds them from the committed files, the compact ECO level with the
chain commits.
