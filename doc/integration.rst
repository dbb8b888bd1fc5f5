=======================
koper-fma integration
=======================

koper-fma is delivered to the chip as the hard block ``koper_fma``, 376.704 x 159.030 um, which holds the slot tile
``fma_slot`` eight times and sixteen ``fakeregfile_128x64`` register-bank macros at the two ends of its spine. It runs
on ``clk`` at 937.5 ps and on ``ctl_clk`` at 1,875 ps, which the chip divides from ``clk``. The port behaviour, the
resets and the debug registers are specified in the interface specification, and the floorplan and its sizes are
derived in the plan.

The layouts of release 1.2 were built from commit 723db23. Release 1.2 adds spare cells to both levels (Spare
cells, below), so both levels were placed and routed afresh, while their outlines, pins, blocks and straps are those
of the earlier releases. The pin positions and the outline below were read on 944576b, and the flow places pins and
blocks by the same scripts from the same settings. Both levels read SIGNOFF PASS in whole runs of the sign-off
command under the release bars on the layouts of 723db23 (make signoff record). Each figure below names the run
that produced it, and figures that rest on the bank's typical-only view or on its assumed power are marked as
estimates.

Outline
=======

The layout is drawn in orientation N, with its origin at the lower-left corner of the die. The edges are named for
that orientation, with west at x = 0 and south at y = 0.

.. list-table:: Outline, final layout of 944576b
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die
     - 376.704 x 159.030 um (59,907 um\ :sup:`2`)
   * - core
     - 373.464 x 155.790 um, 1.62 um inside the die edge on each side
   * - signal layers
     - M1 to M7, with only M7 over the tiles
   * - supply layers
     - M8 and M9 mesh, with no signals
   * - tile ``fma_slot``
     - 66.42 x 33.21 um, routed on M1 to M6, supply pins on M6 (layout of 944576b)
   * - bank ``fakeregfile_128x64``
     - 8.36 x 33.6 um, pins on one long edge on M4, no layout in the kit

The blocks inside the outline stand as follows. Positions are the lower-left corners of the placed blocks.

.. list-table:: Blocks, final layout of 944576b
   :header-rows: 1
   :widths: 32 12 56

   * - instances
     - orientation
     - position (um)
   * - ``u_proc0_slot0`` to ``u_proc0_slot3``
     - N
     - x = 52.464, 120.912, 189.408, 257.856, y = 124.224
   * - ``u_proc1_slot0`` to ``u_proc1_slot3``
     - FS
     - same x, y = 1.662
   * - ``u_proc0_bank0`` to ``u_proc0_bank7``
     - FN
     - x = 1.728 for even banks and 15.984 for odd banks, y = 10.800, 45.648, 80.496, 115.296 for banks 0 and 1,
       2 and 3, 4 and 5, 6 and 7
   * - ``u_proc1_bank0`` to ``u_proc1_bank7``
     - N
     - x = 366.498 for even banks and 352.674 for odd banks, same y

The macro of each bank is the instance ``u_macro`` inside its wrapper (``u_proc0_bank0.u_macro``). Because the kit
gives the banks no layout, they are empty cells in the block's GDS, and any layout that the chip uses for them is
merged at these instances.

Pins
====

Each signal pin is a rectangle 32 nm wide along the edge and 70 nm deep, touching the die edge. The west and east
pins are on M6 and the north and south pins on M7. Buses run in ascending bit order from south to north on the west
and east edges and from west to east on the north and south edges. Positions are the pin centres along the edge, read
from the DEF of the final layout of 944576b. There are 933 signal pins besides VDD and VSS.

