allier-ecm specification
========================

allier-ecm is the buffered connection switch of a 16-phy 24G SAS expander. It queues the checked
OPEN address frames that the expander function block sends, ranks them and matches them to free
phys, forwards each granted frame to its destination phy, and then carries the dwords of the
connection in both directions through a registered 16x16 crossbar and a rate matcher at every
transmitting phy. The expander has one such switch, and this block is all of it.

The block is one flat level in ASAP7 on a seven-metal stack (M1 to M7), clocked at 900 MHz, with
about 50,000 standard cells (estimate) and nine SRAM macros. The requirements are in the
allier-ecm partition hand-off sheet. Where this specification and the sheet differ, the sheet
holds. What you see at the ports and registers is specified in *allier-ecm interface*, and is
not repeated here.

Names
-----

The locked sign-off limits use these names, so they are fixed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - name
   * - level, top module and sign-off configuration
     - ``allier_ecm``, ``signoff/allier_ecm.toml`` including ``signoff/allier_ecm.limits.toml``
   * - window slots that the ranker compares a new OPEN with in one cycle
     - parameter ``RANK_SLOTS``, 8 to 16, planned 16, set to 8 after the first synthesis
   * - clocks (SDC name on port)
     - ``core`` on ``clk``, ``apb`` on ``pclk``
   * - modes
     - ``func`` and ``shift`` (scan shift)
   * - resets
     - ``rst_n`` (``core`` domain) and ``presetn`` (``apb`` domain), active low
   * - test controls
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 14 16

   * - unit
     - module
     - content
     - planned cells
     - synthesized cells, release 1.0 (run 10)
   * - OPEN queue
     - ``ecm_open_queue``
     - frame assembly, frame SRAM, free list, per-port linked lists (next pointers, head, tail and count
       in flip-flops), window loader, frame forwarder
     - 3,500
     - 7,116
   * - allocator
     - ``ecm_allocator``
     - 16 window slots, load-time ranker of ``RANK_SLOTS`` comparators and precedence matrix,
       16x16 wavefront array, phy state table, pending-source vector, response FIFO of 16 entries
     - 18,000 at ``RANK_SLOTS`` 16
     - 14,814, with a window of 8 slots
   * - crossbar
     - ``ecm_crossbar``
     - 16 input registers at the receive ports, 16 select registers, 16:1 multiplexers for 34
       bits plus valid, 16 output registers, reverse ready path
     - 9,000
     - 7,557
   * - rate matchers
     - ``ecm_rate_matcher`` (16), in ``ecm_rate_matcher_pair`` (8)
     - write packer, read unpacker, fill level, idle insertion, transmit register; each pair with
       its SRAM port sharing
     - 16 x 1,050
     - 38,352, the eight matcher SRAMs included
   * - APB slave
     - ``ecm_apb``
     - registers, configuration handshake into ``core``, status snapshot into ``apb``
     - 1,500
     - 1,606
   * - top and wrappers
     - ``allier_ecm``, ``ecm_sync``, ``ecm_reset_sync``, ``ecm_clock_gate``, ``ecm_frame_sram``,
       ``ecm_matcher_sram``
     - two-flop synchronizers, reset synchronizers with test bypass, clock gates, the two macro
       types, port logic
     -
     - 1,470

The planned cells add up to 48,800, and to about 50,000 with the wrappers. The synthesized netlist
of release 1.0's RTL holds 70,906 cells and the nine macros, counted by unit from its instance
names with each unit's macros included, and 13,328 registers (run 10). The unit figures add up to
70,915, the cells and the macros. The record of run 10 holds the total alone, so the rate matchers'
share is not split between the 16 matchers and the 8 pairs here. Release 1.3's RTL, with the window
of 16 slots, synthesizes to 76,557 cells and 14,003 registers, 14,042 um2 with the macros (run 24).
By module, at run 22's RTL (76,651 cells), the allocator's own logic takes 13,322 cells, its pass
5,451 and its response FIFO 1,028, the crossbar 7,684, the OPEN queue 5,108 and the APB slave 1,595. ``RANK_SLOTS`` is set after the
first synthesis. That synthesis gave 83,699 cells
at ``RANK_SLOTS`` 16, with the allocator at 27,620, so ``RANK_SLOTS`` is 8, the legal value nearest
to the planned size (run 1).

Three estimates were low, and no unit was cut to meet them. Each rate matcher packs 34-bit dwords
at 2-bit steps into 64-bit SRAM words and unpacks them again. The plan counted a dword FIFO with
its pointers. The packer needs two 64-bit staging words loaded bit by bit and the unpacker three
64-bit read words behind a shifter over 32 positions, which more than doubles the unit. The OPEN
queue keeps a whole frame twice in flip-flops, in the assembly register and in the forwarder's
buffer, which the plan left to the SRAM. Its own logic, with the linked lists, the free list and
the window loader, is 5,007 cells. The allocator at ``RANK_SLOTS`` 16 came out 50% over its
estimate, with about 5,400 cells in its 16 rank comparators and 8,500 in the pass (run 1). The
crossbar and the APB slave are within 20% of their estimates.

An OPEN frame arrives on the OPEN bus as four beats with its source phy and destination port as
sideband. The OPEN queue assembles it, runs the arrival checks against the configuration in force,
writes the accepted frame to a free word of the frame SRAM and links it to the tail of its output
port's queue. The window loader moves pending OPENs from the queue heads, in round-robin order
over output ports, each into the window slot of its source phy. When the queue of the frame's port
is empty, the slot is loaded straight from the assembly register, which avoids an SRAM read.

The allocator runs one pass every 2 cycles. Each grant writes the phy state table and the two
crossbar select registers, and queues an accept on the response bus. The frame forwarder then reads
the frame word once and sends its eight dwords through the output register of the destination phy.
Only after that does the crossbar open the path from the source, which keeps the data behind its
frame.

A break that meets the forward of a frame stops the forwarder and empties both buffers. Whether
the granted phy is closed and drains depends only on whether a frame dword has been loaded into its
transmit register since the connection opened, which its rate matcher reports as ``frame_shown``.
Until the allocator has seen that flag, it leaves the decision to the cycle after the break,
because a frame dword can still be loaded in the cycle of the break. The rate matcher then sends
the close after the dword that it holds, and the allocator starts the drain from the same flag. If
no frame dword has been loaded, the rate matcher sends nothing and reports the end of its direction
as if a close had left, and the phy does not drain (model finding M2).

