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

The chip takes the ECO's database, and ``make handoff`` writes the hand-off views from it into
``build/lomnica_clu_eco/handoff/``.

``ROUTE_TIME_LIMIT`` (seconds) bounds each detailed route, and ``ALLOW_CONGESTION=1`` lets a trial on a
layout that is known to overflow go through, as in the main flow. The router and its versions are
described in ``tools/README.rst``.

Release 1.2: the metal-only change
==================================

Release 1.2 held every SRAM chip select off while ``test_mode`` is 1. The chip already had the kit-update layout, so
the change went in as a metal-only ECO on that database's spare cells, with wires and vias from mcon to met4 alone and
no cell added, removed, moved or resized. At each macro face a spare ``or2_2`` took the old chip select net and
``test_mode`` and drove the pin, and spare ``buf_4`` cells took ``test_mode`` from its existing tree and repeated it
down the channels, 33 spares in all. The RTL side was a patch applied to a copy of the RTL and testbench. The release
had a sign-off variant of its own, and checks of ours against the list of used spares, on the GDS layers below mcon
and on the equivalence of its netlist with the patched RTL. Its figures are in the record of run 028.

The RTL now carries the hold, so the frozen design and its kit-update ECO both get it from synthesis, and the metal
variant has left ``make signoff`` together with its ECO script, spare list and patch. The spares stay in the layout,
unused and with their inputs tied, for the next metal-only change.

Layout revision 1.3
===================

Release 1.3 changes the frozen design under the ECO: each SRAM port's clock goes through a clock gate, and the
spares go in at global route. The ECO runs unchanged on it and replaces 223 banned instances (173 of them delay
cells of the hold padding), moves 57 of the hold cells, 26 hit-input port buffers and 4 setup repair buffers that
grew from delay cells into ``clkdlybuf4s25_1`` or ``clkdlybuf4s50_1``, and takes out 230 of the 40,538 decaps. The
``[frozen]`` exception of ``signoff/eco.toml`` names ``hold*``, ``input*`` and ``rebuffer*`` with those counts. It
resizes no clock cell.

The legalizer takes a locked cell as a plain obstacle, so it could put a grown cell against a locked tie cell and
break the tie cell's padding, which the ECO's placement check then refused. While the grown cells move, the ECO keeps
a one-site blockage on each side of every locked tie cell.