.. list-table:: West edge, x = 0, pitch 0.448 to 0.512 um
   :header-rows: 1
   :widths: 50 10 10 30

   * - ports
     - count
     - layer
     - y (um)
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``,
       ``s_axi_wstrb``
     - 56
     - M6
     - 1.872 to 28.496
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - 4
     - M6
     - 28.944 to 30.416
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``,
       ``s_axi_rresp``
     - 54
     - M6
     - 30.864 to 56.528
   * - ``ctl_clk``
     - 1
     - M6
     - 57.040
   * - ``ctl_rst_n``
     - 1
     - M6
     - 57.488
   * - ``bundle1_valid``, ``bundle1_pair``, ``bundle1_data``
     - 102
     - M6
     - 58.000 to 106.832
   * - ``clk``
     - 1
     - M6
     - 107.344
   * - ``rst_n``
     - 1
     - M6
     - 107.792
   * - ``bundle0_valid``, ``bundle0_pair``, ``bundle0_data``
     - 102
     - M6
     - 108.304 to 157.200

.. list-table:: North edge, y = 159.030, pitch 0.256 um
   :header-rows: 1
   :widths: 50 10 10 30

   * - ports
     - count
     - layer
     - x (um)
   * - ``load_valid``, ``load_ready``, ``load_proc``, ``load_pair``, ``load_quad``, ``load_mask``
     - 19
     - M7
     - 153.296 to 157.904
   * - ``load_data``
     - 256
     - M7
     - 158.160 to 223.440

.. list-table:: East edge, x = 376.704, pitch 0.576 to 0.640 um
   :header-rows: 1
   :widths: 50 10 10 30

   * - ports
     - count
     - layer
     - y (um)
   * - ``exp_credit``, ``exp_valid``, ``exp_proc``, ``exp_pair``, ``exp_fp64``, ``exp_slots``
     - 13
     - M6
     - 1.936 to 8.848
   * - ``exp_data``
     - 256
     - M6
     - 9.424 to 157.136

.. list-table:: South edge, y = 0, pitch 4.032 um
   :header-rows: 1
   :widths: 50 10 10 30

   * - ports
     - count
     - layer
     - x (um)
   * - ``scan_en``
     - 1
     - M7
     - 55.312
   * - ``scan_in`` and ``scan_out``, interleaved bit by bit (``scan_in[k]`` at 59.344 + 8.064k, ``scan_out[k]``
       4.032 um east of it)
     - 66
     - M7
     - 59.344 to 321.424

Supply
======

VDD and VSS enter through the top's M8 and M9 mesh. Their pins are the M9 straps, which run the full height of the
die, and the ends of the M8 straps at the west and east edges. Below the mesh, M7 straps of 0.544 um at a 10.8 um pitch
carry both rails down to the tiles' M6 straps, and M5 straps over each bank join its M4 rails to the spine's M6
straps.

.. list-table:: M8 and M9 straps, grid script and final DEF of 944576b
   :header-rows: 1
   :widths: 10 14 10 16 25 25

   * - layer
     - direction
     - width
     - pitch per rail
     - VDD centres
     - VSS centres
   * - M9
     - vertical
     - 2.0 um
     - 10 um
     - x = 10.62 to 370.62 um, 37 straps
     - x = 5.62 to 365.62 um, 37 straps
   * - M8
     - horizontal
     - 2.0 um
     - 10 um
     - y = 10.62 to 150.62 um, 15 straps
     - y = 5.62 to 155.62 um, 16 straps

The two rails alternate 5 um apart on each layer. The grid script gives both layers an offset of 4 um, which puts
the centre of the first strap (VSS) 5.62 um from the die edge, and extends the straps to the die boundary.
They are as wide as the rules allow, because the kit gives M8 and M9 the sheet resistance of the lower layers.

Bumps
-----

The sign-off configuration of the top feeds each rail at the bumps of a checkerboard centred on the die, with 16 um
pads, the rails alternating at 25 um along a row, and rows 50 um apart. Each bump feeds the two M9 straps of its
rail under its pad, at four points on each strap 4 um apart (2 and 6 um either side of the bump centre). The points
were generated from the final layout of 9ec6df2 (``make bumps``), whose die and M9 straps the layout of 944576b keeps
unchanged, and are those of the configuration's supply sources, 184 for VDD and 176 for VSS.

