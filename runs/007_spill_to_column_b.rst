Run 007: spill to queue column B only
=====================================

Same netlist as run 005 (33,789 cells).

Cause and fix
-------------

Queue column A's middle channel is the one way from the map column, the APB side and the channel beside them into
the bay: the maps' read data and address, the register file's settings and events, the map port 0 path of the
splitter. Spill there competes with all of it. Queue column B's middle channel carries only its own queues' read
data. So the spill now goes to column B, open for 350 um from the bay and 50% for the next 200 um, while column A's
middle channel takes at most 50% for its first 250 um and 15% beyond. Placement density 0.73 makes up for the lost
room.

Result
------

::

    met1  534   met2  664   met3  292   met4  150   total 1,640
    [INFO GRT-9011] Tightest area (55.2, 441.6) (82.8, 469.2) um: 136% of what detailed routing can fill
    worst slack max 0.311

Timing is met at placement for the first time. What remains is the APB channel where it meets the map column's
middle channel (36% of the overflow) and the last 170 um of column A's middle channel (32%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Overflow (tracks)
     - 5,498
     - 1,640
   * - Die over capacity
     - 2.3%
     - 0.6%
   * - WNS, TNS (ns)
     - -0.558, -0.76
     - +0.311, 0
   * - Column A middle channel, column B middle channel
     - 26.9%, 31.5%
     - 17.0%, 39.3%
   * - Bay density
     - 69.5%
     - 70.0%
