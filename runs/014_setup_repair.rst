Run 014: setup repair at placement
==================================

Same netlist as run 013 (34,624 cells).

Fix
---

Detailed placement now ends with a setup repair against ideal clocks: sizing and buffering only, with the logic kept
as synthesized (no pin swaps or rebuilt cones, so the placed netlist stays quick to prove equal to the RTL), aiming
0.1 ns beyond the goal for the clock tree still to come, and a second legalization after it. The register file's
settings and counters cross about 1,300 um of channels to reach the bay, and electrical repair alone leaves such a
wire with slews up to 1.2 ns. The repair took 4.9 s.

Result
------

::

    [INFO RSZ-0038] Inserted 597 buffers in 488 nets.
    [INFO RSZ-0051] Resized 6444 instances: 5265 up, 0 up match, 1179 down, 0 VT
    met1  166   met2  706   met3  60   met4  70   total 1,002 (on the tracks)
    [INFO GRT-9011] Tightest area (0.0, 565.8) (27.6, 593.4) um: 120% of what detailed routing can fill;
                    0.5% of the die is above 100%.
    worst slack max 0.874 (u_averager.partial[2][5] to u_averager.pair_high[18]), tns 0
    worst slack min 0.391

Routing is as in run 013. The APB pins now stand where their cells are, and 36 of the 84 sit at the 3 um least
pitch between y = 496 and 622 um, beside the mouth of the map column's middle channel, which is where the APB
channel's vertical overflow is (466 tracks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 014
   * - Overflow, on the tracks (tracks)
     - 1,017
     - 1,002
   * - WNS, TNS (ns)
     - -0.865, -5.99
     - +0.874, 0
   * - Hold (ns)
     - 0.373
     - 0.391
   * - Utilization
     - 50.0%
     - 51.1%
   * - Bay density
     - 71.4%
     - 72.7%

Run 016 repeated this flow after run 015 was taken back and gave the same figures to the track and the
picosecond, so the flow is repeatable on one netlist. Overflow by region, on the tracks:

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow (tracks)
     - Density
   * - APB channel
     - 466
     - 44.0%
   * - map column, north channel
     - 69
     - 12.7%
   * - channel beside the maps
     - 124
     - 4.7%
   * - bay
     - 76
     - 72.7%
   * - queue column B, middle channel
     - 26
     - 44.7%
   * - all others
     - 2 or less
     - 6.9 to 13.7%

Unchecked
---------

The repair sized cells against ideal clocks, so some of what it did may be undone or redone once the tree is
built. The equivalence of the placed netlist with the RTL was not run.
