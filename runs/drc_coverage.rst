============
DRC coverage
============

The sign-off deck runs in windows of 10 um. A die of 36 windows or fewer is checked whole, and a larger one on 36
of its windows or a fifth of them, whichever is more, drawn by the run's seed. Besides the whole sign-off run of
each level, the drc check was run alone twice with other seeds, on the layouts built from 944576b
(``signoff run --only drc --seed N --out ...``, seeds 2 and 3). ``scripts/drc_coverage.py`` reads each run's
window GDS files, places each window on the die by the cut shapes that it clips, and counts the windows that any
of the runs judged. Given a folder without windows, it stops with an error.

.. list-table::
   :header-rows: 1

   * - level, run
     - windows drawn
     - markers judged
     - stock markers, not judged
   * - tile, whole run at 944576b
     - 28 of 28
     - 0
     - 9,630 in 11 rules
   * - tile, seed 2
     - 28 of 28
     - 0
     - 9,630
   * - tile, seed 3
     - 28 of 28
     - 0
     - 9,630
   * - top, whole run on the layout of 944576b
     - 122 of 608
     - 0
     - 115,672 in 14 rules
   * - top, seed 2
     - 122 of 608
     - 0
     - 113,671
   * - top, seed 3
     - 122 of 608
     - 0
     - 115,041

::

    drc coverage: 28 of 28 windows of 10 um judged, 100.0% of the die (66.4 x 33.2 um)
    drc coverage: 239 of 608 windows of 10 um judged, 39.3% of the die (376.7 x 159.0 um)

Every run passed, so no closure item came from the further draws. The tile is judged whole, and its GDS is the one
merged into the top, so the inside of every tile copy is covered. Of the top's own shapes (the spine, the bank ends,
M7 over the tiles and the M8 and M9 mesh), 239 of 608 windows, 39.3% of the die, have been judged, and the other 369
windows have not. The banks have no layout and are taken as their LEF pins. Each top run of the check alone took
about 70 minutes on three cores.

Release 1.1
===========

The top's layout of 1.1 (939af34) differs from 1.0's in its clock tree, hold buffers and scan links, so its windows
were judged afresh: by the release run's whole sign-off and by the drc check alone with eleven further seeds
(``signoff run signoff/koper_fma.toml --only drc --seed N -j 3``, each with its own output folder). Seeds 4 and 5
ran on the working build and seeds 6 to 14 in the release run's clean clone of 939af34, on its build; both hold the
same final top layout (the same DEF). The tile's layout is that of 1.0 and stays judged whole.

.. list-table::
   :header-rows: 1

   * - run on the 1.1 top
     - windows drawn
     - markers judged
     - stock markers, not judged
   * - release run (whole sign-off)
     - 122 of 608
     - 0
     - 114,817 in 14 rules
   * - seed 4
     - 122 of 608
     - 0
     - 113,141
   * - seed 5
     - 122 of 608
     - 0
     - 112,636
   * - seed 6
     - 122 of 608
     - 0
     - 113,525
   * - seed 7
     - 122 of 608
     - 0
     - 113,613
   * - seed 8
     - 122 of 608
     - 0
     - 113,403
   * - seed 9
     - 122 of 608
     - 0
     - 114,800
   * - seed 10
     - 122 of 608
     - 0
     - 112,756
   * - seed 11
     - 122 of 608
     - 0
     - 113,518
   * - seed 12
     - 122 of 608
     - 0
     - 113,998
   * - seed 13
     - 122 of 608
     - 0
     - 112,899
   * - seed 14
     - 122 of 608
     - 0
     - 111,595
   * - seed 15
     - 122 of 608
     - 0
     - 114,550
   * - seed 16
     - 122 of 608
     - 0
     - 113,227
   * - seed 17
     - 122 of 608
     - 0
     - 112,928
   * - seed 18
     - 122 of 608
     - 0
     - 112,521

::

    drc coverage: 373 of 608 windows of 10 um judged, 61.3% of the die (376.7 x 159.0 um)   (release run, seeds 4 to 14)
    drc coverage: 398 of 608 windows of 10 um judged, 65.5% of the die (376.7 x 159.0 um)   (release run, seeds 4 to 18)

