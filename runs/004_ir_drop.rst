Run 4: wider M6 and M7 straps for static IR drop
================================================

Run 3 dropped 18.6% on VDD and 22.4% on VSS against the limit of 3%. Each 50 um bump of a net fed
the single M7 strap nearest to it, and that 0.288 um strap carried the bump's whole current up to
25 um each way before M6 could spread it.

Two changes went into one layout (variant ir1, then ``base``): the M6 and M7 straps are 0.544 um,
the widest that the technology LEF allows, at an 8.64 um pitch, and each bump is a 16 um pad that
feeds every strap of its net beneath it (21 feed points a net in place of 12). The straps take
15.7% of the M6 tracks and 15.5% of the M7 tracks over the core, under the limit of 20%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - M6, M7 strap share
     - 7.7%, 7.9%
     - 15.7%, 15.5%
   * - static drop, VDD
     - 18.59% (130 mV)
     - 8.05% (56.4 mV)
   * - static drop, VSS
     - 22.36% (157 mV)
     - 9.81% (68.7 mV)
   * - setup WNS at SS, hold WNS at FF
     - +37.6 ps, +9.4 ps
     - +30.0 ps, +7.3 ps
   * - router DRC markers, overflow
     - 0, 0
     - 0, 0

::

    fail drop/VDD: 8.0519 % (at most 3), 56.4 mV at u_matcher_pair[5].u_sram.u_macro (196.204, 96.864)
    fail drop/VSS: 9.8086 % (at most 3), 68.7 mV at u_matcher_pair[2].u_sram.u_macro (24.97, 61.92)

The worst points are the outer matcher SRAMs, 21 um from the nearest VDD bump column and 25 um
from the nearest VSS column, each with 3 mW at its pins, in a block whose cells draw 62 mW on
35,000 um2 (about 1.8 W/mm2 without the macros). The drop is still three times the limit. It stays
open in signoff/pending with these figures; the next attempts are a macro grid with wider M5
straps over the SRAMs and M6 straps joined to them on both sides, and rows of bumps placed by the
SRAM blocks, which the chip's bump plan has to allow.

The grid's track-share check in the floorplan stage was seen to stop the flow on a bad input: with
its limit set to 10% in a trial copy of the settings, it failed with ``M6 straps take 15.7% of the
tracks`` and ``M7 straps take 15.5% of the tracks``.
