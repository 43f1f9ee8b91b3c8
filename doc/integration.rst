===============================
Lomnica-CLU integration notes
===============================

Lomnica-CLU is placed on each of the 24 sector chips as a strip between the link receiver to the north and the output
framer to the south, with the APB bus coming in from the west. These notes list what the chip must provide and what it
gets. The ports and registers are in the Lomnica-CLU interface, and the floorplan and budgets in the Lomnica-CLU
specification.

The outline is frozen since RTL freeze: the die is 2,582.58 x 1,047.20 um and the core 2,560.82 x 1,025.44 um, four
rows in from every edge. The first plan's 2,390 x 956 um no longer holds.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Port
     - Source on the chip
     - Functional
     - Scan shift
   * - ``clk``
     - core clock, phase-locked at twice the 40 MHz system reference, or at 100 MHz in the faster grade
     - 80 or 100 MHz
     - 20 MHz
   * - ``pclk``
     - APB bus clock, with no phase relation to ``clk``
     - 25 MHz
     - 20 MHz

The block needs no phase relation between ``clk`` and the 40 MHz reference, because the bucket numbers come with the
hits, and no divided clock enters it. The link receiver and the output framer must run on the same ``clk`` as the
block. ``clk`` enters at the north edge at the centre of the logic bay. The block's own tree adds its insertion delay,
which the Liberty view gives, and the chip's tree should balance it so that the block's registers are clocked with the
receiver's and framer's. The port budgets below are taken against the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Interface
     - Chip side must meet
   * - hits (``hitN_valid``, ``hitN_data``, ``hitN_ready``)
     - 5.0 ns of the ``clk`` period outside the block, in both directions
   * - clusters (``cluster_valid``, ``cluster_data``, ``cluster_ready``)
     - 5.6 ns outside the block, in both directions
   * - APB inputs and outputs
     - 18 ns for inputs and 20 ns for outputs, of the ``pclk`` period

Every port is timed with a ``sky130_fd_sc_hd__buf_2`` driver and a 20 fF load.

Resets and start-up
===================

``rst_n`` and ``presetn`` can be asserted at any time and in any order. ``presetn`` acts at once and is released
inside the block through its own synchroniser. ``rst_n`` is sampled by ``clk`` for both edges, so that a reset can
never reach the SRAMs between clock edges. It takes effect two ``clk`` edges after it falls and must be held low for
at least three ``clk`` cycles while ``clk`` runs, including at power-up. ``test_mode`` must be 0 in functional use,
and ``scan_en`` 0.

After power-up, or after a scan test, software brings the block up in this order:

#. release ``presetn`` and ``rst_n`` with both clocks running,
#. wait at least 4 ``pclk`` cycles after ``rst_n`` rises before the first APB access, or repeat any access that ends
   with ``apb_slverr``,
#. write all 1,024 map entries after power-up, and after a scan test that did not leave test mode in the order of
   section Scan, because the map is never reset,
#. set WINDOW and SPLIT if the defaults (3.0 ns, 4.0 ns and bin shift 2) do not suit,
#. write CTRL with enable set and the wanted links enabled.

Until CTRL.enable is set every ``hitN_ready`` stays low. A ``clk`` reset alone returns CTRL, WINDOW and SPLIT to their
reset values and stops the links, so software must repeat the last two steps after it. A ``pclk`` reset alone leaves
the core running.

Clock crossings
===============

``clk`` and ``pclk`` have no phase relation, and five signals cross between them or come in from a pin through a
two-flop synchroniser. The request's address, direction and write data, and the response's data and error, are held
while the request or the acknowledge is high and are taken only after it has passed its synchroniser, so they need none
of their own.

