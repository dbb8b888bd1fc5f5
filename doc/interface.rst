=====================
koper-fma interface
=====================

koper-fma holds two VLIW processors, each of four FP32 fused multiply-add slots and eight register banks. A processor
takes one decoded bundle at most every other cycle for an even/odd thread pair and completes four FP32 FMAs per cycle,
or one FP64 FMA per cycle with its four slots ganged. Registers are written by bundle results, by the load port and by
debug writes over AXI4-Lite. Results of bundles that carry the export flag leave through a credit-controlled export
port.

The top is ``koper_fma`` and the slot tile is ``fma_slot``. Cycle numbers count rising edges of ``clk``. A port signal
is sampled at an edge when the register behind it captures it at that edge, and an output is driven after an edge when
a register loaded at that edge drives it.

Clocks and resets
=================

``clk`` runs at 1.067 GHz (0.9375 ns). ``ctl_clk`` runs at 533 MHz (1.875 ns), is divided from ``clk`` outside the
block and rises on every other rising edge of ``clk``. All paths between the two clocks are timed as synchronous paths,
and no synchronizer stands between them.

``rst_n`` resets the ``clk`` domain and ``ctl_rst_n`` resets the ``ctl_clk`` domain. Both are active low and may change
at any time. Each passes through its own synchronizer of two flip-flops without asynchronous clear, so that both its
assertion and its release are synchronous to its clock. The ``ctl_clk`` domain takes its synchronizer's output
(``ctl_rst``) as its reset, and one ``clk`` register passes it into the ``clk`` domain. The output of the ``clk``
synchronizer is passed into the ``ctl_clk`` domain through one register, and the ``clk`` domain takes it as its reset
(``rst``) two flip-flops later. The slave therefore sees a ``clk`` domain reset before the first ``ctl_clk`` edge
inside it. No flip-flop has an asynchronous reset, and datapath registers have no reset.

In the rest of this document, A is the first ``clk`` edge that samples ``rst_n`` low and R the first ``clk`` edge that
samples it high again. The ``clk`` domain is in reset at edges A+4 to R+3. Where ``rst_n`` changes close to an edge, A
or R can be one edge later than the edge at which the change is applied. A' and R' are the ``ctl_clk`` edges that do
the same for ``ctl_rst_n``, and the ``ctl_clk`` domain is in reset at the ``ctl_clk`` edges A'+2 to R'+1, counted in
``ctl_clk`` edges.

Top ports
=========

All ports are scalars or packed vectors. Budgets are given as the external delay within the cycle of the port's clock.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 10 8 46

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - main clock
   * - ``ctl_clk``
     - in
     - 1
     -
     - west
     - control clock, edge-aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - ``clk`` domain reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - west
     - ``ctl_clk`` domain reset, active low
   * - ``bundle0_valid``, ``bundle1_valid``
     - in
     - 1
     - clk
     - west
     - bundle for processor 0 or 1, input delay 375 ps
   * - ``bundle0_pair``, ``bundle1_pair``
     - in
     - 5
     - clk
     - west
     - thread pair (threads 2 x pair and 2 x pair + 1)
   * - ``bundle0_data``, ``bundle1_data``
     - in
     - 96
     - clk
     - west
     - decoded bundle
   * - ``load_valid``
     - in
     - 1
     - clk
     - north
     - register write request, input delay 515 ps
   * - ``load_proc``
     - in
     - 1
     - clk
     - north
     - target processor
   * - ``load_pair``
     - in
     - 5
     - clk
     - north
     - target thread pair
   * - ``load_quad``
     - in
     - 3
     - clk
     - north
     - q, selects registers 4q to 4q+3
   * - ``load_mask``
     - in
     - 8
     - clk
     - north
     - one bit per 32-bit half
   * - ``load_data``
     - in
     - 256
     - clk
     - north
     - four 64-bit words
   * - ``load_ready``
     - out
     - 1
     - clk
     - north
     - request accepted where valid and ready are both sampled high, output delay 515 ps
   * - ``exp_valid``
     - out
     - 1
     - clk
     - east
     - export entry, output delay 420 ps
   * - ``exp_proc``
     - out
     - 1
     - clk
     - east
     - processor of the bundle
   * - ``exp_pair``
     - out
     - 5
     - clk
     - east
     - thread pair of the bundle
   * - ``exp_fp64``
     - out
     - 1
     - clk
     - east
     - the bundle was FP64
   * - ``exp_slots``
     - out
     - 4
     - clk
     - east
     - valid 64-bit regions of ``exp_data``
   * - ``exp_data``
     - out
     - 256
     - clk
     - east
     - result words
   * - ``exp_credit``
     - in
     - 1
     - clk
     - east
     - one credit returned per cycle high, input delay 420 ps
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in, out, in
     - 1, 1, 16
     - ctl_clk
     - west
     - write address, delays 940 ps in and out for every ``s_axi_`` port
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - ctl_clk
     - west
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - ctl_clk
     - west
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in, out, in
     - 1, 1, 16
     - ctl_clk
     - west
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - ctl_clk
     - west
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable and clock-gate test enable, 0 in function
   * - ``scan_in``
     - in
     - 33
     - see below
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 33
     - see below
     - south
     - chain outputs

