===========================
koper_fma: sign-off run
===========================

The whole sign-off of the top was run twice on four cores. The first run, on a layout whose south row of tiles
took its scan inputs from the top's chains, was stopped after 26 minutes once these lines showed the fault:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 728 s
           fail macros: 16 of 4096 macro inputs differ from the synthesised netlist: u_proc1_slot3/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed, 1000 s
   FAIL  structure    5 of 6 items passed, 80 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...

Every chain now passes its tile first, and the AXI byte address bits, which the slave ignores, are listed as
unread inputs. On the new layout equiv, rtl and structure pass, with lock, size, design, crossings,
placement, coverage, bench, lvs, grid, parasitics, slack (36 of 36 items, every mode and corner with
extracted wires), corners, routing, macros and power (workload activity; each tile with its own run's 2.39 mW).

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2084 s
           fail port_buffers: 21 ports meet logic with no buffer or pad between: bundle0_valid, load_proc, ...

The top's placement buffers no ports, unlike the tile's, so 21 ports drive or are driven by logic directly.
The cure is the tile's: buffer every port in detailed placement and keep those buffers through later repairs.
It stands in the pending list.

The run had not finished drc, gatesim, ir, mutants and levels when the work was landed, after 64
minutes; those checks are unjudged here, not passed. The levels check needs the tile's own whole run to
read PASS on the same GDS, and the tile's last whole run read OPEN. The global routes' residual overflow
(87 tracks beside the feeder crossbar, free tracks left) is no sign-off check and stays open in the
congestion record.

Second layout
=============

The layout was rebuilt at 9ec6df2 with every port buffered, the chains ordered by clock leaf, global routes
without overflow and the wider M8 and M9 mesh (route, congestion and drop records). Its first drop check alone,
on the old layout, had failed at 5.4% and 12.9%, which the drop record explains. The tile's whole run at ac6402d
read SIGNOFF PASS on the same tile GDS, so the levels check could pass.

The whole run of the top, on eight cores, took 59 minutes:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1010 s
           fail pending/port_buffers: nothing fails under the pending row koper_fma:electrical:port_buffers: remove the row
   PASS  slack        36 of 36 items passed, 1020 s
   PASS  gatesim      24 of 24 items passed, 1602 s
   PASS  power        4 of 4 items passed, 1630 s
   PASS  ir           2 of 2 items passed, 2551 s
   PASS  routing      6 of 6 items passed, 3132 s
   PASS  mutants      2 of 2 items passed, 3404 s
   PASS  drc          3 of 3 items passed, 3548 s
           note: the deck ran on 122 of the die's 608 windows; --seed draws others
           note: 116088 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL koper_fma (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every port now has its buffer, so the pending row failed for having nothing left to excuse; it was removed,
together with the row of the removed drop analysis. The run recorded its figures.

.. list-table:: Sign-off figures of the top
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (ps)
     - +43.1 / +165.4 / +217.5
   * - hold slack, SS / TT / FF (ps)
     - +27.7 / +14.1 / +7.3
   * - clock latency at SS, skew, port skew (ps)
     - 371, 55, 28
   * - clock pin slew at TT (ps)
     - 33.0
   * - placed cells, cell area (um2), utilization
     - 61,459, 9,835, 55.3%
   * - power (mW), of it the banks and tiles
     - 80.5, 43.4
   * - IR drop, VDD / VSS
     - 0.98% / 0.90%
   * - cells of all levels
     - 122,704
   * - mutants caught, all / control
     - 86.7% / 100%

Not judged by this run: the rules of the deck outside the 122 windows that the command drew.

Signed-off run
==============

With the stale row removed, the same layout was run whole again in the working tree at ae87b7d, on eight cores in
53 minutes. Every check passed, the lock comparison included, and the figures equal those recorded before:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 1112 s
   PASS  slack        36 of 36 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 2211 s
   PASS  mutants      2 of 2 items passed, 3031 s
   PASS  drc          3 of 3 items passed, 3156 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS koper_fma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clean-checkout run of ``make signoff`` read SIGNOFF PASS on the same layout as well (make signoff record).

Layout with the flow's timing brought to sign-off's
===================================================

The top was rebuilt with the flow's timing correlated to sign-off's (timing correlation record), on the tile's
layout of 944576b, whose own whole run read SIGNOFF PASS on the same GDS. The routed repair found nothing to do
(``eco: before, setup 59.4, hold 7.1``). The whole run in the working tree at 944576b, with the lock compared and
the limits of the RTL freeze (outline goal at most 59,910 um2), took 53 minutes on eight cores:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1002 s
   PASS  ir           2 of 2 items passed, 2112 s
   PASS  mutants      2 of 2 items passed, 2984 s
   PASS  drc          3 of 3 items passed, 3121 s
           note: the deck ran on 122 of the die's 608 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS koper_fma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 9ec6df2
     - 944576b
   * - setup at SS, hold at FF (ps)
     - +43.1, +7.3
     - +59.5, +7.1
   * - placed cells, cell area (um2), utilization
     - 61,459, 9,835, 55.3%
     - 61,548, 9,848, 55.3%
   * - hold buffers
     - 4,680
     - 4,954
   * - power (mW), of it the banks and tiles
     - 80.5, 43.4
     - 81.1, 43.8
   * - IR drop, VDD / VSS
     - 0.98% / 0.90%
     - 0.98% / 0.94%
   * - cells of all levels
     - 122,704
     - 122,685
   * - clock latency, skew, port skew, clock-pin slew at TT
     - not kept
     - 373 ps, 56 ps, 29 ps, 33.8 ps
   * - mutants caught, all / control
     - 86.7% / 100%
     - 90% / 100%

Three mutants survive and stand as misses of the testbench: bit 46 of a trailing-zero count level in slot 1 of
processor 1, the take condition of a load queue, and bit 5 of a feeder's R0 operand tag. The flow's final stage
had read setup +59.4 ps and hold +7.1 ps. Two further runs of the drc check alone drew other windows (DRC coverage
record).

Release 1.1.1
=============

The whole run of the top under the release bars in the release run of 352845d (make signoff record), on eight
cores in the clean clone beside the working checkout, took 29 minutes. Its check lines, as it printed them:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  design       14 of 14 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  crossings    4 of 4 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 133 s
   PASS  rtl          6 of 6 items passed, 326 s
   PASS  grid         7 of 7 items passed, 386 s
   PASS  placement    4 of 4 items passed, 439 s
   PASS  electrical   13 of 13 items passed, 516 s
   PASS  parasitics   3 of 3 items passed, 522 s
   PASS  corners      11 of 11 items passed, 523 s
   PASS  slack        36 of 36 items passed, 524 s
   PASS  lvs          7 of 7 items passed, 597 s
   PASS  macros       11 of 11 items passed, 617 s
   PASS  gatesim      24 of 24 items passed, 652 s
   PASS  power        4 of 4 items passed, 710 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  exceptions   3 of 3 items passed, 1238 s
   PASS  clocks       16 of 16 items passed, 1239 s
   PASS  constrained  19 of 19 items passed, 1239 s
   PASS  sdc          21 of 21 items passed, 1241 s
   PASS  routing      6 of 6 items passed, 1603 s
   PASS  drc          3 of 3 items passed, 1714 s
   PASS  mutants      2 of 2 items passed, 1747 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS koper_fma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Items of its report (``report.json``), as the command wrote them:

.. code-block:: text

   setup/func/SS        0.078709 ns, u_proc0_gang.sec_b[43]$_DFF_P_/QN to u_proc0_slot1/gang_sec_b[2]
   hold/func/FF         0.008209 ns, s_axi_araddr[15] to u_debug.request_address[15]$_DFFE_PP_/D
   hold/func/SS         0.022795 ns, bundle1_data[20] to u_proc1_decode.capture_data[20]$_DFF_P_/D
   port_skew/func/SS/clk  0.026159 ns (at most 0.046875), mean 0.3467; 0 of 779 port registers over
   slew/func/TT         35.041 ps (at most 60); 0 of 13250 pins over
   drop/VDD             1.0086 % (at most 1.5), 7.06 mV at u_proc1_bank2_clock_buffer
   drop/VSS             0.99886 % (at most 1.5), 6.99 mV at u_proc0_bank5_clock_buffer
   total power          80.95 mW on the run test=workload,seed=1, mode func, corner TT
   drc                  the deck ran on 122 of the die's 608 windows; 114847 stock markers in 14 rules, not judged

Not judged by this run: the deck's rules outside the 122 windows drawn (DRC coverage record, for the further
draws), and the banks' own power, which is taken at the specification's 1.5 mW each.