.. list-table::
   :header-rows: 1
   :widths: 20 28 16 14 22

   * - Signal
     - First stage
     - Cell
     - Capturing clock
     - Changes assumed
   * - APB request
     - ``u_regs.u_request_sync``
     - ``sdfrtp_1``, D
     - ``clk``
     - 16.7 MHz
   * - acknowledge
     - ``u_bridge.u_acknowledge_sync``
     - ``sdfrtp_1``, D
     - ``pclk``
     - 16.7 MHz
   * - ``core_ready``
     - ``u_bridge.u_core_ready_sync``
     - ``sdfrtp_1``, D
     - ``pclk``
     - 1 kHz
   * - ``rst_n``
     - ``u_clk_reset``
     - ``sdfxtp_1``, D
     - ``clk``
     - 1 kHz
   * - ``presetn`` release
     - ``u_pclk_reset``
     - ``sdfrtp_1``, RESET_B
     - ``pclk``
     - 1 kHz

The cells are those of the routed netlist, where every flop is a scan flop. The first stage of ``u_pclk_reset`` has
its D tied high and ``presetn`` on its reset pin, so there the release against the ``pclk`` edge is what can leave it
metastable. The assertion acts at once and needs no synchroniser.

The request rises and falls once in every APB access, and an access takes at least three ``pclk`` cycles (the setup
phase and two access cycles), so it changes at most twice in three ``pclk`` cycles. The acknowledge follows it. The
other three change only with a reset. We take 1,000 changes a second for them, far more than any software does, and
the MTBF goes down only in proportion if that is exceeded.

We measure the flops by circuit simulation of the kit's transistor netlist of each cell with the kit's models, at tt
(1.80 V, 25 C) and at ss (1.60 V, 100 C). CLK and the swept pin get 90 ps edges (20% to 80%), the scan enable is 0,
and Q carries the second stage's D, the scan input that it also drives and the routed wire (8.3 fF on ``sdfrtp_1``
and 13.1 fF on ``sdfxtp_1`` at tt). Bisection moves the data edge against the clock edge
until the capture flips, and a sweep then steps it away from that balance point on a log scale, from 0.1 fs to
100 ps. Where the flop regenerates (1 ps and closer), the clock-to-Q delay follows t_cq = t_0 - tau ln(dt) to within
3 ps. The window T_w = 2 exp((t_0 - t_nom)/tau) is the range of offsets that would make the flop slower than its own
clock-to-Q t_nom far from the window, if the regenerative line held all the way. The factor 2 counts the late side,
which keeps the old value, as resolving like the early side. A data change then leaves the flop unresolved for more
than t_r beyond t_nom with probability T_w f_clk exp(-t_r/tau), which gives::

   MTBF = exp(t_r / tau) / (T_w * f_clk * f_data)

Each data edge counts with half the rate. The time left to resolve is t_r = T - t_setup - t_cq - 0.5 ns, with T the
capturing clock's period, t_setup the second stage's setup and t_cq the first stage's clock-to-Q from the cell's
Liberty at the corner, and 0.5 ns for skew and wire between the two stages. The two stages of every synchroniser
are clocked within 5 ps of each other at ss (``make sync-arrival``, run 038), though the whole ``clk`` tree's skew
over every sink is 0.57 ns there. The Liberty clock-to-Q is about 100 ps longer than the simulated t_nom, because
the kit's transistor netlist has no layout parasitics, so t_r is pessimistic by that much.

.. list-table:: Flops at tt
   :header-rows: 1
   :widths: 22 12 12 14 14 14

   * - Cell and pin
     - Edge
     - tau (ps)
     - T_w (ps)
     - t_nom (ps)
     - Liberty t_cq (ps)
   * - ``sdfrtp_1``, D
     - rise
     - 43.8
     - 12.7
     - 249
     - 342
   * - ``sdfrtp_1``, D
     - fall
     - 42.8
     - 23.4
     - 239
     - 365
   * - ``sdfxtp_1``, D
     - rise
     - 44.1
     - 8.5
     - 293
     - 385
   * - ``sdfxtp_1``, D
     - fall
     - 40.2
     - 20.2
     - 228
     - 348
   * - ``sdfrtp_1``, RESET_B
     - rise
     - 45.8
     - 200
     - 240
     - 335