The AXI4-Lite slave has no ``prot`` signals. Chains 0 to 31 are in the ``clk`` domain and chain 32 is in the
``ctl_clk`` domain. Chain 4t+j (t = 0 to 7, j = 0 to 3) runs through chain j of tile t, with the tiles numbered in the
order ``u_proc0_slot0`` to ``u_proc0_slot3``, ``u_proc1_slot0`` to ``u_proc1_slot3``. The top's own flip-flops are
stitched into these chains after placement. In the RTL the top connects ``scan_in[4t+j]`` to the tile's
``scan_in[j]`` and the tile's ``scan_out[j]`` to ``scan_out[4t+j]``, every tile ties its ``scan_out`` to 0 and
``scan_out[32]`` is tied to 0. Scan shift runs every clock at 10 ns with ``scan_en`` high.

Register banks
==============

Each processor has eight banks. A bank is a 1R1W memory of 128 words of 64 bits with a bit write mask, placed behind
the wrapper ``regfile_bank``. Register r of thread pair p is held in bank r mod 8 at word address {p[4:0], r[4:3]}.
Bits 31:0 of the word belong to the even thread (2p) and bits 63:32 to the odd thread (2p+1).

A bank has one read and one write per cycle. When one word is read and written at the same edge, the read returns the
new data after the write mask has been applied (write-first). A read returns its data after its edge and holds it until
the next read of that bank.

An FP64 operand or result is the register pair (2k, 2k+1). Its low 32 bits are in register 2k (bank 2k mod 8) and its
high 32 bits in register 2k+1 (the next bank), at the same word address. The even thread's FP64 value is therefore
{word(2k+1)[31:0], word(2k)[31:0]} and the odd thread's is {word(2k+1)[63:32], word(2k)[63:32]}.

The write port serves, in order of priority, result writes (at fixed edges), the load queue, and debug writes. The read
port serves bundle reads (at fixed edges) first and debug reads in any other cycle.

Bundle format
=============

A bundle is sampled when ``bundleP_valid`` is high at a ``clk`` edge S and the ``clk`` domain is not in reset. There is
no back-pressure. The bundle's R0 read edge is c = S+2, and every later event of the bundle is given relative to c.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of ``bundleP_data``
     - field
   * - 95
     - FP64 bundle
   * - 94
     - export the results
   * - 93:92
     - reserved, must be 0
   * - 23k+22
     - slot k enable (k = 0 to 3)
   * - 23k+21:23k+20
     - slot k variant
   * - 23k+19:23k+15
     - slot k destination register
   * - 23k+14:23k+10
     - slot k source c
   * - 23k+9:23k+5
     - slot k source b
   * - 23k+4:23k+0
     - slot k source a

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - variant
     - operation, with one rounding
   * - 00
     - a x b + c
   * - 01
     - a x b - c
   * - 10
     - -(a x b) + c
   * - 11
     - -(a x b) - c

A negation flips the sign of the exact product or of the addend before the sum is formed. In an FP32 bundle each
enabled slot performs one FMA for both threads of the pair. A disabled slot reads, writes and exports nothing.

In an FP64 bundle only slot 0's fields are used. Its enable, variant, destination and sources name register pairs by
their even register, and bit 0 of each register field is taken as 0. The fields of slots 1 to 3 are ignored. An FP64
bundle with slot 0 disabled writes nothing. The four slots of the processor compute the FP64 FMA together.

Decode and issue
================

Decode checks every sampled bundle in this order.

1. Spacing. A bundle that arrives one cycle after a bundle accepted by the same processor is dropped. A bundle is
   accepted when it is not dropped for spacing, so a bundle rejected for format or conflict still counts as accepted
   here. A dropped bundle sets only the spacing error bit and is counted once.
2. Format. Bits 93:92 not zero.
3. Conflict. The distinct source registers of all enabled slots are counted per bank (for FP64, the six registers of the
   three source pairs). A bank that needs more than two of them is a conflict. In an FP32 bundle, two enabled slots
   whose destinations lie in one bank are also a conflict, including two slots with the same destination.

A bundle that fails format or conflict is rejected. Both error bits can be set by one bundle. A rejected or dropped
bundle reads no bank, writes nothing, exports nothing and pushes no bypass entry, and the processor's rejected-bundle
counter counts it once. Every other bundle is executed.

Each bank gives a bundle at most two reads, one at R0 (edge c) and one at R1 (edge c+1). The read-cycle assignment rule
is as follows. In each bank the lowest-numbered register that the bundle needs is read at R0, and the second, if there
is one, at R1. A bank that needs one register reads it at R0 only. A source that appears in several operand positions
is read once. Both halves of an FP64 source pair are read in the same cycle, because the pair's high register is the
lowest-numbered in its bank exactly when the low register is in its own.

Pipeline
========

