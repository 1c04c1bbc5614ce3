Run 15: full sign-off of the compact derivative, recorded
=========================================================

This run signed off the compact layout ``c2`` of run 14, built from commit 78231a2. ``make signoff
FLOW_VARIANT=compact THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt no stage, since its log begins with
the sign-off command. ``signoff run signoff/allier_ecm_compact.toml -j 8 --record`` then ran for 57
minutes, and ``make targets`` ran on the same layout. The verdict lines were these.

::

    PASS  slack        36 of 36 items passed, 1198 s
    PASS  power        4 of 4 items passed, 1573 s
    PASS  gatesim      24 of 24 items passed, 1690 s
    PASS  ir           2 of 2 items passed, 1757 s
    PASS  drc          3 of 3 items passed, 1775 s
    PASS  mutants      2 of 2 items passed, 1919 s
            note: survivor 12 (all): rtl/ecm_queue_forwarder.sv:96: ... break_mask[13] stuck at 0 ...
            note: survivor 92 (control): rtl/ecm_queue_forwarder.sv:99: 'break_mask[target_q]' stuck at 0 ...
    PASS  clocks       16 of 16 items passed, 3431 s
    PASS  constrained  19 of 19 items passed, 3431 s
    PASS  exceptions   3 of 3 items passed, 3431 s
    PASS  sdc          21 of 21 items passed, 3432 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS allier_ecm_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the derivative's outline: ``die_area_um2`` 27272 (at most 28000). The record
added 15 rows under ``allier_ecm_compact`` to runs/signoff.csv, and the 15 rows of
``allier_ecm`` are unchanged. ``make targets`` passed its six checks:

::

    targets: vt-share    PASS SLVT on 0.00% of 84408 cells, limit 25%
    targets: gds-layers  PASS no shape above M7 on 38 layers
    targets: floorplan   PASS 36 items passed, 0 failed, 0 not checked, utilization 64.2% in 3_place.def
    targets: floorplan-final PASS 35 items passed, 0 failed, 1 not checked, utilization 67.4% in 6_final.def
    targets: scan-check  PASS 8 of 8 chains, 13328 flip-flops, in 6_final.v
    targets: reset-check PASS 46 control-output checks passed, 0 failed

The item not checked on the final DEF is the keep-out's routing blockages, which the final DEF
does not hold; the wiring inside the keep-out is checked in their place.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (run 11)
     - compact (run 15)
   * - die area
     - 34,995.7 um2 (221.184 x 158.220 um)
     - 27,272.0 um2 (195.372 x 139.590 um), 77.9%
   * - utilization placed, of the core beside the keep-out
     - 49.8%
     - 64.2%
   * - setup WNS and TNS at SS, ``func``
     - +34.2 ps, 0
     - +47.5 ps, 0
   * - setup WNS at SS, ``shift``
     - +1248.8 ps
     - +1302.1 ps
   * - hold WNS at FF, worst of both modes
     - +9.4 ps
     - +7.7 ps
   * - global-route overflow (edges short of tracks)
     - 0
     - 0
   * - router DRC markers, DRC deck violations beyond the stock markers
     - 0, 0
     - 0, 0
   * - static drop VDD, VSS
     - 2.47% (17.3 mV), 1.81% (12.7 mV)
     - 1.88% (13.1 mV), 2.34% (16.4 mV)
   * - M6 and M7 tracks taken by the straps
     - 19.1%, 18.6%
     - 19.7%, 18.3%
   * - power on the workload at TT
     - 91.7 mW
     - 91.9 mW
   * - wire length
     - 601,991 um
     - 586,630 um
   * - cells placed and routed
     - 83,279
     - 84,408

.. list-table:: Worst five setup paths at SS, ``func``
   :header-rows: 1
   :widths: 16 34 10 40

   * - run
     - path
     - slack
     - slowest stages
   * - 11
     - ``tx_ready[0]`` to ``u_matcher_pair[0].u_matcher[0].read_steps[6]``
     - +34.2 ps
     - XNOR2x2 66, FAx1 48, FAx1 46 ps, of 15
   * - 11
     - ``tx_ready[5]`` to ``u_matcher_pair[2].u_matcher[1].credit_q``
     - +35.3 ps
     - FAx1 45, OA211x2 44, AO32x1 43 ps, of 16
   * - 11
     - ``tx_ready[10]`` to ``u_matcher_pair[5].u_matcher[0].fill[5]``
     - +37.0 ps
     - FAx1 57, OR3x2 51, FAx1 47 ps, of 16
   * - 11
     - ``tx_ready[10]`` to ``u_matcher_pair[5].u_matcher[0].credit_q``
     - +37.8 ps
     - FAx1 57, OR3x2 51, FAx1 47 ps, of 17
   * - 11
     - ``tx_ready[8]`` to ``u_matcher_pair[4].u_matcher[0].credit_q``
     - +38.6 ps
     - FAx1 94, FAx1 63, FAx1 61 ps, of 12
   * - 15
     - ``tx_ready[9]`` to ``u_matcher_pair[4].u_matcher[1].credit_q``
     - +47.5 ps
     - XNOR2x2 66, OA21x2 50, INVx1 48 ps, of 15
   * - 15
     - ``tx_ready[11]`` to ``u_matcher_pair[5].u_matcher[1].read_steps[6]``
     - +48.5 ps
     - XNOR2x2 65, XNOR2x2 53, FAx1 43 ps, of 16
   * - 15
     - ``tx_ready[15]`` to ``u_matcher_pair[7].u_matcher[1].credit_q``
     - +49.7 ps
     - FAx1 51, XNOR2x2 49, FAx1 46 ps, of 16
   * - 15
     - ``tx_ready[14]`` to ``u_matcher_pair[7].u_matcher[0].read_steps[6]``
     - +50.2 ps
     - XNOR2x2 83, OA21x2 60, XNOR2x2 57 ps, of 13
   * - 15
     - ``tx_ready[10]`` to ``u_matcher_pair[5].u_matcher[0].read_steps[6]``
     - +51.3 ps
     - FAx1 86, XOR2x2 53, FAx1 51 ps, of 12

The worst paths are the same kind in both layouts, from a link layer's ``tx_ready`` through the
port budget into the fill and read-step adders of its rate matcher, and they all lie on the east
side in run 15. Setup gained 13 ps, although the outer-column rate matchers now sit up to 36 um
from their link pins instead of 19 um. The paths were not compared stage by stage, so the gain is
not explained here. Hold at FF lost 1.7 ps and is led by scan links inside the crossbar's output registers
(``u_crossbar.out_flit_q[1][6]`` to ``[1][33]``, SI, +7.7 ps). The ECO stage repairs hold below
8 ps by the flow's own extraction. That read +8.7 ps at this endpoint and +8.1 ps at its worst one
(``u_apb.framing_errors_q[15]``, SI), so the stage found nothing to repair. The +7.7 ps of sign-off
keeps the 6 ps that the chip's flat timing needs.

The drop moved from VDD to VSS. Each block now has a column of each net beside it, and the VSS
bump rows stand farther from the north SRAMs than the VDD rows (run 14). Power is that of the same
workload on the same netlist, 0.2 mW above release 1.0.

Not checked
-----------

The macros have typical views only, so the paths through them, the power and the IR drop are
estimates, as in release 1.0. The two forwarder mutants survive as in release 1.0. The chip's
bump plan is assumed to be the centred 50 um pattern; an offset of about a quarter pitch was not
analysed.
