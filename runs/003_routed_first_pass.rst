Run 3: clock tree, routing and the first partial sign-off
=========================================================

The RTL of run 2 with the partner drain, taken through the clock tree, global and detailed routing,
the scripted ECO stage, fill and the GDS (``make finish``, 8 threads, about 3.5 minutes from the
floorplan). Setup is at SS, hold at FF, on extracted wires from r3d on. The trial layouts ran as
flow variants r3a to r4, and the last one rebuilt ``base``.

.. list-table::
   :header-rows: 1

   * - layout
     - stage reached
     - setup WNS (ps)
     - TNS
     - hold (ps)
     - overflow
     - DRC
     - cause and fix
   * - r3a
     - clock tree
     - +10.6
     - 0
     - +8.7
     - -
     - -
     - The SRAM clock pins sat behind ICGx1 gates driving 25.6 fF (387 ps slew at SS) and were
       clocked 116 ps late, which cost 10,471 hold buffers. The gates were upsized to ICGx4 and
       hung one level above the nearest leaf.
   * - r3b
     - clock tree
     - +27.9
     - 0
     - +10.0
     - -
     - -
     - 4,556 hold buffers.
   * - r3c
     - global route stopped
     - -
     - -
     - -
     - -
     - -
     - 2,201 macro pins had no access point, because the macro origins were off the 48 nm M4
       track grid. The core margin became 2.16 um and the macros step by 2.16 um.
   * - r3d
     - finish
     - +45.3
     - 0
     - +9.6
     - 0
     - 2
     - End-of-line markers on M2 where the rails ended at the keep-out's corners. The rows now stop
       one site short of the keep-out.
   * - base1
     - finish
     - +47.0
     - 0
     - +9.3
     - 0
     - 0
     - Partial sign-off found shift-mode hold on ``scan_en`` 5.7 ps short at 5 endpoints, and 17
       clock pins at 77 ps slew where the frame SRAM shared a leaf buffer. ``scan_en`` now gets
       the shift mode's early input delay in the flow, and the frame SRAM its own buffer.
   * - r4
     - finish and ECO
     - +37.5
     - 0
     - +12.2
     - 0
     - 0
     - A raised ECO hold margin of 12 ps flagged 68 endpoints; the ECO added 1,651 buffers and
       rerouted 4,348 nets clean. It proved the ECO stage; the margin went back to 0.
   * - base
     - finish
     - +37.6
     - 0
     - +9.4
     - 0
     - 0
     - The ECO check found nothing to fix.

Sign-off on ``base`` with ``--only slack,clocks,electrical,routing,power,ir`` passed slack in both
modes at SS, TT and FF (func SS setup +45.7 ps, FF hold +9.4 ps), the clocks (port skew 20 ps
against 55.5 ps), electrical, routing (0 markers) and power (91.5 mW), and failed static IR drop:

::

    fail drop/VDD: 18.594 % (at most 3), 130 mV at u_matcher_pair[6].u_sram.u_macro (196.204, 62.304)
    fail drop/VSS: 22.36 % (at most 3), 157 mV at u_matcher_pair[2].u_sram.u_macro (24.97, 61.92)

The M6 and M7 straps were 0.288 um wide at a 10.8 um pitch (7.9% of their tracks), and each bump
fed only the one M7 strap nearest to it. Run 4 follows from that. The equivalence check in CI still
proves the placed netlist, not the final one, which differs by upsized clock gates, a clock buffer
and hold buffers.
