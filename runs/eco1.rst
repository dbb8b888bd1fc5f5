======================================
ECO 1: revision 2 on release 1.2's top
======================================

ECO 1 makes revision 2 of the block (interface specification, Revisions) on the top's final layout of release 1.2,
in metal alone (plan, ECO 1). ``make LEVEL=koper_fma ECO=eco1 gds`` builds it in ``build/koper_fma_eco1``: the
patched RTL and testbench copies under ``build/eco1/src``, the resynthesized patched RTL, the ``eco1`` stage on
``build/koper_fma/final.odb`` and the final stage and GDS after it. Figures of release 1.2 are from its release run
at 723db23 (make signoff record).

The change
==========

The ``eco1`` stage checked each tapped net against the registers behind it, took the spares and routed the changed
nets in about two minutes on four threads:

::

   eco: tap _049517_ from 15 registers (u_debug.status_write, u_debug.access_address*)
   eco: tap _052112_ from 3 registers (u_debug.access_state*)
   eco: tap _051883_ from 6 registers (u_debug.bank_write, u_debug.bank_proc, u_proc*_decode.debug_read_issued, u_proc*_writeback.debug_write_issued)
   eco: tap net43098 from 1 registers (u_clk_reset_sync.*)
   eco: spare_14_flop taken, 18.5 um from its place
   eco: spare_14_or2/B relayed by spare_7_buf_1 over 147.9 um
   eco: spare_19_and2 taken, 30.9 um from its place
   eco1: 10 spare cells taken (spare_14_flop, spare_14_inv_1, spare_14_or2, spare_14_ao22, spare_14_and2, spare_11_and2, spare_7_buf_1, spare_14_ao21, spare_19_and2, spare_13_or2)
   eco1: 27 nets changed, 18 of them had wires
   eco1: 0 violations of the routing rules
   eco1: 0 nets over the antenna ratios

The 27 changed nets are the plan's estimate: nine new gate outputs, nine tapped nets with a new load, the spare
flip-flop's output, three read terms that now feed a gate ahead of their register, and the tie nets of sets 7, 11,
13, 14 and 19. Sign-off's frozen check counts 30 rerouted nets, since the router also moved three neighbours
(``_012550_``, ``_018062_`` and ``_049534_``) to make room. No hold repair was needed. The stage stops where a new endpoint has less hold slack than the repair margin
(10 ps). Run once with that floor raised to 100 ps (``ECO_HOLD_FLOOR=100``), it stopped as it should::

   Error: eco1.tcl, 138 eco1: hold under 100 ps on spare_14_flop/D fast, u_status.read_data\[10\]$_DFF_P_/D fast, u_status.read_data\[0\]$_DFF_P_/D fast, u_status.read_data\[1\]$_DFF_P_/D fast

The new paths at the flow's extraction:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``spare_14_flop/D`` (ERROR bit 10)
     - +240.6 ps
     - +144.8 ps
     - +507.4 ps
     - +67.2 ps
   * - ``u_status.read_data[10]/D``
     - +220.4 ps
     - +120.5 ps
     - +546.4 ps
     - +53.2 ps
   * - ``u_status.read_data[0]/D``
     - +228.1 ps
     - +165.1 ps
     - +543.0 ps
     - +79.1 ps
   * - ``u_status.read_data[1]/D``
     - +239.0 ps
     - +171.6 ps
     - +557.1 ps
     - +79.5 ps

Sign-off
========

In the working checkout the change's configuration ran whole once with ``--record``, which writes the figures that
release runs compare against and may not take the release bars. 29 checks passed and one failed:

::

   PASS  frozen       7 of 7 items passed, 309 s
   PASS  bench        16 of 16 items passed, 998 s
   PASS  slack        36 of 36 items passed, 857 s
   PASS  equiv        6 of 6 items passed, 1094 s
   PASS  rtl          7 of 7 items passed, 1337 s
   PASS  mutants      2 of 2 items passed, 3509 s
   PASS  drc          3 of 3 items passed, 3655 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail fma_slot: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL koper_fma_eco1 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The tile had been rebuilt in that checkout since its last sign-off run, with a byte-identical DEF but a new GDS, so
no run of its own had judged the GDS, and the power check left the tiles' 8 x 2.382 mW out (61.455 mW). After a
whole run of the tile under the release bars (SIGNOFF PASS), a run with ``--record`` of the power check alone read
80.509 mW, which replaced that figure. An earlier whole run of the change under the release bars was stopped after
its timing, logic and function checks had passed, to make the record run.

The frozen check found no cell added, removed, resized or moved, and the base layers, placement, clock tree, ports,
pins, pin order and outline of release 1.2 unchanged. It counts 30 rerouted nets. The configuration lists no
exception, because sign-off refuses one that matches no change, and the spares that the change joined keep their
cells and places. The equiv check proved the final netlist equal to the synthesis of the patched RTL, and rtl
matched it to the patched RTL, with 10 of 44,216 points on random cycles as in release 1.2. The mutants ran on the
patched RTL with the copied bench: 27 of 30 caught (90%) and 20 of 20 in control logic, and the three survivors are
release 1.2's. The release run of the change is in the make signoff record.

Tests of the change
===================

The copy's test ``timeout_error`` (seed 12) and the twelve runs of the copied bench pass on the patched RTL, and
sign-off ran them in its bench and gate-level checks. The test sweeps a bank port that frees exactly at the last try
(OKAY, bit clear) and one edge later (SLVERR, bit set), clears the bit, sets it again right after the clear, times
out a write, and reads ERROR after unmapped addresses, after ``rst_n`` at nine offsets around the time-out and after
``ctl_rst_n`` at twelve. It reads ID 0x4B460002. With the copied bench, the RTL of release 1.2 fails every run on the
ID, and ``timeout_error`` also on bit 10 ("read of 4008 returned 00000000, expected 00000400").