Both formats read at edges c and c+1 and write their destinations at edge c+11, so the latency from bank read to bank
write is 11 cycles for FP32 and for FP64. The odd thread runs one edge behind the even thread from edge c+4 on.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - FP32
     - FP64
   * - c-2
     - bundle sampled at the port
     - same
   * - c-1
     - decode checks and read assignment registered
     - same
   * - c
     - R0 bank reads
     - same
   * - c+1
     - operands read in R0 loaded from their banks into the operand registers beside the banks, R1 bank reads
     - same
   * - c+2
     - operands read in R1 loaded from their banks
     - same
   * - c+3
     - odd thread halves moved to a holding register, even thread driven on ``op_``
     - same, operands unpacked, 27-bit slices of the even thread driven on ``op_`` and full operands to the gang network
   * - c+4
     - slot input register (even), odd thread driven on ``op_``
     - same
   * - c+5
     - even multiply to carry-save, addend aligned
     - even quarter products registered and driven on ``gang_pp_``
   * - c+6
     - even addend merged into the product
     - gang network compresses four products and the aligned addend, section operands driven on ``gang_sec_``
   * - c+7
     - even add and leading-zero anticipation
     - even section sums registered in the slots, carries passed between slots within the cycle before this edge
   * - c+8
     - even normalize
     - even normalize in the gang network
   * - c+9
     - even round and pack, result on ``res_``, bypass entry pushed
     - even round and pack in the gang network
   * - c+10
     - odd round and pack, result on ``res_``
     - odd round and pack
   * - c+11
     - both threads written to the bank, export entry captured
     - both threads written to both banks of the pair, export entry captured

Bundles of one processor are at least two cycles apart, and the odd thread occupies each stage one edge after the even
thread, so a bundle holds each shared stage for the two edges c+n and c+n+1 and the next bundle reaches it at c+n+2 at
the earliest. FP32 and FP64 bundles use the slot multiplier at c+5 and c+6, the slot adder at c+7 and c+8, the bank
write port and the export capture at c+11. An FP32 and an FP64 bundle interleaved on one processor therefore never
meet at a multiplier, an adder, a bank write or the export. The bundles of the two processors use different slots,
banks and writeback, and meet only at the export buffer, whose order is stated under Export.

Tile ports
==========

The tile ``fma_slot`` is placed eight times. It has one parameter, ``BYPASS_DEPTH`` (1 to 4), whose default is taken
from the top's package, and every copy is instantiated without an override. Times are edges relative to the R0 edge c
of the bundle that the signal belongs to. All outputs come from registers except ``cy_out``.

.. list-table::
   :header-rows: 1
   :widths: 22 5 6 67

   * - port
     - dir
     - width
     - function and timing
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, the top's ``rst``
   * - ``scan_en``
     - in
     - 1
     - scan enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - four chains, ``scan_out`` tied to 0 in the RTL
   * - ``op_valid``
     - in
     - 1
     - sampled at c+4 for the even thread and at c+5 for the odd thread. Every other ``op_`` field is sampled with it
       for each thread, and the forwarding decision uses ``op_pair``, ``op_src_a``, ``op_src_b``, ``op_src_c`` and
       ``op_r1`` of the even edge only
   * - ``op_thread``
     - in
     - 1
     - 0 even, 1 odd
   * - ``op_fp64``
     - in
     - 1
     - slice mode for an FP64 bundle
   * - ``op_variant``
     - in
     - 2
     - FMA variant, ignored in slice mode
   * - ``op_pair``, ``op_dst``
     - in
     - 5, 5
     - pair and destination register, returned on ``res_`` with each thread's result, and kept in the bypass entry
       from the even edge
   * - ``op_src_a``, ``op_src_b``, ``op_src_c``
     - in
     - 5 each
     - source registers, matched against the bypass entries
   * - ``op_r1``
     - in
     - 3
     - bits 0, 1, 2 set when operand a, b, c was read at R1
   * - ``op_a``, ``op_b``, ``op_c``
     - in
     - 32 each
     - FP32 operands. In slice mode ``op_a[26:0]`` and ``op_b[26:0]`` are unsigned significand slices and ``op_c`` is
       unused
   * - ``res_valid``
     - out
     - 1
     - driven after c+9 for the even thread and c+10 for the odd thread, FP32 only
   * - ``res_thread``
     - out
     - 1
     - 0 even, 1 odd
   * - ``res_pair``, ``res_dst``
     - out
     - 5, 5
     - tags of the result
   * - ``res_value``
     - out
     - 32
     - FP32 result
   * - ``res_flags``
     - out
     - 4
     - [3] NV, [2] OF, [1] UF, [0] NX
   * - ``gang_pp_sum``, ``gang_pp_carry``
     - out
     - 56 each
     - slice mode quarter product in carry-save, driven after c+5 (even) and c+6 (odd)
   * - ``gang_sec_a``, ``gang_sec_b``
     - in
     - 41 each
     - slice mode section operands from gang registers loaded at c+6 (even) and c+7 (odd)
   * - ``gang_sec_sum``
     - out
     - 41
     - section sum, driven after c+7 (even) and c+8 (odd)
   * - ``gang_sec_lz``, ``gang_sec_lo``
     - out
     - 6 each
     - the numbers of leading zeros and of leading ones of ``gang_sec_sum`` (41 for a sum of all zeros or all ones)
   * - ``cy_in``
     - in
     - 1
     - carry from the next lower slot (slot 0, from the gang network), valid late in the cycle before c+7 (even) and
       c+8 (odd)
   * - ``cy_out``
     - out
     - 1
     - carry to the next higher slot, from logic
   * - ``stat_clear``
     - in
     - 1
     - a one-cycle pulse clears ``stat_ops`` and ``stat_flags``
   * - ``stat_ops``
     - out
     - 32
     - FP32 results produced, one per thread, wrapping, counted at c+10 (even) and c+11 (odd)
   * - ``stat_flags``
     - out
     - 4
     - sticky OR of ``res_flags``, counted at c+10 (even) and c+11 (odd)

