==============================================
koper_fma: clock structure of release 1.1
==============================================

Release 1.1 redesigns the top's clock structure from the data flow to recover hold buffers and clock power (plan,
Clocking). This record gives the figures of release 1.0 first, then the structures that were built and judged,
and the structure that was kept.

Before: release 1.0
===================

The figures below are from the release 1.0 layouts (built from 944576b, the same as the release commit 90fecbb), read
by ``make hold-classes`` and ``make clock-figures`` on a copy of that build and from its whole sign-off runs.

.. list-table:: Hold buffers of the 1.0 top by class (hold-classes, ps at FF, um2)
   :header-rows: 1

   * - class
     - mode
     - nets
     - buffers
     - area
     - skew FF
     - derated FF
   * - scan links in the top
     - shift
     - 807
     - 1,017
     - 82.9
     - 1.1
     - 13.8
   * - scan links, top and tiles
     - shift
     - 2
     - 5
     - 0.4
     -
     -
   * - bank inputs
     - func
     - 347
     - 809
     - 68.9
     - 23.0
     - 34.6
   * - other paths in the top
     - func
     - 1,067
     - 1,632
     - 130.6
     - 0.3
     - 14.2
   * - ports
     - func
     - 496
     - 1,491
     - 127.5
     -
     -
   * - total
     -
     - 2,717
     - 4,954
     - 410.3
     -
     -

.. list-table:: Clock network and arrival in the 1.0 layouts (clock-figures, ps, um2)
   :header-rows: 1

   * - level, clock
     - buffers, area
     - gates, area
     - sinks
     - SS min, mean, max (skew)
     - FF min, mean, max (skew)
   * - tile ``clk`` registers
     - 99, 16.4
     - 19, 5.0
     - 1,277
     - 148.6, 153.2, 157.4 (8.8)
     - 86.3, 89.4, 92.7 (6.4)
   * - top ``clk`` registers
     - 841, 140.4
     - 101, 26.5
     - 13,084
     - 352.3, 373.0, 408.4 (56.1)
     - 204.5, 223.6, 254.2 (49.8)
   * - top ``clk`` tile pins
     -
     -
     - 8
     - 198.9, 209.8, 224.1 (25.2)
     - 118.2, 129.8, 144.4 (26.2)
   * - top ``clk`` bank pins
     -
     -
     - 32
     - 397.9, 407.5, 415.3 (17.4)
     - 238.6, 246.0, 252.0 (13.4)
   * - top ``ctl_clk`` registers
     - 23, 3.5
     - 0
     - 166
     - 355.0, 356.3, 372.2 (17.2)
     - 205.0, 206.4, 222.3 (17.4)

The top's buffer count includes the 16 bank clock buffers and the 11 buffers of the ``ctl_clk`` delay chain.

.. list-table:: Sign-off power of the 1.0 layouts at the workload (mW)
   :header-rows: 1

   * - level
     - power
     - clock network
     - hold buffers
     - the rest
   * - tile
     - 2.445
     - 0.341 (14%)
     - 0.072
     - 2.032
   * - top
     - 81.056
     - 4.641 (5.7%)
     - 1.320
     - 31.537, with 24.0 for the banks and 19.558 for the eight tiles

Slack of release 1.0: setup at SS tile +9.5 ps, top +59.5 ps, flat +41.4 ps; hold at FF tile +9.0 ps, top +7.1 ps,
flat +7.1 ps (sign-off and flat timing records).

Structures judged
=================

First ideas were judged at the tree stage in scratch sessions on the placement of 944576b, by the hold buffers that
the tree repair inserted (the layout of 1.0 had 2,911 there and 4,954 at the end). Leaves of each scan chain in the
tree's depth-first order took it to 2,412, the feeder's thirteen word and odd gates on one buffer to 2,285, and a
tree of BUFx8 and BUFx12 alone to 2,122. The tree builder's own option to build pin latencies as skew put the banks
40 to 60 ps ahead (1,981 buffers), but it delayed every register by about 60 ps to do so (435 ps at SS), and it left
the port capture registers timed as ideal. Banks on BUFx12 buffers hung by arrival gave 1,390.

