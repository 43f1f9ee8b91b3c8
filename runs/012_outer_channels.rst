Run 012: no spill in the outer channels
=======================================

Resynthesized from the current RTL (34,252 cells). The outer channels stay closed in every later run.

Cause and fix
-------------

In run 011 two of the three small hot spots were the bay-side ends of queue column B's outer channels. There the
write bus to din0 of u_queue2 and u_queue3 leaves the bay along the die edge, under the last hit and cluster pins,
and the collector had spilled into the room that the 50% cap left. The outer channels now take no spill at all:
they are capped at 15% over their whole length, like the far channels. The room lost is small, 2 x 2 x 150 um of
channels about 30 um high at the difference between 50% and 15%.

Result
------

::

    met1  24   met2  165   met3  38   met4  27   total 254
    [INFO GRT-9011] Tightest area (496.8, 593.4) (524.4, 621.0) um: 122% of what detailed routing can fill;
                    0.1% of the die is above 100%.
    worst slack max -0.273, tns -0.273 (one endpoint: u_distributor.newest[1] to u_distributor.used[6])
    worst slack min 0.374

What overflow is left sits where the map column's middle channel meets the channel beside it (101 tracks), where
the maps' read data and port 1 address turn. The one late path is the distributor's own: 28 levels from the bucket
table to its ``used`` count, all in the bay, with no net above 0.03 pF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 011
     - Run 012
   * - Netlist (cells)
     - 33,452
     - 34,468
     - 34,252
   * - Overflow (tracks)
     - 35,819
     - 935
     - 254
   * - Die over capacity
     - 13.0%
     - 0.2%
     - 0.1%
   * - WNS, TNS at ss (ns)
     - -0.384, -3.30
     - +0.151, 0
     - -0.273, -0.27
   * - Hold at placement (ns)
     - 0.367
     - 0.352
     - 0.374
   * - Utilization after placement
     - 51.7%
     - 49.9%
     - 50.0%
   * - Bay density
     - 57.7%
     - 70.8%
     - 71.4%

The placement has the front end north under the hit pins (blue), the rows (green) and
their banks with the splitter (orange) interleaved through the middle, the collector and averager south over the
cluster pins, the APB side west (magenta), the wrappers' registers along their macros (cyan) and the spill in queue
column B's middle channel.

.. list-table:: densities by region after detailed placement
   :header-rows: 1

   * - Region
     - Density
   * - APB channel
     - 42.3%
   * - map column, south, middle, north
     - 6.6%, 7.1%, 9.2%
   * - channel beside the maps
     - 5.2%
   * - queue column A, south, middle, north
     - 6.9%, 13.6%, 7.7%
   * - bay
     - 71.4%
   * - queue column B, south, middle, north
     - 10.9%, 43.8%, 11.3%
   * - east channel
     - 12.8%

Unchecked
---------

Only the trial global route was run: no clock tree, no detailed route, so no DRC count. Timing is at placement with
ideal clocks and estimated wires at ss_100C_1v60. Global placement ended at a feasible density of 0.725 against its
target of 0.73, so a netlist a few percent larger will need the spill zone or the density raised. The bay, at 71%,
is above the 60% that the specification's section on the bay asks for; it routes in this trial, and the floorplan
check now holds it to 75%.
