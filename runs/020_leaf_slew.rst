Run 020: the read-port leaves against clock slew, and the tree taken back
=========================================================================

Run 019's per-port clock leaves were built into the flow and the design rebuilt from placement, with two more
fixes that the rebuilt layout called for: a tie cell beside each constant load (one tie cell had driven the
constant bits of all four queues' write registers, 0.93 ns of slew after extraction) and a diode stage for the
antenna faults that only the sign-off's checker finds (the address net into ``u_map_lo``'s ``addr0[3]`` at a
side-area ratio of 935 on met3, where the router's own check saw none).

The whole sign-off on that layout then failed its clocks check::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 227.17 ps (at most 150), u_map_lo.port0_pending$_DFF_PP0_/CLK; 37 of 9960 pins over

A leaf buffer that spans a whole macro face, or reaches a pending flop 450 um from the data flops, cannot keep
its far pins under 150 ps at tt. We cut each group into clusters with a buffer each, on the same parent net:

.. list-table::
   :header-rows: 1

   * - Leaves
     - clk skew at ss (ns)
     - Worst group at ss (ns)
     - Setup at ss (ns)
     - Hold at ff (ns)
   * - one a group (run 019)
     - 0.518
     - 0.029
     - +0.609
     - +0.103
   * - clusters of 150 um
     - 1.156
     - 0.122
     - +0.976
     - +0.074
   * - clusters of 300 um
     - 0.904
     - 0.238
     - +0.675
     - +0.085
   * - none (run 018's tree)
     - 0.552
     - 0.353
     - +0.566
     - +0.093

Buffers of unequal load on one parent net arrive tens of picoseconds apart, and a singleton cluster's buffer
arrives early, so the clusters broke the 0.7 ns limit over all sinks. We took the tree back to run 018's, which
meets every clock check of the sign-off and every slack, and left the tie cells and the diode stage in. The
0.1 ns budget between a macro's read clock and its capture registers is therefore open, with 0.353 ns at ss on
``u_queue0`` (and 0.349, 0.230 and 0.155 ns on ``u_queue1``, ``u_queue2`` and ``u_map_lo`` port 0), and is listed
as pending. The half-cycle read paths themselves meet setup and hold at every corner in the sign-off, with the
real clock arrivals, so the budget is missed, not the timing it was set to protect. Skews are from
``make clock-skew`` on the extracted layout, slacks from the flow's report of the final database.