Four structures were then built through the whole flow from the committed scripts, each on the same placement.
The flow refuses a layout whose global routes overflow, and two of them did, by 2 tracks, in one column of gcells
at x = 80 um, y = 79 to 87 um, inside the first operand feeder, where the layout of 1.0 had left no track to spare.

.. list-table:: Structures built to the end of the flow (hold buffers from the layout's own count; ps)
   :header-rows: 1

   * - structure
     - hold buffers
     - register arrival at SS
     - result
   * - A: BUFx8 and BUFx12 tree, feeder gates on one buffer, banks and port gates hung by arrival, scan by branch
     - 4,829
     - 388.6
     - routed; setup +59.5, hold +5.4 in the flow; register paths inside the top took 2,861 (1,632 in 1.0)
   * - B: as A without the feeder buffer (kept)
     - 4,380
     - 390.7
     - routed; setup +50.2, hold +8.0 in the flow
   * - C: as A with the banks built as skew by the tree builder
     - 5,591 at global route
     - 412.4
     - global routes overflow by 2 tracks
   * - D: as B with the tree of 1.0 (BUFx4 too)
     - 3,636 at global route
     - 368.3
     - global routes overflow by 2 tracks
   * - D0: as D with the scan chains ordered as in 1.0
     - 4,450 at global route
     - 368.3
     - global routes overflow by 1 track, at x = 177 um beside the load registers

Structure D reached the lowest count and an insertion delay below 1.0's, but neither it nor D0 routed globally, and
no change to the floorplan or the routing margins was made for it within this release. Structure B is kept: it is
the best of those that route, and it is the one that the release run signs off.

Structure D and the first feeder's routes
-----------------------------------------

Structure D was built again from the committed scripts with BUFx4 added to the tree's cells, and its global routes
came out as before: 3,636 hold buffers, register arrival 368.3 ps at SS, and 2 tracks over capacity after the last
full pass. Every crowded gcell edge of D, D0 and of B's first pass lies between x = 66 and 91 um and y = 67 and
97 um, where the first feeder's crossbar carries the bank words east to slots 1 to 3. The router rates the tightest
gcells there at 116 to 117% of what detailed routing can fill in every structure. The worst edges sit on the column
of a VDD strap on M5 (x = 80.2 um), whose via stacks reach down to every VDD rail, in the rows where the VDD and VSS
straps on M6 run side by side: there an edge keeps 15 to 18 horizontal tracks, against 22 to 26 one gcell away.
B's first pass left 2 tracks over capacity there too, and 3 after repair, which its last full pass cleared, so
whether a tree routes in this floorplan turns on a track or two.

Two fixes were tried on D in scratch copies of the flow, judged at global route, and neither was kept.

.. list-table:: Tries on structure D (global route)
   :header-rows: 1

   * - try
     - tracks over capacity at the end
     - result
   * - cells within 2 um of each crowded edge padded by one site on each side and legalized before each full pass,
       in up to three rounds (172, then 184 cells)
     - 1
     - the last crowded edge moved along the strap's column from y = 81.5 to 84.4 um and stayed
   * - the same within 5 um (603 to 1,143 cells)
     - 1
     - no better, and the worst path from tile to spine lost 13 ps
   * - the VSS straps on M6 moved half a pitch (2.7 um) from the VDD straps, as the M5 straps already are
     - 1
     - a new placement, whose crowded edges lay at x = 66 to 91 um again; B on the same grid also overflowed by
       1 track, and its worst path from spine to tile fell to -4.1 ps at global route

Padding spreads the cells but leaves the wires that cross the strap's column where they are, and the split straps
change the placement of every structure. A floorplan that gives the first feeder's crossbar more horizontal tracks is
the change that remains; it was not made within this release.

Structure B, as kept
====================

In the clock tree stage the banks' buffers and the two port capture gates were hung on tree nets by arrival. The
banks came out from 4.5 ps behind to 71.9 ps ahead of the registers' mean at SS (six of sixteen within 5 ps of the
75 ps lead), because near the bank columns' outer ends no tree net arrives early enough within the 80 um reach. The
load capture gate came out 24.3 ps ahead. The bundle0 capture gate at the west end found no net within its 26 ps
bound and reach that brought it ahead, and stayed 12.1 ps behind. The scan chains have 1,243 links between clock
leaves against 1,250 with the leaves in placed order, but most now join siblings.

