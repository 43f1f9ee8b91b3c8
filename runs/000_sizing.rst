Run 000: first synthesis and the choice of CELLS_PER_ROW
=========================================================

The specification sets CELLS_PER_ROW once, after the first synthesis, to the value that brings the cell count
nearest the planned 34,000. We synthesized the full RTL at the slow corner (ss_100C_1v60, 12.5 ns, registers kept)
at four values. Nothing else changed between the runs, and the RTL was the commit that added the full design.

.. list-table::
   :header-rows: 1

   * - CELLS_PER_ROW
     - Cells
     - Registers
     - Area with macros (um2)
     - Distance from 34,000
   * - 8
     - 29,266
     - 8,688
     - 1,901,689
     - 4,734
   * - 9
     - 31,496
     - 9,215
     - 1,925,554
     - 2,504
   * - 10
     - 33,452
     - 9,741
     - 1,948,757
     - 548
   * - 11
     - 35,812
     - 10,267
     - 1,973,522
     - 1,812

Each cell a row adds about 2,200 cells: a cell in each row, an entry in each result bank and a slot in each of the
collector's two sort buffers. We set CELLS_PER_ROW to 10. The macros take 1,544,700 um2 of each area figure.

The counts are synthesis's own, before scan, clock tree and repair, and with the estimate's slack ignored (its
paths had not been repaired yet).
