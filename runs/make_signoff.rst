==================================
make signoff from a clean checkout
==================================

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of 905efef with an empty ``build/``. It synthesized and laid out
both levels to GDS, wrote the tile's views and the banks' view without power tables, ran the sign-off command whole on
the tile and then on the top, and then every own check of both levels with the bad case that it must refuse. The
layout steps used four threads each, the sign-off command eight cores. The run took 77 minutes.

.. code-block:: text

   build_fma_slot                       pass
   build_tile_views                     pass
   build_koper_fma                      pass
   build_views                          pass
   signoff_fma_slot                     pass
   signoff_koper_fma                    pass
   fma_slot_scan-sim                    pass
   fma_slot_scan-sim-bad                pass
   fma_slot_slvt-share                  pass
   fma_slot_slvt-share-bad              pass
   fma_slot_check-layout                pass
   fma_slot_check-layout-bad            pass
   koper_fma_scan-sim                   pass
   koper_fma_scan-sim-bad               pass
   koper_fma_slvt-share                 pass
   koper_fma_slvt-share-bad             pass
   koper_fma_x-check                    pass
   koper_fma_x-check-bad                pass
   koper_fma_x-check-netlist            pass
   koper_fma_x-check-netlist-bad        pass
   koper_fma_flat-timing                pass
   koper_fma_flat-timing-bad            pass
   koper_fma_check-layout               pass
   koper_fma_check-layout-bad           pass
   signoff: 24 steps, 0 failed

The verdicts of the two sign-off runs:

.. code-block:: text

   SIGNOFF PASS fma_slot: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS koper_fma: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The rebuilt final DEFs of both levels are byte for byte those of the working build from which the figures in the
README come, and the figures that the two runs recorded equal those in ``runs/signoff.csv``.

The clone stood outside the project's workspace, so the lock check found no shared lock to compare and read N/A. The
lock check of both configurations passed in the working tree on the same files (``signoff run --only lock``), and
the whole runs there compare it too.

Own checks on the rebuilt layouts, with their bad cases:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad case refused
   * - scan shift, tile and top
     - 4 and 33 chains shift through
     - a bypassed flip-flop
   * - four-state reset check, RTL and netlists
     - XCHECK PASS
     - a missing reset
   * - SLVT share
     - tile 4.2%, whole block 2.6%
     - every tile cell swapped to SLVT
   * - layout targets
     - tile 21 of 21, top 30 of 30
     - the damaged layouts
   * - flat timing of both levels, SS and FF, both modes
     - worst setup +20.2 ps, hold +10.3 ps
     - a clk period of 800 ps (-117.3 ps)

Release 1.0
===========

``make signoff SIGNOFF_JOBS=10`` ran in a fresh clone of 90fecbb, the release commit, placed beside the working
checkout so that the sign-off command compared the lock. The build started empty. The layout steps used four threads
each. Both levels' final DEFs came out byte-identical to those of the working build at 944576b. The whole run took 80 minutes;
the tile's sign-off run took 8 minutes and the top's 49.

.. code-block:: text

   build_fma_slot                       pass
   build_tile_views                     pass
   build_koper_fma                      pass
   build_views                          pass
   signoff_fma_slot                     pass
   signoff_koper_fma                    pass
   fma_slot_scan-sim                    pass
   fma_slot_scan-sim-bad                pass
   fma_slot_slvt-share                  pass
   fma_slot_slvt-share-bad              pass
   fma_slot_check-layout                pass
   fma_slot_check-layout-bad            pass
   fma_slot_correlation                 pass
   fma_slot_correlation-bad             pass
   koper_fma_scan-sim                   pass
   koper_fma_scan-sim-bad               pass
   koper_fma_slvt-share                 pass
   koper_fma_slvt-share-bad             pass
   koper_fma_x-check                    pass
   koper_fma_x-check-bad                pass
   koper_fma_x-check-netlist            pass
   koper_fma_x-check-netlist-bad        pass
   koper_fma_flat-timing                pass
   koper_fma_flat-timing-bad            pass
   koper_fma_check-layout               pass
   koper_fma_check-layout-bad           pass
   koper_fma_correlation                pass
   koper_fma_correlation-bad            pass
   handoff                              pass
   handoff_check_bad                    pass
   signoff: 30 steps, 0 failed

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS fma_slot: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1319 s
   PASS  drc          3 of 3 items passed, 2899 s
   SIGNOFF PASS koper_fma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks read the following:

- SLVT share: 8,435 of 144,476 cells in the whole block (5.8%) and 994 of 10,366 in the tile (9.6%).
- Scan shift: 4 tile chains and 33 top chains flush.
- Four-state check: 13 control outputs are known in each of 212 cycles, on RTL and on netlists.
- Correlation: every one of the 80 endpoints of each level is within 3 ps of its sign-off run.
- Hand-off: the views were built into ``build/handoff`` with their manifest, every hand-off SDC was read in the open
  timer with no error and no unmatched object, and the damaged SDC was refused.


Release 1.1
===========

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of 939af34, the release commit, placed beside the working
checkout so that the sign-off command compared the lock, with ``build/`` a link to an empty folder. From this release
on, make signoff runs each level's sign-off under the release bars (``signoff run --release``), and the tool refuses
``--record`` in such a run, so the record check compared the figures with those of ``runs/signoff.csv`` from 1.0
and passed within its 2% bar. The tile's final DEF came out byte-identical to 1.0's and the top's to the working
build's. The run started at 21:03 and ended at 22:55, 112 minutes, while two drc draws ran on six other cores
(DRC coverage record); the tile's sign-off run took 9 minutes and the top's 73.

.. code-block:: text

   build_fma_slot                       pass
   build_tile_views                     pass
   build_koper_fma                      pass
   build_views                          pass
   signoff_fma_slot                     pass
   signoff_koper_fma                    pass
   fma_slot_scan-sim                    pass
   fma_slot_scan-sim-bad                pass
   fma_slot_slvt-share                  pass
   fma_slot_slvt-share-bad              pass
   fma_slot_check-layout                pass
   fma_slot_check-layout-bad            pass
   fma_slot_correlation                 pass
   fma_slot_correlation-bad             pass
   koper_fma_scan-sim                   pass
   koper_fma_scan-sim-bad               pass
   koper_fma_slvt-share                 pass
   koper_fma_slvt-share-bad             pass
   koper_fma_x-check                    pass
   koper_fma_x-check-bad                pass
   koper_fma_x-check-netlist            pass
   koper_fma_x-check-netlist-bad        pass
   koper_fma_flat-timing                pass
   koper_fma_flat-timing-bad            pass
   koper_fma_check-layout               pass
   koper_fma_check-layout-bad           pass
   koper_fma_correlation                pass
   koper_fma_correlation-bad            pass
   koper_fma_hold-classes               pass
   koper_fma_clock-figures              pass
   koper_fma_clock-figures-bad          pass
   handoff                              pass
   handoff_check_bad                    pass
   signoff: 33 steps, 0 failed

Both sign-off runs read SIGNOFF PASS with the release bars applied:

::

   SIGNOFF PASS fma_slot: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS koper_fma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of both levels and the bad cases that each must refuse passed, among them the top's hold buffers by
class and its clock figures (clock structure record), and each of the twelve hand-off SDC files was read in the open
timer with no error and no unmatched object.

The record of 1.1's figures was written afterwards by a run of the top's layout checks and timing with ``--record``
(``signoff run signoff/koper_fma.toml --record --only placement,routing,power,slack``) in the working checkout, whose
top layout is the release run's (same final DEF). All four checks passed and the eight figures written to
``runs/signoff.csv`` equal the release run's (cell area 9,782.6 um2, wire length 1,110,620 um, power 80.882 mW,
setup slack +50.1 ps and hold slack +7.8 ps). The tile's figures are unchanged from 1.0, since its layout is the
same. The run took 31 minutes on three cores beside four drc draws.

::

   PASS  placement    4 of 4 items passed, 146 s
   PASS  slack        36 of 36 items passed, 1550 s
   PASS  routing      6 of 6 items passed, 1701 s
   PASS  power        4 of 4 items passed, 1868 s
   N/A   record       8 figures were written to runs/signoff.csv, not compared

Release 1.1.1
=============

First run, at 1bb65e4
---------------------

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of 1bb65e4, placed beside the working checkout, with ``build/`` a
link to an empty folder. It started at 10:15 and ended at 11:47, 92 minutes, beside four drc draws on four other
cores. The tile's final DEF came out byte-identical to 1.0's and the top's to the working build's. 32 of the 33
steps passed: the builds, the tile's sign-off run (SIGNOFF PASS), every own check of both levels with its bad case,
the hold buffers by class, the clock figures and the hand-off views. The top's sign-off run failed one check:

