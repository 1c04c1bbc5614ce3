Run 9: full sign-off of the base layout, recorded
=================================================

The full sign-off of the ``base`` layout of the run 7 RTL, on the frozen outline, with the grid of
the run 8 trial ``ir5`` and the bump points regenerated from its final DEF (``make
power-sources``). The command was ``signoff run signoff/allier_ecm.toml -j 8 --record``, which
took 45 minutes and wrote runs/signoff.csv. signoff/pending was emptied before the run, because
sign-off wants no row under which nothing fails. Its verdict lines:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 59 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  grid         7 of 7 items passed, 97 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  crossings    10 of 10 items passed, 247 s
    PASS  bench        16 of 16 items passed, 467 s
    PASS  lvs          7 of 7 items passed, 569 s
    PASS  coverage     3 of 3 items passed, 572 s
    PASS  parasitics   3 of 3 items passed, 582 s
    PASS  electrical   13 of 13 items passed, 582 s
    PASS  slack        36 of 36 items passed, 586 s
    PASS  corners      11 of 11 items passed, 586 s
    PASS  macros       11 of 11 items passed, 658 s
    PASS  equiv        6 of 6 items passed, 882 s
    PASS  rtl          6 of 6 items passed, 897 s
    PASS  power        4 of 4 items passed, 1190 s
    PASS  routing      6 of 6 items passed, 1338 s
    PASS  ir           2 of 2 items passed, 1562 s
    PASS  gatesim      24 of 24 items passed, 1619 s
    PASS  drc          3 of 3 items passed, 1942 s
    PASS  mutants      2 of 2 items passed, 2057 s
    PASS  exceptions   3 of 3 items passed, 2671 s
    PASS  constrained  19 of 19 items passed, 2671 s
    PASS  clocks       16 of 16 items passed, 2671 s
    PASS  sdc          21 of 21 items passed, 2673 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS allier_ecm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 9
   * - setup slack, ``func`` at SS
     - +36.2 ps
     - +33.6 ps
   * - hold slack, worst (FF)
     - +7.7 ps
     - +9.1 ps
   * - static drop VDD, VSS
     - 8.05%, 9.81%
     - 2.48% (17.3 mV), 1.81% (12.7 mV)
   * - power on the workload
     - 91.4 mW
     - 91.9 mW
   * - cells, synthesized and placed
     - 70,840, 82,580
     - 70,700, 83,539
   * - mutants caught, all and control
     - 96.7%, 95%
     - 96.7%, 95%
   * - RTL line coverage
     - passed
     - 99.8%

``make targets`` on the same layout passed its five checks: SLVT on 0.00% of 83,539 cells, no
shape above M7 on 38 layers, the floorplan check (33 items, 49.7% placed utilization), the scan
shift of 8 chains over 13,312 flip-flops and the four-state reset check (46 control outputs).

Not applicable: frozen (nothing is frozen), antenna (the kit has no antenna rules), rebuilt (no
committed view), levels (no hardened block), faults (none listed) and record (this run wrote the
figures). Power and IR drop rest on the macros' stated power, and paths through the macros on
their typical timing views, so those figures are estimates.
