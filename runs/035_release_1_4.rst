Run 035: release 1.4
====================

Release 1.4 is layout revision 1.4 and the kit-update ECO redone on it, signed off at 80 MHz (``lomnica_clu``)
and at 100 MHz (``lomnica_clu_100``) on both variants. The release run cloned commit 74f02b3 into an empty build
folder, built both variants with the hand-off views, and ran ``make signoff SIGNOFF_FLAGS=--record``, which runs the
four sign-offs side by side and then the project's own checks. During that run the clone was moved to commit
cc190a0, which adds the 100 MHz grade's pending rows and takes its power breakdown out of the own checks, and
changes no input of the build. ``signoff run --release`` then ran on the 80 MHz grade's two variants from the same
clone (the 100 MHz grade's were stopped, below).

Verdicts
--------

::

    make signoff SIGNOFF_FLAGS=--record
    SIGNOFF PASS lomnica_clu-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lomnica_clu-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL lomnica_clu_100-eco (not signed off): 28 passed; failed: power, ir; not applicable: rebuilt,
        levels, faults, record
    SIGNOFF FAIL lomnica_clu_100-base (not signed off): 26 passed; failed: routing, power, ir; not applicable:
        frozen, rebuilt, levels, faults, record
    own checks failed: [clock-skew SKEW_STAGE=6_final] [check-floorplan] [equivalence-final-fault] [late-cases]
    make signoff exit 2: 68 min for the four sign-offs side by side, then 11 min of own checks

::

    signoff run signoff/lomnica_clu.toml --release
    PASS  lock         3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lomnica_clu-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/lomnica_clu.toml -D variant=eco --release
    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lomnica_clu-eco: 31 passed; not applicable: rebuilt, levels, faults

The 80 MHz grade is signed off at the release bars on both variants, and its power goal is met (79.42 / 78.45 mW
against 86.0 mW). The release runs of the 100 MHz grade were started beside them and stopped after 44 minutes, with
7 and 9 checks passed and none failed, to let the 80 MHz runs finish within the session: the release bars refuse any
open item, and the grade's power and drop are open, so those runs could only fail. The grade has no release verdict.

The 100 MHz grade's power and drop fail on the locked limits, not on the design::

    FAIL  power        3 of 4 items passed
            fail period/clk: the workload test=workload runs clk at 12.5 ns, and the mode func100 signs it off at
                 10 ns; pass the bench that period in power.workload

The locked limits set ``power.workload`` to ``test=workload``, which runs the bench's ``clk`` at its own 12.5 ns,
and a configuration that includes them may not set it again (``power.workload is already set, to another value,
by an included file``). Both items stand in ``signoff/pending`` until the lock gives the period, and the 100 MHz
grade is not signed off. Every other check of the grade passed on both variants, timing included. The pending rows
were committed while the four sign-offs ran, after they had read the list, so those runs report FAIL where a later
run reports the items as open.

Before and after
----------------

Release 1.3 is run 032 (commit 5e7e24f); its 10 ns figures are run 033. Power is the sign-off's at ss on the
workload run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release 1.3 (eco / base)
     - 1.4 eco
     - 1.4 base
   * - failing endpoints at 10 ns, func100 at ss
     - 1,176 / 797 (TNS -502.3 / -280.0 ns)
     - 0
     - 0
   * - worst setup at 10 ns (func100, ss)
     - -1.484 / -1.370 ns
     - +0.584 ns (row loop, ``u_row0.g_cell[8]`` offset sum)
     - +0.682 ns (the same offset sum)
   * - worst setup at 12.5 ns (func, ss)
     - +0.920 / +1.130 ns
     - +2.441 ns
     - +2.777 ns
   * - worst hold at ff, both grades
     - +0.100 / +0.093 ns
     - +0.097 ns
     - +0.099 ns
   * - cells at synthesis (sign-off's count), registers
     - 35,065, 10,012
     - 36,085, 10,077
     - 36,085, 10,077
   * - utilization at the floorplan, bay after placement
     - 46.7%, 72.2%
     - 47.00%, 74.5%
     - 47.00%, 74.5%
   * - clock buffers, levels (own tree report)
     - 2,433, 9
     - 2,655, 10 (the frozen tree; the ECO resizes no clock cell)
     - 2,655, 10
   * - insertion min / mean / max at ss (own tree report, estimate)
     - 4.39 / 4.57 / 4.77 ns
     - 4.24 / 4.57 / 5.07 ns
     - 4.24 / 4.57 / 5.07 ns
   * - skew over ``clk`` at ss (sign-off)
     - 0.454 / 0.425 ns
     - 0.742 ns
     - 0.714 ns
   * - worst register clock-pin slew at tt (sign-off)
     - 121 / 116 ps
     - 106 ps
     - 102 ps
   * - clock-pin slew at tt on the update's rules, every pin (own check)
     - gates up to 0.23 ns (SRAM) and about 0.26 ns (registers)
     - every pin within 150 ps: registers 115.7, register gates 104.1, SRAM port gates 38.6, macros 83.2 ps
     - every pin within 150 ps: registers 115.5, register gates 104.1, SRAM port gates 38.6, macros 83.2 ps
   * - ``power_mw`` at 80 MHz (goal at most 86.0)
     - 77.74 / 76.84
     - 79.42
     - 78.45
   * - clock network / sequential / combinational
     - 9.78 / 15.29 / 7.82 (eco)
     - 10.71 / 15.51 / 8.30
     - 10.27 / 15.47 / 7.81
   * - macros / leakage
     - 44.84 / 0.43 (eco)
     - 44.91 / 0.44
     - 44.90 / 0.44
   * - power at 100 MHz
     - not measured
     - about 89.7 mW (estimate, pending)
     - about 88.4 mW (estimate, pending)
   * - static drop at 80 MHz
     - 9.0 / 8.9 mV
     - 9.1 mV
     - 9.0 mV

The ECO replaced 402 banned instances and left none, moved 140 cells (138 hold cells, one input delay cell and one
slew buffer, which the frozen check's exception lists), resized no clock cell, and took out 348 of the frozen
layout's 39,709 decaps.

What was not run or failed
--------------------------

* ``routing`` of ``lomnica_clu_100-base`` ended with an error, not a finding: the router's checker was killed
  (``openroad exited with -9``) while four sign-offs ran side by side. The same DEF passed all six items of the
  check in ``lomnica_clu-base``, and the release run of the grade runs it again.
* The own skew check fails at ss: 0.839 ns over the strip on the frozen design by our script (0.423 ns at tt, 0.274
  ns at ff), where the sign-off reads 0.714 ns (design review, row 87).
* The floorplan check fails the starting utilization, 47.00% against the band's 45 to 47%, and stopped there; the
  placement's bay density is 74.5% by the same script on the placed stage (row 88). CI fails on the same check
  (``bash .ci/run`` on commit 74f02b3, 31.6 minutes beside the release run).
* The equivalence check's bad input did not fail as it should: with one gate changed (``_27310_`` from nand2 to nor2,
  on the address of two queues' port 1) the checker found no relation between the registers and ended undecided
  (exit 2, 584 points undecided) rather than different. An undecided proof is no pass, so the case is a miss; both
  final netlists themselves were proved equal (584 of 584 points each).
* The clock-pin slew check's bad input, twenty times the macro gates' wire, left them at 94.6 ps on this layout,
  and the late case failed because the check passed. Commit d7f55ca raises it to sixty times, with which eight
  gates read over 150 ps (243 ps at worst) on the same database and the check fails; the full own checks were not
  run again after it.
* The 100 MHz grade's power and drop are not measured (pending); its power is given as an estimate, by scaling
  every part of the 80 MHz figure but the leakage and the macros' fixed allowance by 1.25.
* Every other own check passed: scan shift through nine chains (1,317 cycles), the gate-level test-mode simulation
  of both final netlists (12 chip selects held over 7,548 samples, 4,096 words kept) and its bad input (3,899
  samples of a chip select at 0), the four-state run, the SRAM slack at both periods, clock-pin slew on both final
  layouts (registers 115.7 ps, register gates 104.1 ps, SRAM port gates 38.6 ps, macro pins 83.2 ps at tt on the
  update's rules), the hand-off SDC read-back and its bad input, the decap reports (39,709 and 39,361 cells, 93.3%
  and 92.7% of the free sites), the power breakdown at 80 MHz on both variants (0.000 mW unassigned), and the cut
  list of the cells in use (242 kit cells in use, 7 of them with 8 undeclared cuts, all declared).

SRAM ports at both periods
--------------------------

The project's SRAM slack report on the final databases (the frozen design's on its own extraction, the ECO's on the
update's rules), worst slack at ss in ns:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release 1.3 at 10 ns (eco / base, run 033)
     - 1.4 eco, 12.5 / 10.0 ns
     - 1.4 base, 12.5 / 10.0 ns
   * - map port 0 input setup, ``u_map_hi``
     - -0.850 / -0.192
     - +9.910 / +7.410
     - +9.963 / +7.463
   * - map port 0 gate enable, ``u_map_hi``
     - -0.904 / -0.477
     - +9.908 / +7.408
     - +9.964 / +7.464
   * - worst setup of any port
     - the map port 0 figures above
     - +2.448 / +1.198 (read, ``u_queue0`` port 1)
     - +2.695 / +1.445 (read, ``u_map_hi`` port 1)
   * - worst read hold at ff
     - +0.094 (base)
     - +0.101 (``u_queue1`` port 1)
     - +0.095 (``u_queue2`` port 1)
   * - worst input hold at ff
     - +0.098 (base)
     - +0.109 (``u_queue1`` port 0)
     - +0.104 (``u_queue1`` port 0)

The read hold of ``u_queue2`` port 1 on the frozen design (+0.095 ns) and the input holds of the queues' write
ports (+0.104 / +0.109 ns) sit at the repair's 0.1 ns margin and are watched port by port; the sign-off's hold at
ff is +0.099 / +0.097 ns.
