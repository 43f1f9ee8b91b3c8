=========================
Lomnica-CLU specification
=========================

Lomnica-CLU is the hit clustering and pileup-splitting core of one sector of a 1,024-crystal calorimeter trigger
concentrator. It takes hits from four front-end links, groups them by 25 ns bucket, builds clusters of neighbouring
crystals that are close in time, splits clusters that hold two pulses, and sends one 64-bit word per cluster to the
output framer. It runs at 80 MHz in sky130hd and sustains one hit per cycle. The block is one flat level,
``lomnica_clu``, of 34,397 cells (9,960 of them registers) and six SRAM macros at CELLS_PER_ROW = 10, and sits on the
chip as a strip between the link receiver and the output framer.

The ports, the word formats seen at them and the registers are given in the Lomnica-CLU interface. This
document says how the block works and how it is laid out.

Data flow
=========

A hit passes through the units below in this order. Every unit except the APB bridge runs on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Module (instances)
     - Job
   * - Link inputs
     - ``clu_link_input`` (``u_link0`` to ``u_link3``)
     - Skid register, format and sequence checks, marker decode, link enable, silence counter
   * - Merge tree
     - ``clu_merge_tree`` with three ``clu_merge_node`` and three ``clu_fifo``
     - Two levels of two-input merges in bucket order
   * - Distributor
     - ``clu_distributor``
     - Bucket numbers, bucket table, late-hit rule, queue writes, back-pressure
   * - Bucket queues
     - ``clu_queue_ram`` (``u_queue0`` to ``u_queue3``)
     - 64 buckets of 32 hits in four 512x32 macros
   * - Reader
     - ``clu_reader``
     - Reads closed buckets in order, looks each hit up in the map, offers it to a row
   * - Geometry map
     - ``clu_map_ram`` (``u_map_lo``, ``u_map_hi``)
     - 1,024 entries of 16 bits in two 1024x8 macros
   * - Clustering rows
     - ``clu_row`` (``u_row0``, ``u_row1``), each with CELLS_PER_ROW ``clu_cell``
     - Match and update in one cycle, slot-to-cell table
   * - Result banks
     - ``clu_result_bank`` (``u_bank0``, ``u_bank1``)
     - Take a finished row in one cycle
   * - Splitter
     - ``clu_splitter``
     - Rebuilds a flagged cluster as two
   * - Averager
     - ``clu_averager``
     - Corrects each seed time by the rounded mean offset
   * - Collector
     - ``clu_collector``
     - Sorts one bucket's clusters by time onto the output
   * - APB bridge and registers
     - ``clu_apb_bridge`` (``pclk``), ``clu_regs``
     - Register handshake across the clocks, registers, counters, map port 0 arbiter

SRAMs, clock gates and synchronisers are reached only through the wrappers ``clu_queue_ram``, ``clu_map_ram``,
``clu_clock_gate``, ``clu_macro_clock_gate``, ``clu_sync`` and ``clu_reset_sync``. ``clu_reset_tree`` carries the
``clk`` reset from its synchroniser to the units (section Clocks, resets and modes).

Time and buckets
================

Time is counted in 100 ps units. A bucket is 25 ns, one period of the 40 MHz system reference and two periods of
``clk``, so it spans fine times 0 to 249. Each hit carries the low six bits of its bucket number and its fine time
within the bucket. This follows the 25 ns time stamp on the 40 MHz reference in *The CERN NA62 experiment: Trigger and
Data Acquisition*, section 2, and the 100 ps fine time of *Real-time FPGA design for the L0-trigger of the RICH
detector of the NA62 experiment at CERN SPS*, section 4. As there (section 3.2), hits arrive sorted by bucket but not
within one.

Inside the block a bucket number is eight bits wide and wraps. Only differences modulo 256 are used, and its low six
bits equal the link's bucket field.

Internal formats
================

The link input hands each accepted word to the merge tree as 33 bits: marker, bucket [5:0], crystal [9:0], fine time
[7:0] and time over threshold [7:0]. The queue word and the cell state are internal too.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Word
     - Fields
   * - Queue word (32)
     - crystal [31:22], time [21:13], time over threshold [12:5], zero [4:0]
   * - Cell state (99)
     - valid [0], seed time [9:1], row min [15:10], row max [21:16], column min [27:22], column max [33:28],
       count [39:34], energy [52:40], sum of offsets [67:53] (signed), offset min [77:68] (signed),
       offset max [87:78] (signed), region [90:88], occupancy mask [98:91]
   * - Slot entry (5)
     - taken [4], cell index [3:0]

The queue time has nine bits because a hit moved back into the previous bucket is stored with 250 added, so it can
reach 499. Every width is sized for the worst bucket of 32 hits (for example 32 x 255 = 8,160 fits the 13-bit energy,
and 32 x 499 fits the 15-bit signed sum).

Link inputs
===========

Each link input takes a word into a skid register and checks it there against two six-bit buckets, its last accepted
bucket and a gap bucket, the bucket of the last word that it dropped as a jump, with a flag for ahead or behind. A
word in step with a gap ahead rejoins the link, and one in step with a gap behind marks the link lost. The rules are
the numbered checks of the Lomnica-CLU interface, section Hit links. The word's bucket is compared with both buckets
and with their increments, which are taken from the flops, so the checks add only a few gate levels in front of the
skid control, and ``hitN_ready`` still comes straight from a flop.

A word is counted and passed on by the CTRL.link_enable bit in force when it was taken, so each input keeps the bit
of the newest word that it took (``taken_enabled``), which costs one flop. That one flop covers both registers behind
the port, because the skid fills only behind a word in the main register that waits to pass, and such a word was taken
enabled. The main register's word therefore counts as enabled while the skid is full, and as ``taken_enabled`` says
otherwise. While the input's output register, or its main register with a word taken enabled, is full, the input
raises ``holding``, and the tree waits for the link as for an enabled one. This matters for one cycle when the bit
clears on the very edge that takes a word into an empty input. The word then sits in the main register with the
output register empty, and without ``holding`` the node could pass a later word of the other link ahead of it.

A lost link must leave the merge tree as a disabled one does, but must go on counting its words while its
CTRL.link_enable bit is set. So each link input gets the bit as written, and the tree gets the enables from the
register file with the lost links cleared, together with each input's ``holding``, which a lost link never raises for
its main register. The lost flags reach the register file through one register, like the counter events, so the tree
stops waiting for a lost link two cycles after the word that lost it, which changes only the timing.

Merge tree
==========

The level-1 nodes ``u_node0`` (links 0 and 1) and ``u_node1`` (links 2 and 3) feed ``u_root`` through FIFOs of depth
four, and a third FIFO of depth four sits between the root and the distributor. This is the two-level merge of
the RICH paper cited above, section 3.2, with a fixed tie rule added.

Each word gets the key 2 x bucket for a hit and 2 x bucket + 1 for a marker, seven bits compared modulo 128 (a is
before b when (a - b) mod 128 is 64 or more). A node input takes part if its link is enabled, if it still holds a
word, or if its link input still holds a word taken enabled (``holding``). With one input taking part, words pass
through. With two, the node decides only when both hold a word:

* two markers with equal keys leave as one marker,
* a marker for bucket b on input 1 facing a hit of bucket b+1 on input 0 is dropped in the cycle that the hit leaves,
* a marker for bucket b on input 0 facing a hit of bucket b+1 on input 1 is dropped alone, and the hit waits,
* otherwise the lower key leaves, and input 0 leaves on equal keys.

The hit waits in the third case because input 0's next word can be a hit of b+1 as well, which must leave first. Say
link 0 sends a marker for bucket 5 and then hit a of bucket 6, and link 1 sends a hit of bucket 5 and then hit b of
bucket 6. The node passes link 1's hit of 5 first. Link 0's marker then faces b and is dropped alone, a meets b, and
the order is a, b. The root follows the same rules, with links 0 and 1 on its input 0.

A marker only says that its stream has finished a bucket, and any later word of the same stream says as much, so
markers are also dropped on the way once a later word has caught up with them. A link input overwrites a marker that
the node has not taken yet with the link's next word, and a word that enters one of the three FIFOs overwrites a marker
at the FIFO's tail when its key is not below the marker's. While the tree is backed up, markers cost the root and the
distributor no cycle.

The overwriting has to stop somewhere, or a link that sends only markers would run ahead of links whose hits are held
until the modulo-64 compares fail. The tree follows the newest bucket B of the distributor from the words that it hands
over, and the link inputs and the FIFOs overwrite a marker only while it is less than 16 buckets ahead of B. Past that,
words queue behind it. A word that replaces a marker is the next word of its stream, so it is at most 16 buckets ahead
of B, and any other word is at most one bucket ahead of the word in front of it in its stream. Behind the head of the
output FIFO a link's words can fill 3 more entries of that FIFO, 4 of a level FIFO and the output, main and skid
registers of their link input, 10 places in all, so no word inside the block is more than 16 + 10 = 26 buckets ahead of
B. That takes a marker at the head of the output FIFO that climbed to 16 while the distributor could not take it, as
when the bucket table is full. Links drift furthest apart when the root waits for a silent link, and the output FIFO
then drains. A link that the merge waits for has taken a word of B - 1 at least (its marker of B - 1 is dropped as a
hit of B leaves), and the other node's links can fill their level FIFO behind a marker 16 ahead of B and then their
inputs, 6 places more, so no link takes a word more than 1 + 16 + 6 = 23 buckets ahead of another. Both figures stay
below 32, so no word reaches the distributor stale however long the output is held, and every pair of keys that a node
or FIFO compares lies less than 64 apart. The distributor counts only stale hits in STALE_WORDS and drops stale markers
without a count, because the nodes drop markers by timing.

Which markers are dropped depends on timing, but the place of a hit does not. A hit on input 1 leaves only when input 0
shows a later key, after every hit of input 0 in the same or an earlier bucket. A hit on input 0 leaves when input 1
shows an equal or later key, or a marker of the bucket before, after every hit of input 1 in an earlier bucket. Within
a bucket the merged order is therefore link 0's hits, then link 1's, link 2's and link 3's, each in its own order, and
a marker never overtakes a hit of its own bucket. Every later step (the late-hit rule, slot order, first-match in the
cells) is a function of the merged hits, so with the settings and the map left alone the clusters depend only on the
four links' word lists. The reference model relies on this and keeps every marker, which changes nothing but the
cycle in which a bucket closes. There are two exceptions. A hit that follows its own link's marker of the same bucket,
which only a corrupted bucket field gives, is stored in that bucket, moved back into the one before, or dropped as
stale and counted in STALE_WORDS, which one is free. A map write while hits flow is the other: a split's parts take the map entry at
the splitter's re-read, so when the write lands can change them (Lomnica-CLU interface, section Where requests
meet).

Distributor
===========

The distributor extends each link bucket field to an internal bucket number, which works because merged words arrive
in order. The first word after a ``clk`` reset sets the newest bucket B to the bucket before its own, and a cycle
later opens its own bucket as a word of B+1. After that, a word with d = (bucket - B) mod 64 of 32 or more is stale
and dropped. Otherwise its target is B + d, and a newer target opens the buckets up to it and becomes B. Buckets open
two a cycle, B+1 and B+2 together, so a word of B+1 or B+2 is stored in the cycle that it arrives, and a jump of d
buckets waits ceil(d / 2) - 1 cycles. A bucket opens only when its table entry is free.

