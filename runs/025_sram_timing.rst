Run 025: the SRAM timing model, and the layout re-closed on it
===============================================================

The 0.1 ns budget between each SRAM's read clock and its capture registers gave way to the SRAM timing model of the
specification (section SRAM macros, and the budget table): read delay and input setup at three times typical, input
hold 0.1 ns longer, and read data that may change from the rising edge of the macro's clock with no minimum delay.
``scripts/sram_timing_model.py`` writes it from the kit's typical view. The sign-off reads it under ``[[macro]] lib``,
and the layout flow a copy without the address pins' 0.04 ns limit. ``scripts/sram_slack.tcl`` gives the worst slack
of each port's read paths (through ``dout``) and input paths (into address, data, chip select, write enable and
mask) at each corner, on the database's own extracted parasitics.

Before: run 023's layout timed with the model
---------------------------------------------

Run 023's frozen design and ECO were rebuilt from their commits and timed with the model. Setup met at every corner,
with at least 1.8 ns to spare, so three times the typical read costs nothing that the half cycle cannot hold. Hold
did not: against the rising-edge arc, the read-data capture of five ports missed at ff, by up to 0.059 ns on the
frozen design (``u_queue3`` port 1) and 0.069 ns on the ECO, and three more at tt. These are the ports whose capture
registers sit on leaves clocked later than their macro, which the old skew report showed as up to 0.295 ns at ss.

After: hold repair pads the read-data nets
------------------------------------------

The layout flow reads the model from the first stage on, so the hold repair after the tree and after global routing
pads the short read-data nets out of the half cycle's setup room. That is the cause, met at the cause: no capture
register is left with less wire delay than its lateness behind the macro. The clock tree was left as it is, because
run 024 had shown that moving the capture registers onto leaves of their own broke the 0.7 ns skew over the strip
or the ECO's slew limit. The first layout with the model, judged at the tree and global route, already met hold on
every port and left read setup at +1.89 ns or more at ss. The final layout has 1,549 hold cells against 1,133 in run
023's rebuilt layout, and read setup of +2.80 ns or more at ss.

Each cell gives the worst slack in ns before (run 023 timed with the model) and after (run 025), read setup at ss and
hold at its worst corner, which is ff for every port. Port 0 of each queue is a write port whose read data is not
used.

Frozen design

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Port
     - Read setup, ss
     - Read hold, worst
     - Input setup, ss
     - Input hold, worst
   * - ``u_map_hi`` port 0
     - +2.484 / +3.070
     - -0.056 / +0.143
     - +2.554 / +2.207
     - +0.282 / +0.227
   * - ``u_map_hi`` port 1
     - +3.278 / +2.804
     - +0.040 / +0.109
     - +6.329 / +4.053
     - +0.458 / +0.574
   * - ``u_map_lo`` port 0
     - +3.040 / +3.060
     - +0.041 / +0.150
     - +2.391 / +2.382
     - +0.333 / +0.357
   * - ``u_map_lo`` port 1
     - +2.859 / +3.003
     - -0.056 / +0.122
     - +6.043 / +5.661
     - +0.592 / +0.568
   * - ``u_queue0`` port 0
     - -
     - -
     - +9.846 / +9.929
     - +0.122 / +0.105
   * - ``u_queue0`` port 1
     - +3.049 / +3.449
     - -0.015 / +0.125
     - +5.290 / +6.009
     - +0.560 / +0.534
   * - ``u_queue1`` port 0
     - -
     - -
     - +8.885 / +9.158
     - +0.099 / +0.106
   * - ``u_queue1`` port 1
     - +3.274 / +3.207
     - +0.013 / +0.121
     - +6.049 / +5.719
     - +0.362 / +0.482
   * - ``u_queue2`` port 0
     - -
     - -
     - +10.027 / +10.103
     - +0.070 / +0.099
   * - ``u_queue2`` port 1
     - +2.992 / +3.158
     - -0.013 / +0.105
     - +6.777 / +6.326
     - +0.226 / +0.287
   * - ``u_queue3`` port 0
     - -
     - -
     - +8.351 / +9.447
     - +0.079 / +0.104
   * - ``u_queue3`` port 1
     - +2.966 / +3.150
     - -0.059 / +0.103
     - +7.203 / +7.029
     - +0.201 / +0.267

