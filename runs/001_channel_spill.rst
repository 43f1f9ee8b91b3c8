Run 001: where the bay's logic went
===================================

The last placement at 8 cells a row had placed with a WNS of -0.48 ns, but its trial global route overflowed by 41,125
tracks, with 15.9% of the die over capacity. This run repeats the same flow at CELLS_PER_ROW = 10 (33,452 cells
from synthesis) to find out why, before anything is changed.

Findings
--------

The placer spread every cell at the same density, 0.55, over the whole free area. The bay, 565 um wide, holds only
about 330,000 of the 540,000 um2 of placed cells at that density, so the rest went wherever there was room: into
every channel of both queue columns, the map column, the channel between them and even the APB channel.

.. list-table:: cell area by region after detailed placement
   :header-rows: 1

   * - Region
     - Density
     - Largest modules (um2)
   * - APB channel
     - 43.8%
     - u_row1 4,342, u_bank1 3,991, u_row0 2,565, u_bank0 2,320, u_bridge 990
   * - map column, middle channel
     - 45.5%
     - u_row0 2,313, u_row1 1,814, u_bank0 1,733, u_bank1 1,733
   * - channel beside the maps
     - 40.5%
     - u_regs 5,732, u_bank0 1,498, u_row0 1,292
   * - queue column A, middle channel
     - 30.1%
     - u_bank0 4,151, u_row0 4,030, u_queue2 363
   * - bay
     - 57.7%
     - u_collector 43,988, u_row1 26,062, u_row0 20,336, u_bank1 20,034
   * - queue column B, middle channel
     - 48.7%
     - u_row0 5,235, u_row1 5,117, u_bank0 4,099, u_bank1 3,969

The rows and result banks are joined by the widest buses in the design (a row's whole state is copied into a bank in
one cycle), and a quarter of their registers now sat west of queue column A. Every such bus runs back to the bay
through the channels, where only met1 and met3 run east to west. Counting the nets that cross a line through the
middle of the map column gave 505, and one through queue column A 546. The drivers of those nets are mostly the
rows, the banks and the register file, and many of the row and bank links are scan connections: the stitch cut the
clk flops into eight strips by x and snaked each strip in bands 20 um high, so the chain that held the APB side also
held part of the bay, and each of its 50 bands ran across the map column and queue column A.

Even the wrappers were not beside their macros: u_queue2's read capture registers had been pulled into queue column
A's middle channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 cells a row (last run)
     - 10 cells a row (this run)
   * - Trial global route overflow (tracks)
     - 41,125
     - 35,819 (met1 17,713, met2 11,575, met3 3,689, met4 2,842)
   * - Die over capacity
     - 15.9%
     - 13.0%, worst 251% at (593, 428) um, queue column A's west end
   * - WNS, TNS at ss (ns)
     - -0.48
     - -0.384, -3.30
   * - Utilization after placement
     -
     - 51.7%

The congestion map of the last 8-cell run (``001_congestion.png``, overflow from yellow to red, white above eight
tracks) shows the same picture as this run: queue column A's channels, the map column's middle channel, the channel
between them and the die edges over both queue columns, while the bay itself is nearly clean.

Fix
---

Keep the bay's logic in the bay and in a few places next to it, keep everything else out of the far channels, and
keep the scan chains from crossing the macro columns. Runs 002 to 016 do that step by step.

Unchecked
---------

The congestion report and picture of this run were overwritten by the next run before they were kept, so the
picture is the one of the last 8-cell run, which the report lines above match in every region named.
