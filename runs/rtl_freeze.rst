RTL freeze
==========

The RTL is frozen at commit 2f117b1. The tile's RTL has not changed since its whole sign-off run at 85b87c8, and
the top's RTL has not changed since the top's routed layouts (44f623b and 9863241) were built. On that RTL:

* all twelve runs of the top-level testbench pass on the RTL, in both simulators, and both levels pass their
  mutant and coverage bars (tile 27 of 30 and 18 of 20 mutants, 100% lines and 93.7% branches; top 27 of 30 and
  20 of 20, 99.2% and 97.2%), as CI runs them;
* the tile's whole sign-off run passed every check but mutants, whose pending row was stale and has been removed
  since;
* the top's whole sign-off run passed equiv, rtl, structure, crossings, bench, coverage and slack, failed
  electrical on unbuffered ports (a layout matter), and did not reach drc, gatesim, ir, levels and record.

Gate-level simulation of the top's final netlist is therefore not judged yet. A failure there is a report that can
reopen the RTL. Any other RTL change needs a reason from a report, a review or a failing test.
