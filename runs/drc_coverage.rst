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