Bucket b lives in queue b mod 4 at address 32 x ((b div 4) mod 16) + slot, that is ``{b[5:2], slot[4:0]}``. A table
of 64 entries, indexed by b[5:0], holds each bucket's count (0 to 32), state (free, open, closed, in use) and overflow
flag, and for the two newest buckets the latest time of the hits stored under their own number. An entry's count and
flag are cleared in the cycle after the reader takes its bucket, so an entry always opens empty.

Late hits
---------

Hits of one bucket arrive unsorted in time, and a pulse near the end of bucket B-1 can leave hits that the front end
stamped with B. We handle this as the RICH paper's data distributor does with its previous-biggest register
(section 4). For a hit of B at time t, latest(B-1) is the largest time among the hits stored in B-1 under B-1's own
number. It is final when the first word of B arrives, because merged words are in bucket order. If latest(B-1) exists,
(t + 250) - latest(B-1) is at most WINDOW and B-1 holds fewer than 32 hits, the hit is stored in B-1 with time t + 250.
A moved hit never changes latest(B-1), so the result does not depend on the order of the hits within B. Otherwise the
hit goes into B, or is dropped and sets B's overflow flag when B already holds 32. A worked case is in the Lomnica-CLU
interface, section Examples.

A hit of B can arrive after the marker of B only from a link that was enabled late, since the merge puts every hit of
an enabled link ahead of its bucket's marker. Such a hit is stored in B and never moved into B-1, because the marker
has already closed B-1 and the reader may be reading it.

Closing buckets
---------------

Bucket k closes when a word of bucket k+2 or later arrives, or a marker for k+1. A marker for k+1 means every link has
finished k+1, so no hit can move back into k any more. A marker that the tree drops closes nothing, and k closes with
the word that took its place instead. Closed buckets are offered to the reader in bucket order. A word whose table
entry is still in use waits, so the root and then the links see ready low.

Reader and the R0 to R5 pipeline
================================

The reader follows its own pointer through the closed buckets, in internal bucket numbers, so a backlog of any depth
leaves in order. An empty closed bucket is released as soon as the reader's pointer reaches it. The n-th non-empty
bucket since reset goes to row n mod 2. The reader reads one slot a cycle and takes the next bucket in the cycle of the
last read of the current one, because a single idle cycle per bucket would cost 1/17 of the rate at 16 hits a bucket.

A bucket can start on its row when the row is empty, or while the row still holds its previous bucket alone, provided
the row's bank is free or in the cycle of its last averager read, and a cycle has passed since the row's last read. The
row then copies its old bucket into the bank once the last hit has landed and the bank is free, which is always before
the new bucket's first hit reaches it. So a row holds up the reader only while its bank is still busy with the bucket
before.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Stage
     - Register
     - Note
   * - R0
     - queue port 1 address, inside the macro
     - the reader's request is sampled on the rising edge
   * - R1
     - queue read data, beside each queue's ``dout1`` pins
     - half-cycle read, data leaves the macro after the falling edge
   * - R2
     - map port 1 address (crystal), inside both maps
     - 4:1 queue select on the way
   * - R3
     - map read data, beside the maps' ``dout1`` pins
     - half-cycle read
   * - R4
     - broadcast register, one copy per half row
     - dead crystals are dropped here
   * - R5
     - cell state
     - match, pick and update in one cycle

A queue read therefore reaches its row update five edges after the macro samples the address. The macros' model
gives read data after the falling edge of the clock, so both R1 and R3 have only half a cycle from the macro. The
capture registers sit beside the data pins.

Rows and cells
==============

Every cell of the row sees the broadcast hit (row r, column c, region, time t, time over threshold). A cell matches when
it is valid, row min - 1 <= r <= row max + 1, column min - 1 <= c <= column max + 1 and abs(t - seed time) <= WINDOW.
The lowest matching cell takes the hit. With no match, the lowest free cell seeds a new cluster with seed time t, a box
of the one crystal, count 1, energy equal to the time over threshold, offsets 0 and the hit's region. With no free
cell the hit is dropped, and the row's overflow flag marks every cluster of that bucket.

Taking a hit grows the box to include it, adds 1 to the count and the time over threshold to the energy, and with the
offset o = t - seed time adds o to the sum, updates the offset min and max and sets bin(o) in the mask, where
bin(o) = clamp(floor(o / 2^k) + 4, 0, 7) and k is SPLIT.bin_shift. The row's slot table records which cell took each
slot, or that none did.

Each cell forms o once, with one subtractor, and the two limit compares, the bin and the sum all take that o. Up to
release 1.3 the cell formed it four times, in three-operand sums for the compares and the sum, and the ripple chains
from the seed time through those sums were the slowest paths of the row loop at 10 ns (run 033). Sharing the
subtractor leaves synthesis one carry chain to make fast where four were, and it makes the rows smaller.

Cells are never merged. A shower whose hits arrive in an unlucky order can therefore leave as two touching clusters
(columns 5, 7 and 6 in that order give two), as the statement of work's first-match cells imply. The merged order is
fixed, so the model predicts each such case, and the workload run reports how often it happens (242 touching pairs
among 8,709 clusters).

Result banks, splitter, averager and collector
==============================================

In the cycle after a row's last hit lands, the row is copied into its own result bank (row i into bank i) if that
bank is free, and cleared. A row never waits for the splitter or the averager, only for its bank. A bank then passes
through the splitter and the averager in turn and is free again once the averager has read its last entry.

The splitter takes the banks in bucket order and examines a bank's entries in index order. An entry is flagged when
offset max - offset min exceeds SPLIT.spread, or when its mask has an empty bin with occupied bins below and above.
The bank works out each entry's flag from the row's state as it loads it and keeps it in a register, and a written
part is never flagged. A bank with no flagged entry passes the splitter in the cycle it is first seen.

For a flagged entry the splitter takes the lowest free entry f, one that is neither valid nor reserved by a split still
in flight. With a gap the split point is the lowest empty bin g above the lowest occupied bin, and a hit goes to the new
part when its bin is above g. Without a gap the split point is m = floor((offset min + offset max) / 2), and a hit goes
to the new part when its offset is above m. The splitter re-reads the cluster's slots in slot order, one a cycle,
through queue port 1 and map port 0, and rebuilds both parts. A re-read hit reaches its part six cycles after its queue
read: two for the queue, one in map port 0's request register, two for the map and one more register for the map data.
The queue word's time and energy are held a cycle after they arrive, so that they meet the map entry. Both parts are
written with seed time 0 and the sum of their hit times in place of the sum of offsets, which gives the averager the
same total. They take the region of their first hit in slot order and carry the split flag. Without a free entry the
cluster leaves whole with its overflow flag set. Entries made by a split are not examined again.

Once a split's reads are issued, the scan moves on to the next flagged entry, or in the next cycle to the first one of
the next bank, while the hits drain through the read pipeline. A split holds one of four records, taken in turn,
from its scan until its first hit reaches its part, seven cycles later; a split of two hits takes three cycles of scan
and reads, so three records would let every split start at once, and the fourth makes every two-bit record number
name one. From then on the tail names it until its parts are
written back, the staying part in the cycle after its last hit and the moving part in the cycle after that. Hits come
back in split order, and the next split's first hit lands no earlier than the second of these writes, so one set of
parts serves every split. The entry that a split keeps is marked unsettled in a register from the cycle after its
scan until its part is written. The bucket is released in the table with the last read of its bank's scan, because
every queue word of it has been read by then. The bank goes on to the averager when its splits are written back as
well, and banks leave the splitter in bucket order.

The averager sets each cluster's time to the round-half-up mean of its hit times,
floor((2 x (count x seed time + sum) + count) / (2 x count)), with a 32-entry reciprocal table and a multiplier that
are exact for every count from 1 to 32. It reads one valid entry a cycle into a six-stage pipeline, which stalls as a
whole while the collector refuses the word at its end. It takes the banks in bucket order and serves a bank from the
cycle in which the splitter passes it, so a bank without a flagged entry loses no cycle in the splitter, and a bank
of one entry, or of none, is finished in that cycle and goes from its split phase straight to free. A bank with
splits is served from the end of its scan, while its splits are written back: the averager reads the lowest entry
that is valid, unread and not unsettled, and finishes the bank once the splitter has handed it over and nothing is
left to read. Since a split may still add an entry, the word read last waits in the pipeline's first stage until the
next read or the bank's finish marks whether it is the bank's last.

The collector has two insertion-sort buffers of CELLS_PER_ROW entries, which together are the block's output FIFO. One
bucket's clusters are inserted into one buffer while the other buffer drains through the output register, and a
bucket's first cluster waits at the averager's output until its buffer has drained. Each cluster carries its entry
to the collector, which ranks by time and then entry, so a bucket leaves in rising time, the lower entry first on a
tie, whatever the order of the averager's reads, and buckets leave in bucket order. A cluster's overflow flag is the OR of the bucket's
queue overflow, the row's overflow and its own split overflow.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 20 20

   * - Macro
     - Size (um)
     - Instances
     - Port 0 (read-write)
     - Port 1 (read)
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.5
     - ``u_queue0`` to ``u_queue3``
     - distributor writes
     - reader, splitter (first)
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 455.3 x 446.5
     - ``u_map_lo``, ``u_map_hi``
     - splitter reads (first), APB reads and writes
     - reader lookups

Both ports of every macro are clocked by ``clk``. Port 1 of a queue is granted per cycle. The splitter goes first and
the reader loses that cycle whenever the reader's bucket lies in the same queue as the bucket being split. At the
real pace, with only a few buckets in flight, this is common. Its cost is given under Throughput.

A queue read never meets a queue write. Writes go only to an open bucket (B, or B-1 for a moved hit), and reads only to
a bucket that is closed or in use. An address belongs to one table entry, and that entry is opened again only after
the splitter has released it at the end of its scan, when every re-read of the bucket has been issued. This is why
B-1 stays open until a word of B+1 or a marker for B arrives.

The map can meet itself. A write on port 0 and a read on port 1 of one address on the same edge is left undefined by
the macro. Port 0 is driven from a request register inside each ``clu_map_ram``, beside the macro, so its pins and
its clock gate see flops only, and the macro samples a grant of the port 0 arbiter in ``clu_regs`` one cycle after
it. Port 1 samples a crystal that comes straight from the queue's read register, so in the grant cycle the crystal
of the lookup on the write's edge is still inside the queue macro, and only the reader's stage a shows that a lookup
is due there. The arbiter therefore grants an APB write only for an edge with no lookup, and when a lookup holds the
write the reader leaves out one queue read to free an edge. Lookups sampled before the write keep the old entry. An
assertion in ``clu_map_ram`` fails any edge on which port 0 writes and port 1 reads one address. The outcome at the
ports is in the Lomnica-CLU interface, section Where requests meet.

