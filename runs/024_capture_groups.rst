Run 024: clock buffers for each SRAM read port's capture registers (trials, not kept)
======================================================================================

Run 023 missed the 0.1 ns budget between an SRAM's read clock and its capture registers on seven of eight groups
at ss. The detail of the skew report showed why: the capture registers of one port sit on leaves of different
branches of the tree, and their own arrivals spread by 0.1 to 0.3 ns before the macro's clock pin is counted
(``u_queue0`` port 1, for one, had registers at 3.92 and at 4.14 ns). The macro's own clock buffer cannot match
both, so the trials moved the capture registers instead.

After the tree, each port's capture registers and its pending flop left their leaves for buffers of their own, in
runs of at most twelve along the macro face (one run on a map port, three on a queue port), all fed from the net
that fed the leaf holding most of the group. The trials differed in where the port's clock pin went. Each was run
from the tree to the final extracted layout on a copy of run 023's build, and timed by the flow's report and by the
project's skew script.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 26

   * - Macro clock pin
     - Worst group at ss (ns)
     - clk skew at ss (ns)
     - Setup at ss (ns)
     - Other result
   * - on its own clkbuf_8 beside the pin, fed from the nearest leaf's feed (run 023)
     - 0.295
     - 0.462
     - +0.609
     - seven of eight groups over
   * - on the nearest run's clkbuf_8, with wires held to 600 um at global route
     - 0.063
     - 0.649
     - +0.441
     - ECO on the update's RC: 0.80 ns of slew on ``u_map_hi``'s clk0
   * - on its own clkbuf_8 beside the pin, fed from the group's feed
     - 0.352
     - 1.109
     - -0.195
     - the pin arrives 0.3 ns after its registers
   * - on the nearest run, whose buffer is a clkbuf_16 halfway to the pin
     - 0.069
     - 0.863
     - -0.049
     -
   * - as above, and a late group moved one level up the tree
     - 0.078
     - 0.825
     - -0.894
     - moved groups land 0.7 ns earlier

A last trial put only the pin's run on a clkbuf_16 at the run's centre, with the rest as in the second row. The
flow's report of its final database gave setup -1.484 ns at ss (72 failing endpoints), and its skew was not measured
before the build folder was rebuilt.

Port 0's clock pin on each map lies 435 to 489 um from its data pins, so a run that also drives the pin carries a
long wire, and the buffers added on a feed net slow every leaf on it. Every variant that met the group budget pushed
the map groups to the late end of the tree and clk skew over all sinks past its 0.7 ns budget, and the one that kept
that budget broke the slew limit after the ECO. None was kept: the flow returns to run 023's (commit 13a54b3), whose
layout the sign-off passed, and the budget stays in ``signoff/pending``. A tree that is built with the capture
groups as sinks of their own, rather than rewired afterwards, is the next thing to try. The trial script is in
commit a9c6910.