A phy whose own port changes with its link up keeps its transmit register until the dword is
taken, and gets no close. A source shows that register on ``tx`` from the cycle after its accept
has left the response bus, and the break acts in the cycle after the update, so an accept that
leaves in the cycle of the update counts as gone and the source keeps its register. The rate
matcher reports the end of each direction to the allocator once, in the cycle after its close (or,
with no close, its held dword) has been taken. A phy whose end is reported in the cycle of an update
is not held. A held register whose close is loaded, whose release is pending or whose end is being
reported adds no second report, so every hold ends with exactly one report.

In a connection, a dword goes from ``rx`` of phy ``s`` into its input register, across the
crossbar to the output register of phy ``d``, into the rate matcher of ``d`` and out on ``tx`` of
``d``. Deletable idles are dropped before the rate matcher, which inserts its own whenever the
link layer can take a dword and none is buffered.

OPEN queue and frame SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~

The frame SRAM holds 64 frames of 256 bits, one a word. A frame is stored as received, because it is
forwarded unchanged. It has a single port, shared in this priority: frame write, window load,
forwarder read. A frame is written at most once every 4 cycles (four beats), and read at most
twice (one window load and one forward). The sustained demand is therefore at most 3 accesses in
4 cycles. A pass with 8 grants needs 8 forwarder reads, which take at least 8 cycles. Those reads
delay only the start of each connection's data, not its accept.

A configuration update is applied between passes. It runs the arrival checks again on every
window slot and every queued frame, and the OPENs that now fail are answered with the matching
reject. The window is checked in a walk of 16 cycles, one slot a cycle, and passes and window loads
wait until it has ended. The walk also loads both phy masks of every slot that it visits from the
new configuration, so a slot that it keeps is matched against the phys' ports and link rates as
they now are. The queued frames are checked one at a time while passes go on, and no
frame enters the window until they have all been checked.

Allocation pipeline
~~~~~~~~~~~~~~~~~~~

The window has 16 slots, one for each phy, because a phy has at most one pending OPEN: slot ``n``
holds the OPEN of source phy ``n``. Every pending OPEN therefore has a slot at every ``RANK_SLOTS``,
and the window never fills. A slot keeps the source SAS address and two phy masks, the phys of the
OPEN's port and those of them at the requested rate or above. The rank key, the port and the rate
stay in the OPEN queue's registers of the source phy, which hold them while the OPEN is pending.
The key is fixed when the OPEN arrives (arrival time less arbitration wait time), because every
waiting OPEN ages at the same rate.

The window loader fills at most one slot every 2 cycles, in the first cycle of a pass. It waits
while a configuration update is pending or being checked, and in a cycle in which a reject from the
allocator frees a frame in the queue. A newly loaded slot is compared with every other slot, and
the results are kept in a precedence matrix of one bit for each pair of slots. The ranker has
``RANK_SLOTS`` comparators of the key, the SAS address and the phy number, and it compares the new
slot with ``RANK_SLOTS`` slots a cycle. The first step runs in the cycle of the load, straight from
the load register, so ranking takes 2 cycles at ``RANK_SLOTS`` 8 and 1 at 16. Each comparator
reduces its compares over a tree rather than a ripple through every bit, because the first step
sits behind the load register's operand selects. A comparator for every pair of slots would need
120 of them and about 36,000 cells. A slot takes part from the first pass that starts after it has
been ranked.

A pass runs every 2 cycles over all 16 slots, at every ``RANK_SLOTS``:

#. It reads the phy state table, the pending-source vector, the reservations, the slot valid and
   ranked bits and the precedence matrix.
#. It forms the request matrix. The rows are the slots and the columns are phys. A row takes part
   only when its slot has been ranked and its own source phy is idle and not reserved. A port is
   mixed when one of its taking-part rows cannot use a phy of the port that another taking-part row
   can use, because the phy's link rate is too low for the first row or because the phy is reserved
   for the second. In a mixed port only the highest-ranked taking-part row with a usable phy
   requests. In any other port the ``k`` highest-ranked rows request, where ``k`` is the number of
   usable phys of the port.
#. It picks one claimant for the whole window: the highest-ranked row that takes part, has no
   usable phy and has a claimable phy. A claimable phy is idle with its link up, serves the
   claimant's port and rate, is not reserved for another row, and is a pending source whose OPEN
   has been ranked below the claimant and is not yet answered.
#. In the second cycle the 16x16 wavefront array matches rows to phys. Because only those ``k``
   rows request, any maximal matching grants exactly them, whichever diagonal has priority. The
   claimant takes one of its claimable phys whose own OPEN did not request in this pass, if it has
   one. That OPEN is answered with a retry reject, and the phy is reserved for the claimant.
#. It writes the phy state table, the crossbar select registers, the slot valid bits and the
   reservations. Its answers are drained into the response FIFO, up to two a cycle, from the cycle
   after, and the next pass starts only once they are all in, so that responses keep the order of
   their passes. After a pass with at most 2 answers the next one starts 2 cycles after it, with 3
   to 6 answers 4 cycles after it and with 7 or 8 answers 6 cycles after it, and later while the
   FIFO has no room.

A pass therefore makes at most one claim. A reservation ends when the claimant is answered or claims
again, when the reserved phy sends a new OPEN that is accepted into the queue, and when a
configuration update is applied. A pass reads and writes the phy state table and the slot valid bits
within its 2 cycles. The next pass therefore starts from the state that the last one left. Closes
also write the table, at any time. A close only frees phys, and a pass that has read a phy as
connected at worst leaves it for the next pass. Configuration updates, link-down among them, are
applied between passes. Because every connection holds two phys, a pass grants at most 8 OPENs.

The connection latency is counted in ``core`` cycles from the rising edge at which the last OPEN
beat moves to the rising edge at which its accept moves on the response bus, with ``resp_ready``
held high and no contention. It must be at most 12 cycles. The pipeline takes these cycles:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - step
     - cycles at ``RANK_SLOTS`` 8 to 15
     - cycles at ``RANK_SLOTS`` 16
   * - arrival checks from the assembly register, into the decision register
     - 1
     - 1
   * - decision, and the accepted OPEN into the load register
     - 1
     - 1
   * - wait for the first cycle of a pass
     - 0 or 1
     - 0 or 1
   * - window load, with the first rank step
     - 1
     - 1
   * - second rank step
     - 1
     -
   * - wait for the next pass
     -
     - 1
   * - pass
     - 2
     - 2
   * - answer drained into the response FIFO
     - 1
     - 1
   * - FIFO into the response register
     - 1
     - 1
   * - accept on the response bus
     - 1
     - 1
   * - total
     - 9 or 10
     - 9 or 10

The wait before the load depends only on the phase of the passes at the last beat. The table
assumes that no answers of an earlier pass are still waiting for the response FIFO (step 5). The
``uncontended_open`` run gives 9 cycles, and 10 with its OPEN sent one cycle later, at
``RANK_SLOTS`` 8, 12 and 16 alike. A trace of the RTL's signals in these runs shows every step of
the table in its cycle (commit 9f1b776).

