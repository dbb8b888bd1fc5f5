================
koper-fma plan
================

koper-fma is the ganged FP64 fused multiply-add lane pair of the shader core, hardened on ASAP7 at 1.067 GHz. It holds
two VLIW processors. Each processor has four FP32 FMA slots and eight register banks, takes one bundle at most every
other cycle for an even/odd thread pair, and completes four FP32 FMAs per cycle, or one FP64 FMA per cycle with its
four slots ganged. FP64 therefore runs at a quarter of the FP32 rate. The port behaviour, the bundle, the forwarding
contract, the arithmetic and the resets are specified in the interface specification.

Design
======

The block is hardened in two levels. The slot tile ``fma_slot`` is an FP32 FMA whose significand multiplier is widened
to 27 x 27, so that for an FP64 FMA each of a processor's four slots forms one quarter of the 53 x 53 product. It is
placed eight times (``u_proc0_slot0`` to ``u_proc1_slot3``). The top ``koper_fma`` holds the rest.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - unit
     - level
     - contents
   * - ``fma_slot``
     - tile
     - 27 x 27 Booth multiplier, addend aligner, adder with leading-zero anticipation, normalizer, rounder. Slice mode
       for FP64 with the quarter product in carry-save and a 41-bit carry-select section adder. Bypass entries and
       status counters
   * - ``decode``
     - top, per processor
     - bundle capture, spacing, format and bank checks, read-cycle assignment, FP64 reservation
   * - ``operand_feeder``
     - top, per processor
     - twelve 64-bit operand registers beside the banks, each loaded from its bank through an 8:1 select at the
       edge after its read (c+1 for R0, c+2 for R1), a holding register for the odd halves, thread serializer,
       FP64 unpack and slicing
   * - ``gang_network``
     - top, per processor
     - addend alignment, compression of four quarter products with the addend, wide add across the slots' section
       adders, normalize, round, pack and special values
   * - ``writeback``
     - top, per processor
     - result registers, bank write multiplexers for results, loads and debug writes, export capture
   * - ``load_path``
     - top
     - input registers in the middle of the spine, a queue of three loads at each bank end, in-flight counters, ready
   * - ``export_unit``
     - top, east end
     - buffer of 8, credit counter, output register
   * - ``debug_slave``, ``status_regs``
     - top, west end and spine
     - AXI4-Lite slave on ``ctl_clk``, handshake into the ``clk`` domain, bank and status access
   * - ``regfile_bank``
     - top, 16 copies
     - wrapper of the 1R1W 128 x 64 masked macro with write-first bypass of the read data

The banks are ``fakeregfile_128x64`` macros of 8.36 x 33.6 um with all pins on one long edge on M4. Sixteen hold 64
threads x 32 registers x 32 bits, banked by register number with one 64-bit word per thread pair. The kit gives them a
typical timing view only, so their timing is derated by 10% and every figure below that rests on that view is marked
as an estimate.

Pipeline
========

A bundle reads its banks in two cycles (R0 and R1), reaches the slot at edge 4 after R0, multiplies at 5, merges the
addend at 6, adds at 7, normalizes at 8, rounds the even thread at 9 and the odd thread at 10, and writes both threads
at 11. The full table is in the interface specification.

Both formats write at edge 11 and use the slot adder at edge 7 on purpose. A processor's bundles are at least two
cycles apart and each holds a stage for two edges (even and odd thread). When both formats use every shared resource
at the same offset from the R0 edge, two bundles of one processor never claim one resource at one edge. In the first
plan FP32 took 10 cycles and FP64 12, so an FP64 bundle and the FP32 bundle issued two cycles after it wrote one bank
at the same edge and met in the slot adder. FP32 therefore gained an addend-merge stage at 6, which brings its add to 7
and its write to 11, and FP64 reaches the slot adders at 7 through the gang compressor at 6 and also writes at 11.
FP32 at 11 cycles meets its target with nothing in hand, so a further FP32 stage is a redesign. FP64 has a target of
15 but takes 11. If the gang network ever needs a spare stage, it may only follow the slot adders. Placed before them
it would move the FP64 add to 8 and 9, where the FP32 bundle issued two cycles later adds at 9. Placed after them it
only moves the FP64 write to 12, which meets no write of the next bundle, but it needs its own FP64 result registers.

The slot's Booth tree leaves its sign-extension constants out in slice mode, so that the two carry-save vectors of a
quarter product add up to the product plus a fixed constant exactly and not modulo 2^54. The gang network removes the
constant once per quarter. The vectors are 56 bits wide as a result.

Clocking
========

``clk`` (0.9375 ns) and ``ctl_clk`` (1.875 ns) are both input ports. The chip's clock generator divides ``ctl_clk``
from ``clk`` and delivers the two with aligned rising edges, so the constraints declare two clocks with aligned
waveforms and every path between them is timed as a synchronous path. No synchronizer stands between them.