.. list-table:: Hold buffers of the 1.1 top by class (hold-classes on the layout of 939af34; ps at FF, um2)
   :header-rows: 1

   * - class
     - nets
     - buffers (1.0)
     - area
     - skew FF
     - derated FF
   * - scan links in the top
     - 321
     - 437 (1,017)
     - 36.2
     - 2.0
     - 15.5
   * - scan links, top and tiles
     - 13
     - 39 (5)
     - 3.3
     -
     -
   * - bank inputs
     - 30
     - 49 (809)
     - 4.2
     - -4.2
     - 8.5
   * - tiles and spine
     - 183
     - 373 (0)
     - 31.7
     -
     -
   * - other paths in the top
     - 1,331
     - 1,901 (1,632)
     - 160.1
     - 2.4
     - 15.7
   * - ports
     - 509
     - 1,581 (1,491)
     - 137.2
     -
     -
   * - total
     - 2,387
     - 4,380 (4,954)
     - 372.5
     -
     -

The bank inputs and the scan links fell as the plan derived. Three classes grew, against the release's aim that none
should: the tile boundary (373 buffers on 183 nets), the register paths inside the top (median derated window 15.7 ps
against 14.2) and the ports, where the bundle0 capture gate stayed behind the mean.

Every buffer of the tile boundary class lies on a ``gang_sec_sum`` output of a tile, into the ``normal_coarse``
registers of its processor's gang network: 160 behind slot 1 of the two processors, 22 behind slot 2 and one behind
slot 0. The path below was timed at FF on the final layouts of 1.0 and 1.1 in a scratch session of the layout tool,
with the extracted parasitics. The tile's clock pin is three buffers from the port in both trees, but the gang's
normalizer gate is one buffer deeper in the tree of BUFx8 and BUFx12, so the capture clock moved 17 ps later against
the launch. In 1.0 that path held without a buffer. The higher register arrival at SS is traced under the second build
below.

The register paths inside the top were traced by the groups of launching and capturing registers that
``make hold-classes`` writes for each class (its six largest groups, 1,102 of 1,632 buffers in 1.0 and 1,338 of
1,901 in 1.1). Most of the growth lies in the operand feeders, where each odd-word register takes the high half of
its word register through one inverter:

.. list-table:: Largest groups of register paths inside the top (hold-classes groups; ps at FF)
   :header-rows: 1

   * - launching to capturing registers
     - 1.0: nets, buffers, derated window
     - 1.1: nets, buffers, derated window
   * - feeder ``stored`` to ``odd_word``
     - 481, 489, 13.2
     - 672, 847, 14.5
   * - ``u_debug.request_data`` to ``u_debug.bank_data``
     - 26, 212, 54.2
     - 26, 131, 45.9
   * - writeback ``hop_dst`` to ``hop_dst``
     - 42, 82, 20.8
     - 59, 113, 21.5
   * - export ``stored`` to ``exp_data``
     - not among the six
     - 94, 108, 22.2

The feeders' word and odd-word gates sit on branches of the tree builder's clusters in both trees. In 1.1 their median
derated window at FF is 1.3 ps wider, which puts 191 more of these bits over the hold margin: the 358 buffers added
there are more than the class grew in all (269). The debug slave's ``request_data`` to ``bank_data`` paths gave back 81, with
their skew at FF down from 27.2 to 16.2 ps.

.. list-table:: Hold path from ``u_proc0_slot1/gang_sec_sum[16]`` to ``u_proc0_gang.normal_coarse[69]`` at FF (ps)
   :header-rows: 1

   * - layout
     - tile clock pin
     - gang register clock
     - buffers from the port to the gang's gate
     - hold buffers on the path
   * - 1.0 (944576b)
     - 111.5
     - 230.6
     - 4
     - 0
   * - 1.1 (939af34)
     - 113.9
     - 250.1
     - 5
     - 1

