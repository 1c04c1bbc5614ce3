Run 20: functional ECO 1 joined behind the released logic, both levels
======================================================================

Run 20 rebuilt functional ECO 1 on both released layouts with a patch that joins the new terms
behind the released nets instead of rebuilding the logic in front of the changed registers. The
base ECO level was signed off in full with ``signoff run signoff/allier_ecm_eco1.toml -j 8
--record`` (59 minutes): **SIGNOFF PASS allier_ecm_eco1**, 29 checks passed and 5 not applicable.
The compact ECO level was then signed off in full the same way (``signoff run
signoff/allier_ecm_compact_eco1.toml -j 8 --record``, 56 minutes): **SIGNOFF PASS
allier_ecm_compact_eco1**, 29 checks passed and 5 not applicable. ``make eco1-targets`` passed on
both layouts, and both levels' hand-off views were written and read back.

The run started on a new machine with an empty build folder. ``make finish`` and ``make finish
FLOW_VARIANT=compact`` (8 threads, about 6 minutes each) rebuilt both released levels from commit
4e517fa, and their final DEFs came out byte for byte as released: ``b5ff7695...`` (release 1.0)
and ``587da915...`` (release 1.1). A clean clone of 4e517fa ran ``.ci/run`` with an empty home
folder in 28.4 minutes and passed.

What changed since run 19
-------------------------

* e82dcdb: the patched RTL keeps each released function that the change extends on a net of its
  own, named ``*_released`` and kept by synthesis: the walk's reject and its 2-bit answer code in
  the allocator, the checker's result and the recheck's failure in the OPEN queue. The checker gives
  its loopback bit on a port of its own. The patch script's new join step replaces the routed twin
  of each such net, for all its loads at once, by the gate that joins the new term to it
  (``--join-at``), and the solver proves every point behind the join.
* ad9a760: the joined nets are kept too (``walk_reject``, ``walk_code``, ``check_result``,
  ``recheck_fails``), and the join step scores every form with its gate count and proves the best
  eight in turn. The first join had taken the first form that gave the value: a copy of the
  synthesized NOR, an inverter and an OR where one OR does the same.
* 11b49c1: a join may leave a point that is still open worse on some patterns, since the search
  meets that point later; the solver still proves every point behind the join that is not open.
* 7061adc: the timing repair counts the patch's new flip-flops as the ECO's cells, so that it may
  buffer their scan links, which run to the shortest chain (up to 160 um; six pins had missed the
  320 ps slew limit).
* 42e1c70 (tools only), a03a5c2: the ECO's hold repair pads only the ends that miss its 6 ps
  margin. On the compact level it had mended one new flip-flop's scan input (-3.6 ps at FF) with 12
  buffers and then padded ends that met the margin, up to 1,259 buffers and 3,424 rerouted nets.
* 32cfb4f, 9b59ab8: frozen exceptions of both ECO configurations from the new patch (``make
  eco1-frozen``), and the pending list without the rows that the new layouts meet.