Each reset pin passes through the wrapper ``reset_sync``, which is two flip-flops without asynchronous clear on the
reset's own clock. Assertion and release are therefore both synchronous, and the reset that the other domain samples
through its one crossing register never changes between edges. A synchronizer with asynchronous assertion would let
that crossing register go metastable and could leave a debug transfer without an end. Only the synchronized resets are
used inside. The ``clk`` domain takes its reset two flip-flops after its synchronizer, whose output is what the
``ctl_clk`` crossing register samples, so that the slave's readies are low before the first ``ctl_clk`` edge of a
``clk`` domain reset at either phase (ECO 2).

Every pipeline register group is gated by its stage valid through the wrapper ``clock_gate``, which instantiates the
kit's ``ICGx1_ASAP7_75t_R`` with its test enable (``SE``) tied to ``scan_en``. Datapath registers have no reset. Every
flip-flop is a scan flip-flop.

Clock structure
---------------

Hold, not setup, shapes the clock structure. At FF a scan flip-flop gives 32 ps of clock-to-output, and its hold
time (7 ps), the hold uncertainty (8 ps) and the 10 ps that hold repair keeps in hand take 25 ps of it. Every hold
check also sees the 5% early and late derates on the two clock paths below the point where they part, a window of
about a tenth of that unshared delay. Two registers joined by no more than an inverter (37 ps, 35 ps with the early
derate) therefore meet hold without a buffer only while the window and the skew between them stay under 10 ps, so
their clock paths must part less than about 100 ps above them at FF, and the branches below must be level. The structure below is built from that rule and from the data flow. The
figures are at SS unless FF is named.

The tile builds its own tree from its ``clk`` pin: a root buffer, one level to the eight stage gates, and two levels
behind each gate. Its registers are clocked 140 to 176 ps after the pin (153 ps mean), and its timing view states
that insertion delay to the top.

The top's ``clk`` enters at the west edge. The tree builder builds the trunk and branches from the port with LVT
BUFx8 and BUFx12 cells only, estimated on M5, and takes each tile's clock pin as a sink with the insertion delay of its
view, so that the tile pins are clocked about 153 ps before the top's registers and the registers on both sides of
every tile pin are level. BUFx4 is left out, which at the tree stage left about a tenth fewer hold buffers.

A register of the top sits eight cells below the port: the root buffer, three trunk levels, a leaf buffer, its clock
gate, the buffer behind the gate and a leaf buffer. Built in LVT, the tree reached the clock gates about 285 ps after
the port and the registers at a mean of 390 ps at SS (234 ps at FF). Once the tree stands, each buffer that drives
further tree buffers takes the SLVT cell of its size, which has the same footprint. These are the root of each
clock, 18 trunk buffers, the buffer behind each of 94 gates and 12 leaf buffers that also feed other buffers, such as
a bank's own buffer, 126 cells in all. A BUFx12 with a 40 ps input slew into 46 fF takes 44.6 ps at
SS against 53.8 ps in LVT (27.0 against 31.2 ps at FF), and a BUFx8 saves about 10.7 ps at SS. A register's clock
path has five or six swapped cells, so at about 9 ps a cell the registers come out about 45 ps earlier at SS and
about 13 ps earlier at FF. The wires are unchanged. The registers' mean arrival is about 347 ps at SS and 221 ps at
FF, against the tree builder's skew target of 30 ps. In release 1.2 the tree, built for the tiles' new views and
without the spare flip-flops, has 743 buffers against 801, the swap takes 119 cells, and the registers' mean arrival
is 328.8 ps at SS and 204.5 ps at FF (spare cells record).

A tile pin sits three buffers below the port, and the last one drives only the pin, so it keeps its LVT cell. The
tile pins therefore move only 10 to 19 ps earlier at SS (to 183 to 211 ps) and up to 6 ps at FF. In the LVT tree the
tiles' registers were clocked about 29 ps before the top's at SS. After the swap they are level with them at SS, and
at FF they move about 10 ps later against the top's registers. Paths from the top into the tiles lose that much hold at
FF and paths out of the tiles gain it, and flat timing of both levels at SS and FF is the measure.

The banks and the port capture gates are hung by arrival after the swap, so their leads are measured on the swapped
tree. ``ctl_clk`` is balanced to the ``clk`` registers at SS after the swap as well, and its delay chain of LVT
BUFx4 cells shrinks less at FF than the swapped trunk, so its registers come out about 22 ps before the ``clk``
registers at FF (about 10 ps at SS).

Hold checks whose clock paths part in the trunk see a shorter unshared delay, and so a narrower derate window, while
registers behind five and behind six swapped cells differ by about 9 ps at SS and 4 ps at FF. The leaf buffers stay
LVT. They are about six in seven of the tree's buffers, and with every buffer in SLVT the top drew 81.38 mW at the
workload against 80.88 mW with the LVT tree (clock structure record). The swap's own cost is about 0.73 fJ a cycle
and 65 nW of leakage for each BUFx12 at TT, about 0.1 mW for the 126 cells. The groups below hang on this tree.

