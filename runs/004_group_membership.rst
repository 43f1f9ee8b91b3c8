Run 004: group membership by majority
=====================================

Resynthesized from the current RTL (34,205 cells).

Fix
---

A cell without a module name joins a group when at least half of the cells on its nets belong to the group's
modules. The first gate of a counter, with one input from the bay and the rest from the counter, then goes with the
counter.

Result
------

::

    met1  3,432   met2  3,703   met3  971   met4  811   total 8,917
    [INFO GRT-9011] Tightest area (41.4, 441.6) (69.0, 469.2) um: 174% of what detailed routing can fill
    worst slack max -0.722, on u_row0.broadcast_high_info[9] to a cell's mask (the row's own path)

The register file's group grew from 1,413 to 1,501 cells and its stragglers were gone. Three places were left
(picture ``004_congestion.png``): the channel between the map column and queue column A over the south half, where
queue 0's write bus turns south to din0 (vertical overflow in a 29.5 um channel), the APB channel next to the map
column's middle channel, and the bay-side ends of queue column A's outer channels, which took spill at the full
placement density beside the hit and cluster pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - Overflow (tracks)
     - 16,980
     - 8,917
   * - Die over capacity
     - 4.8%
     - 3.5%
   * - WNS, TNS (ns)
     - -5.575, -49.9
     - -0.722, -9.11
   * - Hold at placement (ns)
     - 0.446
     - 0.533
   * - Bay density
     - 69.2%
     - 68.7%

Global placement ended at a feasible density of 0.692 against its target of 0.70, so the free area left by the
blockages was nearly used up.
