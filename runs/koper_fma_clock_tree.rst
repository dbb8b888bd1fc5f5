===========================
koper_fma: clock tree build
===========================

The clk tree drives the eight tile clock pins, 571 ungated flip-flops and 101 clock gates of the top. The tree
builder takes each tile's pin as a sink with the insertion delay that the tile's Liberty view states (111 to
150 ps at SS, 64 to 88 ps at FF, from the tile's final layout), so the tiles' pins are clocked that much
earlier than the top's registers. ctl_clk has 166 flip-flops at the west end.

Banks
=====

Left on the clk net, the banks' rclk and wclk pins would have joined the tiles' branch. With the pins taken off
before the tree and hung afterwards on the nearest ungated register leaf, the banks were clocked 490 to 720 ps
at SS, because no ungated leaf stands near the bank ends, and hold into the banks missed by up to 158 ps.
A first try that took the nearest leaf of any kind put a bank behind another wrapper's clock gate, which would
have stopped its clock, and was dropped at once. Each bank now has a buffer of its own at its pin edge, fed
from the input of its wrapper's clock gate, which is ungated and stands beside the macro.

ctl_clk
=======

Built alone, the ctl_clk tree reached its flip-flops at 86 to 88 ps against 358 to 369 ps for the clk
registers at SS, so every debug bit between the clocks would have needed about 270 ps of hold padding. BUFx4
cells are chained at the ctl_clk port, each added while the gap stays over half a buffer's delay.

.. list-table:: Mean clock arrival in the final layout, extracted (ps)
   :header-rows: 1

   * - corner
     - clk registers
     - ctl_clk registers
     - tile pins
     - tile registers (pin plus view)
     - banks
   * - SS
     - 373.1
     - 377.8
     - 202 to 215
     - about 335 to 350
     - 387 to 419
   * - FF
     - 219.7
     - 219.0
     - 119 to 131
     - about 195 to 207
     - 225 to 251

In the final run the ctl_clk chain took twelve buffers (86 ps to 375 ps at SS). Before any hold repair the
worst hold between the clocks had been +5.6 ps (clk to ctl_clk) and +7.3 ps (ctl_clk to clk) at FF, with no
endpoint below zero, so the crossings took only the padding of the 10 ps margin. Flat, with both levels'
extracted wires, the crossings hold by +25.4 ps and +41.3 ps at FF (see the flat timing record).

The tree builder's own report gives clk registers 88 ps apart with derates. The repair added about 10,300
hold buffers for 7,264 endpoints. In an earlier run 6,100 of 8,600 such buffers ended at SI pins, on scan
links between flip-flops on different branches; shift mode needs them, but chains ordered by clock branch
would save most of them.
After repair at both corners setup is +25.1 ps at SS and hold +8.3 ps at FF.