The section sum is ``gang_sec_a + gang_sec_b + cy_in`` modulo 2^41, built as a carry-select adder. ``cy_out`` is the
carry out of ``gang_sec_a + gang_sec_b + 1`` when ``cy_in`` is high and of ``gang_sec_a + gang_sec_b`` otherwise.
Section k holds bits 41k+40 to 41k of the wide sum.

In slice mode the significand of an FP64 operand is sig = {exponent not zero, fraction} (53 bits), with lo = sig[26:0]
and hi = sig[52:27]. Slot 0 forms a_lo x b_lo (weight 0), slot 1 a_lo x b_hi (weight 27), slot 2 a_hi x b_lo
(weight 27) and slot 3 a_hi x b_hi (weight 54). The two carry-save vectors must add up exactly, as integers, to the
slice product plus a constant ``BOOTH_K`` that the slot defines in its own package, and the gang network subtracts that
constant once for each quarter. A sum taken modulo 2^56 is not enough, because the gang network adds the quarters at
different weights.

In slice mode the slot pushes no bypass entry, uses no forwarded value, and leaves ``res_valid`` low.

The slot decides a forwarded operand from the entry's age. With the even use edge u = c'+4 and an entry pushed at e,
the entry's write edge is e+2 and the operand's read edge is u-4 (R0) or u-3 (R1). The entry therefore serves an R0
operand when u-e is 5 or less and an R1 operand when u-e is 4 or less. The slot holds ``BYPASS_DEPTH`` + 1 entries so
that the chosen entry survives one more push before the odd thread uses it at u+1.

Forwarding
==========

Each slot keeps its newest ``BYPASS_DEPTH`` FP32 results, both threads of each with the destination register and pair,
and gives them to its own three operand inputs in place of the bank word. ``BYPASS_DEPTH`` is 1 to 4 and is read back
in the CONFIG register. An executed FP32 bundle pushes one entry into every enabled slot at edge c+9 and fills in its
odd half at c+10. FP64 bundles push nothing, and FP64 operands are never forwarded.

Rule
----

Take a producer bundle with R0 edge c that writes register X of pair p on slot s, so its bank write edge is w = c+11
and its entry is pushed at c+9. Take an FP32 consumer bundle with R0 edge c' that reads X of pair p on slot s. The
operand is read from the bank at edge r, with r = c' for an R0 operand and r = c'+1 for an R1 operand, as the
read-cycle assignment rule gives. The operand is decided once, at the consumer's even use edge u = c'+4.

* The slot looks among its newest ``BYPASS_DEPTH`` entries pushed at or before u for the newest one that matches X and
  p.
* If there is one and its write edge w is later than r, the operand takes that entry's value (the even half for the
  even thread, the odd half for the odd thread).
* Otherwise the operand takes the bank word read at r, which holds every write made at or before r.

The odd thread uses the decision taken for the even thread, one edge later.

Distances
---------

The distance d = c' - c is the number of cycles between the two bundles at the port. For the tables below the producer
is the last write to X of pair p before the consumer, and k is the number of FP32 results pushed into slot s after the
producer's entry and at or before u. These come from the executed bundles with slot s enabled whose R0 edge lies after
c and no later than c'-5.

The derivation is as follows.

* The bank word is new when w is at or before r, which is d of 11 or more for an R0 operand and d of 10 or more for an
  R1 operand.
* The entry is pushed by u when c+9 is at or before c'+4, which is d of 5 or more.
* The entry serves the operand when w is later than r, which is d of 10 or less for R0 and d of 9 or less for R1, and
  when it is among the newest ``BYPASS_DEPTH`` entries at u, which is k below ``BYPASS_DEPTH``.
* Bundles of one processor are two or more cycles apart, so between c and c'-5 there are at most (d-5)/2 of them,
  rounded down. k can be 1 from d = 7 on and 2 from d = 9 on, and k is never more than 2 where forwarding matters.

So a same-slot consumer sees the old value at d = 2 to 4 whatever the depth, and a consumer on another slot, any
consumer of an FP64 result and every FP64 consumer see the new value from d = 11 with an R0 operand and from d = 10
with an R1 operand. Depths 3 and 4 behave alike at the ports.

.. list-table:: ``BYPASS_DEPTH`` = 1
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - R0 operand sees the new value at d
     - R1 operand sees the new value at d
   * - same slot, k = 0
     - 5 and more
     - 5 and more
   * - same slot, k = 1 (d of 7 or more)
     - 11 and more, old at 7 to 10
     - 10 and more, old at 7 to 9
   * - same slot, k = 2 (d of 9 or more)
     - 11 and more, old at 9 and 10
     - 10 and more, old at 9
   * - other slot, FP64 producer or FP64 consumer
     - 11 and more
     - 10 and more

