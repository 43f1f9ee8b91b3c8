Run 008: a wider APB channel and a shorter highway zone
=======================================================

Same netlist as run 005 (33,789 cells).

Fix
---

- The APB channel is sized at 38% rather than 45%, 57 um, close to the architecture's 60 um. The overflow beside the
  map column's middle channel was vertical: the register file's wires gather there on their way to the bay.
- Column A's middle channel takes 50% only for its first 150 um, and column B's spill zone grows to 400 um open and
  200 um at 50%.

Result
------

::

    met1  531   met2  699   met3  183   met4  93   total 1,506
    [INFO GRT-9011] Tightest area (41.4, 648.6) (69.0, 676.2) um: 114% of what detailed routing can fill
    worst slack max 0.152

Column A's share fell from 479 to 207 tracks. The APB spot moved north and stayed at 451 tracks, almost all of it
vertical (598 of 602 tracks in the window x 0 to 75, y 540 to 730 um). The nets there were mostly ``apb_rdata``,
the register file's counters and settings, and the scan_en leaves: the APB pins had been placed along the whole west
edge at the floorplan, before any cell, in no useful order, so each pin's wire ran along the channel to the bridge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - Overflow (tracks)
     - 1,640
     - 1,506
   * - Die over capacity
     - 0.6%
     - 0.5%
   * - WNS, TNS (ns)
     - +0.311, 0
     - +0.152, 0
   * - Bay density
     - 70.0%
     - 70.4%