Every macro pin changes only just after a rising ``clk`` edge. Several pins are driven through logic from reset flops
(map port 0's request register, the splitter's and reader's valid flags), so an asynchronous assertion of the ``clk``
reset just before an edge could switch an address multiplexer or a chip select inside the sampling window, and a kept
map entry could be written wrongly. The ``clk`` reset is therefore asserted through its synchroniser as well as
released, and every path from it to a macro pin is timed like any other. The flops that drive address or data pins carry
no reset, and the flops behind the chip selects are reset, so no port is enabled during reset. An assertion beside each
macro fails the run when one of its inputs changes in the low phase of ``clk``, which zero-delay simulation would
otherwise pass. The map is not reset, and software loads it before it sets CTRL.enable.

Each port's clock reaches its macro through a clock gate of its own (``clu_macro_clock_gate`` on
``sky130_fd_sc_hd__sdlclkp_2``), enabled by the same select that drives the port's chip select, so a port that is
not selected sees no clock edge. The macros' Liberty charges the same energy for every clock edge, selected or not,
and most ports are idle in most cycles, which is why the gates are there. A real macro spends less on a deselected
edge than on a selected one, so the saving that the sign-off's power figure shows on this model is an estimate. The
gate latches its enable while ``clk`` is low, so a selected port gets the whole high phase and the falling edge on
which the macro reads or writes. The chip select itself is unchanged by the gate.

The kit gives typical Liberty only for these macros, so every figure that rests on their delays is an estimate. We
time them at every corner with an allowance for the slow corner, in an SRAM timing model that the layout flow and
the sign-off both read. It is a copy of each macro's view that the build writes (``scripts/sram_timing_model.py``),
and the constraints add the 10% derate of a typical-only view on top. The model changes three things:

* Read delay and input setup are three times their typical figures, because the kit's logic cells slow down by 1.8
  to 2.4 times from tt to ss. A 0.53 ns read becomes 1.59 ns and the 0.103 ns setup 0.31 ns.
* Input hold is 0.1 ns longer than typical (0.044 ns in place of -0.056 ns). The typical figure is the same in every
  view of the family and has nothing beyond the 50 ps hold uncertainty behind it.
* Read data may change from the rising edge of the macro's clock, with no minimum delay. The kit's Liberty has
  falling-edge arcs only, but its simulation model holds ``dout`` for an arbitrary time after the rising edge, so
  a capture register clocked later than its macro could take the new data. The model adds a rising-edge arc of 0 ns
  beside each falling-edge arc, and hold is then checked against it with the real clock arrivals and OCV.

The last term replaces the 0.1 ns skew budget between a macro and its capture registers of the first plan, which
only approximated it. The layout's hold repair pads the short read-data nets out of the half-cycle's setup room
where a capture register is clocked later than its macro.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - chip core clock, twice the 40 MHz system reference
     - 12.5 ns
     - 50 ns
   * - ``pclk``
     - chip APB clock, asynchronous to ``clk``
     - 40 ns
     - 50 ns

Setup uncertainty is 0.4 ns on ``clk`` and 1.0 ns on ``pclk``, and hold uncertainty 50 ps on both. The 40 MHz reference
never enters the block, because the bucket numbers come with the hits, so no port is on a divided clock.

The only traffic between the clocks is the APB access. It crosses as one four-phase request and acknowledge, each
through a two-flop ``clu_sync``, with the address, direction and data held on the ``pclk`` side and the response held
on the ``clk`` side while the handshake is up. A ``core_ready`` flag crosses the same way. The held words need only
settle within one ``clk`` period, so the constraints bound them with a datapath-only maximum delay of 12.5 ns in both
directions rather than dropping them.

The held words have no reset. These are the bridge's ``request_address``, ``request_write`` and ``request_wdata``,
loaded only when the bridge starts an access, and the register file's ``response_rdata`` and ``response_error``,
loaded only when it performs one. A reset of one side therefore never changes a word that the other side may still
be reading. An access that the bridge completes across a ``clk`` reset returns the real response of an access that
was performed, and a request that the register file sees after a ``pclk`` reset carries the access that the master
issued. With a reset on these words, a read completed across a ``clk`` reset would return 0 without an error, and a
request still in the synchroniser when ``presetn`` fell would be performed on address 0 with data 0 (CTRL) instead of
the master's address and data.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain, each through a two-flop ``clu_reset_sync``
that ``test_mode`` bypasses so that the tester drives the resets directly. ``presetn`` is asserted asynchronously and
released through its synchroniser. ``rst_n`` is sampled by its synchroniser for both edges (section Memories gives
the reason), and ``rst_n`` must therefore stay low for at least three ``clk`` cycles with ``clk`` running. A ``clk``
reset clears the pipeline, bucket table, rows, banks, FIFOs, registers and counters and keeps the map. What each reset
alone does at the ports is given in the Lomnica-CLU interface, section Resets.

The ``clk`` reset reaches the units through a tree of registers (``clu_reset_tree``, instance ``u_reset_tree``). The
synchroniser's output feeds one leaf for each unit, or for each group of units that sit together on the floorplan,
and each leaf drives only the reset pins of its own units. A single net from the synchroniser to all 1,270 reset pins
of the domain would span the whole die (release 1.3 reached the maps through about 30 buffers in series), and with the
tree each path is one cycle, either from the synchroniser to a leaf or from a leaf to its own units.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Leaf (``u_reset_tree.``)
     - Units
     - Reset pins
   * - ``leaf_links``
     - ``u_link0`` to ``u_link3``
     - 96
   * - ``leaf_merge``
     - ``u_merge``
     - 19
   * - ``leaf_distributor``
     - ``u_distributor``
     - 660
   * - ``leaf_queue_a``
     - ``u_queue0``, ``u_queue1`` (queue column A)
     - 4
   * - ``leaf_queue_b``
     - ``u_queue2``, ``u_queue3`` (queue column B)
     - 4
   * - ``leaf_maps``
     - ``u_map_lo``, ``u_map_hi``
     - 4
   * - ``leaf_reader``
     - ``u_reader``
     - 17
   * - ``leaf_row0``, ``leaf_row1``
     - ``u_row0``, ``u_row1``
     - 18 each
   * - ``leaf_bank0``, ``leaf_bank1``
     - ``u_bank0``, ``u_bank1``
     - 22 each
   * - ``leaf_splitter``
     - ``u_splitter``
     - 30
   * - ``leaf_averager``
     - ``u_averager``
     - 18
   * - ``leaf_collector``
     - ``u_collector``
     - 17
   * - ``leaf_regs``
     - ``u_regs``, its request synchroniser included
     - 321

All leaves load on the same edge, so the whole domain enters and leaves reset together, one edge after the
synchroniser. Like the synchroniser's stages, the leaves have no reset, and each leaf's output is bypassed to
``rst_n`` while ``test_mode`` is 1. The link and cluster handshakes are closed by the synchroniser's output itself,
one edge ahead of the units, because the interface lets the ports work normally only up to the second edge that finds
``rst_n`` low. The units still run in that cycle, and of what they do only an APB map write can outlast the reset,
which the interface already leaves free to take effect or not.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rising ``clk`` edge after which
     - ``rst_n`` falls
     - ``rst_n`` rises
   * - the synchroniser's output follows
     - 2
     - 2
   * - ``hitN_ready`` and ``cluster_valid`` are held low
     - 2
     - with the units
   * - the reset pins of every unit follow
     - 3
     - 3

Edges are counted from the first that finds the new level of ``rst_n``. After the release the ports stay low until the
units raise them.

Both sides of the crossing wait for their synchronisers after a reset, and every synchroniser is reset with the
domain that it feeds. The register file's request synchroniser is cleared by the ``clk`` reset, so it shows 0 in the
first cycle after the release and its first sampled level in the second. ``core_ready`` is set in the first cycle.
The register file ignores the request in that cycle, answers a request that is already high in the second cycle with
an error without performing it (the bridge raised it before it could know that the core was back), and takes
requests from the third cycle on. The bridge's acknowledge and ``core_ready`` synchronisers are cleared by the
``pclk`` reset, and the bridge decides nothing in the first two ``pclk`` cycles after its own release. Once it sees
``core_ready`` low, it ends every open access with an error.

The two modes are ``func`` and ``shift`` (scan shift at 20 MHz on both clocks). Scan capture is timed as ``func``.

Scan
====

Full scan uses nine chains. Chains 0 to 7 hold the ``clk`` flops, 1,242 each, and chain 8 the 76 ``pclk`` flops
(run 026). The chains are stitched after global placement by zone. The core is cut at the macro columns, and a
chain takes its flops zone by zone from west to east and snakes through 20 um bands inside each zone. Both ends of
every chain are on the east edge, so a chain runs west from its ``scan_in`` bit to its first flop and back east from
its last flop to its ``scan_out`` bit. It crosses each macro column east of its first flop twice. Flops without a
reset are scanned like the others.

Both chip selects of every macro are held off while ``test_mode`` is 1. Each wrapper (``clu_queue_ram``,
``clu_map_ram``) forms a port's select from the port's request and the inverse of ``test_mode`` and drives ``csb0``
or ``csb1`` with the inverse of that select, which is the port's own chip select ORed with ``test_mode``. A
deselected port ignores ``web0`` and every other pin, so a scan test neither reads nor writes the queues and the map,
whatever the scan flops hold, and the map is kept through it. With ``test_mode`` at 0 the hold does nothing.

The port's clock gate takes the same select as its enable and ``scan_en`` as its test enable. In shift the macros'
clocks therefore run, and in capture they stop, since no port is selected. The chip selects stay off in both, so the
gated clocks change nothing in test mode.

Leaving test mode takes an order that the integration notes give: ``scan_en`` to 0, both resets asserted while
``test_mode`` is still 1, at least three edges of each clock with ``scan_en`` at 0, then ``test_mode`` to 0 and the
resets released. The two stages of the ``clk`` reset synchroniser have no reset and sit on a chain, so they need
those edges to take the asserted reset before ``test_mode`` hands the ``clk`` domain's reset back to them. The
leaves of the reset tree sit on the chains too, but they load the synchroniser's output, which follows the pin in test
mode, so they take the asserted reset at the first of those edges. If
``test_mode`` fell earlier, the ``clk`` domain could leave reset with chain data in it while the OR no longer holds
the chip selects, and the map would be written.

Releases 1.0 and 1.1 had no hold. Their chip selects came from flops that shift scan data, so a scan test wrote the
queues and the map at random, and the map had to be loaded again after it. Release 1.2 added the hold as a metal-only
change on the kit-update layout (section Release 1.2), and the RTL has carried it since.

Register groups are gated only through ``clu_clock_gate``, which wraps ``sky130_fd_sc_hd__sdlclkp_1``. There is one
gate per cell and one per result bank entry, and one for each larger register group: each row's and each bank's slot
table, each of the collector's two sort buffers and the reader's side pipeline. The SRAM ports have their own
``clu_macro_clock_gate`` (section Memories), whose stronger cell drives a macro clock pin with room for wire.
``scan_en`` drives every gate's test enable, so all gated flops shift.

Throughput
==========

The target is 0.98 hits per cycle, sustained, which the bench run workload measures as ``FIGURE hits_per_cycle`` from
cycle 4,000 on, once the queue has filled. The run sends 1,400 buckets of 8 to 32 hits, 16 on average, on all four
links with the output always ready. It measured 0.9999 (17,950 hits in 17,952 cycles), with 8,709 clusters and 619
splits, in every run since run 023 (run 026 included).

With buckets of that size the reader sets the rate. It reads one slot a cycle and starts the next bucket in the cycle
of the current one's last read, so it loses a cycle only when the splitter takes its queue's port 1 or when the next
bucket's row is not ready. The argument below says why neither happens often. It also leaves out a read for each APB
map write that meets a lookup, which the workload does not make. The cycle counts are estimates, and the workload run
is what counts. Small buckets at the real pace are another matter, covered after it.