.. list-table:: ``BYPASS_DEPTH`` = 2
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - R0 operand sees the new value at d
     - R1 operand sees the new value at d
   * - same slot, k = 0
     - 5 and more
     - 5 and more
   * - same slot, k = 1 (d of 7 or more)
     - 7 and more
     - 7 and more
   * - same slot, k = 2 (d of 9 or more)
     - 11 and more, old at 9 and 10
     - 10 and more, old at 9
   * - other slot, FP64 producer or FP64 consumer
     - 11 and more
     - 10 and more

.. list-table:: ``BYPASS_DEPTH`` = 3
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - R0 operand sees the new value at d
     - R1 operand sees the new value at d
   * - same slot, k = 0, 1 or 2
     - 5 and more
     - 5 and more
   * - other slot, FP64 producer or FP64 consumer
     - 11 and more
     - 10 and more

.. list-table:: ``BYPASS_DEPTH`` = 4
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - R0 operand sees the new value at d
     - R1 operand sees the new value at d
   * - same slot, k = 0, 1 or 2
     - 5 and more
     - 5 and more
   * - other slot, FP64 producer or FP64 consumer
     - 11 and more
     - 10 and more

Latency is measured at the ports as the smallest distance at which an R0 operand on another slot sees the new value,
which is 11 for both formats. Where the producer is not the last write to X before the consumer, the rule above still
gives the outcome. An older result of slot s whose write edge is later than r, for example, is taken in place of a
newer result of another slot or of an FP64 bundle that has not reached the bank either. A value written by a load or a
debug write never replaces a forwarded entry, because forwarding depends only on the entries and the read edge.

Load port
=========

A load is accepted at an edge n where ``load_valid`` and ``load_ready`` are both sampled high. It writes registers 4q to
4q+3 of pair ``load_pair`` on processor ``load_proc``, where q is ``load_quad``. Lane j of ``load_data`` (bits 64j+63 to
64j) is the word for register 4q+j, with the even thread in its low 32 bits, and goes to bank 4(q mod 2)+j. Mask bit 2j
enables the even half of lane j and bit 2j+1 its odd half. A half whose mask bit is clear keeps its value, and a load
with a clear mask changes nothing but is handled like any other.

An accepted load is held in the input register in the middle of the spine at edge n and enters the queue of its
processor at edge n+1. Each processor's queue holds three loads. A load is written, all four lanes at one edge and
whatever its mask, at its write edge W. W is the first edge from n+2 on at which the load is the oldest of its queue
and its processor writes no result to any of its four banks. Result writes of one processor come at most every other
edge and at most two loads are ahead of a new one in its queue, so W lies in n+2 to n+7. Loads of one processor are
written in the order they were accepted.

For each processor a counter counts the loads from the edge that accepts them until the edge after their bank write.
``load_ready`` comes from a register and is gated by the synchronized reset. It is high at edge n+1 when both
counters are 2 or less after edge n and the ``clk`` domain is in reset at neither n nor n+1. The rule does not look
at ``load_proc``, because the ready must be valid before the request is seen, and it counts loads that are still in
the spine, so an accepted load always finds room. With no
result writes in the way, the port takes three loads in every four cycles for one processor, and one load per cycle
when the loads alternate between the processors.

``load_ready`` is low at edges A+4 to R+4. A load accepted but not written by edge A+3 is discarded.

Export
======

Every executed bundle with the export flag creates one export entry at edge c+11, even when no slot is enabled.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - output
     - value
   * - ``exp_proc``, ``exp_pair``
     - processor and thread pair of the bundle
   * - ``exp_fp64``
     - bit 95 of the bundle
   * - ``exp_slots``
     - FP32, the enabled slots. FP64, 0011 when slot 0 is enabled and 0000 otherwise
   * - ``exp_data[64k+63:64k]``
     - FP32, {odd, even} result of slot k, and 0 where ``exp_slots[k]`` is 0
   * - ``exp_data[63:0]``, ``exp_data[127:64]``
     - FP64, {odd low word, even low word} and {odd high word, even high word}, the rest 0

Entries wait in a buffer of 8 at the east end. At each edge the following happens in this order.

1. If the credit count before the edge is not zero and the buffer is not empty, the oldest entry moves to the output
   register and spends one credit. The ``exp_`` outputs show it for one cycle after the edge with ``exp_valid`` high,
   and ``exp_valid`` is low in every other cycle.
2. If ``exp_credit`` is sampled high, one credit is returned. A credit sampled while the count was already 8 before the
   edge is ignored and sets the credit-surplus error bit. The count never exceeds 8.
3. New entries join the buffer, processor 0's before processor 1's when both arrive at one edge. An entry that finds 8
   entries in the buffer is dropped, sets the export-overflow error bit and is counted in EXPORT_DROPS.

The credit count is 8 at reset, equal to the buffer depth. An entry that finds the buffer empty and a credit free at
edge c+11 is shown after edge c+12 and sampled by the receiver at c+13. Entries leave in the order they joined.

The receiver must meet the following contract.

