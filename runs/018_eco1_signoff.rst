Run 18: sign-off of functional ECO 1, base level
================================================

Run 18 is the full sign-off of ``allier_ecm_eco1``, the layout of attempt a7 of run 17 (the walk's
check registered a cycle ahead, released cells locked in the timing repair), with
``signoff run signoff/allier_ecm_eco1.toml -j 8 --record``. It did not pass: the final netlist
differs from the patched RTL in two registers, the testbench fails on it, and setup misses at SS.
The compact level's ECO layout of the same patch was not finished.

What the ECO changed on the base level, from the patch's report and the layout script's record:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - run 18
     - ECO target
   * - functional gates added
     - 692
     - at most 216 cells with the flip-flops
   * - flip-flops added, scan flip-flops on core chains
     - 9
     - 8
   * - released gates removed
     - 109
     - at most 144
   * - filler and decap cells removed under new cells
     - 833
     - (not counted)
   * - released cells moved
     - none (sign-off frozen: 6 of 6 items passed)
     - none
   * - nets routed again by the ECO, and by its timing repair
     - 1,765 and 2,102
     - at most 1,000
   * - register inputs whose function changed
     - 128 of 13,520 compared
     -

Sign-off (``build/signoff/allier_ecm_eco1/report.json``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.24883 ns (at least 0), u_allocator.queue_victim_q$_DFFE_PP_/QN to
           u_allocator.drop_src_q[8]$_DFF_P_/D; 160 of 28178 endpoints miss, by 17.15 ns in all
   FAIL  gatesim      14 of 24 items passed
           fail final/test=workload: ... BENCH ERROR [cycle 726] no grant for 64 cycles while OPEN 7
           from phy 7 could use idle phy 15
   FAIL  rtl          5 of 6 items passed
           fail registers: 2 of 13542 registers' next states differ from the RTL:
           u_allocator.reserved_q[0], u_allocator.slot_valid_q[1]
   PASS  bench, coverage, mutants, design, structure, crossings, placement, macros, grid,
         routing, drc, lvs, corners, parasitics, electrical, size, lock

The two registers are the cause of the testbench's failures on the final netlist: it passes on
the synthesized netlist. The ``equiv`` check, which compares the final netlist with the synthesized
one register by register, found 57 registers whose next state differs. The patch script chose
released nets as stand-ins for synthesized ones by their values on 8,192 random patterns, and
accepted its own result on the same kind of patterns, so it cannot prove a patch. Two causes were
found after the run:

* The script held ``test_mode`` at 0, where the equivalence check leaves it free. A reset
  synchronizer's output and the reset that it selects then have the same values, and the patch
  took one for the other. With ``test_mode`` free, the script's own simulation of the final
  netlist found 15 register inputs that differ from the synthesized netlist.
* Its patterns were drawn at one density. The script now draws a quarter of them with one bit in
  eight set and a quarter with seven in eight.

A trial layout of the base level with both changes (``base_eco1try``, outside the table) meets the
synthesized netlist on every register input in the script's simulation, but sign-off's ``equiv``
still finds 99 registers that differ. Among them are 48 registers of the pass (``claim_victims_q``,
``row_request_q``, ``claimant_q``) that the change does not touch. The stand-ins chosen in the pass's
wide AND and OR logic agree on every pattern drawn and still differ on rare input combinations. A
stand-in chosen by simulation must therefore be proved equal before it is used, or the patch must
copy the synthesized logic back to registers, ports and macro outputs. Neither was done here.

Setup misses by 249 ps. The worst paths run through the slot answers' logic that the patch rebuilt
at the synthesized netlist's drive strengths, and the repair could only swap cells within their
footprints, because no released cell may move (run 17).

The compact level's ECO layout of the same patch (716 new cells, 897 filler and decap cells
removed) left 174 router violations after 64 iterations, in the rows of the allocator, and the
extraction refused the layout (``RCX-0577 38 faults of the layout``). The layout script now routes
up to twice more where violations are left and stops if any remain.

Releases 1.0 and 1.1 were rebuilt during the run, after the compact and base results had been
cleared by a make call with another thread count, and both final DEFs came out unchanged
(``b5ff7695...`` and ``587da915...``).

Not run: the hand-off views of the ECO levels, ``make eco1-targets``, any sign-off of the compact
ECO level, and a full sign-off of the trial layout (only ``equiv`` and ``rtl`` were started on it,
and ``equiv`` failed).
