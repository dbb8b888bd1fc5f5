======================
koper_fma: static drop
======================

``make ir-drop LEVEL=koper_fma`` analyses both rails of the final layout at the typical corner (0.70 V). The
platform gives M8 and M9 no resistance, and the analysis stops without it (PSM-0021), so the script sets
them to the extraction rules' 8.4 and 8.9 mOhm per um. Each rail is fed at bumps on a 50 um pitch, the two
rails offset by half a pitch, each bump on the rail's nearest M9 strap over a 16 um pad; the same points
stand in the sign-off configuration as the rails' sources. The sixteen banks draw the 1.5 mW that the
specification assumes, and each tile the 2.39 mW of its own sign-off run's workload. The top's own cells
switch at a flat activity of 0.1 a cycle, since the script reads no workload, which gives the top's logic
about 41 mW of the 84 mW in all.

.. list-table:: Final layout, vectorless estimate
   :header-rows: 1

   * - rail
     - bumps
     - worst drop
     - share of the supply
     - top's share
   * - VDD
     - 24
     - 13.2 mV
     - 1.89 %
     - 1.5 %
   * - VSS
     - 21
     - 21.8 mV
     - 3.12 %
     - 1.5 %

Both rails miss the top's share in this estimate, VSS by more because the offset rows leave it three bumps
fewer. The flat activity is a guess, not the workload's; the sign-off run's drop, on the workload's activity
and the same sources, decides, and is recorded in the sign-off record.