* It returns the credit for an entry in the cycle in which that entry's ``exp_valid`` is high or at most 4 cycles
  after it.
* It is reset with the block by ``rst_n`` and returns no credit for an entry sent before that reset.

The sequencer keeps the sustained export rate at no more than 3 bundles with the export flag in any 4 consecutive
cycles, counting both processors at their bundle ports. A credit comes back at most 6 edges after it is spent, so the
8 credits never run out at one entry per cycle. With a receiver that keeps its contract and a sequencer that keeps the
rate, no entry is dropped. The port itself carries one entry per cycle, which is what both processors exporting every
other cycle would need.

A receiver that holds credits back longer than its contract allows (a pause) breaks the contract. Entries then wait in
the buffer, and an entry that finds it full is dropped as stated below. Once the receiver returns a credit in every
cycle until it holds none longer than the contract allows, the buffer drains by at least one entry in every four
cycles while the rate is kept.

In the ``clk`` domain reset the buffer is emptied and entries in it are lost, ``exp_valid`` is low, credits are
ignored and the count is set to 8.

Debug access
============

The AXI4-Lite slave runs on ``ctl_clk`` and handles one access at a time. While the slave is idle and neither domain
is in reset, each of ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` is high until its channel has been
accepted. A write needs both AW and W, which can be accepted at different edges. Once AR is held without a write, AW
and W are not accepted, and once AW or W is held without a read, AR is not accepted. When AR is accepted at the same
edge as AW or W, the write is carried out first, its missing half is still accepted, and the read follows. A response
stays valid until the master takes it. The readies are high again at the ``ctl_clk`` edge after the one at which the
response of the last accepted request is taken.

The request crosses to the ``clk`` domain by a handshake and is carried out there. Take E as the ``ctl_clk`` edge that
accepts its last channel. A bank read takes the first of the ``clk`` edges E+4 to E+19 at which its bank has no bundle
read. A bank write takes the first of the edges E+3 to E+18 at which its bank has no result write and no load write.
An access that finds no such edge ends with SLVERR at edge E+19 and changes nothing. Status registers need no bank
cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - response
     - cause
   * - OKAY (00)
     - access carried out, or a write to a read-only register, which is ignored
   * - SLVERR (10)
     - unmapped address, no free bank cycle in its window, or cancelled by ``rst_n``

A read that ends with SLVERR returns 0 on ``s_axi_rdata``. Address bits 1:0 are ignored. ``s_axi_wstrb`` selects the
bytes written in the bank window and is ignored by the registers. A bank write with no strobe set waits for its bank
cycle like any other and changes nothing.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 48

   * - byte address
     - name
     - access
     - contents
   * - 0x0000 to 0x3FFC
     - bank window
     - RW
     - addr[13] processor, addr[12:10] bank, addr[9:3] word address, addr[2] half (0 even thread, 1 odd thread)
   * - 0x4000
     - ID
     - RO
     - 0x4B460001 in revision 1, 0x4B460002 in revision 2
   * - 0x4004
     - CONFIG
     - RO
     - [2:0] ``BYPASS_DEPTH``, [11:8] credit count at reset (8), [19:16] export buffer depth (8)
   * - 0x4008
     - ERROR
     - RW1C
     - sticky bits, listed below
   * - 0x400C
     - EXPORT
     - RO
     - [3:0] credit count, [11:8] buffer occupancy
   * - 0x4010
     - P0_REJECTS
     - RO, a write clears
     - [15:0] rejected or dropped bundles of processor 0, saturating
   * - 0x4014
     - P1_REJECTS
     - RO, a write clears
     - [15:0] the same for processor 1
   * - 0x4018
     - EXPORT_DROPS
     - RO, a write clears
     - [15:0] dropped export entries, saturating
   * - 0x4100 + 16i
     - SLOT_OPS
     - RO
     - FP32 results of slot i, one per thread, wrapping (i = 4 x processor + slot)
   * - 0x4104 + 16i
     - SLOT_FLAGS
     - RO
     - [3:0] sticky OR of slot i's result flags
   * - 0x4108 + 16i
     - SLOT_CLEAR
     - WO, reads 0
     - a write clears SLOT_OPS and SLOT_FLAGS of slot i
   * - 0x4200 + 16p
     - FP64_OPS
     - RO
     - FP64 results of processor p, one per thread, wrapping
   * - 0x4204 + 16p
     - FP64_FLAGS
     - RO
     - [3:0] sticky OR of processor p's FP64 result flags
   * - 0x4208 + 16p
     - FP64_CLEAR
     - WO, reads 0
     - a write clears FP64_OPS and FP64_FLAGS of processor p
   * - any other address
     -
     -
     - SLVERR for reads and writes

.. list-table:: ERROR bits
   :header-rows: 1
   :widths: 15 85

   * - bit
     - set by
   * - 0, 4
     - conflict in a bundle of processor 0, 1
   * - 1, 5
     - spacing drop on processor 0, 1
   * - 2, 6
     - format error on processor 0, 1
   * - 8
     - export entry dropped
   * - 9
     - surplus credit
   * - 10
     - debug bank access timed out (revision 2 only)

Bits that a register's row does not list read 0. Flag fields use the order [3] invalid (NV), [2] overflow (OF), [1]
underflow (UF), [0] inexact (NX). Writing 1 to an ERROR bit clears it. An event at the same edge as a clear is applied
after the clear, so a sticky bit stays set and a counter reads 1. All status registers are in the ``clk`` domain and
are cleared by ``rst_n``. A status read accepted at ``ctl_clk`` edge E returns the values held after ``clk`` edge E+1.
Events reach the status registers at these edges, with S the edge that samples a bundle and c its R0 edge:

.. list-table:: Status events
   :header-rows: 1
   :widths: 50 50

   * - event
     - edge
   * - rejected or dropped bundle
     - S+2
   * - FP32 result of a slot
     - c+10 (even thread) and c+11 (odd thread)
   * - FP64 result
     - c+9 (even thread) and c+10 (odd thread)
   * - dropped export entry
     - c+12
   * - surplus credit
     - two edges after the edge that samples the credit
   * - debug time-out
     - the edge at which the access ends with SLVERR

In the bank window the word address is {pair, r[4:3]} and the bank is r mod 8, so register r of thread t sits at byte
address 0x2000 x processor + 0x400 x (r mod 8) + 0x20 x (t div 2) + 8 x (r div 8) + 4 x (t mod 2).

Revisions
---------

Revision 1 is the block of releases 1.0 to 1.2. Revision 2 is release 1.2 with ECO 1 and ECO 2, changes made in metal
alone. It differs from revision 1 in two debug registers and in the edges of the ``clk`` domain's reset. The ports and
every other register are the same.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - item
     - revision 1
     - revision 2
   * - ID
     - 0x4B460001
     - 0x4B460002
   * - ERROR bit 10
     - reads 0
     - sticky, set at the ``clk`` edge at which a debug bank access ends with SLVERR because no free bank cycle came
       in its window
   * - ``clk`` domain reset
     - edges A+2 to R+1, and the slave can accept a request at the first ``ctl_clk`` edge inside it
     - edges A+4 to R+3 (Clocks and resets)

No other SLVERR sets bit 10: not an unmapped address, not an access answered with SLVERR because ``rst_n`` came, and
not a request that a reset ends before its time-out. The bit follows the rules of the other ERROR bits. Writing 1
clears it, and ``rst_n`` clears it. The rule for an event at the same edge as a clear holds for it as well, but a
time-out never falls on the edge of an ERROR write, because the slave carries one access at a time.

Arithmetic
==========

Every enabled slot of an FP32 bundle and slot 0 of an FP64 bundle compute fusedMultiplyAdd of IEEE 754-2008 with one
rounding to nearest even. Results are bit-exact against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - result
   * - FP32 subnormal input
     - taken as zero of the same sign, no flag
   * - FP32 tiny result
     - an exact result that is not zero and below 2^-126 in magnitude before rounding becomes zero with the exact
       result's sign and raises UF and NX
   * - FP64 subnormals
     - kept as inputs and results. UF is raised when the result is tiny before rounding and inexact
   * - NaN result
     - always canonical, 0x7FC00000 for FP32 and 0x7FF8000000000000 for FP64, whatever the input NaNs
   * - NV
     - a signalling NaN operand, infinity times zero (also when c is a quiet NaN), or the sum of two infinities of
       opposite sign after the variant's negations. The result is the canonical NaN
   * - OF
     - the rounded result exceeds the largest finite number. The result is infinity of the exact result's sign, with NX
   * - NX
     - the returned result differs from the exact result
   * - exact zero sum
     - +0, unless both the product and the addend are -0 after the variant's negations, which gives -0

A flushed FP32 input counts as zero in the invalid test, so infinity times a subnormal raises NV. A quiet NaN operand
gives the canonical NaN with no flag, except as stated for infinity times zero.

Errors
======

No error stops the block. Each is recorded in the status registers, and the traffic around it goes on as stated.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - error
     - outcome
     - recorded in
   * - bank conflict
     - bundle rejected
     - ERROR bit 0 or 4, rejected-bundle counter
   * - spacing
     - bundle dropped
     - ERROR bit 1 or 5, rejected-bundle counter
   * - format
     - bundle rejected
     - ERROR bit 2 or 6, rejected-bundle counter
   * - export overflow
     - entry dropped, its bank writes stand
     - ERROR bit 8, EXPORT_DROPS
   * - surplus credit
     - credit ignored
     - ERROR bit 9
   * - debug time-out
     - access ends with SLVERR and changes nothing
     - AXI response, and ERROR bit 10 in revision 2
   * - unmapped address
     - access ends with SLVERR and changes nothing
     - AXI response only

Reset
=====

Bank contents are kept through either reset, and no bank is written while the ``clk`` domain is in reset.

``rst_n`` alone
---------------

* Bundles sampled at edges A+4 to R+3 are ignored. A bundle that has not written its banks by edge A+3 is cancelled and
  writes, exports and counts nothing further. The first bundle executed after reset can be sampled at R+4.
* Loads are handled as stated under Load port. Queues and counters are emptied.
* The export buffer is emptied, ``exp_valid`` is low after A+4 until a new entry is sent, credits sampled at A+4 to R+3
  are ignored and the count is 8 after R+3.
* Bypass entries, status registers and the tiles' counters are cleared.
* The slave sees the reset at the first ``ctl_clk`` edge X at or after A+2 and sees its end at the first ``ctl_clk``
  edge Y at or after R+2. Its readies are low at the ``ctl_clk`` edges after X up to and including Y, so no channel is
  accepted while the ``clk`` domain is in reset.
* A request that the ``clk`` domain answers at or before edge A+3 keeps its answer. The ``clk`` domain answers a
  register write or an unmapped address at E+2, a register read at E+3, a bank write one edge after its bank write and
  a bank read two edges after its bank read, where E is the edge that accepts the last channel. Every other request with
  a channel accepted at or before X ends with SLVERR. A bank write among them may have reached its bank at an edge up to
  A+3, so the word holds either value afterwards.
* That SLVERR is valid at the third ``ctl_clk`` edge after X when X is A+2, and at the second when X is A+3. A read held
  behind a write is answered at the later of the third ``ctl_clk`` edge after X and the second after the one at which
  the write's response is taken. A write whose missing half is accepted after Y is answered at the ``ctl_clk`` edge
  after that half.
* The ``ctl_clk`` domain is otherwise unaffected, and a response already complete is delivered normally.

``ctl_rst_n`` alone
-------------------

* At the ``ctl_clk`` edges A'+2 to R'+1 the slave is reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` are low at the
  ``ctl_clk`` edges from A'+2 on, the readies are low at A'+2 to R'+2, and a new request can be accepted from R'+3.
