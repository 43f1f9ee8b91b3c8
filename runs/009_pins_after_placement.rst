Run 009: pins placed again after global placement
=================================================

Same netlist as run 005 (33,789 cells). The RTL did not synthesize at the time (a port of ``clu_averager`` was
being renamed), so this run kept the last netlist.

Fix
---

Global placement now places the pins again by the placed cells, within the same edges and spans (hits and clusters
over the bay, clk and rst_n at its centre, APB on the west, test on the east), and then lets the cells settle around
them in an incremental pass. The pin rules moved into one procedure that the floorplan and global placement share.

Result
------

::

    met1  412   met2  415   met3  186   met4  42   total 1,055
    [INFO GRT-9011] Tightest area (27.6, 565.8) (55.2, 593.4) um: 111% of what detailed routing can fill
    worst slack max 0.166

The APB channel's share fell from 451 to 163 tracks and column A's to 20. No spot is above 111%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - Overflow (tracks)
     - 1,506
     - 1,055
   * - Die over capacity
     - 0.5%
     - 0.2%
   * - WNS, TNS (ns)
     - +0.152, 0
     - +0.166, 0
   * - Hold at placement (ns)
     - 0.371
     - 0.412
   * - Bay density
     - 70.4%
     - 70.9%