Rows and banks
--------------

The rows take the buckets in turn, and a row can take its next bucket while it still holds the last one, as long as
its bank is free. A row therefore stops the reader only when its bank is still working on the bucket before.

Bank i receives every second bucket, about 32 cycles apart at 16 hits a bucket and at least 16 cycles apart in the
workload. Its work is the splitter's pass and the averager's read. A bank without a flagged entry passes the splitter
at once. A flagged entry costs a cycle of scan and one re-read a hit, and since the scan goes on while a split's hits
drain through the read pipeline, splits overlap. The averager reads one entry a cycle, from the end of the scan on
while the splits are written back, and frees the bank with its last read. The workload has about six clusters and
0.44 splits a bucket, so a bank with one split of eight hits takes its next bucket 11 + 1 + 8 = 20 cycles after this
one (section Small buckets at the real pace), well inside its 32.

The output side
---------------

The averager stalls only when the collector refuses a word. One sort buffer fills while the other drains at one
cluster a cycle, so with the output ready a bucket of six clusters drains in six cycles, far less than the 16 cycles
that the next bucket's hits take. Back-pressure from ``cluster_ready`` reaches the reader only through the banks.

Small buckets at the real pace
------------------------------

At the real pace a bucket arrives every two cycles and holds a few hits or none. The fixed costs per bucket then
weigh against few hits, and the block takes one hit a cycle only while the five conditions below hold. When one fails,
the block takes fewer hits a cycle, ``hitN_ready`` falls and the links hold the rest.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Limit
     - Condition for one hit a cycle
     - Example that fails it
   * - Root and distributor
     - hits, plus floor(L / 2) for each run of L buckets empty on every link, at most one a cycle
     - buckets of 6 hits, each followed by two empty buckets: 7 cycles for 6 hits (0.86)
   * - Result banks
     - 3h >= 6 + c, for buckets of h hits and c clusters
     - h = 2 with two single-hit clusters: 0.80
   * - Split load
     - flagged entries plus their hits at most h in each bucket
     - h = 16 with four flagged clusters of 4 hits: 20 cycles, 0.8
   * - Split banks
     - 11 + flagged entries plus their hits at most 2h in each bucket
     - h = 8 with one flagged cluster of 8 hits: 10 cycles, 0.80
   * - Queue port 1
     - no re-read in the queue that the reader is reading
     - clusters of k hits split at the workload's 0.0345 splits a hit, every re-read in the reader's queue:
       1 / (1 + 0.0345 k), 0.78 at k = 8

The root and the distributor spend a cycle on every hit. A marker costs them a cycle only when no later word is
queued behind it in the tree, and then the tree has that cycle to spare. The distributor opens two buckets a cycle,
so an empty bucket between two buckets with hits costs nothing, and a run of L empty buckets costs floor(L / 2)
cycles of opening. At the real pace such a run brings 2L cycles, so the limit binds only where the buckets with hits
carry more than one hit a cycle, as in the example.

The second phase of the bench run real_rate checks this limit with every other bucket empty. Each link sends one hit in
every even bucket and a marker in every odd one, four hits in four cycles, for 2,400 buckets at the real pace, and the
links queue what is not taken. The run reports ``FIGURE sparse_hits_per_cycle``, the hits taken per cycle over the last
two thirds of the run, and fails when the links end more than 40 cycles behind the pace or a cluster differs from the
model. It measures 0.9991 (3,200 hits in 3,203 cycles, run 026), and the links end 2 cycles behind the pace.

A row can start bucket n+2 only when its bank has finished bucket n-2, which takes h reads, six cycles of pipeline and
copy, and c averager reads without a split. The start cycles s therefore obey s(n+2) >= s(n-2) + h + 6 + c, while
the reader needs 4h cycles for buckets n-2 to n+1. The reader waits whenever 4h < h + 6 + c.

The bank takes bucket n in the cycle after its last averager read, and bucket n+2's first hit reaches the row five
cycles after its start, so the reader starts bucket n+2 in the cycle of that read. The averager reads the first entry
in the cycle in which the splitter passes the bank, and a bank of one cluster is finished by that read. A bank of no
cluster, whose hits were all dead, is finished in that cycle without a read, and the reader starts bucket n+2 in the
cycle of bucket n-2's copy when the splitter and the averager both turn to the bank in the next one.

A flagged entry costs its bank a cycle of scan and a re-read for each of its hits, so the splitter keeps pace only
while these add up to no more than the bucket's hits. No split waits for a split record (section Result banks,
splitter, averager and collector). Each re-read that falls in the queue the reader is working in also costs the
reader a cycle (section Memories). The workload's buckets hide both losses. At the real pace they show, but the rate
that the links offer there is far below one hit a cycle (about 0.38 in the real_rate run).

The averager reads a bank with splits from the end of its scan, while the splits are still written back, and leaves
each entry that a split in flight keeps until its part is written. The bank is still held well past its scan. Count
from the cycle in which the bank takes its bucket, with F flagged entries holding K hits. The splitter scans the first
flagged entry in cycle 2 and issues the last re-read in cycle 1 + F + K. That hit reaches its part six cycles later,
the last split's staying part is written back in cycle 8 + F + K and its moving part in cycle 9 + F + K, the averager
reads each in the cycle after its write, and the bank takes its next bucket in cycle 11 + F + K. A bank with splits
is therefore held from one load to the next for 11 cycles plus its flagged entries and their hits, as long as the
averager has read the bank's other entries by then. The banks take alternate buckets, so a stream of such buckets
takes at least half of that a bucket: one flagged cluster of 2 hits alone takes 7 cycles a bucket (0.29 hits a
cycle), and one flagged cluster of 8 hits alone 10 cycles (0.80), as phases (f) and (g) of the small-bucket cost
testbench measure (section Verification). Where the bucket has more hits, as with four flagged clusters a bucket, the
splitter's scan or the reader sets the pace instead.

Occupancy at the real rate
--------------------------

The bench run real_rate sends 1,800 buckets at the real pace, of which 30% hold 1 to 8 hits, few hits being the most
likely, and the rest none. It reads STATUS.buckets_used over APB throughout. The buckets in use are B and B-1, which
are open, and every bucket that has not been released yet. An empty bucket is released as soon as the reader reaches
it, but a non-empty one stays in use through the reader, the five-stage pipeline, the copy into its bank and the
splitter's pass over that bank.

The first third of the run fills the queue. The mean occupancy of the last third must stay within one bucket of the
middle third's, because a slow climb hides under a peak. PEAK must stay at 32 or less, half the bucket table, which
keeps the links clear of back-pressure from the table. The links must also finish within 40 cycles of the pace.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Measured
   * - Mean occupancy, middle third
     -
     - 6.50
   * - Mean occupancy, last third
     - middle third + 1
     - 7.15
   * - PEAK
     - 32
     - 21

Sizing
======

CELLS_PER_ROW sets the size. A bucket holds at most CELLS_PER_ROW clusters, splits included, and the ID register
reports it. It is legal from 6 to 12 and was set once, after the first synthesis, to the value that brought the cell
count nearest the planned 34,000 (run 000).

.. list-table::
   :header-rows: 1

   * - CELLS_PER_ROW
     - Cells at the first synthesis
   * - 8
     - 29,266
   * - 9
     - 31,496
   * - 10
     - 33,452
   * - 11
     - 35,812

Each step adds about 2,200 cells: a cell in each row, an entry in each result bank and a slot in each of the
collector's two sort buffers. CELLS_PER_ROW is 10. The RTL fixes made since then took the netlist to 34,397 cells and
9,960 registers (run 017), and the second review's fixes (design review, rows 28 to 33) to 35,233 cells and 10,012
registers (run 022). The bounded marker overwrite (row 38) gives 35,176 cells at synthesis, 35,170 by the sign-off's
count, with the same registers (run 026).

Floorplan
=========

Outline
-------

RTL freeze was declared after the first whole sign-off passed (run 018), and the outline was frozen then through
CORE_WIDTH and CORE_HEIGHT. It comes from the scan-inserted netlist of that run as follows.

* The standard cells, every flop counted as its scan flop, take 478,495 um2.
* A tap cell (0.46 um wide) every 28 um of row, one for each 14 um of tap distance on either side, takes 1.6% of
  the row area, so the cells start at 46% when the core less the macros is 478,495 / (0.46 - 0.016) = 1,078,700 um2.
* With the six macros (1,544,700 um2) the core is 2,623,400 um2, and at an aspect of 2.5 it is
  sqrt(2,623,400 / 2.5) = 1,024.4 um high and 2,561 um wide.
* Rounded to whole rows (377 of 2.72 um) and sites (5,567 of 0.46 um), the core is 2,560.82 x 1,025.44 um, and the
  die adds four rows of margin on every side for the pins: 2,582.58 x 1,047.20 um.

Starting utilization on the frozen outline is 46.0%. The first plan's 2,390 x 956 um assumed about 10 um2 a cell,
where the netlist needs about 14 um2 a cell with scan. Later RTL changes need a reason from a report, a review or a
failing test, and leave the outline as it is. The second review's fixes (run 022) added 0.4% of cell area on the same
outline, and the release netlist starts at 46.6% (run 026).

The strip is not much taller than two macros (833 um for the queues and 893 um for the maps, in a core 1,025 um
high). Signals use met1 to met4, and met1 to met4 are blocked over every macro, so no bus can cross one. The hit and
cluster pins are therefore placed over the logic bay alone, and every bus between a macro and the bay runs in a
channel.

Columns and channels
--------------------

From west to east the core holds the APB channel, the map column, a channel, queue column A, the logic bay, queue
column B and an east channel.

::

    north:        hits, clk, rst_n over the bay
    +------+----------+------+------------------+---------+------------------+------+
    | APB  | u_map_hi |      | u_queue1  MX     |         | u_queue3  R180   |      |
    | 57.0 | MX       | 37.0 |------------------|   bay   |------------------| 32.5 |
    |      |----------|      |                  |  613.7  |                  |      |
    |      | u_map_lo |      | u_queue0  R0     |         | u_queue2  MY     |      |
    |      | R0       |      |                  |         |                  |      |
    +------+----------+------+------------------+---------+------------------+------+
    west: APB, pclk, presetn           south: clusters under the bay      east: test

Widths in um for run 017: 57.0 + 455.3 + 37.0 + 683.1 + 613.7 + 683.1 + 32.5 = 2,561.7.

A macro face gets a channel of 10 um plus 0.5 um for each connected pin, and never under 14 um (five rows, the least
that still gets taps). A face with no connected pin stays flush with the core edge. The two macros of a column share a
middle channel, which takes what the outer ones leave, and each macro's top edge sits 0.8 um above a multiple of
6.9 um (a global routing tile), where stacked SRAMs of this kit are known to route. The floorplan script derives every
width from the netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Channel
     - Rule
     - Run 017
   * - APB
     - bridge, register file and ``pclk`` reset synchroniser at 38% over the core height, never less than the maps'
       west faces need
     - 57.0 um
   * - map column to queue column A
     - the two faces that meet there, plus the 42-bit queue write bus that turns along it at 2.4 vertical tracks
       a micron (met2 and met4 after the routing adjustments)
     - 37.0 um
   * - east of queue column B
     - queue column B's east face, plus the write bus
     - 32.5 um
   * - map column, south, middle and north
     - face rule for the outer faces, the middle takes the rest
     - 26.5, 84.8 and 21.2 um
   * - queue columns, south, middle and north
     - as for the map column
     - 35.7, 121.7 and 35.0 um

