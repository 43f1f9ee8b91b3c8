Runs
====

Every run that decided something about the layout, in order. Each has a record of its own beside this table
(``NNN_name.rst``, with the trial route's congestion map as ``NNN_congestion.png``: overflow from yellow to red,
white above eight tracks), and run 000 is the sizing of CELLS_PER_ROW. Timing is at ss_100C_1v60 after detailed placement,
with ideal clocks and estimated wires, against the 12.5 ns clock with 0.4 ns uncertainty and 5% OCV, scan flops and
clock gates in. Hold is the worst hold slack at the same point. Overflow is the trial global route's total over
met1 to met4, with the adjustments 0.45, 0.35, 0.1 and 0.1. Up to run 012 the router was free to move met3 and
met4 off their tracks once the route stopped improving, and the figure is the one it reported then; from run 013
on the trial keeps to the tracks (run 013's record compares the two). Utilization is the cells with taps over the core less
the macros after detailed placement (46% at the floorplan in every run), followed by the bay's density. Up to run 017 no run went
past the trial global route, so those have no DRC count. Runs 018 and 019 are timed on the extracted final layout
(run 018 by the sign-off, run 019 by the flow), and their overflow and DRC counts are the detailed router's and
the sign-off deck's.

.. list-table::
   :header-rows: 1
   :widths: 5 8 14 7 7 6 8 6 12 27

   * - Run
     - Netlist (cells)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Utilization, bay
     - Note
   * - 000
     - 33,452
     - synthesis
     -
     -
     -
     -
     -
     -
     - CELLS_PER_ROW = 10 chosen
   * - 001
     - 33,452
     - trial global route
     - -0.384
     - -3.30
     - 0.367
     - 35,819
     - not run
     - 51.7%, 57.7%
     - unchanged flow: the bay's logic spread over every channel
   * - 002
     - 33,452
     - trial global route
     - -2.163
     - -150.0
     - 0.335
     - 40,329
     - not run
     - 51.7%, 69.3%
     - regions, graded blockages, density 0.70; rows dragged into the APB region
   * - 003
     - 33,395
     - trial global route
     - -5.575
     - -49.9
     - 0.446
     - 16,980
     - not run
     - 51.2%, 69.2%
     - scan chains by zone; strict membership strands register-file gates
   * - 004
     - 34,205
     - trial global route
     - -0.722
     - -9.11
     - 0.533
     - 8,917
     - not run
     - 51.1%, 68.7%
     - membership by majority
   * - 005
     - 33,789
     - trial global route
     - -2.689
     - -72.5
     - 0.395
     - 25,498
     - not run
     - 51.6%, 71.1%
     - channels sized for the write bus; owner search drags rows again
   * - 006
     - 33,789
     - trial global route
     - -0.558
     - -0.76
     - 0.571
     - 5,498
     - not run
     - 50.3%, 69.5%
     - a cell's owner is the register it feeds
   * - 007
     - 33,789
     - trial global route
     - +0.311
     - 0
     - 0.424
     - 1,640
     - not run
     - 50.1%, 70.0%
     - spill to queue column B only, density 0.73
   * - 008
     - 33,789
     - trial global route
     - +0.152
     - 0
     - 0.371
     - 1,506
     - not run
     - 50.3%, 70.4%
     - APB channel at 38% (57 um)
   * - 009
     - 33,789
     - trial global route
     - +0.166
     - 0
     - 0.412
     - 1,055
     - not run
     - 50.5%, 70.9%
     - pins placed again after global placement
   * - 010
     - 34,129
     - trial global route
     - -0.876
     - -1.67
     - 0.391
     - 459
     - not run
     - 50.0%, 70.4%
     - new RTL; a status count drifts into the map column
   * - 011
     - 34,468
     - trial global route
     - +0.151
     - 0
     - 0.352
     - 935
     - not run
     - 49.9%, 70.8%
     - map column closed during global placement
   * - 012
     - 34,252
     - trial global route
     - -0.273
     - -0.27
     - 0.374
     - 254
     - not run
     - 50.0%, 71.4%
     - no spill in the outer channels
   * - 013
     - 34,624
     - trial global route
     - -0.865
     - -5.99
     - 0.373
     - 1,017
     - not run
     - 50.0%, 71.4%
     - strips fixed, stragglers moved back, trial on the tracks
   * - 014
     - 34,624
     - trial global route
     - +0.874
     - 0
     - 0.391
     - 1,002
     - not run
     - 51.1%, 72.7%
     - setup repair at placement
   * - 015
     - 34,624
     - trial global route
     - +0.942
     - 0
     - 0.352
     - 1,290
     - not run
     - 50.2%, 71.9%
     - APB region into the map column's mouth, rejected
   * - 016
     - 34,624
     - trial global route
     - +0.874
     - 0
     - 0.391
     - 1,002
     - not run
     - 51.1%, 72.7%
     - run 014's flow again, the one now in the repository
   * - 017
     - 34,397
     - trial global route
     - +0.928
     - 0
     - 0.501
     - 780
     - not run
     - 51.2%, 72.8%
     - latest RTL; scan_en held out of the repair, regions removed at hand-off
   * - 018
     - 34,294
     - whole sign-off
     - +1.197
     - 0
     - 0.091
     - 0
     - 0
     - 51.0%, 72.6%
     - first routed layouts; SIGNOFF PASS on the second (port buffers, no and2_0, IR feed points)
   * - 019
     - 34,294
     - finish
     - +0.566
     - 0
     - 0.447
     - -
     - 0
     -
     - a clock leaf for each SRAM read port; timing of the extracted final layout
   * - 020
     - 34,294
     - whole sign-off
     - +0.609
     - 0
     - 0.103
     - 0
     - 0
     -
     - read-port leaves failed clock slew at tt (227 ps); clusters broke clk skew; tree taken back
   * - 021
     - 34,294
     - whole sign-off, ECO
     - +0.884
     - 0
     - 0.086
     - 0
     - 0
     - 51.0%, 72.6%
     - SIGNOFF PASS (base); own buffer for each SRAM clock pin; ECO open on one slew pin and one moved cell
   * - 022
     - 35,233
     - whole sign-off
     - +0.385
     - 0
     - 0.091
     - 0
     - 0
     - 51.0%, 72.6%
     - second review's RTL changes; FAIL on a port without its buffer and on the overflow flags' naming
   * - 023
     - 35,233
     - whole sign-off, ECO
     - +0.734
     - 0
     - 0.092
     - 0
     - 0
     - 51.2%, 72.8%
     - SIGNOFF PASS (base and ECO); port nets held during repair; ECO with frozen cells held, repaired once more after routing
   * - 024
     - 35,233
     - finish (trials)
     - +0.441
     - 0
     - 0.089
     - 0
     - 0
     - 51.2%, 72.8%
     - capture registers of each SRAM read port on buffers of their own; groups met, clk skew or ECO slew broke; not kept
   * - 025
     - 35,233
     - whole sign-off, ECO
     - +0.632
     - 0
     - 0.094
     - 0
     - 0
     - not kept
     - SRAM timing model in flow and sign-off; hold repair pads read-data nets; test_mode slew and port buffers fixed; base PASS, ECO FAIL on frozen placement (input* delay cells), then listed
   * - 026
     - 35,176
     - release run, ECO
     - +0.749
     - 0
     - 0.100
     - 0
     - 0
     - 51.8%, 74.8%
     - release 1.0: link inputs hold back markers 16 buckets ahead of the merge; fresh clone, make signoff and signoff --release on both variants
   * - 027
     - 35,176
     - release run, ECO
     - +0.493
     - 0
     - 0.100
     - 0
     - 0
     - 51.9%, 74.9%
     - release 1.1: 350 spare cells, 39,382 decaps; ECO takes decaps out around its repairs; detours and slew repaired on the routed layout; fresh clone, make signoff and signoff --release on both variants
   * - 028
     - 35,288
     - release run, metal ECO
     - +0.285
     - 0
     - 0.102
     - 0
     - 0
     - 51.9%, 74.9%
     - release 1.2: chip selects held off in test mode by 33 spare cells, wires and vias only, on the kit-update layout; fresh clone, make signoff and signoff --release on all three variants
   * - 029
     - 35,288
     - sign-off power of release 1.2
     -
     -
     -
     -
     -
     -
     - power breakdown of release 1.2 by group and unit: 95.85 mW, 61.8 mW of it in the macros (23.8 mW their clock-pin energy), 10.7 mW clock network
   * - 030
     - 35,071
     - routed, sign-off clocks, slack and electrical
     - +0.943
     - 0
     - 0.100
     - 0
     - -
     - -
     - clk from a trunk with taps per macro column and row: 847 clock buffers against 2,452, nine levels against ten, skew 0.63 ns at ss at global route against 0.43
   * - 031
     - 35,065
     - routed, sign-off on layout A and parts on B
     - +1.097
     - 0
     - 0.100
     - 0
     - 0
     - -
     - revision 1.3: SRAM port clock gates, spares at global route; 76.84 mW (stock tree) and 76.35 mW (trunk) on the base variant, 77.25 mW on eco, against 95.85 mW
   * - 032
     - 35,065
     - release run, eco and base
     - +0.920
     - 0
     - 0.100
     - 0
     - 0
     - 50.9%, 72.2%
     - release 1.3: SRAM port clock gates, spares at global route, the builder's tree; 77.74 / 76.84 mW against 95.85 mW; fresh clone, make signoff and signoff --release on both variants
   * - 033
     - 35,065
     - release 1.3 timed at 10 ns, eco and base
     - -1.484
     - -502.3
     - 0.100
     - 0
     - 0
     - 50.9%, 72.2%
     - the 100 MHz grade on release 1.3's layouts: 797 (base) and 1,176 (eco) failing endpoints, by class row loop, map port 0, reset recovery, other registers and ports
   * - 034
     - 35,944
     - routed, eco and base, at 10 ns (trials b14a, ctsA to ctsD, L1 to L6)
     - +0.327
     - 0
     - 0.062
     - 0
     - -
     - 52.7%, 74.6%
     - revision 1.4: the row loop's shared subtractor, map port 0's request register, the reset tree, row branches and gate buffers in the tree, the cell LEF with its cuts, synthesis at 10 ns at the longest effort; L6 is the release layout
   * - 035
     - 36,085
     - release run, both grades on eco and base
     - +0.584
     - 0
     - 0.097
     - 0
     - 0
     - 47.00%, 74.5%
     - release 1.4: 80 MHz signed off on both variants, 79.42 / 78.45 mW; at 100 MHz no failing endpoint (+0.584 / +0.682 ns at 10 ns), power and drop pending on the locked workload's period; skew 0.742 / 0.714 ns and 47.00% at the floorplan missed
   * - 036
     - 35,823
     - release run, both grades on eco and base (trials A to I before it)
     - +0.427
     - 0
     - 0.085
     - 0
     - 0
     - 51.9%, 73.9%
     - release 1.4 signed off again: synthesis in four tries, register gate buffers before the tree, each macro gate fed from the level that matches its registers, port buffers restored after global placement; 46.99% at the floorplan; skew 0.470 / 0.420 ns (sign-off) and 0.437 ns over every sink (own check); 80 MHz signed off on both variants, 79.59 / 78.63 mW; 100 MHz power and drop pending on the locked workload's period
   * - 037
     - 35,198
     - release run, both grades on eco and base (a first release run stopped on a port buffer's loop)
     - +0.272
     - 0
     - 0.085
     - 0
     - 0
     - 52.0%, 73.4%
     - release 1.5: the register file ends an access whose request falls, link inputs judge a word by the enable of its take, merge FIFOs bound the marker lead at 16, the bank turn and split records reach the small-bucket rates; restored port buffers keep the port on its net; 80 MHz signed off on both variants, 80.04 / 79.01 mW; 100 MHz power and drop pending on the locked workload's period
   * - 038
     - 35,710
     - release run, both grades on eco and base (a trial layout before it missed 10 ns on the ECO and the utilization band)
     - +0.520
     - 0
     - 0.080
     - 0
     - 0
     - 52.3%, 73.9%
     - release 1.6: bank turn of h + 6 + c from the splitter's pass and on an empty copy, four split records, averager reads during split write-back, collector ranks by time and entry and keeps the bucket field once; setup repair on the extracted wires before the freeze and in the ECO; 80 MHz signed off on both variants, 80.10 / 79.06 mW; 100 MHz power and drop pending on the locked workload's period
