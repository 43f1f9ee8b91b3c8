=========================
Lomnica-CLU design review
=========================

The first plan was checked against the statement of work before any design work, by working concrete cases through
it and recomputing its budgets. Each fault that could be shown with a failing case is listed below, with the change
that the Lomnica-CLU specification now carries and the test or run that covers it. Bench runs are the testbench's
``+test=`` names.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Link 0 sends the marker for bucket 9 and link 1 a hit of 9 at time 3. With the tie left free, the marker can
       leave first and close bucket 8, the reader starts on 8, and the hit (253 is within the window of 8's latest,
       247) is written into 8 while port 1 reads it. The tie also cost a root cycle in every bucket with an empty
       link, 16/17 = 0.94 hits per cycle.
     - serious
     - Keys 2b for a hit and 2b+1 for a marker, the lower key first and input 0 on a tie. A marker for b facing a hit of
       b+1 is dropped as the hit leaves.
     - bench run late_hits, with an assertion that no write lands in a closed bucket
   * - 2
     - Moved hits raised the previous bucket's latest time, so the result depended on order. With B-1's latest at 235,
       window 30 and hits at 5, 12, 20 and 28 in B, all four move back in that order and only two in reverse order.
     - serious
     - latest(B-1) is the maximum of B-1's own hits, final when B starts. Moved hits never change it.
     - bench run late_hits (one shower across a bucket edge, sent in both orders)
   * - 3
     - An APB map write on port 0 and a reader lookup on port 1 of the same entry in one cycle, which the macro leaves
       undefined.
     - serious
     - The port 0 arbiter holds the write while port 1 reads that entry. The interface states the outcome.
     - bench run map_traffic
   * - 4
     - Words 1 to 31 buckets behind were accepted. A stray word of bucket 17 while B is 20 is written into a closed
       bucket, and a link that restarts at bucket 0 while B is 40 closes 23 buckets at once.
     - serious
     - Each link accepts only its last bucket or the next and counts the rest. The distributor extends bucket numbers
       and drops stale words.
     - bench run errors
   * - 5
     - One silent link stalls the sector. Its merge node never holds two words, ready falls on all four links and no
       bucket closes, and a ``clk`` reset does not help.
     - serious
     - CTRL.link_enable per link, a disabled link is left out of the merge, and a silence counter sets a status bit.
     - bench run silence
   * - 6
     - Two rows that stay busy through the split and hand-off cannot reach 0.98. A bucket of 16 hits with a 6-hit split
       and then one of 8 hits frees row 0 at cycle 37, the reader idles from 24 to 31, and 24 hits take 32 cycles.
     - serious
     - A finished row is copied into one of two result banks in one cycle and cleared. The splitter and averager work
       from the banks.
     - bench run workload (``FIGURE hits_per_cycle`` at least 0.98, after the queue has filled)
   * - 7
     - The reader could fall 63 buckets behind while buckets were compared modulo 64, so "oldest closed" picked
       bucket 12 before buckets 3 to 11 and clusters left out of order.
     - serious
     - The reader and the release follow their own pointers on internal bucket numbers. Only link words are compared
       modulo 64.
     - bench run backlog
   * - 8
     - First-match cells without merging split a shower whose hits arrive in an unlucky order (columns 5, 7, 6 give two
       touching clusters).
     - serious
     - None in the cells, because the statement of work defines first-match cells. With finding 1 fixed the order
       depends only on the word lists, so the model predicts the result, and the workload run reports how often it
       happens.
     - bench run late_hits (the 5, 7, 6 shower in both orders, against the model)
   * - 9
     - The outline and the bay did not fit. 2,540 x 1,020 um at 46% needs 14.2 um2 a cell where sky130hd with scan gives
       about 10. The real netlist gives about 2,390 x 956 um, where the stacked maps leave channels near 20 um and a bay
       of about 400 um alone would start near 90%.
     - serious
     - Outline from the measured scan-inserted area at RTL freeze, channels sized per face, macro stages and the APB
       side placed in the channels, and the bay to start at 60% or less.
     - floorplan check (46% over the core less macros, density of each region)
   * - 10
     - Queue column B in R0 and MX showed its read address pins to the block's east edge, 650 um from the reader, and
       its write face to the bay.
     - minor
     - Column B mirrored, MY to the south and R180 to the north.
     - floorplan check (macro orientations)
   * - 11
     - The IR budget was taken at the typical corner (36 mV), while the targets hold at ss, 1.60 V, 100 C (32 mV and
       12% more macro current). A uniform load also understated the met5 drop, which is about 12 mV with the load in the
       bay.
     - minor
     - The analysis corner is ss_100C_1v60 and the budget 32 mV per rail.
     - sign-off ir at the slow corner
   * - 12
     - The half-cycle read budget ignored the skew between a macro's clock pin and its capture registers. The 0.7 ns
       allowed over the strip would leave 4.2 ns.
     - minor
     - Each macro and its capture registers on one clock leaf, with 0.1 ns of skew or less.
     - skew script (macro clock pin to capture registers)
   * - 13
     - A ``clk`` reset asserted just before an edge could change a macro address inside its sampling window and write a
       map entry at a wrong address, though the map is kept across a reset.
     - minor
     - No flop that drives a macro address or data pin has an asynchronous reset.
     - RTL structure check, bench run reset_clk (reset in mid map write)
   * - 14
     - ECO hold repair with plain buffers. A ``dlygate4sd3_1`` (361 ps at ff) needs about seven ``buf_1`` in a frozen
       placement.
     - minor
     - The ECO repairs hold with ``clkdlybuf4s25`` and ``clkdlybuf4s50``.
     - ECO run record
   * - 15
     - The first plan's bay at 60%, the density set for row 9. The logic that belongs in the bay takes about
       460,000 um2 after scan and the bay holds about 630,000 um2, so 60% would place about 82,000 um2 of it in the
       channels, which carry every bus between the macros and the bay. Run 001 let the placer do so: rows and banks
       spread as far as the APB channel, and the trial global route overflowed by 35,819 tracks with 13.0% of the
       die over capacity.
     - serious
     - The bay starts at about 73%. Regions keep each wrapper beside its macro and the bridge and register file in
       the APB channel, graded blockages send the spill into queue column B's middle channel, the map column is
       closed during global placement, and the placement density is 0.73. Run 017: bay 72.8%, trial overflow 780
       tracks on the real tracks (0.5% of the die over capacity), WNS after placement +0.93 ns at ss. Awaiting
       independent review.
     - runs 001 and 017, floorplan check (bay at 75% or less)

Row 15 is a change to the plan made during layout, and unlike rows 1 to 14 it has not yet been reviewed
independently.