At ss only the ``sdfxtp_1`` falling sweep has settled so far, with tau = 97 ps and T_w = 38 ps. In the other ss
sweeps the balance point moves by some 0.1 ps from one run to the next, so they give no clean line below that. Until
they do, the ss rows below use tau = 110 ps and T_w = 1 ns for every flop, which is above every ss figure measured.

.. list-table:: MTBF of the crossings
   :header-rows: 1
   :widths: 18 10 10 10 12 10 10 20

   * - Crossing
     - Clock
     - Corner
     - t_r (ns)
     - f_data
     - tau (ps)
     - T_w (ps)
     - MTBF, 100 MHz / 80 MHz (years)
   * - APB request
     - ``clk``
     - tt
     - 8.82 / 11.52
     - 16.7 MHz
     - 42.8
     - 23.4
     - 1e78 / 1e103
   * - APB request
     - ``clk``
     - ss
     - 8.13 / 10.63
     - 16.7 MHz
     - 110
     - 1000
     - 1e18 / 1e28
   * - acknowledge
     - ``pclk``
     - tt
     - 39.02
     - 16.7 MHz
     - 43.8
     - 12.7
     - 1e376
   * - acknowledge
     - ``pclk``
     - ss
     - 38.12
     - 16.7 MHz
     - 110
     - 1000
     - 1e137
   * - ``core_ready``
     - ``pclk``
     - tt
     - 39.02
     - 1 kHz
     - 43.8
     - 12.7
     - 1e380
   * - ``core_ready``
     - ``pclk``
     - ss
     - 38.12
     - 1 kHz
     - 110
     - 1000
     - 1e142
   * - ``rst_n``
     - ``clk``
     - tt
     - 9.01 / 11.51
     - 1 kHz
     - 44.1
     - 8.5
     - 1e82 / 1e106
   * - ``rst_n``
     - ``clk``
     - ss
     - 8.39 / 10.89
     - 1 kHz
     - 110
     - 1000
     - 1e24 / 1e34
   * - ``presetn`` release
     - ``pclk``
     - tt
     - 39.03
     - 1 kHz
     - 45.8
     - 200
     - 1e362
   * - ``presetn`` release
     - ``pclk``
     - ss
     - 38.56
     - 1 kHz
     - 110
     - 1000
     - 1e143

``pclk`` stays at 25 MHz in both grades, so its rows hold for both. The worst crossing is the APB request into the
``clk`` side at ss and 100 MHz, at about 1e18 years, which is still far beyond any chip's life. A third flop would add
a whole ``clk`` period to t_r and is not needed.

The figures come from ``python3 scripts/metastability.py``, which writes its decks and waveforms to
``build/metastability`` and prints both tables (``--corners`` picks the corners, ``--reuse`` keeps finished
bisections and sweeps). It stops with an error when ngspice fails or a measurement is missing, and so it still does
at ss for every sweep but the falling one of ``sdfxtp_1``. A run at tt takes about 20 minutes on three cores.

Links
=====

Each link must deliver its hits in bucket order, at least one word in every bucket (a marker when it has no hit), and
every enabled link must start within 31 buckets of the others. A link that lags is harmless but loses its words as
stale until it catches up, and a link that runs ahead holds itself back until the others reach its bucket.

The block takes one hit a cycle. Markers cost nothing while the links are backed up, and the distributor opens two
buckets a cycle, so at the real pace of a bucket every two cycles only runs of three or more buckets empty on every
link cost cycles (hits plus half of each such run must stay below one a cycle on average). Small buckets with several
clusters or splits run slower (Lomnica-CLU specification, section Throughput). The receiver must allow ``hitN_ready``
to stay low for stretches and hold its words meanwhile. A link that sends only markers is held back too, once it is
16 buckets ahead of the newest bucket that the merge has passed on. The bench of run 026 measures 0.9999 hits per
cycle on buckets of 8 to 32 hits, 0.9991 at the real pace with every other bucket empty, and 0.9926 at the real pace
with links 0 and 1 empty.

