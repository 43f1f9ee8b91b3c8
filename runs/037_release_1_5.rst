Run 037: release 1.5
====================

Release 1.4 had four defects at the ports on legal input. A ``presetn`` pulse while a map access waited for port 0
behind the splitter let the old access's acknowledge complete the next access, a link disabled while it held words
that it had taken enabled lost them, markers climbed 32 buckets ahead while the bucket table was full so that the
hits after a long run of empty buckets were dropped as stale, and two small-bucket shapes ran below the specification's
rates (0.72 for two single-hit clusters a bucket, 26 cycles for four 2 + 2 splits). Release 1.5 mends all four in one
RTL revision, adds a directed testbench for each beside the locked bench, and lays the block out and signs it off
again.

RTL changes
-----------

* Register file: every state returns to idle with the acknowledge low when the synchronised request falls, so an
  access cut by a ``pclk`` reset never completes the next one. No register added.
* Link inputs: a flop per link keeps the enable in force when the newest word was taken, and that bit, not the
  present one, decides whether the word passes and whether its errors count. The merge waits for a disabled link
  while its input still holds a word taken enabled.
* Merge FIFOs: a tail marker is overwritten only while it is less than 16 buckets ahead of the newest bucket, as in
  the link inputs, so no word inside the block runs more than 26 buckets ahead and no link more than 23 ahead of
  another.
* Splitter, averager and reader: the averager reads a bank's first entry while the splitter first looks at it and
  drops the read unless the bank passed, and the reader starts a row's next bucket in the cycle of the bank's last
  averager read. A split's record is free once its first hit is back, a tail register names the split until its
  write-back, one set of parts serves every split, and the next bank's scan starts in the cycle after the last read
  of the one before. The splitter lost 135 registers on the way.

Synthesis of the revision gives 35,204 cells and 9,949 registers (35,840 and 10,077 in release 1.4) and starts at
46.26% at the floorplan, 0.73 points below release 1.4's 46.99%, which lifts the margin to the band's edge from 164
to 8,029 um2 of cells. The splitter pays for the rest: the link inputs' flops cost about 245 um2 and the averager's
early read some 185.

Directed testbenches
--------------------

Each defect has a directed testbench beside the locked bench, with a bad input that undoes its mend in a copy of the
RTL and must fail on the expected message (the specification, section Verification). All seven directed runs and
their bad inputs run in CI:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - On the release 1.4 RTL
     - On the release 1.5 RTL
   * - ``presetn-drop-rtl``
     - fails: an ID read after a cut map read returns the map entry (``00fc reads 00000072``), and map and WINDOW
       writes end OKAY without taking effect (10 or 11 of 400 trials on each of eight seeds)
     - passes (175 to 194 trials caught waiting for port 0)
   * - ``link-disable-rtl``
     - fails: the held hit's cluster {bucket 4, time 50, rows 15, columns 3, count 1, energy 9} never leaves, on each
       link, and the held errors are not counted (30 failures)
     - passes
   * - ``marker-lead-rtl``
     - fails: STALE_WORDS 10, HITS 70 and the later hits' clusters missing with 70 buckets held and 31 empty; leads
       up to 57 and 30
     - passes; the leads reach 26 over the newest bucket and 23 between links and never pass them
   * - ``small-bucket-rate-rtl``
     - fails: 600 cycles for buckets 100 to 300 of two singles (0.67) and 5,200 for four 2 + 2 splits (26 a bucket)
     - passes: 500 cycles (0.80) and 4,000 (20 a bucket), every cluster right
   * - ``bucket-open-rtl``
     - passes (it answers a mutant, not a defect)
     - passes; the copy with the sign-off's surviving mutant 107 fails on bucket 48 (25 cycles, not 24)

The marker lead run's bad input (FIFOs overwriting up to 32 buckets ahead) at first required the ten stale hits in
the case of 31 empty buckets. With the faster bank turn that case no longer loses hits on the bad input, though its
lead reaches 39, and CI failed on the rule; the ten are now lost in the case of 45 empty buckets, and the rule asks
for them in any case of 70 held buckets.

The sign-off's mutant draw on the new RTL holds one new survivor in control logic: bit 0 of the next table state of
entry 48 in the distributor inverted. It opens bucket 48 (modulo 64) a cycle late after a release, which the locked
bench's rate tolerances absorb (the sparse phase of real_rate ends 33 cycles behind the pace against its limit of
40). The bucket opening run sends lone hits through every table entry at both parities since its release and
requires the same latency for each, and fails on the mutant both as a copy of the RTL and as the sign-off's own
mutated netlist. The sign-off runs only the locked bench, so it still lists the mutant as surviving.

The release run
---------------

