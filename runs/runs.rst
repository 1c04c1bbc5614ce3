Runs
====

Each run that decided something has a record beside this table. WNS and TNS are setup figures at
SS in the functional mode, hold is the worst hold slack, overflow is global routing's and DRC the
router's count. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 1
     - 16 slots
     - placement
     - +9.4
     - 0
     - +12.0
     - -
     - -
     - 16,979
   * - 2
     - 8 slots
     - placement
     - +62.3
     - 0
     - +10.0
     - -
     - -
     - 14,940

Area is standard cells, taps and macros as placed. Hold is before the clock tree, with ideal
clocks.
