Run 16: release run of the compact derivative
=============================================

This was the release run of commit 243d96f, which carries run 15's figures in runs/signoff.csv.
In a fresh clone with an empty build folder, ``make signoff FLOW_VARIANT=compact THREADS=8
SIGNOFF_FLAGS=--release`` built the derivative from synthesis to GDS, ran ``signoff run
signoff/allier_ecm_compact.toml -j 8 --release`` and then ``make targets``, in 53.5 minutes, of
which sign-off took 49. ``make handoff FLOW_VARIANT=compact`` then wrote and read back the views in
73 s. The final DEF of this run is byte for byte the one of run 15 (SHA-256 ``587da915...``). The
verdict lines were these.

::

    PASS  slack        36 of 36 items passed, 878 s
    PASS  ir           2 of 2 items passed, 1260 s
    PASS  drc          3 of 3 items passed, 1460 s
    PASS  mutants      2 of 2 items passed, 1586 s
    PASS  exceptions   3 of 3 items passed, 2912 s
    PASS  clocks       16 of 16 items passed, 2912 s
    PASS  constrained  19 of 19 items passed, 2912 s
    PASS  sdc          21 of 21 items passed, 2914 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS allier_ecm_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    targets: PASS 6 of 6 checks

The clone stood where sign-off finds no locked files beside it, so the lock check had nothing to
compare and counted as not applicable. It was run alone afterwards in the same clone with the
locked files beside it, and passed (3 of 3 items). Nothing stood in signoff/pending. The check
``record`` compared the run's figures with runs/signoff.csv and passed all 17 items. Every figure
equals run 15's, so the README's table of the derivative, which names run 15, needed no change.

``make targets`` passed its six checks with the figures of run 15: SLVT on 0.00% of 84,408 cells,
no shape above M7 on 38 layers, the floorplan check on the placed DEF (36 items, 64.2%) and on the
final DEF (35 items and one not checked, 67.4%), the scan shift of 8 chains over 13,328 flip-flops
and the four-state reset check (46 control outputs).

Hand-off views
--------------

The manifest names commit 243d96f4b073510267a7774ff6aaa920eb49581a with a clean tree. The views
are those of release 1.0, written to ``build/handoff_compact``. Against the views written from run
15's layout in the working tree, every file is equal but the GDS, whose bytes differ only in the
date fields of its library and cell headers. The read-back report, excerpted:

::

    abstract allier_ecm.lef: macro allier_ecm, 195.372 by 139.590 um as the DEF's die, 1348 signal
      pins as the netlist's ports, each on the layer and edge of the pin order, 2 supply pins (VDD,
      VSS), obstructions on M1, M2, M3, M4, M5, M6, M7
    abstract: no shape above M7; the keep-out (68.364 92.880 127.008 139.590 um) is open on M1, M2,
      M3, M4, M5 and obstructed on M6, M7
    GDS allier_ecm.gds: top cell allier_ecm over 221 cells, shapes within the die (0.000 0.000
      195.372 139.590 um), none on M8, M9, V7, V8, V9, and none on M1, M2, M3, M4, M5 in the keep-out
    ss      tx_data[0]      clock to output, late      461.1     460.3       0.8

Each model's arcs met the flat netlist with its SPEF within 0.8 ps. Release 1.1 is tagged ``v1.1``
on commit 243d96f.

Base level
----------

``make targets`` also ran on the base layout, rebuilt with the changed scripts and equal to release
1.0's, with the floorplan check's new items: it passed its six checks, the floorplan check on the
final DEF with 35 items and one not checked at 51.8%.