* A transfer in progress ends without a response. The ``clk`` side drops a request that it has not yet carried out,
  and a write that it already carried out stays in the bank. No response of an access started before the reset is ever
  delivered after it.
* The ``clk`` domain, its traffic and the status registers are unaffected.

Both resets
-----------

Each reset has the effect stated for it alone. They can be released in either order, and the slave accepts a request
only when neither domain is in reset.

Minimum lengths
---------------

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``ctl_rst_n`` for at least 4 ``ctl_clk`` cycles (8 ``clk``
cycles). A pulse of L cycles gives L edges of internal reset, or L-1 when the first synchronizer stage goes metastable
at assertion.

.. list-table:: ``rst_n``
   :header-rows: 1
   :widths: 70 30

   * - what the reset must clear
     - internal reset edges needed
   * - pipeline valids, queues, counters, export buffer and bypass entries, cleared at the first reset edge
     - 1
   * - the ``ctl_clk`` register that passes the reset to the slave, which samples the synchronizer's output, as long as
       the internal reset, on every other ``clk`` edge
     - 2
   * - debug handshake, whose ``ctl_clk`` side can still hand over a read held behind a write one ``ctl_clk`` cycle
       after X, at the latest at reset edge 2, which the ``clk`` side must answer in reset at reset edge 3
     - 3
   * - credit receiver, whose credit for an entry sampled at reset edge 1 can arrive until reset edge 5 and must be
       ignored
     - 5
   * - total with one edge for metastability
     - 6

