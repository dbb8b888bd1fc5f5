==================================
Release 1.2: spare cells
==================================

Release 1.2 designs spare cells into both levels (plan, Spare cells). This record gives the builds that led to the
kept flow, and the release's figures against 1.1.1's. Figures of 1.1.1 are from its release run at 352845d (make
signoff record, clock structure record).

Builds
======

Each build below ran the whole flow of both levels with four threads. The first four were working trees on 33608cd;
the kept flow is committed as 3035d1d and its successors (runs table).

A. Sets placed at a reach of 30 um on the top, spare flip-flops on the clock ports. The router left three violations
   on M5 between the read data nets of ``u_proc1_bank5`` (``rdata_out[53]`` and ``[54]``), where a set stood against
   the bank's pin edge, and a further call of the router left them too:

   ::

      violation type: Lef58EolKeepOut
        srcs: net:_016136_ net:_016137_
        bbox = (352.6560, 88.2110) - (352.6560, 88.2450) on Layer M5

   The sets now keep 6 um from the edges of the tiles and banks.

B. With that clearance the route was clean, but the tree builder, which saw 37 scattered spare flip-flops on the
   ``clk`` port, built 1,039 buffers at depth 9 against 801 at depth 8 in 1.1.1. The registers came at 377.9 ps at
   SS, and the top took 4,296 hold buffers.

