=================================
koper_fma: detailed route to GDS
=================================

The first detailed route stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_proc1_slot0/scan_in[2] (fma_slot). 5947 pins have none
   ... 5947 pins of blocks lie on no track of their layer (place_macro puts them on tracks)

The floorplan placed the tiles and banks with ``place_macro -exact`` at positions computed in sites, which
left their pins between the top's tracks. Without ``-exact`` each block moves by less than a track pitch
and every pin lies on a track.

The next route ended after five rounds with 1,376 violations, 1,256 of them spacing, end-of-line and corner
faults on M4 at x = 24.35 um, the pin edge of processor 0's inner bank column:

.. code-block:: text

   Corner Spacing | net:_015317_ net:VDD | (24.3500, 11.1600) - (24.3730, 11.1840) on Layer M4
   [WARNING DRT-9910] 1376 violations are left after 5 rounds; this layout does not close.

The bank's M4 pins are 24 nm squares 24 nm beyond the ends of its own M4 supply rails. At that column an M5
track crossed every pin, and the router's vias there came too close to the rails. A wider row keep-out (2 um)
changed nothing, and turning the west banks R180 in place of MY neither (1,328). Widening the channel
between the columns by four sites cleared that column and moved the same faults to processor 1's inner column
(1,222), which confirmed the cause. Each bank now moves by whole sites towards its channel until an M5 track
runs 2 to 8 nm outside its pin edge, the phase at which all columns had routed cleanly. A first form of that
rule, which only kept tracks off the pins, left 9 faults at three pins of processor 1's inner column.

After routing, hold at FF was +0.7 ps in the routing stage and -1.1 ps at SS in the final stage, which reads
each corner's extracted wires apart. The routed repair now also runs when hold is under 5 ps; it added
hold buffers on the routed layout and left setup as it was.

.. list-table:: Stages of the final run (ps; flow's own timing, both corners loaded)
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - overflow
     - router violations
     - cell area (um2)
   * - tree repair
     - +32.9
     - +10.0
     - --
     - --
     - 10,117
   * - global route
     - +14.5
     - +10.0
     - 87
     - --
     - 10,419
   * - detailed route
     - +38.0
     - +7.7
     - --
     - 0
     - 10,419
   * - routed repair
     - nothing to repair
     - --
     - --
     - 0
     - 10,419
   * - final, three corners
     - +38.0
     - +7.7 (SS +21.8)
     - --
     - 0
     - 10,419

In the run before it the routed repair had padded hold from +0.7 ps to +12.0 ps (area 10,639 um2). The final
run differs from it only in the scan stitching: the first sign-off run found the south row's tile scan inputs
driven by the top's chains instead of the scan_in ports (``fail macros: 16 of 4096 macro inputs differ from
the synthesised netlist``), which the equivalence and RTL checks compare as block inputs. Every chain now
passes its tile first, as the north row's did.

The final layout holds 68,457 standard cells besides taps and fill (17,348 repair buffers, about 12,000 of
the buffers added for hold, 1,098 repair inverters and 770 tree buffers), the eight tiles and sixteen banks,
on a die of 376.7 x 159.0 um. The GDS merges the kit's cells and the tile's own GDS into the final DEF, with
the banks as empty cells, since the kit gives them no layout.

Second routed run
=================

The layout was built again from the floorplan with the changes of the congestion record (ports buffered,
chains by clock leaf, M5 straps apart, rows 3.5 um from the tiles' pin edges) and the M8 and M9 mesh of the
drop record (2 um straps every 10 um). Global routes ended with no overflow, before and after repair, and
detailed routing started from them. From the grid to GDS the run took 7.7 minutes on four threads.

.. list-table:: Stages of the second run (ps; flow's own timing)
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - overflow
     - router violations
     - cell area (um2)
   * - tree repair
     - +13.8
     - +10.0
     - --
     - --
     - 9,618
   * - global route
     - +13.6
     - +10.2
     - 0
     - --
     - 9,835
   * - detailed route
     - +35.4
     - +8.0
     - --
     - 0
     - 9,835
   * - routed repair
     - nothing to repair
     - --
     - --
     - 0
     - 9,835
   * - final, three corners
     - +35.4
     - +8.0 (SS +28.2)
     - --
     - 0
     - 9,835

The final layout holds 61,483 cells besides taps and fill (68,457 before), of which 10,287 are repair buffers
and 4,680 hold buffers (17,348 and about 12,100 before). The layout check (30 items) and the scan shift through
all 33 chains pass on it.