ECO, on the kit update's RC rules

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Port
     - Read setup, ss
     - Read hold, worst
     - Input setup, ss
     - Input hold, worst
   * - ``u_map_hi`` port 0
     - +2.461 / +3.051
     - -0.065 / +0.151
     - +1.987 / +1.743
     - +0.291 / +0.233
   * - ``u_map_hi`` port 1
     - +3.280 / +3.291
     - +0.040 / +0.113
     - +6.057 / +3.706
     - +0.474 / +0.585
   * - ``u_map_lo`` port 0
     - +3.018 / +3.050
     - +0.041 / +0.158
     - +1.797 / +1.821
     - +0.347 / +0.379
   * - ``u_map_lo`` port 1
     - +2.831 / +2.980
     - -0.058 / +0.137
     - +5.741 / +5.444
     - +0.616 / +0.577
   * - ``u_queue0`` port 0
     - -
     - -
     - +9.786 / +9.886
     - +0.123 / +0.107
   * - ``u_queue0`` port 1
     - +3.042 / +3.487
     - -0.006 / +0.129
     - +4.931 / +5.742
     - +0.604 / +0.560
   * - ``u_queue1`` port 0
     - -
     - -
     - +8.720 / +9.064
     - +0.100 / +0.108
   * - ``u_queue1`` port 1
     - +3.309 / +3.237
     - +0.012 / +0.133
     - +5.751 / +5.414
     - +0.391 / +0.507
   * - ``u_queue2`` port 0
     - -
     - -
     - +9.986 / +10.028
     - +0.069 / +0.129
   * - ``u_queue2`` port 1
     - +3.016 / +3.165
     - -0.027 / +0.112
     - +6.566 / +6.086
     - +0.245 / +0.291
   * - ``u_queue3`` port 0
     - -
     - -
     - +8.184 / +9.300
     - +0.085 / +0.106
   * - ``u_queue3`` port 1
     - +2.981 / +3.158
     - -0.069 / +0.107
     - +6.975 / +6.849
     - +0.217 / +0.269

Two faults on the way
---------------------

The first layout with the model failed the sign-off's electrical group on the ECO alone. One ``test_mode`` net, 1.3 mm
from its buffer at the east edge into the bay, read 0.77 ns of slew at ss on the update's RC rules (0.75 allowed).
The flow's electrical repair had never seen it: the constraints hold ``test_mode`` at 0 by case analysis, and the
repair then skips the net's slew, while the sign-off checks it in both modes. The repair now frees ``test_mode``
around each electrical repair (``repair_electrical`` in ``flow/load.tcl``).

The next layout lost the buffer behind ``cluster_ready`` again, the fault of run 022. Timing-driven placement had
swapped the port's ``input*`` buffer for a ``rebuffer*`` buffer of the same kind, and the repairs hold port nets
only by that name, so timing repair later hung a gate on the port net. A port buffer is now found by its cell.

The third layout's ECO failed the frozen placement: its hold repair had turned 20 of the hit inputs' port buffers
(``input*``) into dlygate cells in the frozen design, and the ECO's wider clkdlybuf4s25 cells that replace them moved
as the ``hold*`` cells do. They are now listed beside ``hold*`` under ``[frozen] except``, with that reason.

Sign-off
--------

The whole sign-off ran on both variants of the final layout (``signoff run --record`` from a checkout outside the
project's folder, so the lock check had nothing to compare, N/A). The frozen design passed, and the ECO failed only
the frozen placement, before ``input*`` was listed; ``--only frozen`` then passed it::

    SIGNOFF PASS lomnica_clu-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL lomnica_clu-eco (not signed off): 28 passed; failed: frozen; not applicable: lock, rebuilt, ...
    PASS  frozen       6 of 6 items passed (lomnica_clu-eco, --only frozen)

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design
     - ECO
   * - Setup slack, func, ss (ns)
     - +0.632
     - +0.566
   * - Setup slack, shift, ss (ns)
     - +2.080
     - +1.561
   * - Hold slack, ff (ns)
     - +0.094
     - +0.100
   * - clk skew, sign-off (ns)
     - 0.33
     - 0.42
   * - IR drop (mV)
     - 11.3
     - 11.4
   * - Power (mW, macros)
     - 94.9 (61.8)
     - 95.9 (61.8)
   * - Mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20

The frozen design's mutant figures come from the bench before real_rate's third phase, the ECO's from the bench
with it. The project's skew report puts each read port's last capture register at most 0.182 ns after its macro at
ss (``u_map_hi`` port 1), as information.

A probe of the bench then found that a link sending only markers was never held back and could drift out of the
merge's modulo-64 reach (design review, row 38). The RTL was changed for it, so this layout is not the released one.
