Run 006: a cell belongs with the register it feeds
==================================================

Same netlist as run 005 (33,789 cells).

Fix
---

The owner of a cell without a module name is now the module of the nearest register that it feeds, found by a search
back from every named register at once through the drivers of their inputs. Logic belongs with the register that
takes its result, so a comparator that reads ``window`` goes with the row cell it serves and the first gate of a
counter with the counter. Cells that feed no register take the nearest named cell's module as before. A cell joins
a group only if everything it drives also belongs there, which keeps the distributor's write bus, shared by all four
queues, out of any one wrapper's strip.

Result
------

::

    met1  3,137   met2  1,320   met3  898   met4  143   total 5,498
    [INFO GRT-9011] Tightest area (1173.0, 510.6) (1200.6, 538.2) um: 135% of what detailed routing can fill
    worst slack max -0.558, tns -0.759

The APB group has 1,836 cells and nothing of the rows. Two thirds of the overflow is now in the open 250 um of queue
column A's middle channel, which held 9,744 um2 of u_row0, 4,018 of u_bank0 and 2,959 of u_splitter, with 337 nets
into the bay. Queue column B's middle channel held as much (mainly u_averager, whose multiplier keeps its wires to
itself) and stayed clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Overflow (tracks)
     - 25,498
     - 5,498
   * - Die over capacity
     - 6.9%
     - 2.3%
   * - WNS, TNS (ns)
     - -2.689, -72.5
     - -0.558, -0.76
   * - Bay density
     - 71.1%
     - 69.5%