Crossbar and rate matchers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar is registered in and out, so its multiplexer paths have a whole cycle. The select
register of each output, set by a grant, also steers the reverse ready path. ``rx_ready`` of ``s``
is a registered flag computed from the fill level of the rate matcher of ``d``. It allows a
transfer only while that buffer has room for every dword that can still be in flight between the
flag and the buffer, and it paces the port to at most two transfers in any three cycles. The
pacing keeps the offered rate (22.7 bits a cycle) below what the write slots drain (32 bits a
cycle). No combinational path runs from any ``tx_ready`` to any ``rx_ready``.

The data latency is counted from the rising edge at which a dword moves on ``rx`` to the rising
edge that writes its last bits into the matcher SRAM of the destination phy. It must be at most
8 cycles. The budget is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - edge, counted from the ``rx`` transfer
   * - input register
     - 0
   * - crossbar output register
     - 1
   * - packer staging register
     - 2
   * - first write slot of the phy
     - 3 or 4
   * - last bits written, for a dword that spans a word boundary or waits behind the bits of
       the dword before it
     - at most 7

This leaves one cycle of margin. Without the pacing, a link layer could send 34 bits a cycle
against a drain of 32, and the latency would reach 9 cycles after 64 dwords and 11 after 96.

On the transmit side, the read unpacker takes dwords at any bit offset from a three-word read
buffer and loads the transmit register. When no dword is buffered and the connection is open, it
loads a deletable idle instead. A word lands two edges after its read is issued, so a buffer of two
words runs dry at full line rate after a pause of ``tx_ready``. Three words keep ``tx_valid`` high.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 26 20

   * - macro
     - kit cell
     - size (um)
     - use
     - instances
   * - frame SRAM
     - ``fakeram7_64x256``, single port, 64 words of 256 bits
     - 33.25 x 46.8
     - one OPEN frame a word
     - 1, ``u_open_queue/u_frame_sram``
   * - matcher SRAM
     - ``fakeregfile_128x64``, one read and one write port, 128 words of 64 bits, bit write
       mask
     - 8.36 x 33.6
     - rate-matcher buffers of phys ``2k`` and ``2k+1``
     - 8, ``u_matcher_pair[k]/u_sram``

Phy ``2k`` owns words 0 to 63 of its matcher SRAM and uses both ports on even cycles. Phy ``2k+1``
owns words 64 to 127 and uses them on odd cycles. A slot of one port therefore comes every
2 cycles and moves one 64-bit word.

A phy at full line rate moves 2 dwords of 34 bits every 3 cycles, which is 45.3 bits every
2 cycles against the 64 bits of a slot. Each port of the macro therefore gives a phy about 40%
more bandwidth than it needs, in either slot phase. The 4,096 bits of a phy (64 words of 64 bits)
hold a ring of 120 dwords, which is 4,080 bits. The ring wraps at bit 4,080, and the last 16 bits of
word 63 stay unused. A write slot writes the staged bits up to the next word boundary under
the write mask, so a dword can span two words.

The kit ships no model of either macro with the pins of its LEF, so the project has its own cycle
models of both, used by the simulator and by sign-off. The macros' Liberty is typical only, so
both are timed with a 10% derate where the cells take 5%. Every figure that depends on macro
timing is an estimate for that reason.

Clocks
------

``core`` runs at 900 MHz (1111 ps), the 22.5 Gbaud line rate divided by 25. A 24G phy moves
600 million dwords a second, so ``core`` is 1.5 times the dword rate of a phy, and a phy at full
rate moves two dwords every three cycles. ``apb`` runs at 100 MHz (10 ns) and is asynchronous to
``core``. In the ``shift`` mode both clocks run at 10 ns.

The clock tree drives the matcher and frame SRAM clock pins from the register tree, not from a
separate macro tree, to keep the SRAMs aligned with the flip-flops around them.

Resets
------

Flip-flops have synchronous resets, because no ASAP7 scan flip-flop has an asynchronous one. The
reset synchronizers and part of each handshake between the two clocks have none, as described
under Clock-domain crossings.

``rst_n`` and ``presetn`` are asynchronous at the pins, and each domain has its own two-flop reset
synchronizer (``ecm_reset_sync``), bypassed by ``test_mode``. The clocks must therefore run while a
reset is held.

A ``core`` reset alone clears the queue, the window and every connection, and leaves the APB
registers as they are. When it ends, the APB side sends the whole configuration bank again, and
``open_ready`` rises once ``core`` has applied it. An ``apb`` reset alone returns the registers to
their defaults, with every link down, and ``core`` applies that as an ordinary configuration update.
The effects at the ports are listed in *allier-ecm interface*, section Resets.

Clock gating
------------

Clock gates (``ICGx1_ASAP7_75t_R`` in ``ecm_clock_gate``, with the test enable on ``scan_en``)
stand on every rate matcher, on the clocks of every matcher SRAM, on the frame and link registers
of the OPEN queue and on the response FIFO.

The synchronized reset of the domain is ORed into the enable of every gate. A synchronous reset
reaches a gated flip-flop only on an edge that the gate passes, so a gate whose enable is low at
reset would keep random state through it (for example a response FIFO count of 5 and
``resp_valid`` high after reset).

Scan
----

The block has full scan in eight chains. Chains 0 to 6 hold ``core`` flip-flops and chain 7 holds
``apb`` flip-flops, so no chain crosses clocks. The flip-flops are swapped for ``SDFHx*`` cells
after the floorplan and stitched by location after global placement. No chain ends on the first
stage of a synchronizer. The chain lengths are recorded in runs/ once the chains are stitched.

``test_mode`` bypasses the reset synchronizers, so the reset pins act directly on the flip-flops.
``scan_en`` is free in the ``shift`` mode, so its buffer tree is built and timed for both shift and
capture.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - crossing
     - from
     - to
     - scheme
   * - configuration bank
     - ``apb``
     - ``core``
     - held register bank qualified by a toggle handshake through ``ecm_sync``, applied between
       allocation passes
   * - status snapshot
     - ``core``
     - ``apb``
     - held register bank qualified by a toggle handshake through ``ecm_sync``
   * - ``rst_n``
     - pin
     - ``core``
     - ``ecm_reset_sync``
   * - ``presetn``
     - pin
     - ``apb``
     - ``ecm_reset_sync``

