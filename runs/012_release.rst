Run 12: release run of release 1.0
==================================

The release run of commit ad36fea, which carries run 11's figures in runs/signoff.csv. In a fresh
clone with an empty build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` rebuilt
everything to GDS, ran ``signoff run signoff/allier_ecm.toml -j 8 --release`` and then ``make
targets``, in 4,621 s (77 minutes, of which sign-off took 72). ``make handoff`` then wrote and read
back the views in 85 s. The final DEF of this run is byte for byte the one of run 11. Its verdict
lines:

::

    PASS  slack        36 of 36 items passed, 1471 s
    PASS  ir           2 of 2 items passed, 2233 s
    PASS  drc          3 of 3 items passed, 2680 s
    PASS  mutants      2 of 2 items passed, 2814 s
    PASS  exceptions   3 of 3 items passed, 4304 s
    PASS  clocks       16 of 16 items passed, 4305 s
    PASS  constrained  19 of 19 items passed, 4305 s
    PASS  sdc          21 of 21 items passed, 4307 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS allier_ecm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    targets: PASS 5 of 5 checks
    make handoff rc 0 in 85 s

Nothing stood in signoff/pending, as the release bars require. The check ``record`` compared the
run's figures with runs/signoff.csv and passed all 17 items. Every figure equals run 11's, so the
README's targets table, which names run 11, needed no change:

.. list-table::
   :header-rows: 1

   * - figure
     - runs/signoff.csv (run 11)
     - run 12
   * - setup slack at SS
     - 0.034243 ns
     - 0.034243 ns
   * - hold slack at FF
     - 0.009406 ns
     - 0.009406 ns
   * - power on the workload
     - 91.6592 mW
     - 91.659 mW
   * - synthesized cells
     - 70,906
     - 70,906
   * - cell area, core area, die area
     - 11,739.3, 33,375.4, 34,995.7 um2
     - 11,739, 33,375, 34,996 um2
   * - wire length
     - 601,991 um
     - 601,990 um (6.0199e+05)
   * - timed and excepted endpoints, exceptions
     - 70,973, 33,580, 23
     - 70,973, 33,580, 23
   * - testbench figures
     - 666 dwords per 1000 cycles, 9 cycles
     - 666, 9

``make targets`` passed its five checks: SLVT on 0.00% of 83,279 cells, no shape above M7 on 38
layers, the floorplan check (33 items, 49.8% placed utilization), the scan shift of 8 chains over
13,328 flip-flops and the four-state reset check (46 control outputs).

Hand-off views
--------------

The manifest names commit ad36fea2e183d7aa67a9a98ca881ecf07717f589 with a clean tree. The
read-back report, excerpted:

::

    allier_ecm.v: top allier_ecm, 1348 ports (712 inputs, 636 outputs) in 33 names, 83288 instances
    allier_ecm_synth.v: ... 70915 instances, the same ports as the final netlist
    technology asap7_tech_1x_201209.lef: routing layers M1, M2, M3, M4, M5, M6, M7, none above M7
    abstract allier_ecm.lef: ... 1348 signal pins as the netlist's ports, each on the layer and edge
      of the pin order, 2 supply pins (VDD, VSS), obstructions on M1, M2, M3, M4, M5, M6, M7
    abstract: no shape above M7; the keep-out (77.382 105.300 143.802 158.220 um) is open on M1,
      M2, M3, M4, M5 and obstructed on M6, M7
    GDS allier_ecm.gds: top cell allier_ecm over 221 cells, shapes within the die ..., none on M8,
      M9, V7, V8, V9, and none on M1, M2, M3, M4, M5 in the keep-out
    allier_ecm_func.sdc: clocks core 1111 ps on clk, apb 10000 ps on pclk; the setup check finds
      no port without a delay
    ss model allier_ecm_ss.lib: cell allier_ecm, 1348 pins as the netlist's ports, clocks core on
      clk with arcs to 601 outputs and checks at 659 inputs, apb on pclk with arcs to 18 outputs
      and checks at 31 inputs

    corner  port            arc                        model      flat  model - flat
    ss      tx_data[0]      clock to output, late      453.4     452.7       0.7
    ss      rx_data[0]      setup                      -94.0     -94.0       0.0
    ff      tx_data[0]      clock to output, early     223.2     223.2       0.0
    ff      rx_data[0]      hold                        96.6      96.6       0.0

At every corner each model met its flat figure within 0.8 ps, against the report's bound of 5 ps
or 2%. The models have no arc on the pins that the design does not use (``apb_paddr[1:0]``, the
upper halves of ``apb_prdata`` and ``apb_pwdata``) nor on ``scan_en`` and ``test_mode``, which
their constraints hold at 0.

Not checked
-----------

The same as run 11: nothing is frozen, the kit has no antenna rules, there is no committed view
and no hardened block, and no fault is listed. Power, IR drop and the paths through the SRAMs rest
on the macros' typical views and stated power. The two forwarder mutants survived again.