.. list-table:: Clock groups of the top
   :header-rows: 1

   * - group
     - sinks
     - where it hangs
     - built to, against the mean register arrival
   * - tile pins
     - the eight ``clk`` pins
     - trunk
     - 153 ps early, the tile's insertion delay
   * - port capture
     - the gates of the ``bundle0_*`` and ``load_*`` capture registers
     - the tree net whose arrival is nearest the target
     - 20 ps early
   * - banks
     - each bank's ``rclk`` and ``wclk``, through a BUFx12 of its own beside the pins
     - the tree net whose arrival is nearest the target
     - 75 ps early
   * - other gates and registers
     - every other clock gate and ungated register
     - tree builder's clusters
     - level, within the skew bound
   * - ``ctl_clk`` registers
     - the debug slave and the control reset synchronizer
     - own tree at the west end, with a delay chain at its root
     - level

The operand feeder's odd-word registers (``odd_word``) take the high half of every operand word from the word
registers (``stored``) at edge 3 through a single inverter. Built freely, the word gates and the odd gate hang on
branches that part at the tree's second level, with 80 to 100 ps below at FF. That gives 8 to 10 ps of derate
window, and the two branches also differed by up to 30 ps, so that each of these bits needed a hold buffer or two.
The thirteen gates of each feeder were put on one BUFx12 of their own, so that the paths part just above the gates.
Its single net then spans the whole feeder, and the gates' branches below it came out further apart than before:
the register paths inside the top took 2,861 hold buffers against 1,901 without the shared buffer, so the feeder's
gates stay in the tree builder's clusters (clock structure record).

The bundle and load inputs have a minimum input delay of 0 from a register at the mean arrival, which the hold check
takes early while it takes the capturing register late. At FF that costs about 22 ps of window, so with uncertainty,
hold time and repair margin an input that reaches its register in 15 ps is some 30 ps short. In the first layout the
capture registers were also clocked about 20 ps after the mean, which cost about five buffers a bit. The capture
gates of ``bundle0_*`` (at the west end) and of ``load_*`` (in the middle of the spine) are therefore hung 20 ps early
(about 12 ps at FF), which halves the shortfall but does not remove it: these inputs keep about two hold buffers a
bit. A full cure would need about 55 ps at SS, and port registers must stay within 30 ps of the mean arrival at every
corner. The registers behind the capture registers lose the same 12 ps of hold at FF, and each capture gate's enable
(``bundle0_valid``, ``load_valid``) loses 20 ps of setup, as does each port's data. ``bundle1_*`` crosses the die to
the east end, and its wire delay covers its hold.

A bank's inputs have a 50 ps hold time, 55 ps with the derate of its typical-only view, against about 40 ps of
clock-to-output and logic from the registers that drive them at FF. With the 8 ps uncertainty, a 15 ps window and the
10 ps repair margin, the bank must be about 48 ps ahead of those registers at FF, and it is aimed 75 ps ahead at SS.
The bank's read data leaves 218 ps after its clock, so its readers lose nothing, and the write paths from registers
beside the bank have the cycle less 75 ps. The bank's clock pins load 25 fF each, so each bank has its own BUFx12
beside its pin edge. Its source is chosen from the tree nets within 80 um by their arrival, and chosen again twice
with the arrival measured after each move. Within that reach the leads come out between 1 and 84 ps at SS and
between -4 and 55 ps at FF, since a lead shrinks to about half from SS to FF. Seven banks come within 15 ps of the
aim at SS and one reaches 48 ps at FF, and the bank inputs that fall short take hold buffers, 48 in all on the final
layout (clock structure record).

Scan links join flip-flops in the order of their chain. Once the tree stands, each chain keeps its flip-flops and
takes them leaf net by leaf net, with the leaves of one branch together, so that a link between two leaves mostly
joins siblings and parts one buffer above the flip-flops. Branches and leaves follow the order in which the placed
chain first reached them, which keeps the links short. Leaves in the tree's depth-first order joined more siblings,
but lengthened the links by a fifth and overflowed the global routes beside the first feeder.

``ctl_clk`` has its own small tree at the west end, built to the latency of the ``clk`` registers by a delay chain at
its root, because every debug request and response bit is timed between the two clocks and an early ``ctl_clk``
would need hundreds of hold buffers. The two trees share no path, so the debug slave's crossings see the derates on
both whole trees, about 22 ps at FF, and the skew between them (37 ps of window in all in the first layout), and keep
their hold buffers. Flat timing of both levels, with the
crossings in both directions at the slow and fast corners, is the measure of this balance.

Scan
----