.. list-table:: Bump centres (um)
   :header-rows: 1
   :widths: 14 43 43

   * - row y
     - VDD x
     - VSS x
   * - 29.515
     - 13.352 + 50k, k = 0 to 7 (8 bumps)
     - 38.352 + 50k, k = 0 to 6 (7 bumps)
   * - 79.515
     - 38.352 + 50k, k = 0 to 6 (7 bumps)
     - 13.352 + 50k, k = 0 to 7 (8 bumps)
   * - 129.515
     - 13.352 + 50k, k = 0 to 7 (8 bumps)
     - 38.352 + 50k, k = 0 to 6 (7 bumps)

The drop figures below hold for supplies that are ideal at these points. A bump map of the chip that feeds the block
elsewhere needs the drop analysed again.

Static drop
-----------

The specification allows a static drop of 2% of the 0.70 V supply on each rail. The drops of the two levels add, so
the tile takes 0.5% and the top 1.5%. The analysis runs on the activity of the testbench's sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 22 32

   * - level
     - share
     - VDD
     - VSS
     - run
   * - tile
     - 0.5%
     - 0.15%
     - 0.15%
     - tile sign-off at 723db23
   * - top
     - 1.5%
     - 1.01% (7.04 mV), estimate
     - 1.00%, estimate
     - top sign-off on the layout of 723db23
   * - block
     - 2%
     - 1.16%, estimate
     - 1.15%, estimate
     - sum of the two levels

The kit's bank view carries placeholder power tables, so the power and drop analyses read a copy of it without them
and take each bank at the specification's 1.5 mW, 24 mW for the sixteen. On that basis the block draws 81.1 mW on the
workload, 43.8 mW of it in the banks and tiles (top sign-off on the layout of 944576b), and the top's figures in the
table above are estimates. With the placeholder tables a bank draws 5.9 mW on the workload. A scratch copy of the
sign-off drop analysis, which read 1.2% for this mesh with the banks at 1.5 mW against 0.98% at sign-off of the layout
of 9ec6df2, put the top's drop at about 3.9% with the banks at 5.9 mW (drop record). That estimate is above both the
top's share and the block's 2%, so the drop must be judged again once the banks have a power model. Current density
has not been checked.

Clocks
======

``clk`` (937.5 ps) and ``ctl_clk`` (1,875 ps) enter on the west edge. The chip's clock generator divides ``ctl_clk``
from ``clk`` and delivers it so that it rises with every other rising edge of ``clk`` (interface specification,
Clocks and resets). The constraints declare both clocks at their pins with no offset between them, ``ctl_clk`` with
a 50% duty cycle, and time all paths between them as synchronous paths with 28 ps of setup and 8 ps of hold
uncertainty. No synchronizer stands between the two domains, so the coinciding rising edges must reach the two pins
together.

Inside the block, the ``ctl_clk`` tree is built to the latency of the ``clk`` register tree by a chain of buffers at
its root, 10 of them in the layout of release 1.2, 723db23 (clock-tree stage of the flow, with the reason in the
clock tree record). In the final layout the ``ctl_clk`` registers are clocked 2 ps after the ``clk`` registers at SS
and 10 ps ahead at FF, because part of the ``clk`` tree is SLVT and the delay chain is not (Latency and skew). Any offset between the two pins beyond the uncertainty comes out of the margins of
the debug crossings, which flat timing of both levels on that layout measured as follows (flat timing record).

.. list-table:: Clock crossings, flat timing of the layout of 723db23 in its release run (ps)
   :header-rows: 1
   :widths: 22 16 16 46

   * - crossing
     - setup at SS
     - hold at FF
     - reduced by
   * - ``clk`` to ``ctl_clk``
     - +477.5
     - +28.1
     - a late ``ctl_clk`` (hold), an early one (setup)
   * - ``ctl_clk`` to ``clk``
     - +304.7
     - +50.5
     - an early ``ctl_clk`` (hold), a late one (setup)

