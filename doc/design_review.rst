=======================
koper-fma design review
=======================

The plan was reviewed before design work by reviewers who had no part in it, each working concrete cases through it.
Every finding below was shown with a failing case. Findings 1 to 9 came from the review of the first plan and findings
10 to 13 from the review of the fixed plan. Findings 15 to 19 came from the review of the clock structure of release
1.1, which read only the requirements and the plan. Findings 20 to 26 came from the review of the SLVT trunk of the
top's clock tree, which read the requirements, the plan, the clock structure record and the kit's Liberty tables, and
applied the swap by hand to the netlist of 1.1's first build. Findings 27 to 34 came from the review of the spare
cells of release 1.2, and findings 35 to 39 from the review of ECO 2's reset structure, each of which read only the
requirements and the plan. The fix is what the design does now.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 32 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An FP64 bundle issued at edge 0 wrote its pair at 12, and an FP32 bundle issued at 2 wrote a register of the
       same bank at 12. Both writes had top priority on one write port. The two bundles also met in the slot adder at 8.
     - critical
     - Both formats write at 11 and use the slot adder at 7, with an addend-merge stage added to FP32 at 6.
     - Alternating FP32 and FP64 bundles at spacings 2 and 3 with destinations in shared banks, checked against the
       model.
   * - 2
     - A Booth carry-save pair cut to 54 bits sums to the product or the product plus 2^54. At weight 54 the gang
       network then adds 2^108, so 1.5 x 1.5 + 0 gave 18.25, and every random FP64 product in a bit-level model was
       wrong.
     - critical
     - The slot leaves the Booth sign-extension constants out in slice mode, so its 56-bit vectors sum exactly to the
       product plus a fixed constant, which the gang network removes once per quarter.
     - Directed FP64 cases (1.5 x 1.5, all-ones significands, subnormal operands) and random FP64 FMAs against the
       model, on the RTL and the netlist.
   * - 3
     - A result written at 10 was still needed by readers at 13 and 14 after two newer results had displaced it at depth
       2. A read on the write edge had no defined value, and the slot could not tell which cycle an operand was read
       in.
     - critical
     - Forwarding is a stated rule over the newest entries and the operand's read edge, ``op_`` carries the read cycle,
       the bank wrapper is write-first, and the specification lists the visible distances for each depth.
     - Dependent bundle pairs at every distance from 2 to 12 with irregular gaps, on the same slot and across slots,
       FP32 and FP64.
   * - 4
     - The macro's read data changes about 240 ps after every read edge (an estimate from the typical view), so R0
       words captured at 2 were already R1 words.
     - minor
     - R0 words are captured beside the banks at 1 and R1 words at 2.
     - The random bundle run with operands in one bank in both read cycles.
   * - 5
     - With 515 ps in and 515 ps out the ready cannot see the load's target. With the processors one cycle apart some
       bank is written at every edge, so a ready that waited for free target banks never rose and loads and debug
       starved.
     - major
     - A queue of three loads at each bank end, a registered ready, and a drain at any edge with no result write to the
       load's four banks.
     - Loads during the sustained workload with the processors one cycle apart, each checked against its write bound.
   * - 6
     - Both processors exporting every other cycle fill the port exactly, so one withheld credit left a backlog that
       never drained and results were lost without a stated outcome. ``rst_n`` alone with k credits outstanding
       reloaded the counter and let k entries too many be sent.
     - major
     - The receiver's return bound and reset are specified, the credit count covers the round trip, the sequencer
       keeps a stated export rate, overflow drops the entry with an error bit and a counter, and a surplus credit is
       ignored and flagged.
     - Credits withheld past the credit count plus the buffer depth, and ``rst_n`` alone with credits outstanding.
   * - 7
     - ``rst_n`` alone while an AXI write waited in the ``clk`` domain left ``s_axi_bvalid`` low for ever, and the slave
       kept accepting transfers while the banks were in reset. ``ctl_rst_n`` alone during a read made the next read
       return the old data. Bundles could hold a bank's read port without limit.
     - major
     - Each synchronized reset reaches the other domain through one register, the readies are low while either domain
       is in reset, a pending request ends with SLVERR on ``rst_n``, either reset clears both sides of the handshake, a
       debug access that waits too long ends with SLVERR, and the minimum reset lengths follow from these.
     - Each reset alone and both together at the minimum length, from a random start state, in every cycle of a debug
       transfer, and an access in the first cycle after each reset.
   * - 8
     - The first spine count gave 72 um against 70 um and left out bundle 1 to the east end, the debug bus and the
       operand tags, which give about 2,200 wires at the worst cut and 76 um with no margin.
     - major
     - The spine is sized from a bus table kept with the floorplan scripts and counted from the final port widths, which
       gives 84 um and a die of about 500 x 185 um.
     - Top global route of each placement from the spine change on, with its overflow and congestion map (the
       congestion record).
   * - 9
     - The top's ``clk`` registers are balanced to the tiles' insertion delay of about 290 ps while a small ``ctl_clk``
       tree reaches its flip-flops in 60 to 90 ps, so every debug bit between the clocks needed about 200 ps of hold
       repair at SS.
     - minor
     - The ``ctl_clk`` tree is built to the latency of the ``clk`` register tree.
     - Flat timing of the crossings in both directions at SS and FF, and the hold buffer count.
   * - 10
     - A reset with asynchronous assertion, passed into the running domain through one register, can change just
       before that register's edge. The register can go metastable and a pending debug read may never end.
     - major
     - Each reset pin goes through two flip-flops without asynchronous clear, so assertion and release are both
       synchronous. Only that reset is used inside and sampled by the other domain's register.
     - Each reset alone, applied in every cycle of a debug transfer.
   * - 11
     - A spare FP64 stage placed before the slot adders would bring an FP64 bundle to the adder at 8, where the FP32
       bundle issued two cycles later arrives too.
     - major
     - FP64 reaches the slot adders at 7. A spare stage may only follow the adders, with its own FP64 result registers.
       FP64 writes at 11 with no spare stage.
     - The alternating FP32 and FP64 run, and placed timing of the gang compressor stage.
   * - 12
     - A ready taken from queue occupancy alone ignores loads accepted but not yet queued, so with the ready still high
       a fourth load can reach a full queue and be lost.
     - major
     - Each load is counted from its acceptance to its bank write, and the ready is high only while every queue can
       hold all loads that can still arrive.
     - Loads during the workload with the processors one cycle apart and result writes blocking the drains.
   * - 13
     - Whether an operand saw a new result depended on more than the bundle distance, namely on whether it was read at
       R0 or R1 and on how many results came in between.
     - major
     - The read-cycle assignment rule is specified, visibility follows from the operand's read edge and the number of
       later FP32 results on the slot, and latency is measured with an R0 operand.
     - Dependent pairs at every distance from 2 to 12 with irregular gaps, with R0 and R1 operands.
   * - 14
     - The operand feeder was changed to load its twelve operand registers straight from the banks (R0 operands at
       c+1, R1 operands at c+2) in place of capture registers and a crossbar. A bundle two cycles behind then loads
       its R0 operands at c+3, while the odd halves of the bundle ahead are still needed on ``op_`` at c+4.
     - major
     - The odd halves move to a holding register at c+3, while the even halves are loaded into the ``op_`` output
       registers at the same edge.
     - The workload and the alternating FP32 and FP64 run, both at the full bundle rate.
   * - 15
     - The tile boundary budgets were stated from the clock edge at the tile pin, but the tile's registers are clocked
       140 to 176 ps after it. Read so, ``gang_pp_`` out by 150 ps fails by 43 to 86 ps and ``gang_sec_`` in by
       300 ps leaves the top only 84 ps.
     - high
     - The plan now states what the constraints do: every port budget counts from a register at the clock's mean
       arrival, for the tile its pin edge plus its insertion delay.
     - The tile's and the top's port budgets and setup at SS in their whole sign-off runs, and flat timing of both
       levels.
   * - 16
     - With the bank 65 ps ahead at SS (40 ps at FF), a bank input had 40 + 40 = 80 ps against 55 ps of derated hold
       time, 8 ps of uncertainty, a 15 ps window and the 10 ps repair margin, 88 ps: 8 ps short on 2,304 pins.
     - medium
     - The bank lead is 75 ps at SS (about 46 ps at FF).
     - ``make hold-classes`` (bank inputs) and hold at FF in the top's whole sign-off run.
   * - 17
     - Hung 20 ps early, the ``bundle0_*`` and ``load_*`` capture registers are still about 21 ps short of hold at FF,
       the registers behind them lose 12 ps of hold, and each capture gate's enable and each port's data lose 20 ps of
       setup. A full cure needs about 55 ps at SS, beyond the 30 ps port skew bar.
     - medium
     - The plan states these costs. The capture gates stay 20 ps early, the inputs keep about two hold buffers a bit,
       and the enable and data paths are timed with the lead.
     - ``make hold-classes`` (ports and other paths), setup at SS and port skew in the top's whole sign-off run.
   * - 18
     - The hold rule left out the early derate on the data path (37 ps is 35 ps), the feeder example's 14 to 17 ps did
       not follow from the tenth-of-the-unshared-delay rule, and the ctl_clk crossing's 37 ps was not a derate window
       at FF.
     - medium
     - The rule is restated at 10 ps and 100 ps, the feeder's window is split into 8 to 10 ps of derate and up to
       30 ps of skew between branches, and the crossing into 22 ps of derate and the skew between the trees.
     - ``make hold-classes`` (skew and derated window of each class) on the final layout.
   * - 19
     - The clock reference of the output ports was not stated. Against an ideal edge at the port, ``load_ready`` out
       would have to leave by 394.5 ps but leaves at about 451 ps.
     - medium
     - The plan states that every port budget of both clocks counts from a register at the mean clock arrival, as the
       constraints set it, and the integration notes give the block's insertion delay.
     - Port budgets in the top's whole sign-off run, and the hand-off constraints read in the open timer.
   * - 20
     - The buffer that drives a tile's clock pin drives no other buffer and stays LVT, so a tile pin gains only two
       swapped cells against five or six on a top register's path. Worked on 1.1's first tree, the tiles' registers
       would come out about 31 ps later than the top's at SS and 13 ps at FF, which costs setup on the paths out of
       the tiles and hold on the paths into them, and the plan did not say so.
     - high
     - The plan states the measured shift. The tile pins move 10 to 19 ps at SS and up to 6 ps at FF, so the tiles'
       registers, about 29 ps ahead of the top's in the LVT tree, are level with them at SS and move about 10 ps
       later against them at FF. Both directions are timed and repaired with the tiles' views.
     - Flat timing of both levels at SS and FF (tile to spine, spine to tile) and ``make hold-classes`` (tiles and
       spine).
   * - 21
     - The 45 ps saving assumed five swapped BUFx12 on every path. On 1.1's tree 5,673 of 13,084 registers sit
       behind six swapped cells, a BUFx8 saves 10.7 ps, and the wires do not change, so the mean and the FF figure
       could not be read from the derivation.
     - medium
     - The plan gives five or six swapped cells a path and the measured mean arrival, 347 ps at SS and 221 ps at FF.
     - ``make clock-figures`` at SS and FF on the final layout.
   * - 22
     - Registers behind five and behind six swapped cells differ by about 9 ps at SS and 4 ps at FF after the tree
       builder has balanced them, and the plan's 30 ps skew bound had read 50 ps at SS in 1.1's first build.
     - medium
     - The plan names 30 ps as the tree builder's target and states the difference that the swap adds. The measured
       skew stands in the clock structure record.
     - ``make hold-classes`` (skew at FF of each class) and ``make clock-figures``, and the top's whole sign-off run.
   * - 23
     - The plan said a bank built 75 ps ahead at SS is about 46 ps ahead at FF, but 1.1's best banks read 33 to 37 ps
       at FF and nine read -7 to 15 ps. Seven banks hang below fewer swapped cells than the registers and would lose
       about 13 ps at SS unless hung again.
     - medium
     - The banks are hung by arrival after the swap. The plan gives the leads reached (1 to 84 ps at SS, -4 to 55 ps
       at FF) and says that the inputs that fall short take hold buffers.
     - ``make hold-classes`` (bank inputs) and hold at FF in the top's whole sign-off run.
   * - 24
     - ``ctl_clk`` is balanced at SS by a chain of LVT BUFx4 cells, which shrinks less at FF than the swapped trunk,
       so its registers come out earlier than the ``clk`` registers at FF.
     - low
     - The plan states the offset, about 22 ps at FF and 10 ps at SS. Both crossings keep positive hold.
     - Flat timing of the crossings in both directions at SS and FF.
   * - 25
     - The plan cited 0.5 mW for an all-SLVT tree from a record that held no such figure, and gave no cost for the
       swap itself, against 0.18 mW of margin under 1.0's power.
     - medium
     - The clock structure record holds the all-SLVT layout's sign-off power, and the plan gives the swap's own cost,
       about 0.1 mW.
     - Sign-off power at the workload in the top's whole sign-off run.
   * - 26
     - The Vt plan named only the trunk, while the rule in Clocking also swaps the buffers behind the gates, a few
       leaf buffers and one buffer of the ``ctl_clk`` tree.
     - low
     - The rule is stated once, in Clocking, and the Vt plan refers to it.
     - The own SLVT share check on the final layout.
   * - 27
     - A sticky bit in the status registers set by processor 1's decode at the east bank end joins spares at the
       west end some 270 um away. An x1 gate driving 250 um (8 kohm, 43 fF) gives about 490 ps of slew against the
       kit's 320 ps limit, so the reach covers only one end of such a change.
     - high
     - The plan states that the reach holds at the changed register and that a change between distant units
       relays through the buffers of the sets on its way and takes spine tracks. No spare event wires are built in.
     - The layout check (reach and the farthest second set) and ECO 1, whose event and status bit both lie at the
       west end.
   * - 28
     - The tile has no spare ports, so a new slot event that the status registers should count, or a clear written
       into a slot, needs a new pin and cannot be made in metal. A tile change also lands in all eight copies alike.
     - high
     - None in the design. The tile's ports are fixed by the interface specification and the testbench. The plan
       and the integration notes state that a change across the tile's edge is a new tile revision.
     - The statement in the plan and the integration notes.
   * - 29
     - The sticky-bit recipe had no reset term, so a new bit read unknown after reset, and an event taken from a
       register that keeps its value while idle set the bit again at every edge after a clear.
     - medium
     - The plan gives the whole recipe: reset, clear, hold and set, read term, and the qualification of an event by
       its stage's valid bit. It needs six gates of the set's fifteen.
     - ECO 1's tests (set by timeout, read, clear, clear at the same edge as a new timeout, no set by another cause)
       and the four-state reset check.
   * - 30
     - Four tile sets at 25 um cover the 66.4 x 33.2 um tile only when they stand close to its middle line at an
       even pitch, and many registers have only one set in reach. "Along x and y" could be read as either axis
       alone, which allows wires twice as long.
     - medium
     - The reach is defined as the sum of the x and y distances, the flow places the sets for a reach 3 um shorter
       than the one checked, and the layout check measures it on the placed layout with the distance to the
       second-nearest set. The tile has six sets, every register within 20.2 um of one and 34.0 um of a second.
       One set carries one change, and a second change takes the next set.
     - The layout check on each level's placed layout (spares/reach and its second-set figure).
   * - 31
     - Synthesis folds a read-only register's constant into its read logic, so changing an ID bit takes no tie
       cell: a bit from 0 to 1 needs a gate with the read select, and a bit from 1 to 0 loses the select's term.
     - medium
     - The plan gives the cells that a changed constant bit takes. The read-data flip-flops of all 32 bits stand,
       because the slot counters use every bit.
     - ECO 1, which changes ID bits 0 and 1 and is proved equivalent to the resynthesized patched RTL.
   * - 32
     - Every tile register sits behind a stage clock gate, so a spare flip-flop hangs on a branch of its own near
       the tile's root, and a new path into it may need hold buffers of its own.
     - low
     - None in the design. The spare flip-flops are clock sinks within the tree builder's skew bound, and a change's
       hold repair uses the set's buffers.
     - The spare flip-flops' clock arrival against the tile's registers in the release run (spare cells record).
   * - 33
     - The layout check requires every set whole and tied, so it fails on a layout in which a change has used
       spares, and the used flip-flop keeps its spare name.
     - low
     - The check applies to the released base layouts. A change's own configuration lists the spares that it uses.
     - The ECO's own sign-off configuration and checks.
   * - 34
     - The spares serve no function of the released design, against the rule that every cell serves the function.
     - medium
     - The spares serve the metal-only changes that the requirements provide for. They are counted apart from logic
       in the README, the integration notes and the runs table.
     - The README's size row and the integration notes.
   * - 35
     - The reset tree of the plan starts at the synchronizer's inverted output, and ECO 1 takes an inverted reset from
       it, so the crossing register seemed to sample the inverted reset, and ECO 2's true early reset would hold the
       readies low outside reset.
     - none
     - No fault in the layout. The tree starts with an inverter, the crossing register took the true reset from a
       buffer after it, and ECO 2 gives it the true reset through a spare inverter. The stage refuses a crossing
       register fed by anything but the synchronizer.
     - Sign-off's equiv on ECO 2's final netlist against the resynthesized patched RTL, and the copied bench.
   * - 36
     - A flip-flop, an inverter and a flip-flop give about 37 ps at FF. With spares chosen by distance on different
       branches of the tree, the new paths and the crossing register's shorter path could miss hold.
     - medium
     - The stage stops where a new endpoint has less hold slack than the repair margin, and a spare buffer would then
       serve as the hold fix. In the layout the three endpoints keep at least 22.7 ps at FF.
     - The eco2 stage's hold report and sign-off's slack check at the fast corner.
   * - 37
     - The ``clk`` domain now leaves reset at R+4, two edges later, and the bundle port has no back-pressure, so a
       bundle sampled at R+2 or R+3 is ignored where revision 2 before the change executed it. ID stays 0x4B460002.
     - medium
     - The interface specification states R+4 under Reset and lists the change under Revisions. The ID is kept,
       because the change is asked for alone, so the layout of ECO 1 alone is superseded and not handed off.
     - The copied bench's reset tests at the new numbering.
   * - 38
     - The section named no RTL patch, testbench patch, equivalence reference or sign-off configuration, and against
       ECO 1's RTL the netlist has two registers without a partner.
     - medium
     - The plan names them. ECO 2 has its own patches after ECO 1's, its resynthesized copy as the equivalence
       reference, and its own sign-off configuration.
     - Sign-off of ECO 2's configuration, equiv and rtl included.
   * - 39
     - At A odd a request accepted at X = A+3 first reaches the ``clk`` side at A+4, a reset edge, and ends with
       SLVERR, as the request accepted at X did before the change at A even.
     - low
     - None in the design. The rule is that no channel is accepted while the logic behind it is in reset, and at A+3
       the ``clk`` domain is not. The interface specification gives the outcome and the edge of the SLVERR at both
       phases.
     - The copied bench's reset_accept test at both phases of A.