Column A has ``u_queue0`` in R0 to the south and ``u_queue1`` in MX to the north, so both show their read data to the
middle channel and ``csb1`` and most of their read address to the bay. Of the nine ``addr1`` bits, ``addr1[6:2]`` face
the bay, ``addr1[1:0]`` the middle channel and ``addr1[8:7]`` the outer face. Column B is mirrored, ``u_queue2`` in MY
and ``u_queue3`` in R180, so its read port faces the middle channel and the bay in the same way. The map column has
``u_map_lo`` in R0 and ``u_map_hi`` in MX, with port 1 towards the middle channel and column A, and port 0 towards the
APB channel.

Rows are cut 2 um around every macro, and soft blockages keep the first 30 um of each middle channel free of logic
where the read buses leave the column. Buffers of the repair may still go there.

The bay and its density
-----------------------

The bay is what is left between the queue columns, 613.7 um wide and about 630,000 um2. The link inputs, merge tree
and distributor sit north under the hit pins, the rows and their banks with the splitter interleaved through the
middle, and the averager and collector south over the cluster pins (``doc/layout_placed.png``).

The first plan aimed to start the bay at 60% or less, with the overflow spread into the channel ends next to it. As
built, the bay starts at about 73% (72.8% after detailed placement in run 017), and the floorplan check holds it at
75% or less. The logic that belongs in the bay takes about 460,000 um2 after scan. At 60% the bay holds about
378,000 um2, so about 82,000 um2, nearly a fifth of that logic, would have to be placed outside it, and the only room
is in the channels, which already carry every bus between the macros and the bay. Run 001 let the placer spread the
logic that way: rows and banks went into every channel as far as the APB channel, and the trial global route
overflowed by 35,819 tracks with 13.0% of the die over capacity.

The denser bay routes. In run 017 the trial global route overflows by 780 tracks, counted on the real tracks, with
0.5% of the die over capacity, and the worst setup slack after placement is +0.93 ns at ss with ideal clocks (an
estimate, because the macros' timing comes from their typical-only model). Most of that overflow (481 tracks) sits in
the APB channel beside the mouth of the map column's middle channel, where the register file's wires gather, and the
tightest spot there is at 118% of what detailed routing can fill. The first full routed layout (run 018) routes this
spot with no violation left by the router, and it passes the sign-off's routing and antenna checks. This change to
the first plan is row 15 of the Lomnica-CLU design review.

Placement
---------

Global placement runs at a target density of 0.73 and is held to the floorplan in three ways.

* Each wrapper's registers go into a placement region, a strip 12 um deep along the macro faces whose pins they drive
  or capture (the write register beside ``din0`` and ``addr0``, R1 or R3 beside ``dout1``), reaching 10 um past the
  outermost pin. The APB channel is the region of the bridge, the register file and the ``pclk`` reset synchroniser. A
  cell without a module name belongs with the register that it feeds, and joins a region only if everything it drives
  belongs there too, so the distributor's write bus into all four queues stays free.
* Graded blockages steer the spill out of the bay. Queue column B's middle channel takes it, open for 400 um from the
  bay and capped at 50% for the next 200 um. Queue column A's middle channel is the one way from the map column and
  the APB side into the bay, so it takes 50% at its mouth, the first 150 um from the bay, and 15% beyond. The outer
  channels of both queue columns and the east channel are capped at 15%, which leaves room for the buffers of the nets
  that cross. The map column's channels and the channel beside it are closed outright. The wrapper strips are cut out
  of every channel before the blockages are added, so no blockage covers a region, and a blockage only caps the
  density of the cells that are free to move into it.
* Cells of the bay's modules that still end west of queue column A are moved to the centre of their drivers, and the
  pins are placed again by the placed cells before an incremental pass.

The blockages are removed once global placement is done, because the detailed placer reads a partial blockage as a
hard one and repair needs the channels for its buffers. Detailed placement ends with a setup repair (sizing and
buffering only, with the ``scan_en`` tree held out), and the regions are removed before the placement is saved, so
that the buffers of the clock tree and later repair are not pushed out of them. In run 017 the APB channel ends at
44.1%, queue column B's middle channel at 44.0%, and every other channel between 5% and 14%.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Edge
     - Ports
     - Spread
   * - north
     - ``hit0`` to ``hit3`` (136 pins), ``clk`` and ``rst_n``
     - over the bay, 10 um in from its ends; clocks at the bay centre
   * - south
     - ``cluster_valid``, ``cluster_data``, ``cluster_ready`` (66 pins)
     - over the bay, 10 um in from its ends
   * - west
     - ``apb_*`` (82 pins), ``pclk``, ``presetn``
     - whole edge
   * - east
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (20 pins)
     - whole edge

Pins use met2 on the north and south edges and met3 on the west and east edges. They are placed once at the floorplan
and again after global placement, by the cells that they connect.

Power grid and IR drop
======================

``VPWR`` and ``VGND`` run on met1 rails along the rows, on met4 straps 1.6 um wide at a 27.6 um pitch over the
standard-cell areas, and on met5 straps 4 um wide across the whole block, ten per net. The met5 pitch is a tenth of
the core height rounded down to 3.4 um, 102.0 um at the run 017 outline. The met5 straps are the chip's own straps and
the block's supply pins. They also feed each macro's met4 ``vccd1`` and ``vssd1`` through via4. Rows in the channels
reach a met5 strap through met4 above them.

The specification's limit is 2% per rail at ss, 1.60 V, 100 C, which is 32 mV at the cells, and it covers the chip
grid as well as the block. We split it evenly. The block's own static drop, from the ends of its met5 straps to every
cell and macro, is held to 16 mV (1%), and the chip grid gets the other 16 mV up to the strap ends. The sign-off ir
check feeds the straps only at those ends, west and east, so its figure is the block's share. Its own pass limit is the
whole 2%, and the 16 mV is judged from the figure.

A met5 strap across the 2,583.5 um die is 646 squares, 18.4 ohm at the kit's nominal 0.0285 ohm per square. Fed at
both ends, a strap drops I x R / 8 for a uniform load and I x R x a x (1 - a) for a load at fraction a of its length.
For the first estimate we took 38 mW in the macros (8 mW for each queue, 3 mW for each map) and about 30 mW in the
logic, or 4.25 mA per strap. The macros' 2.4 mA per strap is close to
uniform, and the logic's 1.9 mA was put at one point at the bay centre, a = 0.60. This gave 5.5 + 8.4 = 13.9 mV on
met5 at nominal resistance. The estimate is pessimistic, because it adds two peaks at different places and puts the
logic at a point. A met4 strap segment between two met5 straps carries a fraction of a milliamp and drops well under
1 mV, and so do the rails.

The sign-off measures the real figure on the routed layout at the slow corner, from the workload run's activity. It
finds 11.4 mV (0.71%) at 94.9 mW on the frozen design and 11.5 mV on the ECO (run 027). Its sheet resistances are the
kit's at nominal temperature, and met5's rises by a factor of about 1.24 at 100 C, so the hot figure is estimated at
1.24 times the met5 part. Even with the whole 11.5 mV scaled so, it is 14.3 mV (0.89%), within the 16 mV. What the chip grid must meet is in the Lomnica-CLU integration
notes, section Power.

Decoupling and spare cells
==========================

Release 1.1 adds decoupling capacitance and spare cells to the layout. The RTL, the outline, the pins and the macro
placement are those of release 1.0.

Decap cells
-----------

The kit's decap cells (``sky130_fd_sc_hd__decap_3`` to ``decap_12``) go into every free site at the end of global
routing, before detailed routing, with the prefix ``decap_``. The router then keeps its wires clear of them. Decap put
in after routing can break spacing to the wires, so only plain fill goes in after routing, into what the decaps left.
The smallest decap takes three sites, so the one- and two-site gaps stay for plain fill, and a tie cell keeps one
free site on each side, as in placement, because ``conb_1`` breaks npc.2 beside some cells.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure (run 027, frozen design)
     - Value
   * - decap cells
     - 39,382, 413,952 um2
   * - share of the free sites
     - 93.7% (the rest is plain fill); 84.0% in the bay, 93 to 99% in the channels and the APB channel
   * - capacitance between ``VPWR`` and ``VGND``
     - about 1.4 nF (estimate)

The capacitance is an estimate from the cells' transistor sizes. Each decap is a p-channel and an n-channel device
with the gate on one rail and source and drain on the other, both in inversion, so we take the gate area times the
oxide capacitance of the kit's 1.8 V devices (toxe 4.148 nm, 8.32 fF/um2). A ``decap_12`` has 6.7 um2 of gate and
gives about 56 fF, or 3.7 fF per um2 of cell. The estimate leaves out overlap and junction capacitance and the drop
of gate capacitance near the rails' voltage. Both rails see the same capacitance, since every decap sits between them.
``make decap-report`` gives the figures of a routed layout by region.

Decaps are core cells, not spacers, so removing the fill leaves them in place. Where a cell must find a site later,
decaps make room and are counted:

* The antenna stage after detailed routing puts a diode beside every pin that the open checker marks. The decaps
  under the diode go, and if it still overlaps a cell, so does the decap nearest to it that is at least as wide, and
  the legalizer moves the diode into that gap. The kit-update ECO does the same for the gates of any net that still
  breaks an antenna rule before it adds diodes.
* The kit-update ECO takes out every decap, as it does the fill, before each round of repair, and puts back each one
  whose sites are still free, at its own place and under its own name, before detailed routing. With the decaps in
  place the repair found no room near a new buffer and put it where a site was free, up to 400 um away, and the
  routes of its nets followed it. The frozen layout's wires already make room for a decap that returns to its place.
  The decaps whose sites the ECO's cells took stay out.
* Spares are fixed and never give up their sites.
* The router's own antenna repair inside detailed routing adds diodes only where a site is free, and otherwise
  raises the wire to a higher layer (a jumper). With the decaps in place it adds 16 diodes and 560
  jumpers where release 1.0 added 54 diodes and 487 jumpers (run 026), and leaves no violation either way.

Dynamic drop is not analysed, so the decap gives no figure of its own. The static drop is that of section Power grid
and IR drop.

Spare cells
-----------

Spare cells stand in 25 groups with the prefix ``spare_``. A group is made only of combinational cells that the kit
update keeps:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Cell
     - Count
     - Use
   * - ``conb_1``
     - 1
     - tie cell, ``LO`` on every input of the group
   * - ``inv_2``
     - 2
     -
   * - ``nand2_2``, ``nor2_2``, ``and2_2``
     - 2 each
     -
   * - ``or2_2``
     - 2
     - ORs a signal into a net, as release 1.2 did with ``test_mode`` on each chip select
   * - ``mux2_2``
     - 1
     -
   * - ``buf_2``, ``buf_4``
     - 1 each
     - re-drive a long net or a chip select locally

That is 14 cells and 87.6 um2 a group, 350 cells and 2,189 um2 in all, 1.0% of the 35,176 cells of synthesis and
0.8% of the cells placed. Every input is tied, every output is open, and the cells are fixed and marked don't-touch,
so repair and the ECO leave them alone.

A spare flop would not serve: one kept off the scan chains fails the chain checks, one with its clock tied is an
unclocked register for the constraint checks, and a clocked one loads the clock tree. A fix that needs a register
needs new placement.

Each SRAM has a group at its port-0 face, level with ``csb0`` (``web0`` is 8 um away), and one at its port-1 face,
level with ``csb1``. The two faces are a macro's width apart and met1 to met4 are blocked over the macro, so one
group per macro could not reach both chip selects without a detour of up to a millimetre. Each face group starts
just outside the 2 um halo and grows towards the macro's middle, away from the mouth of the column's middle channel
where the read buses leave. The floorplan check holds it within 30 um of its chip select. The other 13 groups stand
on a grid:

* columns at the middles of the APB channel, the map column, the column channel, the bay and the east channel, and
  60 um in from the outer end of each queue column's middle channel (the bay's spill fills the end towards the bay),
