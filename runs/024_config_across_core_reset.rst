Run 24: the configuration handshake across a short core reset
===============================================================

Run 24 laid out both levels again from commit bd7a2cc, which repairs the configuration handshake
across a ``core`` reset alone (commit 2414f95) and freezes the nets between the ports and their
buffers in the flow, and signed off each with the recorded full sign-off. Every layout figure below
comes from ``make finish THREADS=8`` on that commit.

Cause and repair
----------------

A ``core`` reset cleared the configuration acknowledge and the synchronizer of the request, while
``apb`` saw the cleared acknowledge only two ``pclk`` edges later. When the handshake was idle with
both levels at 1 and a reset of 4 to about 18 core cycles ended inside that window, ``core`` took
the old request level for a new request, while ``apb`` started the next request and reloaded the
bank. ``core`` then applied a bank that had changed less than a core period earlier, and the
assertion ``a_applied_only_when_valid`` failed in one of the two phases of the clocks.

In a ``core`` reset the acknowledge now follows the synchronized request, and that synchronizer
runs through the reset. A request that arrives during the reset is acknowledged without being
applied, and ``core_unconfigured`` still has ``apb`` send the bank again once the reset ends. The
other halves of the two handshakes that a reset clears were read and left as they are. An ``apb``
reset returns the request to 0, but ``apb`` neither loads the bank in its reset nor resets its
copy of the acknowledge, and the returned level reaches ``core`` at least one ``pclk`` cycle after
the request that it replaces, while ``core`` applies a request at most 3 cycles after it sees it.
The status snapshot's ``core`` half has no reset, and ``apb`` skips the first toggle after its own
reset (release 1.3, commit 9b45a05).

Testbench
---------

Runs ``reset_core`` and ``reset_apb``, which sign-off runs together, got four sweeps (commits
6d3de2d to bd147f8):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - sweep
     - what it drives and checks
   * - core reset across a write
     - 320 resets alone of 4 to 20 cycles, falling from about 10 cycles before to 30 cycles after
       the ``pclk`` edge that completes a ``PHY_CONFIG`` write. Each case runs twice, and one of
       the two first makes an extra update, so that the write starts from each level of the
       handshake.
   * - core reset across the update after an earlier reset (three sweeps)
     - a reset of 40 cycles with the write made before it, during it or as it ends. Two cases
       measure when ``open_ready`` rises after it, and 80 more add a second reset of 4 to 20
       cycles at 40 offsets around that rise, half of them after an extra update.
   * - apb reset across an update
     - 28 resets alone of 4 to 9 ``pclk`` cycles, 0.5 to 13.5 ``pclk`` cycles after a write,
       then the registers written again
   * - every core reset case
     - ``open_ready`` rises within 300 cycles, ``CONFIG_BUSY`` clears, the registers read as
       written, and an OPEN gets the accept, the reject for no destination or the reject for an
       unsupported rate that the written value implies

The run grew from about 146,000 to 209,400 core cycles (budget 310,000). With the final
testbench (Verilator, ``make bench``):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - RTL
     - result
   * - ef521b1 (run 23)
     - ``reset_core,reset_apb`` fails: ``a_applied_only_when_valid`` at 48,561 ns, a core reset of
       8 cycles falling 2 cycles before the pclk edge of a write to ``PHY_CONFIG[13]``, after an
       extra update. The other 11 runs pass.
   * - 2414f95
     - 12 of 12 runs pass; the four-state reset check passes

Allowed to run past the first error, on ef521b1 the assertion fails in 3 of the 320 resets of the
write sweep and in 4, 3 and 1 of the 80 second resets of the three sweeps after an earlier reset, the same cases
on each of seeds 1 to 8, since the seed changes the traffic and not the sweep's timing. The
defect shows only through the assertion: in a zero-delay simulation the bank that ``apb`` reloads
in the same cycle gives ``core`` the new values, so no port shows it. After the repair, ``open_ready``
rises 23 cycles after a ``core`` reset in these cases, against 7 on ef521b1, because ``core`` now
waits for the bank that ``apb`` sends again rather than taking the old request level.

Flow
----

