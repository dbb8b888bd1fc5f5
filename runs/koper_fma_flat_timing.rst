=========================
koper_fma: flat timing
=========================

``make flat-timing LEVEL=koper_fma`` reads the tile's and the top's final netlists, links the top with its
hierarchy from Liberty alone, reads the top's extracted wires and the tile's for each of its eight copies
(``read_spef -path``), and times every mode at SS and FF, one session each, behind the built trees. It
reports the register paths, the paths from the tiles to the spine and back, the carry chain and both clock
crossings, and fails on a negative slack. Port budgets are left to the top's own sign-off, because flat the
mean clock arrival that they count from takes in the tiles' registers too: a first version that timed all
paths read -0.6 ps of hold at ``load_data`` at FF for that reason alone.

.. list-table:: Final layout built from 944576b, worst slack (ps)
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - register paths
     - +41.4
     - +25.4
     - +359.4
     - +7.1
   * - tile to spine
     - +98.5
     - +68.1
     - +445.7
     - +15.3
   * - spine to tile
     - +59.4
     - +98.3
     - +434.3
     - +34.0
   * - carry chain
     - +77.3
     - +209.2
     - +443.2
     - +95.5
   * - clk to ctl_clk
     - +380.5
     - +67.0
     - +615.3
     - +39.3
   * - ctl_clk to clk
     - +136.5
     - +100.4
     - +510.7
     - +32.4

Shift mode met as well (worst hold +7.1 ps at FF). ``make flat-timing-bad`` times the same layout at a clk
period of 800 ps and is refused as expected (register paths -96.1 ps, spine to tile -78.1 ps, carry chain -60.2 ps).

The layout of 9ec6df2 had read +20.2 ps of setup at SS and +9.2 ps of hold at FF for the register paths, and
+343.9, +46.7, +201.6 and +110.8 ps for the crossings at SS. The flow then timed each tile's and the top's
output paths with the reference pin's arrival on the wrong side and the layout tool's own extraction, and padded
them with repair that the rebuilt layouts no longer carry (timing correlation record). Flat timing is run with
gate inputs timed one by one, as sign-off times them.
