allier-ecm integration notes
============================

allier-ecm is the connection switch of the 16-phy SAS expander, delivered to chip integration as
one hardened block on the seven-metal ASAP7 stack. It sits between the 16 link layers, which
connect to its west and east edges, and the expander function block, which connects to its south
edge over the OPEN, response and APB buses. The ports and registers are specified in
*allier-ecm interface*, and the design in *allier-ecm specification*.

Hand-off views
--------------

``make handoff`` writes every view to ``build/handoff`` from the final layout of the flow. From a
clean checkout it runs synthesis and the layout first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``allier_ecm.gds``
     - routed layout, M1 to M7 and their vias only
   * - ``allier_ecm.def``
     - routed layout with the pins, and the keep-out as a placement blockage
   * - ``allier_ecm_synth.v``
     - synthesized netlist, the one that sign-off names, before the scan chains are stitched
   * - ``allier_ecm.v``
     - final netlist, with the scan chains stitched and the repair buffers of the layout
   * - ``allier_ecm.lef``
     - abstract: outline, pins, and obstructions on M1 to M7 that leave the keep-out open on M1
       to M5
   * - ``allier_ecm_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of each corner, each written in a session of its own
   * - ``allier_ecm_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the routed layout
   * - ``allier_ecm_func.sdc``, ``allier_ecm_shift.sdc``
     - constraints of each mode as they apply to the final layout
   * - ``allier_ecm_pins.csv``
     - pin order: edge, layer and place of every pin
   * - ``allier_ecm_readback.txt``
     - what each view showed when it was read back
   * - ``allier_ecm_manifest.txt``
     - size and SHA-256 of every file above, and the commit that built them

The manifest says "with uncommitted changes" after the commit when the work tree differed from
it, and the views then match no commit. To write the views from a copy of the final results,
give the folder as ``HANDOFF_RESULTS``, for example ``make handoff
HANDOFF_RESULTS=build/handoff_src``.

Each timing model is written from ``constraints/allier_ecm_model.sdc``, the clocks and test
controls of the functional mode without any driver, load, port delay, derate or clock
uncertainty. A driver on the clock port would be counted into every arc. The insertion delay of
the block is in the clock-to-output and setup arcs of the models, so the clock that you connect is
timed to the clock port.

The SDC of each mode stands alone. It sources no file and names no path of the build machine, and
the make step fails on a ``source`` or ``read_sdc`` line or on an absolute path. A comment at its
top says what its port delays count from (see Port budgets).

Limits of the views
-------------------

Allow for the following limits when you use the views:

- The three SPEF files are copies of one extraction, because the platform has one set of
  extraction rules for every corner. The SS and FF models are built on the same parasitics.
- The models carry no derate and no clock uncertainty. Apply your own on-chip variation and
  uncertainty in the chip's timing.
- The SRAM macros (``fakeram7_64x256``, ``fakeregfile_128x64``) have typical views only, which
  every corner reads. The figures that rest on them are estimates: the arcs of every model that
  pass through an SRAM, the timing of paths through the SRAMs at SS and FF, and the power and
  static IR drop, which take the SRAMs' power as stated values.

Reading the views back
----------------------

The last step of ``make handoff`` reads every view back in a fresh session, one session at a time
on 4 threads, and writes what it read and what it found to ``allier_ecm_readback.txt``, which
the manifest lists. The session logs are in ``build/handoff_work``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - view
     - read into
     - what must hold
   * - ``allier_ecm.v``
     - timing analysis, SS libraries
     - links as ``allier_ecm``; its ports are the reference for every other view
   * - ``allier_ecm_synth.v``
     - timing analysis, SS libraries
     - the same ports as the final netlist; it is also compared byte for byte with the netlist
       that ``signoff/allier_ecm.toml`` names when it is copied
   * - ``allier_ecm.lef``, ``allier_ecm.def``
     - the layout tool, with the seven-metal technology LEF and the cells' LEF
     - as many signal pins as the netlist has ports, with the same names, each on the layer and
       edge of the pin order; no layer or shape above M7; no cell in the keep-out and no wire or
       via on M1 to M5 there; the abstract open over it on M1 to M5 and obstructed on M6 and M7
   * - ``allier_ecm.gds``
     - KLayout, with the layer maps of the seven-metal and the full stack
     - one top cell ``allier_ecm`` within the die, no shape on a layer above M7, and no shape on
       M1 to M5 in the keep-out
   * - ``allier_ecm_func.sdc``, ``allier_ecm_shift.sdc``
     - timing analysis, final netlist at SS
     - every name matches; the clocks and any port without a delay are listed
   * - each model
     - timing analysis, in a wrapper netlist that instantiates the block as a cell
     - a pin for every netlist port, with the same direction; every clock of ``func`` on a clock
       pin of the model; the pins without any arc are listed
   * - each SPEF
     - timing analysis, final netlist at that corner
     - parasitics on every driver that has a load