Enable a link only when it is in step, that is when it sends the same bucket as the enabled links or the next one.
A disabled link's words are still taken and discarded, and the link keeps tracking its bucket, so it can be enabled
again once the others are in its bucket or the next. A link that loses a few buckets (a corrupted or missing word)
rejoins by itself after one dropped word. A link that falls behind the others, or stays silent for more than 31
buckets, cannot be placed again modulo 64: STATUS.link_lost shows the first case, and the merge then stops waiting for
that link. After either, restart all links together with a ``clk`` reset before the link is enabled again.
STATUS.link_silent shows a link that has sent nothing for 256 cycles. Software should then clear that link's enable
bit, because the merge waits for every enabled link and one silent link stops all four.

Power
=====

The block's supply pins are its met5 straps, ``VPWR`` and ``VGND``, 4 um wide and ten per net, running east-west
across the whole block. Their pitch is a tenth of the core height rounded down to 3.4 um, 102.0 um on the frozen
outline. They are the chip's own met5 straps, so the chip grid must
continue them at the same pitch and offset on both the west and east edges, where the block's analysis feeds them. The
exact positions are in the block's LEF. The block has no ring and uses nothing above met5.

The static IR drops of the levels add, and the limit of 2% per rail (32 mV at 1.60 V, ss, 100 C) holds for their sum
at the cells. The block takes half. Its own drop, from the ends of its met5 straps to every cell and macro, is held to
16 mV (1%), and the chip grid must keep its drop from the supply to the strap ends within the other 16 mV. The
sign-off measures the block's drop at ss on the routed layout of the kit-update database at 80 MHz and finds 9.2 mV
(0.57%, run 038). At 100 MHz the sign-off has not measured it (its workload runs at 12.5 ns); scaled with the power,
it comes to about 10.4 mV.
Its load is the logic's power from the workload and the macros' Liberty power plus 8 mW for each queue and 3 mW for
each map, 80.1 mW in all at 80 MHz (44.9 mW in the macros), and about 90.5 mW at 100 MHz by scaling every part but
the leakage and the macros' fixed allowance (an estimate). It uses the kit's resistances at nominal temperature. At 100 C
met5's resistance is about 1.24 times higher, so the hot figure is about 1.24 times the met5 part, at most 11.4 mV.

Since release 1.1 the block holds its own decoupling capacitance: 39,880 decap cells in the free sites of the
kit-update database (40,231 in the frozen design, run 038), about 1.43 nF between ``VPWR`` and ``VGND`` by an estimate from the
cells' transistor sizes (the Lomnica-CLU specification, section Decoupling and spare cells, run 027). Dynamic drop is not
analysed, in the block or for the chip, so the chip must plan its own decoupling for the switching of the block and
its SRAMs without counting on a figure from us.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - north
     - ``hit0`` to ``hit3`` spread over the logic bay, ``clk`` and ``rst_n`` at its centre
   * - south
     - ``cluster_valid``, ``cluster_data``, ``cluster_ready`` spread over the logic bay
   * - west
     - ``apb_*``, ``pclk``, ``presetn``
   * - east
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Signal pins are on met2 on the north and south edges and on met3 on the west and east edges. The six SRAM macros take
most of the strip and block met1 to met4 over them, so the chip must route no signal over the block. Buses to the
link receiver and the framer should reach the bay's stretch of the north and south edges directly.

Scan
====

The block has nine scan chains. Chains 0 to 7 are on ``clk`` and chain 8 on ``pclk``, all shifted at 20 MHz with
``scan_en`` and ``test_mode`` high. In run 026 chains 0 to 7 hold 1,242 flops each and chain 8 holds 76, and the
final lengths are in the hand-off netlist.

Every SRAM chip select is held off while ``test_mode`` is 1 (the Lomnica-CLU interface, section Ports), so the map and
the queues keep their contents through a scan test that follows the order below. Each SRAM port's clock is gated by
the port's select. No port is selected in test mode, so the gates change nothing there. The macros' clocks run in
shift, where ``scan_en`` opens the gates, and stop in capture, and the chip selects stay off in both. A test that
leaves test mode in another order must still be followed by a reload of the map.

