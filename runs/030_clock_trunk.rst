Run 030: clock trunk from the floorplan
=======================================

Netlist of commit a8d02ac (35,071 cells, macro clock gates in), one placed database for both trees, with the
350 spare cells placed at detailed placement as that commit's flow places them. The stock tree is
``flow/cts.tcl`` of that commit, the trunk is the one of this run.

Cause
-----

On this placement the stock tree clusters sinks at a fixed 50 um and builds 2,452 buffers, 2,154 of them
``clkbuf_4`` leaves of about five registers each. Its worst path to a sink runs through ten buffers. The
SRAM port gates hang on the net that feeds the nearest register leaf, and where that leaf lies 100 um or more
from the macro pin the net reaches the gate's clock pin with a slow edge::

    worst slew at gates, ns           0.271  u_queue0.u_port0_gate.u_gate/CLK    (tt, global route)
    worst slew at gates, ns           0.296  u_queue0.u_port0_gate.u_gate/CLK    (tt, kit update's rules)

Fix
---

The tree is laid out from the floorplan, which the script reads from the macros' boxes and the clk pin. A
root beside the clk pin drives a hub in the middle of the bay. The hub drives three row hubs, one for the
strip above the north macros, one for the channel between the macros and one for the strip below the south
macros, and each row hub drives one ``clkbuf_16`` for each macro column and one for the bay, which carries
the clock along its row to that column's tap. The strips have taps of their own because met1 to met4 are
blocked over the macros, and a column tree rooted in the middle channel reached the strips only round the
macro, with five to seven levels for about 230 registers. Every register goes to the nearest of the twelve taps.

The 47 clock gates of the rows, banks, collector and reader are taken at ``sdlclkp_4`` and hang on a feed of
their own from the hub, through one ``clkbuf_16`` for the gates of each 100 um square. Behind ``sdlclkp_1`` the
tree builder made three to five levels for a hundred registers, and its own tree on the feed put two levels
above each gate. The builder then makes the trees below the taps and behind each gate, with
leaves sized by the clock-pin slew (an aim of 0.19 ns at ss) rather than by a span. It balances each of
those nets alone, so the branches first lay a nanosecond apart at ss. A short loop then times every branch
and puts one delay cell (``clkbuf_4``, ``clkdlybuf4s25_1`` or ``clkdlybuf4s50_1``) above each branch that ends
more than 0.2 ns ahead of the latest, until none does. Four rounds of delay cells sufficed.

Each macro gate stands beside its pin as ``sdlclkp_4``, with its clock from a ``clkbuf_8`` beside the nearest
register leaf. The ``clkbuf_8`` takes the net one level above the leaf's own, so that buffer and gate stand in
for that level and the leaf, and the macro pin comes at most about 0.4 ns after its capture registers at ss.
The gate's output wire is a few microns, against the 20 fF or so that ``sdlclkp_2`` had left for wire after
the 6.9 fF pin.

Result
------

Figures come from ``make clock-tree`` and ``make clock-skew`` at the tree (4_cts) and at global route (5_1), and
from the stage reports. Power is the timer's clock group at ss with its default activity, gated nets counted
as always enabled, which serves for comparing the two trees and is not the sign-off's figure.

::

    balance round 1: latest branch 3.890 ns, 54 branches delayed
    balance round 2: latest branch 3.959 ns, 32 branches delayed
    balance round 3: latest branch 3.974 ns, 8 branches delayed
    balance round 4: latest branch 3.984 ns, 1 branches delayed
    balance round 5: latest branch 3.984 ns, 0 branches delayed

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Trunk
   * - Clock buffers
     - 2,452 (2,154 clkbuf_4, 161 clkbuf_8, 137 clkbuf_16)
     - 847 (673 clkbuf_16, 68 clkbuf_8, 68 clkbuf_4, 27 clkdlybuf4s25_1, 11 clkdlybuf4s50_1)
   * - Clock gates
     - 59 (20 sdlclkp_1, 23 sdlclkp_2, 16 sdlclkp_4 after repair)
     - 59 sdlclkp_4
   * - Levels, longest buffer chain
     - 10
     - 9
   * - Insertion at ss, min, mean, max (ns), 4_cts
     - 3.433, 3.533, 3.753
     - 3.790, 3.902, 4.295
   * - Insertion at ss, min, mean, max (ns), 5_1
     - 3.704, 3.882, 4.131
     - 4.097, 4.267, 4.722
   * - Skew at ss, tt, ff (ns), 4_cts
     - 0.320, 0.196, 0.148
     - 0.505, 0.332, 0.229
   * - Skew at ss, tt, ff (ns), 5_1
     - 0.427, 0.258, 0.189
     - 0.625, 0.364, 0.258
   * - Worst slew at tt, registers, macro pins, gate clock pins (ns), 5_1, kit rules
     - 0.124, 0.139, 0.271
     - 0.139, 0.098, 0.111
   * - The same on the kit update's rules
     - 0.130, 0.147, 0.296
     - 0.146, 0.103, 0.121
   * - Clock power at ss (mW), 4_cts and 5_1
     - 11.10 and 12.30
     - 10.70 and 11.60
   * - Setup at ss, hold at ff (ns), 4_cts
     - +1.146, +0.100
     - +0.752, +0.100
   * - Setup at ss, hold at ff (ns), 5_1
     - +0.778, +0.100
     - +0.181, +0.102
   * - Setup at ss between registers (ns), 5_1
     - +1.093
     - +0.857
   * - Hold buffers at 4_cts and 5_1
     - 361 and 1,131
     - 560 and 855
   * - Global route, edges over the adjusted capacity (tracks)
     - 1,596 (2,372)
     - 2,602 (3,131)
   * - Routed
     - stopped at antenna repair
     - 0 DRC, sign-off clocks, slack and electrical pass

The routed trunk layout passes the sign-off's clocks, slack and electrical checks::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=12.5 setup_slack_ns=0.94269 hold_slack_ns=0.099535
    slew/func/tt_025C_1v80  136.73 ps (at most 150), u_distributor.following_index[2]$_DFFE_PP0P_/CLK
    clock_skew_ns 0.511

Extracted with the kit's nominal rules and with the kit update's, the routed layout gives 138 and 145 ps as
the worst clock-pin slew at tt, with no pin over 150 ps on either. The eco variant, which resizes no clock
cell, should therefore hold 150 ps at tt on the update's rules.

The SRAM ports keep their margins at global route. Over the twelve ports the worst read setup at ss is +2.492 ns
(stock +2.315), input setup at ss +2.142 ns (stock +1.988), read hold at ff +0.102 ns (stock +0.100) and input
hold at ff +0.106 ns (stock +0.101). The macro pins are the latest sinks, up to 0.38 ns after the earliest of
their capture registers at ss, and only ``u_map_hi`` has registers later than its macro (0.17 ns at port 0).

``030_clock_trunk.png`` shows the trunk's routed wires alone (``scripts/layout_picture.tcl`` on the detailed
route's DEF, with ``KEEP_NETS="clk clk_trunk_* clk_tap_*"`` and a width of 1,600 pixels). The spine runs down
the bay's centre from the clk pin, and the three rows run out along the strips and the middle channel.

What it costs
-------------

The trunk uses a third of the buffers, takes a level off the longest chain, draws about 4 to 6% less clock
power at ss and cures the slow edges at the macro gates, but skew and insertion both rise. Skew at ss stays
within the 0.7 ns at global route with 0.075 ns to spare, and the latest sinks are the macro pins of the far
ports, whose gates take their clock through a ``clkbuf_8``. Paths between a tap's registers and a gated branch
share only the root and the hub, so the 5% derates reach 2.5 to 3 ns of clock path on each side, and the
delay cells that balance the branches add to it. Setup between registers at ss loses about 0.4 ns at the tree
and 0.24 ns at global route against the stock tree, and the routed layout still has +0.943 ns at ss at
sign-off, above the +0.285 ns of release 1.2. The flow's worst setup at global route, +0.181 ns, is a
path from ``scan_en`` into the APB bridge, which counts from the mean clk arrival and so pays the later
insertion in full. The sign-off holds ``scan_en`` in both modes and does not time that path.

A first version of the trunk, whose gate feed was a tree of the builder's, reached ten levels and +0.664 ns
between registers at global route, and +0.735 ns of setup at ss at sign-off once routed.

Not checked
-----------

* The stock tree's layout stopped at antenna repair (DPL-0033, a padding fault beside the diode ``ANTENNA_3``),
  so there is no routed stock figure to set beside the trunk's. The fault is in the placement of a diode by
  the antenna repair, and we did not look further.
* The kit-update ECO and the eco variant's sign-off were not run. The slew on the update's rules is from our
  own extraction of the base layout.
* Only the clocks, slack and electrical checks of the sign-off were run.
* Global route ends with more edges over the adjusted capacity, all with free tracks, and detailed route
  ended with no DRC fault.
* The SRAM slack report was run at global route only, and it does not yet give the macro gates' enable setup
  port by port.

Not released
------------

The trunk went into the first release run of 1.3, whose DRC failed on ct.1_b at two set flops: the router's via on
``SET_B`` lay 0.13 um beside a cut that the cells' GDS has and the kit's LEF leaves out (design review, row 71).
Release 1.3 keeps the builder's tree (run 032).
