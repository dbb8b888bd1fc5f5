======================
koper_fma: static drop
======================

The top's share of the static drop is 1.5% of the 0.70 V supply on each rail; the tile's own run reads 0.24%
inside it. The sign-off command judges the drop on the workload's activity, feeding each rail at the points that
its configuration lists as sources.

First sign-off reading
======================

A run of the drop check alone on the layout of 9863241 (M8 and M9 straps 1.6 um wide every 25 um for each rail,
bumps on offset rows, 24 for VDD and 21 for VSS) failed both rails at the banks' outer edges:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1387 s
           fail drop/VDD: 5.4066 % (at most 1.5), 37.8 mV at u_proc1_bank4.u_macro (370.678, 97.44)
           fail drop/VSS: 12.867 % (at most 1.5), 90.1 mV at u_proc0_bank4.u_macro (5.908, 97.056)

Its scripts showed two causes.

- The command gives every metal layer the kit's sheet resistance, 0.40 ohm a square on M7, M8 and M9. The
  project's own drop analysis had used 8.4 and 8.9 mOhm for M8 and M9 and read 1.89% and 3.12%. That
  analysis duplicated a check of the sign-off command and has been removed.
- Each bank drew 5.9 mW from the kit view's placeholder power tables, and the configuration added the
  specification's 1.5 mW to that: 118 mW of the 175 mW in all, in the two bank columns. The specification
  takes 1.5 mW a bank, as the macros have no power model. Sign-off now reads a copy of the bank view without
  its power tables (``make views``), which leaves its timing as it was.

Grid and bumps
==============

M8 and M9 carry no signals, so their straps went to the rules' largest width, 2 um, every 10 um for each rail.
The bumps now stand on a checkerboard centred on the die, the rails alternating along each row, so that both
rails reach every edge (23 VDD and 22 VSS bumps, each rail's every 50 um along a row, rows 50 um apart). Each
bump feeds every strap of its rail under its 16 um pad, at points 4 um apart (``make bumps``).

Before the layout was rebuilt, the choices were compared with a scratch copy of the command's analysis (the
layer resistances of its scripts, the instance powers of the first reading, banks at 1.5 mW), which was not
kept. It put the old mesh at 2.2% on the checkerboard bumps, 2 um straps every 10 um at 1.2%, and every 6 um at
1.1%, so the 10 um pitch was taken. With the kit's bank power the same mesh read 3.9%.

Signed-off reading
==================

The whole sign-off run of the routed layout at 9ec6df2, with the banks' view without power tables:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1630 s
           note: each fma_slot counts with the 2.391 mW of its own run
           note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything,
           so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2551 s
           note: static, with ideal supplies: VDD at the 184 points of power.sources; VSS at the 176 points

.. list-table::
   :header-rows: 1

   * - rail
     - first reading (9863241)
     - signed off (9ec6df2)
     - top's share
   * - VDD
     - 5.41 %
     - 0.98 % (6.83 mV)
     - 1.5 %
   * - VSS
     - 12.87 %
     - 0.90 % (6.28 mV)
     - 1.5 %

Not judged: the drop at the kit's placeholder bank power, which the scratch estimate put at 3.9%, and current
density, which the command leaves to the project and this project has not checked.