The tile has 4 chains. The top has 33. Chains 0 to 31 are in the ``clk`` domain and each runs through one chain of one
tile (four per tile), with the top's own ``clk`` flip-flops stitched into them by placement. Once the top's clock tree
stands, each chain takes its flip-flops leaf by leaf and branch by branch, as the clock structure above
describes. Chain 32 holds the ``ctl_clk`` flip-flops. Chains stay within one clock domain. Scan ports are on the south edge, and shift runs at
100 MHz with every clock at 10 ns.

Floorplan
=========

Tile
----

The tile is a 2:1 rectangle sized for 62% starting utilization, as die cost sets it. The first estimate is about
22,000 cells and about 3,000 um\ :sup:`2` of cell area, so the core needs 3,000 / 0.62 = 4,840 um\ :sup:`2`, and a
2:1 rectangle of that area is 98 x 49 um. The measured cell area of the first synthesis replaces this estimate, and
the tile is resized from it at the same ratio and utilization.

The spine pins sit on the south long edge (operands, results, gang buses, status, clock, reset, scan) in slot data
order. ``cy_in`` is on the west edge and ``cy_out`` on the east edge at the same height, so abutting neighbours connect
straight across. The tile routes on M1 to M6 and has its supply pins on M6.

Top
---

The top holds two rows of four tiles, slot 0 at the west. Processor 0 is the north row, placed R0, and processor 1 is
the south row, mirrored about the spine (MX), so both rows face the spine. Tiles in a row stand 2 um apart, inside
the 8 um limit for plain channels, with their carry pins facing. Processor 0's eight banks stand in two columns of four
at the west end of the spine and processor 1's at the east end, with their pin edges facing the tiles and a channel of
6 um between the columns. Each processor's decode, feeder and writeback sit beside its banks, and its gang network runs
along the spine beside its row, bit-sliced so that the wide sum's low bits are next to slot 0. The load pins sit at the
middle of the north edge, and their wires drop on M7 over the north row to input registers in the middle of the spine.
The export unit is at the east end and the AXI slave at the west end. Bundle and AXI pins are on the west edge, load
pins on the north edge, export pins on the east edge and scan pins on the south edge.

The slot status counters are read through a read chain that runs along the spine beside the tiles and joins the debug
response there, so the 37 status wires of a slot stay at that slot. A status read has no latency target, so the chain
may take several cycles.

The spine's height is set by its horizontal wires, because the top uses only M7, which is vertical, over the tiles. The
worst cut is at the middle of the die, between slot 1 and slot 2. There each processor's feeder and writeback still
reach two slots, and the long buses pass. Widths follow the ports in the interface specification.

.. list-table:: Wires across the middle of the spine
   :header-rows: 1
   :widths: 60 20 20

   * - bus
     - per copy
     - wires
   * - operands with tags and read cycles (``op_``), two slots of each processor
     - 129
     - 516
   * - results with tags and flags (``res_``), two slots of each processor
     - 48
     - 192
   * - gang network, both processors (estimate, below)
     - 400
     - 800
   * - export entries of processor 0 to the east end
     - 267
     - 267
   * - loads from the middle registers to one bank end
     - 273
     - 273
   * - bundle 1 from the west edge to the east end
     - 102
     - 102
   * - debug request (52) and response (34)
     - 86
     - 86
   * - resets and control
     - 10
     - 10
   * - total
     -
     - 2,246

The gang network's wires across the cut are an estimate from its bit-sliced layout. The quarter products of slots 2 and
3 that belong to sections 0 and 1 give about 168, the aligned addend for the two upper sections about 82, the upper
sections' sums and leading-zero counts on their way to the normalizer about 106, and exponent, sign and control about
44, which is about 400 for one processor.

ASAP7 offers 27.8 tracks per um on M2 (36 nm pitch), 20.8 on M4 (48 nm) and 15.6 on M6 (64 nm), 64 in all. About 29
per um are taken as usable, because the spine's own cells use most of M2 and power straps and local wiring take part of
M4 and M6. The wires need 2,246 / 29 = 77 um of spine, and with 8% routing margin the spine is 84 um tall
(2,436 tracks). The floorplan scripts keep this bus table so that the height follows the design.

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 40 60

   * - size
     - derivation
   * - die height 185 um
     - two tile rows of 49 um, the 84 um spine and 1.5 um from each row to the die edge
   * - row length 398 um
     - four tiles of 98 um and three gaps of 2 um
   * - bank end 51 um
     - two bank columns of 8.36 um, a 6 um channel and a 28 um strip for decode, feeder and writeback
   * - die width 500 um
     - 398 um of tiles and two bank ends of 51 um
   * - bank column height 137 um
     - four macros of 33.6 um with 1 um gaps, within the die height

