Runs 010 and 011: status registers that drift west
==================================================

Run 010 took the repaired RTL (34,129 cells) through the flow of run 009 unchanged. Run 011 took the next RTL
(34,468 cells) with the fix below.

Cause
-----

Run 010 routed better than any run before it, but missed timing at placement again::

    met1  49   met2  340   met3  31   met4  39   total 459
    worst slack max -0.876, from u_distributor.newest[2] to u_distributor.used[6]

The distributor's ``used`` count (``buckets_used``) is read only by the register file, which compares it with its
peak register and returns it over the APB. Its readers pulled the count and its adder chain out of the bay into the
map column's south channel, at x = 102 um, where the 15% cap still had room for a few cells. The path then crossed
the die twice, with nets of 0.19 and 0.13 pF. The same happened on a smaller scale to the splitter's map address
and a link's status: 460 um2 of u_distributor and 302 of u_link1 sat in the map column's middle channel.

Fix
---

Nothing of the bay's logic belongs west of queue column A, so the map column's channels and the channel beside them
are closed outright (hard blockages) while global placement runs, and opened again before repair, which needs them
for the buffers of the nets that cross. Placement density stays 0.73.

Result (run 011)
----------------

::

    met1  434   met2  282   met3  187   met4  32   total 935
    [INFO GRT-9011] Tightest area (510.6, 579.6) (538.2, 607.2) um: 113% of what detailed routing can fill
    worst slack max 0.151, on a row cell's offset sum

The map column now holds only its wrappers' registers and crossing buffers (6 to 9%). The overflow is in three small
spots: where the map column's middle channel meets the channel beside it, and the bay-side ends of queue column B's
outer channels, under the hit and cluster pins, where the write bus to din0 of u_queue2 and u_queue3 leaves the bay
and u_collector had spilled 2,000 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
     - Run 011
   * - Netlist (cells)
     - 33,789
     - 34,129
     - 34,468
   * - Overflow (tracks)
     - 1,055
     - 459
     - 935
   * - Die over capacity
     - 0.2%
     - 0.2%
     - 0.2%
   * - WNS, TNS (ns)
     - +0.166, 0
     - -0.876, -1.67
     - +0.151, 0
   * - Bay density
     - 70.9%
     - 70.4%
     - 70.8%

Note that the trial route's overflow moves by a few hundred tracks from one netlist to the next with nothing else
changed (run 009 to run 010), so differences of that size between runs are not taken as results.