Every run passed, with no marker judged, so no closure item came from the further draws. The release run with the
first seven further draws (seeds 4 to 10) judged 337 windows (55.4%), and seeds 11 to 14 added 36, against 239 windows
(39.3%) on 1.0's layout. The draws overlap far more than independent fifths of the die would, so each new seed adds
fewer windows. Seeds 15 to 18 ran in the same clean clone, four side by side on three cores each, in 81 to 83 minutes, and added
25 windows. The other 210 windows of the 1.1 top, 34.5% of its die, are unchecked. Each draw took 80 to 95 minutes
on three cores, four or five of them side by side.

Placing the windows
-------------------

The window GDS files of seeds 4 to 14 were removed for disk space after their count, and their reports remain. The
script therefore places a window either by the cut shapes of its GDS or, where that file is gone, by the markers of
its report: the window is the one whose area with its 1 um halo holds every shape or marker, and among several such,
the one that holds the most of them. Stock markers lie in every window drawn so far. The first rule of the script,
the most common left edge of the cut shapes, put window 121 of seed 15 at the west edge one column too far east,
beside another window of the same run, and the script stopped on the two windows at one place. With the rule above
both ways agree on all 610 windows of the release run and seeds 15 to 18, the draws up to seed 14 give the 373
windows counted before, and the tile's runs give 28 of 28. A report without markers, and a folder with neither
window GDS nor reports, are refused.

Release 1.1.1
=============

The top's layout of 1.1.1 (352845d) differs from 1.1's in the Vt of its clock tree's trunk and in the hold buffers and
routes that follow, so its windows were judged afresh: by the release run's whole sign-off, and by the drc check alone
with further seeds (``signoff run signoff/koper_fma.toml --only drc --seed N -j 3``, each with its own output folder),
all in the release run's clean clone of 352845d on its build. Every run's report names the same final DEF and GDS of
the top by their sha256 (``1b39fa0e...`` and ``da203d3f...``). The tile's layout is that of 1.0 and stays judged
whole. Each draw took 38 to 53 minutes on three cores, three to five of them side by side, the last three beside a run
of the continuous-integration script.

.. list-table::
   :header-rows: 1

   * - run on the 1.1.1 top
     - windows drawn
     - markers judged
     - stock markers, not judged
   * - release run (whole sign-off)
     - 122 of 608
     - 0
     - 114,847 in 14 rules
   * - seed 4
     - 122 of 608
     - 0
     - 113,070
   * - seed 5
     - 122 of 608
     - 0
     - 112,443
   * - seed 6
     - 122 of 608
     - 0
     - 113,443
   * - seed 7
     - 122 of 608
     - 0
     - 113,255
   * - seed 8
     - 122 of 608
     - 0
     - 113,543
   * - seed 9
     - 122 of 608
     - 0
     - 114,903
   * - seed 10
     - 122 of 608
     - 0
     - 113,069
   * - seed 11
     - 122 of 608
     - 0
     - 113,400
   * - seed 12
     - 122 of 608
     - 0
     - 113,957
   * - seed 13
     - 122 of 608
     - 0
     - 113,687
   * - seed 14
     - 122 of 608
     - 0
     - 111,584
   * - seed 15
     - 122 of 608
     - 0
     - 115,177
   * - seed 16
     - 122 of 608
     - 0
     - 113,179
   * - seed 17
     - 122 of 608
     - 0
     - 113,148
   * - seed 18
     - 122 of 608
     - 0
     - 113,056

::

    drc coverage: 395 of 608 windows of 10 um judged, 65.0% of the die (376.7 x 159.0 um)   (release run, seeds 4 to 18)

Every run passed, with no marker judged, so no closure item came from the further draws. The release run and the
fifteen further draws (seeds 4 to 18) judged 395 of the 608 windows, 65.0% of the die, against 239 (39.3%) on 1.0's
layout and 398 (65.5%) on 1.1's over sixteen draws. The release run with the first seven further draws (seeds 4 to
10) judged 336 windows (55.3%), seeds 11 to 15 added 39 and seeds 16 to 18 added 20. The other 213 windows of the
1.1.1 top, 35.0% of its die, are unchecked.