The first layouts of 2414f95 met timing, but the compact level's ``--only slack,electrical``
sign-off failed one item: ``port_buffers: 1 ports meet logic with no buffer or pad between:
rx_tag[27]``. Timing repair had rebuffered the port's net with an inverter and left the port
driving an AO32 gate directly. The scan hook now marks do-not-touch every net between a port and
the one buffer that ``buffer_ports`` gave it (1,310 nets), so that repair works behind the buffer
(commit bd7a2cc). A first try froze every port net, ``scan_en`` among them, which ``buffer_ports``
skips because of its case analysis; hold repair could then not buffer ``scan_en`` to a scan enable
pin, and the base level missed hold by 31.7 ps at SS. The final hook leaves such ports free.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - cells
     - registers
     - area with macros (um2)
   * - c8373d3 (run 23)
     - 76,390
     - 14,003
     - 14,037.5
   * - 2414f95
     - 76,557
     - 14,003
     - 14,042.3

Layouts
-------

Both levels keep their outlines, pin orders, macro places, grids and bump plans.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (flow's final report and ``make targets``)
     - ``allier_ecm``
     - ``allier_ecm_compact``
   * - final DEF (md5)
     - ``f8f874325bac...``
     - ``a442518ef1ce...``
   * - setup WNS at SS, hold WNS at FF
     - +45.6 ps, +8.5 ps
     - +32.3 ps, +12.2 ps
   * - cells placed and routed
     - 90,026
     - 91,879
   * - cell area without fill, decap and taps
     - 12,584.2 um2
     - 12,726.3 um2
   * - global routing
     - 21 edges over the held-back share, none short of tracks
     - 801 edges over the held-back share, none short of tracks
   * - detailed routing
     - no violation
     - no violation
   * - utilization of the frozen core at the floorplan, placed and routed
     - 50.5%, 52.3%, 54.6%
     - 65.1%, 67.5%, 71.2% (limit 71.6%)
   * - ``make targets``
     - 6 of 6 passed
     - 6 of 6 passed

Sign-off of the base level
--------------------------

In the working tree at commit a48d097, with the layout above, ``signoff run signoff/allier_ecm.toml
-j 8 --record`` ran every check in 63 minutes, with the compact level's sign-off beside it from
the seventh minute. Its verdict lines, without the notes and the lines not applicable, were
these::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 473 s
    PASS  bench        16 of 16 items passed, 474 s
    PASS  lvs          7 of 7 items passed, 563 s
    PASS  crossings    10 of 10 items passed, 748 s
    PASS  coverage     3 of 3 items passed, 901 s
    PASS  rtl          6 of 6 items passed, 1077 s
    PASS  macros       11 of 11 items passed, 1161 s
    PASS  electrical   13 of 13 items passed, 1228 s
    PASS  parasitics   3 of 3 items passed, 1232 s
    PASS  corners      11 of 11 items passed, 1237 s
    PASS  slack        36 of 36 items passed, 1238 s
    PASS  power        4 of 4 items passed, 1363 s
    PASS  ir           2 of 2 items passed, 1811 s
    PASS  routing      6 of 6 items passed, 2226 s
    PASS  gatesim      24 of 24 items passed, 2634 s
    PASS  drc          3 of 3 items passed, 2760 s
    PASS  mutants      2 of 2 items passed, 2927 s
    PASS  constrained  19 of 19 items passed, 3795 s
    PASS  exceptions   3 of 3 items passed, 3796 s
    PASS  clocks       16 of 16 items passed, 3796 s
    PASS  sdc          21 of 21 items passed, 3797 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS allier_ecm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its 15 recorded figures to runs/signoff.csv. The figures that it reported:

- setup slack at SS +51.1 ps in ``func`` (TT +213.1, FF +295.6) and +1,290.4 ps in ``shift``; hold
  slack +22.3 ps at SS, +15.5 at TT and +8.5 at FF in both modes;
- 76,548 cells synthesized as sign-off counts them, 90,026 placed, 644,652 um of wire;
- power on the workload at TT 92.7 mW: 62.1 mW in the macros, 12.8 in flip-flops, 5.2 in the clock
  tree, 1.2 of leakage;
- static IR drop 2.45% on VDD (17.1 mV, at a matcher SRAM) and 1.82% on VSS, fed at 84 and 70
  bump points;
- DRC on 74 of the die's 368 windows: no marker outside the rules that stock blocks break too
  (52,923 markers in 13 of them); LVS passed;
- lines 99.6% (958 of 962) and branches 98.1% (362 of 369) covered; 29 of 30 mutants caught (one
  more proved equal) and 19 of 20 control mutants, with the forwarder's lines 96 and 99 surviving as
  before.

Sign-off of the compact level
-----------------------------

``signoff run signoff/allier_ecm_compact.toml -j 8 --record`` ran on the compact layout in the
same working tree::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  structure    7 of 7 items passed, 115 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  crossings    10 of 10 items passed, 351 s
    PASS  bench        16 of 16 items passed, 382 s
    PASS  coverage     3 of 3 items passed, 495 s
    PASS  lvs          7 of 7 items passed, 754 s
    PASS  macros       11 of 11 items passed, 773 s
    PASS  equiv        6 of 6 items passed, 1068 s
    PASS  rtl          6 of 6 items passed, 1377 s
    PASS  electrical   13 of 13 items passed, 1467 s
    PASS  parasitics   3 of 3 items passed, 1469 s
    PASS  corners      11 of 11 items passed, 1477 s
    PASS  slack        36 of 36 items passed, 1477 s
    PASS  power        4 of 4 items passed, 1667 s
    PASS  routing      6 of 6 items passed, 1747 s
    PASS  ir           2 of 2 items passed, 2024 s
    PASS  drc          3 of 3 items passed, 2472 s
    PASS  gatesim      24 of 24 items passed, 2483 s
    PASS  mutants      2 of 2 items passed, 2668 s
    PASS  constrained  19 of 19 items passed, 3806 s
    PASS  clocks       16 of 16 items passed, 3806 s
    PASS  exceptions   3 of 3 items passed, 3806 s
    PASS  sdc          21 of 21 items passed, 3808 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS allier_ecm_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that it reported:

- setup slack at SS +44.7 ps in ``func`` (TT +207.9, FF +281.7) and +1,270.7 ps in ``shift``; hold
  slack +17.2 ps at SS, +16.5 at TT and +12.6 at FF in both modes;
- 91,879 cells placed, 662,946 um of wire;
- power on the workload at TT 93.2 mW: 62.2 mW in the macros, 12.8 in flip-flops, 5.3 in the clock
  tree, 1.2 of leakage;
- static IR drop 1.91% on VDD (13.4 mV) and 2.36% on VSS (16.5 mV, at a matcher SRAM), fed at 70
  and 54 bump points;
- DRC on 56 of the die's 280 windows: no marker outside the rules that stock blocks break too
  (43,213 markers in 12 of them); LVS passed;
- coverage and mutants as on the base level.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (sign-off)
     - base, run 23
     - base, run 24
     - compact, run 23
     - compact, run 24
   * - setup slack at SS, ``func``
     - +38.2 ps
     - +51.1 ps
     - +53.0 ps
     - +44.7 ps
   * - hold slack at FF
     - +10.8 ps
     - +8.5 ps
     - +11.0 ps
     - +12.6 ps
   * - cells placed
     - 90,684
     - 90,026
     - 92,096
     - 91,879
   * - wire
     - 642,124 um
     - 644,652 um
     - 643,547 um
     - 662,946 um
   * - IR drop, VDD and VSS
     - 2.45%, 1.86%
     - 2.45%, 1.82%
     - 1.88%, 2.37%
     - 1.91%, 2.36%
   * - power at TT
     - 92.6 mW
     - 92.7 mW
     - 92.8 mW
     - 93.2 mW

``make targets THREADS=4`` passed all six checks on both levels. As before, the one item of the
final floorplan check that is not checked is the keep-out's routing blockages, which the final DEF
does not keep.

Continuous integration
----------------------

On a clone of commit a48d097, with an empty home folder and the system path alone, ``.ci/run``
passed in 29.5 minutes (``test: all steps passed``). Its sign-off check of the sources, testbench,
coverage and mutants passed 4 checks, with lock not applicable in a clone. The commit that adds
this record changes only documents, the run records and the pictures.

Not done
--------

No ECO was tried: both levels were laid out again from the RTL. The layouts of 2414f95 without the
port freeze, whose compact level failed the port buffer item, were superseded and got no full
sign-off. In the four-state simulator, run ``reset_core,reset_apb`` ran once on 2414f95 and
ended with ``BENCH PASS``; ``make bench-sim`` was not used, because its judge fails every run (see
the README). No formal proof of the handshake was run. No release run from a fresh clone was made, and no tag was set for release 1.3.