The first release run cloned commit 6d05a17 into an empty build folder and ran ``make signoff
SIGNOFF_FLAGS=--record``. It was stopped 30 minutes into the sign-offs, with structure, equivalence, rtl, frozen,
gatesim, power and drop failing on all four::

    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (port_buffer_cluster_data_4_)
    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": cluster_data[4]
    fail outputs: 1 of 103 outputs differ from the synthesised netlist: cluster_data[4]
    error run: the workload test=workload fails on the final netlist: BENCH FAIL workload: cluster 2 mismatch

Detailed placement restores a port buffer where global placement left a port without one (run 036). On this layout
that happened for the first time on outputs (``cluster_data[4]`` and ``cluster_data[21]``), besides two inputs
(``cluster_ready`` and ``hit2_valid``). For an output the script moved the port to the new net, so the old net,
which kept the driver and the buffer's input, kept the port's name as well. The netlist writer renamed it, the DEF
did not, and the sign-off joins a net to the port of its name. Both directions now leave the port on its net and move
the cells to the new one (commit a9abf4a). The frozen check also failed on the ECO: its legalizer moved one
``load_slew*`` delay cell and no ``rebuffer*`` one, so the exceptions now list ``hold*``, ``input*`` and
``load_slew*`` (commit b9cf662). Structure, equivalence, rtl, gatesim and frozen then passed on a trial build of the
same commit (``--only``), and the release run started again from a fresh clone of b9cf662 with an empty build
folder. Its layouts equal the trial build's byte for byte.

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
    own checks failed: [equivalence-final-fault]
    make signoff: about 14 minutes to build both variants with the hand-off views, 24 to 29 for the four
        sign-offs side by side, 7 for the own checks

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

The 80 MHz grade is signed off at the release bars on both variants (33 and 34 minutes, side by side, started once
the 80 MHz sign-offs of ``make signoff`` had recorded their figures), and its power goal is met (80.04 / 79.01 mW
against 86.0 mW). The release runs of the 100 MHz grade were not started: the release bars refuse open items, and
the grade's power and drop stay in ``signoff/pending`` because the locked limits run the workload at 12.5 ns while
the grade signs off at 10 ns (design review, row 89). Every other check of that grade passed on both variants.

Of the own checks, the equivalence check's first bad input failed. One NAND2 made a NOR2 on ``u_queue0``'s port 1
address ended undecided (exit 2) on both final netlists, with 584 points undecided and no relation found between
the registers, as it did in run 035; a trial that named both resets with four reset cycles ran past 15 minutes and
was stopped. The check stays as it is and the miss is listed. Every other own check passed: the skew over every
sink (0.595 / 0.290 / 0.183 ns at ss / tt / ff), clock-pin slew on both layouts and its bad input (10 pins over
150 ps), SRAM slack at both periods, scan shift through nine chains (1,301 cycles), the gate-level test-mode run of
both final netlists (12 chip selects held over 7,452 samples, 4,096 words kept) and its bad input, the four-state
run, the floorplan check (46.26%, bay 73.4%), the hand-off SDC read-back and its bad input, the equivalence of both
final netlists (584 of 584 points each), the second bad input of that check (``cluster_valid`` inverted, not
equivalent on both), the decap reports, the power breakdown of both variants and the cut list of the cells in use
(233 kit cells, 7 undeclared cuts in 6 of them, all declared). CI (``bash .ci/run``) passed on commit 7abb71a in
13.6 minutes, beside the first release run's sign-offs.

Before and after
----------------

