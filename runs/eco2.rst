===========================================================
ECO 2: the clk domain's reset behind the debug slave's copy
===========================================================

ECO 2 mends revision 2 on the top's final layout of ECO 1, in metal alone (plan, ECO 2). ``make LEVEL=koper_fma
ECO=eco2 gds`` builds it in ``build/koper_fma_eco2``: the copies under ``build/eco2/src`` with ECO 1's patches and then
ECO 2's, the resynthesized patched RTL, the ``eco2`` stage on ``build/koper_fma_eco1/final.odb`` and the final stage
and GDS after it. The working build was made from a fresh build folder on this machine, and its final DEFs of the
tile, release 1.2 and ECO 1 are byte-identical to those of ECO 1's release run (ECO 1's sum 611523e5).

The fault
=========

In revision 2 the debug slave's readies were gated by ``rst_in_ctl``, a ``ctl_clk`` register that sampled the
``clk`` synchronizer's output, and the ``clk`` logic took its reset from that same output. The output rises after
edge A+1 and the ``clk`` logic acts on it from A+2, but the register captures it only at the first ``ctl_clk`` edge X
at or after A+2, so the readies were still high at X and a request offered there was accepted inside the reset, at
either phase of A. The copied testbench's new test ``reset_accept`` shows it on revision 2's RTL::

   AR accepted at edge 334 (A+3 = X, A odd) while load_ready shows the clk domain in reset

and the same for A even and for AW and W. Gating the readies with the synchronizer's output itself would miss the
port budget: it changes at odd ``clk`` edges, 937.5 ps into the ``ctl_clk`` cycle, and the AXI outputs must be valid
940 ps before the next ``ctl_clk`` edge.

The mend
========

The plan derives that the ``clk`` logic must take its reset at least three edges after the point that the slave
samples. The RTL patch keeps ``rst_in_ctl`` on the synchronizer's output and gives the ``clk`` logic ``rst`` two
flip-flops later, so the ``clk`` domain is in reset at A+4 to R+3 and the readies are low at every ``ctl_clk`` edge
inside it. The interface specification states the new numbering (Clocks and resets, Load port, Reset, Minimum
lengths, Revisions).

The ``eco2`` stage found the synchronizer's output net, its one load that is not a scan link and the crossing
register, and took four spares in about two minutes on four threads::

   eco2: reset tree root rebuffer45458/A on _000007_
   eco2: 4 spare cells taken (spare_11_flop, spare_8_flop, spare_45_inv_0, spare_11_inv_0)
   eco2: 9 nets changed, 7 of them had wires
   eco2: 0 violations of the routing rules
   eco2: 0 nets over the antenna ratios

The synchronizer's inverted output drives an inverter (``rebuffer45458``, INVx5) at the root of the reset tree, and
the crossing register took the true reset from a buffer after it. The second delay flip-flop now drives that root,
and the crossing register takes the true early reset from a spare inverter on the synchronizer's output. The 9
changed nets are the plan's estimate. Sign-off's frozen check counts 11 rerouted nets, as the router also moved two
neighbours (``_019483_`` and ``_036749_``).

