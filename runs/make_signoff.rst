==================================
make signoff from a clean checkout
==================================

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of 905efef with an empty ``build/``. It synthesized and laid out
both levels to GDS, wrote the tile's views and the banks' view without power tables, ran the sign-off command whole on
the tile and then on the top, and then every own check of both levels with the bad case that it must refuse. The
layout steps used four threads each, the sign-off command eight cores. The run took 77 minutes.

.. code-block:: text

   build_fma_slot                       pass
   build_tile_views                     pass
   build_koper_fma                      pass
   build_views                          pass
   signoff_fma_slot                     pass
   signoff_koper_fma                    pass
   fma_slot_scan-sim                    pass
   fma_slot_scan-sim-bad                pass
   fma_slot_slvt-share                  pass
   fma_slot_slvt-share-bad              pass
   fma_slot_check-layout                pass
   fma_slot_check-layout-bad            pass
   koper_fma_scan-sim                   pass
   koper_fma_scan-sim-bad               pass
   koper_fma_slvt-share                 pass
   koper_fma_slvt-share-bad             pass
   koper_fma_x-check                    pass
   koper_fma_x-check-bad                pass
   koper_fma_x-check-netlist            pass
   koper_fma_x-check-netlist-bad        pass
   koper_fma_flat-timing                pass
   koper_fma_flat-timing-bad            pass
   koper_fma_check-layout               pass
   koper_fma_check-layout-bad           pass
   signoff: 24 steps, 0 failed

The verdicts of the two sign-off runs:

.. code-block:: text

   SIGNOFF PASS fma_slot: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS koper_fma: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The rebuilt final DEFs of both levels are byte for byte those of the working build from which the figures in the
README come, and the figures that the two runs recorded equal those in ``runs/signoff.csv``.

The clone stood outside the project's workspace, so the lock check found no shared lock to compare and read N/A. The
lock check of both configurations passed in the working tree on the same files (``signoff run --only lock``), and
the whole runs there compare it too.

Own checks on the rebuilt layouts, with their bad cases:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad case refused
   * - scan shift, tile and top
     - 4 and 33 chains shift through
     - a bypassed flip-flop
   * - four-state reset check, RTL and netlists
     - XCHECK PASS
     - a missing reset
   * - SLVT share
     - tile 4.2%, whole block 2.6%
     - every tile cell swapped to SLVT
   * - layout targets
     - tile 21 of 21, top 30 of 30
     - the damaged layouts
   * - flat timing of both levels, SS and FF, both modes
     - worst setup +20.2 ps, hold +10.3 ps
     - a clk period of 800 ps (-117.3 ps)
