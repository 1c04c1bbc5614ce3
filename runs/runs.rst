Runs
====

Each run that decided something has a record beside this table. WNS and TNS are setup figures at
SS in the functional mode, hold is the worst hold slack, both from sign-off where the run reached it
and from the flow's own final report otherwise, overflow is global routing's and DRC the
router's count. Overflow counts the gcell edges short of tracks, not those over the quarter of each
layer that global routing holds back. The level is ``base`` (``allier_ecm``) or ``compact``
(``allier_ecm_compact``), and ``ECO 1`` marks a layout of functional ECO 1 on that level. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 1
     - base
     - 16 slots
     - placement
     - +9.4
     - 0
     - +12.0
     - -
     - -
     - 16,979
   * - 2
     - base
     - 8 slots
     - placement
     - +62.3
     - 0
     - +10.0
     - -
     - -
     - 14,940

   * - 3
     - base
     - 8 slots, drain
     - finish (route, GDS)
     - +37.6
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 15,446
   * - 4
     - base
     - as run 3
     - finish (route, GDS)
     - +30.0
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 15,458

   * - 5
     - base
     - as run 3
     - full sign-off of run 4
     - +36.2
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 15,458

   * - 6 (trial)
     - base
     - as run 3
     - finish, power and IR only
     - +33.6
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 15,494

   * - 7
     - base
     - review fixes and M3
     - sign-off of 22 layout and timing checks
     - +32.2
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 15,521
   * - 8 (trials)
     - base
     - as run 7
     - finish, power, IR, DRC and slack only
     - +39.5, +29.5
     - 0
     - +3.8, +4.9 (FF)
     - 0
     - 0
     - 15,555, 15,477
   * - 9
     - base
     - as run 7
     - full sign-off, recorded
     - +33.6
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 15,565
   * - 10
     - base
     - M2 fix
     - full sign-off, recorded; failed exceptions
     - +44.6
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 15,567
   * - 11
     - base
     - M2 fix
     - full sign-off, recorded
     - +34.2
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 15,543
   * - 12
     - base
     - M2 fix, release 1.0
     - release run, fresh clone, and hand-off views
     - +34.2
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 15,543
   * - 13
     - base
     - M2 fix, release 1.0
     - equivalence of the two surviving forwarder mutants, no layout; undecided
     - -
     - -
     - -
     - -
     - -
     - -

   * - 14 (``c0``)
     - compact
     - M2 fix, release 1.0
     - floorplan, stopped at 20.4% of the M7 tracks
     - -
     - -
     - -
     - -
     - -
     - -
   * - 14 (``c1``)
     - compact
     - M2 fix, release 1.0
     - finish, power and IR only
     - +24.6
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 15,628
   * - 14 (``c2``)
     - compact
     - M2 fix, release 1.0
     - finish, power and IR only
     - +35.2
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 15,660

   * - 15
     - compact
     - M2 fix, release 1.0
     - full sign-off of ``c2``, recorded
     - +47.5
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 15,660

   * - 16
     - compact
     - M2 fix, release 1.1
     - release run, fresh clone, and hand-off views
     - +47.5
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 15,660
   * - 17
     - base, ECO 1
     - ECO 1, attempts a1 to a7
     - ECO layouts routed; timing before repair
     - -893 to -403
     - -
     - +8.1 (FF)
     - 0
     - 0 (a6: 288)
     - -

   * - 18
     - base, ECO 1
     - ECO 1, walk's check registered
     - full sign-off, failed (rtl, gatesim, slack)
     - -248.8
     - -17,150
     - +9.8 (FF)
     - 0
     - 0
     - 15,668
   * - 19
     - compact, ECO 1
     - ECO 1, proved patch
     - full sign-off, failed (slack only)
     - -37.2
     - -505
     - +7.7 (FF)
     - 0
     - 0
     - 15,863
   * - 19
     - base, ECO 1
     - ECO 1, proved patch
     - routed and targets passed; flow's figures (sign-off not run)
     - -76.8
     - -1,428
     - +8.4 (FF)
     - 0
     - 0
     - 15,718
   * - 20
     - base, ECO 1
     - ECO 1, joined patch
     - full sign-off, passed
     - +33.2
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 15,600
   * - 20
     - compact, ECO 1
     - ECO 1, joined patch
     - full sign-off, passed
     - +28.7
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 15,733
   * - 21
     - base, ECO 1
     - as run 20
     - release run from a fresh clone, passed
     - +33.2
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 15,600
   * - 21
     - compact, ECO 1
     - as run 20
     - release run from a fresh clone, passed
     - +28.7
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 15,733
   * - 22
     - base
     - release 1.3
     - full sign-off, passed
     - +51.6
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 16,357
   * - 22
     - compact
     - release 1.3
     - full sign-off, passed
     - +39.4
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 16,559
   * - 23
     - base
     - release 1.3, port-change hold
     - full sign-off, passed
     - +38.2
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 16,405
   * - 23
     - compact
     - release 1.3, port-change hold
     - full sign-off, passed
     - +53.0
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 16,521
   * - 24
     - base
     - release 1.3, configuration across a core reset
     - full sign-off, passed
     - +51.1
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 16,387
   * - 24
     - compact
     - release 1.3, configuration across a core reset
     - full sign-off, passed
     - +44.7
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 16,530


Area is standard cells, taps and macros as placed (runs 3 to 12 and 14 on: cells without fill,
decap and taps, plus the macros). Hold in runs 1 and 2 is before the clock tree, with ideal clocks; from run
3 on it is at FF on extracted wires.
