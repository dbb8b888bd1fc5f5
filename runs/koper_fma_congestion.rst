======================================
koper_fma: repair buffers and overflow
======================================

The placed top carried about 24,900 repair buffers for 50,500 synthesized cells, and its global routes
overflowed by 484 horizontal tracks (M4 342, M2 102, M6 40). Every run below was judged at placement or
global route, with the tile's views written from its final layout.

Buffers
=======

Tracing each buffer back to the gate that drives its tree gave three causes:

- scan_en fed 13,200 scan enables through 3,132 buffers, because the layout flow timed it as a data input
  at the functional period with 500 ps of input delay.
- The timing-driven placer buffered about 23,000 nets in its own repair passes, at overflow 0.3 to 0.46,
  while the cells still stood far apart (``Timing-driven: repair_design delta area: 2051 um^2 (+23.64%)``).
  The repairs after legalization removed only 2,246 of them.
- Once routed over the tiles, the router's repair buffered every net that passes over a tile against switching
  neighbours, a cure that no limit of the constraints asks for: ``Found 14807 net(s) into or over blocks
  that need sharper edges``, 19,865 buffers in 18,848 nets at global route, which took setup from +56 ps to
  -65 ps through the detours that they caused.

scan_en now has ten clk cycles in the flow's own timing, because it switches only while the clocks run at
the 10 ns shift period. The placer's repair passes are off, so that repair works on legal places, and the
neighbour cure is off for the top. The buffers that remain are long-wire and slew repair of about 5,300
spine nets of 100 to 350 um, setup repair, and hold repair of the scan links between flip-flops on
different clock branches (6,100 of 8,600 hold buffers end at an SI pin).

Overflow
========

What was left overflowed in vertical streaks of horizontal gcells: beside each processor's feeder
(x 60 to 100 um, y 80 to 90 um, 2,000 cells in 560 um\ :sup:`2`, mostly the gates of the crossbar from the
banks to the operand registers) and beside the tile rows' pin edges over slots 1 and 2. The router reported
every one of them with free tracks left, against the 25% reserve on every layer.

M4 to M7 now keep a reserve of 15%, because they carry the spine's long buses and no cell pins. The
placement target is 0.40 of the rows, since the top's cells fill only about a third of them and at 0.60 the
feeders gathered into the hot spots. A free strip along the tiles' pin edges changed nothing (134 tracks
against 120) and was dropped. The spine's routing margin went from 8% to 15% (84.0 to 89.4 um), which took
the last hot spots from 120 to 84 tracks.

.. list-table::
   :header-rows: 1

   * - run
     - buffers
     - overflow first / repaired
     - setup SS (ps)
     - hold FF (ps)
   * - placed top as found (ideal clocks)
     - 24,863
     - 484 / --
     - +1.4
     - --
   * - scan_en cycles, placer repair off (ideal)
     - 22,162
     - --
     - +50.0 (placed)
     - --
   * - with the tree and repair, neighbour cure on
     - 49,659
     - 2,099 / 2,891
     - -64.7
     - +9.0
   * - neighbour cure off
     - 32,240
     - 2,521 / 2,474
     - +5.1
     - +10.0
   * - upper layers 15%, density 0.60
     - 17,203
     - 232 / 386
     - -14.3
     - +10.1
   * - density 0.45
     - 19,682
     - 138 / 190
     - -11.0
     - +10.0
   * - density 0.40
     - 17,523
     - 120 / 115
     - +0.8
     - +10.0
   * - density 0.40, free strip at the pin edges
     - --
     - 134 / 125
     - +11.0
     - +10.0
   * - density 0.40, spine margin 15%
     - 17,706
     - 84 / 103
     - +5.3
     - +10.1

   * - as above, wider row keep-out at the tile pin edges (2.7 um)
     - 16,448
     - 39 / 34
     - +12.1
     - +10.1
   * - as above, banks moved onto the M5 track phase (routed run)
     - 20,023
     - 65 / 75
     - +15.8
     - +10.1

The overflow left is one or two tracks on 30 to 70 gcell edges beside processor 0's feeder crossbar, where
the M5 supply straps' via stacks take M4 tracks, and the router reported each edge with free tracks left.
It moved between 34 and 75 tracks with placements that differed only in where the banks stood, and neither
a wider M5 strap pitch (51), a free strip at the pin edges (125), routability-driven placement (37) nor
smaller pin-layer reserves (37) removed it. Detailed routing was started from it, with the stage's gate set
to 100 tracks, and ended with no violation of the routing rules, so the global overflow is listed as open
rather than as a routing fault. A real cure would spread the crossbar's own gates, for example with a
density bound over the feeder's region.

The tile grew between the first and the later runs (63.7 x 31.9 um to 66.4 x 33.2 um, forwarding depth 4),
so the first two rows stand on another floorplan. Runs with routability-driven placement gave the same
routes as without it and are not listed.

Overflow cleared
================

Three causes of the last overflow were found in the layout, and each fix was judged at global route (commit
16849fa, with the tile's views unchanged).

- Scan links. Stitched by placement alone, 8,110 of the 13,250 links joined flip-flops on different clock
  leaves, and hold repair put about 12,000 buffers into the spine, most of them on those links, seven in one
  2 x 2 um window beside processor 0's operand registers. Once the tree stands, each chain now takes its
  flip-flops leaf by leaf (1,149 links across leaves remain), and 4,680 hold buffers are left at the end.
- M5 strap pairs. Each M5 strap takes an M4 pad at every rail of its net. With the VDD and VSS straps side by
  side, one gcell column lost nearly half of its M4 tracks, and every overflowing edge beside the feeders lay on
  such a column. The two rails' straps now stand half a pitch apart.
- The tiles' pin edges. The last edges after that lay in the rows just below the north row's pins; the rows now
  stop 3.5 um short of the tiles (2.7 before).

With these, M4 to M7 keep a 5% reserve, where 15% had left 30 to 90 edges one or two tracks over on every
placement and detailed routing had closed them twice. Placement is routability-driven. Where the incremental
pass after the repairs still leaves an edge over capacity, every net is routed again, which cleared a last edge
beside a feeder in one run.

.. list-table::
   :header-rows: 1

   * - run
     - links across leaves
     - overflow first / repaired
     - setup SS / hold FF at global route (ps)
   * - as routed before (9863241)
     - 8,110
     - 87 (after repair)
     - +14.5 / +10.0
   * - port buffers, routability-driven placement, 5% reserve
     - 8,110
     - 1 / 5
     - +20.8 / +10.2
   * - chains by clock leaf
     - 1,166
     - 2 / 6
     - +16.7 / +10.4
   * - M5 straps half a pitch apart
     - 1,413
     - 2 / 1
     - +12.6 / +10.3
   * - rows 3.5 um from the pin edges, all nets routed again
     - 1,122
     - 0 / 1, then 0
     - +18.7 / +4.1
   * - with the wider M8 and M9 mesh (routed run)
     - 1,149
     - 0 / 0
     - see the route record

Runs that changed the spine margin (18%), the pin layers' reserve (20%) or had the placer read the upper
layers' 5% reserve each left 2 or 3 edges over and were not kept. Spreading the cells under a crowded edge
by padding made it worse (5 edges).
