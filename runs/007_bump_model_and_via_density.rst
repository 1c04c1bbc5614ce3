Run 7: RTL of the second review, a centred bump pattern and denser M6 to M7 vias
================================================================================

The third attempt at static IR drop, on the RTL that carries the fixes of the second review
(commits 1371d9b and 80e8980: a retry for an OPEN whose source link is down, a link written down
carried into the next bank, and the transmit hold until a source's accept has moved). Synthesis
gave 70,709 cells, 13,312 of them registers.

Two faults in the bump model came out of the voltage and current maps of run 5. The bumps of
each net formed a grid that started half a pitch from the die's origin, so the last VDD column
stood 46 um from the east edge and the last VSS column 50 um from the west edge, and the worst
points were at those edges. Each bump also fed its straps at the bump's own height, between two
M6 straps, so its whole current ran up to 3.5 um along one 0.544 um M7 strap before the first
via took it down::

    M7,186.3000,79.1100,M7,186.3000,79.9110,7.957e-03
    M6,186.3000,82.6200,M7,186.3000,82.4710,6.304e-03

That strap alone dropped about 20 mV, which a 16 um pad never does, since it covers the M6
crossings of its net beneath it. ``scripts/power_sources.py`` now centres the pattern of both
nets on the die and feeds each pad at those crossings. The current map also showed 9 mA through
single M6 to M7 crossings, whose arrays had 14 cuts at a 340 nm column pitch, so the grid now
fills each crossing with cuts 78 nm apart (``flow/hooks/pdn.tcl``).

The bump changes were first judged with ``signoff run --only power,ir`` on the run 4 layout, then
the layout was rebuilt with the new RTL and vias and checked by a sign-off run of every layout and
timing check (``--only`` with 22 checks, 20 minutes for all but the constrained audit).

.. list-table::
   :header-rows: 1

   * - layout, bump model
     - drop VDD
     - drop VSS
   * - run 4, bumps of run 5
     - 8.05%
     - 9.81%
   * - run 4, centred pattern
     - 5.37%
     - 6.23%
   * - run 4, centred, fed at the M6 crossings
     - 4.10%
     - 4.18%
   * - run 7, with 78 nm V6 cuts
     - 3.99% (27.9 mV)
     - 3.93% (27.5 mV)

::

    fail drop/VDD: 3.9883 % (at most 3), 27.9 mV at u_matcher_pair[0].u_sram.u_macro (35.338, 96.864)
    fail drop/VSS: 3.9253 % (at most 3), 27.5 mV at clkbuf_leaf_14_u_matcher_pair_5__u_matcher_1___0230_ (216.486, 83.7)

The other 20 checks passed: size, placement, structure, grid, crossings, equiv, macros,
parasitics, electrical, slack, corners, lvs, rtl, power, routing, drc (no marker beyond the stock
blocks' rules, so the 78 nm cut pitch is clean), clocks and sdc, with setup +32.2 ps at SS and
hold +7.2 ps at FF. Bench, gatesim, coverage and mutants were not part of this run.

The worst points were now the inner matcher SRAMs for VDD, each midway between two VDD bump
columns, and the strip east of the SRAM blocks for VSS, which draws its current across the blocks
from the column 35 um west of the die edge. Both are sideways paths, which run 8 takes up.

This run's layout also showed that the die-size hook had re-derived the outline from the new
netlist (221.130 by 157.950 um) instead of keeping the frozen one. The flow now keeps
``FROZEN_DIE_SIZE``, and the floorplan check fails on any other outline; it was seen failing on
this run's placed DEF.