Release 1.2
===========

The top's layout of 1.2 (723db23) is new throughout, so its windows were judged afresh: by the release run's whole
sign-off in the clean clone, and by the drc check alone with seven further seeds (``signoff run
signoff/koper_fma.toml --only drc --seed N -j 3``, each with its own output folder) on the working build, whose final
DEF is byte-identical to the release run's (``b7681ef7...``). The GDS files of the two builds differ in their sha256
(``1d910aa5...`` against ``820e5567...``), as two merges of the same DEF do. Each draw took 42 to 51 minutes on three
cores beside the two ``make signoff`` runs. An eighth draw (seed 15) was stopped before it ended, to free cores for a
run of the continuous-integration script, and is not counted. The tile is judged whole in each of its runs.

.. list-table::
   :header-rows: 1

   * - run on the 1.2 top
     - windows drawn
     - markers judged
     - stock markers, not judged
   * - release run (whole sign-off)
     - 122 of 608
     - 0
     - 116,546 in 14 rules
   * - seed 4
     - 122 of 608
     - 0
     - 114,465
   * - seed 5
     - 122 of 608
     - 0
     - 114,086
   * - seed 6
     - 122 of 608
     - 0
     - 114,839
   * - seed 7
     - 122 of 608
     - 0
     - 116,345
   * - seed 8
     - 122 of 608
     - 0
     - 116,385
   * - seed 9
     - 122 of 608
     - 0
     - 116,650
   * - seed 14
     - 122 of 608
     - 0
     - 113,656

::

    drc coverage: 338 of 608 windows of 10 um judged, 55.6% of the die (376.7 x 159.0 um)
    independent draws of the same sizes would judge 507 windows, 83.3%
    windows judged (#) and unchecked (.), north row first, west to east:
      ........#............#................
      ####.#......#.....#.#...#..#.......#..
      ..###.#......#........#.........#.#.#.
      .#####.#.##..###.#.######...#..######.
      .####..##################..##########.
      .################.#..#..#.#..#########
      ..###################.################
      ######################################
      .#######.##################.#########.
      ..##.#######..#######################.
      .###..#..#...#.##################.##.#
      ..##..#.####.####################.#.#.
      .###..##..#..######..#.###.#####..###.
      ..##..........#...#....#.....#........
      ..........#.........#.....#........#..
      ..........#...........................

Every run passed, with no marker judged. The eight draws judged 338 of the 608 windows (55.6%), against 507 (83.3%)
that eight independent, even draws of 122 windows would judge, so the deck's draws overlap far more than chance. The
map shows what they leave out: the deck draws mostly in the spine and the bank ends, and seldom in the three rows of
windows at the north and south edges, which lie over the tile rows and the pin edges, or in the columns at the west
and east die edges. The other 270 windows of the 1.2 top, 44.4% of its die, are unchecked. Inside them, the tiles'
own shapes are covered by the tile's whole runs, since the top's GDS merges the same tile GDS. The top's own shapes
there (M7 over the tiles, the M8 and M9 mesh, the pins and the spare sets near the die edges) are not.

ECO 1
=====

ECO 1 changes the wires of 30 nets of the 1.2 top, in 49 of its windows, and leaves every other window's shapes as
they were, so the coverage above holds for those. The change's GDS was checked by the release draw of its whole run
with ``--record``, by seeds 8, 14, 5 and 4, the seeds of the draws above that reached the most of the 49 (the die
is the same, and a seed draws the same windows), and by the new seeds 16 and 17. Every run passed with no marker:

::

    drc coverage: 325 of 608 windows of 10 um judged, 53.5% of the die (376.7 x 159.0 um)
    listed windows: 40 of 49 judged

The other nine windows of the change are unchecked. ``scripts/changed_windows.py`` lists the 49 windows from the
two final DEFs, and ``drc_coverage.py --windows`` names the runs that judged each (ECO 1 record).