``apb`` loads the configuration bank and flips its request at one ``pclk`` edge, and only while
the request equals its synchronized copy of the acknowledge, so the bank stays still while a
request is outstanding. ``core`` applies the bank while its synchronized copy of the request
differs from its acknowledge, and sets the acknowledge to the request in the next cycle. In a
``core`` reset the acknowledge follows the synchronized request, and that synchronizer is not
reset. A request that arrives during the reset is therefore acknowledged without being applied,
and the reset never makes ``core`` take a request that ``apb`` already counts as served. ``core``
also holds an unconfigured flag from its reset until it applies an update, and ``apb`` sends the
bank again while it sees the flag set. An ``apb`` reset returns the request to 0, but ``apb``
neither loads the bank in its reset nor resets its copy of the acknowledge. A request that
``core`` is still serving therefore keeps its bank, and ``core`` takes the changed level as one
more request for the bank that is held. ``core`` applies a request at most 3 cycles after it sees
it, and the returned level arrives at least one ``pclk`` cycle after the request that it replaces,
so the level never changes between an application and its acknowledge.

``core`` loads the status snapshot into a held register at the edge at which its toggle flips, and
at no other. The toggle follows the inverse of the synchronized acknowledge, so it flips once for
each acknowledge. ``apb`` copies the held register at the third ``pclk`` edge after the toggle
flips (two edges for the synchronizer and one to copy) and acknowledges it, and ``core`` loads the
next snapshot at the third ``core`` edge after that. A snapshot is therefore at most 6 ``pclk`` and
3 ``core`` cycles old when its copy is replaced, and a cycle older for each synchronizer that takes
its change an edge late. No part of the ``core`` half of this handshake is reset, so a ``core``
reset alone never changes the held register while ``apb`` copies it, and the snapshots taken during
the reset carry the reset state. ``apb`` copies nothing during its own reset, and it acknowledges
the first toggle after its reset without copying it, because that snapshot can be older than the
reset.

Every path between the two clocks is bounded with ``set_max_delay -ignore_clock_latency`` at one
``core`` period, with hold not checked. There are no clock groups, which keeps a path that misses the
synchronizers visible to timing.

Constraints
-----------

The SDC is in ps and fF, one file for each mode, arranged by clock and interface.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - uncertainty
     - 33 ps setup and 8 ps hold on every clock
   * - derates
     - 5% early and late on cells and nets, 10% on the two macro types
   * - link-layer ports (``rx_*``, ``tx_*``)
     - 500 ps input and output delay (45% of the period)
   * - OPEN and response buses
     - 555 ps (50%)
   * - APB
     - 4 ns
   * - drivers and loads
     - ``BUFx2_ASAP7_75t_R`` on every input but the clocks, 3 fF on every output
   * - ``func``
     - ``scan_en`` and ``test_mode`` held at 0
   * - ``shift``
     - both clocks at 10 ns, ``test_mode`` held at 1, ``scan_en`` with an input delay
   * - crossings and resets
     - ``set_max_delay -ignore_clock_latency`` at one period, ``set_false_path -hold``

Port delays count from the mean clock arrival at the registers. There is no multicycle path.

After 33 ps of uncertainty and a 5% late derate, a register-to-register path in ``core`` has about
1,025 ps. A path from a link-layer input to its first register has 578 ps before derating, and one
from the OPEN bus 523 ps. Timing is closed at SS, 0.63 V, 100 C, and hold also at FF. SLVT cells
may make up at most 25% of the cells. Synthesis maps to LVT and RVT and uses SLVT only where timing
needs it.

Three paths are known timing risks:

- The crossbar paths run west to east across the full width, around the keep-out and under the
  grid straps on M6 and M7.
- The wrapped diagonal of the wavefront array and the rank order fan out to every output select
  and cannot be pipelined, because the connection latency is fixed.
- The read and idle-insertion decision of each rate matcher sits directly behind a read of its
  shared macro.

Floorplan
---------

The cost-down of the expander removes M8, M9 and their vias (V7 and V8) from the product (the
allier-ecm partition hand-off sheet, section The technology change). A build step derives a seven-metal
platform from the installed ASAP7 platform, outside the repository, and removes those layers from
the technology LEF, the layer map, the RC tables and the router set-up. The kit's DRC and LVS
decks apply unchanged. Signals and the power grid share M1 to M7, and nothing is drawn above M7.

Outline
~~~~~~~

The outline is a rectangle 1.4 times as wide as it is high, sized for 48% utilization. The
utilization is the standard-cell and macro area over the core area less the keep-out. The estimate
that follows fixes the plan. The outline itself is derived from the synthesized netlist by the
floorplan script at RTL freeze, and recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um2)
   * - standard cells after scan (estimate, about 0.14 um2 a cell)
     - 7,000
   * - 8 matcher SRAMs, 8.36 x 33.6 um each
     - 2,247
   * - frame SRAM, 33.25 x 46.8 um
     - 1,556
   * - total placed area
     - 10,803
   * - core less keep-out at 48%
     - 22,507

The keep-out is 10% of the die area. With the die close to the core, the die is then about
22,507 / 0.9 = 25,000 um2, or 187 by 134 um at 1.4:1. A margin of about 1 um between core and die
on every side brings the die near 190 by 136 um, with a core about 188 by 134 um.

At RTL freeze the synthesized netlist holds 70,840 cells (13,280 registers) at ``RANK_SLOTS`` 8,
and 11,121 um2 of standard cells after the scan swap and the port buffers, so the placed area is
14,925 um2 with the macros. The floorplan script sizes the core for 48% of that over the core less
the keep-out, and puts the core 2.16 um inside the die on every side, which places the macros on
the M4 track grid. The outline that follows is frozen with the RTL:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - die
     - 221.184 by 158.220 um (1.40:1), 34,995.7 um2
   * - core
     - 216.864 by 153.900 um, 33,375.4 um2, 30,003.9 um2 beside the keep-out
   * - utilization after placement (run 4), with port and repair buffers
     - 49.7%

The die is larger than the estimate above because the rate matchers and the OPEN queue came out at
about twice their planned cells (run 1).

The hold buffers at the SRAM inputs come on top of this. The kit's macros need about 50 ps of hold
at every corner, which is about five buffers an input. That is 144 inputs for each matcher SRAM and
264 for the frame SRAM, about 7,100 buffers and 500 um2 in all (estimate), and it raises the
utilization to about 50% after repair.

Keep-out
~~~~~~~~

The keep-out for the process monitor of the chip is a rectangle of 10% of the die area, about
2,570 um2 at the estimated die, centered on the north edge. Placement is blocked in it, and routing
is blocked on M1 to M5 and V1 to V5. Only M6 and M7 cross it. The floorplan script sets its width
and depth from the die and records them in runs/.

Macro placement
~~~~~~~~~~~~~~~

