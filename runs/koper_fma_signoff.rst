===========================
koper_fma: sign-off run
===========================

The whole sign-off of the top was run twice on four cores. The first run, on a layout whose south row of tiles
took its scan inputs from the top's chains, was stopped after 26 minutes once these lines showed the fault:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 728 s
           fail macros: 16 of 4096 macro inputs differ from the synthesised netlist: u_proc1_slot3/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed, 1000 s
   FAIL  structure    5 of 6 items passed, 80 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...

Every chain now passes its tile first, and the AXI byte address bits, which the slave ignores, are listed as
unread inputs. On the new layout equiv, rtl and structure pass, with lock, size, design, crossings,
placement, coverage, bench, lvs, grid, parasitics, slack (36 of 36 items, every mode and corner with
extracted wires), corners, routing, macros and power (workload activity; each tile with its own run's 2.39 mW).

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2084 s
           fail port_buffers: 21 ports meet logic with no buffer or pad between: bundle0_valid, load_proc, ...

The top's placement buffers no ports, unlike the tile's, so 21 ports drive or are driven by logic directly.
The cure is the tile's: buffer every port in detailed placement and keep those buffers through later repairs.
It stands in the pending list.

The run had not finished drc, gatesim, ir, mutants and levels when the work was landed, after 64
minutes; those checks are unjudged here, not passed. The levels check needs the tile's own whole run to
read PASS on the same GDS, and the tile's last whole run read OPEN. The global routes' residual overflow
(87 tracks beside the feeder crossbar, free tracks left) is no sign-off check and stays open in the
congestion record.
