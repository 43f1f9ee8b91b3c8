Run 036: release 1.4, second sign-off
=====================================

Release 1.4 as first signed off (run 035, commit cc190a0) missed two targets of the revision: the skew over the strip
(0.742 / 0.714 ns at ss against 0.7 ns) and the starting utilization (47.00%, outside the floorplan check's band of 45
to 47%), and CI failed on the second. This run closes both and signs the revision off again. Synthesis now builds in
four tries and keeps the best (46.99%), every register clock gate gets its buffer before the tree, each macro port
gate takes its clock from the level of the tree that clocks it with its registers, and detailed placement restores
the port buffers that global placement took out. The trials below led there, each read on its final database.

The release run cloned commit 1cd77d0 into an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--record``,
which builds both variants with the hand-off views, runs the four sign-offs side by side and then the project's own
checks. Before the sign-offs started, the clone was moved to commit fa9407f, which changes only the reason text of
the ECO's frozen exceptions and no input of the build. ``signoff run --release`` then ran for all four from the same
clone, side by side with the own checks.

Verdicts
--------

::

    make signoff SIGNOFF_FLAGS=--record
    SIGNOFF PASS lomnica_clu-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lomnica_clu-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN lomnica_clu_100-base (not signed off): 27 passed; open: power, ir; not applicable: frozen,
        rebuilt, levels, faults, record
    SIGNOFF OPEN lomnica_clu_100-eco (not signed off): 28 passed; open: power, ir; not applicable: rebuilt,
        levels, faults, record
    own checks: every one passed
    make signoff: 104 minutes from the empty build folder: 16 to build both variants with the hand-off views,
        69 for the four sign-offs side by side, 19 for the own checks

::

    signoff run signoff/lomnica_clu.toml --release
    PASS  lock         3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lomnica_clu-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/lomnica_clu.toml -D variant=eco --release
    PASS  lock         3 of 3 items passed
    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lomnica_clu-eco: 31 passed; not applicable: rebuilt, levels, faults

The 80 MHz grade is signed off at the release bars on both variants (67 and 68 minutes, side by side with the other
runs), and its power goal is met (79.59 / 78.63 mW against 86.0 mW). The release runs of the 100 MHz grade were
started beside them and stopped after 43 minutes, with 7 (base) and 10 (eco) checks passed and none failed, when the
machine's memory ran out and the kernel killed one layout process: the release bars refuse any open item, and the
grade's power and drop are open, so those runs could only fail, and stopping them kept the 80 MHz runs whole. The
100 MHz grade has no release verdict.

The 100 MHz grade's power and drop are open on the locked limits, not on the design::

    error run: the workload's power is not known (period/clk: the workload test=workload runs clk at 12.5 ns,
        and the mode func100 signs it off at 10 ns; pass the bench that period in power.workload)

Both items stand in ``signoff/pending`` until the lock gives the workload its period (design review, row 89).
Every other check of the grade passed on both variants, timing included.

Before and after
----------------

