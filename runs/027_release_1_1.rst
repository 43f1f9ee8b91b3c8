Run 027: release 1.1
====================

Layout revision 1.1 adds decap cells and spare cells to release 1.0 and redoes the kit-update ECO on it. The RTL, the
outline, the pins and the macro placement are unchanged. The release run rebuilt the block from a fresh clone of
commit 726e0b8 with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` and then ``signoff run
--release`` on both variants. The clone sat beside the specification's locked limits, so the lock check compared them.
Synthesis and the final DEFs of the frozen design and the ECO came out byte for byte equal to the working layout that
was built and checked first.

Verdicts
--------

::

    make signoff SIGNOFF_FLAGS=--record
    SIGNOFF PASS lomnica_clu-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lomnica_clu-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    make exit 0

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

The record check of the release runs compared each figure with those that ``make signoff`` had just recorded from the
same build. The two release runs ran side by side, to fit the session.

What changed and why
--------------------

**Spares.** 25 groups of a tie cell and 13 combinational cells go in after detailed placement, with every other cell
locked, and are fixed. The first placement put a grid group in the middle of queue column B's middle channel, among
the bay's spill, and a group at each queue's port-1 face grew towards the channel's mouth. The worst setup slack
before repair at global route fell from -0.204 ns (run 026) to -1.383 ns, on adder nets of ``u_row0`` that the route
sent round the mouth, and the repaired route still missed by 1.31 ns. With the queue columns' grid points moved 60 um
in from their outer ends and the face groups growing towards the macro's middle, the figure came back to -0.545 ns
before repair and -0.012 ns after, against run 026's -0.204 and +0.016, with 5,351 tracks of overflow against 5,477.
The bay ends at 74.9% after placement (74.8% in run 026), under the check's 75%.

**Decaps.** The kit's decaps fill every free site at the end of global routing, and plain fill what is left after
routing. The router's own antenna repair then found fewer free sites for diodes: 16 diodes and 560 jumpers, against
54 and 487 in run 026, and no violation left. The open checker marked no pin after routing, so the antenna stage took
out no decap.

**ECO.** The first ECO on the new layout took out the decaps in a window around each cell to be placed, and the
legalizer still moved 109 cells up to 894 um, since a window among logic cells often held no decap wide enough. With
the nearest wide-enough decap taken out instead, the ECO still missed setup by 1.85 ns, and then by up to 9 ns on a
scan path: placed among the decaps, the repair found no room near a new buffer and put it where a site was free, up
to 400 um away, and the nets followed it (188 slew violations after routing, against 2 in run 026). A trial with the
decaps taken out for the whole ECO closed at +0.168 ns. The ECO now takes every decap out with the fill before each
round of repair and puts back, in its own place, each one whose sites are still free before detailed routing: 464 of
39,382 stay out, none for diodes. A check after each detailed route finds nets of up to eight pins whose wire is over
twice their bounding box and 100 um more, and routes them again as if capacity had no limit. In a trial it found one
(2,344 um for a 296 um box). In the release ECO it found none.

**Routed repair.** The first sign-off of the revision (on commit a4564ae) failed the electrical check on the frozen
design, with one pin at 0.772 ns of slew against 0.75 at ss: ``net10523``, six pins, had 2,203 um of wire for a 565 um
box. The finish stage now routes such nets again, extracts at ss and repairs what is still over a limit, in rounds
until one finds nothing. It rerouted ``net10523`` and found nothing left. The ECO's own repairs then left two pins
over the limit after its last route, and one more round four others, so it runs the same rounds after its last route
(2 and 4 violations repaired, then none). The frozen-layout exceptions lost ``input*``, which matched no change this
time, and ``decap_*``: the check does not compare decaps, as it does not compare fill, and refused the entry as
matching no change, so the decap count stands in the exception's reason.

**Equivalence.** On release 1.0 the sign-off's rtl check noted "not a full proof: 18 of 30434 compare points rest on
20000 random cycles" on the frozen design and 20 on the ECO, all in the averager's products: 15 ``partial`` and 3
``seed_product`` bits, and 16 and 4. In this run it leaves 20 and 21 (16 ``partial`` and 4 or 5 ``seed_product``
bits). Synthesis builds each product as a Booth-recoded full-adder tree, which shares almost no inner
points with the RTL's plain product, and the check's solver stops at its conflict limit on the middle columns. No
register was merged or retimed, and the 80 product cones are the same in both variants while the open bits differ,
so the open set follows the solver's budget, not the netlist. ``make equivalence-final`` proves both final netlists
against the RTL with the project's equivalence checker::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
    (not paired one to one), assuming inputs held at constants: scan_en=0 ...
    compare points 548: 548 proved, 0 undecided, 0 different (103 outputs, 304 macro pins, 141 sequential inputs)
    equivalence of the base final netlist: exit 0, 19 s
    compare points 548: 548 proved, 0 undecided, 0 different (103 outputs, 304 macro pins, 141 sequential inputs)
    equivalence of the eco final netlist: exit 0, 17 s
    changed gate in the base final netlist: exit 1 (NOT-EQUIVALENT at u_map_lo.u_sram.addr0[0])

The claim holds ``scan_en`` at 0 and leaves the registers free, so it covers every output, macro pin and sequential
input but gives no verdict register by register. Its bad input, a NAND2 turned into a NOR2 on a path to a map
address, was reported not equivalent on both variants.

**scan_en.** The hand-off gains Liberty views with ``scan_en`` free, ``test_mode`` and the resets held at 1 and the
functional clock periods. At ss and the smallest slews of the tables, ``scan_en`` has setup 2.16 ns and hold 2.40 ns
to ``clk``, and setup 1.99 ns and hold -1.26 ns to ``pclk``. The sign-off has no mode for them, so they are timed by
the view scripts only.

Figures
-------

Figures of the sign-off (``make signoff``, recorded) and the project's reports. Each cell gives the frozen design,
then the ECO after a slash.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 026 (release 1.0)
     - Run 027 (release 1.1)
   * - Cells at synthesis (sign-off count)
     - 35,176 (35,170)
     - 35,176 (35,170)
   * - Cells placed, without fill, decap and tap (sign-off)
     - 49,720 / 50,034
     - 49,528 / 49,779, 350 spares among them
   * - Spare cells
     - none
     - 25 groups, 350 cells, 2,189 um2
   * - Decaps (count, area, share of free sites)
     - none
     - 39,382, 413,952 um2, 93.7% / 38,918, 408,763 um2, 93.0%
   * - Decap capacitance (estimate)
     - none
     - 1.43 nF / 1.41 nF
   * - Decaps taken out by the antenna stage, by the ECO
     - -
     - 0, 464 (none for diodes)
   * - Diodes and jumpers of the router's antenna repair (frozen)
     - 54, 487
     - 16, 560
   * - Bay density after placement
     - 74.8%
     - 74.9%
   * - Setup slack, func, ss (ns)
     - +0.749 / +0.620
     - +0.493 / +0.287
   * - Setup slack, shift, ss (ns)
     - +1.531 / +1.171
     - +1.763 / +1.386
   * - Hold slack, func and shift, ff (ns)
     - +0.100 / +0.101
     - +0.100 / +0.102
   * - SRAM read setup at ss, worst port (ns)
     - +1.875 / +2.224
     - +1.832 / +2.212
   * - SRAM read hold at ff, worst port (ns)
     - +0.108 / +0.114
     - +0.113 / +0.120
   * - SRAM input setup at ss, input hold at ff (ns)
     - +2.177, +0.101 / +1.837, +0.102
     - +2.315, +0.101 / +1.961, +0.103
   * - clk skew, sign-off (ns); project's script at ss
     - 0.40 / 0.44; 0.441
     - 0.45 / 0.47; 0.557
   * - IR drop at ss (mV)
     - 11.4 / 11.5
     - 11.4 / 11.5
   * - Power at ss (mW, macros 61.8)
     - 95.0 / 96.0
     - 94.9 / 95.8
   * - DRC markers, router violations, LVS
     - 0, 0, match
     - 0, 0, match
   * - Banned instances in the frozen layout, left after the ECO
     - 482, 0
     - 476, 0
   * - Sign-off rtl check, points left to random cycles
     - 18 / 20
     - 20 / 21 (16 ``partial`` and 4 or 5 ``seed_product`` bits)
   * - Final netlists proved by the equivalence checker
     - not run
     - 548 of 548 / 548 of 548

Setup at ss fell by about 0.26 ns on the frozen design and 0.33 ns on the ECO. On the frozen design the worst path
is now the adder of ``u_row1``'s cell 3 (``broadcast_low_info[8]`` to ``offset_sum[13]``), a row-cell path as before,
and on the ECO a path from the register file's ``split_spread`` setting to the splitter's ``examine`` register, which
crosses the bay. The spares' sites and the clock tree built around them changed the placement that these paths start
from; the figures were not traced further. The project's skew script reads 0.557 ns at ss over 9,948
sinks (0.7 allowed). Hold, the SRAM ports and the drop are as before.

SRAM port slack
---------------

The project's SRAM slack report (``make sram-slack``) gives, on the frozen design and the ECO, read setup at ss of
at least +1.832 ns (``u_queue2`` port 1) and +2.212 ns (``u_queue3`` port 1), read hold at ff of at least +0.113 ns
(``u_queue1`` port 1) and +0.120 ns (``u_map_lo`` port 1), input setup at ss of +2.315 ns and +1.961 ns
(``u_map_lo`` port 0), and input hold at ff of +0.101 ns and +0.103 ns (``u_queue3`` port 0). The skew report puts
each port's last capture register at most 0.180 ns after its macro at ss, as information.

Own checks and CI
-----------------

The project's own checks in ``make signoff`` all passed: the skew report, the SRAM slack report on both variants,
the scan shift through all nine chains on the final netlist, the four-state run, the floorplan check, the SDC
read-back's bad case, the final equivalence check and its bad input on both variants, and the decap reports::

    SCAN PASS 9 chains, 1308 shift cycles
    pass utilization: bay density 74.9%
    pass spares: 25 groups, 350 cells, 0.81% of the 42956 other cells less taps
    check_floorplan: all passed
    handoff-sdc-fault: FAIL sdc: [WARNING STA-0366] port 'hit4_valid' not found.
    compare points 548: 0 proved, 547 undecided, 1 different (103 outputs, 304 macro pins, 141 sequential inputs)
      differs at u_map_lo.u_sram.addr0[0], in a run of 15 cycles
    decaps: 39382 cells, 413952 um2, 93.7% of the free sites
    capacitance (estimate): 1.43 nF between VPWR and VGND, from the gate area at 8.32 fF/um2 (toxe 4.148 nm)

The floorplan check's two new bad inputs fail as they should, in CI and in ``make check-cases``::

    floorplan_spare_missing: FAIL spares: group spare_queue2_p1 is missing
    floorplan_spare_untied: FAIL spares: spare_grid_bay_middle_nand2_2/B is not tied to its group's tie cell

``bash .ci/run`` in a fresh clone of commit 726e0b8 outside the project's folder, with an empty ``HOME``, passed in 20
minutes while the two release runs ran beside it (11.5 minutes on commit a4564ae with one sign-off beside it). The
lock check had nothing to compare there (N/A)::

    floorplan_spare_missing: FAIL spares: group spare_queue2_p1 is missing
    floorplan_spare_untied: FAIL spares: spare_grid_bay_middle_nand2_2/B is not tied to its group's tie cell
    count-banned-fault: caught
    compare-lef-fault: caught
    ci: every step passed

Open
----

Nothing is pending in ``signoff/pending``. What the sign-off does not judge, and stays open or limited:

* ``frozen.except`` was to name the decap prefix with its count. The sign-off's frozen check does not compare decaps
  and refuses an entry that matches no change, so ``decap_*`` stands only in the reason, with the 464.
* The sign-off's rtl check still leaves 20 and 21 register points of the averager's products to random cycles. The
  equivalence checker's proof covers every output, macro pin and sequential input, with registers free, not each
  register.
* Dynamic drop is not analysed, and the decap capacitance is an estimate.
* The router's own antenna repair has fewer free sites for diodes and uses more jumpers (16 diodes and 560 jumpers
  against 54 and 487).
* The scan enable views are not a sign-off mode, so their arcs rest on the view scripts alone.
* Setup slack fell to +0.493 ns (frozen) and +0.287 ns (ECO) from +0.749 and +0.620.
* Two mutants in control logic survive (98 and 106), the SRAM figures rest on the model's allowance over a typical
  view, and ``test_mode`` has no arc in the hand-off views, as in release 1.0.