Release 1.4 is run 036 (commit fa9407f). Power is the sign-off's at ss on the workload run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - run 036 (eco / base)
     - run 037 eco
     - run 037 base
   * - failing endpoints at 10 ns, func100 at ss (``scripts/path_classes.py``)
     - 0 / 0 of 26,331
     - 0 of 26,050
     - 0 of 26,050
   * - worst setup at 10 ns (func100, ss)
     - +0.427 / +0.584 ns
     - +0.272 ns (bank state to the averager's sum)
     - +0.457 ns (the averager's seed product)
   * - worst setup at 12.5 ns (func, ss)
     - +2.799 / +2.350 ns
     - +0.462 ns (bounded crossing, 12.5 ns)
     - +1.061 ns (the same crossing)
   * - worst hold at ff, both grades
     - +0.089 / +0.085 ns
     - +0.099 ns
     - +0.085 ns
   * - shift hold at ff
     - +0.104 / +0.100 ns
     - +0.106 ns
     - +0.099 ns
   * - cells at synthesis (sign-off's count), registers
     - 35,823, 10,077
     - 35,198, 9,949
     - 35,198, 9,949
   * - utilization at the floorplan, bay after placement
     - 46.99%, 73.9%
     - 46.26%, 73.4%
     - 46.26%, 73.4%
   * - clock buffers and inverters, clock gates, levels (own tree report)
     - 2,658, 59, 11
     - 2,878, 59, 11 (the frozen tree)
     - 2,878, 59, 11
   * - skew over ``clk`` at ss (sign-off)
     - 0.470 / 0.420 ns
     - 0.456 ns
     - 0.457 ns
   * - skew over every ``clk`` sink, macro pins included (own check, frozen design)
     - 0.437 / 0.239 / 0.154 ns at ss / tt / ff
     - -
     - 0.595 / 0.290 / 0.183 ns
   * - worst register clock-pin slew at tt (sign-off)
     - 103 / 99 ps
     - 106 ps
     - 101 ps
   * - clock-pin slew at tt on the update's rules, every pin (own check)
     - registers 112.2, register gates 46.0 / 45.6, SRAM port gates 36.4, macros 91.4 ps
     - registers 114.2, register gates 43.7, SRAM port gates 37.2, macros 88.9 ps
     - the same
   * - registers on port paths, from the mean clock arrival (sign-off)
     - 0.15 / 0.12 ns
     - 0.13 ns
     - 0.11 ns
   * - ``power_mw`` at 80 MHz (goal at most 86.0)
     - 79.59 / 78.63
     - 80.04
     - 79.01
   * - clock network / sequential / combinational
     - 11.27 / 15.52 / 7.91 (eco)
     - 11.59 / 15.21 / 8.35
     - 11.10 / 15.16 / 7.85
   * - macros / leakage
     - 44.89 / 0.43
     - 44.89 / 0.44
     - 44.89 / 0.44
   * - power at 100 MHz (estimate, pending)
     - about 89.9 / 88.7 mW
     - about 90.4 mW
     - about 89.2 mW
   * - static drop at 80 MHz
     - 9.1 / 9.0 mV
     - 9.1 mV
     - 9.0 mV
   * - decaps, share of the free sites
     - 39,815 / 40,023
     - 39,642, 93.0%
     - 40,002, 93.4%
   * - mutants caught (all, control)
     - 30 of 30, 18 of 20
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20

The ECO replaced all 253 banned instances (145 in run 036, since synthesis drew the netlist anew), moved 88 delay
cells (84 ``hold*``, 3 ``input*``, 1 ``load_slew*``), resized no clock cell and took out 360 of the frozen layout's
40,002 decaps. The worst setup at 12.5 ns is now the bounded crossing from the bridge's held address to the register
file's response, 11.6 ns of read decode under its 12.5 ns bound on the ECO; every endpoint whose worst path stays on
``clk`` has +2.405 ns (eco) or +2.609 ns (base) or more. The skew over every sink grew with the tree's 220 more
buffers, and stays under the 0.7 ns limit; the two stages of every synchroniser are clocked within 5 ps of each other
(``make sync-arrival``), well inside the MTBF's 0.5 ns allowance.

SRAM ports at both periods
--------------------------

The project's SRAM slack report, worst slack in ns, setup at ss and hold at ff:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - run 037 eco, 12.5 / 10.0 ns
     - run 037 base, 12.5 / 10.0 ns
   * - worst read setup
     - +2.410 / +1.160 (``u_queue2`` port 1)
     - +2.583 / +1.333 (``u_map_lo`` port 0)
   * - worst input setup
     - +3.504 / +1.004 (``u_map_hi`` port 1)
     - +3.937 / +1.437 (``u_map_hi`` port 1)
   * - worst read hold at ff
     - +0.101 (``u_queue2`` port 1)
     - +0.091 (``u_queue1`` port 1)
   * - worst input hold at ff
     - +0.116 (``u_queue0`` port 0)
     - +0.066 (``u_queue0`` port 0)

The input hold of ``u_queue0`` port 0 and the read hold of ``u_queue1`` port 1 on the frozen design sit under the
repair's 0.1 ns margin (+0.066 and +0.091 ns), though the sign-off passes them; they are watched.

Synthesis draws
---------------

Before the revision, eight single draws of the release 1.4 RTL at the longest effort (seeds 0 to 7, one try each)
gave 1,971,264 to 1,977,051 um2 by synthesis's own area figure, macros included. Four tries pick the best by the
estimate of period and area, not by area alone, so the 164 um2 margin of release 1.4 was a matter of the draw. The
revision's netlist starts 8,029 um2 below the band's edge, which the splitter's 135 fewer registers pay for.

What was not run
----------------

The 100 MHz grade's release runs, its power and its drop (pending, above). Dynamic drop. The rates of four 1 + 1
splits (16 cycles a bucket) and four 3-hit splits (17) were seen in the simulator while the splitter was changed,
with variants of the small-bucket bench that are not kept, and were not run again; the specification states them. No path class table at
12.5 ns was kept beyond the worst figures above.