Second build: tries on the grid, the placement and the repairs
==============================================================

The first build of 1.1 missed the lower insertion delay. Its tree was walked from the port on the final layout of
939af34, cell by cell, with the extracted parasitics at SS. Nearly every register of the top is gated and sits eight
cells below the port, where the tile pins sit three below it. The root buffer stands 83 um from the port, its net
runs to the middle of the spine, and the second level parted three ways across 215 um (x = 72 to 287 um): that one
net carries 310 um of wire and 53 fF, and its hop took 67 to 81 ps. The third level came at 200 to 210 ps, the gates
at 270 to 300 ps, and the 384 registers of the first feeder's odd-word gate lie over 45 x 42 um, so that the gate's
buffer and its leaves took 85 ps more. The top's registers, not the tile pins, set the figure: the tiles' registers
came out about 20 ps ahead of the top's.

Each idea below was judged in a scratch copy of the flow at 2afbb55 or 448ad19 at the tree stage and at global route, and the
promising ones to the final layout. The rebuild of B gave the release's figures exactly.

.. list-table:: Tries on the tree, the grid and the placement (register arrival at SS at the tree stage; hold buffers at global route)
   :header-rows: 1

   * - try
     - arrival
     - hold buffers
     - overflow
     - result
   * - every clock gate upsized from ICGx1 to ICGx4 (ICGx2) ahead of the tree
     - 375.2 (368.2)
     - 3,702 (3,130)
     - 1 (2)
     - the tree builder still built eight and nine levels; the first feeder overflowed
   * - each gate copied per placed cluster of 32 (24) registers, 325 (460) copies
     - 377.4 (359.3)
     - 4,056 (3,701)
     - 3 (1)
     - overflowed; on the new grid below the builder went to nine levels, up to 442.8 ps
   * - core M6 straps 0.16 um wide instead of 0.288 um, structure B as released (g0)
     - 369.0
     - 4,117
     - 0
     - signed off, but over 1.0's power (below)
   * - the same grid with ICGx2 (ICGx4) gates
     - 384.2 (420.2)
     - 4,175 (4,234)
     - 0
     - later and more buffers
   * - the same grid with structure D (BUFx4 in the tree), and D with ICGx2 gates
     - 372.0, 386.9
     - 4,110, 3,541
     - 2, 0
     - D still overflows by 2 tracks, and D with ICGx2 is later
   * - g0 with its five trunk nets given twice the width and spacing on M6 and M7
     - 352.4
     - 4,084 at the end
     - 0
     - 377.5 ps at the final extraction and ``ctl_clk`` 33 ps behind
   * - g0 with setup repair at global route on the failing ends alone
     - 369.0
     - about 4,100
     - 1
     - the first feeder overflowed again
   * - a density screen of 30% over each feeder's crossbar band (25 x 32 um) in global placement, on the 0.16 um
       grid with that repair (s1)
     - 374.8
     - 4,047
     - 0
     - signed-off checks of power and slack read +29.2 ps and 81.29 mW (below)
   * - the same screens on the 0.288 um grid (s2), and each with structure D
     - 366.5; D 405.5 and 373.5
     - 5,241; D 6,199 and 5,305
     - 0
     - routes, but with more hold buffers than 1.0
   * - s1 with the global-route repair aiming at 20 ps and the routed layout repaired to +35 ps
     - 374.8
     - 4,682 at the end
     - 0
     - setup +43.4 ps and hold +13.3 ps in the flow; power not measured

The narrower straps answer the crowded gcells of the first feeder in part. A pair of 0.288 um M6 straps with their
0.096 um gap spans 0.672 um, more than a gcell row (0.57 um), so each such row lost every M6 track across the whole
core, and the worst edges lay where that row crosses an M5 strap's via column. At 0.16 um, the next width that the
rules allow, the pair spans 0.416 um, and B routed on it. Its repairs then moved the crowded edges along the first
feeder, and a change of the repair alone brought them back. Only the density screens spread the crossbar enough
that every try on them routed globally without overflow at the first pass.

