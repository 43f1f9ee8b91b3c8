Run 003: scan chains by zone, and strict group membership
=========================================================

Resynthesized from the current RTL (33,395 cells).

Fix
---

- The scan stitch splits the core into zones at the macro columns (APB channel, map column, the channel beside it,
  queue column A, bay, queue column B, east channel). Within a chain the flops are taken zone by zone from west to
  east and snake through 20 um bands inside each zone, so a chain crosses each column once. The scan_en buffers are
  grouped by zone as well.
- A cell without a module name joins a placement group only if every cell on its nets belongs to the group's
  modules, so that a gate between the register file and a row stays free.

Result
------

The cut through the map column fell from 505 nets to 452, but now 276 of them came from the register file, and the
APB channel's east edge was still the tightest spot::

    met1  10,717   met2  2,961   met3  2,286   met4  1,016   total 16,980
    [INFO GRT-9011] Tightest area (55.2, 565.8) (82.8, 593.4) um: 350% of what detailed routing can fill
    worst slack max -5.575

The strict rule left 494 cells of the register file outside its group, because each touched one outside net (an
event from the bay, say). The placer could not put them inside the region, so they piled up at its edge, in the
mouths of the map column's channels. The worst path ran from ``u_link2.sequence_error`` into a counter of the
register file whose increment gates were spread along the 1,000 um strip, with slews of 1.1 to 1.3 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Overflow (tracks)
     - 40,329
     - 16,980
   * - Die over capacity
     - 11.8%
     - 4.8%
   * - WNS, TNS (ns)
     - -2.163, -150.0
     - -5.575, -49.9
   * - Bay density
     - 69.3%
     - 69.2%

The scan change is kept. The membership rule is not (run 004).