The new endpoints at the flow's extraction, and the reset tree's worst setup path before (ECO 1's final layout, from
the synchronizer) and after (from ``spare_11_flop``):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``spare_8_flop/D`` (first delay)
     - +717.0 ps
     - +67.6 ps
     - +821.5 ps
     - +22.7 ps
   * - ``spare_11_flop/D`` (second delay)
     - +650.7 ps
     - +156.4 ps
     - +766.6 ps
     - +75.6 ps
   * - ``rst_in_ctl/D``
     - +704.3 ps
     - +45.4 ps
     - +799.9 ps
     - +24.5 ps (before +56.5)
   * - reset tree, worst path (a bank's hit gate)
     - +89.3 ps (before +118.1)
     -
     - +262.5 ps (before +278.7)
     -

No hold repair was needed. Run once with the hold floor raised to 100 ps (``ECO_HOLD_FLOOR=100``), the stage stopped
as it should::

   Error: eco2.tcl, 120 eco2: hold under 100 ps on spare_8_flop/D slow, spare_8_flop/D fast, spare_11_flop/D fast, rst_in_ctl$_DFF_P_/D slow, rst_in_ctl$_DFF_P_/D fast

Sign-off
========

In the working checkout the change's configuration ran whole once with ``--record``, which writes the figures that
release runs compare against, after a whole run of the tile on the same fresh build (SIGNOFF PASS, 28 passed):

::

   PASS  bench        16 of 16 items passed, 303 s
   PASS  coverage     3 of 3 items passed, 304 s
   PASS  frozen       7 of 7 items passed, 368 s
   PASS  equiv        6 of 6 items passed, 548 s
   PASS  slack        36 of 36 items passed, 762 s
   PASS  power        4 of 4 items passed, 1139 s
   PASS  rtl          7 of 7 items passed, 1402 s
   PASS  gatesim      24 of 24 items passed, 1405 s
   PASS  drc          3 of 3 items passed, 2575 s
   PASS  mutants      2 of 2 items passed, 2609 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS koper_fma_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check found no cell added, removed, resized or moved, and ECO 1's base layers, placement, clock tree,
ports, pins, pin order and outline unchanged, with 11 rerouted nets. The equiv check proved the final netlist equal
to the synthesis of the patched RTL, whose two delay registers match the spare flip-flops, and rtl matched it to the
patched RTL (13,280 of 13,290 registers' next states by proof, the rest on random cycles, as before). The mutants ran
on the patched RTL with the copied bench: 27 of 30 caught (90%) and 20 of 20 in control logic, and the three
survivors are those of release 1.2. Line coverage is 1,019 of 1,024. An earlier run of the logic and timing checks
alone, before the bench patch existed, passed the same eight checks.

The power of the workload is 80.510 mW against ECO 1's 80.509, and the hold buffers by class (3,409), the flat
timing (+34.2 ps setup at SS, +8.9 ps hold at FF) and the clock arrivals (registers on ``clk`` at 328.9 ps mean at
SS) are as ECO 1 leaves them. The four-state check passes on the patched RTL and on its synthesized netlist. Run on
the final netlist, it fails by design, since there the scan outputs come from the chains' last registers, which have
no reset; the check reads the synthesized netlists, as for release 1.2.

Tests of the change
===================

The copied bench's new test ``reset_accept`` runs back-to-back ERROR reads, ID writes with AW and W together and
with the halves four edges apart, and a load offered at every ``clk`` edge, under ``rst_n`` alone at 16 offsets that
cover both phases of A, ``ctl_rst_n`` alone, and both resets in five orders, overlapping and released in either
order. It checks every acceptance against both domains' resets, and the exact edge at which the master takes each
SLVERR that ``rst_n`` forces. It fails on revision 2's RTL before the change at both phases and passes on the patched
RTL. In the simulator, three probes of the patched RTL each fail it: one delay flip-flop instead of two (accepted at
X = A+3 inside the reset at A odd), the crossing register on the delayed reset (accepted at A+4 or A+5), and readies
not gated by the crossing register (accepted throughout the reset).

The patch of the bench moves every expectation derived from the ``clk`` domain's reset edges by two and works out
the outcome of a request in flight from the edge at which the ``clk`` side answers it. It also mends the bench's load
model, which fell back to the value from before an earlier load when ``rst_n`` discarded a later load to the same
word; the new test exposed this at seeds 3 and 30. Sign-off allows twelve bench runs, so the design file of the
change runs ``reset_accept`` in place of ``reset_random``, which covers no line or branch that the other runs miss,
and keeps ``fp32_random``, the only run that kills a slot mutant drawn before (mutant record).

Left in the bench: a read held behind a write across ``rst_n`` is modelled but no test drives it, and bank accesses
in flight at ``rst_n`` are checked by a rule that allows either outcome where bank contention decides it.

DRC of the changed wires
========================

``scripts/changed_windows.py`` compared the final DEF of the change with ECO 1's and found the same 11 nets as the
frozen check, in 24 of the deck's 608 windows. The record run's draw and seeds 8, 14, 5 and 4
(``signoff run signoff/koper_fma_eco2.toml --only drc --seed N``) each judged 122 windows with no marker:

::

   drc coverage: 295 of 608 windows of 10 um judged, 48.5% of the die (376.7 x 159.0 um)
   listed windows: 23 of 24 judged

A sixth draw (seed 16) also judged 122 windows with no marker but did not reach the last one, so 309 windows of
the die were judged over the six draws and one of the 24 is unchecked: (12, 6), column 12 from the west and row 6
from the south, where the net that lost the crossing register (``_016382_``) runs to its two logic loads. The router
reported no violation on the changed nets, and sign-off's routing check passed on the whole layout.

Scan
====

The two delay flip-flops, ``spare_8_flop`` and ``spare_11_flop``, stay at their places in their chains, and only their
data inputs were rewired, so the chains, their lengths and their order are unchanged. The scan shift check of the
change's netlist flushed all 33 chains.

Before and after
================

ECO 1 from its runs on this machine's fresh build, which gave the DEFs of its release run, and ECO 2 from the runs
above:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
   * - setup at SS, top
     - +37.0 ps
     - +37.0 ps
   * - hold at FF, top
     - +7.6 ps
     - +7.5 ps
   * - flat timing, setup at SS and hold at FF
     - +34.2 and +8.9 ps
     - +34.2 and +8.9 ps
   * - reset tree, worst setup at SS
     - +118.1 ps
     - +89.3 ps
   * - top power at the workload
     - 80.509 mW
     - 80.510 mW
   * - hold buffers at the top
     - 3,409
     - 3,409
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - wire length at the top
     - 1,111,030 um
     - 1,111,141 um
   * - nets with other wires
     - 30 (estimate 27)
     - 11 (estimate 9)
   * - free spare cells at the top
     - 772 in 46 sets
     - 768 in 46 sets
   * - synthesized cells of the RTL
     - 49,256
     - 51,102 (the patched RTL, the reference of the equivalence proof)
   * - mutants at the top
     - 90% (27 of 30)
     - 90% (27 of 30), 20 of 20 in control logic

Left open: the DRC window (12, 6), the held read behind a write across ``rst_n`` that no test drives, and the ID,
which stays 0x4B460002, so software cannot tell ECO 1's layout from ECO 2's. The release run of the change is in the
make signoff record.
