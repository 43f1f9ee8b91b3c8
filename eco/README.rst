Kit update ECO
==============

Lomnica-CLU is frozen at its routed database (``build/lomnica_clu/6_final.odb``), and the late kit
update is taken on that database by ``eco/eco.tcl``, without a new synthesis or placement. The frozen
design's RTL and layout scripts stay as they are, so ``make`` still rebuilds the frozen database, and the
ECO runs on top of it into ``build/lomnica_clu_eco/``.

What the update changes
-----------------------

``scripts/kit_update.py`` derives the update from the installed kit into ``build/kit_update/``:

=====================================  ============================================================
File                                   Contents
=====================================  ============================================================
``banned_cells.txt``                   the 22 banned cells: the a2111 and o2111 families, mux4 at
                                       every drive, every dlygate and dlymetal cell
``rules.openrcx.sky130A.*.rcx``        the kit's min, nom and max extraction rules with 12% more
                                       capacitance per unit length on met1 to met4
``layer_rc.tcl``                       the flow's per-layer wire estimates, scaled alike
=====================================  ============================================================

The added capacitance lands on the long buses that cross the macros, so setup on those nets gets worse.
The frozen design's hold padding is made of the banned delay cells, so it has to be rebuilt from allowed ones.

What the ECO does
-----------------

Every banned instance is replaced by allowed cells of the same function, checked against the Liberty
functions:

===========  ==========================  ===================================================
Banned       Replacement                 Note
===========  ==========================  ===================================================
dlygate4sd1  clkdlybuf4s25_1             master swapped in place (pins A and X match)
dlygate4sd2  clkdlybuf4s25_1             as above
dlygate4sd3  clkdlybuf4s50_1             301 ps for 360 ps at ff_n40C_1v95
dlymetal6s*  clkdlybuf4s25_1             as above
a2111o       a211o_1 + or2               or2 takes the inner result and D1
a2111oi      a211o_1 + nor2              as above, nor2
o2111a       o211a_1 + and2              and2 takes the inner result and D1
o2111ai      o211a_1 + nand2             as above, nand2
mux4         three mux2                  two on S0 (A0/A1 and A2/A3), the third on S1
===========  ==========================  ===================================================

The output gate of each split keeps the banned instance's name, place and orientation, and its drive
where the kit has one. It is narrower than the gate it replaces, so it stays where it is, and only the
inner gates (named ``eco_NAME_a``, ``eco_NAME_b``) are placed anew. The delay buffers are up to one site
wider than dlygate4sd1 and dlygate4sd2, so some of them move by a few sites. That is the one exception
to the frozen placement in ``signoff/eco.toml``.

The order in ``eco.tcl`` is:

1. Read the frozen database with the updated layer estimates, bar the banned cells, extract with the
   updated rules and report timing (``reports/eco_1_start.*``).
2. Remove the fill, open an incremental global route, and replace the banned instances.
3. Legalize the new and grown cells with every other cell locked, take the wires off each net whose
   pins changed or moved, and route those nets globally (``reports/eco_2_replaced.*``).
4. Repair slew and capacitance with the main flow's 20% margin, then setup on failing paths alone. Every
   frozen cell is held at its size meanwhile, so the repair buffers and never grows a frozen cell that
   would then have to move (run 021 moved one that way). Hold is then padded with clkdlybuf4s25 and
   clkdlybuf4s50 alone (every other buffer is barred for that step), with the frozen design's 0.1 ns hold
   margin.
5. Legalize and route globally again (``reports/eco_3_global_route.*``), then route in detail and check
   antennas (one round of diodes and routing if any are left).
6. Extract the routed layout at ss with the updated rules (``reports/eco_routed.electrical.rpt``), repair
   slew and capacitance once more on those parasitics with a 10% margin and the frozen cells held, and
   route the touched nets again. The global-route estimate read a 1.5 mm net under its extracted slew in
   run 023 (0.78 ns against 0.75). Then fill and connect the supplies.
7. Write ``6_final.odb``, ``.def``, ``.v`` and ``.lef``, extract ``6_final_{slow,typical,fast}.spef`` with
   the updated rules, and report timing at both corners (``reports/6_final.*``).

``reports/eco_changes.rpt`` and ``reports/eco_changes_routed.rpt`` list every cell that the ECO added,
resized or moved, before and after the repair on the routed wires. A start cell that moved and is not a
hold cell must be named under ``except`` in ``signoff/eco.toml`` with its reason, or the frozen placement
check fails on it, and a name there that matches no change fails it too.

Running it
----------

.. code-block:: sh

   make eco
   python3 scripts/count_banned.py build/lomnica_clu/6_final.def build/kit_update/banned_cells.txt

``make eco`` derives the kit update, runs the ECO, writes the GDS and ends with
``scripts/count_banned.py`` on the ECO's DEF, which exits 1 if any banned instance is left. The second
command counts the frozen design's banned instances by cell, and fails, as it must. Sign-off of
the ECO is the ``eco`` variant of ``signoff/lomnica_clu.toml``, with the same limits, its own extraction
rules, a ``[frozen]`` table against the frozen DEF and the frozen synthesis netlist as the reference for
equivalence, since the ECO changes no function.

``ROUTE_TIME_LIMIT`` (seconds) bounds each detailed route, and ``ALLOW_CONGESTION=1`` lets a trial on a
layout that is known to overflow go through, as in the main flow. The router and its versions are
described in ``tools/README.rst``.

Release 1.2: metal-only ECO on the spares
=========================================

Release 1.2 holds every SRAM chip select off while ``test_mode`` is 1. The RTL and testbench change is
``eco/test_mode.patch``, which ``make patched`` applies to a copy of ``rtl/`` and ``tb/`` in
``build/patched/``; ``eco/design_metal.json`` is the design file of that copy. In the layout the change is
``eco/metal.tcl`` on the kit-update database, which the chip integrates, with wires and vias from mcon to
met4 alone. ``eco/test_mode_spares.txt`` lists its connections, a pin and the output it joins on each
line, or ``old:MACRO/PIN`` for the net that the macro pin left.

The order in ``metal.tcl`` is:

1. Read the kit-update database with the updated layer estimates and note every cell's master, place,
   orientation and status.
2. Lift the spares' don't-touch mark, resolve each source of the list on the start database, then move each
   listed pin onto its net (new nets for the spares' outputs), and mark the spares again.
3. Take the wires off every net whose pins changed, hold the test_mode nets to met1 to met3, route them
   incrementally, and route in detail with the antenna cure on metal bridges alone.
4. Stop if any cell is added, removed or changed, and check antennas.
5. Write ``6_final.odb``, ``.def``, ``.v`` and ``.lef``, extract ``6_final_{slow,typical,fast}.spef`` with
   the updated rules and report timing (``reports/6_final.*``).
6. Report each test_mode net's length by layer and its slew at ss on the extracted wires
   (``reports/metal_test_mode.rpt``), and stop if one is over 0.675 ns.

.. code-block:: sh

   make metal                   # the ECO and its GDS, in build/lomnica_clu_metal/
   make metal-floorplan-check   # the routed database against the list of used spares
   make test-mode-sim           # gate-level test-mode simulation of its netlist
   make gds-compare             # base layers of the kit-update and release 1.2 GDS
   make equivalence-metal       # its netlist against the patched RTL, test_mode free

Each check has a bad input in ``make late-cases``: the list without one used spare, the APB channel as one
segment of 780 um, the kit-update netlist in the test-mode simulation, faulty GDS copies, and a changed gate.
The sign-off configuration is ``signoff/metal.toml`` (``lomnica_clu-metal``).
