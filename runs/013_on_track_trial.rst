Run 013: the trial route held to its tracks
===========================================

Resynthesized from the current RTL (34,624 cells).

Fixes
-----

- A wrapper's strip was drawn along every face where a pin's net reached a cell named after the wrapper, and the
  macro itself is named after it (``u_queue0.u_sram``), so every connected face got a strip, the bay-side face
  included. The test now skips the macro. Queue strips on the bay side (12 um of the bay on each edge) and on the
  read address face are gone: 20 strips instead of 24.
- Cells of the bay's modules that global placement leaves west of queue column A (18 in this run) are moved to
  the centre of their drivers before the incremental pass. The placer ends with a tenth of its area in overfull
  bins, and in run 012 the distributor's ``used`` count still sat in the map column's middle channel, inside the
  hard blockage, at x = 321 um.

Finding
-------

The router's congestion stage gives met3 and met4 extra tracks off the routing grid once a route stops improving
(GRT-9013 in the log), and then reports the overflow against that larger capacity. Every run before this one did
so, the 8-cell baseline run included; this run did not, so its overflow is counted against the real tracks.
The counts just before the switch show the difference:

.. list-table::
   :header-rows: 1

   * - Run
     - On the tracks, before the switch
     - Reported at the end
   * - 007
     - 4,533
     - 1,640
   * - 009
     - 2,493
     - 1,055
   * - 011
     - 1,877
     - 935
   * - 012
     - 945 (iteration 9)
     - 254
   * - 013
     - 1,017 (iteration 33, no switch)
     - 1,017

From here on the trial route keeps to the tracks (the make include passes the router's option for it), so that
runs compare against the same capacity. The figures of runs 001 to 012 in the table are the ones reported then.

Result
------

::

    met1  189   met2  681   met3  87   met4  60   total 1,017
    [INFO GRT-9011] Tightest area (27.6, 565.8) (55.2, 593.4) um: 123% of what detailed routing can fill;
                    0.6% of the die is above 100%.
    worst slack max -0.865, from u_regs.split_spread[3] to u_splitter.examine[7]

Of the overflow, 439 tracks are vertical in the APB channel just north of the map column's middle channel, 150 in
the channel beside the maps where the middle channel meets it, and 106 in the map column's north channel. The late
path is a setting of the register file that reaches the splitter after 5.0 ns of buffered wire across the map
column and queue column A, with slews up to 1.2 ns. A setup repair on this placement, with ideal clocks and the
logic left as synthesized, sized 6,443 cells and took the WNS to +0.874 ns in 4 s, which run 014 adds to the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - Netlist (cells)
     - 34,252
     - 34,624
   * - Overflow, on the tracks (tracks)
     - 945 or more
     - 1,017
   * - WNS, TNS (ns)
     - -0.273, -0.27
     - -0.865, -5.99
   * - Hold (ns)
     - 0.374
     - 0.373
   * - Bay density
     - 71.4%
     - 71.4%
