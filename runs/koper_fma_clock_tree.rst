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

Built alone, the ctl_clk tree reached its flip-flops at 88 ps against 358 ps for the clk registers at SS, so
every debug bit between the clocks would have needed about 270 ps of hold padding. Eleven BUFx4 cells are
chained at the ctl_clk port, each added while the gap stayed over half a buffer's delay.

.. list-table:: Mean clock arrival after repair (ps)
   :header-rows: 1

   * - corner
     - clk registers
     - ctl_clk registers
     - tile pins
     - tile registers (pin plus view)
     - banks
   * - SS
     - 358.1
     - 358.3
     - 207 to 212
     - about 340
     - 365 to 403
   * - FF
     - 209.7
     - 207.3
     - 123 to 132
     - about 200
     - 205 to 240

Before any hold repair the worst hold between the clocks was +5.6 ps (clk to ctl_clk) and +7.3 ps (ctl_clk to
clk) at FF, with no endpoint below zero, so the crossings took only the padding of the 10 ps margin. The tree
builder's own report gives clk registers 77 ps apart with derates, and 7,100 of the 9,060 hold buffers of the
repair went to scan links between flip-flops on different branches (6,100 of them at SI pins in an earlier
run), which shift mode needs. After repair at both corners setup is +33.7 ps at SS and hold +9.4 ps at FF.