Layout g0 (B on the 0.16 um straps, committed as 2d47f32 and 448ad19) was built to the end, and a whole sign-off run
of the top on it under the release bars read ``SIGNOFF PASS koper_fma: 30 passed``. Its registers are clocked at a
mean of 368.8 ps at SS (218.2 at FF), with setup +48.0 ps, hold +6.4 ps, IR drop 1.14%, port skew 24.5 ps and
4,117 hold buffers. Its power at the workload read 81.240 mW, over 1.0's 81.06 mW and 1.1's 80.88 mW.

.. list-table:: Power of the top's own cells at the workload, first build against g0 (sign-off runs, mW)
   :header-rows: 1

   * - part
     - 1.1 (939af34)
     - g0
   * - clock network (``clk`` and ``ctl_clk``)
     - 4.91
     - 5.00
   * - hold buffers
     - 1.22
     - 1.08
   * - setup repair buffers
     - 2.31
     - 2.53
   * - synthesized logic and the rest
     - 28.88
     - 29.07
   * - all the top's cells
     - 37.32
     - 37.68

The wire capacitance rose from 205.6 to 208.3 pF although the wire got shorter (1,110,623 to 1,107,155 um), as the
routes moved to M6 (231,189 to 277,452 um), and the setup repair at global route sized 1,551 cells up on routes
that read setup some 40 ps worse than the routed layout. Repairing only the failing ends there did not bring the
power down (s1 read 81.292 mW in the sign-off power check), so that sizing was not the main cause. The cause was
not traced further. A recovery of area on the routed layout at a 35 ps floor
was undone by the repair itself, because it lost more slack than it gained. The power at the workload on the
narrower straps was therefore over 1.0's in every layout measured, and the release's power aim outranks its
insertion-delay aim, so neither g0 nor the screens were released. The grid and the plan returned to 939af34's, and
release 1.1 stays 939af34. The plan's text for g0 was reviewed twice by a fresh reviewer (eleven findings, among them
that the bank leads at FF fall short of the 48 ps the banks need), and was withdrawn with the build.

Third build: the trunk in SLVT
==============================

On the first build's tree a register's clock path holds seven buffers and its clock gate. An SLVT buffer of the same size has the same footprint and about a sixth less delay at SS, so
the insertion delay can come down without a new structure. Three ways of using it were built in scratch copies of the
flow at 7679324, each to the final layout, with the sign-off power check on each that routed.

.. list-table:: SLVT in the top's tree (scratch builds; arrival at SS; hold buffers by hold-classes)
   :header-rows: 1

   * - try
     - arrival
     - hold buffers
     - overflow
     - power
     - result
   * - tree built on SLVT BUFx8 and BUFx12 (sl1)
     - 339.6 at the tree stage
     - 3,312
     - 2
     - 80.935
     - fewest hold buffers, but the global routes stay over capacity
   * - every buffer of the LVT tree swapped to SLVT afterwards, 833 cells (sl3)
     - 336.5 at the tree stage
     - 4,266
     - 0
     - 81.383
     - over 1.0's power
   * - the 126 buffers that drive tree buffers swapped afterwards (sl5)
     - 346.6 at SS, 220.5 at FF
     - 3,769
     - 1, then 0
     - 80.946
     - kept (1bb65e4)

