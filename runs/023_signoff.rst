Run 023: the changed RTL signed off, and its kit-update ECO
===========================================================

Run 022's two faults were mended (port nets held during repair, the overflow flags packed) and the design rebuilt on
the frozen outline. Synthesis gives 35,233 cells (the sign-off counts 35,227), with 10,012 registers. The flow's report
of the final database gave setup +0.609 ns at ss and hold +0.096 ns at ff, with no slew or capacitance miss, and
every port net now ends on its port buffer. The whole sign-off of ``lomnica_clu-base`` passed (``signoff run
--record``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS lomnica_clu-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 023
   * - Cells at synthesis (sign-off's count)
     - 34,294
     - 35,227
   * - Setup slack, func, ss (ns)
     - +0.884
     - +0.734
   * - Setup slack, shift, ss (ns)
     - +2.064
     - +1.709
   * - Hold slack, ff (ns)
     - +0.086
     - +0.092
   * - clk skew, sign-off (ns)
     - 0.40
     - 0.45
   * - Port skew (ns)
     - 0.11
     - 0.12
   * - Clock slew at tt (ps)
     -
     - 108
   * - IR drop (mV)
     - 11.1
     - 11.3
   * - Power (mW, macros)
     - 93.6 (61.8)
     - 94.2 (61.8)
   * - Wire length (m)
     - 2.33
     - 2.44
   * - Mutants caught (all, control)
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20

The worst setup path moved from the row cells' offset adder to the averager's seed product. The bench's figures
are 0.9999 hits per cycle on the workload and 0.9991 at the real pace with every other bucket empty.

The project's own checks on the same layout: the scan shift passes through all nine chains on the final netlist
(1,242 flops on chains 0 to 7, 76 on chain 8) once the chain tracer knew ``bufinv_8``, which timing repair had put
into chains 4 and 6 (the first try cut both chains there and failed). The four-state run and the floorplan check
pass. clk skew over all 9,948 sinks is 0.462 ns at ss. The macro-to-capture budget of 0.1 ns is missed at ss on
seven of eight groups (worst 0.295 ns on ``u_map_hi`` port 1) and at tt on four (up to 0.151 ns), and met at ff.
The capture registers of one port sit on leaves of different branches of the tree, 0.1 to 0.3 ns apart, which the
macro's own clock buffer cannot match. The item stays pending.

ECO
---

The frozen layout of run 023 holds 109 banned instances: 59 delay cells, 13 of the a2111 family and 37 of the o2111
family. The ECO now holds every frozen cell at its size while it repairs, so that an upsized cell can no longer move,
and repairs slew and capacitance with the main flow's 20% margin. It replaced every banned instance and left none
(the count script reads 0 of 140,754 components), and the flow's report of its database on the update's rules gave
setup +0.491 ns at ss and hold +0.101 ns at ff with no slew or capacitance miss.

Its first sign-off (``-D variant=eco --record``) failed on two items::

    FAIL  frozen       5 of 7 items passed
            fail listed: 1 frozen.except names that match no change: input*
            fail pending/placement: nothing fails under the pending row lomnica_clu-eco:frozen:placement: remove the row
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer3331/A 0.7772 ns (at most 0.75), rebuffer3333/A 0.76 ns

No frozen cell had moved but swapped hold cells, so the frozen row of run 021 was closed and the exception went back
to ``hold*``. The two slews sit behind a clkbuf_16 that drives 1.5 mm of wire, which the global-route estimate and the
ECO's own extraction both read under 0.75 ns. The ECO now extracts its routed layout at ss, repairs what is still over
a limit with a 10% margin and the frozen cells held, and routes the touched nets again. That round added 3 buffers
(86 cells added in all, 109 swapped or split, 30 hold cells moved, 513 nets touched), and the second sign-off passed::

    PASS  electrical   19 of 19 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS lomnica_clu-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (update's RC rules)
     - Run 021 ECO
     - Run 023 ECO
   * - Setup slack, func, ss (ns)
     - +0.828
     - +0.581
   * - Hold slack, ff (ns)
     - +0.084
     - +0.095
   * - Worst slew at ss (ns)
     - 0.790
     - 0.634
   * - Frozen cells moved (not hold cells)
     - 1
     - 0
   * - IR drop (mV)
     -
     - 11.3