* rows at the middles of the core's thirds (y = 182, 524 and 866 um),
* points on a macro left out, and in the bay the middle row only.

The bay stood at 74.8% after placement in release 1.0 against the floorplan check's bound of 75%, so the bay holds
five groups only, the four port-1 groups of the queues and the grid's middle, 438 um2 or 0.07% of the bay. The
bound stays at 75% until a routing run derives it again. The channels hold the rest.

The groups are put in at global route, after the last repair there and before the decaps, with every other cell
locked, so that only they move into free sites, and are then fixed. Up to release 1.2 they went in after detailed
placement, and the clock tree builder and the repairs then saw them: the tree came out with 2,726 buffers and 218 ps
of skew where release 1.0 had 2,496 and 124 ps, and setup at ss fell by about 0.2 ns (run 028). Put in after the
repairs, they change neither the tree nor any repair, and the decaps still take the free sites around them before
detailed routing. The floorplan check fails on any spare cell before global route, and from global route on counts
the groups and their cells, and fails on a missing group, a cell too few or too many, an input that is not on its
group's tie cell, an output in use or a face group too far from its chip select. Three bad inputs in
``tests/cases`` check that it does: one puts the groups in at detailed placement, and two break a group of the
global-route stage. CI builds the flow through global route to run them.

Timing budgets
==============

All setup figures are at ss, 1.60 V, 100 C with 5% OCV, and hold at ff, 1.95 V, -40 C as well. The block is signed
off at two periods of ``clk`` (section Release 1.4), and each budget below is given for both, 80 MHz first. A full
``clk`` cycle leaves about 10.6 ns (8.1 ns at 10 ns) of logic and wire after the uncertainty (0.4 ns), a flop's
clock-to-output (about 0.65 ns), setup (0.25 ns) and OCV, which is about 25 (19) levels of simple gates. The RTL was
pipelined to the first and holds the second.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - Half-cycle reads (R1, R3), setup
     - The falling edge at 6.25 ns plus 1.75 ns macro delay (0.38 to 0.53 ns typical at the load, three times in the
       SRAM timing model, plus 10%) gives data at 8.0 ns. Capture at 12.5 ns less 0.4 ns uncertainty and about 0.25
       ns setup leaves about 3.85 ns for wire, hold padding and the clock's spread (estimate). At 10 ns the falling
       edge is at 5.0 ns, data at 6.75 ns, and 2.6 ns are left.
   * - Half-cycle reads (R1, R3), hold
     - Read data may change at the macro's rising edge with no delay. The capture register's clock arrival less the
       macro's, plus the register's hold time and 50 ps uncertainty, must be covered by the read-data wire and any hold
       buffer on it, at every corner.
   * - Macro inputs
     - Setup 0.31 ns (three times 0.103 ns) and hold 0.044 ns (-0.056 ns typical plus 0.1 ns) at every corner.
   * - Macro addresses
     - A full cycle from the request registers to the macro's sampling edge. The longest is the map port 1 address from
       column B's R1 through the 4:1 select to the maps, about 1,900 um of buffered wire. Map port 0 takes its
       address, selects and clock gate enable from its request register beside the macro.
   * - Row loop (R4 to R5)
     - One cycle for box and window compares in every cell, the lowest-match and lowest-free picks and the update
       adders. R4 has one copy per half row, so each copy drives five cells at CELLS_PER_ROW = 10. The loop also
       ends at each cell's clock gate enable, whose clock pin is early by the gate's delay, and OCV falls on the
       clock path that a copy and a cell do not share. At 10 ns that leaves about 6.6 to 7.3 ns (15 to 17 levels),
       and the copies and the cells' gates share a branch of the tree so that OCV is taken below it alone.
   * - Queue read to row update
     - Five edges, R0 to R5, at one hit a cycle.
   * - Hit inputs
     - 12.5 - 5.0 - 0.4 = 7.1 ns (10 - 5.0 - 0.4 = 4.6 ns) from pin to the skid register. ``hitN_ready`` comes from
       a flop through an AND with the ``clk`` reset synchroniser's output and has as long from clock to pin.
   * - Cluster port
     - 12.5 - 5.6 - 0.4 = 6.5 ns (4.0 ns) from clock to pin, and from ``cluster_ready`` to its first register.
       ``cluster_valid`` is gated by the reset synchroniser's output as well.
   * - ``clk`` reset
     - One cycle from the synchroniser to each leaf of the reset tree, and one cycle for recovery and removal from
       each leaf to its own reset pins.
   * - APB
     - 40 - 18 - 1.0 = 21 ns from pin to register, 40 - 20 - 1.0 = 19 ns from clock to pin, in both grades.
   * - Crossings
     - 12.5 ns from a held word's launch to its capture in both grades. A held word is taken two core cycles after
       its request at the earliest, 20 ns at 100 MHz.
   * - Hold
     - 50 ps uncertainty at ff_n40C_1v95.
   * - ``clk`` skew
     - 0.7 ns over every ``clk`` sink along the strip, macro clock pins included, at every corner. The skew between
       each macro and its capture registers has no budget of its own, because the hold check of the SRAM timing model
       covers it, and the skew report gives it as information.
   * - Placement
     - WNS after placement at the slow corner no worse than -0.6 ns, closed by repair after the clock tree and
       routing.

The clock tree starts at the ``clk`` pin at the bay centre. The farthest sinks are the maps, about 1,500 um west, and
the tree builder balances the tree across the strip under its skew bound, with leaves of at most 50 um across. It
works on the placement without spares, which go in at global route. Before the tree is built, each row's R4 copies
and its cells' clock gates are moved onto a branch buffer of their own, so that the row loop shares its clock path
down to that branch, and every register clock gate gets a buffer of its own beside it, because the builder hangs the
gates high in the tree where the nets are long. Built first, the branches and the gate buffers are part of the
design's own clock path, which the builder balances against the rest of the tree. Each macro clock pin is driven by
its port's clock gate, which stands beside the macro in place of the clock buffer of earlier releases, behind a
buffer of its own. A copy of a buffer up to two levels above the leaf that clocks most of the port's own registers
(its write or request registers and its read capture) stands beside that buffer, on its input net, and drives the
gate's buffer. The level is the one whose arrival, with the delay of the copy, the buffer and the gate on the
placement's estimate, comes nearest the arrival at the leaf's output, since the levels above a leaf take from 0.25
to 0.6 ns each. The macro's
large clock pin then loads no leaf of registers, the gate's own clock pin sees a short wire, and the macro is clocked
with the registers that it trades data with, where hold repair pads the read-data nets as the model's rising-edge
arc needs (run 036). Up to release 1.3 the capture registers
stayed on the tree's leaves, up to 0.3 ns after their macro at ss (run 023). A leaf of its own for each read port
brought them within 0.1 ns (runs 019 and 024) but broke the clock slew limit or the 0.7 ns skew over the strip (runs
020 and 024).

The leaves were sized for the kit's rules, and the kit-update ECO resizes no clock cell, so they are read again on
the update's rules: the project's own check reads every clock pin, the gates' own included, on the update's rules
(``scripts/clock_pin_slew.tcl``). In release 1.4 as first signed off (run 035), the row branches were built before
the tree but the gate buffers after it, for the gates far from their drivers, and the macro gates hung on the net
that feeds their registers' leaf, so both the registers behind those gates and the macro pins came late, and the
skew over the strip came to 0.742 ns at ss on the kit-update database and 0.714 ns on the frozen design (0.454 and
0.425 ns in release 1.3), over the 0.7 ns of the budget. Run 036 builds the gate buffers before the tree and feeds
the macro gates as above (design review, rows 87 and 91).

A trunk laid out from the floorplan was built as well (run 030): a root beside the pin, a hub in the middle of the
bay, a row hub for each of the strips above and below the macros and the channel between them, a tap for each macro
column and the bay in each row, leaves sized by slew, and each macro gate fed by a buffer beside the nearest leaf. It
had a third of the buffers and a level less, saved 0.38 mW and met timing, clocks and electrical on both variants,
but its routing laid the router's own via partly over a cut inside two set flops that the kit's LEF does not
declare, which broke ct.1_b in the DRC of the first release run. Release 1.3 keeps the builder's tree, and the trunk
is left for a later revision with that fault to solve (run 032).

The macros' Liberty sets a 0.04 ns transition limit on their address and mask pins, which no cell of the kit can drive.
The constraints hold every net to 0.75 ns instead, with the reason written beside the setting.

The global route sends a few nets far round its congestion. The finish stage therefore routes again every net of up
to eight pins whose wire is over twice its bounding box and 100 um more, as if capacity had no limit, and the
detailed router fits it in. It then extracts the layout at ss and repairs any slew or capacitance still over its
limit. In run 027 one net was routed again (2,203 um of wire for a 565 um box, 0.772 ns of slew at its far pin before)
and nothing was left to repair. The ECO runs the same checks after its own routes.

Kit update ECO
==============

The kit update bans the a2111 and o2111 families, mux4 at every drive, and every dlygate and dlymetal delay cell. It
also adds 12% to the wire capacitance per unit length on met1 to met4. A script derives both from the installed kit into
the build folder, a list of banned cells and RC rules with the raised capacitance, so nothing of the kit is copied.

The ECO runs on the frozen routed database and changes no function, so it reads neither the RTL nor the frozen
design's layout scripts. The steps are:

#. list the banned instances and replace each by allowed cells of the same function (a mux4 by mux2 cells, an a2111oi
   or o2111ai by two levels of smaller gates), placed incrementally in the free space,
#. extract with the new RC rules and repair setup, mainly on the long nets between the macro channels and the bay,
   where the added capacitance lands, with every frozen cell held at its size so that none has to move,
#. repair hold with ``clkdlybuf4s25`` and ``clkdlybuf4s50`` in place of the banned delay cells,
#. route the changed nets incrementally, extract the routed layout, repair any slew or capacitance still over its
   limit on those parasitics, route again and write the database.

At ff_n40C_1v95 and a light load, ``clkdlybuf4s50_1`` gives about 0.30 ns and ``clkdlybuf4s25_1`` about 0.15 ns,
against 0.36 ns for ``dlygate4sd3_1`` in the same 10 um2 footprint, so each delay cell is replaced one for one or by
two. Plain buffers would need about seven ``buf_1`` for one ``dlygate4sd3_1``. The 46% starting utilization leaves
the room. Since release 1.1 the decaps fill that room, so the ECO takes them out before its repairs and puts back
those whose sites stay free (section Decoupling and spare cells). It leaves out 464 of them in run 027. The
sign-off's check of the frozen layout does not compare decaps, as it does not compare fill, and refuses an exception
that matches no change, so the ``decap_`` prefix is named only in the exception's reason. The spare cells are of cells that the
update keeps, so it leaves them as they are. The ECO has its own sign-off variant with the same limits, the frozen
figures and its own targets, and ends with no banned instance and every target met.