A ``ctl_clk`` edge that lags the coinciding ``clk`` edge at the pins by more than about 28 ps, or leads it by more
than about 50 ps, therefore breaks hold in the crossings at the fast corner.

Latency and skew
----------------

The ``clk`` tree drives the top's registers, the eight tile clock pins and the banks' ``rclk`` and ``wclk`` pins. The
tile pins are clocked earlier than the top's registers by about the tile's insertion delay (145 ps at SS in release
1.2), so that the tiles' registers fall in with the top's. The buffers of the top's tree that drive
further tree buffers are SLVT (plan, Clock structure). Each bank's clock
pins hang on a BUFx12 of their own, fed from the tree net whose arrival puts the bank closest to 75 ps ahead of the
registers at SS (plan, Clock structure). The spare flip-flops hang on tree nets chosen by arrival (Spare cells). The
arrivals below are the means of the early and late arrival, read by ``make clock-figures`` on the final layout of
723db23 with its extracted wires.

.. list-table:: Clock arrival from the pins (ps)
   :header-rows: 1
   :widths: 10 18 18 24 30

   * - corner
     - ``clk``, top registers
     - ``ctl_clk``, registers
     - ``clk``, tile pins
     - ``clk``, bank pins (estimate)
   * - SS
     - 328.8
     - 330.6
     - 171.8 to 192.6
     - 254.1 to 316.4
   * - FF
     - 204.5
     - 194.7
     - 105.5 to 126.8
     - 162.7 to 203.3

Sign-off of the top (whole run under the release bars on the layout of 723db23) extracts the wires afresh and reads
the mean arrival at SS as 328.8 ps for ``clk`` and 330.6 ps for ``ctl_clk``, a clock latency of 331 ps, 118 ps of
skew among the clock pins (the spare flip-flops included), and 23 ps of port skew. The port skew is the largest distance of a register on a port path
from the mean arrival, against a limit of 46.9 ps (5% of the period). The clock pin slew is 58.4 ps at TT, at a
spare flip-flop, against sign-off's 60 ps.

Resets
======

``rst_n`` resets the ``clk`` domain and ``ctl_rst_n`` the ``ctl_clk`` domain. Both are active low and may change at any
time. Each is synchronized in assertion and release by two flip-flops on the clock of its domain, so a reset takes
effect only while its clock runs, and its minimum length is counted in cycles of that clock. The ``clk`` domain takes
its reset two ``clk`` cycles after its synchronizer, which the debug slave samples, so the slave's readies are low at
every ``ctl_clk`` edge of a ``clk`` domain reset. The derivation of the
minimum lengths, the numbering of reset edges and the full behaviour of each reset are in the interface specification,
under Clocks and resets and under Reset.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 24 26

   * - pin
     - domain
     - position
     - minimum low time
     - timing at the pin
   * - ``rst_n``
     - ``clk``
     - west, y = 107.792 um, M6
     - 8 ``clk`` cycles
     - at most 937.5 ps to the synchronizer, no hold check
   * - ``ctl_rst_n``
     - ``ctl_clk``
     - west, y = 57.488 um, M6
     - 4 ``ctl_clk`` cycles
     - at most 937.5 ps to the synchronizer, no hold check

.. list-table:: A reset of one domain, as the ports show it
   :header-rows: 1
   :widths: 14 56 30

   * - reset
     - effect at the ports
     - interface specification
   * - ``rst_n`` alone
     - Bundles, loads and export entries in flight are dropped, ``load_ready`` and ``exp_valid`` are low, and a
       debug request that has not been answered ends with SLVERR. The ``ctl_clk`` domain runs on.
     - Reset, ``rst_n`` alone
   * - ``ctl_rst_n`` alone
     - The AXI slave is reset, its readies are low, and a transfer in progress ends without a response. The ``clk``
       domain and its ports run on.
     - Reset, ``ctl_rst_n`` alone