.. list-table:: ``ctl_rst_n``
   :header-rows: 1
   :widths: 70 30

   * - what the reset must clear
     - internal reset edges needed (``ctl_clk``)
   * - slave state, AXI outputs and the ``ctl_clk`` side of the handshake
     - 1
   * - ``clk`` side of the handshake, which sees the reset through its register one ``clk`` edge after it rises and
       clears at the next ``clk`` edge, the first reset edge
     - 1
   * - total with one edge for metastability
     - 2

Both minimums are set at 8 ``clk`` cycles, which covers the 6 and 4 ``clk`` cycles derived with margin and gives the
two resets one length.

Meeting requests
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - bundle read and load on one word
     - the load is written at its write edge W (Load port). A read at W or later returns the load's data in the halves
       that its mask enables (write-first), and a read before W the older word
   * - bundle read and debug write on one word
     - write-first at the bank. At the ports the order is free, and a write whose OKAY has been received is seen by
       every later bank read
   * - result write and load on one register
     - the load is written at its write edge W (Load port), which is never the result's write edge c+11. The register
       holds the load's data in the halves that its mask enables when W is later than c+11, and the result otherwise
   * - result write and debug write on one register
     - they never share an edge, and the later write holds. At the ports the order is free
   * - load and debug write on one word
     - the load wins the write port. At the ports the order is free
   * - debug read and any write on one word
     - the read returns the word at its read edge, written data included. At the ports the order is free
   * - debug access and bundles on one bank port
     - bundle reads and result writes always win. The debug access waits and ends with SLVERR at E+19 when no edge of
       its window is free (Debug access)
   * - FP32 and FP64 bundles interleaved on one processor
     - they never meet at the slot adder, the bank write or the export, as shown under Pipeline
   * - a rejected bundle and its neighbours
     - a rejected bundle uses no resource, so it meets nothing
   * - two processors exporting at one edge
     - both join the buffer, processor 0's first
   * - result pushed and forwarded at one edge
     - an entry pushed at u is used by a consumer whose use edge is u, as the rule states
   * - AXI read and write accepted together
     - the write is carried out and answered first
   * - status event and status clear at one edge
     - the clear is applied first, then the event
