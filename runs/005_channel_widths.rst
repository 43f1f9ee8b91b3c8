Run 005: wider channels where buses turn
========================================

Resynthesized from the current RTL (33,789 cells).

Fix
---

- The channel between the map column and queue column A, and the east channel, each get room for the 42-bit queue
  write bus that turns along them, at 2.4 vertical tracks a micron (met2 and met4 after the global routing
  adjustments): 37.0 and 32.5 um.
- The APB channel is sized at 45% rather than 55%: 51 um.
- The outer channels take spill at 50% only, and the middle channels are open for 250 um from the bay.
- Placement density 0.72.

Result
------

Much worse, for a reason that had nothing to do with these changes::

    met1  17,994   met2  2,971   met3  3,902   met4  631   total 25,498
    worst slack max -2.689

The majority rule of run 004 counts neighbours, and the neighbours' owners came from the same breadth-first search.
All 20 gates that read one configuration bit were owned by the register file, since the search reached them from
that register first, so each saw a majority of register-file neighbours and joined the APB group. The group grew to
1,988 cells and took part of the rows with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - Overflow (tracks)
     - 8,917
     - 25,498
   * - WNS, TNS (ns)
     - -0.722, -9.11
     - -2.689, -72.5
   * - Bay density
     - 68.7%
     - 71.1%

The channel widths are kept. The owner search is replaced in run 006.
