=========================
Lomnica-CLU design review
=========================

The first plan was checked against the statement of work before any design work, by working concrete cases through
it and recomputing its budgets. Each fault that could be shown with a failing case is listed below, with the change
that the Lomnica-CLU specification now carries, or the reason for leaving the design as it is, and the test or run
that covers it. Bench runs are the testbench's ``+test=`` names.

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
       b+1 is dropped as the hit leaves (row 33 keeps this for a marker on input 1 only).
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
     - Each macro and its capture registers on one clock leaf, with 0.1 ns of skew or less. Not met at ss as built:
       one leaf a read port met it (run 019) but broke the sign-off's clock slew limit (run 020), so each macro clock
       pin has a buffer of its own beside the nearest leaf instead, which leaves up to 0.295 ns at ss (run 023). The
       budget was withdrawn for the SRAM timing model (rows 34 to 37).
     - skew script (macro clock pin to capture registers, as information since row 37)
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
       tracks on the real tracks (0.5% of the die over capacity), WNS after placement +0.93 ns at ss. The review of
       the change found the faults in rows 16 to 27 and no fault in the area and density arithmetic itself.
     - runs 001 and 017, floorplan check (bay at 75% or less)
   * - 16
     - At the real pace of two cycles a bucket, a bucket that is empty on every link still costs a word at the root
       and a distributor cycle, so the block takes at most (1 + p)/2 hits a cycle, p the share of non-empty buckets.
       Poisson buckets of 2 hits are 13.5% empty, so at most 2 of every 2.135 root words are hits (0.937). Eight hits
       on one link and then three empty buckets take 12 cycles (0.67).
     - serious
     - None. The statement of work's sustained rate is measured on the workload of 8 to 32 hits a bucket, where
       markers are rare. At the real pace the links buffer what the root cannot take. The specification
       (Throughput) and the integration notes (Links) state the limit.
     - bench runs workload (0.9999) and real_rate (below the limit, links keep pace)
   * - 17
     - A bank must be free before its row's next bucket starts, so s(n+2) >= s(n-2) + h + 6 + c for buckets of h hits
       and c clusters. Buckets of 2 hits with two single-hit clusters run at 0.80 hits a cycle.
     - serious
     - None. The specification gives the condition 3h >= 6 + c for no stall and says that small buckets at the real
       pace run below one hit a cycle.
     - bench run real_rate (mean occupancy flat, links keep pace)
   * - 18
     - The splitter's re-reads take queue port 1 from the reader whenever both work in one queue, which is common at the
       real pace. With flagged clusters of k hits at the workload's 0.0345 splits a hit, the rate is at most
       1 / (1 + 0.0345 k).
     - serious
     - None. The specification states the loss together with the split load of row 19.
     - bench run workload (619 splits)
   * - 19
     - The rate holds only while a bucket's scan cycles and re-read hits do not exceed its hits. Buckets of 16 hits
       with four flagged clusters of 4 hits need 20 cycles, so at most 0.8.
     - minor
     - None. The specification states the condition.
     - bench run workload
   * - 20
     - The occupancy check was weak. A single run of 600 buckets sat exactly at its bound of 16, and its growth check
       compared the highest samples of the two halves (16, then 7), so it could not bind.
     - minor
     - The real_rate run sends 1,800 buckets, requires the mean occupancy of its last third to stay within one bucket
       of the middle third, and bounds PEAK at 32, half the bucket table. Measured: mean 5.9 and 6.4, PEAK 21.
     - bench run real_rate
   * - 21
     - Run 017's trial route left 481 tracks of overflow in the APB channel beside the mouth of the map column's
       middle channel, at 118% of what detailed routing can fill in its tightest spot.
     - serious
     - None needed. The first full routed layout (run 018) was detail-routed with no violation left by the router
       and passes the sign-off's routing and antenna checks.
     - run 018, sign-off routing
   * - 22
     - Several wrapper regions lie in channels that graded blockages close, and the specification said that queue
       column A shows its whole read address to the bay.
     - minor
     - None in the flow. The floorplan cuts every wrapper strip out of the channels before it adds the blockages,
       which only cap the density of other cells during global placement. The text now says so, and that 5 of the 9
       ``addr1`` bits and ``csb1`` face the bay, ``addr1[1:0]`` the middle channel and ``addr1[8:7]`` the outer face.
     - floorplan check, region report of run 017
   * - 23
     - The IR budget gave the whole 32 mV to the block and none to the chip grid. The sign-off uses met5's resistance
       at nominal temperature, about 1.24 times lower than at 100 C.
     - serious
     - The block's own static drop from its met5 strap ends at ss is held to 16 mV (1%), leaving 16 mV for the chip
       grid. Measured 11.0 mV (0.69%). The hot figure is estimated at 1.24 times the met5 part, at most 13.6 mV.
     - sign-off power and ir on the routed layout (figure against 16 mV)
   * - 24
     - A reset of one domain alone could complete an APB access with wrong data or issue a write, if the held words
       were reset (a reset response returned for a performed read, or an access on address 0 with data 0 after a
       ``pclk`` reset).
     - serious
     - None in the RTL. The bridge's held address, direction and write data and the register file's held response
       have no reset, so the response is that of an access that was performed, and a request seen after a ``pclk``
       reset is the master's access. The specification states this and the reason.
     - bench runs reset_clk and reset_pclk
   * - 25
     - The register file's release rule and the reset of its request synchroniser were not stated, and the interface
       gave a request raised before ``rst_n`` fell two outcomes, refused in cycle 2 and free.
     - minor
     - The interface gives the rule from the RTL, applies the cycle-2 refusal to such a request and leaves the outcome
       free only for a request raised after the release. An access started in the two ``pclk`` cycles before the
       bridge sees ``core_ready`` low ends with ``apb_slverr``.
     - bench run reset_clk (a request still high at the synchroniser's first valid level is refused)
   * - 26
     - A map write between the reader's lookup and the splitter's re-read changes the split parts, while the
       specification said that stalls never change what clusters are.
     - minor
     - None in the RTL. The parts take the entry at the re-read, documented as free, and the sentence is removed.
     - no run, since map_traffic rewrites entries in traffic only with their own values
   * - 27
     - The specification said that each scan chain crosses each macro column once, but ``scan_in`` and ``scan_out`` are
       both on the east edge.
     - minor
     - None in the stitch. The text now says that a chain crosses each column east of its first flop twice.
     - floorplan check (scan chains)
   * - 28
     - Link 2's only word of bucket 11 is a format error, so its first word of bucket 12 is out of sequence, and so is
       every word after it until the six-bit field reads 10 again, 64 buckets later. The merge holds the other links
       meanwhile, the link then rejoins 64 buckets out of step, and the error counter stops.
     - serious
     - A word 2 to 31 buckets ahead is dropped, counted and kept as a gap, and the next word in step with it rejoins
       the link. Two successive words in step with each other but behind the link make it lost (STATUS.link_lost):
       the merge stops waiting for it, its words are counted, and a ``clk`` reset restarts all links. The interface
       gives what cannot be told modulo 64 and when software must restart the links.
     - bench run errors, second phase, which fails on the old link input (watchdog, links stuck)
   * - 29
     - An APB map write is granted on port 0 and ``rst_n`` falls 0.2 ns before the edge that loads the macro's
       inputs. The arbiter clears at once, the address multiplexer and chip select switch inside the sampling window,
       and a kept map entry is written wrongly. Zero-delay simulation and timing analysis both miss it.
     - serious
     - The ``clk`` reset is asserted through its synchroniser as well as released, so every macro pin changes only
       after a rising edge and every path from the reset is timed. ``rst_n`` must be low for three ``clk`` cycles.
     - bench run reset_clk (a reset 0.2 ns ahead of each of twelve edges of a map write) with an assertion beside
       each macro that fails when a pin changes in the low phase of ``clk``; it fails on the old synchroniser
   * - 30
     - With both banks free, the output stalled and closed buckets of one hit each, the reader starts a bucket a cycle,
       so buckets 2 to 6 are issued before both banks are full, and bucket 4 lands in row 0 among bucket 2's clusters.
     - none
     - None in the RTL. The reader counts the buckets that each row holds and starts one on a row that is not empty
       only while the row holds a single bucket and its bank is free, so bucket 4 waits.
     - bench run backlog, second phase (one-hit buckets with the output held), which fails, with the rows' check that a
       first hit never lands on an active row, when the single-bucket condition is taken out
   * - 31
     - A ``pclk`` reset falls just before the ``clk`` edge at which the core takes the held address and data of a map
       write. If the held words were reset, bits clearing at slightly different times would make the core write a
       wrong entry or register.
     - none
     - None in the RTL. The held words have no reset (row 24), and the bridge raises a new request only after its
       synchronisers have seen the acknowledge low. An assertion now fails the run if a held word changes in the low
       phase of its own clock.
     - bench run reset_pclk (a ``pclk`` reset ahead of each of twelve ``clk`` edges of a map and a WINDOW write); the
       assertion fails on a bridge with reset held words
   * - 32
     - Each link sends one hit in every even bucket and a marker in every odd one, one hit a cycle in all. The root
       spends a fifth cycle on every combined marker, and the distributor one on every skipped bucket, so the block
       takes 0.80 hits a cycle and the links fall behind without limit.
     - serious
     - A marker is overwritten by a later word of its own stream, in the link input and at the tail of each merge
       FIFO, and the distributor opens two buckets a cycle. Only runs of three or more empty buckets still cost
       cycles.
     - bench run real_rate, second phase (0.9991 hits a cycle, 0.7992 on the old design)
   * - 33
     - Link 0 sends a marker for 5 and then hit a of 6, link 1 a hit of 5 and then hit b of 6. By row 1's drop rule b
       leaves while the marker is dropped, so the order is b, a, against the rule that link 0's hits of a bucket come
       first. Once markers can be overwritten the order also depends on timing.
     - serious
     - A marker on input 0 facing a hit of the next bucket on input 1 is dropped alone, and the hit waits for input
       0's next word, at both levels. The merged hit order is by bucket and link whatever the timing, and the model
       follows it. Row 1's rule stands for a marker on input 1.
     - bench run late_hits, second phase, with random gaps on the links, which fails on the old merge node
   * - 34
     - Once the 0.1 ns skew budget between a macro and its capture registers was withdrawn, nothing bounded the hold
       of a read-data capture register against the macro's rising edge. The kit's Liberty has falling-edge arcs only,
       so static timing checks that hold against the falling-edge launch, with about 6.6 ns of slack, while the kit's
       simulation model lets ``dout`` change an arbitrary time after the rising edge. A register clocked 0.3 ns after
       its macro, as run 023 has, takes wrong data if the macro holds its output for less than that.
     - serious
     - The SRAM timing model adds a rising-edge arc of 0 ns beside each falling-edge arc of ``dout``, so the sign-off
       checks this hold with propagated clocks and OCV. The layout's hold repair pads the short read-data nets.
     - sign-off hold at every corner on the frozen design and the ECO with the model in place (run 025 and the
       release run); run 025 records each port's worst hold before (-0.069 ns) and after
   * - 35
     - The first replacement of the skew budget, a plain 1.0 ns setup margin on SRAM paths, had no SRAM data behind
       it, and its derivation did not add up.
     - serious
     - The margin is in the SRAM timing model instead: read delay and input setup at three times typical, against
       1.8 to 2.4 times for the kit's logic cells from tt to ss, at every corner.
     - sign-off setup at every corner with the model in place (run 025 and the release run)
   * - 36
     - Hold on the SRAM input pins rests on an uncharacterised typical figure (-0.056 ns in every view of the
       family), with only the 50 ps hold uncertainty beyond it.
     - minor
     - Input hold is 0.1 ns longer than typical in the SRAM timing model.
     - sign-off hold at ff on the frozen design and the ECO (run 025 and the release run)
   * - 37
     - The withdrawn budget still stood in the specification, in the skew script's exit status and as an open sign-off
       item.
     - minor
     - The specification derives the model's allowance in its budget table, the skew script reports
       macro-to-capture skew without failing on it, and the open item is gone.
     - the landed documents and the release run's ``make signoff``
   * - 38
     - Links 0 and 1 send only markers, links 2 and 3 a hit each in every even bucket, and the output is held for
       240 of every 700 cycles. A link input overwrote a waiting marker with the link's next word without limit, so
       links 0 and 1 were never held back while links 2 and 3 were, and fell 32 buckets out of step with them. The
       last marker of links 0 and 1 (bucket 601) then met a hit of bucket 538 at the root and was dropped as the
       marker of the bucket before, and the merge waited for ever. With link 2 sending more words than it can take,
       a bucket's hits left as two clusters. No status or counter showed either.
     - serious
     - A link input overwrites a waiting marker only while it is less than 16 buckets ahead of the newest bucket that
       the merge has passed on, and otherwise waits, so its ``hitN_ready`` falls.
     - bench runs stalls and silence, new phases (see the specification, section Verification), which fail on the
       old link input
   * - 39
     - Release 1.0 fills every free site with plain fill, so the block holds no decoupling capacitance of its own
       and the chip must supply all of it.
     - minor
     - Decap cells go into every free site before detailed routing (about 1.4 nF by an estimate from the
       cells' transistor sizes), and plain fill into what is left after routing.
     - run 027: the decap report, the router's and the sign-off's DRC and LVS
   * - 40
     - Release 1.0 holds no spare cell, so any later fix of the logic needs new placement.
     - minor
     - 25 groups of 14 combinational cells each, 350 cells in all: two at each SRAM's port faces, 13 on a grid over
       the channels and the bay, inputs tied, outputs open, fixed.
     - the floorplan check after detailed placement and its two bad inputs (CI), run 027
   * - 41
     - The sign-off's rtl check leaves 18 of 30,434 compare points of the frozen design and 20 of the ECO to 20,000
       random cycles in release 1.0 (20 and 21 in run 027), all in the averager's products (``partial`` and
       ``seed_product``). Synthesis builds the
       products as Booth-recoded adder trees, which share almost no inner points with the RTL's plain products,
       and the check's solver stops at its conflict limit on the middle bits. The 80 product cones are the same in
       both variants, yet the open bits differ, so the open set follows the solver's budget, not the netlist.
     - minor
     - The project's equivalence checker proves both routed netlists equal to the RTL at every output and macro pin
       (548 compare points, none undecided), with registers free and ``scan_en`` at 0. It gives no verdict register
       by register, and the sign-off's note stays as it is.
     - ``make equivalence-final`` and its bad input, in ``make signoff``'s own checks (run 027)
   * - 42
     - The hand-off Liberty views hold ``scan_en`` constant in both modes and give it no arc, so the chip cannot time
       the enable's switch between shift and capture across about 10,000 scan flops and the clock gates.
     - serious
     - A third view, with ``scan_en`` free, ``test_mode`` and the resets held at 1 and the functional clock periods,
       gives ``scan_en`` setup and hold arcs to ``clk`` and ``pclk`` at every corner from the ECO database.
     - ``make handoff`` with the SDC read-back (run 027)
   * - 43
     - A spare scan flop kept off the chains fails the chain trace ("scan flops on no chain") and the floorplan
       check's reach of ``scan_en``, and one with its clock tied is an unclocked register for the constraint checks.
     - serious
     - No spare flop. The spares are combinational only, and the specification gives the reason.
     - the scan shift run and the floorplan check on the final netlist, the sign-off's constraint check (run 027)
   * - 44
     - The kit's decaps are core cells, not spacers, so removing the fill leaves them. The ECO's legalizer then finds
       only one- and two-site gaps for 482 replacements that grow by up to a site, and the antenna repair has no room
       for its diodes.
     - serious
     - Decaps carry the prefix ``decap_``. Before a diode is legalized the decaps under it go, and if it still
       overlaps a cell, so does the nearest decap at least as wide. The ECO takes every decap out before each round
       of repair and puts back those whose sites stay free before detailed routing. The counts are reported. The
       sign-off's check of the frozen layout does not compare decaps and refuses an exception that matches no
       change, so the exception's reason names ``decap_`` and the count instead of listing it.
     - the ECO record of run 027 and the sign-off's frozen check on the ECO (``decap_*`` listed, it failed as
       matching no change)
   * - 45
     - The bay stood at 74.8% after placement against the floorplan check's 75% bound, and a dozen spare groups in
       the bay would fail it.
     - serious
     - The spares have an area budget: five groups in the bay (0.07% of it), the rest in the channels. The bound
       stays at 75%.
     - the floorplan check after placement (74.9%), and global-route overflow (run 027)
   * - 46
     - A macro's ``csb0`` and ``web0`` face is the macro's full width from its ``csb1`` face, and met1 to met4 are
       blocked over the macro, so one group per macro cannot gate both chip selects in a metal-only change without
       a detour of about a millimetre. ``test_mode`` reaches only the two reset synchronisers.
     - serious
     - Two groups per macro, one at each port face, each with an ``or2_2`` to hold a chip select off with
       ``test_mode`` and buffers to re-drive ``test_mode`` locally. The floorplan check holds each within 30 um of
       its chip select.
     - the specification's spare table and the floorplan check; the change itself is for release 1.2
   * - 47
     - The floorplan check's bad input for the spares needs a stage that CI builds.
     - minor
     - The spares go in at detailed placement, which CI builds for the other floorplan cases, and both spare cases
       run there.
     - CI run
   * - 48
     - Gating the chip selects with ``test_mode`` in release 1.2 makes the netlist differ from the reference
       whenever ``test_mode`` is 1.
     - minor
     - Superseded. Release 1.2 compares ``test_mode`` against the resynthesised patched RTL and holds only
       ``scan_en`` (see below the table). Nothing changes in release 1.1.
     - the equivalence of the metal variant, run 028
   * - 49
     - The first spare placement put a grid group among the bay's spill in queue column B's middle channel and grew
       the queues' port-1 groups towards the channel's mouth. The worst setup slack before repair at global route fell
       from -0.204 ns to -1.383 ns, on adder nets that the route sent round the mouth, and the repair left -1.31 ns.
     - serious
     - The queue columns' grid points stand 60 um in from their outer ends, and each face group grows towards its
       macro's middle, away from the mouth (-0.545 ns before repair, -0.012 ns after).
     - run 027, global route of the frozen design
   * - 50
     - In the ECO on the decap-filled layout the repair found no free site near a new buffer and put it where one was
       free, up to 400 um away, and the legalizer moved cells up to 894 um. The nets followed: 188 slew violations
       after routing and setup missed by 1.85 ns, later by up to 9 ns on a scan path.
     - serious
     - The ECO takes every decap out before each round of repair and puts back each one whose sites are still free,
       in its own place, before detailed routing (464 stay out).
     - the ECO of run 027 and the sign-off on it
   * - 51
     - The ECO's incremental global route reroutes untouched nets around its congestion, and sent one whose pins lie
       50 um apart round half the die.
     - minor
     - After each detailed route the ECO routes again every net of up to eight pins whose wire is over twice its
       bounding box and 100 um more, as if capacity had no limit, and the router fits it in.
     - the ECO trials of run 027 (one net), and the release ECO (none)
   * - 52
     - The first sign-off of the revision found one pin of the frozen design over the slew limit, 0.772 ns against
       0.75 ns at ss on ``_42459_/B``: the route gave its six-pin net 2,203 um of wire for a 565 um box.
     - serious
     - The finish stage routes again every net of up to eight pins whose wire is over twice its bounding box and
       100 um more, then extracts at ss and repairs any slew or capacitance still over its limit before the fill.
       The ECO uses the same detour check.
     - the sign-off's electrical check of run 027 (one net routed again, no violation left)

   * - 53
     - The planned exit from test mode (resets asserted, then ``test_mode`` to 0) leaves the ``clk`` reset
       synchroniser's two stages, which have no reset and sit on a chain, holding chain data. With ``scan_en`` still
       1 they keep shifting, the ``clk`` domain can leave reset when ``test_mode`` falls while ``rst_n`` is low, and
       the port-0 flops then write the map with the OR no longer holding the chip select.
     - serious
     - The exit order is ``scan_en`` to 0, both resets asserted with ``test_mode`` at 1, at least three edges of each
       clock, then ``test_mode`` to 0 and the release. The integration notes give it and both testbenches use it.
     - the gate-level test-mode simulation of the metal netlist (every word kept) and the RTL bench's test-mode run,
       run 028
   * - 54
     - No spare group lies inside a queue column's span, so a ``test_mode`` run from one group to a far face is about
       640 um on one ``buf_4``, 0.74 to 0.82 ns at ss on the update's rules against the 0.75 ns limit, and a
       metal-only change cannot add a repeater.
     - serious
     - Each face group takes ``test_mode`` from the nearest net of its repaired tree along the north edge and drives
       it again, and the grid groups repeat the runs down the channels. The ECO extracts every segment and stops
       above 0.675 ns. The APB channel as one 780 um segment reads 0.965 ns, and is the check's bad input.
     - the ECO's segment report (worst 0.472 ns) and the sign-off's electrical check of the metal variant, run 028
   * - 55
     - met4 is the top signal layer and no diode can go in, so a met4 antenna fault on a new run into a spare's input
       has no repair.
     - minor
     - The test_mode nets are held to met1 to met3, and the router cures antennas with bridges alone. No test_mode
       net has met4 wire.
     - the sign-off's antenna check of the metal variant, run 028
   * - 56
     - A chip-select assertion in the existing scan shift bench would fail by design on the stitched netlist in CI and
       on the frozen netlist, which keep the old chip selects.
     - minor
     - The test-mode simulation is a bench and target of its own on the metal netlist. The kit-update netlist is its
       bad input and fails with chip selects at 0 and 2,024 words changed.
     - ``make test-mode-sim`` and ``make late-cases`` in ``make signoff``, run 028
   * - 57
     - The configuration fixed ``design = "design.json"`` for every variant, and included files add up without
       overriding one another, so the metal variant could not name the patched design.
     - minor
     - ``design`` moved into each variant's file. The shared settings moved into a file of their own, which the base
       and eco variants and the metal variant's own configuration include.
     - ``signoff validate`` and the sign-off of all three variants, run 028
   * - 58
     - The floorplan check had only met placed stages. On the routed release database it judged utilization with
       the decaps counted, read the wires' layers with a call that the routed database does not offer and stopped,
       and traced chains that carry hold buffers that its trace does not follow.
     - minor
     - On a routed layout the check skips utilization with a line that says so and reads layers through the wire's
       shape iterator. The release database is checked with the chains left to the scan and test-mode simulations.
     - ``make metal-floorplan-check``, run 028
   * - 59
     - The kit-update ECO was rebuilt by file dates, so a new checkout with a reused build folder ran it again (with
       the same result, byte for byte).
     - minor
     - The ECO, like the metal ECO, has a stamp with the sha256 of its inputs.
     - run 028 from an empty build folder
   * - 60
     - The sign-off runs at most twelve bench runs and lets the bench read only the design's ports, and the design
       file had twelve.
     - minor
     - The test-mode run follows the reset_pclk run in the same simulation (``+then=test_mode``). The chip-select
       monitor, bound into both SRAM models, is a file of its own that the project's runs add and the sign-off's
       design file leaves out, after the sign-off's design check refused the bench with the bind in it. There the
       run sees a chip select only through the map's contents.
     - the sign-off's design check and bench on the metal variant, ``make patched-bench`` in CI, run 028
   * - 61
     - In the four-state simulator a deselected SRAM model reads X, which sets off the rows' assertions within a few
       cycles, so the RTL test-mode run there writes the queues but never reads them or the map. Dropping the OR on a
       read port passes that run.
     - minor
     - No fix in the simulator's run. The gate-level test-mode simulation reads all twelve pins. The sign-off's bench
       sees no chip select, so a mutant that drops the OR at a read port or a queue's write port can survive there.
     - ``make test-mode-sim``, run 028
   * - 62
     - Setup at ss fell from +0.749 / +0.620 ns (run 026) to +0.493 / +0.287 ns (run 027). The spare cells change the
       clock tree builder's result (2,726 clock buffers for 2,496, 218 ps of skew for 124), and the repairs after the
       tree then buffered the long run from the APB channel to queue column B's middle channel with ten cells for
       six. No group lies on the worst paths' wires, and with the spares taken out the tree is release 1.0's.
     - minor
     - None in release 1.2: the cause is no misplaced group or decap region, and moving a group only draws another
       tree. Putting the spares in after the last repair would restore release 1.0's tree, and is left for a later
       layout revision.
     - the release record of run 028, section Setup since 1.0

   * - 63
     - Leaves sized to the 150 ps clock-pin slew at tt on the kit's rules fail on the eco variant, which is signed
       off on the update's rules (12% more wire capacitance) against the same limit and whose ECO resizes no clock
       cell. A ``clkbuf_8`` leaf at 148 ps and 80 fF comes to about 158 ps. ``sdlclkp_1`` at a macro clock pin (6.9 fF
       of a 14 fF budget at tt) leaves about 7 fF for wire.
     - serious
     - The macro gates are ``sdlclkp_2`` beside their pins. The builder's leaves stay at 50 um across and are held
       to about 135 ps at tt on the kit's rules, and the tree report and the eco variant's sign-off read them on the
       update's rules: 121 ps at the worst register clock pin and 139 ps at the worst macro clock pin at tt.
     - the sign-off's clocks check on the eco variant and the tree report at tt on both rule sets, run 032
   * - 64
     - Put in after the routed repair, the spares would break spacing to the wires as decaps do. Moved off detailed
       placement, the floorplan check's spare cases find no group (one errors, the other passes for the wrong reason)
       and the check fails on a clean build.
     - minor
     - The spares go in at global route after its last repair and before the decaps. The spare check and both bad
       inputs run on that stage, a third bad input puts the groups in at detailed placement, and CI builds through
       the tree and global route.
     - ``make ci-cases`` in CI and ``make check-floorplan`` in ``make signoff``, run 032
   * - 65
     - The final netlist is flat and only registers keep hierarchical names, so a sum of the sign-off's instance
       power by name cannot put combinational, repair, clock and hold cells into a unit.
     - minor
     - The breakdown puts each unnamed cell into the unit of the registers in its fan-in and fan-out cones, by
       majority, and a clock cell into the unit of its sinks where they are of one unit. It prints the share that it
       could not place (0.000 mW in every run so far).
     - run 029 and the release record of run 032
   * - 66
     - With the power goal and the workload in the locked limits, release 1.2's commit fails the lock check and the
       goal when signed off against the new lock, though the chip has that database.
     - minor
     - Release 1.2's sign-off is its run 028 record. Its commit builds as before, and a sign-off of it against the
       new lock serves comparison only. The README says so.
     - the README's releases section
   * - 67
     - The reason given for the macro gate's enable timing was wrong. The gate's enable setup at ss is 0.41 to 1.46
       ns and its clock pin about 0.33 ns ahead of the macro's, so the enable check is 0.43 to 1.5 ns tighter than
       the chip select's. At ff the gate adds 0.035 to 0.05 ns to the macro clock (input hold +0.103 ns could fall
       to about +0.05 ns before repair), at ss about 0.12 ns.
     - minor
     - The SRAM slack report gives each gate's enable setup and hold beside its chip select, and input hold at the
       macro pins per port at ff. A port whose clock pin no gate drives fails it.
     - the SRAM slack reports of run 032
   * - 68
     - The ECO's legalizer takes locked cells as plain obstacles, and put two hold cells that had grown into
       ``clkdlybuf4s25_1`` against a tie cell, so the ECO stopped on its placement check (padding).
     - minor
     - While the grown cells move, a blockage one site wide stands on each side of every locked tie cell.
     - the ECO of run 031 and of the release, run 032
   * - 69
     - The router's antenna repair placed a load cell against a spare group's tie cell at ``u_map_lo``'s ``web0``,
       which only the ECO's placement check saw.
     - minor
     - The detailed-route stage sets the tie cells' padding before routing and checks the placement after it.
     - the detailed-route stage of run 031 and run 032
   * - 70
     - The floorplan check reads its stage from the database's file name, so a spare case built from global route
       and saved under the case's name was judged as a placed design and failed on "spare cells before global
       route", not on the fault that it carries.
     - minor
     - A case names its stage, the copy's file name starts with it, and each case expects its exact message.
     - ``make ci-cases``
   * - 71
     - The clock trunk of run 030 met timing, clocks and electrical on both variants, but the first release run's
       DRC failed on ct.1_b: the router laid its li1 to met1 via on two set flops' ``SET_B`` 0.13 um beside a cut
       that the cells' GDS has and the kit's LEF leaves out, and the two cuts merged into one 0.30 um long. A copy
       of the LEF that declared that cut made it worse, with 13 such merges on other pins of the set flops.
     - serious
     - Release 1.3 keeps the builder's tree, whose routing on the same placement is clean. The trunk stays in the
       history and needs either a router that sees the cells' cuts or a repair of such vias after routing.
     - the DRC of the first release run, and the sign-off's DRC of run 032
   * - 72
     - The gate-level test-mode simulation's bad input bypasses one chip select (``u_queue0`` port 0) only, and the
       four-state RTL run writes the queues but reads neither them nor the map, so the read-port holds are seen only
       by the gate-level run and not by a bad input of their own.
     - minor
     - None in release 1.3. The gate-level run reads all twelve pins on both final netlists.
     - ``make test-mode-sim`` and ``make late-cases``, run 032
   * - 73
     - The legalizer also takes locked tie cells as plain obstacles in the antenna stage, where the diodes move with
       every other cell locked. A trial of the clock trunk on the earlier placement stopped there on a diode against
       a tie cell.
     - minor
     - None in release 1.3, whose antenna stage places its diodes clear of the tie cells. The blockage of row 68
       would serve there too.
     - the antenna stage of run 032

   * - 74
     - The clock gates hang on the tree as sinks, so their own clock pins see slower edges than a register's: the
       SRAM port gates, fed through up to 180 um of wire from a leaf's feed, up to 0.23 ns at tt on the kit update's
       extraction, and the register groups' gates up to about 0.26 ns by the tree report. The sign-off's 150 ps bar
       reads the registers' clock pins only.
     - minor
     - None in release 1.3. The trunk fed each macro gate from a buffer beside the leaf (0.12 ns), and a later
       revision can do the same for the builder's tree.
     - the tree report and the timing of the eco variant's extraction, run 032

   * - 75
     - A first plan for revision 1.4 kept set flops off the netlist to remove run 030's DRC cause. About 16 register
       bits reset to 1 (the link setting, window, split spread and bin shift in ``u_regs``, and a few flags in
       ``u_reader`` and ``u_distributor``), and the synthesis register policy keeps each register's name and
       polarity so that the sign-off's register checks and the equivalence checker can pair them. A dont-use
       would have left these bits with no legal cell or flipped them, and the final equivalence and the
       sign-off's rtl check would have failed.
     - serious
     - No dont-use on set flops, and the register policy stays. The cause is fixed in the cells' abstract
       (row 79).
     - final equivalence on both netlists; the sign-off's rtl check
   * - 76
     - The revision's added area did not fit. The floorplan starts at 46.7% against the floorplan check's band of
       46% plus or minus one point, and the die is 2,704,478 of the 2,704,500 um2 goal, so about 3,200 um2 of cell
       area was left. A request register, the splitter's matching stage and a prefix subtractor in each of the
       20 cells would have passed 47.0%, and the bay stood near its 75%.
     - serious
     - Each change's area is estimated at synthesis before layout (run 034), registers go beside the macros they
       serve (map port 0's request register in the map wrapper's strip), and each cell shares one subtractor
       among the four uses of hit time minus seed time, which makes the rows smaller.
     - area per change at synthesis in run 034; the floorplan check (utilization band, bay at 75% or less)
   * - 77
     - With a request register on map port 0, a compare left on the grant cycle's port-1 address misses a
       conflict: at cycle t an APB write to crystal 517 is granted while port 1 looks up crystal 300, the register
       loads the write at t+1, the reader's next hit is crystal 517, and at t+2 both ports sample address 517,
       which the macro leaves undefined. The locked bench rewrites map entries with their own values and the
       macro model only warns, so the bench and the sign-off pass.
     - serious
     - An assertion in ``clu_map_ram`` fails any edge on which port 0 writes and port 1 reads one address, in
       every bench run. The directed map conflict run passes, and its bad input, the compare one cycle early,
       fails the assertion (78 times in its first run).
     - every bench run; ``map-conflict-rtl`` and ``map-conflict-rtl-fault`` in CI
   * - 78
     - The row loop's budget was overstated. The lowest-match and lowest-free picks are already balanced trees,
       so only the adders give time. The loop also ends at each cell's clock gate enable, whose clock pin is early
       by the gate's delay, and with run 030's trunk the broadcast copies and the cells' gates shared only the
       root, so OCV took 0.25 to 0.30 ns. The budget is about 6.6 to 7.3 ns (15 to 17 levels), not 8.1 ns.
     - minor
     - The specification gives the lower budget. Each row's R4 copies and its cells' gates hang on a branch
       buffer of their own before the tree is built, which raised the common-path credit of the worst loop path
       from 0.09 to 0.23 ns on a trial placement. The trunk is not a setup lever and stays out.
     - path classes at 10 ns before and after, runs 033 and 034
   * - 79
     - Dropping set flops does not remove the DRC cause. In the kit's GDS the reset flops' ``RESET_B`` is a met1
       pin over contact cuts that the LEF leaves out, like the set flops' ``SET_B``, and the revision reroutes
       under a new tree.
     - minor
     - ``scripts/cell_cuts.py`` derives every contact cut of the kit's cells that the kit's LEF leaves out, from
       the kit's GDS (46 cuts in 26 cells, one in each reset and set flop's pin), and every stage reads a run-time
       cell LEF that declares them all as obstructions. The DRC stays the sign-off's.
     - the sign-off's DRC on both variants; ``cell-cuts-fault`` in CI; ``cell-cuts-used`` on both final layouts
   * - 80
     - The exact compare of row 77 cannot be built. Port 1's address comes straight from the queue's read
       register, so in the grant cycle the crystal that port 1 samples on the write's edge is still on the queue
       macro's output pins, half a cycle and about 1,900 um from the arbiter.
     - minor
     - The arbiter grants an APB map write only for an edge with no lookup due, and the reader leaves out one
       queue read for a write that has waited. A write is granted at most two cycles after it comes up while
       the splitter leaves port 0 free. The workload has no APB write and keeps 0.9999 hits a cycle.
     - ``map-conflict-rtl``; bench runs map_traffic and workload
   * - 81
     - With one leaf register per unit the ``clk`` reset reached the link and cluster handshakes one edge later,
       and the bench run reset_clk failed (``hit_ready 0001`` open during the reset).
     - minor
     - The synchroniser's own output closes ``hitN_ready`` and ``cluster_valid`` after the second edge, as the
       interface asks, and the units enter and leave reset after the third.
     - bench run reset_clk
   * - 82
     - Mapped at 10 ns, release 1.3's RTL grew by about 4,000 um2 and started at 47.02%, outside the floorplan
       check's band. Mapped at 12.5 ns it came to placement 2.4 ns short of 10 ns, the placement's repair left
       1.3 ns, and the bay reached 75.0% after placement.
     - minor
     - Synthesis maps at 10 ns, and the shared subtractor of row 76 pays for the growth.
     - the floorplan check in CI and in run 034
   * - 83
     - Fed from the net above the nearest leaf, a macro port gate took a shallower branch of the tree than its read
       capture registers on one trial placement, and read hold into ``u_queue3`` failed by 0.137 ns at ff.
     - minor
     - Each macro port's gate stands behind a copy of the leaf that clocks most of the port's own registers, fed
       from the same net.
     - the sign-off's hold at ff; the SRAM slack report
   * - 84
     - The builder hangs a register clock gate high in the tree, by the depth of the registers behind it, where
       the nets are long. ``u_bank0.u_table_gate`` stood 7 um from its driver but on a net of 430 um, and its clock
       pin saw 160.7 ps at tt on the kit update's rules.
     - minor
     - Every register clock gate over 60 um from its driver, or over 0.18 ns of slew at ss on the estimate, gets
       a buffer of its own beside it, and every clock pin is checked at tt on the update's rules by
       ``scripts/clock_pin_slew.tcl``, whose bad input fails.
     - ``clock-pin-slew`` on both final layouts; ``clock-pin-slew-fault``
   * - 85
     - Timed at the 100 MHz period, the crossing bounds of one core cycle failed the APB read of the register
       file by 1.24 ns on release 1.3's layout, though the held word is taken two core cycles after its request.
     - minor
     - The bounds stay at 12.5 ns in both grades, within the two cycles at 100 MHz, with the reason beside them.
     - the sign-off's exceptions and slack in both grades

   * - 86
     - With the request register the register file granted a map access one cycle after taking the request and
       acknowledged a write one cycle after its grant, so each of the locked bench's 2,048 APB map accesses in its
       test-mode run took about a cycle more. The run's phase came to 59,142 of its 60,000 cycles in the RTL, and at
       gate level, where the scan pulses of the test scramble the bridge and register file, it passed its watchdog
       (the sign-off's gatesim, final netlists, four seeds of four).
     - serious
     - A map access is granted in the cycle that takes the request when port 0 is free, from the bridge's held
       words, and a write is acknowledged on its grant's edge, one edge before the request register performs it.
       The phase takes 52,649 cycles in the RTL, and a map read is as fast after its request as in release 1.3.
     - the sign-off's gatesim on both final netlists; bench run reset_pclk then test_mode

   * - 87
     - The row branches and the buffers beside the register clock gates are edits that the tree builder does not
       balance. The skew over the strip came to 0.742 ns at ss on the release's kit-update database and 0.714 ns on
       the frozen design, over the 0.7 ns budget (0.454 and 0.425 ns in release 1.3).
     - serious
     - Run 036: every register clock gate gets its buffer before the tree is built, so that the builder balances
       the gate and its buffer as the design's own clock path, as it does the row branches. The registers behind
       the far gates had been the latest sinks of ``clk``, 0.29 ns late by the buffer added after the tree. Row 91
       gives the macro pins' share. Two other forms of the gate buffers had been tried first (runs 034 and 035).
     - the sign-off's skew figure; ``make clock-skew``
   * - 88
     - The register file's change of row 86 moved the synthesis draw, and the release netlist starts at 47.00%, at
       the edge of the floorplan check's band of 45 to 47%, which the check fails, in CI as well.
     - minor
     - Run 036: synthesis builds in four tries from four seeds and keeps the one that its estimate rates best,
       which starts at 46.99%, 164 um2 below the edge. Mapping for area gave the same netlist. The margin is thin:
       a change of the RTL draws the netlist anew, and the floorplan check must be read again after each.
     - the floorplan check in CI and in ``make signoff``
   * - 89
     - The locked limits of the 100 MHz grade set ``power.workload`` to ``test=workload``, which runs the bench's
       ``clk`` at its own 12.5 ns. The sign-off times power in mode ``func100`` at 10 ns and asks for that period in
       ``power.workload``, and a configuration that includes the limits may not set the key again.
     - serious
     - The grade's power and drop stand in ``signoff/pending``, and its power is recorded as an estimate. The lock
       must give the workload its period (``+period_ns=10.0``).
     - the sign-off's power and ir checks of ``lomnica_clu_100``
   * - 90
     - Every stage's stamp holds the period, so a ``make`` of any report target with ``CLK_PERIOD`` set in the
       environment rebuilds the whole flow at that period in place, quietly. A tree report run so rebuilt a release
       clone's frozen design at 12.5 ns while its sign-off ran, and the run had to be repeated.
     - minor
     - None in the flow; reports that take a period are run through ``make layout-script``, which rebuilds nothing.
     - run 035
   * - 91
     - With the register gates' buffers built before the tree, the macro clock pins became the latest sinks of
       ``clk``, 0.3 to 0.5 ns after their own registers at ss (0.975 ns of skew over the strip on the four-try
       netlist). Each port gate hung behind a copy of its registers' leaf, on the net that feeds the leaf, so the
       gate and the copy added two cell delays where the registers have one.
     - serious
     - Each port gate's buffer is driven by a copy of a buffer up to two levels above that leaf, beside that buffer
       and on its input net, at the level whose arrival, with the copy, the buffer and the gate on the placement's
       estimate, comes nearest the leaf's output. Two fixed levels gave 0.493 ns, but 0.733 ns once the port
       buffers of row 92 moved the placement, with two queue ports 0.35 ns ahead of their registers, since the
       levels take from 0.25 to 0.6 ns each; the choice by arrival gave 0.437 ns at ss on the release, with the
       gates' clock pins at 36 ps and the macro pins at 91 ps of slew at tt. Feeding the copy one level up beside
       the macro slowed that net's other branches (0.948 ns), a lone copy one level up beside that buffer left 0.3
       ns of slew on the gate's clock pin, and the gate beside that buffer with a buffer at the macro reached 0.802
       ns (run 036, trials A to I).
     - ``make clock-skew``, ``make clock-pin-slew``, ``make sram-slack``; run 036
   * - 92
     - Timing-driven global placement repairs on its own, and on the four-try netlist it took out the buffer that
       ``buffer_ports`` had put behind ``hit3_data[23]``, so the port met an a22o and the skid register directly.
       The later stages hold only the port nets that still end on one buffer, and the sign-off's electrical check
       failed the port on the frozen design (run 036, first build).
     - serious
     - Detailed placement gives every switching port whose net meets anything but one buffer or delay cell a
       buffer of its own beside its pin, before the stages that hold the port nets; seven ports got one on that
       netlist. The clock, case-analysis, scan and unconnected ports are left as they are.
     - the sign-off's electrical check (``port_buffers``); the detailed placement log
   * - 93
     - The ECO's frozen check lists the moved cells by name patterns, which hang on the names that the repair
       gave. On the four-try netlist 11 delay cells named ``rebuffer*`` became clkdlybuf4s25_1 and moved, and no
       ``load_slew*`` cell moved, so the check failed twice: on changes that no entry allows, and on an entry that
       matches no change.
     - minor
     - The exceptions are ``hold*``, ``input*`` and ``rebuffer*``, and the reason gives the counts of the run and
       that every moved cell is a clkdlybuf4s25_1. A layout whose repair names its delay cells otherwise needs
       the list read again.
     - the sign-off's frozen check on both grades


Row 15 is a change to the plan made during layout. Rows 16 to 27 were found by an independent review of the changed
plan, which was given the statement of work and the specification. Rows 28 to 33 come from a second review of the
plan, which worked cases by reading it and the statement of work. Rows 34 to 37 come from a review of the change that
replaced the macro-to-capture skew budget by the SRAM timing model, read against the statement of work, the plan and
the kit's SRAM views. Row 38 was found by a probe of the testbench during that change. Rows 39 to 42 are the findings
of a review of release 1.0 that led to layout revision 1.1, and rows 43 to 48 come from a review of the planned
revision, read against the statement of work, the plan, the released flow, its checks and the kit's views. Rows 49 to
52 were found while the revision was built. Rows 53 to 57 come from a review of release 1.2's plan, read against the
statement of work, the plan, the released RTL, constraints, sign-off configuration and the run record of release 1.1,
and it supersedes row 48: the requirements keep an ECO's RTL change as a patch on a copy, and the sign-off compares
the final netlist with the resynthesised patched RTL, so ``test_mode`` is compared, not held. Rows 58 to 62 were
found while release 1.2 was built. Rows 63 to 67 come from a review of the planned layout revision 1.3, read
against the statement of work, the plan, the released RTL, flow, constraints, sign-off configuration, the run record
of release 1.2 and the kit's Liberty views. Rows 68 to 74 were found while revision 1.3 was built. Rows 75 to 79
come from a review of the plan for revision 1.4, read against the statement of work, the plan, the kit's GDS and
LEF and the synthesis script, and rows 80 to 93 were found while revision 1.4 was built.
