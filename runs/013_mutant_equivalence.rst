Run 13: equivalence of the two surviving forwarder mutants
==========================================================

Sign-off's mutant check leaves two mutants of the frame forwarder alive in every full run (runs 9
to 12): line 96, bit 13 of ``break_mask`` stuck at 0 in ``break_mask[read_source_q]`` (``capture``),
and line 99, ``break_mask[target_q]`` stuck at 0 in ``hit_active``. Item 3 of the closure issue asks
for a test that kills each, or a proof that it equals the design. This run asked the equivalence
checker for the proof. It gave no answer for either survivor, so both stay undecided.

What was run
------------

On the working tree of the commit that adds this record (the RTL of release 1.0), with an empty
build folder::

    make -j5 mutant-equivalence mutant-equivalence-count_step MUTANT_EQUIV_THREADS=3 MUTANT_EQUIV_BUDGET_S=2400

Five cases ran side by side on 3 threads each (15 of 15 cores), in 30 minutes. For each case the
RTL is written with one line changed (``tests/mutants/write_mutant.py``), synthesized without scan
or layout, and compared with a reference written from the design's own RTL. Both have the top
``tests/mutants/allier_ecm_one_clock.sv``, which drives the APB clock and reset from the core's.
The checker starts both from a reset held for 16 core clock ticks, holds ``scan_en`` and
``test_mode`` at 0, and claims one way: every run of the case from reset is a run of the design
from reset. It compares the nine SRAM macros at their pins alone. ``tools/README.rst``, section
Forwarder mutants, gives the set-up in full, and ``tools/logs/013_mutant_equivalence.txt`` holds
the verdicts and diagnoses as the checker wrote them.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - expected
     - verdict
     - time
   * - original
     - none
     - equal
     - equal, with a checked certificate
     - 51 s
   * - read_error
     - control: a read of an unmapped APB address gives no error
     - different
     - different at ``apb_pslverr``
     - 40 s
   * - capture
     - line 96, survivor
     - equal
     - no answer: the search for a relation between the registers ran out of its share of the
       budget
     - 1,799 s
   * - hit_active
     - line 99, survivor
     - equal
     - no answer, as for capture
     - 1,796 s
   * - count_step
     - probe: bit 1 of the forwarder's dword count step stuck at 0
     - different
     - different at ``rx_ready[13]``
     - 1,763 s

``make mutant-equivalence`` ended with status 2 (FAIL): the two controls came out as expected, the
two survivors did not. An answer of none is not a proof, and nothing here says that either
mutant is equal to the design or different from it.

The probe is a mutant that the testbench catches: the testbench built with the count_step
forwarder in Verilator failed ``+test=uncontended`` at cycle 700 (phy 12, an unexpected dword on
``tx``) and ``+test=workload`` at cycle 663 (phy 8, the same). The checker found that difference
too, at a port that shows it only after an OPEN has been granted and a frame forwarded, so the
set-up reaches that depth within the budget. It did not decide the survivors in the same time.

Trials before this run
----------------------

Two trials on the same day led to this set-up; their logs are not committed.

- With both clocks and both resets named, ``test_mode`` at 0 and the reset held for 16 ticks,
  the checker's verdicts said that no tick of the reset was counted, because it counts reset ticks
  only where one clock drives all registers. The block's reset synchronizers are synchronous, so
  such a reset leaves the design unreset. Original came out equal and read_error different, the
  survivors gave no answer at about 1,760 s, and count_step gave no answer at 2,395 s.
- With a one-clock wrapper written around the synthesized netlists instead of the RTL, the reset
  was counted, but the synthesis stages no longer matched the top and did not guide the search.
  count_step came out different at 1,698 s; the survivors gave no answer at about 1,710 s.

After the run, both survivors ran once more with the checker's registers that no reset sets
chosen after the reset rather than at power-up, as its verdicts suggested, on 7 threads each: no
answer again, at 1,821 s (hit_active) and 1,826 s (capture), with no relation between the
registers found.

The checker's list of the registers that the reset sets chose the reset's length and the constant
on ``test_mode``. With ``test_mode`` free, a reset of 4 or 8 ticks set 4 registers, the
synchronizers' flops, because ``test_mode`` selects between the reset pin and the synchronizer.
With ``test_mode`` at 0, a reset of 8, 16 and 32 ticks set 4,226, 4,322 and 4,322 registers.

Why the checker is not expected to prove them
---------------------------------------------

This section is reasoning from the RTL, not the result of a run.

Each mutant acts only when ``break_mask`` marks exactly one phy of the pair (source, target) that
the forwarder holds: capture when the read stage's source is phy 13 and broken and its target is
not, hit_active when the target is broken and the source is not. ``break_mask`` is the registered
``break_now`` of the allocator, which marks a broken phy together with its connected partner. The
mutants are therefore harmless if a forwarded pair stays connected until a break marks both, or
until the frame's last dword has been forwarded.

A connection ends without a break only when both transmit sides have reported a close. Until the
forwarder is done, the target's rate matcher holds only the frame's DATA dwords, because the
source's receive side opens when the forwarder is done; the target's transmit side can report a
close early only by reading a CLOSE tag out of its buffer that was never written there. In the
real design the buffer, packed into a shared 128 x 64 register file macro, returns what was
written. The checker, which compares the macros at their pins alone, does not know that: to it the
buffer's read data are free, a close can come early, the connection can end while the forwarder
still holds the pair, and a break on a later connection of one of the two phys then marks one side
only. In the checker's model the mutants can thus differ from the design, and no setting of it can
prove them. A proof needs the data path fact that each rate matcher's buffer returns the tags
written, together with invariants of the allocator's connection table (partners symmetric, grants
only to idle phys). The property proofs of ``tests/formal``, which model the macros, ran out of
time at 1,800 s (commit 92a1399).

No test can kill a mutant that is equal to the design, and neither a test nor a proof has shown
that these two are not. Item 3 of the closure issue stays open.
