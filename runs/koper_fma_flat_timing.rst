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

.. list-table:: Final layout, worst slack (ps)
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - register paths
     - +20.2
     - +21.8
     - +340.2
     - +9.2
   * - tile to spine
     - +94.4
     - +50.7
     - +458.1
     - +20.8
   * - spine to tile
     - +38.3
     - +114.8
     - +425.4
     - +51.4
   * - carry chain
     - +38.3
     - +229.9
     - +425.4
     - +107.3
   * - clk to ctl_clk
     - +343.9
     - +46.7
     - +594.8
     - +16.1
   * - ctl_clk to clk
     - +201.6
     - +110.8
     - +524.8
     - +50.7

Shift mode met as well (worst hold +9.2 ps at FF). The worst flat register path, +20.2 ps at SS, lies inside
a tile, against +13 ps for the tile alone at its own sign-off. ``make flat-timing-bad`` times the same layout
at a clk period of 800 ps and is refused as expected (register paths -117.3 ps, tile to spine -43.1 ps).

The tile views behind these figures were written from the tile's final layout with forwarding depth 4. A
later tile layout needs new views, a new top layout and this run again.
