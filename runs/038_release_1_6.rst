Run 038: release 1.6
====================

Release 1.5 met the two small-bucket examples of its specification but not the costs that the specification stated
up to release 1.4. A bank of one cluster turned a cycle later than h + 6 + c and a bank of none three cycles later,
because the averager's first read was a guess that a cycle after the splitter's pass confirmed; and a split of two
hits waited for one of two split records, held eight cycles from its scan, and then for the bank's turn, since the
averager read a bank only after its last split was written back. On 400 copies of a bucket, release 1.5 took 10
cycles for four buckets of one two-hit cluster (9 stated), 9 for four one-hit buckets (8), 10 for four buckets of one
dead hit (7), 16 cycles a bucket for four 1 + 1 splits (12) and 17 for four 2 + 1 splits (16). Release 1.6 mends the
bank turn and the split records in one RTL revision, adds a directed testbench for the five shapes, and lays the
block out and signs it off again.

RTL changes
-----------

* Result banks: each entry's split flag is worked out from the row's state as the bank loads it and kept in a
  register, so the splitter's pass of a bank starts at flops. A bank that the splitter passes while the averager
  finishes it goes from its split phase straight to free.
* Averager: it serves a bank from the cycle in which the splitter passes it, so a bank of one entry is finished by
  its read in that cycle and a bank of none without a read. A bank with splits is served from the end of its scan,
  while its splits are written back: the averager reads the lowest valid, unread entry that no split in flight will
  write, and the word read last waits in the first pipeline stage until the next read or the bank's finish marks it
  as the bank's last. Each word carries its entry to the collector.
* Splitter: four split records, taken in turn (three would let splits of two hits run back to back; the fourth makes
  every two-bit record number name one), and a registered mask of the entries that splits in flight keep, checked
  against the records by an assertion.
* Reader: a row may start its next bucket in the cycle of an empty bucket's copy when the splitter and the averager
  both turn to that bank in the next cycle.
* Collector: it ranks by time and then entry, so the averager's read order never reaches the output, and each sort
  buffer keeps the bucket field once rather than in every entry.

The first synthesis of the revision, before the collector kept the bucket field once, started at 47.17% at the
floorplan, over the band's 47.0%; with it the netlist has 35,716 cells at synthesis (35,204 in release 1.5) and
starts at 46.63%, 0.37 points below the band's edge.

Directed testbench
------------------

``tests/small_bucket_cost_tb.sv`` (``make small-bucket-cost-rtl``) runs the five shapes after a ``clk`` reset each,
400 copies of one bucket with each hit on a link drawn by the bench's own generator, every link offering all its
words and the output always ready (the specification, section Verification). Cycles for four buckets, or for one
where marked:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Shape
     - stated cost
     - release 1.5 RTL
     - release 1.6 RTL
   * - one cluster of two hits (h = 2, c = 1)
     - 9
     - 10.01 (fails)
     - 9.00
   * - one hit (h = 1, c = 1)
     - 8
     - 9.00 (fails)
     - 8.02
   * - four 1 + 1 splits, a bucket
     - 12
     - 16.00 (fails)
     - 12.00
   * - four 2 + 1 splits, a bucket
     - 16
     - 17.00 (fails)
     - 16.00
   * - one dead hit (h = 1, c = 0), timed at the links
     - 7
     - 10.07 (fails)
     - 7.03

Every cluster and the counters HITS, DEAD_DROPS, CLUSTERS, SPLITS and SPLIT_DROPS are checked in every phase. The
bench's bad input (``make small-bucket-cost-rtl-fault``) takes back the averager's service from the pass and during
write-back, the reader's start on an empty copy and two of the four records, and fails every phase on its cost alone
(10, 9, 16, 17 and 9 cycles). The small-bucket rate run of release 1.5 still passes (500 and 4,000 cycles), and its
bad input, now written against the new averager and reader, fails both phases (600 and 4,400 cycles). The timing of
the dead-hit phase at the links uses the mean take cycle of 40 buckets at each end, because a link takes a bucket's
hit up to seven cycles before or after the block's pace; at the output the other phases end within one bucket's
cost of the mean pace.

The sign-off's mutant draw on the new RTL catches 29 of 30 over all modules and 17 of 20 in control logic. The
survivor over all modules holds ``u_reader.bank_pass_next[0]`` at 0, so row 0 never starts on an empty copy, which
slows only buckets of dead hits; the cost bench fails on a sed copy with that mutation (8.03 cycles for four dead
buckets, above its 7). The three survivors in control logic are those of release 1.5. Coverage is 99.55% of lines
and 99.16% of branches. The branch left uncovered by the new RTL is the scan waiting for a free split record, which
four records never leave it to.

