Run 10: full sign-off of the M2 fix, with narrowed exceptions
==============================================================

The full sign-off of the layout of commit a985d71: the rate matcher that closes a frame cut short
by a break (model finding M2), the crossing exceptions started at the registers in both modes,
scan_en's other-domain copy given exceptions of its own, and the ECO stage repairing hold to
8 ps at FF. The flow was rebuilt from an empty build folder and the bump points regenerated
(``make power-sources``, unchanged). The command was ``signoff run signoff/allier_ecm.toml -j 8
--record``, which took 48 minutes. The verdict was SIGNOFF FAIL, with 27 checks passed and one
failed:

::

    FAIL  exceptions   2 of 3 items passed, 2849 s
            fail paths: 4 of 23 exceptions match no path in any mode: set_max_delay at
            constraints/allier_ecm_shift.sdc:106, set_false_path at ...:107, set_max_delay at
            ...:108, set_false_path at ...:109
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL allier_ecm (not signed off): 27 passed; failed: exceptions; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Cause and fix
-------------

The four failing exceptions were scan_en's other-domain copies, written ``-from`` a clock
``-through [get_ports scan_en]``. The port is the startpoint of those paths, and sign-off finds
no path through it. CI's early check on the placed design of commit f0fe971 failed the same way.
Commit 92fbb20 writes them from each clock to the scan enable pins of the other domain's
registers and clock gates. Sign-off's early check on a placed design then passed, with each shift
exception covering what its reason names (115 and 306 crossing endpoints, 12,956 and 459 scan
enables).

The register-based crossing exceptions of the functional mode were lost in the layout, which
replaces every flip-flop by its scan twin: the placement report timed the crossings as
synchronous paths (-164.9 ps at placement). The routed design was not hurt, because the clock
tree step sources the constraints again, but commit 336ed69 writes the functional crossings from
clock to clock again. In that mode scan_en is held at 0, so they cover the same endpoints.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - setup slack, ``func`` at SS
     - +33.6 ps
     - +44.6 ps
   * - hold slack, worst (FF)
     - +9.1 ps
     - +9.9 ps
   * - static drop VDD
     - 2.48% (17.3 mV)
     - 2.47% (17.3 mV)
   * - power on the workload
     - 91.9 mW
     - 91.8 mW
   * - cells, synthesized and placed
     - 70,700, 83,539
     - 70,906, 84,260
   * - mutants caught, all and control
     - 96.7%, 95%
     - 96.7%, 95%

Power splits as 62.1 mW in the macros (29.0 mW of it their stated power, the rest from their
Liberty tables), 12.3 mW in flip-flops, 12.2 mW in other logic and 5.2 mW in the clock tree and
clock gates (sign-off's ``macro_``, ``sequential_``, ``combinational_`` and ``clock_power_mw``).

The two surviving mutants were the forwarder's lines 96 and 99, as in run 9. This run wrote
runs/signoff.csv in its own work tree, and that file was not kept, since the run failed.
``make targets`` was not run on this layout.