Release 1.4 as first signed off is run 035 (commit cc190a0). Power is the sign-off's at ss on the workload run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - run 035 (eco / base)
     - run 036 eco
     - run 036 base
   * - failing endpoints at 10 ns, func100 at ss, every path class (``scripts/path_classes.py``)
     - 0 / 0
     - 0 of 26,331
     - 0 of 26,331
   * - worst setup at 10 ns (func100, ss)
     - +0.584 / +0.682 ns
     - +0.427 ns
     - +0.584 ns
   * - worst setup at 12.5 ns (func, ss)
     - +2.441 / +2.777 ns
     - +2.799 ns
     - +2.350 ns
   * - worst hold at ff, both grades
     - +0.097 / +0.099 ns
     - +0.089 ns
     - +0.085 ns
   * - shift setup at ss, shift hold at ff
     - +2.996 / +3.300 ns, -
     - +3.101 ns, +0.104 ns
     - +3.590 ns, +0.100 ns
   * - cells at synthesis (sign-off's count), registers
     - 36,085, 10,077
     - 35,823, 10,077
     - 35,823, 10,077
   * - utilization at the floorplan, bay after placement
     - 47.00%, 74.5%
     - 46.99%, 73.9%
     - 46.99%, 73.9%
   * - clock buffers, clock gates, levels (own tree report)
     - 2,655, 59, 10
     - 2,658, 59, 11 (the frozen tree; the ECO resizes no clock cell)
     - 2,658, 59, 11
   * - insertion min / mean / max at ss (own tree report, estimate)
     - 4.24 / 4.57 / 5.07 ns
     - 4.23 / 4.33 / 4.56 ns
     - 4.23 / 4.33 / 4.56 ns
   * - skew over ``clk`` at ss (sign-off)
     - 0.742 / 0.714 ns
     - 0.470 ns
     - 0.420 ns
   * - skew over every ``clk`` sink, macro pins included (own check, frozen design)
     - 0.839 ns at ss
     - -
     - 0.437 ns at ss, 0.239 at tt, 0.154 at ff
   * - worst register clock-pin slew at tt (sign-off)
     - 106 / 102 ps
     - 103 ps
     - 99 ps
   * - clock-pin slew at tt on the update's rules, every pin (own check)
     - registers 115.7, register gates 104.1, SRAM port gates 38.6, macros 83.2 ps
     - registers 112.2, register gates 46.0, SRAM port gates 36.4, macros 91.4 ps
     - registers 112.2, register gates 45.6, SRAM port gates 36.4, macros 91.4 ps
   * - registers on port paths, from the mean clock arrival (sign-off)
     - 0.22 / 0.21 ns
     - 0.15 ns
     - 0.12 ns
   * - ``power_mw`` at 80 MHz (goal at most 86.0)
     - 79.42 / 78.45
     - 79.59
     - 78.63
   * - clock network / sequential / combinational
     - 10.71 / 15.51 / 8.30 (eco)
     - 11.27 / 15.52 / 7.91
     - 10.81 / 15.48 / 7.45
   * - macros / leakage
     - 44.91 / 0.44 (eco)
     - 44.89 / 0.43
     - 44.89 / 0.43
   * - power at 100 MHz
     - about 89.7 / 88.4 mW (estimate, pending)
     - about 89.9 mW (estimate, pending)
     - about 88.7 mW (estimate, pending)
   * - static drop at 80 MHz
     - 9.1 / 9.0 mV
     - 9.1 mV
     - 9.0 mV
   * - decaps, share of the free sites
     - 39,361 / 39,709
     - 39,815, 93.6%
     - 40,023, 93.9%

The power at 100 MHz scales every part of the 80 MHz figure but the leakage and the macros' fixed allowance of 38.0
mW by 1.25; it is an estimate and not a measurement. The ECO replaced 145 banned instances and left none, moved 56
delay cells (49 ``hold*``, 5 ``input*``, 2 ``rebuffer*``, each now a clkdlybuf4s25_1, as the frozen check's
exceptions list them), resized no clock cell, and took out 208 of the frozen layout's 40,023 decaps.

SRAM ports at both periods
--------------------------

The project's SRAM slack report on the final databases (the frozen design's on its own extraction, the ECO's on the
update's rules), worst slack in ns, setup at ss and hold at ff:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - run 035 eco / base, 12.5 / 10.0 ns
     - run 036 eco, 12.5 / 10.0 ns
     - run 036 base, 12.5 / 10.0 ns
   * - map port 0 input setup, ``u_map_hi``
     - +9.910 / +7.410, +9.963 / +7.463
     - +9.694 / +7.194
     - +9.804 / +7.304
   * - map port 0 gate enable, ``u_map_hi``
     - +9.908 / +7.408, +9.964 / +7.464
     - +9.715 / +7.215
     - +9.787 / +7.287
   * - worst setup of any port
     - +2.448 / +1.198 (eco, read of ``u_queue0`` port 1)
     - +2.661 / +1.411 (read, ``u_queue0`` port 1)
     - +2.241 / +0.991 (read, ``u_queue0`` port 1)
   * - worst read hold at ff
     - +0.101 / +0.095
     - +0.110 (``u_queue2`` port 1)
     - +0.106 (``u_queue3`` port 1)
   * - worst input hold at ff
     - +0.109 / +0.104
     - +0.086 (``u_map_hi`` port 0)
     - +0.078 (``u_queue0`` port 0)

The input holds of ``u_queue0`` port 0 on the frozen design (+0.078 ns) and of ``u_map_hi`` port 0 on the ECO
(+0.086 ns) sit under the repair's 0.1 ns margin, though they pass; the macros are now clocked with their registers
rather than 0.3 ns after them, which moves slack from the write ports' hold to the read ports' hold. They are watched
port by port.

Own checks
----------

Every own check passed in ``make signoff``: the skew over every ``clk`` sink at three corners (0.437 / 0.239 / 0.154
ns), clock-pin slew on both final layouts, the SRAM slack at both periods, scan shift through nine chains (1,317
cycles), the gate-level test-mode simulation of both final netlists (12 chip selects held over 7,548 samples, 4,096
words kept) and its bad input (3,917 samples of a chip select at 0), the four-state run, the floorplan check on the
scan-swapped, placed and global-route stages (46.99%, bay 73.9%, 350 spares), the hand-off SDC read-back and its bad
input, the equivalence of both final netlists (584 of 584 points each) and both of its bad inputs, the decap
reports, the power breakdown at 80 MHz on both variants, the cut list of the cells in use (239 kit cells, 7 of them
with 8 undeclared cuts, all declared) and the late bad inputs (test-mode simulation; clock-pin slew at sixty times
the macro gates' wire, 9 pins over 150 ps). The equivalence check's first bad input, one NAND2 made a NOR2 on a
queue's read address, ended not equivalent this time (exit 1, in 188 and 199 s), where in run 035 it ended without
an answer; the second, ``cluster_valid``'s output buffer made an inverter, ended not equivalent on both (exit 1, in
128 and 159 s).

CI (``bash .ci/run``) passed on commit 1cd77d0 in 24.6 minutes, beside the release run's build.

Trials
------

Each trial rebuilt the flow from the stage that changed, with the flow closed at 10 ns, and was read with the
project's own skew check on the final database (every ``clk`` sink, the macro clock pins included, spread of the late
rising arrivals at ss), the clock-pin slew check at tt on the kit update's rules and the SRAM slack report.

