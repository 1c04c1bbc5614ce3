Run 2: placement at 8 window slots
==================================

The RTL at 8 window slots, synthesized at SS and taken through floorplan, scan swap and stitch,
power grid, global and detailed placement (``make place``, 8 threads). Timing is on placed-wire
estimates with ideal clocks, SS libraries, 5% derates (10% on the macros) and 33 ps setup
uncertainty, in the functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (16 slots)
     - run 2 (8 slots)
   * - synthesized cells
     - 83,699
     - 70,552
   * - registers
     - 14,981
     - 13,184
   * - die (um)
     - 231.5 x 165.5
     - 218.2 x 156.1
   * - utilization (cells and macros over the core beside the keep-out)
     - 50.0%
     - 49.5%
   * - placed setup WNS, TNS
     - +9.4 ps, 0
     - +62.3 ps, 0
   * - hold WNS before the tree
     - +12.0 ps
     - +10.0 ps
   * - M6 and M7 strap share of their tracks
     - 7.7%, 7.8%
     - 7.7%, 7.9%

The placement report gives by unit: ``u_matcher_pair`` 37,946 cells, ``u_allocator`` 14,541,
``u_crossbar`` 7,446, ``u_open_queue`` 7,289, ``u_apb`` 1,545, the top 1,393, and 5,744 port and
repair buffers added by the flow, with 4,433 tap cells. The floorplan check passed every item:
the keep-out holds no cell and no shape below M6, 576 pins on each side in phy order, 196 on the
south edge, both matcher blocks in link-layer order with their pins to the edge and to the core,
eight chains of 1,820 or 1,821 ``core`` flip-flops and one of 443 ``apb`` flip-flops, none ending
on a synchronizer's first stage, and routing layers up to M7.

The 8-slot allocator freed 13,000 cells and took the worst path off the allocator's comparators,
so the setup margin grew from +9 to +62 ps. The synthesis estimate still names the path from
``tx_ready`` into a rate matcher's read steps as its latest, 143 ps short by its own layout
estimate; placement does not confirm it. Not run: clock tree, routing and sign-off timing.