::

   FAIL  record       21 of 22 items passed, 0 s
           fail setup_slack_ns: 0.078709, recorded as 0.050133 (within 0.0187)
   SIGNOFF FAIL koper_fma (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The SLVT trunk moved the top's setup slack by 28.6 ps, more than the record's bar of 2% of the period, and the
figures in ``runs/signoff.csv`` were still 1.1's. They were written afresh from the same layout in the working
checkout (``signoff run signoff/koper_fma.toml --record --only placement,routing,power,slack``), and the release
commit is the one that carries them.

Second run, at 352845d, the release commit
------------------------------------------

352845d carries the figures that the first run's record check missed, written from the same layout, and changes no
file that the flow or the sign-off command reads besides ``runs/signoff.csv`` and ``signoff/pending``. Its run was
started once at 11:57 and cut off when the machine was shut down; nothing of it was kept. On the replaced machine,
``make signoff SIGNOFF_JOBS=8`` ran again in the fresh clone of 352845d beside the working checkout, with ``build/``
a link to a new, empty folder, so that the sign-off command compared the lock and every result was rebuilt from the
commit. It started at 12:41 and ended at 13:28, 47 minutes, beside two drc draws of three cores each (DRC coverage
record); the layout steps of both levels took 8 minutes, the tile's sign-off run 10 and the top's 29. All 33 steps
passed, with the same step list as the first run:

.. code-block:: text

   build_fma_slot                       pass
   build_tile_views                     pass
   build_koper_fma                      pass
   build_views                          pass
   signoff_fma_slot                     pass
   signoff_koper_fma                    pass
   fma_slot_scan-sim                    pass
   fma_slot_scan-sim-bad                pass
   fma_slot_slvt-share                  pass
   fma_slot_slvt-share-bad              pass
   fma_slot_check-layout                pass
   fma_slot_check-layout-bad            pass
   fma_slot_correlation                 pass
   fma_slot_correlation-bad             pass
   koper_fma_scan-sim                   pass
   koper_fma_scan-sim-bad               pass
   koper_fma_slvt-share                 pass
   koper_fma_slvt-share-bad             pass
   koper_fma_x-check                    pass
   koper_fma_x-check-bad                pass
   koper_fma_x-check-netlist            pass
   koper_fma_x-check-netlist-bad        pass
   koper_fma_flat-timing                pass
   koper_fma_flat-timing-bad            pass
   koper_fma_check-layout               pass
   koper_fma_check-layout-bad           pass
   koper_fma_correlation                pass
   koper_fma_correlation-bad            pass
   koper_fma_hold-classes               pass
   koper_fma_clock-figures              pass
   koper_fma_clock-figures-bad          pass
   handoff                              pass
   handoff_check_bad                    pass
   signoff: 33 steps, 0 failed

Both sign-off runs read SIGNOFF PASS under the release bars, and the top's record check now passes against the
figures that 352845d carries:

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fma_slot: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS koper_fma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each figure of the top equals the one that ``runs/signoff.csv`` holds from the working build, to its last printed
digit: cell area 9,733.6 um2, wire length 1,108,080 um, power 80.946 mW, setup slack +78.709 ps and hold slack +8.209
ps, with 61,964 timed endpoints; so does each of the tile's (setup +9.488 ps, hold +9.043 ps, 2.4448 mW). The build
folders of the first run and of the working build went with the replaced machine, so the DEFs could not be compared
byte for byte with them. For the next comparison, the final DEFs of this run read:

::

   sha256 1b39fa0ef159a6383e3dec73bbd14fbe6d34d1081a6de922a2e1c057e391dadf  koper_fma final.def
   sha256 dc2b287d15e8b16620a63f1fe7457201b41c622debbf8edfeb0dda78be2ad372  fma_slot final.def

The own checks gave the figures of the clock structure record: 3,769 hold buffers by class (411 scan links in the
top, 3 between the top and the tiles, 48 bank inputs, 130 between the tiles and the spine, 1,708 other register
paths and 1,469 at the ports), clk at the registers 346.7 ps at SS and 220.5 ps at FF, flat timing +41.3 ps of
setup at SS and +8.4 ps of hold at FF, and 8,328 SLVT cells of 143,270 (5.8%). Each of the twelve hand-off SDC
files was read in the open timer with no error and no unmatched object.

Release 1.2
===========

Working checkout, at 723db23
----------------------------

``make signoff SIGNOFF_JOBS=8`` ran in the working checkout on the layouts that the flow of 723db23 had built there,
from 20:40 to 21:29, beside two drc draws of three cores each. All 33 steps passed, and both levels read SIGNOFF PASS
under the release bars:

::

   SIGNOFF PASS fma_slot: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS koper_fma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Clean clone, at 723db23, the release commit
-------------------------------------------

``make signoff SIGNOFF_JOBS=8`` ran once in a fresh clone of 723db23, placed beside the working checkout so that the
sign-off command compared the lock, with ``build/`` a link to a new, empty folder. It started at 21:29 and ended at
22:30, 61 minutes, beside two to three drc draws of three cores each (DRC coverage record). All 33 steps passed, with
the step list of 1.1.1:

.. code-block:: text

   signoff_fma_slot                     pass
   signoff_koper_fma                    pass
   fma_slot_check-layout                pass
   fma_slot_check-layout-bad            pass
   koper_fma_check-layout               pass
   koper_fma_check-layout-bad           pass
   koper_fma_hold-classes               pass
   koper_fma_clock-figures              pass
   handoff                              pass
   signoff: 33 steps, 0 failed

(the other 24 steps pass as well, and are those of the 1.1.1 list above). Both levels read SIGNOFF PASS under the
release bars, and both record checks pass against the figures that 723db23 carries:

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fma_slot: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS koper_fma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The final DEFs of both levels are byte-identical to the working build's:

::

   sha256 b7681ef78bc8e525db44965fdf9bd8768a53a1dd4059dfedf35002d9bc698e0e  koper_fma final.def
   sha256 bd318478abd814da24984b5c817beb30f31fe6b15f522124518c8b250e5dcd5a  fma_slot final.def

Every figure of the top equals the working build's: cell area 9,785.5 um2, wire length 1,110,600 um, power 80.508 mW,
setup slack +37.031 ps and hold slack +7.552 ps, with 62,056 timed endpoints; so does each of the tile's (setup
+10.383 ps, hold +9.221 ps, 2.3818 mW). The own checks gave the spare cells record's figures: 3,409 hold buffers by
class, clk at the registers 328.8 ps at SS, flat timing +34.2 ps of setup at SS and +8.9 ps of hold at FF, 5,833
SLVT cells of 145,459 (4.0%), and the layout check's spares at both levels. The one difference is the top's mutant
score: 26 of 30 (86.7%) in the clean clone against 27 of 30 with one proved equivalent (90%) in the working checkout,
because the equivalence proof of slot 1's middle-lead term (``rtl/slot_round.sv:33``) stopped at its time limit and
the mutant counted as a fourth survivor. Both pass the bar of 85%.

