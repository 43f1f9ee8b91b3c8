Run 018: first routed layouts and the whole sign-off
====================================================

We took run 017's floorplan and placement through the clock tree, global and detailed routing, finish and the GDS
merge, and ran the whole sign-off on the result. The RTL was the commit that closed the back end's hand-offs
(34,391 cells at synthesis). Clock tree, routing and finish took about three minutes on 8 threads, and
detailed routing ended with no violation.

First sign-off
--------------

The first whole run passed 26 checks and failed four::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 34 ports meet logic with no buffer or pad between: apb_addr[12], apb_addr[5], ...
    ERROR ir           0 of 2 items passed
            error drop/VGND: power.sources: ['met5', 2.0, 922.93] lies on no wire of VGND
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 9 of 'npc.2 : min. npc spacing ...' at (1266.46, 683.84) in lomnica_clu, ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for lomnica_clu-base

The flow inserted no port buffers at all, so every input that fans straight into a gate failed. The feed points
for IR had been written for an older, smaller outline. Each of the nine npc.2 markers sat on the edge of an
and2_0, whose npc shape comes so close to both cell edges that any neighbour with its own shape breaks the 0.27 um
spacing (o21ai_1, o21ai_0, buf_1 and clkbuf_1 were the neighbours). The record check needs a first recorded run.

Fixes: buffer_ports before global placement and a buffer at each scan_in at stitching, and2_0 kept out of
synthesis and every repair, and the feed points taken from the routed layout's strap ends.

Second sign-off
---------------

The rebuilt layout (34,294 cells), with the testbench that catches four more mutants, passed every check (``signoff run --record``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          4 of 4 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS lomnica_clu-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func, ss (ns)
     - +0.81
     - +1.20
   * - Hold slack, func, ff (ns)
     - +0.099
     - +0.091
   * - Setup slack, shift, ss (ns)
     -
     - +2.14
   * - clk skew, sign-off (ns)
     - 0.30
     - 0.38
   * - Port skew (ns)
     - 0.13
     - 0.16
   * - IR drop (mV, % of 1.60 V)
     - not measured
     - 11.0, 0.69%
   * - Power at the workload (mW, macros)
     - 92.3 (61.8)
     - 92.5 (61.8)
   * - Router violations, DRC markers
     - 0, 9
     - 0, 0
   * - Utilization of the core (cells, taps and macros)
     - 80.6%
     - 80.7%
   * - Lines, branches covered
     - 99.0%, 99.0%
     - 99.5%, 99.4%
   * - Mutants caught (all, control)
     - 93.3%, 75%
     - 96.7%, 85%

Not checked here: the project's own skew script, which found every macro's capture registers more than 0.1 ns
from the macro's clock pin at ss (run 019 fixes that), and the kit-update ECO, whose sign-off variant was not run.
Figures that touch the SRAMs are estimates, because their timing views are typical only.
