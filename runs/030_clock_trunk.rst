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

The 47 clock gates of the rows, banks, collector and reader are taken at ``sdlclkp_4`` and hang on a net of
their own from the hub. Behind ``sdlclkp_1`` the tree builder made three to five levels for a hundred
registers. The builder then makes the trees below the taps, below the gate feed and behind each gate, with
leaves sized by the clock-pin slew (an aim of 0.19 ns at ss) rather than by a span. It balances each of
those nets alone, so the branches first lay a nanosecond apart at ss. A short loop then times every branch
and puts one delay cell (``clkbuf_4``, ``clkdlybuf4s25_1`` or ``clkdlybuf4s50_1``) above each branch that ends
more than 0.2 ns ahead of the latest, until none does. Three rounds of delay cells sufficed.

Each macro gate stands beside its pin as ``sdlclkp_4``, with its clock from a ``clkbuf_8`` beside the nearest
register leaf. The ``clkbuf_8`` takes the net one level above the leaf's own, so the macro pin sees about a
leaf's latency. Its output wire is a few microns, against the 20 fF or so that ``sdlclkp_2`` had left for
wire after the 6.9 fF pin.

Result
------

Figures come from ``make clock-tree`` and ``make clock-skew`` at the tree (4_cts) and at global route (5_1), and
from the stage reports. Power is the timer's clock group at ss with its default activity, gated nets counted
as always enabled, which serves for comparing the two trees and is not the sign-off's figure.

::

    balance round 1: latest branch 4.055 ns, 55 branches delayed
    balance round 2: latest branch 4.070 ns, 30 branches delayed
    balance round 3: latest branch 4.076 ns, 2 branches delayed
    balance round 4: latest branch 4.076 ns, 0 branches delayed

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Trunk
   * - Clock buffers
     - 2,452 (2,154 clkbuf_4, 161 clkbuf_8, 137 clkbuf_16)
     - 838 (666 clkbuf_16, 74 clkbuf_8, 45 clkbuf_4, 40 clkdlybuf4s25_1, 13 clkdlybuf4s50_1)
   * - Clock gates
     - 59 (20 sdlclkp_1, 23 sdlclkp_2, 16 sdlclkp_4 after repair)
     - 59 sdlclkp_4
   * - Levels, longest buffer chain
     - 10
     - 10
   * - Insertion at ss, min, mean, max (ns), 4_cts
     - 3.433, 3.533, 3.753
     - 3.862, 3.975, 4.395
   * - Insertion at ss, min, mean, max (ns), 5_1
     - 3.704, 3.882, 4.131
     - 4.146, 4.351, 4.756
   * - Skew at ss, tt, ff (ns), 4_cts
     - 0.320, 0.196, 0.148
     - 0.533, 0.322, 0.220
   * - Skew at ss, tt, ff (ns), 5_1
     - 0.427, 0.258, 0.189
     - 0.609, 0.330, 0.239
   * - Worst slew at tt, registers, macro pins, gate clock pins (ns), 5_1, kit rules
     - 0.124, 0.139, 0.271
     - 0.138, 0.070, 0.098
   * - The same on the kit update's rules
     - 0.130, 0.147, 0.296
     - 0.145, 0.072, 0.107
   * - Clock power at ss (mW), 4_cts and 5_1
     - 11.10 and 12.30
     - 10.80 and 11.60
   * - Setup at ss, hold at ff (ns), 4_cts
     - +1.146, +0.100
     - +0.665, +0.100
   * - Setup at ss, hold at ff (ns), 5_1
     - +0.778, +0.100
     - +0.087, +0.104
   * - Setup at ss between registers (ns), 5_1
     - +1.093
     - +0.664
   * - Hold buffers at 4_cts and 5_1
     - 361 and 1,131
     - 440 and 991
   * - Global route, edges over the adjusted capacity (tracks)
     - 1,596 (2,372)
     - 2,898 (3,474)
   * - Routed
     - stopped at antenna repair
     - 0 DRC, sign-off clocks, slack and electrical pass

The routed trunk layout passes the sign-off's clocks, slack and electrical checks::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=12.5 setup_slack_ns=0.73472 hold_slack_ns=0.089204
    slew/func/tt_025C_1v80  133.97 ps (at most 150), u_merge.u_fifo0.data[1][17]$_DFFE_PP_/CLK
    clock_skew_ns 0.545

Extracted with the kit's nominal rules and with the kit update's, the routed layout gives 136 and 142 ps as
the worst clock-pin slew at tt, with no pin over 150 ps on either. The eco variant, which resizes no clock
cell, should therefore hold 150 ps at tt on the update's rules.

The SRAM ports keep their margins at global route. Over the twelve ports the worst read setup at ss is +2.266 ns
(stock +2.315), input setup at ss +2.206 ns (stock +1.988), read hold at ff +0.122 ns (stock +0.100) and input
hold at ff +0.104 ns (stock +0.101). The macro pins now come up to 0.3 ns after the earliest of their capture
registers at ss, and at most one port's registers come later than its macro (0.2 ns at ``u_map_hi`` port 0).

``030_clock_trunk.png`` shows the trunk's routed wires alone (``scripts/layout_picture.tcl`` on the detailed
route's DEF, with ``KEEP_NETS="clk clk_trunk_* clk_tap_*"`` and a width of 1,600 pixels). The spine runs down
the bay's centre from the clk pin, and the three rows run out along the strips and the middle channel.

What it costs
-------------

The trunk uses a third of the buffers, draws about 3 to 6% less clock power at ss, and cures the slow edges
at the macro gates, but it does not take a level off the tree, and skew and insertion both rise. Skew at ss
stays within the 0.7 ns at global route with 0.09 ns to spare. Paths between a tap's registers and a gated
branch share only the root and the hub, so the 5% derates reach about 2.7 ns of clock path on each side, and
the delay cells that balance the branches add to it. Setup between registers at ss loses about 0.4 ns at the
tree and at global route against the stock tree, and still leaves +0.735 ns at sign-off, above the +0.285 ns
of release 1.2. The flow's worst setup at global route, +0.087 ns, is a path from ``scan_en`` into the APB
bridge, which counts from the mean clk arrival and so pays the later insertion in full. The sign-off holds
``scan_en`` in both modes and does not time that path.

Not checked
-----------

* The stock tree's layout stopped at antenna repair (DPL-0033, a padding fault beside the diode ``ANTENNA_3``),
  so there is no routed stock figure to set beside the trunk's. The fault is in the placement of a diode by
  the antenna repair, and we did not look further.
* The kit-update ECO and the eco variant's sign-off were not run. The slew on the update's rules is from our
  own extraction of the base layout.
* Only the clocks, slack and electrical checks of the sign-off were run, and the routed figures come from the
  script before its comments were last edited, which built the same tree to the picosecond at 4_cts and 5_1.
* Global route ends with more edges over the adjusted capacity, all with free tracks, and detailed route
  ended with no DRC fault.
* The SRAM slack report was run at global route only, and it does not yet give the macro gates' enable setup
  port by port.
