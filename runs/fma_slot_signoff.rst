Tile sign-off
=============

The tile was taken from its placement through the clock tree, repair at the slow and fast corners, global and
detailed routing, the repair stage on the routed layout, fillers and GDS (``make gds``), and judged by the sign-off
command. The first two runs used the slot as committed in 175c60b (forwarding depth 2), which instantiates
``slot_trailing`` before the tile's design description listed ``rtl/slot_trailing.sv``. They read a copy of the
description and of the tile's configuration, outside the repository, with that one file added. The last run used
the committed files at 85b87c8 (forwarding depth 4).

Port buffers
------------

A first run of the timing, layout and deck groups failed one item::

    FAIL  electrical   12 of 13 items passed, 158 s
            fail port_buffers: 110 ports meet logic with no buffer or pad between: cy_in, cy_out, gang_sec_a[0],
            gang_sec_a[10], gang_sec_a[11] and 105 more

Repair had buffered only the ports whose loads or wires needed it. Placement now puts a buffer on every port and
keeps it through the later repairs. The carry path pays for it, but sign-off still finds it met::

    0.5798 v input external delay
    0.6028 v input264/Y (BUFx12f_ASAP7_75t_SL)
    0.6443 v output482/Y (BUFx6f_ASAP7_75t_SL)
    0.6461 v cy_out (out)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ports without a buffer
     - 110
     - 0
   * - setup slack at SS (ps)
     - 27.5
     - 13.2
   * - hold slack at FF (ps)
     - 9.6
     - 10.6
   * - cell area (um2)
     - 1,294.3
     - 1,336.9

The flow reads the same carry path at -12.0 ps, because the layout tool derates the clock path to the port
delays' reference pin early at capture and late at launch without taking the common part back (about 25 ps at
SS). Sign-off counts that arrival once. The repair on the routed layout therefore runs on this path every time
and gains nothing.

Whole runs
----------

The first whole run (commit 198f06f, depth 2) passed every layout, timing and deck check and failed two::

    FAIL  mutants      1 of 2 items passed, 1013 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fma_slot: run once with --record, and commit it

The mutants that survive lie in the RTL's own logic (``res_thread``, the leading-zero counter and anticipator,
the tiny flag of the normalizer, bit 21 of the status counter, and the order, push, age and reset of the bypass
entries). The testbench that tests the tile through the top does not observe them, so they stand in the pending
list as a miss of the testbench, which needs better tests there.

The forwarding depth then moved to 4 and the description gained the missing file. The tile was rebuilt from
synthesis and run again whole with ``--record`` (commit 85b87c8)::

    OPEN  mutants      1 of 2 items passed, 1123 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fma_slot (not signed off): 25 passed; open: mutants

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - depth 2 (198f06f)
     - depth 4 (85b87c8)
   * - synthesized cells
     - 8,724
     - 9,216
   * - setup slack, SS / TT / FF (ps)
     - 13.2 / 29.1 / 37.8
     - 10.7 / 27.4 / 36.4
   * - hold slack, SS / TT / FF (ps)
     - 32.1 / 19.1 / 10.6
     - 32.6 / 20.5 / 12.1
   * - clock latency at SS, skew, port skew (ps)
     - 137, 21, 15
     - 144, 19, 11
   * - clock pin slew at TT (ps)
     - 28.5
     - 29.6
   * - cell area, core area (um2)
     - 1,336.9, 1,828.3
     - 1,455.8, 1,995.3
   * - power (mW), IR drop (%)
     - 2.33, not kept
     - 2.39, 0.24
   * - DRC markers outside the stock rules, router markers
     - 0, 0
     - 0, 0

The worst setup path at SS is ``cy_in`` to ``cy_out`` in both runs. Not judged here: the tile's hand-off views
from the final stage, which were written but are read only by the top's runs, and IR drop beyond the tile's own
M6 pins, which the run takes as ideal supplies.

Signed-off run
--------------

Once the testbench caught enough mutants, the same layout was run whole again with ``--record`` at ac6402d,
on six cores in 13 minutes. Every check passed::

    PASS  slack        30 of 30 items passed, 102 s
    PASS  gatesim      24 of 24 items passed, 683 s
    PASS  drc          3 of 3 items passed, 684 s
            note: 9870 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 708 s
    PASS  mutants      2 of 2 items passed, 766 s
    SIGNOFF PASS fma_slot: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures match the depth-4 column above, apart from the workload window (1,399 to 3,909 ns, 4,877 cycles),
which moved with the testbench's added cases. Five mutants still survive, each named in the run's notes: the
unread ``res_thread`` tag, bit 21 of the operation counter, an age comparison and a push enable of the
forwarding entries, and the bypass reset in the normalizer's valid logic. They stand as listed misses of the
testbench; the run's bar of 85% is met with them.

Layout with the flow's timing brought to sign-off's
---------------------------------------------------

The flow read the carry path 27 ps worse than sign-off, so the routed repair added cells for it on every run (the
timing correlation record). With the three causes removed at 629db17 and 944576b, the rebuilt tile's repair on
the routed layout found nothing to do (``eco: before, setup 9.5, hold 9.0`` and ``eco: nothing to repair``), and
the layout lost 378 cells against ac6402d. The whole run with ``--record`` at 944576b, on five cores, took
13 minutes, and every check passed::

    PASS  slack        30 of 30 items passed, 338 s
    PASS  gatesim      24 of 24 items passed, 712 s
    PASS  drc          3 of 3 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 796 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS fma_slot: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ac6402d
     - 944576b
   * - setup slack at SS, hold slack at FF (ps)
     - 10.7, 12.1
     - 9.5, 9.0
   * - placed cells, cell area (um2)
     - 10,744, 1,455.8
     - 10,366, 1,430.0
   * - die (outline goal at most 2,210 um2)
     - 66.42 x 33.21 um, 2,205.8 um2
     - the same
   * - power (mW), IR drop (%)
     - 2.39, 0.24
     - 2.44, 0.25
   * - clock-pin slew at TT (ps)
     - 29.6
     - 27.8
   * - mutants, lines, branches (%)
     - 90, 100, 93.7
     - 90, 100, 93.7

The flow's final report read setup +9.5 ps at the slow corner and hold +9.0 ps at the fast one, the same as
sign-off. The five surviving mutants are those listed above. The deck ran on all 28 windows of the die, and two
further runs of the drc check alone with seeds 2 and 3 are in the DRC coverage record.
