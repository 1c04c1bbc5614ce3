allier-ecm integration notes
============================

allier-ecm is the connection switch of the 16-phy SAS expander, delivered to chip integration as
one hardened block on the seven-metal ASAP7 stack. It sits between the 16 link layers, which
connect to its west and east edges, and the expander function block, which connects to its south
edge over the OPEN, response and APB buses. The ports and registers are specified in
*allier-ecm interface*, and the design in *allier-ecm specification*.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - view
     - content
     - status
   * - GDS
     - routed layout, M1 to M7 and their vias only
     - ``make finish``: ``6_final.gds`` in the flow's results folder
   * - DEF
     - routed layout, with the keep-out and the pin places
     - ``make finish``: ``6_final.def``
   * - LEF abstract
     - outline, pins and obstructions on M1 to M7
     - not yet built
   * - Liberty
     - one file at each corner (SS, TT, FF)
     - not yet built
   * - netlist
     - routed Verilog netlist with the scan chains stitched
     - ``make finish``: ``6_final.v``
   * - SPEF
     - parasitics extracted from the routed layout, at the slow and the fast corner
     - ``make finish``: ``6_final.spef`` (one corner); per-corner files not yet built
   * - SDC
     - one file for each mode (``func`` and ``shift``)
     - ``constraints/``, committed
   * - pin order
     - the pins of each edge in order, as the link layers and the function block expect them
     - ``make place``: ``allier_ecm_pins.csv``

Each Liberty view is written in a session with that corner alone, from an SDC without the driving
cell lines. The clock-to-output times and hold checks at the ports then describe the block alone,
and the driver that you connect is timed by your own analysis.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 20 30

   * - clock
     - port
     - ``func``
     - ``shift``
     - drives
   * - ``core``
     - ``clk``
     - 1111 ps (900 MHz)
     - 10 ns
     - link, OPEN and response ports, scan chains 0 to 6
   * - ``apb``
     - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - APB ports, scan chain 7

The two clocks are asynchronous, and you need not relate them in phase or frequency. Every crossing
between them is inside the block. The port budgets below count from the mean arrival of the clock at
the registers of the block, so balance your clock tree to those registers, not to the clock pin. The
insertion delay of the block is in its Liberty views once they are built.

Both clocks must run while their reset is held, because every flip-flop in the block has a
synchronous reset.

Resets
------

``rst_n`` resets the ``core`` domain and ``presetn`` the ``apb`` domain. Both are active low and
asynchronous at the pins, and each passes through a two-flop synchronizer. Hold each low for at
least 4 cycles of its clock. You can assert either one alone.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - effect
   * - ``rst_n``
     - Clears every connection and pending OPEN without a response or a close dword. The APB
       registers keep their values and are applied again when the reset ends, with no action
       from software. ``open_ready`` rises once they are applied.
   * - ``presetn``
     - Returns every register to its reset value, with every link down. Every connection breaks
       and every pending OPEN is rejected, so software must write the configuration again.

The effects at each port are listed in *allier-ecm interface*, section Resets.

Port budgets
------------

Each budget is the delay that the outside takes, counted from the mean clock arrival at the
registers of the block. The minimum delay is 0 on every port, so a register of yours that drives the
block must not change its output before the block's registers are clocked.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - ports
     - clock
     - input delay
     - output delay
     - mode
   * - ``rx_*``, ``tx_*``
     - ``core``
     - 500 ps
     - 500 ps
     - both
   * - ``open_*``, ``resp_*``
     - ``core``
     - 555 ps
     - 555 ps
     - both
   * - ``apb_p*``
     - ``apb``
     - 4 ns
     - 4 ns
     - both
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core``
     - 500 ps
     - 500 ps
     - both
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``apb``
     - 4 ns
     - 4 ns
     - both
   * - ``scan_en``
     - both
     - 2 ns
     -
     - ``shift``
   * - ``rst_n``, ``presetn``
     - none
     - bounded to one period of their domain
     -
     - both

The block assumes a ``BUFx2_ASAP7_75t_R`` driving every input except the clocks, and a load of
3 fF on every output, because the link layers and the function block sit next to it. Keep the wires
between them short, and place any longer connection behind a register of your own. In ``func``,
``scan_en`` and ``test_mode`` must be held at 0.

Scan
----

The block has full scan in eight chains. Chains 0 to 6 are clocked by ``core`` and chain 7 by
``apb``. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. In the ``shift`` mode, with
``test_mode`` held at 1, both clocks run at 10 ns and ``scan_en`` selects shift or capture. With
``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` act directly
on the flip-flops. The chain lengths are recorded in runs/ once the chains are stitched.

Power
-----

The block has one supply and one ground, ``VDD`` and ``VSS``. Its grid has followpins on M1 and
M2 and straps on M5, M6 and M7, and its supply pins are the M7 straps. Feed each net at bump
points on M7 every 50 um, with the two nets' bumps half a pitch apart in x and y and the pattern
centred on the block. The sign-off configuration lists the points (``[power]`` sources). The
block's IR analysis takes each bump as a 16 um pad that lands on the M7 straps of its own net, so
the chip's bump plan must give each bump such a landing, clear of the other net's straps.

The static IR drop is measured from those points with 3 mW for each matcher SRAM, 5 mW for the
frame SRAM and the cell power of the workload. See the README for the figure of the last sign-off
run. The phase matters: on one layout, a pattern that left each net's last bump column 46 to 50
um from a die edge dropped 8.05% and 9.81%, and the centred one 5.37% and 6.23% (run 7). The drop in the chip's own supply network adds to the block's, so your
budget for the chip must leave the block its 3%.

Keep-out for the process monitor
--------------------------------

The block leaves a rectangle of 10% of its area, centered on its north edge, for the process
monitor of the chip. It holds no cells of the block and no wire or via of the block on M1 to M5.
The block's straps and signals on M6 and M7 cross it, so the monitor must stay on M1 to M5. The
other three sides of the keep-out face the block, so its wiring must leave across the north edge.
The exact rectangle is fixed with the outline and is in the DEF.

Metal stack
-----------

The product has no M8 or M9. The block uses M1 to M7 for signals and power, and has no shape or
via above M7. The LEF abstract obstructs M1 to M7 over the whole block except the keep-out, where
only M6 and M7 are obstructed. The chip has no layer left to route across the block, so route around
it.

Pins
----

Phys 0 to 7 sit on the west edge and phys 8 to 15 on the east edge, in link-layer order from north
to south, with the receive and transmit ports of each phy together. The OPEN bus, the response bus,
the APB bus, the clocks, the resets and the test pins are on the south edge. The pin order view
gives the exact order.

Reading the status over APB
---------------------------

The block has no wait states on APB. To bring it up and read its state:

#. Release ``presetn`` and ``rst_n``.
#. Write ``PHY_CONFIG[i]`` of every phy with its ``LINK_UP``, ``LINK_RATE`` and ``PORT``.
#. Poll ``CONFIG_STATUS`` until ``CONFIG_BUSY`` reads 0. OPENs are checked against your
   configuration from then on.
#. Read ``PHY_STATUS[i]`` for the connection state, the partner and the pending flag of each phy,
   and ``FRAMING_ERRORS`` for the count of dropped frames.

Write ``PHY_CONFIG`` again whenever a link comes up, goes down or changes rate, and poll
``CONFIG_BUSY`` before you rely on the new value. The status registers are snapshots taken in
``core`` and can be a few ``pclk`` cycles old. The addresses and fields are in
*allier-ecm interface*, section APB registers.
