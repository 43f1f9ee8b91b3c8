Run 034: layout revision 1.4 at 10 ns
=====================================

The layouts that led to revision 1.4, each built from synthesis to the final database with the flow closed at
10 ns, and the area of each RTL change at synthesis. Run 033 gave the classes that the RTL changes answer; run 035
is the release run.

Area of each change at synthesis
--------------------------------

Each row is the whole design synthesized at 10 ns with the commit's RTL, the synthesis figure with the six macros.
The cell count and the registers come from the same note.

.. list-table::
   :header-rows: 1
   :widths: 40 14 10 10 26

   * - RTL
     - Area (um2)
     - Cells
     - Registers
     - Change
   * - release 1.3 (commit 5e7e24f), synthesized at 12.5 ns
     - 1,968,590.6
     - 35,071
     - 10,012
     - the released netlist
   * - release 1.3 at 10 ns
     - 1,972,622.0
     - 36,923
     - 10,012
     - +4,031 for the period alone
   * - map port 0's request register and the splitter's matching stage (class C2)
     - 1,971,718.6
     - 36,319
     - 10,062
     - -903; its 50 named registers take 1,005 um2
   * - the reset tree (class C3)
     - 1,973,554.1
     - 36,706
     - 10,077
     - +1,835; its 15 leaves and their bypasses take about 500 um2
   * - one subtractor in each cell (class C1)
     - 1,971,652.3
     - 36,187
     - 10,077
     - -1,902
   * - the same at the longest synthesis effort
     - 1,970,656.4
     - 35,944
     - 10,077
     - -996

The differences between rows are larger than the registers that each change adds, because synthesis draws its
cells anew with every change of the text (by some 2,000 um2 either way on this design). The named registers give
the cost of a change; the rest is that draw. One cell synthesized alone came to 4,768.3 um2 with the offset formed
four times and with it formed once, so synthesis had already shared the subtractor and the change to the cell is one
of structure in the text, not of area. A parallel-prefix subtractor and compares written out cell by cell, with their
nodes kept from synthesis, took 4,498 um2 more over the 20 cells, beyond the whole revision's room, and gained 0.1 to
0.2 ns on the cells' state while losing up to 0.33 ns on the slot table; it was left out (design review, row 76).
The new cell is proved equal to the old one by ``scripts/prove_cell_change.sh`` (372 of 372 points), and an inclusive
lower-limit compare as its bad input leaves one point unproven.

The floorplan check's starting utilization was 47.02% for release 1.3's RTL at 10 ns and for revision 1.4's RTL at
high effort, outside the band of 45 to 47%, and 46.93% at the longest effort. Synthesized at 12.5 ns, revision 1.4's
RTL started at 46.83%, but the netlist reached placement 2.41 ns short of 10 ns, the placement's repair left
-1.275 ns, the bay came to 75.0% after placement against the check's 75%, and the final database missed by 0.19 ns
(trial L3). Synthesis therefore maps at 10 ns at the longest effort.

Trial layouts
-------------

All at 10 ns. Setup and hold are the flow's own figures on the final database (ss with the kit's calibre rules, and
ff), and the sign-off's timing group where it was run.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 12 28

   * - Trial
     - What changed
     - Setup ss (ns)
     - Hold ff (ns)
     - Result
   * - b14a
     - release 1.3's RTL and flow, closed at 10 ns
     - +0.156
     - +0.097
     - the sign-off's slack passes at 100 MHz on base: release 1.3's misses came from its 12.5 ns closure
   * - ctsA
     - a branch buffer for each row's R4 copies and cell gates; each macro port gate behind a copy of the nearest
       leaf
     - -0.006
     - +0.086
     - common-path credit of the worst loop path 0.093 to 0.225 ns; macro gates 212 to 43 ps at tt, one register
       gate at 160.7 ps
   * - ctsC
     - the cell LEF with the declared cuts; a buffer for each register gate over 60 um from its driver
     - +0.149
     - +0.101
     - the detailed router reports no violation; the sign-off's timing groups pass in both grades on both variants
       (func100 at ss +0.367 base, +0.148 eco)
   * - ctsD
     - a buffer also for each register gate with over 0.18 ns of slew at ss
     - +0.115
     - +0.094
     - every clock pin within 150 ps at tt on the update's rules (register gates 134.5 ps)
   * - L1 to L3
     - map port 0's register and the reset tree; synthesis at 12.5 ns
     - -0.189
     - +0.075
     - one queue read 0.137 ns short of hold at ff in L1 (the macro gate on a shallower leaf than its capture
       registers), bay 75.0% in L3
   * - L4
     - the shared subtractor; each macro gate on the leaf of its port's registers; scan_en with the 7.5 ns of scan
       capture; synthesis at 10 ns
     - +0.414
     - +0.071
     - the sign-off's slack passes in both grades on both variants; starting utilization 47.02%
   * - L5
     - synthesis at the longest effort
     - +0.164
     - +0.061
     - starting utilization 46.93%, bay 74.6%; the sign-off's slack passes in both grades on both variants, func100
       at ss +0.350 base and +0.099 eco, the ECO's row loop 0.25 ns short of the base's
   * - L6
     - setup repair at global route keeps 0.2 ns in hand
     - +0.327
     - +0.062
     - the ECO at +0.093 by its own extraction, where L5's was -0.109. ``make signoff`` of the 80 MHz grade: 28 of
       29 checks on base and 29 of 30 on eco, every other check passed; gatesim failed its test-mode run on both
       final netlists (below), and the skew over the strip came to 0.680 / 0.719 ns at ss
   * - L7
     - a buffer only for register gates with over 0.18 ns of slew at ss on the estimate
     - +0.638
     - -0.005
     - skew 0.682 / 0.720 ns by the sign-off's timing group
   * - L8
     - the gate's buffer a copy of its driver, fed from the driver's input
     - +0.092
     - +0.102
     - skew 0.715 / 0.776 ns: a lightly loaded copy of a heavily loaded driver ran 0.2 ns ahead (the reader's
       registers at 3.82 ns against 4.29 ns for the median); L6's form stands

The gate-level fault
--------------------

The sign-off's gatesim ran the locked bench's test-mode run (``+test=reset_pclk +then=test_mode``) past its
watchdog on both final netlists of L6, with every seed, while the RTL and the synthesized netlist passed. A copy of
the bench with a monitor, built on the sign-off's flattened netlist, showed the block idle after test mode and the
register file busy with the map readback until the watchdog: the phase's 2,048 APB map accesses had each taken about
a cycle more since map port 0 gained its request register, the RTL run used 59,142 of the phase's 60,000 cycles, and
at gate level the scan pulses inside test mode cost the bridge and register file some 1,700 cycles more. The
register file now grants a map access in the cycle that takes the request when port 0 is free, and acknowledges a
write on its grant's edge, and the RTL run takes 52,649 cycles (design review, row 86).

What was not run
----------------

The trials were timed by the flow and, where the table says so, by the sign-off's timing group alone. The whole
sign-off ran on L6 for the 80 MHz grade only. The sign-off's DRC ran once more on a trial, the kit-update database of
L4, the first routed with the declared cuts on a new tree, and passed (3 of 3 items, 1,778 s). The function checks
and the mutants ran on the RTL of commit fe622b2: design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 30 of 30
and 18 of 20 in control, with the two survivors of earlier releases. The release RTL differs from it in the register
file's map grant (row 86), and run 035 gives its checks.
