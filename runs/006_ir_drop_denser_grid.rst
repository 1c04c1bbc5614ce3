Run 6: a denser grid for static IR drop (trial, not adopted)
============================================================

The second attempt at static IR drop, on a flow variant (``FLOW_VARIANT=ir2``) of the frozen RTL.
The M6 and M7 straps stay 0.544 um wide and move from an 8.64 um to a 7.2 um pitch, which takes
18.5% of the M6 tracks and 18.6% of the M7 tracks, and the M5 straps widen from 0.12 to 0.216 um.
The bumps and their 16 um pads are as in run 4. The layout routed clean (0 markers) with setup
WNS +33.6 ps at SS and hold +8.9 ps at FF. ``signoff run --only power,ir`` on it gave:

::

    fail drop/VDD: 7.1547 % (at most 3), 50.1 mV at u_matcher_pair[5].u_sram.u_macro (196.204, 96.864)
    fail drop/VSS: 8.2626 % (at most 3), 57.8 mV at u_matcher_pair[2].u_sram.u_macro (24.97, 61.92)

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4 (``base``)
     - run 6 (trial)
   * - M6, M7 strap share
     - 7.7%, 7.9%
     - 15.7%, 15.5%
     - 18.5%, 18.6%
   * - static drop, VDD
     - 18.59%
     - 8.05%
     - 7.15%
   * - static drop, VSS
     - 22.36%
     - 9.81%
     - 8.26%

Another 19% of strap metal bought about a tenth of the drop, and the worst points did not move: the
outer matcher SRAMs beside the die edges, 21 um from the nearest VDD bump column and 25 um from the
nearest VSS one. The drop there is set by the distance to the bumps more than by the straps, so
the remaining gap to 3% calls for bumps closer to those SRAMs, which the chip's bump plan decides.
The trial was not adopted into ``base``, because it leaves the grid near its 20% limit for a small
gain and run 5's sign-off stands on the run 4 grid. The item stays open in signoff/pending.
