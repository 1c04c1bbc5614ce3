Run 1: trial synthesis at 16 window slots
=========================================

The first synthesis of the full RTL, with ``RANK_SLOTS`` at 16, at the SS corner with LVT and
RVT cells, every register kept, and the functional constraints. It decided the window size.

.. list-table:: Cells by unit (synthesized netlist)
   :header-rows: 1

   * - unit
     - cells
     - registers
     - plan
   * - ``u_matcher_pair`` (8 pairs, 16 rate matchers, 8 macros)
     - 38,136
     - 6,840
     - 17,000
   * - ``u_allocator``
     - 27,620
     - 4,468
     - 18,000
   * - ``u_crossbar``
     - 7,601
     - 1,216
     - 9,000
   * - ``u_open_queue``
     - 7,254
     - 1,893
     - 3,500
   * - ``u_apb``
     - 1,580
     - 560
     - 1,500
   * - top and reset synchronizers
     - 1,508
     - 4
     -
   * - total
     - 83,699
     - 14,981
     - 50,000

Synthesis reported an area of 14,983 um2, of which 3,803 um2 are the nine macros, and estimated
the 1111 ps clock missed by 54 ps. The placed netlist of the same RTL met the clock at SS with a
setup WNS of +9.4 ps, TNS 0 and hold WNS +12.0 ps before the clock tree, on a die of 231.5 by
165.5 um at 50.0% utilization.

Cause
-----

Two units are far over their plan. Each rate matcher holds about 430 registers (128 bits of write
staging, the 192-bit read buffer, the 35-bit transmit register and its pointers), and its shifters
into and out of those registers give about 2,170 cells against the planned 1,050. The allocator at
16 slots spends about 5,400 cells on its 16 comparators, 8,500 on the pass and most of the rest on
the slots' registers.

Decision
--------

``RANK_SLOTS`` is set to 8, the legal value nearest to the planned 50,000 cells. The allocator's
own synthesis gave 17,052 cells at 8 slots against 30,820 at 16, so the block falls to about
70,000 cells (an estimate until the next run). The pass stays 2 cycles long at 8 slots, and with
at most 16 pending OPENs the other eight wait in the per-port queues.