The first synthesis gave far fewer cells than the estimate: about 9,000 cells and 1,080 um\ :sup:`2` per tile at a
forwarding depth of 4, and about 49,000 cells for the top's own logic. The floorplan scripts size the tile from its
synthesized area at 62% and the die from the tile's abstract, so the routed tile is 66.4 x 33.2 um. Global
routing of the first top placement overflowed beside the operand feeders and along the tiles' pin edges, so the
spine's routing margin was raised from 8% to 15%, which makes it 89.4 um tall, and the die 376.7 x 159.0 um, with the
bank columns (137 um) within the die height. The run records give the measurements behind these sizes.

Layers
------

The tile routes on M1 to M6 with its supply pins on M6. The top routes signals on M1 to M7, over the tiles on M7 only,
and uses M8 and M9 for its power mesh.

Power
=====

The top's M8 and M9 mesh carries both rails and is fed at bump positions. It connects to the tiles' M6 supply pins
and to the spine's lower straps and rails. Because M8 and M9 are no better conductors than the lower layers in this
kit, their straps are 2 um wide, the largest width the rules allow, every 10 um for each rail. The bumps stand on a
checkerboard centred on the die with 16 um pads, each rail's bumps 50 um apart along a row and the rows 50 um apart,
the rails alternating along a row so that both reach every edge. Static IR drop is at most 2% per rail, and because the drops of the two
levels add, it is shared out as 0.5% inside the tile and 1.5% at the top. Each SRAM macro is assumed to draw 1.5 mW
(an estimate, because the macros have no power model), 24 mW for the sixteen. The kit's view of the bank carries
placeholder power tables, so the power and drop analyses read a copy of it without them and add the 1.5 mW. The logic's power comes from the
activity of the sustained workload run of the testbench, which the IR-drop analysis of both levels uses. Every IR-drop
figure that includes the macros is an estimate.

Tile boundary budgets
=====================