C. An experiment put the same top spares on 1.1.1's tile, which has none. The tree had 1,023 buffers, the registers
   came at 341.6 ps and the top took 3,488 hold buffers. The top's hold buffers therefore move with the tile's views
   (through the top's synthesis, which reads them) as much as with the top's own spares.

D. On B's netlist, the spare flip-flops were taken off the ports before the tree and hung by arrival after it. The
   tree had 726 buffers at depth 8, the registers came at 326.8 ps, and the top took 3,668 hold buffers. After
   legalizing, one register lay 0.4 um beyond the reach, so the sets are now placed for a reach 3 um short of the one
   checked. That gave 46 sets on the top and 6 in the tile.

E. The whole sign-off run of that layout with ``--record`` read SIGNOFF PASS on the tile and failed the top's clock
   slew alone:

   ::

      FAIL  clocks       14 of 16 items passed, 1911 s
              fail slew/func/TT: 73.408 ps (at most 60), spare_25_flop/CLK; 70 of 13296 pins over

   Five spare flip-flops had joined one leaf (``clknet_leaf_61_clk``) from x = 203 to 343 um, because the hang
   chose by arrival alone within 80 um. A spare a net with a reach of 20 um left some spares only trunk nets, up to
   197 ps early, and a spare a net within 80 um ran out of good nets in the east (up to 120 ps early). The kept rule
   lets a net take spares until they add 80 um of wire to it, the reach of a bank buffer's hang, and sends a spare
   that finds none to the nearest net.

Hold buffers by class
=====================

``make hold-classes`` on the kept top (``0156e5c``), against 1.1.1's release run. Release 1.2 keeps the 1.1 aim of
2,400 missed (``signoff/pending``) and must not add to 1.1.1's total.

.. list-table:: Hold buffers of the top by class
   :header-rows: 1

   * - class
     - 1.1.1 (352845d)
     - 1.2
     - effect of the spares
   * - scan links in the top
     - 411
     - 468
     - 46 more flip-flops in the chains, some on tree nets away from their chain neighbours' leaves
   * - scan links, top and tiles
     - 3
     - 3
     - none
   * - bank inputs
     - 48
     - 65
     - the banks hung again on the new tree: leads of 11.8 to 72.8 ps at SS for 75, 4 of 16 within 15 ps of it (7 in 1.1.1)
   * - tiles and spine
     - 130
     - 0
     - the tile's tree with its six spare flip-flops (145.7 to 165.5 ps at SS against 157.4 to 167.5), and the top's
       tree built to its new views
   * - other paths in the top
     - 1,708
     - 1,474
     - the top's tree without spare sinks: 743 buffers at depth 7 against 801 at depth 8, registers at 328.7 ps at SS
       against 346.6
   * - ports
     - 1,469
     - 1,398
     - as above
   * - ports, untimed
     - 0
     - 1
     - one buffer on ``scan_en`` into a spare flip-flop's scan enable, which sign-off holds constant
   * - total
     - 3,769
     - 3,409
     -

The classes move with the tree and the netlist as much as with the spares themselves: build C, with 1.1.1's tile,
took 3,488 and build B 4,296 on one top netlist. The spares' direct share is the scan links into the 46 top spare
flip-flops and the one buffer on ``scan_en``.

Release 1.2 against 1.1.1
=========================

``make signoff SIGNOFF_JOBS=8`` ran in the working checkout on the layouts of 723db23 and passed all 33 steps, with
both levels under the release bars, and again from a clean clone of 723db23 with the same DEFs and figures (make
signoff record):

::

   SIGNOFF PASS fma_slot: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS koper_fma: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  clocks       16 of 16 items passed, 1478 s
   PASS  drc          3 of 3 items passed, 2059 s

.. list-table:: Release 1.2 against 1.1.1 (ps, mW, um2)
   :header-rows: 1

   * - figure
     - 1.1.1 (352845d)
     - 1.2 (723db23)
     - aim of 1.2
   * - spare cells
     - none
     - tile 6 sets (102 cells), top 46 sets (782 cells)
     - the plan's set at both levels
   * - setup at SS: tile, top, flat
     - +9.5, +78.7, +41.3
     - +10.4, +37.0, +34.2
     - at least +5, +30, +20
   * - hold at FF: tile, top, flat
     - +9.0, +8.2, +8.4
     - +9.2, +7.6, +8.9
     - positive, repair margin kept
   * - top power at the workload
     - 80.946
     - 80.508, of which spare cells 0.063 at the top and 8 x 0.008 in the tiles
     - at most 81.76
   * - hold buffers at the top
     - 3,769
     - 3,409
     - at most 3,769
   * - clk registers at SS and FF
     - 346.7, 220.5
     - 328.8, 204.5
     -
   * - spare flip-flops at SS, top
     -
     - 234.6 to 346.6 (mean 312.9)
     -
   * - spare flip-flops at SS, tile
     -
     - 137.0 to 144.2 against the registers' 137.0 to 153.9
     -
   * - clock pin slew at TT, top
     - 35.0
     - 58.4 (at spare_31_flop)
     - at most 60 (sign-off)
   * - port skew, top
     - 26.2
     - 22.8
     -
   * - static IR drop: tile, top
     - 0.25%, 1.01%
     - 0.15%, 1.01%
     - 0.5%, 1.5%
   * - outlines
     - 2,205.8 and 59,907.2
     - unchanged
     - unchanged
   * - utilization with and without spares
     -
     - tile 69.2% and 68.7% placed; top 27.2% and 26.9% of the core outside the tiles and banks
     - stated
   * - SLVT share: tile, whole block
     - 9.6%, 5.8%
     - 5.8%, 4.0%
     - at most 28%

The top's setup slack fell from +78.7 to +37.0 ps. Its worst path runs from the gang network's ``sec_a`` register
through the carry chain of slots 0 to 3, which the flow's final report read at +97.8 ps in 1.1.1 and flat timing
reads at +37.5 ps now. No spare cell lies on the path. It changed with the rebuilt tile, whose ``cy_out`` buffer
(the same BUFx6f) stands 4.8 um further from its pin, and with the top's netlist, synthesized against the tile's new
views, which drives the chain's first tile from an INVx1. Power fell by 0.44 mW: each tile draws 2.382 mW against 2.445 (0.50 mW for the eight), the top's hold
buffers 0.90 mW against 1.04, and the spare cells add 0.13 mW (clock figures of both runs). The top's spare flip-flops that found no good tree net
near them are clocked up to 94 ps before the registers' mean at SS, and the spare flip-flop at the end of the longest
added wire reads 58.4 ps of clock slew at TT. A change that takes such a spare repairs hold on its new paths.
