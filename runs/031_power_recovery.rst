Run 031: power recovery on layout revision 1.3
==============================================

The first layouts of revision 1.3, built to see what each change of the revision saves against the breakdown of
run 029 (lines B, U and R there) before the release run. All use the RTL of commit a8d02ac onwards, with the
chip-select hold and the SRAM port clock gates, and a placement without spares, which go in at global route.
Layout A keeps the stock clock tree (flow of commit ebdfab0), layout B has the clock trunk of run 030 (merge
709b7a2), and layout C is layout A with a power recovery step at global route. Power is the sign-off's
``--only power`` run on the workload, and the breakdown is ``scripts/power_breakdown.py`` on its report.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Figure (mW, ss_100C_1v60)
     - release 1.2, run 029
     - A, base
     - A, eco
     - B, base
     - B, eco
   * - ``power_mw``
     - 95.851
     - 76.835
     - 77.737
     - 76.351
     - 77.245
   * - clock
     - 10.694
     - 9.381
     -
     - 9.003
     - 9.352
   * - sequential
     - 15.283
     - 15.249
     -
     - 15.231
     - 15.272
   * - combinational
     - 8.067
     - 7.367
     -
     - 7.271
     - 7.773
   * - macro (38.0 of it the allowance)
     - 61.807
     - 44.837
     -
     - 44.845
     - 44.849
   * - leakage
     - 0.440
     - 0.428
     -
     - 0.423
     - 0.423

The eco run of layout A kept only its total. Its report was overwritten by a second run started on the same folder.

What each change saved
----------------------

1. Macro clock gates (line B19 of run 029, 23.807 mW of Liberty energy in the macros, 23.684 mW of it clock-pin
   energy on twelve pins that toggled every cycle). The macros' Liberty part falls to 6.837 mW in layout A, a
   saving of 16.97 mW. The toggle rate that the breakdown gives at the macros' clock pins falls from 160 M/s to
   about 37 M/s on the queues and 134 M/s on the maps, whose port 1 serves the reader in most cycles. The saving
   rests on a Liberty view that charges a deselected edge like a selected one, so it is an estimate: a real macro
   spends less on a deselected edge, and the real saving is smaller.
2. Spares out of the tree builder's view (line B2, 8.939 mW in the tree of ``clk``). With the placement of
   release 1.0 the builder makes 2,452 buffers in place of 2,726, the tree of ``clk`` draws 7.823 mW in layout A,
   and the hold cells fall from 2,920 to 824 (line B14, 0.263 to 0.118 mW). Setup at ss rises from +0.493 ns to
   +1.130 ns on the base variant.
3. The clock trunk (line B2 again). Layout B's tree of ``clk`` draws 7.463 mW and the whole clock group 9.003 mW,
   0.38 mW under layout A, with 849 clock buffers for 2,452 and nine levels for ten. It costs setup between
   registers and some skew (run 030, design review row 71).
4. Sizing down on paths with slack (lines B11 and B13, 8.066 mW, 4.473 mW of it repair buffers). Layout C added
   ``repair_timing -recover_power 100 -setup_margin 0.5`` after the repairs at global route. It resized 279 cells
   and gave 76.828 mW against layout A's 76.835 mW, so the step was left out. The repair buffers sit on long
   nets, where a smaller cell fails the slew limit before it saves power.

Register groups that load in few cycles and have no clock gate are the next candidates (lines R3, R7 and R9 to
R12 of run 029): the splitter's 407 registers with a load enable draw 1.14 mW with the enable high 3.3% of the
time, the register file's 97 draw 0.27 mW at 0.6%, and the four link inputs' 492 draw 1.55 mW at about 15%. A
gate on each could save some 2 mW. Their enables are many (the splitter's registers load under six different
conditions), so each needs its registers regrouped in the RTL, and with the goal met by 8.8 mW on the eco variant
they are left for a later revision.

Sign-off of the layouts
-----------------------

A whole sign-off of layout A's base variant passed every check but the record, whose recorded figures were still
release 1.2's (power 94.855 mW recorded, setup +0.493 ns, wire length 2,659 mm)::

    SIGNOFF FAIL lomnica_clu-base (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

On layout B the sign-off's slack, clocks and electrical checks passed on both variants, and its frozen check
passed on the eco variant once the exception named the four hit-input port buffers that move (signoff/eco.toml)::

    base  figures: period_ns=12.5 setup_slack_ns=1.0969 hold_slack_ns=0.099997   clock_skew_ns 0.491
    eco   figures: period_ns=12.5 setup_slack_ns=0.9695 hold_slack_ns=0.10418
    eco   PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 90 changes

The sign-off's clock slew check reads register clock pins (126 ps at tt on the base variant). The macro clock
pins were read with a short timing script on the eco variant's own extraction at tt on the update's rules: the
worst is 0.124 ns at ``u_queue1.u_sram/clk0``, against the 150 ps. The tree report's global-route estimate gives
0.153 ns on that pin, so it overstates a gate's short wire.

Layout A's eco run first stopped in the ECO's placement check on tie-cell padding, twice: two grown hold cells
beside a locked tie cell, then a load cell that the router's antenna repair had put beside a spare group's tie
cell at ``u_map_lo``'s ``web0`` (design review rows 68 and 69). Both were fixed in the flow before layout B.

The SRAM slack report now gives each port's gate enable. On layout B's eco variant at ss the worst enable setup
is +2.121 ns (``u_map_hi`` port 0) beside its chip select's +2.399 ns, and on the release 1.2 layout, which has
no gates, the report fails on all twelve ports, as it must::

    sram slack at slow: 12 ports without timed inputs or a timed clock gate

Not done here: the whole sign-off of layout B, the own checks on it, and the SRAM slack at ff with the final
routes, which the release run covers.