The clock-to-output time, late and early, of ``tx_data[0]``, ``resp_valid`` and
``apb_prdata[0]``, and the setup and hold times of ``rx_data[0]``, ``open_valid`` and
``apb_pwdata[0]``, are then timed twice at each corner: through the model in its wrapper, and in
a flat session of the final netlist with that corner's SPEF, both under the models' constraints.
The report sets the two side by side, and each model must meet its flat figure within 5 ps or 2%.

A view that is missing, gives an error, names something that the design lacks, gives a count that
differs or misses its flat figure fails the step.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 20 30

   * - clock
     - source port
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
between them is inside the block. Both clocks must run while their reset is held, because every
flip-flop in the block has a synchronous reset.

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
       and every pending OPEN is answered with a retry reject, because every source link is then
       down, so software must write the configuration again.

The effects at each port are listed in *allier-ecm interface*, section Resets.

Port budgets
------------

Each budget is the delay that the outside takes, counted from the mean clock arrival at the
registers of the block. In the SDC views each port delay names a reference pin, the clock pin of
the register whose arrival is nearest that mean in the final layout. The delays of ``rst_n`` and
``presetn`` have no reference pin and count from the clock edge at the port. Balance your clock
tree to the registers of the block, not to its clock pin. The minimum delay is 0 on every port,
so a register of yours that drives the block must not change its output before the block's
registers are clocked.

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

The block assumes a ``BUFx2_ASAP7_75t_R`` driving every input, and a load of 3 fF on every
output, because the link layers and the function block sit next to it. Keep the wires between
them short, and place any longer connection behind a register of your own. In ``func``,
``scan_en`` and ``test_mode`` must be held at 0.

Hold margin in the chip
-----------------------

When you time the chip flat, every endpoint inside the block must keep a hold slack of at least
+6 ps at FF. The block's own worst hold slack at FF comes from the slack check of the full
sign-off, in the ``report.json`` that it writes: +9.4 ps in run 11, on scan chain links. The flow's
ECO stage repairs every endpoint under 8 ps at FF, so that flat timing a few ps worse still keeps
the 6 ps.

Scan
----