The two resets can be released in either order, and the slave accepts a request only when neither domain is in
reset. The banks keep their contents through either reset. The receiver of the export port must be reset with the
block by ``rst_n`` (interface specification, Export). In the four-state reset check, 13 control outputs are known
after each reset (own check on the RTL and on the netlists of 9ec6df2).

Port budgets
============

Budgets are external delays within the cycle of the port's clock, counted from the mean arrival of that clock at the
block's registers (Clocks, Latency and skew). The chip's registers that face these ports must therefore be clocked at
that arrival. All inputs, the clock pins included, are driven in the constraints by a ``BUFx4_ASAP7_75t_L``, which
stands for a repeater or a tree buffer of the shader core at the block edge. Each output drives 4 fF, a repeater about
15 um away with its wire. The same budgets hold in both modes, func and shift, and the sign-off configuration holds the
constraints to them.

.. list-table::
   :header-rows: 1
   :widths: 40 8 12 20 20

   * - ports
     - dir
     - clock
     - max delay (ps)
     - min delay (ps)
   * - ``bundle0_*``, ``bundle1_*``
     - in
     - ``clk``
     - 375
     - 0
   * - ``load_valid``, ``load_proc``, ``load_pair``, ``load_quad``, ``load_mask``, ``load_data``
     - in
     - ``clk``
     - 515
     - 0
   * - ``load_ready``
     - out
     - ``clk``
     - 515
     - 0
   * - ``exp_credit``
     - in
     - ``clk``
     - 420
     - 0
   * - ``exp_valid``, ``exp_proc``, ``exp_pair``, ``exp_fp64``, ``exp_slots``, ``exp_data``
     - out
     - ``clk``
     - 420
     - 0
   * - ``s_axi_`` inputs
     - in
     - ``ctl_clk``
     - 940
     - 0
   * - ``s_axi_`` outputs
     - out
     - ``ctl_clk``
     - 940
     - 0
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - ``clk``
     - 500
     - 0
   * - ``scan_in[32]``, ``scan_out[32]``
     - in, out
     - ``ctl_clk``
     - 500
     - 0
   * - ``rst_n``, ``ctl_rst_n``
     - in
     - none
     - 937.5 to the synchronizer
     - no hold check
   * - ``scan_en``
     - in
     - none
     - constant in each mode, see Scan
     -

Each port has a buffer between its pin and the logic (top sign-off record). At sign-off of the layout of 944576b,
the tightest port path is the hold of the AXI inputs at FF, +8.0 ps at ``s_axi_araddr[5]``. An AXI input that changes
more than 8 ps before the ``ctl_clk`` edge at the block's registers therefore breaks hold.

Scan
====

The block has 33 scan chains. Chains 0 to 31 are in the ``clk`` domain, and each runs first through one chain of one
tile and then through the top's flip-flops of a strip beside that tile, taken clock leaf by clock leaf. Chain 32
holds the 166 ``ctl_clk`` flip-flops and the two spare ``ctl_clk`` flip-flops. The numbering of chains against tiles
is in the interface specification under Top ports. The lengths below come from the stitched chain lists of both
levels' layouts of release 1.2, spare flip-flops included.

.. list-table:: Chain lengths (flip-flops)
   :header-rows: 1
   :widths: 36 10 18 18 18

   * - chains
     - clock
     - in the tile chain
     - at the top
     - length
   * - 0 to 2, 16 to 18
     - ``clk``
     - 321
     - 411
     - 732
   * - 3, 19
     - ``clk``
     - 320
     - 411
     - 731
   * - 4 to 6, 8 to 10, 12 to 14, 20 to 22, 24 to 26, 28 to 30
     - ``clk``
     - 321
     - 410
     - 731
   * - 7, 11, 15, 23, 27, 31
     - ``clk``
     - 320
     - 410
     - 730
   * - 32
     - ``ctl_clk``
     - none
     - 168
     - 168

The chains hold 23,560 flip-flops: 13,296 at the top, of which 46 are spare, and 1,283 in each tile, of which 6 are
spare. The scan shift check of the release run of 1.2 shifted through all 33 chains (make signoff record).

