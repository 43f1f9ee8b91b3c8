Run 015: the APB region into the map column's mouth (rejected)
==============================================================

Same netlist as run 013 (34,624 cells).

Idea
----

The APB channel's overflow in run 014 was vertical, beside the mouth of the map column's middle channel, where the
register file's wires gather to leave for the bay. This run let the APB region take the first 150 um of that middle
channel, between the maps' strips, so that the register file could spread east at the mouth instead of along the
channel.

Result
------

::

    met1  277   met2  778   met3  181   met4  54   total 1,290 (on the tracks)
    [INFO GRT-9011] Tightest area (496.8, 593.4) (524.4, 621.0) um: 117% of what detailed routing can fill;
                    0.3% of the die is above 100%.
    worst slack max 0.942

The APB channel's share fell from 466 to 256 tracks, but the wires now met the maps' port 1 and read data where
the middle channel joins the channel beside the maps (124 to 326 tracks), and the total rose.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 015
   * - Overflow, on the tracks (tracks)
     - 1,002
     - 1,290
   * - APB channel, channel beside the maps (tracks)
     - 466, 124
     - 256, 326
   * - WNS, TNS (ns)
     - +0.874, 0
     - +0.942, 0
   * - Bay density
     - 72.7%
     - 71.9%

The change was taken back; run 016 repeats run 014's flow.
