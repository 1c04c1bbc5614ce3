Run 14: compact outline, first layouts and their IR drop
========================================================

The first layouts of the compact derivative were built with ``make finish FLOW_VARIANT=compact
THREADS=8``, each from the floorplan to GDS in about 4 minutes. Sign-off's power and IR checks
alone (``signoff run signoff/allier_ecm_compact.toml --only power,ir -j 8``) then ran on the two
that reached GDS, in 16 and 12 minutes, with the bump points written by ``make power-sources
FLOW_VARIANT=compact``. The netlist is release 1.0's. The outline comes from the floorplan script
at 62%: a die of 195.372 x 139.590 um (27,272.0 um2), a core of 191.052 x 135.270 um and 23,231.0
um2 beside the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 10 12 12 30

   * - layout
     - stage reached
     - setup SS (ps)
     - hold FF (ps)
     - drop VDD
     - drop VSS
     - cause and fix
   * - ``c0``
     - floorplan stopped
     - -
     - -
     - -
     - -
     - The release 1.0 M7 formula, dense from each die edge to the far side of its block, gave
       29 pairs on the wider strips: 20.4% of the M7 tracks. Dense M7 now spans only each block
       and a quarter bump pitch either side of its centre.
   * - ``c1``
     - finish
     - +24.6
     - +9.1
     - 1.91%
     - 2.97%
     - Blocks raised 19.44 um, clear of the frame SRAM's rows. The north SRAMs lay 23 to 27 um
       from the VSS bump rows at y = 82.3 and 132.3 um and read 18 to 21 mV of VSS drop.
   * - ``c2``
     - finish
     - +35.2
     - +8.1
     - 1.88%
     - 2.34%
     - Blocks raised 17.28 um, just clear of the frame SRAM's halo. Adopted.

Setup and hold are the flow's own figures after the ECO stage, not sign-off's. M6 takes 19.7% and M7 18.3% of
their tracks in ``c1`` and ``c2``. Neither global route left an edge short of tracks. Over the
adjusted capacity (a quarter of each layer held back for detailed routing), the final global route
of ``c1`` left 101 gcell edges and that of ``c2`` 158, against 16 in release 1.0. The first routes
left 124 and 197 such edges, 160 of the 197 on M6. The fullest gcell, about 20 um south of the east
block's south-west corner, took 108% to 111% of what detailed routing can fill, and the router left
no marker in either layout.

The IR check of ``c1`` located the drop by 20 um tile. The north SRAMs of both blocks read 18 to
21 mV of VSS drop and the south ones 7 to 14 mV, while VDD stayed at or under 13.3 mV everywhere.
Each block has a column of each net 3.1 um beyond its long edges. The drop therefore followed the
distance in y. The VSS bump rows stand at y = 32.3, 82.3 and 132.3 um, and the raise put the north
SRAMs (y = 88.6 to 122.2 um) midway between two of them. Lowering the blocks by the 2.16 um that the frame SRAM's rows had needed beyond its halo
took VSS from 2.97% (20.8 mV) to 2.34% (16.4 mV). The west block cannot stand lower without
crossing the frame SRAM's halo.

::

    c1  drop/VSS  2.9651 % (at most 3), 20.8 mV at u_matcher_pair[5].u_sram.u_macro (152.896, 105.12)
    c2  drop/VSS  2.3423 % (at most 3), 16.4 mV at u_matcher_pair[5].u_sram.u_macro (152.896, 102.96)
    c2  drop/VDD  1.8766 % (at most 3), 13.1 mV at u_matcher_pair[2].u_sram.u_macro (42.466, 68.784)

Base layout after the shared scripts changed
--------------------------------------------

The variant changed scripts that both levels use: the floorplan settings, the die size, macro
place and grid hooks, and the stamps of the flow. The base level was built to GDS with the
scripts of release 1.0 before the change and again after it, both with 8 threads. The two final
DEFs are equal byte for byte (SHA-256 ``b5ff7695...``), as are the placed DEFs (``052c54a8...``).
The base was built once more with the scripts of commit afc50f0, after the last change to the macro
places of the derivative, and its final DEF was again ``b5ff7695...``.

Floorplan check
---------------

The floorplan check gained the strap track share of M6 and M7, the M6 strap pitch over the matcher
SRAM blocks, the derived outline's area limit and a run on the final DEF. On the base placed DEF
it reads the same shares as the grid step (19.1% of 2,405 M6 tracks, 18.6% of 3,389 M7 tracks).
Each new item was seen to fail on ``c1``'s final DEF with a bad setting (an area limit of 27,000
um2, a share limit of 18%, a least M6 pitch of 6 um, a target of 60%), and the chain tracer on a
copy of the DEF with one scan input cut (``chain 7 reaches 0 scan inputs after 228 flip-flops``).
On the final DEF of either level the routing blockages of the keep-out are not checked, because
the final DEF does not hold them; its wiring on M1 to M5 is checked in their place, and no wire or
via lies there.
