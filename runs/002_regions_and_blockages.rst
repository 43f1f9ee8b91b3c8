Run 002: regions, graded blockages and a denser bay
===================================================

Same netlist as run 001 (33,452 cells). This is the first floorplan built to keep the bay's logic near the bay.

Fix
---

- The channels beside the macro columns are sized from the pins that face them: the channel between the map column
  and queue column A from 60 to 29.5 um, the east channel from 40 to 25 um, and the APB channel from the area of the
  bridge and register file (39 um). The bay grows from 565 to 631 um.
- Each wrapper gets a placement region, a strip 12 um deep along the macro faces whose pins its own registers drive
  or capture, and the bridge and register file get the APB channel. The placer keeps all other cells out of them
  (a test showed that it does so for INCLUSIVE regions as well as EXCLUSIVE ones).
- Partial blockages close the rest of the channels: open for 150 um from the bay, 50% for the next 150 um, 15%
  beyond. The detailed placer reads a partial blockage as a hard one (it failed check_placement on the taps under
  them, DPL-9532), so the blockages are removed once global placement is done.
- Placement density 0.70, from 0.55.

Result
------

Worse. The overflow rose to 40,329 tracks, with the tightest spot at 574% in the APB channel, and WNS fell to
-2.163 ns::

    met1  23,819   met2  6,950   met3  7,066   met4  2,494   total 40,329
    [INFO GRT-9011] Tightest area (55.2, 552.0) (82.8, 579.6) um: 574% of what detailed routing can fill

Three causes showed up in the reports:

1. Group members were found by a breadth-first search from the named registers, which gave a cell to the nearest
   register on any net. A comparator in a row cell that reads a configuration register (``window``) went to the
   register file and so into the APB region, and dragged the row logic around it 1,000 um west: the worst path ran
   from x = 1,419 um to 45 um and back.
2. The register file, a strip 39 um wide and the full core height, had to route its own wiring north to south.
3. The scan chains still crossed the macro columns in every band (run 001).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - Overflow (tracks)
     - 35,819
     - 40,329
   * - Die over capacity
     - 13.0%
     - 11.8%
   * - WNS, TNS (ns)
     - -0.384, -3.30
     - -2.163, -150.0
   * - Bay density
     - 57.7%
     - 69.3%
   * - Utilization
     - 51.7%
     - 51.7%

The channels' densities fell as planned (map column 9 to 13%, column A 20 to 24%), so the blockages themselves work.