Shift runs at 100 MHz, with both clocks at 10 ns and rising together, and the chains shift in parallel, so a load or
an unload takes 732 shift cycles (7.32 us). The scan ports have the budgets listed under Port budgets, against the
clock of their chain.

The constraints take ``scan_en`` as constant in each mode, 1 throughout shift and 0 throughout the functional mode, so
sign-off does not time its transitions. It is also the test enable of all clock gates, which therefore pass the clock
while ``scan_en`` is high. The layout was built with ``scan_en`` timed as an input arriving 500 ps after the ``clk``
edge, with ten ``clk`` cycles to settle across its loads, because it switches only while both clocks run at the 10 ns
shift period. The chip's test controller must therefore change ``scan_en`` only while the clocks run at the shift
period, within 500 ps of a ``clk`` edge, and hold it low in functional operation. A capture with ``scan_en`` low is
covered by the timing of the functional mode, but the switching of ``scan_en`` itself is timed only at the shift period.

Hand-off views
==============

``make handoff`` builds the views below into ``build/handoff``, one folder for each level, from the final layouts of
both levels, which it first brings up to date with the flow. The views there were made at 44afa51 from the layouts of
944576b, as the flow has not changed between the two commits. The corners are those of the kit's libraries, SS
(0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

.. list-table:: Tile ``fma_slot``
   :header-rows: 1
   :widths: 22 18 60

   * - view
     - corners or modes
     - contents
   * - GDS
     -
     - final layout
   * - abstract LEF
     -
     - 66.42 x 33.21 um, signal pins on M4 and M5, supply pins on M6
   * - Liberty
     - SS, TT, FF
     - timing model of the final layout with its extracted wires and its clock tree's insertion delay
   * - netlist
     -
     - final netlist, without the physical-only cells (fillers and taps)
   * - netlist for LVS
     -
     - every cell of the final layout with its supply pins
   * - SPEF
     - SS, TT, FF
     - extracted wires of the tile, the same extraction at each corner
   * - SDC
     - func and shift, each at SS, TT, FF
     - the tile's constraints, with the port delays as plain numbers

.. list-table:: Top ``koper_fma``
   :header-rows: 1
   :widths: 22 18 60

   * - view
     - corners or modes
     - contents
   * - GDS
     -
     - final layout, with the tile's GDS merged and the banks as empty cells that stand for their LEF
   * - netlist
     -
     - hierarchical netlist, with the tiles and banks as cells, without the physical-only cells
   * - netlist for LVS
     -
     - every cell of the final layout with its supply pins
   * - SPEF
     - SS, TT, FF
     - extracted wires of the top's own nets, the same extraction at each corner
   * - SDC
     - func and shift, each at SS, TT, FF
     - the top's constraints, with the port delays as plain numbers

No abstract and no Liberty view of the top is issued. The top's SPEF holds no wire inside the tiles, which are timed
through their Liberty view, or flat with the tile's SPEF read for each of the eight copies (flat timing record).

Each level has one extraction, which its final stage reads at every corner, and each corner's SPEF is a copy of it.
The kit has one set of extraction rules, so the wires carry the same parasitics at all three corners (208.3 pF of
wire capacitance at the top in each, top sign-off on the layout of 944576b).

The project's constraints give each port delay against the clock pin of a reference register (Port budgets). In the
hand-off SDC of a mode and corner, the clock arrival at that register at that corner, late for a max delay and early
for a min delay, is added to every input delay and taken off every output delay, so the numbers count from the clock
edge at the pin. The head of each file names the register and its two arrivals. The clock paths of the top's
reference registers load no bank, so these arrivals do not rest on the bank's typical-only view.

Both folders are listed in one manifest (``manifest.tsv``), which gives every file with its level, view, corner or mode,
size, SHA-256 checksum and the commit it was made at. Every SDC is read once in the open timer, after the kit's cell
libraries of its corner, the tile's hand-off Liberty view and the bank's view where the level holds them, the level's
hand-off netlist and its SPEF at that corner (``sdc_check.txt``). A reading passes when the file is read to its end with
no error, no warning and no name that matches nothing, and the manifest is written only when all twelve readings pass
and no input of the views changed while they were made. At 44afa51 all twelve passed, with 1,426 commands in each of the
tile's files and 2,806 in each of the top's. A copy of the tile's SDC with an unknown port and an unknown option is
refused (``make handoff-check-bad``).

The bank's views are the kit's. Its Liberty is typical only, so the constraints derate its arcs by 10% either way and
its setup checks by 10% more, and figures at SS or FF on paths into or out of a bank are estimates. Sign-off reads a
copy of that view without its placeholder power tables (``make views``).

.. list-table:: Slack at sign-off (ps)
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - level
     - SS
     - TT
     - FF
     - run
   * - top, setup
     - +59.5
     - +184.3
     - +226.4
     - whole run on the layout of 944576b
   * - top, hold
     - +25.5
     - +15.0
     - +7.1
     - whole run on the layout of 944576b
   * - tile, setup
     - +9.5
     - +26.7
     - +36.0
     - 944576b
   * - tile, hold
     - +25.6
     - +15.5
     - +9.0
     - 944576b

The worst setup path of the top runs from the gang network into slot 1, and its worst hold path is a scan link
between two registers of a feeder, so neither passes through a bank. The flow's final stage read the same worst
setup at SS and hold at FF within 0.2 ps on both levels (+59.4 ps and +7.1 ps on the top, +9.5 ps and +9.0 ps on the
tile).

Spare cells
===========

Both levels carry spare cells for metal-only changes, placed in sets named ``spare_N_KIND`` (``spare_12_nand2_0``,
``spare_12_flop``). A set holds one ``SDFHx1`` scan flip-flop, two ``NAND2x1``, two ``NOR2x1``, an ``AND2x2``, an
``OR2x2``, an ``AO21x1``, an ``OAI21x1``, an ``AO22x1``, an ``XOR2x2``, two ``INVx1``, two ``BUFx2``, a ``TIEHIx1``
and a ``TIELOx1``, all LVT. The plan derives the set and the reach.

.. list-table:: Spare cells of release 1.2
   :header-rows: 1
   :widths: 14 16 14 14 42

   * - level
     - sets
     - cells
     - area
     - reach
   * - tile
     - 6 on ``clk``
     - 102 a copy
     - 10.2 um\ :sup:`2`
     - every register within 20.2 um of a set (25 um allowed), x plus y
   * - top
     - 44 on ``clk``, 2 on ``ctl_clk``
     - 782
     - 78.5 um\ :sup:`2`
     - every register within 27.9 um of a set on its clock (30 um allowed)

Every input of a set is tied to its ``TIELOx1`` through the net ``spare_N_low``, and the outputs are open. Gates,
tie cells and tie nets are marked dont-touch. Each spare flip-flop is in a scan chain on ``scan_en``, with its data
input tied low, and runs on a free-running net of its clock: in the tile on a branch of the tree builder's, at the
top on a tree net chosen by its arrival against the registers' mean (spare cells record). A change that takes a spare flip-flop rewires only its data
input, so the new register stays in its chain. The tile's spares serve changes inside the tile, and such a change
lands in all eight copies. A change that needs a new signal across the tile's edge is a new tile revision. The cell
counts elsewhere in these notes include the spares, and the README states them apart from the logic.

Revision 2
==========

Revision 2 of the block is release 1.2 with ECO 1 and ECO 2, changes made in metal alone on the top's final layout
(plan, ECO 1 and ECO 2). Its views are built by ``make handoff`` into ``build/handoff/eco2``, beside those of
revision 1 in ``build/handoff``, with the same file names and the same tile views. The outline, the pins and their
order, the supply straps, the bumps and every cell and its place are those of release 1.2, and so are the port
budgets, the modes and the clock structure. Only wires and the connections of fourteen spare cells differ.

.. list-table:: What revision 2 changes
   :header-rows: 1
   :widths: 22 78

   * - item
     - change
   * - ports
     - none
   * - ID (0x4000)
     - reads 0x4B460002
   * - ERROR bit 10 (0x4008)
     - sticky, set when a debug bank access ends with SLVERR because no free bank cycle came in its window, cleared
       by writing 1 and by ``rst_n`` (interface specification, Revisions)
   * - ``clk`` domain reset
     - at edges A+4 to R+3, two edges later than in revision 1, so that the slave's readies are low at every
       ``ctl_clk`` edge inside it (interface specification, Reset)
   * - spare cells at the top
     - fourteen taken. ECO 1: ``spare_14_flop``, ``spare_14_inv_1``, ``spare_14_or2``, ``spare_14_ao22``,
       ``spare_14_and2``, ``spare_14_ao21``, ``spare_11_and2``, ``spare_19_and2``, ``spare_13_or2`` and the relay
       ``spare_7_buf_1``. ECO 2: ``spare_8_flop`` and ``spare_11_flop`` as the two reset delays, ``spare_45_inv_0``
       and ``spare_11_inv_0``
   * - nets
     - ECO 1 gave 30 nets other wires and ECO 2 11, each count with the neighbours that the router moved aside
   * - scan
     - ERROR bit 10 is ``spare_14_flop`` in chain 20, and the reset delays stay in their chains at their places, so
       the chains, their lengths and their order are unchanged

The tile is unchanged, so its spares are all free. At the top 768 spare cells stay free in 46 sets. Sets 8, 11 and 14
have lost their flip-flops, so a further change near the registers that they served reaches a little farther to the
next set (layout check of the change in its release run).

DRC coverage
============

The sign-off deck is the flow's rule deck for the kit, run in windows of 10 um. A die of 36 windows or fewer is checked
whole. A larger die is checked on 36 of its windows or a fifth of them, whichever is more, drawn by the run's seed.
Markers of the rules that the kit's stock blocks also break are counted and not judged.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 12 20 22

   * - level
     - windows
     - checked in a run
     - markers
     - stock markers, not judged
     - run
   * - tile
     - 28 (7 x 4)
     - all 28
     - 0
     - 9,745 in 11 rules
     - tile sign-off at 723db23
   * - top
     - 608 (38 x 16)
     - 122
     - 0
     - 116,546 in 14 rules
     - top sign-off on the layout of 723db23

The tile's layout is checked everywhere, on all 28 windows in its whole run. Since the top's GDS merges that same tile GDS, the inside of each tile copy is covered too.
The shapes of the top itself (the spine, the bank ends, M7 over the tiles and the M8 and M9 mesh) are checked only in
the sampled windows, and the banks, which have no layout, are taken as their LEF pins. Windows that no run has drawn
are unchecked.

On the layout of release 1.2 the release run and seven further draws judged 338 of the top's 608 windows (55.6%),
with no marker. The draws seldom reach the edge rows over the tiles or the die's west and east edges, and the other
270 windows are unchecked (DRC coverage record). ECO 1 changes the wires in 49 windows. Seven draws on its GDS
judged 40 of them with no marker, and the other 9, along the relay from the west bank end to the status
registers, are unchecked (ECO 1 record). ECO 2 changes the wires in 24 windows, and six draws on its GDS judged 23
of them with no marker, leaving one unchecked (ECO 2 record).

Open items
==========

* The banks are judged at the specification's 1.5 mW each. At the 5.9 mW of the kit's placeholder tables the top's
  drop would be about 3.9%, a scratch estimate (drop record), and current density is not checked.
* The bank's timing view is typical only, so bank paths at SS and FF are estimates.
* The deck has checked a sample of the top's windows, as given under DRC coverage.
* Mutants that survive stand as misses of the testbench, five in the tile and three at the top (whole sign-off runs
  on the layouts of 944576b).