The kept nets change no function. The netlist synthesized from the patched RTL with the kept nets
was proved equal at all 13,647 points (registers, macro inputs and new register inputs) to the one
synthesized from the patch of run 19, with the patch script's own comparison (0 points changed),
and ``make eco1-bench`` (sign-off's lock, design and bench checks) passed on it.

The patch
---------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - patch (``build/eco1/LEVEL/patch.rpt`` and ``patch.log``)
     - base
     - compact
   * - changed points of 13,638 compared (64 shown by the solver's counterexamples)
     - 198
     - 198
   * - joins at kept nets
     - 4 of 6
     - 4 of 6
   * - points met by the joins
     - 178
     - 178
   * - released nets replaced in all, replacements refused
     - 24, 0
     - 24, 0
   * - new gates, new flip-flops (run 19)
     - 384, 9 (1,181, 9)
     - 387, 9 (1,152, 9)
   * - released gates removed, inputs moved (run 19)
     - 24, 49 (357, 335)
     - 24, 49 (291, 302)
   * - final proof: points and new register inputs proved equal
     - 13,647 of 13,647
     - 13,647 of 13,647
   * - run time, one thread
     - 12 minutes
     - 12 minutes

The joins, in the order of the script (both levels alike)::

    join at u_allocator.walk_code_released[0]: net _09139_ replaced (same with walk_code[0], 2 new gates)
    join at u_allocator.walk_code_released[1]: net _09142_ replaced (same with walk_code[1], 1 new gates)
    join at u_allocator.walk_reject_released: net _07629_ replaced (or with walk_reject_loopback, 5 new gates), 104 points met
    join at u_open_queue.check_result_released[0]: net _01930_ replaced (and with the loopback bit's inverse, 85 new gates), 74 points met
    join at u_open_queue.check_result_released[1]: no routed twin left
    join at u_open_queue.recheck_fails_released: no routed twin left

The walk's reject gains one OR gate behind its released net, and every register that it reaches
follows from it. The 85 gates of the fourth join are the checker's loopback bit itself (the
source's select and 16 port compares), which the released netlist does not have; the join takes
the inverse of the released result's bit 0, which the released accept check reads, so a loopback
forces that check to fail for the arrival and the recheck alike. The recheck's failure net then has
no routed twin left, because the join before it changed its function, and its points were already
met. The remaining 20 points (answer codes, the decision and reject registers' bit 2, the response
FIFO's words) were patched by the search point by point.

Three forms were laid out before this one, each judged by the flow's final report:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - form
     - setup at SS (flow)
     - worst path
   * - the first join (e82dcdb), compact level
     - -44.6 ps
     - ``recheck_q``, through six AND gates that the point-by-point search had stacked
   * - the kept joined nets (ad9a760), base level
     - -84.9 ps
     - the same chain: the recheck join was refused for one open point's patterns
   * - 11b49c1 and 7061adc, base level
     - +25.6 ps
     - released logic; the walk's reject through one OR gate
   * - the same, compact level
     - -1.8 ps
     - ``drop_src_q[3]``, released walk logic and the one OR gate
   * - a03a5c2, compact level (this run's layout)
     - -2.3 ps
     - the same ends; 1 hold buffer in place of 1,259

The layouts
-----------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - layout (the layout scripts' records and logs)
     - base
     - compact
   * - cells placed on spans cleared of fill, fill and decap cells removed
     - 393, 479
     - 396, 490
   * - nets routed again by the ECO
     - 907
     - 911
   * - setup at SS before repair (extracted)
     - -325.7 ps
     - -210.6 ps
   * - repair: buffers inserted, cells resized (none of them released)
     - 179, 93
     - 389, 144
   * - hold repair
     - none: 8.1 ps at FF met the 6 ps margin
     - 1 buffer, at a new flip-flop's scan input (-5.0 ps at FF)
   * - nets routed again by the repair
     - 587
     - 929
   * - setup at SS, hold at FF, the flow's final report
     - +25.6 ps, +8.2 ps
     - -2.3 ps (4 ends), +8.2 ps

Sign-off
--------

Base level, ``build/signoff/allier_ecm_eco1/report.json``::

    PASS  lock, size, placement, grid, structure, design, crossings, macros, equiv, frozen, bench,
          lvs, coverage, electrical, parasitics, slack, corners, routing, rtl, gatesim, power, drc,
          ir, mutants, clocks, constrained, exceptions, sdc, goals
    PASS  frozen       6 of 6 items passed: ports, pins, pin_order, outline, placement: 0 changes;
                       0 frozen.except names that match no change (24 allowed)
    PASS  mutants      2 of 2 items passed; survivors 12 and 92, the two forwarder mutants of
                       release 1.0
    SIGNOFF PASS allier_ecm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off counts 572 cells added (the ECO's 393 and its repair's 179 buffers), 24 removed, none
resized or moved, and 1,795 nets routed again. Lines 100% and branches 99.7% of the patched RTL,
mutants 96.7% (control 95.0%). The record added 15 rows under ``allier_ecm_eco1`` to
runs/signoff.csv; the rows of both released levels are unchanged.

Compact level, ``build/signoff/allier_ecm_compact_eco1/report.json``::

    PASS  lock, size, placement, grid, structure, design, frozen, equiv, coverage, macros, lvs,
          bench, electrical, parasitics, slack, corners, rtl, power, routing, gatesim, drc, ir,
          mutants, clocks, constrained, exceptions, sdc, goals
    PASS  frozen       6 of 6 items passed: ports, pins, pin_order, outline, placement: 0 changes;
                       0 frozen.except names that match no change (24 allowed)
    PASS  equiv        13353 of 13353 registers' next states and 1433 of 1433 macro inputs proved
                       equal to the synthesised netlist
    SIGNOFF PASS allier_ecm_compact_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off counts 786 cells added (the ECO's 396 and its repair's 390 buffers), 24 removed, none
resized or moved, and 2,184 nets routed again. The flow's final report had put setup at -2.3 ps in
four ends; sign-off, with its own extraction, finds +28.7 ps. The record added 15 rows under
``allier_ecm_compact_eco1`` to runs/signoff.csv, in place of run 19's; the rows of both released
levels are unchanged.

Worst five setup paths at SS, ``func``, compact level: all run from the walk index through the
released walk logic, the join's one OR gate and the released reservation logic::

    +28.7 ps  walk_index_q[0] -> reserved_q[10]  29 stages, arrival 1307 ps  AO332x1 76, SDFHx1 72, AO32x1 58
    +29.0 ps  walk_index_q[0] -> reserved_q[5]   28 stages, arrival 1312 ps  AO332x1 78, SDFHx1 72, AO32x1 58
    +29.2 ps  walk_index_q[0] -> reserved_q[3]   28 stages, arrival 1299 ps  AO332x1 73, SDFHx1 72, AO32x1 58
    +32.6 ps  walk_index_q[0] -> reserved_q[7]   28 stages, arrival 1299 ps  SDFHx1 72, AO221x2 70, AO32x1 58
    +34.2 ps  walk_index_q[0] -> drop_src_q[3]   29 stages, arrival 1309 ps  SDFHx1 72, OA22x2 64, AO32x1 58

Against the released levels
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (sign-off)
     - release 1.0 (run 11)
     - base ECO (run 20)
     - release 1.1 (run 15)
     - compact ECO (run 20)
   * - setup WNS at SS, ``func``
     - +34.2 ps
     - +33.2 ps
     - +47.5 ps
     - +28.7 ps
   * - setup WNS at SS, ``shift``
     - +1248.8 ps
     - +1247.0 ps
     - +1302.1 ps
     - +1301.4 ps
   * - hold WNS at FF, worst of both modes
     - +9.4 ps
     - +9.4 ps
     - +7.7 ps
     - +7.7 ps
   * - static drop VDD, VSS
     - 2.47%, 1.81%
     - 2.47%, 1.81%
     - 1.88%, 2.34%
     - 1.88%, 2.34%
   * - power on the workload at TT
     - 91.7 mW
     - 91.7 mW
     - 91.9 mW
     - 91.9 mW
   * - router DRC markers, DRC deck violations beyond the stock markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - cell area without fill, decap and taps
     - 11,739 um2
     - 11,797 um2
     - 11,857 um2
     - 11,929 um2
   * - wire length
     - 601,991 um
     - 609,992 um
     - 586,630 um
     - 595,619 um
   * - cells placed and routed
     - 83,279
     - 83,827
     - 84,408
     - 85,170

Power and the drop stay within 0.1 mW and 0.01 points of the released levels: the ECO's cells
switch little in the workload, whose power is mostly the macros' (62.1 and 62.2 mW).

Worst five setup paths at SS, ``func``, base level
--------------------------------------------------

From ``scripts/worst_paths.py`` on sign-off's ``timing/func/SS/setup.rpt``: all five are the
released matchers' paths from ``tx_ready``, as in release 1.0 (+34.2 ps there); no path through
the ECO's cells is among sign-off's ten worst::

    +33.2 ps  tx_ready[0]  -> u_matcher_pair[0].u_matcher[0].read_steps[6]  15 stages  XNOR2x2 66, FAx1 48, FAx1 46
    +34.4 ps  tx_ready[5]  -> u_matcher_pair[2].u_matcher[1].credit_q       16 stages  FAx1 45, OA211x2 44, AO32x1 43
    +35.9 ps  tx_ready[10] -> u_matcher_pair[5].u_matcher[0].fill[5]        16 stages  FAx1 57, OR3x2 51, FAx1 47
    +36.6 ps  tx_ready[10] -> u_matcher_pair[5].u_matcher[0].credit_q       17 stages  FAx1 57, OR3x2 51, FAx1 47
    +37.4 ps  tx_ready[8]  -> u_matcher_pair[4].u_matcher[0].credit_q       12 stages  FAx1 94, FAx1 63, FAx1 61

The flow's worst ECO ends on the base level were ``reserved_q[12]``, ``[15]`` and ``[0]`` at +25.6,
+28.4 and +31.1 ps: released walk logic to the reject at about 1,050 ps, the join's OR gate
(41 ps) and the released reservation logic.

``make eco1-targets``
---------------------

Base level (``make eco1-targets``, on the signed-off layout)::

    targets: vt-share    PASS SLVT on 0.00% of 83827 cells, limit 25%
    targets: gds-layers  PASS no shape above M7 on 38 layers
    targets: floorplan   PASS 36 items passed, 0 failed, 0 not checked, utilization 49.8% in 3_place.def
    targets: floorplan-final PASS 35 items passed, 0 failed, 1 not checked, utilization 52.0% in 6_final.def
    targets: scan-check  PASS 8 of 8 chains, 13337 flip-flops, in 6_final.v
    targets: reset-check PASS 46 control-output checks passed, 0 failed
    targets: PASS 6 of 6 checks

Compact level (``make eco1-targets FLOW_VARIANT=compact``, on the signed-off layout)::

    targets: vt-share    PASS SLVT on 0.00% of 85170 cells, limit 25%
    targets: gds-layers  PASS no shape above M7 on 38 layers
    targets: floorplan   PASS 36 items passed, 0 failed, 0 not checked, utilization 64.2% in 3_place.def
    targets: floorplan-final PASS 35 items passed, 0 failed, 1 not checked, utilization 67.7% in 6_final.def
    targets: scan-check  PASS 8 of 8 chains, 13337 flip-flops, in 6_final.v
    targets: reset-check PASS 46 control-output checks passed, 0 failed
    targets: PASS 6 of 6 checks

On both levels the core chains hold 1,839 and 1,840 flip-flops after the nine new ones (1,838 and
1,839 before), so the chain balance that run 19's compact layout missed is met, and the compact
level's final utilization is 67.7% against the floorplan's 68.2% (68.3% in run 19). The item not
checked on the final DEF is the keep-out's routing blockages, which a final DEF does not keep; the
check looks at the wiring in the keep-out instead, which is free on M1 to M5.

Hand-off views
--------------

``make eco1-handoff`` and ``make eco1-handoff FLOW_VARIANT=compact`` wrote both levels' views
and read each back in a fresh session (``build/handoff_eco1`` and ``build/handoff_compact_eco1``,
``allier_ecm_readback.txt``): the final netlists (83,836 and 85,179 instances), the abstract with
1,348 signal pins in the pin order and the keep-out open on M1 to M5, the DEF and GDS free of
wires in the keep-out and of shapes above M7, both modes' constraints, and the SS, TT and FF
timing models, each written in a session of its own, whose arcs met the flat netlist with each
corner's SPEF within 0.8 ps. On both levels the FF models give the core clock's outputs
(``tx_data``, ``resp_valid``) 221 to 260 ps after the clock, against 418 to 503 ps in the SS
models, so no fast view carries slow delays. The base level's layout was built again by make before its views, because the timing
repair's scripts had changed since its sign-off (hold repair, which that level does not run); its
final DEF and netlist came out byte for byte as signed off (``3c5abc4a...``), and its GDS differs
only in the dates of its records.

Not run
-------

The release runs of both ECO levels from a fresh clone with an empty build folder, and the
``v1.2`` tag. The figures of this run come from layouts built in the working tree with the
committed scripts (the compact layout after a03a5c2, the base layout's DEF identical before and
after it); ``make`` rebuilds them from the committed files. No run measured the patched design's
behaviour beyond sign-off's bench, gate-level simulation and equivalence checks.
