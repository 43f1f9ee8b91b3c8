Run 021: the frozen design signed off, and its kit-update ECO
=============================================================

The final layout of the frozen design (34,294 cells at synthesis) has run 018's tree with a clock buffer of its own
beside each SRAM clock pin, the tie cells and the diode stage of run 020, and the frozen outline. The whole sign-off
of ``lomnica_clu-base`` passed (``signoff run --record``)::

    PASS  clocks       16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS lomnica_clu-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018 (second layout)
     - Run 021
   * - Setup slack, func, ss (ns)
     - +1.197
     - +0.884
   * - Setup slack, shift, ss (ns)
     - +2.138
     - +2.064
   * - Hold slack, ff (ns)
     - +0.091
     - +0.086
   * - clk skew, sign-off (ns)
     - 0.38
     - 0.40
   * - Port skew (ns)
     - 0.16
     - 0.11
   * - IR drop (mV)
     - 11.0
     - 11.1
   * - Power (mW, macros)
     - 92.5 (61.8)
     - 93.6 (61.8)
   * - Wire length (m)
     - 2.32
     - 2.33

The project's own checks on the same layout: the scan shift passes through all nine chains on the final netlist
(1,235 or 1,236 flops on chains 0 to 7, 76 on chain 8), the four-state run passes, the floorplan check passes, and
clk skew over all 9,896 sinks is 0.516 ns at ss. The macro-to-capture budget of 0.1 ns is met at tt and ff but not
at ss (0.175 ns on ``u_queue1``, 0.169 on ``u_queue0``, 0.147 on ``u_map_lo`` port 0), and is listed as pending.

ECO
---

The frozen layout holds 162 banned instances: 111 delay cells (hold buffers), 22 of the a2111 family and 29 of the
o2111 family, and no mux4. The ECO (``make eco``) replaced every one, repaired on the update's RC rules and routed
incrementally: 129 cells added, 207 resized or swapped, 86 moved, 800 nets touched, and no banned instance left (the
count script reads 0 of 140,546 components). The flow's report of the ECO's final database, on the update's rules,
gives setup +0.612 ns at ss and hold +0.113 ns at ff.

The ECO's sign-off (``-D variant=eco --record``) passed 28 checks, among them slack on the update's RC rules
(setup +0.828 ns at ss, hold +0.084 ns at ff), DRC and LVS, and failed two items, which are now listed as
pending::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer7097/A 0.7898 ns (at most 0.75)
    FAIL  frozen       5 of 6 items passed
            fail placement: 1 changes: load_slew13735 (was 652.28 1009.12 MX, is 652.28 1014.56 MX)
    SIGNOFF FAIL lomnica_clu-eco (not signed off): 28 passed; failed: frozen, electrical

The ECO repairs slews on global-route estimates, and the extracted wires on the update's rules come out slower on
one net. The moved cell is a slew buffer of the frozen design that the ECO's repair upsized where no free site was
left beside it. A repair on the extracted parasitics after routing, with upsizing held to cells that fit in place,
is the next step; it was not run.