The RTL carries the hold. Release 1.2 brought it in as a metal-only change, and the gate-level test-mode simulation
of that netlist found every word of the six macros as loaded after three rounds of shift and capture on all nine
chains (run 028). Releases 1.0 and 1.1 have no hold, and there scan shift writes the queues and the map at random.

The tester enters test mode only with the block idle and both resets held (``rst_n`` and ``presetn`` low), and
leaves it in this order:

#. ``scan_en`` to 0,
#. ``rst_n`` and ``presetn`` low, with ``test_mode`` still 1,
#. at least three rising edges of ``clk`` and of ``pclk`` with ``scan_en`` at 0,
#. ``test_mode`` to 0,
#. ``presetn`` and ``rst_n`` released as at power-up (section Resets and start-up).

The order follows from the ``clk`` reset synchroniser. Its two stages have no reset and sit on a scan chain, so after a
test they hold chain data until ``clk`` edges with ``scan_en`` at 0 load the asserted ``rst_n`` into them. While
``test_mode`` is 1 the reset comes straight from the pin, and ``test_mode`` then hands it back to the synchroniser. If
``test_mode`` fell earlier, the ``clk`` domain would leave reset with chain data in it, and with ``scan_en`` still at 1
the shifting flops would drive the map's chip select and write enable. The ``pclk`` synchroniser is cleared by
``presetn`` at once, and the three ``pclk`` edges only give its domain the same margin.

Hand-off views
==============

The chip integrates the block's kit-update ECO, so every view that is handed off is made from the ECO database
(``build/lomnica_clu_eco/6_final.odb``) and the files written with it. ``make handoff`` puts them in
``build/lomnica_clu_eco/handoff/``, where CORNER stands for the kit's corner names ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95:

.. list-table::
   :header-rows: 1
   :widths: 14 26 42 18

   * - View
     - File
     - Content
     - Source
   * - GDS
     - ``lomnica_clu.gds``
     - the block's layout with the six SRAM macros merged in
     - ECO database, by its DEF
   * - LEF
     - ``lomnica_clu.lef``
     - the abstract: 308 signal pins, the met5 straps of ``VPWR`` and ``VGND``, and obstructions over the whole
       outline on li1 and met1 to met5
     - ECO database
   * - netlist
     - ``lomnica_clu.v``
     - the routed Verilog netlist, with scan chains
     - ECO database
   * - SPEF
     - ``lomnica_clu_CORNER.spef``
     - parasitics of the routed block, extracted with the kit update's rules (12% more capacitance per unit length
       on met1 to met4)
     - ECO database
   * - Liberty, functional
     - ``lomnica_clu_CORNER.lib``
     - timing model in functional mode at 80 MHz, with ``test_mode`` and ``scan_en`` held at 0
     - ECO database and its SPEF of the corner
   * - Liberty, functional at 100 MHz
     - ``lomnica_clu_100_CORNER.lib``
     - the same at the 100 MHz grade, with ``clk`` at 10.0 ns
     - ECO database and its SPEF of the corner
   * - Liberty, scan shift
     - ``lomnica_clu_shift_CORNER.lib``
     - timing model in scan shift, with ``test_mode``, ``scan_en``, ``rst_n`` and ``presetn`` held at 1
     - ECO database and its SPEF of the corner
   * - Liberty, scan enable
     - ``lomnica_clu_scan_en_CORNER.lib``
     - timing model at the switch between shift and capture, with ``scan_en`` free and ``test_mode``, ``rst_n``
       and ``presetn`` held at 1
     - ECO database and its SPEF of the corner
   * - SDC, functional
     - ``lomnica_clu.sdc``
     - the ``func`` constraints of the 80 MHz grade as the functional Liberty views were made from them
     - ECO database
   * - SDC, functional at 100 MHz
     - ``lomnica_clu_100.sdc``
     - the ``func100`` constraints of the 100 MHz grade, which differ in the period of ``clk`` alone
     - ECO database
   * - SDC, scan shift
     - ``lomnica_clu_shift.sdc``
     - the ``shift`` constraints as the shift Liberty views were made from them
     - ECO database
   * - SDC, scan enable
     - ``lomnica_clu_scan_en.sdc``
     - the ``scan_en`` constraints as the scan enable Liberty views were made from them
     - ECO database

