Run 11: full sign-off of the final layout, recorded
===================================================

The full sign-off of the layout of commit 92a1399, built with ``make signoff`` in a fresh clone
from an empty build folder. The commit message of ad36fea names e8569e7, which only changed a
comment in the Makefile; the run was made on 92a1399. The layout has the rate matcher that closes
a frame cut short by a break (model finding M2), the functional crossing exceptions from clock to
clock, the shift exceptions from each domain's registers and scan enables, and the ECO stage's
8 ps hold margin, which found nothing to repair (8.0 ps at FF in the flow). After ``make signoff``
had stopped on the combination of ``--release`` with ``--record``, which sign-off refuses, the
command ``signoff run signoff/allier_ecm.toml -j 8 --record`` ran on the same build folder and
took 68 minutes. Its verdict lines:

::

    PASS  slack        36 of 36 items passed, 1211 s
    PASS  power        4 of 4 items passed, 1458 s
    PASS  gatesim      24 of 24 items passed, 1623 s
    PASS  ir           2 of 2 items passed, 1813 s
    PASS  drc          3 of 3 items passed, 2144 s
    PASS  mutants      2 of 2 items passed, 2279 s
            note: survivor 12 (all): rtl/ecm_queue_forwarder.sv:96: ... break_mask[13] stuck at 0 ...
            note: survivor 92 (control): rtl/ecm_queue_forwarder.sv:99: 'break_mask[target_q]' stuck at 0 ...
    PASS  exceptions   3 of 3 items passed, 4079 s
    PASS  clocks       16 of 16 items passed, 4080 s
    PASS  constrained  19 of 19 items passed, 4080 s
    PASS  sdc          21 of 21 items passed, 4082 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS allier_ecm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the frozen outline (``die_area_um2`` 34,996, between 34,995 and 34,996).
``make targets`` on the same layout passed its five checks: SLVT on 0.00% of 83,279 cells, no
shape above M7 on 38 layers, the floorplan check (33 items, 49.8% placed utilization), the scan
shift of 8 chains over 13,328 flip-flops and the four-state reset check (46 control outputs).

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 11
   * - setup slack at SS, ``func`` and ``shift``
     - +33.6 ps, +1280.3 ps
     - +34.2 ps, +1248.8 ps
   * - hold slack at FF, worst of both modes
     - +9.1 ps
     - +9.4 ps
   * - static drop VDD, VSS
     - 2.48%, 1.81%
     - 2.47% (17.3 mV), 1.81% (12.7 mV)
   * - power on the workload
     - 91.9 mW
     - 91.7 mW
   * - cells, synthesized and placed
     - 70,700, 83,539
     - 70,906, 83,279
   * - excepted endpoints, of all timed
     - 33,518 of 70,894
     - 33,580 of 70,973
   * - mutants caught, all and control
     - 96.7%, 95%
     - 96.7%, 95%
   * - RTL lines and branches covered
     - 99.8%, not recorded
     - 99.8%, 99.2%

Power splits as 62.1 mW in the macros (29.0 mW of it their stated power), 12.3 mW in flip-flops,
12.3 mW in other logic and 5.0 mW in the clock tree and clock gates.

Worst paths
-----------

These come from sign-off's own reports (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``), listed by ``make timing-record``. The stage delays are those of the
data path, from the launching clock pin or the input port.

.. list-table:: Setup at SS, ``func``
   :header-rows: 1
   :widths: 28 32 8 32

   * - start
     - end
     - slack
     - slowest stages
   * - ``tx_ready[0]``
     - ``u_matcher_pair[0].u_matcher[0].read_steps[6]``
     - +34.2 ps
     - XNOR2x2 66, FAx1 48, FAx1 46 ps, of 15
   * - ``tx_ready[5]``
     - ``u_matcher_pair[2].u_matcher[1].credit_q``
     - +35.3 ps
     - FAx1 45, OA211x2 44, AO32x1 43 ps, of 16
   * - ``tx_ready[10]``
     - ``u_matcher_pair[5].u_matcher[0].fill[5]``
     - +37.0 ps
     - FAx1 57, OR3x2 51, FAx1 47 ps, of 16
   * - ``tx_ready[10]``
     - ``u_matcher_pair[5].u_matcher[0].credit_q``
     - +37.8 ps
     - FAx1 57, OR3x2 51, FAx1 47 ps, of 17
   * - ``tx_ready[8]``
     - ``u_matcher_pair[4].u_matcher[0].credit_q``
     - +38.6 ps
     - FAx1 94, FAx1 63, FAx1 61 ps, of 12