Built on SLVT cells the tree builder went a level deeper (nine) and its tree left two M2 tracks over capacity beside
the first feeder, at the gcell column of an M5 strap where the crossbar's horizontal buses meet the M6 strap pairs.
Half the M2 tracks reserved in the crowded gcells, alone or with a ring of gcells round them, left 7 and 8 tracks
over. A smaller M2 reserve, no reserve on M4 to M7, more congestion iterations, no rule on the root net and padded
cells left one or two, and density screens over both crossbars moved the overflow below ``u_proc0_slot1`` and
raised the hold buffers at global route from 1,474 to 2,267. Detailed routing from the two-track routes (with the flow's gate raised for that try alone)
closed them with no violation.

Swapping every buffer of the LVT tree keeps the tree builder's topology, which routes, but the 833 SLVT cells drew
about 0.5 mW more at the workload. The leaf buffers are most of the tree's cells and switching, while every register
shares the trunk, so the kept build swaps only the buffers that drive further tree buffers: the root of each clock,
18 trunk buffers, the buffer behind each of 94 gates and 12 leaf buffers that also feed a buffer. A register's path
then has five or six SLVT cells of eight. Its global routes left one M2 track over below ``u_proc0_slot2`` after the full
reroute, and with M4 to M7 giving up their 5% reserve in one more route every net fitted. Detailed routing then
finished with no violation.

.. list-table:: The kept build (1bb65e4) against the first build of 1.1 (final layouts, flow reports and own checks)
   :header-rows: 1

   * - figure
     - first build (939af34)
     - 1bb65e4
   * - clk registers, mean arrival at SS and FF
     - 390.2, 233.9
     - 346.7, 220.5
   * - tile pins at SS
     - 202.0 to 220.8
     - 182.9 to 210.8
   * - ``ctl_clk`` registers at SS and FF
     - 395.5, 229.6
     - 336.9, 198.1
   * - hold buffers: scan links in the top, top and tiles, bank inputs, tiles and spine, other paths, ports
     - 437, 39, 49, 373, 1,901, 1,581
     - 411, 3, 48, 130, 1,708, 1,469
   * - hold buffers in all
     - 4,380
     - 3,769
   * - flat timing at SS: register setup; at FF: register hold, tile to spine, spine to tile
     - +41.4; +8.9
     - +41.3; +8.4, +24.6, +33.1
   * - flat crossings at FF, hold: clk to ctl_clk, ctl_clk to clk
     - +21.3, +42.4
     - +33.7, +38.9

The tiles' registers, about 29 ps ahead of the top's at SS in the first build, are level with them now, because a
tile pin sits below only two swapped cells. That cut the hold buffers between the tiles and the spine from 373 to
130. The hold-buffer aim of 2,400 is still missed, and two classes are larger than in 1.0 (tiles and spine, 130
against 0, and other paths in the top, 1,708 against 1,632).

After: release 1.1 against 1.0
==============================

The release run of 939af34 (make signoff record) rebuilt both levels from a clean clone; the top's final DEF equals the
working build's. Its whole sign-off runs, under the release bars, read:

::

   SIGNOFF PASS fma_slot: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS koper_fma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Release 1.1 against 1.0 (ps, mW, um2)
   :header-rows: 1

   * - figure
     - 1.0 (944576b)
     - 1.1 (939af34)
     - aim of 1.1
   * - hold buffers at the top (hold-classes)
     - 4,954 (410.3 um2)
     - 4,380 (372.5 um2)
     - at most 2,400, no class grown: not met
   * - top power at the workload (sign-off)
     - 81.06
     - 80.88
     - lower: met
   * - of which clock network, hold buffers, the rest of the top's own cells
     - 4.64, 1.32, 31.54
     - 4.91, 1.22, 31.19
     -
   * - clk register arrival at SS (mean) and skew
     - 373.0, 56.1
     - 390.2, 50.1
     - lower: not met
   * - clk register arrival at FF (mean) and skew
     - 223.6, 49.8
     - 233.9, 40.9
     -
   * - clock cells at the top: clk buffers, area
     - 841, 140.4
     - 816, 161.1
     -
   * - setup at SS: tile, top, flat
     - +9.5, +59.5, +41.4
     - +9.5, +50.1, +41.4
     - at least +30 and +20: met
   * - hold at FF: tile, top, flat
     - +9.0, +7.1, +7.1
     - +9.0, +7.8, +8.9
     - positive: met
   * - flat crossings at SS, setup and hold: clk to ctl_clk, ctl_clk to clk
     - +380.5, +67.0; +136.5, +100.4
     - +356.4, +40.0; +155.6, +107.2
     - positive: met
   * - flat crossings at FF, hold: clk to ctl_clk, ctl_clk to clk
     - +39.3, +32.4
     - +21.3, +42.4
     - positive: met
   * - port skew at the top
     - 28.9
     - 22.0
     -
   * - IR drop at the top
     - 0.98%
     - 1.01%
     -

The power fell by 0.17 mW: the hold buffers by 0.10 and the rest of the top's cells by 0.35, while the clock network,
now of BUFx8 and BUFx12 with the banks' larger buffers, took 0.27 more. What was not done: the structure with the
first tree's cells was not made to route (see structure D above). Eleven further DRC draws on the 1.1 top found no
marker and bring the judged share to 61.3% (DRC coverage record).

After: release 1.1.1 against 1.0 and 1.1
========================================

Release 1.1.1 (352845d) builds the same layouts as the kept third build: the first run for it, at 1bb65e4, rebuilt
both levels from a clean clone, and the tile's final DEF equals 1.0's and the top's the working build's; its whole
sign-off run of the top passed every check but the record, whose figures were then written afresh. The release run
of 352845d rebuilt both levels again from a clean clone on a replaced machine, passed all 33 steps, and gave the
same figures, which the table below holds (make signoff record).

.. list-table:: Release 1.1.1 against 1.0 and 1.1 (ps, mW, um2)
   :header-rows: 1

   * - figure
     - 1.0 (944576b)
     - 1.1 (939af34)
     - 1.1.1 (352845d)
     - aim of 1.1
   * - hold buffers at the top (hold-classes)
     - 4,954 (410.3 um2)
     - 4,380 (372.5 um2)
     - 3,769 (315.3 um2)
     - at most 2,400, no class grown: not met
   * - top power at the workload (sign-off)
     - 81.06
     - 80.88
     - 80.95
     - lower: met
   * - of which clock network, hold buffers, the rest of the top's own cells
     - 4.64, 1.32, 31.54
     - 4.91, 1.22, 31.19
     - 5.02, 1.04, 31.32
     -
   * - clk register arrival at SS (mean) and skew
     - 373.0, 56.1
     - 390.2, 50.1
     - 346.7, 63.5
     - lower: met
   * - clk register arrival at FF (mean) and skew
     - 223.6, 49.8
     - 233.9, 40.9
     - 220.5, 50.2
     -
   * - clock cells at the top: clk buffers (of them SLVT), area
     - 841, 140.4
     - 816, 161.1
     - 816 (126), 161.1
     -
   * - setup at SS: tile, top, flat
     - +9.5, +59.5, +41.4
     - +9.5, +50.1, +41.4
     - +9.5, +78.7, +41.3
     - at least +30 and +20: met
   * - hold at FF: tile, top, flat
     - +9.0, +7.1, +7.1
     - +9.0, +7.8, +8.9
     - +9.0, +8.2, +8.4
     - positive: met
   * - flat crossings at SS, setup and hold: clk to ctl_clk, ctl_clk to clk
     - +380.5, +67.0; +136.5, +100.4
     - +356.4, +40.0; +155.6, +107.2
     - +384.4, +44.8; +171.1, +120.9
     - positive: met
   * - flat crossings at FF, hold: clk to ctl_clk, ctl_clk to clk
     - +39.3, +32.4
     - +21.3, +42.4
     - +33.7, +38.9
     - positive: met
   * - port skew at the top
     - 28.9
     - 22.0
     - 26.2
     -
   * - IR drop at the top
     - 0.98%
     - 1.01%
     - 1.01%
     -
   * - clock pin slew at TT
     -
     - 33.2
     - 35.0
     -

Against 1.0 the power fell by 0.11 mW: the hold buffers by 0.28 and the rest of the top's cells by 0.22, while the
clock network took 0.38 more. Against 1.1 the 126 SLVT cells and the clock network's other changes took 0.11 mW, the
611 fewer hold buffers gave back 0.18, and the rest of the top's cells took 0.13 more, 0.07 mW in all. The hold-buffer
aim stays open (``signoff/pending``), with the tile boundary (130) and the other register paths of the top (1,708)
above 1.0's classes.
