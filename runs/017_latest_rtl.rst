Run 017: the flow on the latest RTL
===================================

The RTL changed once more after run 016 (34,397 cells, 9,960 registers), and the flow of runs 014 and 016 ran on it
with two additions at the end of detailed placement: the scan_en tree is held out of the setup repair, which had
merged its leaves into nets of 21 to 32 loads and failed the floorplan check's chain rule, and the placement
regions are removed before the database is saved, so that the tree's and later repair's buffers, which join no
group, are not pushed out of them. This is the placement that the clock tree and routing stages now start from.

Result
------

::

    met1  52   met2  634   met3  36   met4  58   total 780 (on the tracks)
    [INFO GRT-9011] Tightest area (41.4, 565.8) (69.0, 593.4) um: 118% of what detailed routing can fill;
                    0.5% of the die is above 100%.
    worst slack max 0.928, tns 0
    worst slack min 0.501
    check_floorplan: all passed (chains 1235 or 1236 flops, chain 8 76, 10,007 enables)

Of the overflow, 481 tracks are in the APB channel beside the mouth of the map column's middle channel, and the rest
is spread over the bay in spots of one or two tracks. The placement is ``doc/layout_placed.png``: the front end
north under the hit pins (blue), the rows (green) and their banks with the splitter (orange) interleaved through the
middle, the collector and averager south over the cluster pins, the APB side west (magenta), the wrappers' registers
along their macros (cyan) and the spill in queue column B's middle channel.

.. list-table::
   :header-rows: 1

   * - Region
     - Density
   * - APB channel
     - 44.1%
   * - map column, south, middle, north
     - 6.4%, 7.8%, 9.5%
   * - channel beside the maps
     - 5.2%
   * - queue column A, south, middle, north
     - 9.9%, 13.7%, 9.7%
   * - bay
     - 72.8%
   * - queue column B, south, middle, north
     - 12.0%, 44.0%, 13.3%
   * - east channel
     - 12.4%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001 (start)
     - Run 017
   * - Overflow (tracks)
     - 35,819 (off the tracks at the end)
     - 780 (on the tracks)
   * - Die over capacity
     - 13.0%
     - 0.5%
   * - WNS, TNS at ss (ns)
     - -0.384, -3.30
     - +0.928, 0
   * - Utilization, bay density
     - 51.7%, 57.7%
     - 51.2%, 72.8%

Unchecked
---------

No clock tree, detailed route or DRC; timing with ideal clocks and estimated wires at ss_100C_1v60 only. The APB
channel's spot stays at 118% of what detailed routing can fill. The bay is above the specification's 60%.
