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

Hold buffers by class
=====================

The final layout of 9ec6df2 holds 4,680 hold buffers (393.2 um2) in 2,681 chains on 2,662 nets.
``make LEVEL=koper_fma hold-classes`` (``scripts/hold_buffer_classes.tcl``) follows each chain from the driver
ahead of its first buffer to its loads, and classes it by the launching and capturing group of the worst hold path
through that buffer at FF in the func mode. A path into a scan input is a shift path and must be a link of the
top's and the tile's scan chain files. Each mode is then timed at FF and SS in a session of its own, with the flow's
extracted parasitics, and the hold slack of each chain's capturing endpoint is read. Skew is the difference of the
two registers' mean clock arrivals. The derated window is the latest capturing edge less the earliest launching
one and the common path's pessimism, which is what the hold check sees. Both are medians at FF over the chains
between registers of the top and the banks.

.. list-table:: Hold buffers of the final layout of 9ec6df2 by class, from hold-classes (ps, um2)
   :header-rows: 1

   * - class
     - mode
     - nets
     - buffers
     - area
     - hold FF
     - hold SS
     - skew FF
     - derated FF
   * - scan links in the top
     - shift
     - 730
     - 878
     - 70.3
     - 12.9
     - 36.1
     - 0.9
     - 13.3
   * - scan links, top and tiles
     - shift
     - 5
     - 13
     - 1.1
     - 36.2
     - 86.4
     -
     -
   * - bank outputs
     - func
     - 0
     - 0
     - 0.0
     -
     -
     -
     -
   * - bank inputs
     - func
     - 268
     - 637
     - 54.0
     - 17.6
     - 66.2
     - 15.4
     - 29.0
   * - tiles and spine
     - func
     - 4
     - 9
     - 0.7
     - 42.8
     - 96.4
     -
     -
   * - other paths in the top
     - func
     - 1,176
     - 1,846
     - 151.6
     - 15.2
     - 35.6
     - 1.4
     - 16.0
   * - ports
     - func
     - 485
     - 1,295
     - 115.3
     - 8.0
     - 29.0
     -
     -
   * - ports
     - untimed
     - 1
     - 2
     - 0.1
     -
     -
     -
     -

Hold binds at FF on every one of the 2,680 timed chains. The two buffers on scan_en (mode untimed) have no hold
check in either mode, since both hold the pin constant, and were added while the flow left it free. No path into a tile took a
buffer, and the tiles' own outputs took 22.

Other paths in the top take 39% of the buffers, and half of those (916 on 577 chains) lie between each feeder's
operand word registers (``stored``) and its odd-word registers (``odd_word``), which take the high half of each
word at edge 3 through nothing but an inverter. Their mean clock arrivals differ by only 1.7 ps (median), so the
tree is balanced there. The two register groups hang on different clock gates, though, whose branches part high in
the tree. The 5% derates widen each clock path below that point, and the pessimism credit covers only the common
part, so the check sees a window of 15.6 ps (median). In the worst path of the class, shown below with the delay
and time columns of ``hold_paths.txt``, the paths part at the second level, 120 ps from the port at FF, and the
80 and 98 ps below it give a window of 17.3 ps. With 7 ps of hold time and 8 ps of uncertainty, the 37.2 ps of
clock-to-output and inverter would leave about 5 ps without the buffer, under the 10 ps margin that the repair
keeps, and each such bit takes one or two buffers.

::

     50.4  120.5 ^ clkbuf_2_0__f_clk/Y (BUFx12_ASAP7_75t_L)
      0.9  200.8 ^ u_proc0_feeder.g_slot[3].g_operand[0].stored[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     32.2  232.9 ^ u_proc0_feeder.g_slot[3].g_operand[0].stored[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      5.0  237.9 v _072870_/Y (INVx1_ASAP7_75t_L)
     10.4  248.3 v hold48241/Y (BUFx2_ASAP7_75t_L)
     57.0  135.6 ^ clkbuf_2_0__f_clk/Y (BUFx12_ASAP7_75t_L)
      2.8  233.3 ^ u_proc0_feeder.odd_word[319]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  241.3   clock uncertainty
    -15.2  226.1   clock reconvergence pessimism
      7.0  233.1   library hold time
           15.2    slack (MET)

The window shrinks as the launching and capturing clock paths share more of the tree, so this class follows from
where the tree builder places the feeder's gates, not from skew. A tree that put each feeder's word gates and its
odd gate on one branch would give back much of it. That was not tried, and nothing in the flow was changed. The
next group of the class, 162 buffers on 27 chains, crosses from ctl_clk to clk in the debug slave (``request_data``
to ``bank_data``). The two trees share no path, so the window is 37.1 ps for a skew of 9.0 ps.

Of the ports, ``load_data`` takes 549 buffers and ``bundle0_data`` 546 (about five a bit), because their minimum
input delay of 0 counts from a register at the mean clock arrival, taken at its earliest, while the capturing
register is taken at its latest and nothing is given back. ``bundle1_data``, whose wires run to the east end, takes
none. The bank inputs meet the bank's 50 ps hold time with banks clocked 15.4 ps after the registers that
feed them. The 878 buffers of scan links in the top compare with the 6,100 at scan inputs of the earlier run above.

The script stops with exit 1 on a missing input file, on a chain that it cannot class, which it names, and when the
classes do not add up to the buffers found. Given a chain file without one flip-flop, it named the one chain that
ends at that flip-flop and stopped, and given the chain file of a later build it named 734 chains. The timing reads
the flow's SPEF, not the sign-off command's own extraction, which reads the worst hold at FF as +7.3 ps against
+8.0 ps here. A chain is classed by the worst path through its first buffer alone, and the slack without the
buffers was not timed.

The same target on the layout rebuilt at 944576b, whose final stage reads the open extraction as sign-off does,
found 4,954 hold buffers:

::

    class                       mode     nets buffers area um2 hold FF hold SS binds at FF skew FF derated FF
    scan links in the top       shift     807    1017     82.9     7.1    33.7  807 of 807     1.1       13.8
    scan links, top and tiles   shift       2       5      0.4    49.3   112.9      2 of 2       -          -
    bank outputs                func        0       0      0.0       -       -           -       -          -
    bank inputs                 func      347     809     68.9     7.8    61.9  352 of 352    23.0       34.6
    tiles and spine             func        0       0      0.0       -       -           -       -          -
    other paths in the top      func     1067    1632    130.6    12.4    38.1 1070 of 1070     0.3       14.2
    ports                       func      496    1491    127.5     6.7    28.0  496 of 496       -          -
    total                                2717    4954    410.3

The largest class is again the register paths inside the top, with the same cause. The ports and the bank inputs
took more buffers than on 9ec6df2, and the bank inputs' registers now lead the banks by 23.0 ps. No class is a
plain fault: each follows from the derated clock windows, the port budgets or the bank's hold time. Nothing was
changed for them.