All five run from a link layer's ``tx_ready`` into its rate matcher. The port budget takes 500 ps
from the mean register arrival, and the rest of the cycle goes to ``take`` and the 7-bit add and
subtract of the fill level and the read steps, whose full adders dominate. To gain margin, compute
the next fill level and read steps for both values of ``tx_ready`` ahead of it and select with it,
so that the port sees one multiplexer in place of the adders.

.. list-table:: Hold at FF, ``func`` (the same paths lead in ``shift``)
   :header-rows: 1
   :widths: 30 34 8 28

   * - start
     - end
     - slack
     - slowest stages
   * - ``u_matcher_pair[7].u_matcher[0].read_word[2][51]``
     - ``u_matcher_pair[7].u_matcher[0].read_word[2][47]``, SI
     - +9.4 ps
     - SDFHx1 clock to QN 36 ps, no gate
   * - ``u_allocator.u_pass.serve_rotated_q[46]``
     - ``u_matcher_pair[7].u_matcher[1].land_steps[3]``, SI
     - +9.5 ps
     - SDFHx1 32 ps, no gate
   * - ``u_matcher_pair[6].u_matcher[1].read_word[2][44]``
     - ``u_matcher_pair[6].u_matcher[1].read_word[2][30]``, SI
     - +9.7 ps
     - SDFHx1 36 ps, no gate
   * - ``u_apb.u_config_request_sync.stage2_q``
     - ``u_allocator.answer_dst_q[25]``, SI
     - +9.8 ps
     - SDFHx4 27 ps, no gate
   * - ``u_matcher_pair[6].u_matcher[1].read_word[2][38]``
     - ``u_matcher_pair[6].u_matcher[1].read_word[2][54]``, SI
     - +9.9 ps
     - SDFHx1 37 ps, no gate

All five are scan chain links, a flip-flop's QN wired straight to its neighbour's SI, which the
functional mode times too. Their slack is the clock-to-output of the launching flip-flop against
the hold time and the clock skew between two neighbours. Every one keeps more than the 6 ps that
the chip needs. To gain margin, raise the ECO stage's hold margin, so that its repair pads these
links with a delay cell.

Clocks
------

Clock arrival at the register clock pins, as sign-off's timing of each corner lists them
(``sink`` rows of ``timing/func/CORNER/sta.tsv``); the spread is the latest less the earliest:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - earliest
     - mean
     - latest
     - spread
   * - ``core``
     - SS
     - 12,869
     - 297.9 ps
     - 310.5 ps
     - 333.3 ps
     - 35.4 ps
   * - ``core``
     - FF
     - 12,869
     - 160.2 ps
     - 170.8 ps
     - 182.8 ps
     - 22.6 ps
   * - ``apb``
     - SS
     - 459
     - 148.8 ps
     - 150.3 ps
     - 152.1 ps
     - 3.3 ps
   * - ``apb``
     - FF
     - 459
     - 79.3 ps
     - 81.5 ps
     - 82.7 ps
     - 3.3 ps

Sign-off's figures are ``clock_skew_ns`` 0.0354, ``port_skew_ns`` 0.0228 and ``clock_slew_ps``
31.3. The SRAM clock pins hang on the register tree and come later than the registers. At
SS they arrive at 319 to 339 ps early and 372 to 395 ps late (derated), the frame SRAM at 292 and
342 ps, and at FF the matcher SRAMs at 169 to 183 ps early and 195 to 212 ps late. That costs the
paths into the SRAMs setup and gives them hold:

.. list-table:: Worst path into and out of the SRAMs (``make timing-record``)
   :header-rows: 1

   * - SRAM
     - setup in at SS
     - setup out at SS
     - hold in at FF
     - hold out at FF
   * - matcher SRAMs 0 to 7
     - +225.5 to +306.7 ps
     - +616.7 to +651.2 ps
     - +18.2 to +23.5 ps
     - +187.5 to +212.7 ps
   * - frame SRAM
     - +125.6 ps
     - +625.4 ps
     - +17.0 ps
     - +170.5 ps

Exceptions
----------

Each exception with the endpoints that sign-off's audit counts for it (``covers`` in
``timing/MODE/SS/audit.tsv``). They add up to ``excepted_endpoints`` 33,580. The endpoints of the
crossings were listed by a timing session on the same layout: from ``core`` to ``apb`` the status
snapshot (``partner_q`` 64, ``connected_q``, ``pending_q`` and ``framing_errors_q`` 16 each) and
three synchronizers' first stages; from ``apb`` to ``core`` the allocator's live configuration
(``live_link_up_q``, ``live_prescale_q`` 16 each, ``live_rate_q`` and ``live_port_q`` 64 each), the
connection state that an update edge writes from the bank (``connected_q``, ``closing_q``,
``draining_q``, ``tx_ended_q``, ``tx_open_q``, ``rx_open_q``, ``break_mask_q``, ``break_hold_q``,
``break_close_q``, 16 each) and two synchronizers' first stages.

.. list-table::
   :header-rows: 1
   :widths: 20 8 30 8 34

   * - SDC line
     - mode
     - exception
     - endpoints
     - reason
   * - func 79, 80
     - func
     - max delay 1111 ps and no hold from ``rst_n``
     - 2 + 2
     - asynchronous reset, into the ``core`` reset synchronizer only
   * - func 81, 82
     - func
     - max delay 10 ns and no hold from ``presetn``
     - 2 + 2
     - asynchronous reset, into the ``apb`` reset synchronizer only
   * - func 89, 90
     - func
     - max delay 1111 ps and no hold, ``core`` to ``apb``
     - 115 + 115
     - crossings through a synchronizer or the held status bank
   * - func 91, 92
     - func
     - max delay 1111 ps and no hold, ``apb`` to ``core``
     - 306 + 306
     - crossings through a synchronizer or the held configuration bank
   * - shift 85, 86
     - shift
     - max delay 10 ns and no hold from ``rst_n``
     - 2,056 + 2,056
     - test mode bypasses the synchronizer, so the reset reaches every ``core`` register that
       has one
   * - shift 87, 88
     - shift
     - max delay 10 ns and no hold from ``presetn``
     - 473 + 473
     - the same for the ``apb`` registers
   * - shift 96, 97
     - shift
     - max delay 10 ns and no hold, ``core`` registers to ``apb``
     - 115 + 115
     - crossings, as in ``func``
   * - shift 98, 99
     - shift
     - max delay 10 ns and no hold, ``apb`` registers to ``core``
     - 306 + 306
     - crossings, as in ``func``
   * - shift 109, 110
     - shift
     - max delay 10 ns and no hold, ``apb`` to the ``core`` scan enables
     - 12,956 + 12,956
     - scan_en's delay against ``apb`` reaching the 12,869 ``core`` registers and 87 clock gates
   * - shift 111, 112
     - shift
     - max delay 10 ns and no hold, ``core`` to the ``apb`` scan enables
     - 459 + 459
     - scan_en's delay against ``core`` reaching the 459 ``apb`` registers

The case analysis on ``scan_en`` and ``test_mode`` (two in ``func``, one in ``shift``) makes up the
rest of the 23 exceptions that sign-off counts and covers no endpoint in the audit. On the layout
of run 9, rebuilt and judged with ``--only exceptions``, the shift crossings, then written from
clock to clock, covered 13,246 and 574 endpoints, most of them scan_en's other-domain copy, which
their reason did not name (commits f0fe971 and 92fbb20).

Not checked
-----------

Not applicable: frozen (nothing is frozen), antenna (the kit has no antenna rules), rebuilt (no
committed view), levels (no hardened block), faults (none listed) and record (this run wrote the
figures). Power and IR drop rest on the macros' stated power, and paths through the macros on their
typical timing views, so those figures are estimates. The DRC deck ran on 74 of the die's 368
windows, as sign-off draws them.