ECO 2
=====

Clean clone, at b6a1ad2, the ECO 2 commit
-----------------------------------------

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of b6a1ad2, placed beside the working checkout so that the
sign-off command compared the lock, with ``build/`` a link to a new, empty folder. It started at 15:16. It built
every level and then ran the tile's and release 1.2's sign-off whole under the release bars:

.. code-block:: text

   build_fma_slot                       pass
   build_tile_views                     pass
   build_koper_fma                      pass
   build_views                          pass
   build_koper_fma_eco1                 pass
   build_koper_fma_eco2                 pass
   signoff_fma_slot                     pass
   signoff_koper_fma                    pass

::

   SIGNOFF PASS fma_slot: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS koper_fma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every final DEF is byte-identical to the working build's, and those of the tile, release 1.2 and ECO 1 to their
release runs:

::

   sha256 bd318478abd814da...  fma_slot final.def
   sha256 b7681ef78bc8e525...  koper_fma final.def (release 1.2)
   sha256 611523e5495eb9c8...  koper_fma_eco1 final.def
   sha256 a5d9aaedcb025595...  koper_fma_eco2 final.def (revision 2 with ECO 2)

At 16:14, six minutes into ECO 1's sign-off run, the make was stopped so that the run would end within the session:
ECO 1's layout is byte-identical to the one that its own release run signed off (below), and ECO 2 does not change
it. In the same clone ECO 2's configuration then ran whole under the release bars (``signoff run -j 13 --release
signoff/koper_fma_eco2.toml``), its own checks ran as ``make signoff`` runs them, and then the hand-off:

.. code-block:: text

   signoff_koper_fma_eco2               pass
   koper_fma_eco2_check-layout          pass
   koper_fma_eco2_scan-sim              pass
   koper_fma_eco2_flat-timing           pass
   koper_fma_eco2_hold-classes          pass
   koper_fma_eco2_x-check               pass
   koper_fma_eco2_x-check-netlist       pass
   koper_fma_eco2_clock-figures         pass
   handoff                              pass
   handoff_check_bad                    pass

