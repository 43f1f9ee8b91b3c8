Run 026: release 1.0
====================

The release run rebuilt the block from a fresh clone of commit 68dc15c with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` (the frozen design to GDS, its kit-update ECO, the hand-off views of the ECO database, the
sign-off of both variants with their figures recorded, and the project's own checks), and then ``signoff run
--release`` on both variants. The clone sat beside the specification's locked limits, so the lock check compared
them. Synthesis, the final DEF of the frozen design and that of the ECO came out byte for byte equal to the layout
that was built and timed first in the working folder.

The commit carries the changes since run 025: the link inputs stop overwriting a waiting marker once it is 16
buckets ahead of the newest bucket that the merge has passed on (design review, row 38), and the stalls and silence
runs of the bench check it in new phases. Synthesis gives 35,176 cells (the sign-off counts 35,170) and 10,012
registers.

Verdicts
--------

::

    make signoff SIGNOFF_FLAGS=--record
    SIGNOFF PASS lomnica_clu-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lomnica_clu-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    make exit 0

    signoff run signoff/lomnica_clu.toml --release
    PASS  lock         2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lomnica_clu-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/lomnica_clu.toml -D variant=eco --release
    PASS  frozen       6 of 6 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS lomnica_clu-eco: 31 passed; not applicable: rebuilt, levels, faults

The record check of the release runs compared each figure with those that ``make signoff`` had just recorded from the
same build. The two release runs ran side by side, to fit the session.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023 frozen
     - Run 026 frozen
     - Run 023 ECO
     - Run 026 ECO
   * - Setup slack, func, ss (ns)
     - +0.734
     - +0.749
     - +0.581
     - +0.620
   * - Setup slack, shift, ss (ns)
     - +1.709
     - +1.531
     -
     - +1.171
   * - Hold slack, ff (ns)
     - +0.092
     - +0.100
     - +0.095
     - +0.101
   * - clk skew, sign-off (ns)
     - 0.45
     - 0.40
     -
     - 0.44
   * - IR drop (mV)
     - 11.3
     - 11.4
     - 11.3
     - 11.5
   * - Power (mW, macros)
     - 94.2 (61.8)
     - 95.0 (61.8)
     -
     - 96.0 (61.8)
   * - Banned instances in the frozen layout, left after the ECO
     - 109, 0
     - 482, 0
     -
     -
   * - Mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
     -
     - 30 of 30, 18 of 20
   * - Coverage (lines, branches)
     - 99.5%, 99.4%
     - 99.5%, 99.4%
     -
     -

The frozen layout holds 482 banned instances against run 023's 109: 429 dlygate cells (hold repair now pads the SRAM
read-data nets and turned 20 port buffers of hit inputs into delay cells), 7 of the a2111 family and 46 of the o2111
family. The ECO replaced all of them and left none (0 of 139,392 components).

SRAM paths before and after
---------------------------

The project's SRAM slack report (``make sram-slack``, own checks) on the release layout, against run 023's layout
timed with the same model. Each cell gives before / after in ns; hold is at its worst corner, ff for every port.
Port 0 of each queue writes only: its input hold is +0.069 ns at worst before and +0.101 ns after (frozen), +0.069
and +0.102 ns on the ECO.

.. list-table::
   :header-rows: 1
   :widths: 22 19 19 19 19

   * - Port
     - Frozen, read setup at ss
     - Frozen, read hold
     - ECO, read setup at ss
     - ECO, read hold
   * - ``u_map_hi`` port 0
     - +2.484 / +3.326
     - -0.056 / +0.134
     - +2.461 / +3.355
     - -0.065 / +0.167
   * - ``u_map_hi`` port 1
     - +3.278 / +2.412
     - +0.040 / +0.140
     - +3.280 / +2.868
     - +0.040 / +0.146
   * - ``u_map_lo`` port 0
     - +3.040 / +3.287
     - +0.041 / +0.145
     - +3.018 / +3.301
     - +0.041 / +0.179
   * - ``u_map_lo`` port 1
     - +2.859 / +2.960
     - -0.056 / +0.142
     - +2.831 / +2.984
     - -0.058 / +0.147
   * - ``u_queue0`` port 1
     - +3.049 / +1.875
     - -0.015 / +0.166
     - +3.042 / +2.224
     - -0.006 / +0.174
   * - ``u_queue1`` port 1
     - +3.274 / +3.133
     - +0.013 / +0.108
     - +3.309 / +3.126
     - +0.012 / +0.114
   * - ``u_queue2`` port 1
     - +2.992 / +2.568
     - -0.013 / +0.127
     - +3.016 / +2.572
     - -0.027 / +0.132
   * - ``u_queue3`` port 1
     - +2.966 / +2.869
     - -0.059 / +0.121
     - +2.981 / +2.881
     - -0.069 / +0.128

The worst before was a read hold of -0.059 ns on the frozen design and -0.069 ns on the ECO (``u_queue3`` port 1). The
release layout meets hold with at least +0.108 ns (frozen) and +0.114 ns (ECO), both on ``u_queue1`` port 1, and keeps
read setup at +1.875 ns or more at ss. The skew report puts each port's last capture register at most 0.147 ns
after its macro at ss, as information.

Hand-off and own checks
-----------------------

``make handoff`` built every view from the ECO database. The ECO's LEF matched the frozen design's: 310 pins with
376 shapes, 8 obstruction shapes, size 2,582.58 x 1,047.20 um. Both hand-off SDCs read back clean with two clocks.
The project's own checks in ``make signoff`` all passed: clk skew 0.441 ns at ss over 9,948 sinks (0.7 allowed, the
project's script on the flow's parasitics), the SRAM slack report on both variants, the scan shift through all nine
chains on the final netlist (1,242 flops on chains 0 to 7, 76 on chain 8, 0 wrong bits), the four-state run, the
floorplan check (46.63% at the floorplan, bay at 74.8% after placement) and the SDC read-back's bad case::

    SCAN PASS 9 chains, 1308 shift cycles
    check_floorplan: all passed
    handoff-sdc-fault: FAIL sdc: [WARNING STA-0366] port 'hit4_valid' not found.

CI
--

``bash .ci/run`` in a fresh clone of commit 68dc15c outside the project's folder, with an empty ``HOME``, passed in 14
minutes on a loaded machine (the lock check had nothing to compare there, N/A)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    compare-lef-fault: caught
    ci: every step passed

Open
----

Nothing is pending in ``signoff/pending``. What the sign-off does not judge, and stays open or limited:

* Two mutants in control logic survive (98 and 106, the specification's verification section argues both
  unobservable).
* The SRAM figures rest on the model's allowance over a typical view, not on characterised corners.
* The hand-off views give ``scan_en`` and ``test_mode`` no arc, since both modes hold them constant.
* The mutant of the new lead limit that ignores ``newest_valid`` is caught only by a port-level count in the silence
  run's quiet start (at most seven words before the merge passes one on). It changes no cluster: before the first
  word leaves the merge the FIFOs overwrite nothing, so the links stay within about 20 buckets.