The block has full scan in eight chains. In the ``shift`` mode, with ``test_mode`` held at 1,
both clocks run at 10 ns and ``scan_en`` selects shift or capture. With ``test_mode`` at 1 the
reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` act directly on the flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 20 30

   * - chain
     - clock
     - input
     - output
     - flip-flops
   * - 0 to 6
     - ``core``
     - ``scan_in[n]``
     - ``scan_out[n]``
     - equal shares of the ``core`` flip-flops, in stripes from west to east
   * - 7
     - ``apb``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - every ``apb`` flip-flop

The chains are stitched after placement, so their lengths come from the final layout:
``allier_ecm_scan_chains.txt`` in the flow's results folder lists every flip-flop with its chain
and its place on it.

Power
-----

The block has one supply and one ground, ``VDD`` and ``VSS``. Its grid has followpins on M1 and
M2 and straps on M5, M6 and M7, and its supply pins are the M7 straps. The static IR drop of the
block was analysed with the bump plan below, and the chip's bump plan must give each bump such a
landing, clear of the other net's straps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - bump pitch
     - 50 um in x and y for each net
   * - VDD and VSS bumps
     - half a pitch apart in x and y, with the pattern centred on the block
   * - bump landing
     - a 16 um pad on the M7 straps of its own net, feeding them where they cross the net's M6
       straps
   * - bump points
     - ``[power]`` sources of ``signoff/allier_ecm.toml``
   * - SRAM power in the analysis
     - 3 mW for each matcher SRAM and 5 mW for the frame SRAM, with the cell power of the workload
   * - block's share of the chip's static IR budget
     - 3% of the supply on each rail

The drop of the final layout comes from the IR check of the full sign-off (``ir_drop_pct`` and
``ir_drop_mv`` in the ``report.json`` that it writes). The drop in the chip's own supply network adds to the
block's, so your budget for the chip must leave the block its 3%. The phase of the bumps matters:
on an earlier layout, a pattern that left each net's last bump column 46 to 50 um from a die edge
dropped 8.05% and 9.81%, and the centred one 5.37% and 6.23% (run 7).

Keep-out for the process monitor
--------------------------------

The block leaves a rectangle of 10% of its area, centred on its north edge, for the process
monitor of the chip. It holds no cells of the block and no wire or via of the block on M1 to M5.
The block's straps and signals on M6 and M7 cross it, so the monitor must stay on M1 to M5. The
other three sides of the keep-out face the block, so its wiring must leave across the north edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - keep-out
   * - ``allier_ecm.lef``
     - open on M1 to M5, obstructed on M6 and M7
   * - ``allier_ecm.def``
     - a placement blockage with the exact rectangle; the DEF has no routing blockage
   * - ``allier_ecm.gds``
     - no shape on M1 to M5

Metal stack
-----------

The product has no M8 or M9. The block uses M1 to M7 for signals and power, and has no shape or
via above M7. The abstract obstructs M1 to M7 over the whole block except the keep-out, where
only M6 and M7 are obstructed. The chip has no layer left to route across the block, so route
around it.

Pins
----

The pins of each phy are together, in link-layer order from north to south. The pin order view
gives the exact order and place of every pin.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - edge
     - layer
     - pins
     - ports
   * - west
     - M6
     - 576
     - ``rx_*`` and ``tx_*`` of phys 0 to 7
   * - east
     - M6
     - 576
     - ``rx_*`` and ``tx_*`` of phys 8 to 15
   * - south
     - M5
     - 196
     - the OPEN, response and APB buses, the clocks, the resets and the test pins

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

Move a phy to another port only while its link layer has no connection open, or write its
``PHY_CONFIG`` with ``LINK_UP`` 0 and the new ``PORT`` together and reset its link layer. A phy
moved with its link up leaves its connection without a close dword, and the block does not tell
its link layer, so dwords that the link layer still sends, its close among them, would enter the
phy's next connection.

Compact derivative
------------------

Release 1.1 delivers ``allier_ecm_compact``, the same block on a smaller die, for the cost-down
of the expander. It has the same module name, ports, pin order, layers, clocks, modes, scan ports,
chain lengths and timing budgets as release 1.0. The order of the flip-flops along each chain
follows each layout's placement, so take the chain order of the derivative from its own final
netlist. ``make handoff
FLOW_VARIANT=compact`` writes its views, with the same file names, to ``build/handoff_compact``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.0
     - release 1.1, compact
   * - die (um)
     - 221.184 x 158.220
     - 195.372 x 139.590
   * - die area (um2)
     - 34,995.7
     - 27,272.0
   * - keep-out, x and y (um)
     - 77.382 to 143.802, 105.300 to 158.220
     - 68.364 to 127.008, 92.880 to 139.590
   * - link pins, west and east edges, M6, 576 each (y, um)
     - 2.320 to 155.920
     - 2.256 to 137.296
   * - OPEN bus, south edge, M5, 75 pins (x, um)
     - 66.732 to 99.564
     - 55.164 to 87.948
   * - ``clk``, ``rst_n`` and test pins, south edge, M5, 20 pins (x, um)
     - 102.204 to 119.004
     - 90.252 to 105.132
   * - response bus, south edge, M5, 18 pins (x, um)
     - 124.236 to 136.764
     - 109.740 to 120.828
   * - APB, ``pclk`` and ``presetn``, south edge, M5, 83 pins (x, um)
     - 141.756 to 176.748
     - 125.244 to 156.108
   * - VDD bump columns, x (um)
     - 10.59, 60.59, 110.59, 160.59, 210.59
     - 10.19, 60.19, 110.19, 160.19
   * - VSS bump columns, x (um)
     - 35.59, 85.59, 135.59, 185.59
     - 35.19, 85.19, 135.19, 185.19
   * - VDD bump rows, y (um)
     - 4.11, 54.11, 104.11, 154.11
     - 7.30, 57.30, 107.30
   * - VSS bump rows, y (um)
     - 29.11, 79.11, 129.11
     - 32.30, 82.30, 132.30
   * - bump points in the analysis
     - ``signoff/allier_ecm.toml``
     - ``signoff/allier_ecm_compact.toml``
   * - block's share of the static IR budget
     - 3% a rail
     - 3% a rail

The bump plan is the one of Power: 50 um for each net, the two nets half a pitch apart and the
pattern centred on the block. The compact floorplan is built around it. Each matcher SRAM block
stands midway between a VDD and a VSS column, so a bump plan of the chip that shifts the pattern
by about a quarter pitch in x puts one net's column back over each block and the other's half a
pitch away. That case was not analysed, so state any other offset before the chip's bumps are
fixed. The record of run 15 under runs/ gives the measured drop.

Functional ECO 1 (release 1.2)
------------------------------

Release 1.2 is functional ECO 1 on both released layouts: ``allier_ecm_eco1`` from release 1.0 and
``allier_ecm_compact_eco1`` from release 1.1. It adds result code 4, a reject for a bad
destination, to the response bus. The block answers with it an OPEN whose source phy's ``PORT``
equals the OPEN's destination port, at arrival and after a configuration update that moves a
pending OPEN's source into its destination port (*allier-ecm interface*, Arrival checks).

On code 4 the function block must answer the OPEN on the source phy with OPEN_REJECT (BAD
DESTINATION). The OPEN is not pending any more, as after any other reject, and a retry of the same
OPEN gets the same answer until the routing or the port map changes. Codes 0 to 3 keep their
meaning. A function block that reads only bits 1:0 of the result would take code 4 for an accept,
so decode all four bits of bits 3:0.

Each ECO level has the module name, ports, pins and pin order, outline, keep-out, layers, clocks,
modes and timing budgets of its released level, and the same bump plan and IR share. It has nine
flip-flops more, each a scan flip-flop in one of the core chains 0 to 6, so each core chain is
longer by one or two flip-flops, or by none, than in the released level (1,839 and 1,840
flip-flops on both ECO levels, run 20). Take the chain order and lengths
from the ECO level's own final netlist and its ``allier_ecm_scan_chains.txt``. ``make
eco1-handoff`` (with ``FLOW_VARIANT=compact`` for the compact level) writes its views, with the same
file names, to ``build/handoff_eco1`` and ``build/handoff_compact_eco1``.