Starting utilization, at synthesis and the floorplan:

.. list-table::
   :header-rows: 1
   :widths: 40 16 10 10 24

   * - Synthesis
     - Area (um2)
     - Cells
     - Floorplan
     - Note
   * - release 1.4 as first signed off (``-effort max``)
     - 1,971,449.6
     - 36,102
     - 47.00%
     - over the band by about 1 um2 of cells
   * - the same with ``-goal area``
     - 1,971,449.6
     - 36,102
     - 47.00%
     - the same netlist: the balanced build stood
   * - four tries from four seeds (``-tries 4``), the release's
     - 1,971,285.7
     - 35,840
     - 46.99%
     - 164 um2 less; seed 3 stood; the estimate met 10 ns with 0.006 ns to spare (0.02 before); 11 minutes
       against about 4

The clock tree (own skew check at ss, ns):

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Trial
     - Change
     - Skew
     - Other findings
   * - 035
     - release 1.4 as first signed off: gate buffers after the tree for gates far from their drivers, macro gates
       behind a copy of their registers' leaf on the leaf's input net
     - 0.839
     - registers behind the late-buffered gates last, 0.29 ns late by the buffer
   * - A
     - every register clock gate's buffer built before the tree (release 1.4's netlist)
     - 0.701
     - the macro pins now last, 0.3 ns after their registers: the gate and the copy are two cells below the net
       that feeds the leaf, where the registers have one
   * - B
     - A, with the macro gates at the kit's largest size
     - 0.694
     - the gate's delay into the macro pin did not change (0.314 against 0.313 ns)
   * - C
     - A, with each copy fed one level higher, beside the macro
     - 0.948
     - the higher net's other branches slowed, and a queue's read capture came last
   * - D
     - A, with each copy fed one level higher and standing beside that buffer
     - 0.630
     - the long wire from the copy left the macro gates' clock pins at 303 ps of slew at tt (150 ps allowed)
   * - E
     - A, with the gate beside the higher buffer and a buffer beside the macro
     - 0.802
     - gates' clock pins at up to 205 ps
   * - F
     - A on the four-try netlist
     - 0.975
     - the macro pins 0.5 ns after the registers' bulk
   * - G
     - F, with a copy of the buffer two levels above the leaf beside that buffer, driving a buffer beside the gate
     - 0.493
     - every clock pin within 150 ps (gates 36 ps, macros 91 ps); read hold at ff +0.084 ns or more
   * - H
     - G, with the port buffers that detailed placement now restores (design review, row 92)
     - 0.733
     - two queue ports' macro pins 0.3 to 0.4 ns ahead of their registers: the levels above a leaf take from 0.25
       to 0.6 ns each
   * - I
     - H, with each copy moved to the level whose arrival, with the copy, buffer and gate on the placement's
       estimate, comes nearest the leaf's output (the release's)
     - 0.437
     - every clock pin within 150 ps; input hold at ff +0.078 ns at worst (``u_queue0`` port 0)

The first release build of run 036 (commit f77b3e8, trial G's tree) failed the sign-off's electrical check on the
frozen design at both grades: timing-driven global placement had taken out the buffer behind ``hit3_data[23]``
(row 92). Its ECO also failed the frozen check, on 11 delay cells named ``rebuffer*`` that moved and on an
exception, ``load_slew*``, that matched no change (row 93). Every other check of the 80 MHz frozen design passed
(28 of 29, skew 0.304 ns by the sign-off). Those runs were stopped, and the second build is the release.