The tile's constraints use the following budgets within the 937.5 ps period, of which 28 ps is setup uncertainty.
Every port budget of both levels and both clocks counts from a register at the mean clock arrival of the port's
clock, which for the tile is its pin edge plus its own insertion delay, so a budget is the time that the outside
logic may take from its launching register or up to its capturing register. The side that carries the long wire gets most of the cycle. These are
proposals for the first tile run and are checked by flat timing of both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 23 55

   * - ports
     - budget at the tile pin
     - reason
   * - ``op_`` in
     - arrives by 600 ps
     - launched from the feeder registers at the bank end and carried up to about 400 um along the spine to slot 3,
       captured by the slot input register right at the pin
   * - ``res_`` out
     - leaves by 200 ps
     - the odd result goes from the slot register to the bank write port in the next cycle, up to about 400 um away
       through the write multiplexer (an estimate, because it rests on the macro's setup time)
   * - ``gang_pp_`` out
     - leaves by 150 ps
     - the gang network compresses four 112-bit pairs and the aligned addend in the same cycle
   * - ``gang_sec_a``, ``gang_sec_b`` in
     - arrive by 300 ps
     - the slot needs the rest of the cycle for its 41-bit adder and the carry chain through four slots
   * - ``gang_sec_`` out
     - leave by 150 ps
     - the gang network normalizes the 164-bit sum in the next cycle
   * - ``cy_`` (carry chain)
     - ``cy_out`` by 650 ps from the section operands, 45 ps from ``cy_in`` to ``cy_out``, ``cy_in`` of slot 3 by
       800 ps
     - slot 0's carry leaves at 695 ps and slot 3's arrives near 785 ps, leaving about 100 ps for the sum select and
       setup
   * - ``stat_`` out
     - leaves by 200 ps
     - read by the status chain, no further timing need

Vt plan
=======

Both levels are synthesized on LVT cells. SLVT cells are swapped in on the paths that miss at the slow corner, chiefly
the Booth array, the gang compressor and the carry chain, up to at most 28% of the cells at each level and in the
whole block. Part of the top's clock tree is SLVT as well, as Clocking states. LVT is unrestricted.

Spare cells
===========

Both levels carry spare cells, so that a functional change can be made on a released layout in metal alone. The
spares stand in sets, and one set carries one small change of the kinds that a released block most often takes: a
new sticky status or error bit, a changed bit of a read-only register, an extra term in a decode or an enable, or
hold repair on a path that a change has made.

A sticky bit that is cleared by writing 1 takes as its next state (q and not clear) or event, forced to 0 by the
synchronous reset, where clear is the one-cycle write strobe of its register with the written data bit and the
event is a one-cycle pulse. The scan flip-flop has an inverted output only and no reset, so this takes an inverter
for q, a NAND2 for the clear, an AO21 for hold and set, a NOR2 with an inverter for the reset, and an AO22 or OR2
that joins the bit to its register's read select: six gates and the flip-flop. An event taken from a register that
keeps its value while its stage is idle must also be qualified by the stage's valid bit (one more NAND2). A
register's constant bit is a term of that bit's read logic after synthesis, not a tie cell. A bit that turns from 0
to 1 takes an OR2 or AO21 with the register's read select, and one that turns from 1 to 0 has the select's input of
its gate tied off. A decode term takes one or two NAND or NOR gates, and a hold fix up to two buffers. Each set is therefore:

.. list-table:: Spare set
   :header-rows: 1
   :widths: 22 38 40

   * - kind
     - cells
     - use
   * - scan flip-flop
     - ``SDFHx1``
     - a new register bit
   * - gates
     - two ``NAND2x1``, two ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OAI21x1``, ``AO22x1``, ``XOR2x2``
     - next-state, clear, decode and read terms
   * - inverters
     - two ``INVx1``
     - polarity
   * - buffers
     - two ``BUFx2``
     - hold delay (the cell that hold repair uses, since the kit's delay cells are barred) and long connections
   * - tie cells
     - ``TIELOx1``, ``TIEHIx1``
     - the set's inputs and changed constants

A set is 17 LVT cells, 1.71 um\ :sup:`2`, with 9.2 nW of leakage at TT and 89 nW at SS by the kit's Liberty
views.

Placement
---------

Every register of a level lies within a reach of the flip-flop of a set on its own clock, measured as the sum of
the x and y distances between cell centres. A change then joins its spares over a connection no longer than the reach. At the
platform's wire estimate (32 ohm and 0.17 fF per um), 30 um adds about 1 kohm and 5 fF, about 25 ps at SS behind an
x1 gate. The top's reach is 30 um. The tile's paths have less slack, so its reach is 25 um.

The flow's ``spares`` stage runs after global placement. It takes the scan flip-flops of each clock, traced through
their clock gates and buffers to the clock port, and covers them. The westmost register not yet covered takes the
open registers within reach of it, and a set is centred on the register nearest their centroid, in its row. Every
register within reach of that place is covered. The stage works to a reach 3 um shorter than the one stated, because
legalizing moves the registers and the spares after it. At the top the place keeps 6 um from the edges of the tiles and
banks, because a set beside a bank's pin edge took the access tracks of its read data pins and left three routing
violations. Detailed placement legalizes the sets with the other cells, and the scan chains are stitched after the
sets stand.

.. list-table:: Spare sets by level
   :header-rows: 1
   :widths: 20 14 66

   * - level
     - sets
     - regions served
   * - tile
     - 6 on ``clk``
     - the multiplier, aligner, adder, normalizer, rounder, bypass entries and status counters, every register
       within 20.2 um of a set (a change lands in all eight copies)
   * - top
     - 44 on ``clk``, 2 on ``ctl_clk``
     - every register within 27.9 um of a set. Nearest sets by region: debug slave 9 (the ``ctl_clk`` sets among
       them), status registers 8, export unit 11, load path 16, feeders 12 and 15, gang networks 15 and 11,
       writebacks 17 and 19, decodes 5 and 10, the bank wrappers at the two ends 6 and 5

A set serves every region within its reach, so the counts by region overlap. The layout check counts them on the
placed layout of release 1.2 as the distinct nearest sets of each region's registers.

The reach holds for the end of a change at the register that it alters. A change that joins distant units, such as
an event at the east bank end and a status bit at the west end some 300 um away, relays through the buffers of the
sets on its way, and it takes spine tracks like any other wire. One set carries one change. A second change near the
same registers takes the next set, whose distance the layout check reports.

The tile's ports are fixed by the interface specification and the testbench, and the top's wires meet them at fixed
places, so a change that needs a new signal across the tile's edge is not a metal-only change. The tile's spares
serve changes whose signals already stand at its pins or inside it, and such a change lands in all eight copies
alike.

Ties, optimization, scan and clock
----------------------------------

Every input of a set, the flip-flop's data input included, is tied to the set's own ``TIELOx1``, whose net also
gives a change its constant 0. The ``TIEHIx1`` gives a constant 1. Outputs are left open. Gates, tie cells and the
tie net are marked dont-touch, so that no repair resizes, removes or buffers them and no later stage takes a spare
buffer for its own use. The flip-flop is not marked, because the tree builder refuses a dont-touch flip-flop, and no
repair removes a register.

The spare flip-flop takes the scan enable and is stitched into the chains like any other: the tile's four chains,
the top's ``clk`` chains or, on ``ctl_clk``, chain 32. The chains flush through it, and a change that takes it only
rewires its data input, so the new register stays in its chain. It runs on a free-running clock, so a change builds
its hold term in logic (the AO21) and needs no clock gate. In the tile its clock pin is joined to the clock port
before the tree is built, and the tree builder hangs it on a branch of its own. At the top the spare flip-flops are
taken off the clock ports before the tree is built, like the banks, and each then joins the free-running tree net
within 80 um whose arrival comes nearest the mean arrival of its clock's registers, as long as the spares add no
more than 80 um of wire to one net, and else the nearest tree net. Joined to the ports, they had made the tree
builder build a level and about 300 buffers more, and on one netlist the registers came 51 ps later at SS with 628
more hold buffers than with the spares hung afterwards. Without the wire bound, five spares joined one leaf over
140 um of the spine and broke sign-off's clock slew limit. Where no good net lies near, a spare flip-flop is clocked
early, and the spare cells record gives the spread.

The tied inputs start no timing path, so hold repair sees a spare flip-flop only on its scan link, which it treats
as any other. The spares' buffers are kept from hold repair, and the hold fixes of a change use them. The layout
check counts the sets, each whole and tied, each flip-flop in a chain on the scan enable, and the reach from every
register. Equivalence holds ``scan_en`` at 0, where a spare flip-flop reaches nothing but the next scan input, so
it is not observable.

Cost
----

.. list-table:: Cost of the spare cells
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - cells
     - area
     - leakage at TT
   * - tile
     - 102 a copy
     - 10.2 um\ :sup:`2`, 0.71% of its cell area
     - 55 nW a copy
   * - top
     - 782
     - 78.5 um\ :sup:`2`
     - 0.42 uW
   * - block
     - 1,598
     - 160.4 um\ :sup:`2`
     - 0.87 uW

Leakage is negligible against the block's 81 mW at the workload. The 94 spare flip-flops are clock sinks, so they
draw clock power at every edge. In the sign-off power run of release 1.2 the spare cells drew 0.063 mW at the top and
0.008 mW in each tile, 0.13 mW in all (spare cells record).

ECO 1
=====

ECO 1 turns release 1.2 into revision 2 of the block, as the interface specification states it (Debug access,
Revisions): ERROR bit 10 records a debug bank access that timed out, and ID reads 0x4B460002. It is made on the top's
final layout of release 1.2 in metal alone. The RTL and testbench of the release stay as they are. The change is a
patch of the RTL in ``eco/eco1``, beside the matching patch of a copy of the testbench, and the flow applies both to
copies under the build folder. The resynthesized copy of the RTL is the reference of the equivalence proof.

The timeout is the term of the debug slave that answers SLVERR in ``ACCESS_LAST`` when the bank cycle was not
issued, qualified by the control reset as that answer is. The clear is the ERROR write strobe of the status
registers with bit 10 of the write data. The debug slave captures bit 10 of the written word in ``bank_data``
together with ``status_write_data``, so that register serves as bit 10 of the status write data.

.. list-table:: Logic of ECO 1
   :header-rows: 1
   :widths: 26 18 56

   * - function
     - spare kind
     - inputs
   * - ERROR bit 10
     - ``SDFHx1``
     - its next state, below
   * - bit 10 true
     - ``INVx1``
     - the flip-flop's inverted output
   * - not clear
     - ``OR2x2``
     - inverted ERROR write strobe, inverted ``bank_data[10]``
   * - timeout
     - ``AND2x2``
     - ``ACCESS_LAST`` decode, inverted issue of the bank cycle
   * - hold or set
     - ``AO22x1``
     - bit 10 and not clear, timeout and inverted control reset
   * - next state
     - ``AND2x2``
     - hold or set, inverted reset
   * - bit 10 read
     - ``AO21x1``
     - ERROR read select and bit 10, or the old read term of bit 10
   * - ID bit 0 to 0
     - ``AND2x2``
     - old read term of bit 0, inverted ID read select
   * - ID bit 1 to 1
     - ``OR2x2``
     - old read term of bit 1, ID read select

The flow's ``eco1`` stage takes each gate from the nearest free spare of its kind to the register that it serves,
and the timeout gate from the spare nearest the ``ACCESS_LAST`` decode. Each tapped net of release 1.2 is named in the
script and refused unless the registers behind it are those of its meaning. A connection longer than 90 um is relayed
by a spare buffer halfway. ``bank_data[10]`` lies about 150 um west of the status registers, so it takes one relay.
Ten spare cells of five sets are used, and no cell is added, removed, moved or resized.

The estimate of changed nets is 27: the nine new gate outputs, nine tapped nets that gain a load, the spare
flip-flop's output, the three read terms whose register moves behind a new gate, and the tie nets of the five sets
whose inputs leave them. The router may move other wires aside to make room, and sign-off counts every net whose
wires differ from release 1.2.

The new paths start at registers and end at registers of ``clk``. A path that needs hold repair would take the
spare buffers, and the stage stops where one of the four new endpoints has less hold slack than the flow's repair
margin (10 ps). The spare flip-flop stays in its scan chain, so ERROR bit 10 is scanned like the others and the
chains keep their lengths.

ECO 2
=====

ECO 2 mends the debug slave's readies at the start of a ``clk`` domain reset, on revision 2's final layout and in
metal alone. The slave's readies are gated by a ``ctl_clk`` register that samples the ``clk`` synchronizer's output.
With the ``clk`` logic on that same output, the register saw the reset only at the first ``ctl_clk`` edge X at or
after A+2, where the ``clk`` domain was already in reset, and the readies were still high at X. Gating the readies
with the synchronizer's output itself would not meet the port budget, because that output changes at odd ``clk``
edges, 937.5 ps into the ``ctl_clk`` cycle, and the AXI outputs must be valid 940 ps before the next ``ctl_clk``
edge.

The slave must therefore sample a reset that runs ahead of the ``clk`` logic's. If it samples a signal that rises
after ``clk`` edge A+k, its readies are low from the second ``ctl_clk`` edge at or after A+k+1. The first ``ctl_clk``
edge of a reset that starts at A+d is the first even edge at or after A+d, so the readies are low there at both
phases of A only when d is at least k+3. The synchronizer's output rises after A+1, and an earlier tap would be its
first stage, which can go metastable. The ``clk`` logic therefore takes its reset two flip-flops after the
synchronizer (d = 4), and the crossing register keeps the synchronizer's output. Every ``clk`` domain edge of the
reset numbering moves by two, and the minimum reset lengths are unchanged (interface specification, Reset).

.. list-table:: Logic of ECO 2
   :header-rows: 1
   :widths: 26 18 56

   * - function
     - spare kind
     - inputs
   * - early reset, true
     - ``INVx1``
     - the synchronizer's inverted output, and drives the crossing register and the first delay flip-flop
   * - first delay
     - ``SDFHx1``
     - early reset
   * - first delay, true
     - ``INVx1``
     - the first delay's inverted output
   * - second delay
     - ``SDFHx1``
     - first delay, true, and its inverted output drives the root of the reset tree

As for ECO 1, the change is a patch of the RTL in ``eco/eco2`` with a patch of the copied testbench, both applied
after ECO 1's, its resynthesized copy is the reference of the equivalence proof, and it has its own sign-off
configuration, whose frozen check starts from ECO 1's final layout.

The flow's ``eco2`` stage finds the synchronizer, its one load that is not a scan link (the root of the reset tree)
and the crossing register, and refuses the layout unless the crossing register's data comes from the synchronizer
alone. The second delay flip-flop is the free spare on ``clk`` nearest the root, and the first the one nearest the
synchronizer. Each flip-flop keeps the RTL's polarity through an inverter, so the equivalence proof matches its
registers directly. The reset tree stays as it was built, and it now starts at the second delay flip-flop. The tree's
loads include the reset of ERROR bit 10 that ECO 1 tapped, so bit 10 follows the new reset like every other status
bit.

The estimate of changed nets is 9: the two new nets of the inverters, the outputs of both flip-flops, the
synchronizer's output, the tree net that loses the crossing register, and the tie nets of the three sets whose inputs
leave them. The new endpoints are the two flip-flops and the crossing register, and the stage stops where one of them
has less hold slack than the repair margin. The reset tree's worst setup path is reported from the second flip-flop.
Both flip-flops stay in their scan chains.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - target
   * - main clock
     - 1.067 GHz (937.5 ps), met at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
   * - control clock
     - 533 MHz, divided from the main clock and synchronous to it
   * - uncertainty
     - 28 ps setup, 8 ps hold
   * - bundle ports
     - 375 ps input delay
   * - load port
     - 515 ps in and out
   * - export port
     - 420 ps out and on the returning credit
   * - AXI4-Lite
     - 940 ps in and out
   * - modes
     - functional, and scan shift at 100 MHz, full scan and clock gating throughout
   * - Vt
     - SLVT at most 28% of cells, LVT unrestricted
   * - tile
     - 2:1 rectangle at 62% starting utilization, M1 to M6
   * - top
     - two rows of four tiles mirrored about the spine, banks at the spine ends, M1 to M7 with M8 and M9 for power,
       plain channels at most 8 um
   * - static IR drop
     - at most 2% per rail, 1.5 mW per SRAM macro (an estimate)
   * - latency, bank read to bank write
     - FP32 at most 11 cycles, FP64 at most 15
   * - throughput
     - 8 FP32 FMAs or 2 FP64 FMAs per cycle for the block
   * - size
     - 9,216 cells per tile and 49,194 of top logic at forwarding depth 4, with 16 SRAM macros; the first estimates
       were about 22,000 per tile, 17,000 of top logic and 193,000 placed cells in all
   * - outline
     - tile 66.4 x 33.2 um (at most 2,210 um\ :sup:`2`), top 376.7 x 159.0 um (at most 59,910 um\ :sup:`2`),
       frozen with the RTL

The planned sizes were corrected at the RTL freeze to the synthesis counts of the frozen RTL. The first estimates
came before any synthesis, and synthesis at forwarding depth 4 gave 9,216 cells a tile and 49,194 for the top. The
sign-off size
ceiling is twice each measured count (18,400 and 98,400 cells). No cell was added or removed to reach a size. The
outline of each level is frozen with the RTL, and the layout check holds both levels to it.

The sustained workload run of the testbench measures the throughput over its steady-state windows and the latency as
the smallest bundle distance at which a dependent R0 operand on another slot reads the new value.