Four matcher SRAMs stacked are 4 x 33.6 = 134.4 um, more than the core height of about 134 um, with
no room left for routing between them. Each side therefore takes a block of two columns of two
SRAMs, 67.2 um high, in link-layer order (phys 0 to 7 on the west side, 8 to 15 on the east).

The kit's macros have every signal pin on their west edge, on M4. A macro whose pins face east is
placed mirrored about the vertical axis (``MY``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - macro
     - pins face
     - orientation
   * - outer column, west side
     - the die edge (west)
     - ``R0``
   * - inner column, west side
     - the core (east)
     - ``MY``
   * - inner column, east side
     - the core (west)
     - ``R0``
   * - outer column, east side
     - the die edge (east)
     - ``MY``
   * - frame SRAM
     - the allocator (east)
     - ``MY``

The two rate matchers of each outer SRAM sit in the strip between the die edge and the column,
beside the link pins. Those of each inner SRAM sit inboard of it. The gap between the columns is
for routing on M5 to M7 only. Each SRAM needs room beside its pin edge for its hold buffers, about
720 cells (about 50 um2) for a matcher SRAM.

The macros obstruct M1 to M4, and M5 and M7 run north to south, so every signal that crosses a
block from east to west does so on M6. Over the 67.2 um of a block there are 1,050 M6 tracks, and
840 after the grid takes its 20%. At most about 580 signals cross it on each side (estimate): the
receive ports of the eight phys (288), the transmit ports of the four phys of the inner column
(144) and the crossbar outputs to the four rate matchers of the outer column (about 144).

The crossbar spans the middle of the core, south of the keep-out. The frame SRAM stands on the south
edge left of center, with its pins facing east toward the allocator.

Pin edges
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - pins
     - count
     - edge
   * - phys 0 to 7, receive and transmit interleaved by phy
     - 576
     - west, in link-layer order from north to south
   * - phys 8 to 15, receive and transmit interleaved by phy
     - 576
     - east, in link-layer order from north to south
   * - OPEN bus
     - 75
     - south, below the frame SRAM
   * - response bus
     - 18
     - south, below the allocator
   * - APB
     - 81
     - south, east of the response bus
   * - clocks, resets and test
     - 22
     - south

The 576 pins of a side edge are about one every 0.23 um, or one in five M4 tracks.

Power grid
----------

The grid has followpin rails on M1 and M2 and straps on M5, M6 and M7, with nothing above M7. The
M5 straps cross the macros and connect to the macro supply rails on M4. Straps on M6 and M7 may take
at most 20% of their tracks over the core. At a pitch of 0.064 um on both layers, that is about
590 of the 2,930 M7 tracks across the core width and about 420 of the 2,090 M6 tracks across its
height. The signals that cross the matcher SRAM blocks on M6 are counted against what remains.

M1 to M5 stop at the keep-out, and M6 and M7 cross it.

The M6 and M7 straps are 0.544 um wide, the widest that the technology LEF allows, in VDD and VSS
pairs at an 8.64 um pitch. Both layers close to a 5.76 um pitch where the matcher SRAM blocks
draw their current: M6 across the rows of the blocks, and M7 across the west and east strips that
hold them. The grid script finds the blocks by query. This takes 19.1% of the M6 tracks and 18.6%
of the M7 tracks over the core. Each M6 to M7 crossing is filled with cuts 78 nm apart, the
closest that the DRC deck allows. The M5 straps over the macros are 0.216 um wide.

The supplies are fed at bump points on M7, every 50 um for each net. The two nets' bumps stand
half a pitch apart in x and in y, and the pattern is centred on the die, which gives VDD five
columns of four bumps and VSS four columns of three. Each bump is taken as a 16 um pad that feeds
the M7 straps of its net beneath it where they cross the net's M6 straps.
``scripts/power_sources.py`` writes these points into the sign-off configuration from the final
DEF. The static IR analysis uses them, with 3 mW for each matcher SRAM and 5 mW for the frame SRAM
(29 mW of macro power in all) and the cell power of the workload. The static drop must be within
3% on each rail.

Compact derivative
------------------

The expander's cost-down asks for the block on a die of at most 80% of release 1.0's. The compact derivative
``allier_ecm_compact`` is the same RTL, netlist, testbench, pin order, macros, clocks, modes and
targets as release 1.0, on a die of at most 28,000 um2 instead of 34,996 um2. It is built as the
flow variant ``compact`` (``make finish FLOW_VARIANT=compact``, and so on for ``signoff``,
``targets`` and ``handoff``), with its settings in
``flow/compact.mk``, its results in a folder of their own and its sign-off configuration in
``signoff/allier_ecm_compact.toml``. The base level and its layout stay as released.

Compact outline
~~~~~~~~~~~~~~~

Release 1.0 filled 49.8% of its core beside the keep-out once placed, with no global-route edge
short of tracks and 34 ps of setup slack at SS, so a higher utilization was expected to close. The floorplan script sizes the derivative's die from the frozen netlist as it sized
release 1.0's, at a target utilization of 62% instead of 48%. The area of the netlist counts every
flip-flop at the size of its scan twin.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - release 1.0
     - compact
   * - standard cells and macros of the netlist (um2)
     - 14,404.9
     - 14,404.9
   * - target utilization
     - 48% (outline frozen at RTL freeze)
     - 62%
   * - die (um)
     - 221.184 x 158.220
     - 195.372 x 139.590
   * - die area (um2)
     - 34,995.7
     - 27,272.0
   * - core (um), 2.16 um inside the die
     - 216.864 x 153.900
     - 191.052 x 135.270
   * - core beside the keep-out (um2)
     - 30,003.9
     - 23,231.0
   * - keep-out, 10% of the die, north centre (um)
     - 66.420 x 52.920
     - 58.644 x 46.710
   * - utilization at the floorplan
     - 48.0%
     - 62.0%
   * - utilization placed, with port and repair buffers
     - 49.8% (run 11)
     - 64.2% (run 14)

A die of 28,000 um2 at 1.4:1 is at most 141.42 um high, which leaves room for a core of 507 rows.
At 62% the script rounds the core up to 501 rows (0.27 um each) and 3,538 sites (0.054 um each),
and the die keeps 728 um2 of the limit in hand. The script stops the floorplan if the die exceeds
``DIE_AREA_LIMIT``. Placement takes a target density of 0.65, because the placer needs at least
0.616 in this core (its minimum feasible density), above the base's 0.60. The port buffers raise
the 62% of the floorplan to 64.2% once placed, and the tree and repair to 67.4% once routed.

Compact macro placement
~~~~~~~~~~~~~~~~~~~~~~~

The macros keep their arrangement: a block of two columns of two matcher SRAMs on each side,
outer pins to the die edge and inner pins to the core, and the frame SRAM on the south edge left
of centre with its pins facing east. What changes is where each block stands.

The supply bumps of both nets stand every 25 um across the die, VDD and VSS alternating, with the
pattern centred on the die. On the compact die the columns fall at x = 10.19, 60.19, 110.19 and
160.19 um for VDD and 35.19, 85.19, 135.19 and 185.19 um for VSS. A block placed by its strip
width alone, as in release 1.0, would have one net's column over it and the other's 22 to 28 um
away (*allier-ecm design review*, C-1). The script therefore centres each block midway between a
VDD and a VSS column, at the midpoint nearest the die edge that still leaves the outer strip as
wide as its rate matchers need. That puts the blocks at x = 38.29 to 57.07 um and 138.29 to
157.08 um, each with a column of each net 3.1 um beyond its two long edges, and leaves outer
strips of 36.1 um.

The west block then overlaps the frame SRAM in x. A row of full width between them, as in release
1.0, would push the frame SRAM across the die's centre, so both blocks stand north of it instead,
just clear of its halo (y = 51.84 to 120.00 um). They stand no higher, because each step up takes
the north SRAMs further from the VSS bump row at y = 82.30 um, and the drop on VSS was largest
there (run 14).

Compact pin edges
~~~~~~~~~~~~~~~~~

The pins keep the order and layers of release 1.0 and spread over the shorter edges.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - pins
     - count
     - release 1.0
     - compact
   * - phys 0 to 7, west, M6
     - 576
     - 153.9 um, a pin every 0.267 um
     - 135.3 um, a pin every 0.235 um (3.7 M6 tracks)
   * - phys 8 to 15, east, M6
     - 576
     - 153.9 um, a pin every 0.267 um
     - 135.3 um, a pin every 0.235 um (3.7 M6 tracks)
   * - OPEN bus, south, M5, under the frame SRAM
     - 75
     - 33.25 um, a pin every 0.443 um
     - 33.25 um, a pin every 0.443 um
   * - response bus, south, M5
     - 18
     - 13.3 um, a pin every 0.737 um
     - 11.7 um, a pin every 0.651 um
   * - APB with ``pclk`` and ``presetn``, south, M5
     - 83
     - 35.4 um, a pin every 0.427 um
     - 31.3 um, a pin every 0.377 um

Compact power grid
~~~~~~~~~~~~~~~~~~

M6 and M7 keep the strap width and the 8.64 and 5.76 um pitches of release 1.0, and M6 stays at
5.76 um across the rows of the blocks. The fix of *allier-ecm design review*, C-2, allows no M6
pitch closer than 5.04 um there, because a denser one leaves too few tracks for the estimated
crossing signals, and the floorplan check holds it (``PDN_BLOCK_M6_PITCH_MIN``). On the compact core the release 1.0 formulas give 20 M6
pairs (19.7% of the M6 tracks) and 29 M7 pairs (20.4% of the M7 tracks, which the floorplan stage
rejected in run 14). The dense M7 of release 1.0 ran from each die edge to the far side of its
block, because that block's supply came from columns about 25 um off. On the compact die each block
has a column of each net 3.1 um beyond its edges, and the outer strips have columns of their own.
Dense M7 straps therefore span only each block and the reach to its two columns, a quarter bump
pitch either side of its centre, and the outer strips keep the sparse pitch. That gives 26 M7 pairs,
18.3% of the M7 tracks.

The M6 band over each block holds 1,065 M6 tracks. The straps take 252 of them, which leaves 813.
In the routed layout of run 14, 100 signal nets cross the west block and 191 the east block on one
M6 wire (125 and 212 in release 1.0), so the band is far from full.

The drop was estimated on the first compact layouts by sign-off's IR check alone, with the bump
points of each layout (run 14).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - layout
     - VDD
     - VSS
   * - release 1.0 (run 11)
     - 2.47%
     - 1.81%
   * - compact, blocks clear of the frame SRAM's rows (run 14, ``c1``)
     - 1.91%
     - 2.97%
   * - compact, blocks clear of its halo (run 14, ``c2``)
     - 1.88%
     - 2.34%

On both compact layouts the worst point was the north SRAM of the east block's outer column for VSS
and the south SRAM of the west block's outer column for VDD.

The worst VSS point is the north SRAM of the east block's outer column, whose centre lies 21 um
from the nearest VSS bump row and 4 um from a VDD row.


Functional ECO 1: bad destination
---------------------------------

The SAS standard's expander connection manager answers an OPEN that would leave through the
expander port that received it with OPEN_REJECT (BAD DESTINATION). Releases 1.0 and 1.1 do not.
Where the source phy is the only phy of its destination port with its link up they answer with a
reject for no destination, and where the source belongs to a wide port with another phy up they
grant a connection back into the same port. Release 1.2 adds the check as a functional ECO on the
routed layouts of both levels, ``allier_ecm_eco1`` from release 1.0 and
``allier_ecm_compact_eco1`` from release 1.1. *allier-ecm interface* gives the new result code 4,
the order of the checks and the two new rows of the order table.

The released RTL, testbench, models and flow scripts stay as they are, so that ``make`` still
rebuilds both released databases unchanged. The change to the RTL, the testbench and the models
is a set of patches in ``eco/eco1``, which ``make eco1-source`` applies to a copy in
``build/eco1/source``. ``ECO=eco1`` selects the ECO level of either layout for ``signoff`` and the
targets (``make signoff ECO=eco1``, with ``FLOW_VARIANT=compact`` for the compact level).

Change
~~~~~~

The arrival check is made in the OPEN queue's shared checker, which the arrival and the recheck
after an update both use. The checker already builds the in-port vector (``PORT`` of each phy
equal to the OPEN's port) and the decoded source for its no-destination check. The new check
takes the bit of the in-port vector that the decoded source selects, and a set bit answers with
code 4 ahead of the no-destination and rate checks. The arrival's pending-source and link checks
stay in front of it, and the recheck keeps the link check in front.

The allocator checks its window after an update in a walk, one slot a cycle, and no pass runs
until the walk has ended. The walk builds the in-port vector of the walked slot's port under the
new configuration for its no-destination check, and the first form of the ECO took the decoded
source's bit of that vector. That vector arrives late in the cycle, and the first layouts missed
setup by about 400 ps at SS behind it (run 17). The walk therefore checks the next slot a cycle
ahead: it selects the next slot's source and port, looks up the source's ``PORT`` and compares,
and registers the result for the walk's next cycle. The first slot is checked in the cycle in
which the update is applied, against the bank being applied, because the walk starts in the cycle
after. No slot is loaded and no update is applied while the walk runs, so the slot and the
configuration stay as they were checked. A slot that fails the check is answered with code 4 in
the walk.

Because the walk ends before the next pass, a window slot whose source has moved into its port
never takes part in a pass, and no extra gating of the pass's rows is needed. A queued OPEN is
rechecked while passes go on, and its source phy stays a pending source until then
(*allier-ecm design review*, E-2). No claim can take that phy meanwhile, because no OPEN enters the
window, where it would be ranked, until the recheck has ended. The recheck therefore answers it
with code 4.

The result needs a third bit where the allocator holds its answer codes. The released netlist
keeps registers whose value is constant, so the queue's decision and reject registers and the
response FIFO's 16 words and output register already have a flip-flop for bit 2, with its input
held at 0. Only the eight answer codes of the window (``RANK_SLOTS`` of 8) gain a flip-flop, and
the walk's registered check a ninth.

Gate-level form
~~~~~~~~~~~~~~~

The patched RTL keeps each released function that the change extends on a net of its own, marked
to be kept by synthesis and named ``*_released``: the walk's reject and its 2-bit answer code in
the allocator, and the checker's result and the recheck's failure in the OPEN queue. The checker
gives its new loopback bit on a port of its own, and the queue puts code 4 ahead of the released
result. Synthesis of the patched RTL then has a net for each released function beside the new
term, and the patch can join the new term behind the released net instead of rebuilding the
logic in front of it. This is the form in which the change is cheapest and adds the least delay:
the walk's reject, for example, gains one gate behind its released net, and every register that it
reaches (slot states, reservations, answers) follows from that one join. The form changes no
function: the netlist synthesized from it was proved equal, point for point, to the one
synthesized from the patch without the kept nets (run 20).

Size estimate
~~~~~~~~~~~~~

The estimate counts functional cells (gates and flip-flops) of the patch, from the first form,
in which the walk took the source's bit of its own in-port vector, and leaves out the buffers that
timing repair adds. The targets below were derived from it before the patch was written, and stay.
The walk's registered check of the final form adds a select of the next slot's source and port, a
16-to-1 lookup of a 4-bit ``PORT`` and a compare, about 60 to 90 gates and one flip-flop more.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - part
     - gates
     - flip-flops
   * - checker: source bit of the in-port vector, code 4 ahead of the other results
     - 12 to 24
     -
   * - queue: decision and reject registers' bit 2, accept and recheck decisions
     - 6 to 10
     -
   * - walk: the source's bit of the walked in-port vector, reject and answer code
     - 14 to 24
     -
   * - answer codes: bit 2 of each of the 8 slots, with its next-state logic
     - 8 to 16
     - 8
   * - drain lanes: bit 2 of the two lane words, selected from the 8 slots
     - 12 to 22
     -
   * - response FIFO: bit 2 of each entry's input, and of the output register's read
     - 21 to 40
     -
   * - total
     - 73 to 136
     - 8

The patch also replaces released gates whose function changes (the old result encodings and the
walk's code logic), which are removed. Their number is estimated at up to the number of gates
added.

ECO targets
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - target
     - limit
     - checked by
   * - functional cells added (gates and flip-flops)
     - at most 216 (1.5 times the estimate's 144)
     - ECO run record
   * - flip-flops added
     - 8, each a scan flip-flop on a core chain
     - ECO run record, scan check
   * - functional cells removed
     - at most 144
     - ECO run record, sign-off frozen
   * - start cells moved
     - none
     - sign-off frozen (placement)
   * - nets rerouted
     - at most 1,000
     - ECO run record
   * - setup and hold
     - no negative slack at any corner, in both modes
     - sign-off timing
   * - hold at FF inside the block
     - at least 6 ps, as for the released levels
     - sign-off timing, ECO run record
   * - released final DEFs
     - byte-identical to releases 1.0 and 1.1
     - SHA-256 of each rebuilt DEF

Frozen layout
~~~~~~~~~~~~~

Each ECO level's sign-off configuration includes its level's limits unchanged and keeps, against
the released final DEF, the ports, the pin shapes and their order on each edge, the die and core
outline and the placement of every start cell. The released gates that the patch removes are
exceptions, because their function is replaced, and ``scripts/eco_frozen.py`` lists them by name
from the patch. The ECO also removes the filler and decap cells under each new cell, because the
final database is filled (about a third of each core is filler and decap) and a new cell needs
their sites, and fills the gaps again with new filler cells. The frozen check leaves fill out of
its placement item and fails on an exception that matches no change, so these cells are counted
in the ECO's record and not listed.

The netlist, the logic and the clock tree are not kept, because a functional change and eight new
flip-flops change all three. The equivalence check proves the final netlist equal to the netlist
synthesized from the patched RTL.

ECO flow
~~~~~~~~

``scripts/eco_patch.py`` compares the released level's routed netlist with the netlist synthesized
from the patched RTL. Both are simulated on the same 8,192 random values of the ports, register
states and macro outputs, with ``scan_en`` held at 0 and ``test_mode`` free, as the equivalence
check has them. A register, clock-gate enable or macro input whose input differs is a changed
point. For each, the script replaces the released net closest to the change whose loads then all
take the new values, and builds the new value from the synthesized gates back to nets that the
released netlist already has. Released gates that drive nothing afterwards are removed.

The simulation only proposes. A SAT solver proves each step, with register states, macro outputs
and ports as free variables shared by name between the two netlists:

#. Before the search, every point that the patterns show unchanged is proved unchanged. The
   counterexample of each one that the solver refutes becomes a pattern, so that the search sees
   the point as changed. (For this change, 64 of the 198 changed points showed no difference on
   the random patterns.)
#. A released net stands in for a synthesized one only once the solver proves them equal, and
   a replacement is kept only if every point behind it that it claims to meet, or that was met
   before, is proved equal to the synthesized netlist.
#. Joins come first: for each synthesized net named ``*_released``, the released net with the
   same or the inverted signature is replaced, for all its loads at once, by the synthesized gate
   that joins the new term to it, or by that gate's other input joined to it with one gate. The
   replacement is kept only if the solver proves every point behind it, as in the step before.
#. At the end every point and every new register input is proved again with a fresh solver. A
   point that is refuted or undecided is rebuilt from the synthesized gates and proved once more,
   and the script fails if any point is left unproved.

``tests/eco/test_eco_proof.py`` checks the simulation and the proofs on small netlists, among them
a difference that no random pattern shows and one behind a macro's bus output, which the proofs
must refute, and runs the whole script on a change kept apart on a ``*_released`` net, which it
must join with two gates. Sign-off's ``equiv`` and ``rtl`` checks of the finished layout remain the
proof that counts.

``flow/eco/functional_eco.tcl`` applies the patch to the released final database, as one script
for both levels:

#. It checks that the keep-out's routing blockages on M1 to M5 and V1 to V5 are present, and
   creates any that are missing.
#. It creates the new cells and nets, moves the changed inputs and removes the replaced gates.
#. It places each new cell on the nearest row span, next to the cells it connects to, that holds
   only filler and decap cells. It removes those cells, and moves no other cell.
#. It makes each new flip-flop a scan flip-flop. The flip-flop takes the clock branch and scan
   enable of the nearest released flip-flop on the same clock, and joins the shortest core chain
   just ahead of that chain's flip-flop nearest to it, so that the chains stay balanced.
#. It routes the touched nets incrementally, globally and then in detail, after filling the gaps
   again.

The released timing ECO check then extracts the routed design, and ``flow/eco/functional_repair.tcl``
repairs setup and then hold, with every released cell locked in place so that no start cell
moves. It first sizes and buffers the ECO's own cells at any size, with the released cells marked
untouchable, because the patch takes its gates at the synthesized netlist's sizes, which are too
weak for the loads and wires of the released layout. It then repairs every cell within its
footprint (threshold voltage only), so that no released cell grows, and aims hold at the 6 ps
that chip integration needs instead of the flow's 10 ps. The released final steps then write the
DEF, netlist, parasitics and GDS.


Verification
------------

The specification and the reference model come before the RTL. The top-level testbench is written
from this specification and *allier-ecm interface* by someone other than the RTL author, and checks
the RTL against the reference model.

Reference model
~~~~~~~~~~~~~~~

The reference model covers the connection protocol: arrival checks, ranking, allocation and
claims, connections, closes, link-down and configuration updates. For each OPEN it predicts the
response and the forwarded frame, and for each connection the dwords on ``tx``. Where
*allier-ecm interface* leaves an outcome or an order free, the model accepts any of the allowed
ones. A cycle model of the rate matcher and its shared macro checks the read buffer, the
slot sharing and the data latency budget.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the connection protocol at three phys with one two-phy wide port, the
smallest size at which OPENs collide. They check ownership, data, order and deadlock. ``make model``
runs them, outside CI.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - model
     - content
   * - message model
     - the OPENs, responses, closes and configuration updates as messages between the phys and
       the allocator. A message that a state does not expect is an error.
   * - pipeline model
     - the allocation pass cycle by cycle, with the phy state table, the slot valid bits and the
       pending-source vector, and only the stalls and bypasses given here. Closes and
       configuration updates write the table while passes run.

The models have not been run yet. Each counterexample they give becomes a testbench run.

Testbench runs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - content
   * - ``workload``
     - all 16 phys at full rate in 8 connections, both slot phases, with a ``tx_ready`` pause
       before the measured window. It gives the activity for power.
   * - ``uncontended_open``
     - one OPEN with no contention, and the forwarded frame against the frame sent
   * - ``contention``
     - ranking under contention, with equal keys and equal SAS addresses
   * - ``wide_port``
     - wide ports, with back-to-back passes on one port
   * - ``crossing_opens``
     - crossing OPENs, a cycle of four, and an OPEN that arrives during a window load
   * - ``config_change``
     - rejects, link down, a lowered rate, a map change and an ``apb`` reset under pending OPENs
   * - ``rate_mismatch``
     - idle insertion between phys at different rates
   * - ``backpressure``
     - ``tx_ready`` and ``resp_ready`` held low at random
   * - ``close_link_down``
     - closes in both orders and link-down in mid-connection
   * - ``apb``
     - every register, unmapped addresses and ``CONFIG_BUSY``
   * - ``core_reset`` and ``apb_reset``
     - each reset alone in mid-traffic, and an access in the first cycle after it ends

Every run that grants an OPEN compares the eight forwarded dwords with the frame that it sent.
The runs check that no phy has two partners and that no phy moves more than two dwords in any three
cycles.

The ``workload`` run prints ``FIGURE phy_dwords_per_kcycle N``, the lowest of the 32 streams'
rates, which must be at least 666. A stream's rate is its data dwords in 6000 cycles, counted from
240 cycles after the end of a ``tx_ready`` pause, scaled to 1000 cycles and rounded down. It is not
the count of a single window of 1000 cycles. A phy at full rate moves 2 dwords every 3 cycles,
666.7 per 1000, so a single window of 1000 cycles at full rate holds 666 or 667. In the run every
stream moved 4,000 dwords in the 6000 cycles, and no window of 1000 cycles within them held fewer
than 666 (commit 9f1b776). The ``uncontended_open`` run alone prints ``FIGURE open_accept_cycles
N``, the connection latency defined above.

Own tests
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - test
     - content
   * - data latency test
     - the data latency budget with back-to-back offered traffic on ``rx``
   * - allocator array unit test
     - the 16x16 array with every priority diagonal, and wide ports of 2 and 4 phys
   * - scan shift simulation
     - a pattern shifted through every chain
   * - four-state reset simulation
     - no control output is unknown after reset
   * - SLVT share
     - the share of SLVT cells in the routed netlist
   * - floorplan check
     - utilization, keep-out, pin sides, macro places and orientation, scan chains, routing
       layers and strap tracks of the placed design, in CI
   * - GDS layer check
     - no shape or via above M7 in the final GDS

The block is one flat level, so no flat timing run across levels is needed.

Sign-off
~~~~~~~~

CI runs the sign-off command on the ``lock``, ``design`` and ``bench`` checks, with mutants
from the first landing whose testbench passes and coverage from RTL freeze. It also runs the flow
through global placement and the early sign-off check on its result, and proves the netlist of
that flow equal to the RTL. ``make signoff`` rebuilds the block from a clean checkout to GDS and
runs the whole sign-off command and the own tests. It runs outside CI.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - target
     - limit
     - checked by
   * - ``core`` timing at 900 MHz, ``apb`` at 100 MHz, both modes
     - no negative slack
     - sign-off timing
   * - throughput
     - ``phy_dwords_per_kcycle`` at least 666
     - ``workload``, sign-off goals
   * - connection latency
     - ``open_accept_cycles`` at most 12
     - ``uncontended_open``, sign-off goals
   * - data latency
     - at most 8 cycles
     - data latency test
   * - cells
     - about 50,000
     - cells by module at the first synthesis (runs/), sign-off size
   * - SLVT share
     - at most 25% of cells
     - SLVT share
   * - static IR drop
     - 3% on each rail
     - sign-off IR
   * - strap tracks on M6 and M7
     - at most 20% over the core
     - floorplan check
   * - metal stack
     - no shape or via above M7 in the GDS
     - GDS layer check, sign-off routing
