Bypass depth from the first synthesis
=====================================

The first synthesis of both levels counted far fewer cells than the plan's estimate of about 22,000 per tile and
193,000 in all. The tile was synthesized at each forwarding depth with the team constraints (SS, LVT and SLVT,
registers kept) at commit c077544.

.. list-table::
   :header-rows: 1

   * - BYPASS_DEPTH
     - tile cells
     - tile registers
     - block cells (8 tiles and the top at 49,853)
   * - 1
     - 8,207
     - 1,021
     - 115,509
   * - 2
     - 8,599
     - 1,107
     - 118,645
   * - 3
     - 8,798
     - 1,191
     - 120,237
   * - 4
     - 8,982
     - 1,277
     - 121,709

Depth 4 comes nearest the planned 22,000 cells per tile and 193,000 in all, so ``koper_pkg::BYPASS_DEPTH`` is
set to 4. Throughput does not depend on the depth. With depth 4 every same-slot dependency from distance 5 onwards
is forwarded at the full bundle rate, because at most two further results of the slot can be pushed before the
consumer's read edge reaches the producer's bank write.

No cell was added to reach the planned size. The tile and the block remain about 2.2 and 1.6 times smaller than
the estimates in the requirements, and the floorplan follows the measured area (see the tile and top floorplan
records).

The top count of 49,853 cells is from commit 639fdb7, after the operand feeder was restructured to load its
twelve operand registers straight from the banks (11,313 to 7,731 cells per feeder) and the export regions were
cleared once at the output register. The first top synthesis had 59,862 cells, over the size check's limit of
51,000 (1.5 times the locked 34,000).