The test that the change asks for at the same edge as a clear could not be built, because that edge never comes.
The status write strobe rises only while the debug slave's access is idle, and a time-out only in ``ACCESS_LAST``
of a bank access, and the slave carries one access at a time. ``make eco1-proof`` proves this on the patched debug
slave with both reset synchronizers, ``ctl_clk`` rising on every other ``clk`` edge and every AXI and bank input free,
and its bad case shows that the harness reaches a time-out::

   SBY [build/eco1/proof/same_edge] DONE (PASS, rc=0)
   SBY [build/eco1/proof/same_edge_bad] summary:   failed assertion eco1_same_edge.timeout_never at eco1_same_edge.sv:61.5-61.43 step 129

Hand mutants of the patched RTL, each run on all 13 runs of the copied bench in the simulator:

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - time-out without the issue term
     - killed by ``timeout_error`` (the last-try OKAY read left bit 10 set)
   * - time-out without the control reset term
     - survives: the control reset's first ``clk`` edge never meets ``ACCESS_LAST`` (proved as above)
   * - bit 10 cleared after its event
     - survives: a clear and a time-out never meet
   * - every ERROR bit cleared after its event
     - survives: the bench of the freeze never checks the same-edge rule of bits 0 to 9, where it can occur (a
       bundle error at the edge of an ERROR write); a gap of that bench, listed in the README
   * - bit 10 not cleared by a write of 1
     - killed (ERROR read 00000400, expected 0)
   * - bit 10 not read, or read at bit 11
     - killed (ERROR read 00000000 or 00000800, expected 00000400)
   * - ID left at 0x4B460001
     - killed by all 13 runs

The bench allows twelve runs, and the patched design file runs ``timeout_error`` in place of the second stress seed,
which the design file of release 1.2 keeps. That seed passed on the patched RTL in the simulator.

The project's own equivalence target serves the tile. Run on the change's final netlist against the patched RTL of
the whole top, the checker ended INCONCLUSIVE (exit 2): the 45 free spare flip-flops have no partner in the RTL, and
the synthesis stages of the top do not define the tile. The proof of the change therefore rests on sign-off's equiv
and rtl checks.

DRC of the changed wires
========================

``scripts/changed_windows.py`` compared the final DEF of the change with release 1.2's and found the 30 nets whose
wires differ, the same count as sign-off's frozen check. Their old and new wires pass through 49 of the deck's 608
windows of 10 um. Every other window holds the same shapes as in release 1.2, where the release run and seven draws
judged it or left it unchecked (DRC coverage record). Running one seed again on the same die draws the same
windows, so the change's GDS was checked by the release draw of its whole run and by the seeds of release 1.2's
draws that reached the most of the 49 (8, 14, 5 and 4), and then by two new seeds (16 and 17), each ``signoff run
signoff/koper_fma_eco1.toml --only drc --seed N``. Each judged 122 windows with no marker:

::

   drc coverage: 325 of 608 windows of 10 um judged, 53.5% of the die (376.7 x 159.0 um)
   listed windows: 40 of 49 judged

The nine windows that no draw reached are unchecked. They lie along the relay from ``bank_data[10]`` in the west
to the status registers, in columns 4 to 14 and rows 4 to 6 (column from the west and row from the south edge, each
window 9.91 x 9.94 um): (4, 4), (5, 4), (7, 4), (7, 5), (10, 5), (11, 5), (12, 5), (13, 6) and (14, 5). The router reported no violation on the changed nets, and sign-off's routing check passed on the whole
layout.

Scan
====

ERROR bit 10 is ``spare_14_flop``, which release 1.2 stitched into chain 20 at its place. The change rewired only its
data input, so the chains, their lengths and their order are those of release 1.2, and the bit is shifted and
captured like every other register. No test coverage is lost. The scan shift check of the change's netlist flushed
all 33 chains.

Before and after
================

Release 1.2 from its release run at 723db23, ECO 1 from the runs above in the working checkout on the layouts that
689be45 builds (the release run of the change is in the make signoff record):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO 1
   * - setup at SS, top
     - +37.0 ps
     - +37.0 ps
   * - hold at FF, top
     - +7.6 ps
     - +7.6 ps
   * - flat timing, setup at SS and hold at FF
     - +34.2 and +8.9 ps
     - +34.2 and +8.9 ps
   * - top power at the workload
     - 80.508 mW
     - 80.509 mW
   * - hold buffers at the top
     - 3,409
     - 3,409, each class unchanged
   * - clk at the registers, SS
     - 328.8 ps
     - 328.8 ps
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - cell area at the top
     - 9,785.5 um2
     - 9,785.5 um2
   * - wire length at the top
     - 1,110,590 um
     - 1,111,030 um
   * - nets with other wires
     -
     - 30 (estimate 27)
   * - free spare cells at the top
     - 782 in 46 sets
     - 772 in 46 sets
   * - synthesized cells of the RTL
     - 48,907
     - 49,256 (the patched RTL, the reference of the equivalence proof)
   * - mutants at the top
     - 86.7% to 90%
     - 90% (27 of 30), 20 of 20 in control logic

Left open: the nine DRC windows above, the same-edge test that cannot be built, the two mutants of the change that
survive for that reason, and the project's own equivalence run at the top, which ended INCONCLUSIVE.