The block is signed off as two speed grades on the same layout, 80 MHz (``clk`` at 12.5 ns) and 100 MHz (10.0 ns).
A chip that runs the core at 100 MHz loads the ``_100`` views and SDC; every other view serves both grades, since
shift and the scan enable change run at the same speeds in both, and scan capture at 80 MHz.

Each Liberty view is written in a session with only its own corner loaded, because with several corners loaded the
fast view would take the slow clock-to-output delays. The views are made from the constraints without
``set_driving_cell``, which the model would otherwise count into every arc, so the hand-off SDCs have no driving cell
either and the chip applies its own. Their port delays are written against one register clock pin near the mean
clock arrival (``-reference_pin``), as the block was timed.

The shift views differ from the functional ones only at ``rst_n`` and ``presetn``, which have no arcs in shift mode
because it holds them at 1. Both modes hold ``scan_en`` constant, so neither gives it an arc. The views leave out the
bounds on the ``clk`` and ``pclk`` crossings. These act inside the block only, because no path from or to a port
crosses between the two clocks.

The scan enable views time the change of ``scan_en`` between shift and capture. ``scan_en`` is free in them, and
everything else is as in a test: ``test_mode`` is held at 1, so the reset synchronisers are bypassed, and ``rst_n``
and ``presetn`` are held at 1, released, as in shift. The clocks have their functional periods, because capture is
timed as functional mode. ``scan_en`` drives the scan select of every flop and the test enable of every clock gate,
so it gets a setup and a hold arc against ``clk`` (chains 0 to 7 and the gates) and against ``pclk`` (chain 8).
Every other arc is the same as in the shift views. The chip should load these views in its own test-mode timing and
check its ``scan_en`` net against both arcs at both clock pins, for the fall before the capture edge and for the
rise after it. The arcs are measured from the block's clock pins and so include its clock tree. The ``clk`` hold is
the largest, because the flops behind the clock gates are clocked late while ``scan_en`` reaches the nearest flops
early. At ss and the tables' smallest slews, ``scan_en`` must be steady from 2.16 ns before to 2.40 ns after a
rising edge of ``clk``, and from 1.99 ns to 1.26 ns before a rising edge of ``pclk`` (run 027). The SDC gives
``scan_en`` 5.0 ns of the ``clk`` period (the functional budget) and 18 ns of the ``pclk`` period (the APB budget),
each for its own clock's flops only. ``test_mode`` has no arc in any view. It must be set before a test begins and
kept until it ends.

``make handoff`` fails if a view does not hold. Each SDC is read back on the ECO database, and any warning, such
as a name that matches nothing, stops it. No ECO may change the block's outline, pins or obstructions, so the
ECO database's LEF is compared with the frozen design's: the size, each pin's name, direction, use, layers and
rectangles, and the obstructions must all match. The pins' antenna figures are not compared, and they do differ, because the
ECOs rerouted some of the nets behind the pins.

The routed netlist and the GDS hold 350 spare cells in 25 groups (prefix ``spare_``) and the decap cells (prefix
``decap_``), which connect to the supplies only. No spare is in use. Release 1.2 wired 33 of them to hold the chip
selects off in test mode, which the RTL now does itself. Every spare has its inputs on its group's tie cell and its
outputs open, so a chip-level check that flags open outputs will list them. They are there for a later metal-only
change inside the block, and the chip needs nothing for them.

The frozen design's own database, DEF, netlist, LEF and SPEF are still built in ``build/lomnica_clu/``, for
comparison and as the reference of the LEF check, and ``make signoff`` also builds its GDS there. Its Liberty views
can be made there by the same rules (for example ``make build/lomnica_clu/6_final_slow.lib``), but none of these
files is handed off.

Timing figures inside the block that rest on the SRAM macros' typical-only model are estimates, and so are the
corresponding arcs of the Liberty views.