Release 1.2: chip selects held off by a metal-only change
=========================================================

Release 1.2 brought the hold of section Scan to a chip that already had the kit-update layout, so it went in as a
metal-only ECO on the spare cells: wires and vias from mcon to met4 changed, and no cell was added, removed, moved or
resized. At each macro face the group's ``or2_2`` took the old chip select net and ``test_mode`` and drove the pin,
and ``buf_4`` cells of the face and grid groups took ``test_mode`` from its existing tree and repeated it down the
channels, 33 spares in all. The RTL change was kept as a patch on a copy of the RTL, and the release had a sign-off
variant of its own, with a comparison of every layer below mcon against the kit-update layout. Its figures are in the
record of run 028.

The RTL now carries the hold itself, so both variants get it from synthesis and the metal-only variant has left the
sign-off. The spares stay in the layout unused, with their inputs tied, for the next metal-only change.

Release 1.3: power recovery
===========================

The calorimeter carries 24 of these blocks, so each milliwatt is paid 24 times in supply and cooling. Release 1.2
drew 95.85 mW at ss on the workload run, and release 1.3 brings the sign-off's figure to 76.84 mW on the frozen
design and 77.74 mW on its kit-update ECO (run 032), against a goal of 86.0 mW, with every other limit still met
and setup at ss better than release 1.2's.

We measured first. ``scripts/power_breakdown.py`` sums the sign-off's power of each instance by group (clock
network, registers, combinational logic, macros) and by unit. The final netlist is flat and only registers keep
their hierarchical names, so every other cell takes the unit of the registers in its fan-in and fan-out cones, by
majority, and a clock cell the unit of its sinks where they are of one unit. The script prints the share that it
could not place, which has been zero so far. On release 1.2 (run 029) the macros took 61.8 mW, 38.0 mW of it the
fixed allowance of the six macros and 23.7 mW their clock pins, the clock network 10.7 mW, the registers 15.3 mW
and the combinational logic 8.1 mW. Each change below answers a line of that breakdown.

* SRAM port clock gates (section Memories). All twelve macro clock pins toggled in every cycle, and the macros'
  Liberty charges the same energy for every edge. With the gates, the macros' Liberty part falls from 23.8 mW to
  6.8 mW. A real macro spends less on a deselected edge than on a selected one, so this saving is an estimate on a
  pessimistic model, and the real one is smaller.
* Spares at global route (section Spare cells). The tree builder no longer sees them, so the tree and the repairs
  come out as they do without spares: 2,433 clock buffers and 9 levels where release 1.2 had 2,739 and 12, a
  fourth of the hold cells, the clock network's power from 10.7 mW to 9.4 mW, and setup at ss back above +1 ns.
* A clock trunk laid out from the floorplan (section Timing budgets) saved another 0.38 mW with a third of the
  buffers, but is not in this release, because its routing broke a DRC rule inside two set flops (run 032).

Two further savings were weighed. Sizing down cells on paths with slack saved 0.007 mW and was left out, because
the repair buffers that carry most of the combinational power sit on long nets. Clock gates for register groups
that load in few cycles (the splitter, the register file and the link inputs, some 2 mW together) need their
registers regrouped by enable in the RTL, and are left for a later revision (run 031).

Release 1.4: the 100 MHz grade
==============================

The block gets a faster speed grade on the same layout. A system that runs the core at 100 MHz has two and a half
cycles for each 25 ns bucket, where sparse buckets at 80 MHz take the block longer than its two cycles and hold
every link back. The 100 MHz grade is a sign-off configuration of its own (``signoff/lomnica_clu_100.toml``), on
the frozen design and its kit-update ECO, with modes ``func100`` (``clk`` at 10.0 ns, ``pclk`` at 40 ns, the same
uncertainties and port budgets in nanoseconds) and ``shift``. Both grades read one SDC per mode, which takes the
period from ``CLK_PERIOD`` (12.5 ns unless it is set), and both share every other setting in
``signoff/common.toml``. The 80 MHz grade keeps its limits and its power goal, so a miss at 100 MHz would leave it
standing. The crossing bounds stay at 12.5 ns in both grades, because a held word is taken two core cycles after
its request at the earliest.

The layout is closed at 10 ns and synthesis maps at 10 ns. Release 1.3's layouts timed at 10 ns (run 033) failed
at 797 endpoints on the frozen design and 1,176 on the ECO, by up to 1.48 ns. Every RTL change of this revision
answers a class of that record, and the RTL freeze was lifted for these alone.

* Row loop (class C1). Each cell formed the hit's offset from the seed four times, in three-operand sums, and the
  ripple chains from the seed time were the slowest paths. The cell now has one subtractor whose offset the limit
  compares, the bin and the sum share (section Rows and cells). The loop still closes in one cycle.
* Map port 0 (class C2). A request register in each ``clu_map_ram`` drives the port's pins and clock gate, so the
  arbiter's grant reaches the macro a cycle later. To keep the APB access as long as before, the arbiter grants a
  map access in the cycle that takes the request when port 0 is free and acknowledges a write on its grant's edge.
  Without that, the locked bench's test-mode run, whose 2,048 map accesses fill most of its 60,000-cycle phase, ran
  past its watchdog at gate level. The arbiter's rule holds on the edge that the macro samples, an
  assertion beside the macro checks it in every run, and the splitter holds the queue word a cycle to meet the map
  entry (section Memories).
* Reset (class C3). The ``clk`` reset goes from its synchroniser through a tree of leaf registers, one per unit
  (section Clocks, resets and modes).
* The other register paths (class C4) and the ports (class C5) close by the layout's repair at 10 ns, with no
  change to the RTL.

Area binds. The outline is frozen, the floorplan check wants the starting utilization within 46% plus or minus one
point, and the bay at 75% or less after placement. Mapped at 10 ns instead of 12.5 ns the block grows by about
4,000 um2, which the shared subtractor pays for. Each change's area was taken at synthesis before layout (run 034).
Synthesis builds in four tries and keeps the best by its estimate, which starts at 46.63%, about 4,000 um2 below the
band's edge (run 038).
Map port 0's request register sits in its wrapper's strip along the macro face, outside the bay.

The clock tree serves the loop and the slew limit (section Timing budgets). Each row's R4 copies and its cells'
clock gates hang on one branch, and every register clock gate has a buffer beside it, all built before the tree so
that the builder balances them. Each macro port gate stands behind a buffer of its own, driven by a copy of the
buffer two levels above its registers' leaf, so that the macro is clocked with its registers (run 036). Every clock pin, the gates' own included, is checked against the
150 ps at tt on the kit update's rules by ``scripts/clock_pin_slew.tcl``. The trunk of run 030 is not a setup lever
and stays out.

Run 030's DRC fault came from contact cuts inside the cells that the kit's LEF leaves out, one in each reset and
set flop's reset or set pin among them, where the router's own via could land beside a cut and merge with it.
``scripts/cell_cuts.py`` derives every such cut of the kit's cells from the kit's GDS (46 in 26 cells) and every
stage reads a run-time copy of the cell LEF that declares them as obstructions, so the router keeps its vias clear
or lands them exactly on a cut. The set flops stay, since the register policy keeps each register's polarity.