::

   PASS  frozen       7 of 7 items passed, 413 s
   PASS  equiv        6 of 6 items passed, 480 s
   PASS  rtl          7 of 7 items passed, 745 s
   PASS  mutants      2 of 2 items passed, 773 s
   PASS  drc          3 of 3 items passed, 1404 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS koper_fma_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The run took 1,476 seconds. Its figures equal those of the working checkout: setup +37.0 ps at SS, hold +7.5 ps at
FF, 80.510 mW, 11 rerouted nets, 0 cells added, removed, moved or resized, and mutants 27 of 30 (90%) with 20 of 20 in
control logic. The hand-off wrote revision 1's views to ``build/handoff`` and revision 2's, with both changes, to
``build/handoff/eco2``, each SDC read with no error (12 of 12 and 6 of 6), and the bad constraints were refused.
The clone finished at 16:43.

Not run in this clone: ECO 1's sign-off, ECO 1's proofs and own checks, and the own checks of the tile and of release
1.2 with the bad cases that they must refuse. Each passed in ECO 1's release run at 689be45 (below), on layouts that
are byte-identical to these.

ECO 1
=====

Clean clone, at 689be45, the ECO 1 commit
-----------------------------------------

``make signoff SIGNOFF_JOBS=8`` ran once in a fresh clone of 689be45, placed beside the working checkout so that the
sign-off command compared the lock, with ``build/`` a link to a new, empty folder. It builds release 1.2 and then
ECO 1 from the commit, and signs off the tile, the top of release 1.2 and the top of revision 2 in whole runs under
the release bars. It started at 02:42 and ended at 04:32, 110 minutes, beside two drc draws of two
cores each until 03:45. Its steps are those of release 1.2 and these of the change:

.. code-block:: text

   build_koper_fma_eco1                 pass
   signoff_fma_slot                     pass
   signoff_koper_fma                    pass
   signoff_koper_fma_eco1               pass
   eco1_proof                           pass
   eco1_proof_bad                       pass
   koper_fma_eco1_check-layout          pass
   koper_fma_eco1_scan-sim              pass
   koper_fma_eco1_flat-timing           pass
   koper_fma_eco1_hold-classes          pass
   koper_fma_eco1_clock-figures         pass
   handoff                              pass
   signoff: 42 steps, 0 failed

Every configuration read SIGNOFF PASS under the release bars, and each record check passed against the figures
that the commit carries:

::

   SIGNOFF PASS fma_slot: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS koper_fma: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       7 of 7 items passed, 482 s
   PASS  equiv        6 of 6 items passed, 1440 s
   PASS  rtl          7 of 7 items passed, 949 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS koper_fma_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The change's figures equal those of the working checkout: setup +37.0 ps, hold +7.6 ps, 80.509 mW, 30 rerouted nets,
and 0 cells added, removed, moved or resized. Its mutants read 26 of 30 (86.7%), where the record run in the working
checkout read 27 of 30, because the proof of the rounder's middle-lead term stopped at its time limit, as it does in
some runs of release 1.2 (README, Open items). The release 1.2 top read 27 of 30 in this run. The hand-off wrote revision 1's views to ``build/handoff`` and revision 2's
to ``build/handoff/eco1``, each SDC read with no error (12 of 12 and 6 of 6). The final DEFs are
byte-identical to the working build's, release 1.2's to those of its release run:

::

   sha256 b7681ef78bc8e525db44965fdf9bd8768a53a1dd4059dfedf35002d9bc698e0e  koper_fma final.def (release 1.2)
   sha256 bd318478abd814da24984b5c817beb30f31fe6b15f522124518c8b250e5dcd5a  fma_slot final.def
   sha256 611523e5495eb9c8b2c390d20d09772021301653b256553804c4c0108bfba0cc  koper_fma_eco1 final.def (revision 2)

Two earlier clones did not finish. In the clone of d7af1ce the clock figures script, tried in the working checkout
meanwhile, was found to read the released DEF from the change's sign-off report, and the clone was stopped within
a minute. In the clone of 5fbb455 the change's stage stopped because a clean build had no reports folder for the
router's report (build_koper_fma_eco1 exit 2). Both were mended (5fbb455 and 689be45) before the run above.
