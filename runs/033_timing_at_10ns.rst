Run 033: release 1.3 timed at 10 ns
===================================

What fails when release 1.3's routed layouts are timed with ``clk`` at 10.0 ns, before any change. Every RTL
change of revision 1.4 cites a class of the table below ("class C1 of run 033"), and the RTL freeze is lifted
for those changes alone.

What was run
------------

The sign-off's timing group of the 100 MHz grade, on the databases of run 032 (the release build of commit
5e7e24f, unchanged), from a checkout of commit c97dfe0, which adds the grade's configuration and the period
variable in the SDC. Modes ``func100`` (clk at 10.0 ns, pclk at 40 ns, the crossing bounds at 12.5 ns) and
``shift``, at all three corners, each variant on its own rules (the kit's for base, the kit update's for eco).

::

    signoff run signoff/lomnica_clu_100.toml -D variant=base --only timing
    FAIL  slack        38 of 39 items passed, 404 s
            fail setup/func100/ss_100C_1v60: -1.3704 ns (at least 0), u_averager.reciprocal[12]$_DFFE_PP_/Q to
                 u_averager.partial[2][18]$_DFFE_PP_/D; 797 of 24899 endpoints miss, by 280 ns in all

    signoff run signoff/lomnica_clu_100.toml -D variant=eco --only timing
    FAIL  slack        37 of 39 items passed, 403 s
            fail recovery/func100/ss_100C_1v60: -0.23402 ns (at least 0), u_clk_reset.stages[1]$_DFF_P_/Q to
                 u_collector.cluster_valid$_DFF_PP0_/RESET_B; 1 of 1283 endpoints miss, by 0.234 ns in all
            fail setup/func100/ss_100C_1v60: -1.4842 ns (at least 0), u_averager.reciprocal[12]$_DFFE_PP_/Q to
                 u_averager.partial[2][18]$_DFFE_PP_/D; 1176 of 24899 endpoints miss, by 502.3 ns in all

Hold, shift mode, clocks and the electrical checks pass on both variants. The failing endpoints were sorted into
classes by ``scripts/path_classes.py``, which reads the endpoint table that the timing check leaves beside its
reports (``timing/func100/ss_100C_1v60/sta.tsv``) and keeps the worst path of each endpoint. Its counts include
the output ports, so they differ from the sign-off's by one on eco.

Path classes at ss_100C_1v60
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 16 9 9 9 9 42

   * - Class
     - Paths
     - Fail base
     - TNS base (ns)
     - Fail eco
     - TNS eco (ns)
     - Worst path (worst slack base / eco, ns)
   * - C1
     - row loop: R4 copies and cell state to the cell state, the cells' clock gates and the slot table
     - 538
     - -199.9
     - 708
     - -321.7
     - ``u_row0.g_cell[6].g_high.u_cell.seed_time[0]`` to ``offset_sum[13]`` of the same cell (-1.340 / -1.441)
   * - C2
     - map port 0: requests into the map macros' port 0 and its clock gate
     - 4
     - -0.8
     - 10
     - -3.8
     - ``u_queue2.read_data[23]`` to ``u_map_hi.u_port0_gate.u_gate/GATE`` (-0.361 / -0.775)
   * - C3
     - reset recovery at the clear pins
     - 0
     - 0
     - 1
     - -0.2
     - ``u_clk_reset.stages[1]`` to ``u_collector.cluster_valid/RESET_B`` (+0.127 / -0.234)
   * - C4
     - other register paths on clk
     - 243
     - -78.5
     - 442
     - -174.3
     - ``u_averager.reciprocal[12]`` to ``u_averager.partial[2][18]`` (-1.370 / -1.484)
   * - C5
     - ports
     - 12
     - -0.8
     - 16
     - -2.4
     - ``cluster_ready`` to ``u_collector.cluster_data[49]/DE`` (-0.110 / -0.231)

SRAM inputs other than map port 0, the half-cycle SRAM reads and the crossings do not fail. Class C4 by unit (base
/ eco, failing endpoints and worst slack in ns): splitter 66 / 145 (-1.100 / -1.199, ``mask`` to ``move_time``
and the partial sums), averager 52 / 58 (-1.370 / -1.484, the reciprocal multiply), register file 36 / 44
(-0.812 / -1.169, the queue read word to ``state`` and ``response_rdata``, and ``split_spread`` to the splitter
and banks), distributor 34 / 66 (-0.842 / -1.018, the merge FIFO word to the queue write address), merge 29 / 73
(-0.181 / -0.501), result banks 4 / 4 (-0.731 / -1.089). The row units hold 560 of base's 797 failing endpoints
and 747 of eco's 1,177.

The classes map onto the expectations of the specification (section Release 1.4). C1 is the eight-stage ripple in
the cells' mask update and offset arithmetic, entered from the cell's own seed time as well as from the R4
copies. C2 is map port 0 driven across the bay. C3 is the reset chain, which fails on eco only. C4 is larger than
expected, since the flow closed every path of release 1.3 at 12.5 ns with little to spare: the paths of C4 were
met by repair at 12.5 ns and were never asked for more.

SRAM ports at both periods
--------------------------

``make sram-slack`` on the same databases, with the flow's own extraction (kit rules on base, the kit update's on
eco), worst slack in ns at ss. Read setup is the half-cycle read into the capture registers, input setup the
address and data pins, and the gate enable the port clock gate's.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Port
     - Read setup 12.5 / 10.0
     - Input setup 12.5 / 10.0
     - Gate enable 12.5 / 10.0
     - Read hold ff
     - Input hold ff
     - Variant
   * - ``u_map_hi`` port 0
     - 2.950 / 1.700
     - 2.308 / -0.192
     - 2.023 / -0.477
     - 0.127
     - 0.244
     - base
   * - ``u_map_lo`` port 0
     - 2.885 / 1.635
     - 2.381 / -0.119
     - 2.094 / -0.406
     - 0.173
     - 0.159
     - base
   * - ``u_map_hi`` port 0
     - 2.924 / 1.674
     - 1.650 / -0.850
     - 1.596 / -0.904
     - 0.126
     - 0.250
     - eco
   * - worst queue port 1 read
     - 2.534 / 1.284 (``u_queue2``)
     - 
     - 
     - 0.094
     - 
     - base
   * - worst queue input hold
     - 
     - 
     - 
     - 
     - 0.098 (``u_queue0`` port 0)
     - base

Holds do not depend on the period. Every other port keeps more than 1.2 ns of setup at 10 ns. The full tables
are ``sram_slack_CORNER.rpt`` of each run, made with ``CLK_PERIOD=12.5`` and ``CLK_PERIOD=10.0``.

What the record does not show
-----------------------------

Only the slow corner fails, so the fast and typical tables are left out. The class of each endpoint follows its
worst path alone; an endpoint reached by a row-loop path and another path is counted once. Power and the clock
figures at 10 ns were not measured here; they follow the changed layout.
