Run 019: a clock leaf for each SRAM read port
=============================================

Same netlist as run 018's second layout (34,294 cells), taken from placement through the clock tree, routing and finish.

Cause
-----

Each SRAM drives its read data after the falling edge, and the capture registers take it on the next rising edge,
so the read has half a cycle and the skew between the port's clock pin and its capture registers must stay within
0.1 ns. The tree builder balanced the capture registers with the other 9,700 sinks and spread them over several
leaves of the strip beside the macro, and the macro clock pins were hung on whichever leaf lay nearest. At ss the
read ports then missed the 0.1 ns by up to 0.2 ns.

The skew script measured the wrong groups as well. It took every flop of the wrapper, the write registers into
port 0 included, together with both clock pins of the macro. Those write registers are ordinary full-cycle paths
into the macro. The script now finds the groups from the netlist. The capture registers of a port are the flops
that its dout pins reach, and walking back from their data and enable pins (the scan pins aside) gives the port's
clock pin and the flop that enables the capture. A queue has one group (clk1, 27 data flops and read_pending,
since synthesis removed read_data[4:0], which nothing reads), and a map has two (clk0 and clk1, each with 8 data
flops and its pending flop). A macro or port with no group on clk fails the check.

Fix
---

The tree is built as before, with the macro clock pins off clk and the capture registers still in it, because
the tree came out 0.4 ns deeper when they were left out. Afterwards the clock pins of each group are taken off
their leaves and put on a net of their own, driven by one clock buffer at the mean position of the group's pins
(moved out of the macro where that falls inside it). The buffer is hung on a net that feeds one of the six
nearest leaf buffers, or on one of the four nets above each. Every such net was tried with clkbuf_8 and clkbuf_16,
and the one that brought the group's latency closest to the median register latency was kept. Eleven leaf
buffers lost all their loads this way. They stay in place as dummy loads, because deleting one of them made
its two siblings 0.3 ns early and put clk at 0.754 ns of skew. The write ports' clock pins join the nearest leaf
as before.

::

    median clk latency 4.050 ns over 9740 registers
    u_map_lo_clk0: clkbuf_16 at (283.4, 34.5) on clknet_7_2__f_clk, 10 pins, latency 4.195 ns
    u_queue0_clk1: clkbuf_16 at (1036.1, 471.9) on clknet_8_4__f_clk, 29 pins, latency 4.104 ns
    [INFO DRT-0199]   Number of violations = 0.

Result
------

Skew from ``make clock-skew SKEW_STAGE=6_final`` on the extracted parasitics of each corner. In both columns the
groups are the new ones, and the before figures are run 018's second routed layout. The old script gave 0.139 to 0.356 ns
at ss for its wrapper groups there.

.. list-table::
   :header-rows: 1

   * - Group
     - ss before
     - ss after
     - tt before
     - tt after
     - ff before
     - ff after
   * - clk, 9,896 sinks (limit 0.7)
     - 0.479
     - 0.522
     - 0.234
     - 0.272
     - 0.148
     - 0.185
   * - u_map_hi clk0
     - 0.058
     - 0.008
     - 0.042
     - 0.006
     - 0.032
     - 0.004
   * - u_map_hi clk1
     - 0.139
     - 0.005
     - 0.076
     - 0.003
     - 0.058
     - 0.003
   * - u_map_lo clk0
     - 0.205
     - 0.031
     - 0.119
     - 0.022
     - 0.080
     - 0.016
   * - u_map_lo clk1
     - 0.020
     - 0.004
     - 0.014
     - 0.003
     - 0.008
     - 0.002
   * - u_queue0 clk1
     - 0.129
     - 0.018
     - 0.074
     - 0.013
     - 0.049
     - 0.010
   * - u_queue1 clk1
     - 0.203
     - 0.016
     - 0.101
     - 0.012
     - 0.066
     - 0.010
   * - u_queue2 clk1
     - 0.194
     - 0.012
     - 0.108
     - 0.009
     - 0.077
     - 0.007
   * - u_queue3 clk1
     - 0.302
     - 0.019
     - 0.160
     - 0.014
     - 0.107
     - 0.011

All skews are in ns. The largest group skew left is u_map_lo clk0, whose pending flop sits in the strip on the
north face, 450 um from its data flops on the south face. Slack of the final database (``6_final.slack.rpt``),
worst in ns, with no failing endpoint in either run:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Before
     - After
   * - ss setup
     - 0.638
     - 0.566
   * - ss hold
     - 0.437
     - 0.447
   * - ff setup
     - 4.933
     - 4.823
   * - ff hold
     - 0.101
     - 0.098

The worst setup path at ss is still scan_en into the pclk registers of the bridge. With a limit of 0.001 ns
(``MACRO_SKEW_LIMIT=0.001``) the skew check fails every read-port group at every corner (24 FAIL lines) and exits non-zero.

Unchecked
---------

The final electrical report is no longer empty. Five D pins of u_queue3.sram_write_data[4:0] reach a slew of
0.77 ns against the 0.75 ns limit after extraction, although the reports at the clock tree and at global routing
show no violation. Slack at the typical corner was not reported, and no sign-off run was made on this layout.
The groups' latency was matched on wires estimated from placement. After routing the queue groups sit
late in the tree (4.20 to 4.34 ns at ss, against 3.864 to 4.386 ns over every sink).
