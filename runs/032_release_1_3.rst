Run 032: release 1.3
====================

Release 1.3 is layout revision 1.3 and the kit-update ECO redone on it. The RTL carries release 1.2's chip-select
hold and gates each SRAM port's clock with the port's select, and the spares go in at global route. The release run
rebuilt both variants from a fresh clone of commit 5e7e24f with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` and then ``signoff run --release`` on each variant. The clone sat beside the specification's
locked limits, so the lock check compared them.

Verdicts
--------

::

    make signoff SIGNOFF_FLAGS=--record
    SIGNOFF PASS lomnica_clu-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lomnica_clu-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    make exit 0 (own checks and late-cases included), 57 min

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

signoff/pending is empty. The eco variant's frozen check allows 87 changes (57 hold cells, 26 hit-input port
buffers and 4 setup repair buffers that grow from delay cells), and the ECO replaced 223 banned instances and left
none.

``make signoff`` ran the two variants side by side with seven cores each, and the two release runs ran side by
side after it, beside its own checks. Both variants met the power goal (``PASS goals 3 of 3``). The frozen design's
and the kit-update ECO's DEFs came out byte for byte equal to those of run 031's layout A, whose whole sign-off had
passed every check but the record. ``--record`` rewrote the base and eco rows of ``runs/signoff.csv``. CI (``bash
.ci/run`` with an empty HOME, on a fresh clone of commit 5e7e24f) passed in 16 min 44 s beside the release run, at
a lower priority. It builds the flow through global route for the spare cases.

Earlier attempts
----------------

The first release run, on commit f839469 with the clock trunk of run 030, failed the DRC of the frozen design::

    FAIL  drc          3 of 4 items passed, 2525 s
            fail rule/ct.1_b: 4 of 'ct.1_b : maximum length of mcon : 0.17um' at (54.85, 433.75) ...

The router had laid its li1 to met1 via on the ``SET_B`` pin of two set flops (``sdfstp_1``, ``sdfstp_2``) 0.13 um
beside a cut that the cells' GDS has in that pin's first port and the kit's LEF leaves out, and the two cuts merged
into one 0.30 um long. A run-time copy of the LEF that declared the cut (commits 8b7f1df and 0962f98) made it worse:
on the trunk layout the router then laid 13 vias partly over cuts of the set flops' other pins. That second
candidate was stopped during layout, and both commits were reverted. Release 1.3 keeps the tree builder's tree on
the placement without spares, which is run 031's layout A (design review, row 71).

Before and after
----------------

Release 1.2 is run 028's metal variant and its kit-update ECO, measured again in run 029 against the current
limits. Power is the sign-off's at ss on the workload run, in mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release 1.2 (metal / eco)
     - 1.3 eco
     - 1.3 base
   * - ``power_mw`` (goal at most 86.0)
     - 95.85 / 95.85
     - 77.74
     - 76.84
   * - clock network
     - 10.694 / 10.691
     - 9.782
     - 9.381
   * - registers (sequential)
     - 15.283 / 15.283
     - 15.290
     - 15.249
   * - combinational
     - 8.067 / 8.065
     - 7.824
     - 7.367
   * - macros (38.0 of it the allowance)
     - 61.807 / 61.807
     - 44.840
     - 44.837
   * - leakage
     - 0.440 / 0.440
     - 0.428
     - 0.428
   * - clock buffers, levels (tree report)
     - 2,739, 12
     - 2,433, 9
     - 2,433, 9
   * - insertion at ss, min, mean, max (ns, tree report)
     - 4.27, 4.44, 4.74
     - as base
     - 4.39, 4.57, 4.77
   * - clk skew at ss (ns), sign-off and own script
     - 0.47 / 0.47
     - 0.454
     - 0.425, 0.490
   * - worst register clock-pin slew at tt (ps), sign-off
     - -
     - 121.0
     - 116.5
   * - setup at ss, func and shift (ns)
     - +0.285, +1.374 / +0.287, +1.386
     - +0.920, +0.920
     - +1.130, +1.257
   * - hold at ff, func and shift (ns)
     - +0.102 / +0.102
     - +0.100, +0.100
     - +0.093, +0.093
   * - static IR drop at ss (mV)
     - 11.5 / 11.5
     - 9.01
     - 8.93
   * - cells at synthesis (sign-off count), placed
     - 35,282 / 35,170
     - 35,065, 47,797
     - 35,065, 47,685
   * - decaps, share of the free sites
     - 38,918 / 38,918
     - 40,308, 93.1%
     - 40,538, 93.4%
   * - spares
     - 33 of 350 in use
     - 350, unused and tied
     - 350, unused and tied
   * - DRC, LVS, antennas
     - clean
     - clean, match, clean
     - clean, match, clean
   * - hits per cycle (workload, sparse, quiet half)
     - 0.9999, 0.9991, 0.9926
     - 0.9999, 0.9991, 0.9926
     - 0.9999, 0.9991, 0.9926

The tree report (``make clock-tree``, ``scripts/clock_tree_report.tcl``) reads the tree on each final database with
wires estimated from the global routes, so its insertion is not the sign-off's. On the eco variant the sign-off gives
a mean clk arrival of 4.519 ns at ss and the frozen design 4.286 ns.

The power breakdown (``make power-breakdown``, the tables in ``build/signoff/*/power_breakdown.txt``) by unit, in mW,
with run 029's lines:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit (line of run 029)
     - release 1.2 metal
     - 1.3 eco
     - 1.3 base
   * - ``u_queue0`` to ``u_queue3`` (F1)
     - 52.274
     - 38.611
     - 38.476
   * - ``u_map_lo``, ``u_map_hi`` (F2)
     - 12.342
     - 9.330
     - 9.307
   * - clock tree shared by units (U7)
     - 4.723
     - 4.052
     - 3.835
   * - ``u_distributor`` (U8)
     - 4.014
     - 3.971
     - 3.890
   * - ``u_row0``, ``u_row1`` (F3)
     - 6.807
     - 6.488
     - 6.306
   * - ``u_averager`` (U11)
     - 2.691
     - 2.635
     - 2.606
   * - ``u_splitter`` (U12)
     - 2.473
     - 2.402
     - 2.357
   * - ``u_collector`` (U14)
     - 2.169
     - 2.147
     - 2.109
   * - ``u_regs`` (U13)
     - 2.175
     - 2.113
     - 2.067
   * - ``u_merge`` (U15)
     - 1.940
     - 1.828
     - 1.812
   * - unassigned
     - 0.000
     - 0.000
     - 0.000

The three largest savings, on the eco variant against release 1.2:

1. The SRAM port clock gates: the macros' Liberty part from 23.807 to 6.840 mW (line B19), 16.97 mW. It rests on a
   Liberty view that charges a deselected edge like a selected one, so it is an estimate, and a real macro saves less.
2. The clock network: 10.694 to 9.782 mW (line B1), 0.91 mW, from a tree built on the placement without spares
   (2,433 buffers for 2,739, nine levels for twelve). On the frozen design it is 1.31 mW.
3. Combinational logic: 8.067 to 7.824 mW (line B11), 0.24 mW, half of it in the hold cells (861 in the ECO's layout
   for release 1.2's 2,920, line B14) and half in the repair buffers (line B13).

SRAM ports
----------

The SRAM slack report of the eco variant, at ss and at ff (``make sram-slack``), with each port's gate enable:

::

    sram port (slow)             read_setup read_hold  in_setup   in_hold csb_setup  csb_hold gate_setup  gate_hold
    u_map_hi.u_sram/port0            2.924     0.639     1.650     0.919     1.883     2.967      1.596      3.624
    u_map_hi.u_sram/port1            2.818     0.598     6.037     2.194     7.156     3.313      6.862      3.729
    u_map_lo.u_sram/port0            2.871     0.775     1.950     0.689     1.963     3.082      1.674      3.738
    u_map_lo.u_sram/port1            3.117     0.561     5.650     2.350     7.154     3.315      6.858      3.733
    u_queue0.u_sram/port0                -         -     8.448     0.470     8.448     2.267      8.113      3.013
    u_queue0.u_sram/port1            3.157     0.705     5.060     1.513     6.746     1.784      6.301      2.693
    u_queue1.u_sram/port0                -         -     8.936     0.550     9.631     1.228      9.022      2.131
    u_queue1.u_sram/port1            2.621     0.767     4.429     1.415     4.429     2.221      3.970      3.149
    u_queue2.u_sram/port0                -         -     8.514     0.500     8.514     2.504      9.215      2.211
    u_queue2.u_sram/port1            3.017     0.552     5.603     1.455     5.603     2.136      5.099      3.093
    u_queue3.u_sram/port0                -         -     9.292     0.469     9.292     1.666      8.822      2.551
    u_queue3.u_sram/port1            3.017     0.594     5.441     1.114     5.441     2.245      5.319      2.754
    sram port (fast)             read_setup read_hold  in_setup   in_hold csb_setup  csb_hold gate_setup  gate_hold
    u_map_hi.u_sram/port0            3.981     0.126     8.452     0.250     8.776     0.911      8.936      1.112
    u_map_hi.u_sram/port1            4.031     0.116     9.974     0.673    10.248     1.011     10.405      1.173
    u_map_lo.u_sram/port0            3.995     0.178     8.555     0.164     8.802     0.954      8.963      1.156
    u_map_lo.u_sram/port1            4.161     0.103     9.848     0.695    10.247     1.012     10.403      1.175
    u_queue0.u_sram/port0                -         -    10.733     0.104    10.733     0.668     10.825      0.905
    u_queue0.u_sram/port1            4.154     0.140     9.742     0.435    10.229     0.545     10.288      0.828
    u_queue1.u_sram/port0                -         -    10.859     0.133    11.106     0.324     11.121      0.629
    u_queue1.u_sram/port1            4.019     0.158     9.537     0.418     9.537     0.675      9.598      0.954
    u_queue2.u_sram/port0                -         -    10.721     0.117    10.721     0.791     11.175      0.671
    u_queue2.u_sram/port1            4.042     0.102     9.885     0.419     9.885     0.621      9.934      0.912
    u_queue3.u_sram/port0                -         -    10.992     0.105    10.992     0.504     11.036      0.776
    u_queue3.u_sram/port1            4.075     0.116     9.814     0.269     9.814     0.653      9.979      0.823

The worst SRAM figure is the gate enable of ``u_map_hi`` port 0 at +1.596 ns at ss, 0.29 ns under its chip select
(the review expected 0.43 to 1.5 ns, row 67). In release 1.2 the worst was that port's neighbour's chip select,
+1.542 ns on ``u_map_lo`` port 0. On the frozen design the worst at ss are +2.023 ns (gate enable) and +2.308 ns
(input setup), and at ff read hold +0.094 ns and input hold +0.098 ns (``u_queue2`` port 1 and ``u_queue0`` port
0), against +0.113 and +0.101 ns on release 1.2's frozen design. Those two hold figures sit at the repair's margin
of 0.1 ns, and the sign-off's hold passes on both variants.

Own checks
----------

* Gate-level test-mode simulation of both final netlists: 12 chip selects held at 1 over 7,494 samples, 4,096 of
  4,096 words kept. Its bad input, a copy with ``u_queue0``'s write chip select bypassed by
  ``scripts/bypass_chip_select.py``, fails on both: 4,006 samples at 0 and 474 words changed.
* Equivalence of each final netlist with the RTL, ``test_mode`` free and ``scan_en`` held at 0: EQUIVALENT, 584 of
  584 compare points on each (103 outputs, 304 macro pins, 177 sequential inputs). The changed gate (a NAND2 made
  NOR2 on a map address path) is NOT-EQUIVALENT on both.
* The scan shift through all nine chains, the four-state run, the floorplan check (spares at global route: 25
  groups, 350 cells), the hand-off SDC read-back and its bad input, the decap report and the power breakdown
  passed. The breakdown placed every milliwatt in a unit.

The sign-off's rtl check left 17 (base) and 26 (eco) of 30,446 compare points in the averager's products to 20,000
random cycles. Its mutant check caught all mutants drawn over all modules and 18 of 20 in control logic, with the
two survivors of earlier releases.

What stays open
---------------

* The trunk of run 030 is not released (design review, row 71).
* The clock gates' own clock pins see up to 0.23 ns (SRAM port gates, on the eco variant's extraction at tt) and
  about 0.26 ns (register gates, tree report), which the sign-off's 150 ps bar does not read (row 74).
* Register groups that load in few cycles have no clock gate yet (run 031).
* The macro power saving is an estimate on the kit's Liberty view.
