Run 028: release 1.2
====================

Release 1.2 holds every SRAM chip select off while ``test_mode`` is 1, by a metal-only ECO on the spare cells of the
kit-update layout of release 1.1. The frozen design and the kit-update ECO are those of run 027. The release run
rebuilt all three variants from a fresh clone of commit 3f853b8 with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` and then ``signoff run --release`` on each variant. The clone sat beside the
specification's locked limits, so the lock check compared them.

Verdicts
--------

::

    make signoff SIGNOFF_FLAGS=--record
    SIGNOFF PASS lomnica_clu-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lomnica_clu-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lomnica_clu-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    make exit 0 (own checks and late-cases included), 2 h 25 min

    signoff run signoff/lomnica_clu.toml --release
    PASS  lock         2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lomnica_clu-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/lomnica_clu.toml -D variant=eco --release
    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lomnica_clu-eco: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/metal.toml --release
    PASS  lock         1 of 1 items passed
    PASS  frozen       5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lomnica_clu-metal: 31 passed; not applicable: rebuilt, levels, faults

The metal variant's frozen check, from its report: ports, pins, pin_order, outline and base_layers each "0 changes",
with cells_added, cells_removed, cells_resized and cells_moved 0 and nets_rerouted 325.

The frozen design's and the kit-update ECO's DEFs, the metal variant's DEF and the patched RTL's synthesis came out
byte for byte equal to the working build that was checked first, and the base and eco figures equal those of run 027,
so ``--record`` left their rows of ``runs/signoff.csv`` as they were and added the metal variant's. The base and eco
release runs ran beside ``make signoff``'s later variants, and the metal release run beside its own checks, to fit
the session. CI (``bash .ci/run`` with an empty HOME, on a fresh clone of commit fa8a9a2, which differs from the
release commit only in two documents and a picture setting) passed in 13 minutes beside the release run.

``signoff validate`` answered "The keys, types and limits are valid. No check was run." on
``signoff/lomnica_clu.toml`` and on ``signoff/metal.toml``.

What changed and why
--------------------

**Function.** ``eco/test_mode.patch`` gives each SRAM wrapper a ``test_mode`` input and drives ``csb0`` and ``csb1``
with the wrapper's chip select ORed with it. ``make patched`` applies it to a copy of ``rtl/`` and ``tb/``. The
patched bench gains a test-mode run, which follows the reset_pclk run (``+then=test_mode``), because the sign-off
takes twelve runs at most. It loads the map, enters test mode with both resets held, runs clocks, hits and APB
accesses with ``test_mode`` at 1 and pulses of ``scan_en``, leaves test mode in the order of the integration notes,
reads back all 1,024 map entries and then runs normal traffic against the model. The first version of the bench
bound its chip-select monitor into the SRAM models, and the sign-off's design check refused it ("2 places where the
bench reaches inside the design"). The monitor is now a file of its own that the project's runs add and the
sign-off's design file leaves out. The patched RTL synthesises to 35,288 cells with the frozen design's script and
settings (35,176 before, 10,012 registers in both).

**Layout.** ``eco/metal.tcl`` reads the kit-update database, moves the 57 pins listed in
``eco/test_mode_spares.txt`` onto their nets (33 spare cells, 12 ``or2_2`` and 21 ``buf_4``), takes the wires off the
70 nets whose pins changed, holds the test_mode nets to met1 to met3 and routes them, incrementally and then in
detail with the antenna cure on metal bridges alone. The router left no violation and added 7 bridges on 6 nets. The
first plan was kept: every segment came out under the 0.675 ns bound at its first extraction. Through a single
``buf_4`` the APB channel's 780 um reads 0.965 ns, which is the slew bound's bad input.

The picture shows the release layout with only the test_mode nets' wires drawn over the macros and cells (``make
metal-picture``, from this run's DEF): the APB channel on the west edge, the column channel between the map and
queue column A, the two edges of the bay, the east channel, and the taps on the tree along the north edge.

.. image:: 028_test_mode_routes.png
   :alt: test_mode routes of release 1.2, in the channels beside the six macros and along the north edge

**Setup since 1.0.** Traced in the section below. The cause is no misplaced spare group or decap region, so
nothing was moved.

Kit-update ECO (run 027) against release 1.2
--------------------------------------------

Sign-off figures at ss for setup and ff for hold unless named, from ``make signoff`` of this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - kit-update ECO, run 027
     - release 1.2, run 028
   * - cells placed (sign-off's count), synthesis reference
     - 49,779, 35,170
     - 49,779, 35,282
   * - frozen check against the kit-update layout
     - (against the frozen design) 250 added, 476 resized, 133 moved, 2,691 nets rerouted
     - 0 added, 0 removed, 0 resized, 0 moved, 325 nets rerouted; ports, pins, pin order, outline and base layers
       unchanged
   * - spares used and left
     - 0 and 350
     - 33 (12 ``or2_2``, 21 ``buf_4``) and 317, tied with outputs open
   * - test_mode wire, new and tapped nets
     - 0
     - 6,029 um in 38 nets, none on met4; longest segment 419 um
   * - worst test_mode slew (ECO's own extraction at ss)
     - 0.157 to 0.402 ns on the tapped tree nets
     - 0.472 ns (``spare_grid_apb_north``), chip-select nets 0.187 to 0.202 ns
   * - setup, func, ss / tt / ff
     - +0.287 / +3.358 / +3.748 ns
     - +0.285 / +3.358 / +3.747 ns
   * - setup, shift, ss
     - +1.386 ns
     - +1.374 ns
   * - hold, func and shift, ff / ss
     - +0.102 / +0.462 ns
     - +0.102 / +0.463 ns
   * - clock skew (sign-off)
     - 0.471 ns
     - 0.474 ns
   * - antenna
     - no violation
     - no violation, 7 bridges, no diode
   * - DRC, LVS
     - 0, match
     - 0, match
   * - IR drop at ss
     - 11.5 mV
     - 11.5 mV
   * - power at ss
     - 95.85 mW
     - 95.85 mW
   * - base layers (GDS comparison below mcon)
     - (start of the comparison)
     - no difference on 33 layer and datatype pairs, li1 included, and the same placed cells; li1 holds 33 more
       shapes, pads of new vias inside the cells' own li1, with no XOR area
   * - test-mode simulation of the netlist
     - fails: 41,490 chip-select samples at 0, 2,024 of 4,096 words changed (its bad input)
     - passes: 12 chip selects held at 1 over 7,494 samples, 4,096 of 4,096 words kept
   * - equivalence with the patched RTL, ``test_mode`` free
     - NOT-EQUIVALENT at ``u_queue1.u_sram.csb0`` (stand-in check during development)
     - 548 of 548 points proved; the changed gate is NOT-EQUIVALENT at ``u_map_lo.u_sram.addr0[0]``

Chip-select slack per macro port, from the project's SRAM slack report (setup at ss, hold at ff, ns):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port
     - setup, run 027
     - setup, run 028
     - hold, run 027
     - hold, run 028
   * - ``u_map_hi.u_sram/port0``
     - +2.567
     - +2.353
     - +0.537
     - +0.696
   * - ``u_map_hi.u_sram/port1``
     - +8.812
     - +8.211
     - +0.545
     - +0.704
   * - ``u_map_lo.u_sram/port0``
     - +1.961
     - +1.542
     - +0.780
     - +0.874
   * - ``u_map_lo.u_sram/port1``
     - +8.814
     - +8.212
     - +0.544
     - +0.703
   * - ``u_queue0.u_sram/port0``
     - +9.644
     - +9.025
     - +0.350
     - +0.461
   * - ``u_queue0.u_sram/port1``
     - +5.068
     - +4.735
     - +0.555
     - +0.631
   * - ``u_queue1.u_sram/port0``
     - +8.666
     - +7.867
     - +0.634
     - +0.717
   * - ``u_queue1.u_sram/port1``
     - +5.377
     - +4.976
     - +0.610
     - +0.724
   * - ``u_queue2.u_sram/port0``
     - +8.510
     - +7.907
     - +0.585
     - +0.737
   * - ``u_queue2.u_sram/port1``
     - +4.973
     - +4.249
     - +0.581
     - +0.685
   * - ``u_queue3.u_sram/port0``
     - +8.514
     - +7.804
     - +0.614
     - +0.752
   * - ``u_queue3.u_sram/port1``
     - +6.838
     - +6.323
     - +0.494
     - +0.634

Every chip select now passes one ``or2_2``, which costs 0.21 to 0.80 ns of setup at ss and adds 0.08 to 0.16 ns of
hold at ff. ``u_map_lo`` port 0 keeps the worst input setup of any SRAM port, +1.542 ns, where run 027 had +1.961 ns
on the same pin, whose chip select comes from an inverter 590 um away in the APB channel. The worst input hold
(+0.103 ns), read setup (+2.211 ns) and read hold (+0.120 ns) are those of run 027.

Bad inputs
----------

Each check added for release 1.2 was seen to fail on its bad input in this run (``make late-cases``, and CI for the
bench):

* the floorplan check with ``spare_grid_apb_middle_buf_12`` left out of the list: "FAIL spares:
  spare_grid_apb_middle_buf_12/A is not tied to its group's tie cell",
* the ECO with the APB channel as one segment: "FAIL test_mode slew over 0.675 ns: spare_grid_apb_north_buf_12_X:
  0.965 ns",
* the test-mode simulation on the kit-update netlist: chip selects at 0 and changed words,
* the GDS comparison on a cell moved by one site, a cell swapped for a renamed copy, a diode added and a truncated
  file (and it passes the start against itself and a copy with a met2 wire added),
* the equivalence check on a NAND2 made NOR2,
* the patched bench with the OR taken out of the queues' write chip select (CI).

The ECO's own check that no cell changed was seen to fail once, by hand, on a scratch copy of the script that moved
one decap by a site before routing: "FAIL cells: changed decap_0_0 ... {11040 10880} ... to ... {11500 10880}". That
copy is not kept.

Setup since 1.0
---------------

Setup at ss fell from +0.749 / +0.620 ns (run 026) to +0.493 / +0.287 ns (run 027). The three worst functional setup
paths of each run, timed again from the sign-off's DEF, SDC and SPEF with ``scripts/path_split.tcl`` (within 0.1 ps of
the sign-off's slack). Cell is the sum of the arrival steps at output pins, wire that at input pins, skew is launch
minus capture latency.

.. list-table::
   :header-rows: 1
   :widths: 12 30 32 8 9 9

   * - Run
     - Start
     - End
     - Slack
     - Cell / wire
     - Skew / CRPR
   * - 026 base
     - ``u_row1.broadcast_low_info[8]``
     - ``u_row1.g_cell[4]`` ``mask[7]``
     - +0.749
     - 10.639 / 0.010
     - 0.413 / 0.152
   * - 026 base
     - ``u_row1.broadcast_low_info[8]``
     - ``u_row1.g_cell[4]`` ``mask[0]``
     - +0.819
     - 10.566 / 0.010
     - 0.413 / 0.152
   * - 026 base
     - ``u_row1.g_cell[3]`` ``seed_time[1]``
     - ``u_row1.g_cell[3]`` ``offset_sum[13]``
     - +0.874
     - 10.666 / 0.011
     - 0.467 / 0.367
   * - 026 eco
     - ``u_row1.g_cell[3]`` ``seed_time[1]``
     - ``u_row1.g_cell[3]`` ``mask[0]``
     - +0.620
     - 11.155 / 0.008
     - 0.467 / 0.412
   * - 026 eco
     - ``u_row1.broadcast_low_info[8]``
     - ``u_row1.g_cell[4]`` ``mask[7]``
     - +0.644
     - 10.724 / 0.011
     - 0.435 / 0.155
   * - 026 eco
     - ``u_row1.broadcast_low_info[8]``
     - ``u_row1.g_cell[3]`` ``mask[4]``
     - +0.645
     - 10.706 / 0.008
     - 0.397 / 0.113
   * - 027 base
     - ``u_row1.broadcast_low_info[8]``
     - ``u_row1.g_cell[3]`` ``offset_sum[13]``
     - +0.493
     - 10.780 / 0.013
     - 0.432 / 0.065
   * - 027 base
     - ``u_regs.split_spread[2]``
     - ``u_splitter.examine[9]``
     - +0.686
     - 10.455 / 0.186
     - 0.283 / 0.151
   * - 027 base
     - ``u_regs.split_spread[2]``
     - ``u_splitter.examine[2]``
     - +0.697
     - 10.441 / 0.185
     - 0.283 / 0.151
   * - 027 eco
     - ``u_regs.split_spread[2]``
     - ``u_splitter.examine[9]``
     - +0.287
     - 10.803 / 0.202
     - 0.324 / 0.156
   * - 027 eco
     - ``u_regs.split_spread[2]``
     - ``u_splitter.examine[2]``
     - +0.300
     - 10.787 / 0.201
     - 0.324 / 0.156
   * - 027 eco
     - ``u_row1.broadcast_low_info[8]``
     - ``u_row1.g_cell[3]`` ``offset_sum[13]``
     - +0.327
     - 10.896 / 0.013
     - 0.484 / 0.067

(``g_cell[N]`` stands for ``g_cell[N].g_low.u_cell``.) The wire figure is the RC step behind each driver, so a longer
wire shows mostly as its driver's cell delay. Routed lengths were compared apart, from the DEFs.

Run 026's worst paths did not get worse. Different paths came out worst in run 027:

* ``split_spread[2]`` to ``examine[9]`` crosses the die from the APB channel to the splitter's logic in the bay's
  spill in queue column B's middle channel and back into the bay. Every synthesis cell on it sits where it sat in run
  026, and its wire is no longer (4,429 um against 4,370 um). Its data path is 1.169 ns slower. 1.050 ns of that is
  the run from the APB channel into queue column B's channel, which the repair at global route now covers with ten
  repeaters (``rebuffer17002`` to ``rebuffer17005``, ``load_slew19622``, ``load_slew19623`` among them) where run 026
  had six inverters. The launch register and two gates on the path were sized down too.
* ``broadcast_low_info[8]`` to ``offset_sum[13]`` runs through an adder of row 1, cell 3 in the bay (x 1,545 to
  1,600 um, y 438 to 669 um). Its data path is 0.329 ns slower: the repair upsized ``_32305_`` (fa_2 to fa_4, 1.506
  ns on its SUM net) and the repair at global route moved ``_32325_`` by 30 um, from (1,572.3, 481.4) to (1,544.7,
  467.8) (+0.57 ns on ``_32324_`` and +0.18 ns on ``_32325_``). The skew is 0.040 ns worse and the CRPR credit 0.046
  ns smaller.
* The ECO's worst path is the same crossing with the same cells in the same places, and the ECO adds 0.40 ns of its own
  to it (0.32 ns in run 026).

The placement change that caused the loss is the spare cells' insertion after detailed placement, but not through
where any group stands. All 42,962 logic cells are in the same places after detailed placement in both runs, and the
layouts part at the clock tree. Run again on the saved placements, the tree builder gives:

.. list-table::
   :header-rows: 1
   :widths: 46 18 20 16

   * - Placement given to the tree builder
     - Clock buffers
     - Latency (ps)
     - Skew (ps)
   * - run 026
     - 2,496
     - 3,855 to 3,979
     - 124
   * - run 027, spares as placed
     - 2,726
     - 3,527 to 3,745
     - 218
   * - run 027, spares taken out
     - 2,496
     - 3,855 to 3,979
     - 124
   * - run 027, the five bay groups taken out
     - 2,418
     - 3,917 to 4,094
     - 177
   * - run 027, every group two rows higher
     - 2,703
     - 3,824 to 3,954
     - 130

With the spares taken out the tree is release 1.0's, buffer for buffer. Any other arrangement gives yet another
tree, and the repairs after it another outcome. No group lies on a wire of the worst paths (the nearest,
``spare_grid_apb_middle``, is 3 um from the launch register of the crossing, whose Q net is 3 um long), and over the
17,688 nets whose pins stand in the same places in both runs the routed length grew by 0.16%. So the loss is not
fixed in release 1.2, which changes no placement: putting the spares in after the last repair, before the decaps,
would give the tree builder and the repairs release 1.0's placement, and is left to a later layout revision
(design review, row 62). The trials stop after the tree and were not carried through repair and routing.

Not checked or open
-------------------

* The sign-off's bench sees no chip select: the monitor that reads them is bound into the SRAM models, which the
  sign-off does not allow, so only the project's own runs carry it. A mutant that drops the OR at a read port or a
  queue's write port can therefore survive the sign-off's mutant check. The project's runs of the patched bench, in
  the four-state simulator, write the queues in test mode but read neither the queues nor the map (design review,
  row 61). The gate-level test-mode simulation reads all twelve pins.
* The gate-level test-mode simulation runs with zero delays, so it sees no glitch on a held chip select. A chip select
  can change only when ``test_mode`` does, which the integration notes allow only with both resets held.
* The setup loss since release 1.0 is traced, not fixed (section Setup since 1.0).
* The ECO's own check that no cell changed has its bad input only in the hand run above, not in ``make late-cases``,
  because planting it needs a changed copy of the ECO script. The sign-off's frozen check and the GDS comparison
  cover the same ground on every run.
* The floorplan check on the release database leaves out the chains, whose hold buffers its trace does not follow;
  the scan and test-mode simulations shift through all nine chains of the routed netlists.
* The sign-off's rtl check leaves 16 of 30,434 compare points of the metal variant (20 and 21 on the other two) in
  the averager's products to random cycles. The project's equivalence checker proves all 548 points of each final
  netlist with registers free.
* ``signoff validate`` reads one file without ``-D``, so it was run on ``signoff/lomnica_clu.toml`` (its default
  variant) and on ``signoff/metal.toml``, which is a whole configuration of its own. The eco variant's file was not
  validated alone. Both answered "The keys, types and limits are valid. No check was run."