Layout runs
-----------

The first layout of the revision (before the collector change) was signed off in a trial ``make signoff``. Besides
the utilization, it failed in three places:

* At 10 ns the kit-update ECO missed setup by 0.310 ns on the map lookups from the east queues (``u_reader.b_queue``
  and ``u_queue2.read_data`` to the map macros' addresses), where the frozen design had +0.251 ns. The update's rules
  cost those 2 mm paths 0.57 ns, and the ECO's repair, which works on the global route's estimate, read them at
  +0.69 ns and found nothing to repair. The layout flow now repairs setup on the extracted wires before the design
  is frozen, on the paths within 0.7 ns at 10 ns, and the ECO repairs setup on its extracted wires too, by buffers
  alone with the frozen cells held at their size.
* The own skew check read 0.877 ns at ss over every sink (0.7 allowed): the east queues' clock pins arrived last.
* The frozen check refused the exception ``load_slew*``, which matched no moved cell.

The routing check of both ECO sign-offs stopped with its router killed (exit -9) while four sign-offs and two
further runs shared the machine's memory; it is not a layout result.

The second layout, with the collector change and the setup repair on the extracted wires, is the release's. The
frozen design's worst at 10 ns went from +0.251 to +0.616 ns and the ECO's from -0.310 to +0.520 ns by the sign-off's
slack check on the trial build, the skew over every sink is 0.571 ns at ss, and the ECO moved 52 ``hold*`` and one
``rebuffer*`` delay cells, which the frozen check's exceptions now name.

The release run
---------------

The release run cloned commit 0afcc1e into an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` and
then ``signoff run --release`` on both variants of the 80 MHz grade, each with its own output folder. Its layouts
equal the trial build's of the same commit byte for byte (both DEFs compared).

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
    make signoff: 42 minutes in all, about 10 to build both variants with the hand-off views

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

The 80 MHz grade is signed off at the release bars on both variants (27 minutes, side by side), and its power goal
is met (80.10 / 79.06 mW against 86.0 mW). The release runs of the 100 MHz grade were not started: the release bars
refuse open items, and the grade's power and drop stay in ``signoff/pending`` because the locked limits run the
workload at 12.5 ns while the grade signs off at 10 ns (design review, row 89). Every other check of that grade
passed on both variants.

Of the own checks, the equivalence check's first bad input failed: it makes a NAND2_1 a NOR2_1 where the gate's
output reaches a macro pin without passing a register, and no NAND2_1 of either final netlist does
(``no sky130_fd_sc_hd__nand2_1 ... reaches a macro without passing a register``), so the bad input was not built
and the check did not run. It stays as it is and is listed; in run 037 it was built and ended undecided. Every
other own check passed: the skew over every sink (0.571 / 0.299 / 0.200 ns at ss / tt / ff), clock-pin slew on
both layouts and its bad input, SRAM slack at both periods, scan shift through nine chains (1,312 cycles), the
gate-level test-mode run of both final netlists (12 chip selects held over 7,518 samples, 4,096 words kept) and its
bad input, the four-state run, the floorplan check (46.63%, bay 73.9%, 350 spare cells), the hand-off SDC read-back
and its bad input, the equivalence of both final netlists (584 of 584 points each), the second bad input of that
check (``cluster_valid`` inverted, not equivalent on both), the decap reports, the power breakdown of both variants
and the cut list of the cells in use. The two stages of every synchroniser are clocked within 1 ps of each other at
ss (``make sync-arrival`` on the trial build). CI (``bash .ci/run`` with an empty HOME) passed on commit 0afcc1e in
10.9 minutes, beside the release runs.

Before and after
----------------

Release 1.5 is run 037 (commit b9cf662). Power is the sign-off's at ss on the workload run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - run 037 (eco / base)
     - run 038 eco
     - run 038 base
   * - worst setup at 10 ns (func100, ss)
     - +0.272 / +0.457 ns
     - +0.520 ns (the distributor's count of buckets in use)
     - +0.616 ns (a cell's offset sum behind the row's broadcast register)
   * - worst setup at 12.5 ns (func, ss)
     - +0.462 / +1.061 ns (bounded crossing)
     - +1.547 ns (the same crossing); +2.646 ns within ``clk``
     - +1.557 ns (the same crossing); +2.414 ns within ``clk``
   * - worst hold at ff, both grades
     - +0.099 / +0.085 ns
     - +0.094 ns
     - +0.080 ns
   * - shift hold at ff
     - +0.106 / +0.099 ns
     - +0.099 ns
     - +0.103 ns
   * - cells at synthesis (sign-off's count), registers
     - 35,198, 9,949
     - 35,710, 10,037
     - 35,710, 10,037
   * - utilization at the floorplan, bay after placement
     - 46.26%, 73.4%
     - 46.63%, 73.9%
     - 46.63%, 73.9%
   * - skew over ``clk`` at ss (sign-off)
     - 0.456 / 0.457 ns
     - 0.544 ns
     - 0.523 ns
   * - skew over every ``clk`` sink, macro pins included (own check, frozen design)
     - 0.595 / 0.290 / 0.183 ns at ss / tt / ff
     - -
     - 0.571 / 0.299 / 0.200 ns
   * - worst register clock-pin slew at tt (sign-off)
     - 106 / 101 ps
     - 105 ps
     - 101 ps
   * - clock-pin slew at tt on the update's rules, every pin (own check)
     - registers 114.2, register gates 43.7, SRAM port gates 37.2, macros 88.9 ps
     - registers 114.6, register gates 47.6, SRAM port gates 36.9, macros 90.2 ps
     - the same, macros 90.0 ps
   * - registers on port paths, from the mean clock arrival (sign-off)
     - 0.13 / 0.11 ns
     - 0.17 ns
     - 0.19 ns
   * - ``power_mw`` at 80 MHz (goal at most 86.0)
     - 80.04 / 79.01
     - 80.10
     - 79.06
   * - clock network / sequential / combinational
     - 11.59 / 15.21 / 8.35 (eco)
     - 11.34 / 15.46 / 8.39
     - 10.87 / 15.42 / 7.87
   * - macros / leakage
     - 44.89 / 0.44
     - 44.91 / 0.43
     - 44.90 / 0.43
   * - power at 100 MHz (estimate, pending)
     - about 90.4 / 89.2 mW
     - about 90.5 mW
     - about 89.2 mW
   * - static drop at 80 MHz
     - 9.1 / 9.0 mV
     - 9.2 mV
     - 9.1 mV
   * - decaps, share of the free sites
     - 39,642 / 40,002
     - 39,880, 93.3%
     - 40,231, 93.7%
   * - mutants caught (all, control)
     - 30 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The ECO replaced all 190 banned instances, moved 53 delay cells (52 ``hold*``, 1 ``rebuffer*``), resized no cell of
the clock tree and took out 351 of the frozen layout's 40,231 decaps. On this layout the map lookups are no longer the
worst paths: before the routed setup repair the frozen design's worst at 10 ns on its extracted wires was +0.492 ns
(a cell's offset sum), the repair changed four cells, and the ECO's worst at 10 ns is the distributor's count at
+0.520 ns.

SRAM ports at both periods
--------------------------

The project's SRAM slack report, worst slack in ns, setup at ss and hold at ff:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - run 038 eco, 12.5 / 10.0 ns
     - run 038 base, 12.5 / 10.0 ns
   * - worst read setup
     - +2.692 / +1.442 (``u_queue0`` port 1)
     - +2.315 / +1.065 (``u_map_lo`` port 1)
   * - worst input setup
     - +3.513 / +1.013 (``u_map_hi`` port 1)
     - +3.859 / +1.359 (``u_map_hi`` port 1)
   * - worst read hold at ff
     - +0.112 (``u_queue3`` port 1)
     - +0.114 (``u_queue3`` port 1)
   * - worst input hold at ff
     - +0.099 (``u_queue2`` port 0)
     - +0.083 (``u_queue2`` port 0)

The input holds of ``u_queue2`` and ``u_queue1`` port 0 on the frozen design (+0.083 and +0.086 ns) and of
``u_queue2`` port 0 on the ECO (+0.099 ns) sit under the repair's 0.1 ns margin, though the sign-off passes them.

What was not run
----------------

The 100 MHz grade's release runs, its power and its drop (pending, above). The equivalence check's first bad input
(above). Dynamic drop. The trial build of the first layout was not signed off as a whole again after its sign-offs'
router was killed; the second layout is the one signed off here. No path class table at 10 ns was kept beyond the
worst figures above.
