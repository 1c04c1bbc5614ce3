Run 17: first layouts of functional ECO 1
=========================================

Run 17 judged the functional ECO on its first layouts, patch and route first, then the timing
of the extracted layout (``eco_check``) before any timing repair. Every attempt started from the
released final databases, which were rebuilt unchanged (base ``b5ff7695...``, compact
``587da915...``; the compact level was rebuilt once after a run with another thread count had
cleared its results). The patch of every attempt matched the synthesized netlist on all 13,520
compared points and the new registers' inputs over 8,192 random patterns, and its detailed route
was checked by the router.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - attempt
     - change
     - new gates, removed (base)
     - setup at SS before repair (base)
     - routing
   * - a1
     - every changed register's input rebuilt from the synthesized netlist; answer code 3 bits
       wide
     - 499, 241
     - not timed
     - clean
   * - a2
     - bit 2 of each answer code in a register of its own, so that the released registers
       keep their names (a1 renumbered ``answer_code_q`` and changed 16 registers that hold
       the same bits)
     - 467, 157
     - not timed
     - not routed
   * - a3
     - the released net nearest each change is replaced, alone or joined to the new logic by
       one gate
     - 416, 112
     - -913.9 ps
     - clean
   * - a4
     - of several released nets with the same function, the one with the fewest gate levels
       behind it is taken
     - 416, 112
     - -892.6 ps; -107.0 ps after the timing ECO and final steps
     - clean
   * - a5
     - each changed point kept within a gate level of the deeper of its released and
       synthesized logic
     - 475, 155
     - -402.8 ps (compact -420.5 ps; -92.5 ps after a trial repair)
     - clean
   * - a6
     - RTL: each slot compares its source's port in parallel, selected by the walk
     - 757, 55
     - not timed
     - 288 violations left after 64 iterations (more nets than tracks at 134, 37 um)
   * - a7
     - RTL: the walk checks the next slot a cycle ahead into a register; a replacement whose new
       logic already depends on a load of the replaced net is refused (a7's first patch closed
       a loop through one new cell, which the patch's own final simulation caught)
     - 692, 109, and 9 flip-flops
     - -459.9 ps
     - clean

The worst path of a4 and a5 ran from ``walk_index_q`` through the walk's slot select and in-port
vector (about 950 ps at SS), through the new check of the source's bit of that vector (about
250 ps), and on through rebuilt logic of the slot answers into ``drop_src_q`` and
``answer_bad_destination_q``:

.. code-block:: text

   u_allocator.walk_index_q[0]$_DFF_P_/QN          399 ps
   u_allocator._17593_/Y (INVx1, 11 loads)          953
   eco1_cell_341/Y (AO21x2)                        1196   source's bit of the in-port vector
   eco1_cell_547/Y (INVx1, 17 loads)               1433
   eco1_cell_663/Y (AO32x1)                        1712
   u_allocator.drop_src_q[12]$_DFF_P_/D            1767   required 1347, slack -421 ps (compact, a5)

The timing repair of the routed design only resized cells (150 on the compact level), from
-420.5 to -92.5 ps, and a second call reached -57.4 ps. It then padded hold to the flow's 10 ps
with 1,587 hold buffers, which would reroute about 5,600 nets that the change never touched. The
ECO's timing repair therefore aims hold at the 6 ps that chip integration needs.

The check was then taken off the late path. In a7 the walk checks the next slot a cycle ahead
into a register of its own, so the check's result is ready at the start of the cycle in which the
walk answers the slot. The per-slot form of a6 did that too, but its 8 lookups added about 650
cells and left the allocator unroutable. a7 still missed by 460 ps, and its worst path showed why:
it runs from ``slot_valid_q`` through the pass (976 ps), a released ``INVxp33`` that now drives
6 loads with a 296 ps slew, and 7 levels of rebuilt logic of ``drop_src_q`` at the synthesized
netlist's drive strengths, two of them on long wires (188 and 148 ps). The change of the check
itself is no longer on it.

a7 is the layout of run 18. Its timing repair was tried two ways:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - repair
     - setup at SS, final (base)
     - released cells moved
   * - the released ECO stage: sizes free, hold aimed at 6 ps
     - -132.9 ps
     - 26, by legalization around resized cells
   * - released cells locked and sizes kept within their footprints
       (``flow/eco/functional_repair.tcl``)
     - -326.2 ps
     - none

The ECO's targets allow no released cell to move, so run 18 uses the second.

The new testbench run ``bad_destination`` (``make eco1-released-bench``) fails on the released
RTL as it must, with 14 errors, among them:

.. code-block:: text

   BENCH ERROR [cycle 720] OPEN 0 from phy 5 to port 5: expected reject (bad destination) at arrival, got accept
   BENCH ERROR [cycle 1030] OPEN 4 from phy 3 to port 3: expected reject (bad destination) at arrival, got reject (no destination)
   BENCH ERROR [cycle 2579] OPEN 47 from phy 4 to port 6: accept, expected reject (bad destination)
   BENCH FAIL

Not checked in run 17: the full sign-off of any attempt, and equivalence other than the patch's
own simulation.