Release 1.4 was first signed off in run 035, which met every target but the skew over the strip (0.742 ns against
0.7 ns) and the starting utilization (47.00%, at the edge of the floorplan check's band, after the register file's
change of the design review's row 86). Run 036 signs it off again: synthesis in four tries starts at 46.99%, the tree
as described in section Timing budgets gives 0.470 ns of skew at ss on the ECO and 0.420 ns on the frozen design by
the sign-off (0.437 ns over every sink, the macro pins included, by the project's own check), and both variants of
the 80 MHz grade pass at the release bars. At 10 ns no endpoint fails on either variant (+0.427 ns on the ECO and
+0.584 ns on the frozen design, both on the recovery of a register file counter from the reset tree's leaf), and
every check of the 100 MHz grade passed but its power and drop, which stay open because the locked workload runs the
bench at 12.5 ns while the grade signs off at 10 ns.

Verification
============

The testbench checks every run against the reference model. The sign-off's mutant check changes one piece of logic
at a time and counts the mutant as caught when a run of the testbench fails. On the bench of run 025 it catches 30
of 30 mutants drawn over all modules (three of them proved equivalent and replaced) and 18 of 20 drawn in control
logic.

The third phase of the bench run real_rate catches the mutant that never sets ``newest_valid`` in
``clu_merge_tree``, so that the merge FIFOs never overwrite a marker. At the real pace, links 0 and 1 send only
markers, as an empty half of the detector would, while links 2 and 3 send two hits each in every even bucket, one
hit a cycle in all. Each marker of links 0 and 1 leaves its link input before the next one arrives, so only the
level-one FIFO can drop it, and a marker that reaches the root is dropped alone against a hit of the next bucket at
the cost of a cycle. The links end 3 cycles behind the pace (``FIGURE quiet_half_hits_per_cycle`` 0.9926), and 55
cycles with the mutant (0.9074), so the run fails beyond 20. A stalled output does not tell them apart, because
while the tree is backed up the link inputs already hold each marker's next word and drop the marker first.

Two further phases check that a link which sends only markers stays within reach of links whose hits are held
(design review, row 38). In the stalls run's second phase links 0 and 1 send only markers and links 2 and 3 a hit
each in every even bucket, at the real pace, while the output is held off for 240 of every 700 cycles. In the
silence run's second phase link 2 sends five words in four cycles against markers on the other links, and then
links 2 and 3 stay quiet for 400 cycles after a ``clk`` reset, in which links 0 and 1 may hand over at most seven
words. Both phases check every cluster against the model and fail if the merge stops taking words. On the old link
input, which overwrote markers without limit, the first hangs and the second splits a bucket into two clusters.

The final netlist of each variant is proved equal to the RTL with the equivalence checker
(``make equivalence-final``), with ``scan_en`` held at 0 and the scan outputs left out. ``test_mode`` is free, so the
chip-select hold is proved with the rest. Every compare point (the outputs, the macro pins and the sequential inputs)
must be proved, with the registers free rather than paired one to one. In run 028 that was 548 points on each
variant. The sign-off's own rtl check compares register by register and leaves the middle bits of the averager's
products to random cycles (20 points on the frozen design and 21 on the ECO in run 027), because synthesis builds
them as Booth-recoded adder trees on which its solver stops at its conflict limit. The bad input of the check, a
NAND2 turned into a NOR2 on a path to a map address, must be reported not equivalent on both variants.

The draw on the present RTL catches 29 of the 30 mutants drawn over all modules and 17 of the 20 in control logic.
The survivor over all modules holds the reader's ``bank_pass_next[0]`` at 0, so that row 0 never starts a bucket on
an empty bucket's copy. That changes no cluster and no counter, only the pace of buckets whose hits are all dead,
which the locked bench does not measure; the small-bucket cost testbench below catches it. Two of the survivors in
control logic change no cluster and no counter:

* ``word_marker`` inverted where the distributor picks the closing bound for a word two buckets ahead. The bound
  never stands above the newest bucket B once the first word is in, so both candidates, B+1 and B+2, are raises in
  every reachable state and the choice changes nothing.
* ``pipe1_last`` in ``clu_splitter`` loaded in every cycle rather than only with a request. ``gather_last`` is read
  only together with the valid bit of a request, and in that cycle both versions load the same value.

The third inverts bit 0 of the next state of bucket table entry 48 in every cycle. A free entry 48 then reads open in
every other cycle, and always in the cycle after its release, so bucket 48 (modulo 64) can open a cycle late. In the
bench's runs it changes no cluster and no counter, only the cycles in which words are taken and clusters leave, and
the rate runs allow for that. The sparse phase of real_rate ends 33 cycles behind the pace instead of 2, within its
40, and the workload's measured window takes 8 cycles more (0.9995 hits a cycle). The distributor's table assertions
fail on it, but synthesis leaves them out, so the sign-off's runs never see them. The bucket opening testbench below
catches it, and the sign-off, which runs the locked bench alone, still reports it as a survivor.

The bucket opening testbench (``tests/bucket_open_tb.sv``, ``make bucket-open-rtl``) times lone hits through an idle
block. Link 0 alone is enabled. It sends a hit of an even bucket b and then the marker of b+1, which closes b, and
sends the next pair once the cluster of b has left and six more cycles have passed. Four rounds of 32 pairs go through
the bucket table four times, the hits opening the even entries and the markers the odd ones. Round 1 starts a cycle
late and round 2 waits a cycle more before its 17th pair, so that every entry opens once an odd and once an even
number of cycles after its release. Every cluster must be exact and leave as many cycles after its hit as the quickest
(24 cycles). A copy of the RTL with the change above on any one of the 64 entries fails. Its bad input
(``make bucket-open-rtl-fault``) is that copy for entry 48, and the run must fail on the latency of bucket 48 alone,
25 cycles in rounds 0 and 3.

The map port 0 rule is checked by an assertion in ``clu_map_ram`` that fails any edge on which port 0 writes and
port 1 reads one address, so every bench run checks it. The bench's map traffic rewrites entries with their own
values and the macro model only warns, so a wrong rule would pass there unseen. A directed testbench
(``tests/map_conflict_tb.sv``, ``make map-conflict-rtl``) therefore rewrites the entry of crystal 517 forty times over
APB while link 0 alone sends buckets whose hits alternate between crystals 300 and 517 at one word a cycle, so that
writes come up for their grant while port 1 looks up 300 and 517 is next. It counts those cycles and fails without
them. Its bad input (``make map-conflict-rtl-fault``) is a copy of the RTL whose arbiter compares the write with the
port 1 lookup of its grant cycle, as it did before the request register, and the run must fail on the assertion for
crystal 517.

A second directed testbench (``tests/presetn_drop_tb.sv``, ``make presetn-drop-rtl``) cuts APB accesses with
``presetn`` pulses while the splitter holds map port 0. All four links send buckets of 28 to 32 hits at full rate, in
one or two showers of two pulses each, with WINDOW at 60, SPLIT.spread at 0 and bin_shift at 7, so that three clusters
in four are split and port 0 is held in some 85% of the cycles. Each of 400 trials starts a map read, a map write or a
register read, holds ``presetn`` low for 1 to 6 ``pclk`` cycles from 10 to 24 ``clk`` cycles after its setup phase,
and starts the next access 0 to 2 ``pclk`` cycles after the release. That access reads ID, SPLIT or a map entry, or
writes a map entry or WINDOW and reads it back, and it must end with its own response. The entry of a dropped write
may read either value. The run fails when fewer than 120 trials caught the register file waiting for port 0, or none
for one of the widths. Its bad input (``make presetn-drop-rtl-fault``) is a copy of the RTL whose register file
returns to idle on a fallen request only from its done state, so that a cut access runs on and its acknowledge
completes the next access, and the run must fail on a response that belongs to another access.

Two more directed testbenches check the front end where the bench cannot steer its timing. The link enable testbench
(``tests/link_disable_tb.sv``, ``make link-disable-rtl``) disables each link in turn while its input holds three
words behind a hit that waits in the merge for a silent partner, the last of them a hit of the next bucket, and
requires that hit's cluster. Links 0 and 2 are also disabled while a format error and a jump of five buckets wait in
their skid registers, and both must be counted. Link 2 is enabled again while a hit that it took disabled waits, and
that hit must stay out. Finally link 2 takes a hit from an empty input in 160 runs spread over the latency of the
write that disables it, so that a few take it on the edge on which the bit clears, and the merge must wait for the hit
in the main register. Its bad input (``make link-disable-rtl-fault``) judges the main register's word by the bit of
the moment, and the run must fail on the missing cluster of link 2's held hit.

The marker lead testbench (``tests/marker_lead_tb.sv``, ``make marker-lead-rtl``) holds the output while 70 or 62
buckets of one hit each fill the bucket table, 31 to 45 buckets of markers on every link follow and then 10 buckets of
hits, and releases the output 3,000 cycles later. It also sends hits one bucket at a time until the table is full, so
that a marker waits at the head of the output FIFO, and lets links 0 and 1 run on with markers while link 3 is silent
after its marker of a bucket was dropped against link 2's hit of the next. Every cluster, STALE_WORDS and HITS are
checked, and in every cycle the bench measures the lead of each word in the link inputs and FIFOs over B and of each
link's newest word over the others'. The runs must reach the figures derived in the section Merge tree, 26 and 23,
and never pass them. Its bad input (``make marker-lead-rtl-fault``) lets the FIFOs overwrite a marker up to 32
buckets ahead of B, and the run must fail on ten hits that reach the distributor stale with 70 buckets held (in the case of 45 empty buckets).

The two examples of the result banks and the split load in section Small buckets at the real pace are checked by a
directed testbench (``tests/small_bucket_rate_tb.sv``, ``make small-bucket-rate-rtl``), since no run of the bench
measures them. With every link offering all its words at once and the output always ready, it sends 400 buckets of
two hits on crystals four rows apart, and after a ``clk`` reset 400 buckets of four clusters of four hits on one
crystal each, two at fine time 100 and two at 120, which split 2 + 2 at the empty bin 5. It checks every cluster
against the values that it works out itself and fails when buckets 100 to 300 take more than 500 cycles at the output
in the first phase (0.80 hits a cycle) or more than 4,000 in the second (20 cycles a bucket). Its bad input
(``make small-bucket-rate-rtl-fault``) is a copy of the RTL with the bank turn and the split records of release 1.4:
the averager serves a bank only once the splitter has handed it over, the reader waits for a free bank, a bank's scan
ends in a cycle of its own after its last read, and a split's record is taken again only once its parts are written
back. Both phases must fail on their rate, and they take 600 and 4,400 cycles.

The costs of the result banks and of small splits are checked by a second directed testbench
(``tests/small_bucket_cost_tb.sv``, ``make small-bucket-cost-rtl``). With WINDOW 30, SPLIT.spread 40, SPLIT.bin_shift
2, a map with crystal n at row n / 32 and column n % 32, every link offering all its words at once and the output
always ready, each phase sends 400 copies of one bucket after a ``clk`` reset, each hit on a link drawn by the bench's
own generator: (a) two hits on one crystal at fine time 100, h = 2 and c = 1, 9 cycles for four buckets; (b) one hit,
8 cycles for four buckets; (c) four clusters of two hits on crystals four rows apart at t and t + 20, which split 1 +
1, 12 cycles a bucket; (d) four clusters of three hits at t, t + 1 and t + 20, which split 2 + 1, 16 cycles a bucket;
(e) one hit on a dead crystal, h = 1 and c = 0, 7 cycles for four buckets; (f) one cluster of two hits at t and
t + 20 alone, which splits 1 + 1, 14 cycles for two buckets; (g) one cluster of four hits at t and four at t + 20
alone, which splits 4 + 4, 20 cycles for two buckets. The last two are the hold of a bank with splits, 11 cycles plus
its flagged entries and their hits (section Small buckets at the real pace). All but (e) are timed at the output
between the buckets at one third and at nine tenths of the stream, from when each begins to leave, and (e), which
gives no cluster, at the links, from the mean cycle in which buckets 200 to 239 are taken to that of buckets 320
to 359. A phase fails when it takes more than its cost plus one bucket's cost, since the window's ends fall anywhere
in the pattern that repeats. Every cluster of each bucket and the counters are checked. On the RTL of release 1.6 it
measures 9.00, 8.02, 12.00, 16.00, 7.03, 14.04 and 20.01 cycles (for four buckets, a bucket, or two buckets), in
``make small-bucket-cost-rtl``. Its bad input (``make small-bucket-cost-rtl-fault``) is a copy of the RTL in which
the averager serves a bank only once the splitter has handed it over, the reader starts no bucket on an empty
bucket's copy and the splitter takes only two of its split records in turn, and every phase must fail on its cost
and on nothing else. The copy takes 10, 9, 16, 17, 9, 15 and 21 cycles.
The same bench catches the sign-off's surviving mutant of this RTL, the reader's ``bank_pass_next[0]`` stuck at 0, on
a sed copy: the dead-hit phase then takes 8 cycles for four buckets.

The chip-select hold is checked on the RTL and on both final netlists. The bench run test_mode follows reset_pclk in
one simulation, as the design file has it. It loads the map, enters test mode with the block idle and both resets
held, runs the links and APB with ``scan_en`` pulsing, and leaves test mode in the required order, after which the
whole map must read back as loaded. The sign-off runs the bench on the ports alone. In the project's own run
(``make test-mode-rtl``) a monitor bound into both macro models also fails the run on any chip select that is on
while ``test_mode`` is 1. Its bad input (``make test-mode-rtl-fault``) gives ``u_queue0`` a copy of its wrapper with
``test_mode`` left out of the write select, so that port's chip select and clock gate enable both lose the hold, and
the run must fail on the monitor's message for ``csb0``. Nothing else would show it, because a queue bucket is always
written before it is read.

A gate-level testbench of its own (``tests/test_mode_tb.sv``, ``make test-mode-sim``) checks the final netlists of
both variants with the kit's cell and SRAM models. It powers the block up with both resets asserted, sets
``test_mode`` and fills every word of the four queues and the two maps with random data through the SRAM model's
array. With the resets released it then runs three rounds on all nine chains, each a shift as long as the longest
chain with random ``scan_in`` bits and four capture cycles. All twelve chip selects must read 1 at every edge of
``clk`` and ``pclk`` and at every change of a chip select while ``test_mode`` is 1. An X fails too, because the SRAM
model writes nothing on an X chip select (nor on an X address or write enable) where the macro might. The testbench
leaves test mode in the required order: ``scan_en`` low, both resets asserted while ``test_mode`` is still 1, four
edges of each clock so that the two stages of the ``clk`` reset synchroniser take the asserted reset, then
``test_mode`` low and the resets released as at power-up. Every word of every macro must then equal its preload.

Its bad input is a copy of the final netlist in which the hold of ``u_queue0.u_sram``'s ``csb0`` is bypassed. A
script walks back from that pin through buffers and inverters to the first other cell, which must have an input on
``test_mode`` or its tree of buffers and inverters, and ties that input to the value it has with ``test_mode`` at 0.
It fails when the cell has no such input, as on the kit-update netlist of release 1.1, or when the netlist cannot be
read. ``make test-mode-sim-fault`` passes only when the testbench fails on the copy with that pin read at 0 and words
of that macro changed.
