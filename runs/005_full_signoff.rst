Run 5: the first full sign-off
==============================

``signoff run signoff/allier_ecm.toml -j 6`` on the routed design of run 4 (RTL at 8286fc1), in
both modes at SS, TT and FF, took 52 minutes. The verdict was SIGNOFF FAIL, with 25 checks passed
and four failed:

::

    FAIL  structure    4 of 6 items passed, 97 s
            fail constant_output: 16 constant outputs not listed under [[allow]] ...: apb_prdata[16] ...
            fail unread_input: 18 unread inputs not listed under [[allow]] ...: apb_paddr[0], apb_paddr[1], apb_pwdata[16] ...
    FAIL  crossings    2 of 4 items passed, 272 s
            fail unlisted/func: 11799 crossings with no [[crossing]] entry ...
    FAIL  ir           0 of 2 items passed, 1845 s
            fail drop/VDD: 8.0519 % (at most 3), 56.4 mV at u_matcher_pair[5].u_sram.u_macro (196.204, 96.864)
            fail drop/VSS: 9.8086 % (at most 3), 68.7 mV at u_matcher_pair[2].u_sram.u_macro (24.97, 61.92)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for allier_ecm: run once with --record, and commit it
    SIGNOFF FAIL allier_ecm (not signed off): 25 passed; failed: structure, crossings, ir, record

The checks that passed include lock, size, placement, grid, design, equiv, coverage, lvs, rtl,
bench, parasitics, electrical, slack (36 items), corners, macros, power, routing, gatesim (24
items), drc, mutants, exceptions, clocks, constrained, sdc and goals.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, SS / TT / FF
     - +36.2 / +204.2 / +290.0 ps
   * - hold slack, worst (FF)
     - +7.7 ps
   * - setup slack, ``shift``, SS
     - +1229 ps
   * - clock latency, skew, clock-pin slew at TT
     - 308 ps at SS, 38 ps, 32 ps
   * - power at TT (workload activity)
     - 91.4 mW, of which 62.1 mW is the macros' power (see the correction below)
   * - logic cells, placed cells
     - 70,806, 82,580
   * - die, core
     - 221.184 x 158.220 um, 216.864 x 153.900 um
   * - router violations, DRC violations beyond the stock markers
     - 0, 0
   * - mutants caught, all and control
     - 96.7%, 95.0%
   * - testbench figures
     - ``phy_dwords_per_kcycle`` 666, ``open_accept_cycles`` 9

Fixes after the run: the structure and crossing checks were answered in the sign-off
configuration (the APB bits that no register has, with their reason, and the crossings listed by
scheme: reset synchronizers in ``func``, the test bypass in ``shift``, the five handshake toggles
and the two held banks). A run with ``--only crossings,structure`` then passed both (7 of 7 and 10
of 10 items). Static IR drop stays open in signoff/pending with the figures above (run 4 gives the
cause). ``runs/signoff.csv`` is to be written by the next full run with ``--record``; that item is
open in signoff/pending too.

The project's own checks (``make targets``) passed on the same layout: 0.00% SLVT cells of 82,580,
no GDS shape above M7 on 38 layers, the floorplan check (32 items), the scan shift simulation of
all eight chains (13,280 flip-flops) on the routed netlist, and the four-state reset check (46
items).

Correction
----------

This record first called the 62.1 mW the macros' stated power. That was wrong: sign-off's
``macro_power_mw`` is all the power of the nine macros, and their stated power is only 29 mW of it
(3 mW for each matcher SRAM and 5 mW for the frame SRAM, as ``power.macro_mw`` of the limits
states). The rest comes from the macros' Liberty tables at the workload's activity. Run 5's report
is not kept, so its split is not known. Run 10 gives the split on a later layout of the same
design: 91.8 mW in all, with the macros at 62.1 mW (29.0 mW stated and 33.1 mW from their Liberty
tables), flip-flops 12.3 mW, other logic 12.2 mW and the clock tree and clock gates 5.2 mW.
