=====================
Lomnica-CLU interface
=====================

Lomnica-CLU takes hit words from four front-end links and sends one cluster word per cluster to the output framer,
both on ``clk``. Software loads its registers and its geometry map over APB on ``pclk``. This page gives everything
that can be seen at the ports, so that the block can be verified from it. How the block works inside is in the
Lomnica-CLU specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 18 10 28

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - sampled on ``clk``, low for 3 cycles or more
     - north
     - ``clk`` domain reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - west
     - APB clock, 25 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - asserted at any time, released on ``pclk``
     - west
     - ``pclk`` domain reset, active low
   * - ``hit0_valid`` to ``hit3_valid``
     - in
     - 1 each
     - ``clk``
     - north
     - a word is offered on link n
   * - ``hit0_data`` to ``hit3_data``
     - in
     - 32 each
     - ``clk``
     - north
     - hit word or marker
   * - ``hit0_ready`` to ``hit3_ready``
     - out
     - 1 each
     - ``clk``
     - north
     - link n can take a word
   * - ``cluster_valid``
     - out
     - 1
     - ``clk``
     - south
     - a cluster word is offered
   * - ``cluster_data``
     - out
     - 64
     - ``clk``
     - south
     - cluster word
   * - ``cluster_ready``
     - in
     - 1
     - ``clk``
     - south
     - the framer can take a word
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - west
     - APB control
   * - ``apb_addr``
     - in
     - 13
     - ``pclk``
     - west
     - byte address, bits [1:0] ignored
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - west
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - west
     - read data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1 each
     - ``pclk``
     - west
     - access done, with error
   * - ``test_mode``
     - in
     - 1
     - static
     - east
     - 1 bypasses the reset synchronisers for test and holds every SRAM chip select off
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - east
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - bits 0 to 7 ``clk``, bit 8 ``pclk``
     - east
     - scan chains

In functional use ``test_mode`` and ``scan_en`` are held at 0 and ``scan_in`` is ignored. ``scan_out`` is tied to 0 in
the RTL and carries the last flop of each chain in the netlist.

While ``test_mode`` is 1 both chip selects of all six SRAM macros are held off, so no queue or map word is read or
written in test mode, whatever the scan flops hold. Each SRAM port's clock is gated by the port's select, and no port
is selected in test mode, so the gated clocks change nothing there. Releases 1.0 and 1.1 did not hold the chip
selects, and a scan test there wrote the queues and the map at random. Release 1.2 added the hold as a metal-only
change to the layout, and the RTL has carried it since. With ``test_mode`` at 0 all releases behave alike at the
ports. How to enter and leave test mode is given in the Lomnica-CLU integration notes, section Scan.

Word formats
============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Fields
   * - Hit (32)
     - crystal [31:22], bucket [21:16], fine time [15:8], time over threshold [7:0]
   * - Cluster (64)
     - bucket [63:58], time [57:48], row min [47:42], row max [41:36], column min [35:30], column max [29:24],
       count [23:18], energy [17:5], region [4:2], split [1], overflow [0]
   * - Map entry (16)
     - row [15:10], column [9:4], region [3:1], dead [0]

The bucket field holds the low six bits of the 25 ns bucket number. Fine time is in 100 ps units. The fine time value
decides the kind of word: 0 to 249 is a hit, 255 is an empty-bucket marker (its bucket field counts, its crystal and
time over threshold are ignored), and 250 to 254 is a format error.

A cluster's bucket is the bucket it was formed in, and its time is the mean of its hit times, rounded half up, in
100 ps units from the start of that bucket. A cluster that took a hit moved back from the next bucket can therefore
have a time of 250 or more. Energy is the sum of the hits' time over threshold, count the number of hits, the box the
smallest rectangle of map rows and columns holding them, and region the region of the first hit. Split is set on both
parts of a split cluster. Overflow is set when any hit of the bucket was dropped for lack of queue space or of a free
cell, or when the cluster needed a split and had no free entry.

Hit links
=========

A word is taken in a cycle with ``hitN_valid`` and ``hitN_ready`` both high. ``hitN_ready`` comes from a flop and does
not depend on ``hitN_valid`` in the same cycle. The block does not need an offered word to be held while ready is low.
``hitN_ready`` is low while the ``clk`` domain is in reset and while CTRL.enable is 0, and otherwise falls only under
back-pressure. It follows CTRL.enable one ``clk`` cycle late.

Each link must send its words in bucket order and at least one word in every bucket, a marker when it has no hit. A
marker after hits of its own bucket is allowed. The enabled links must start within 31 buckets of each other.

Each link keeps its last bucket and, after a dropped word, a gap bucket, which is either ahead or behind. Below, d is
a word's bucket minus the link's last bucket, modulo 64. On a link whose CTRL.link_enable bit is set, every taken word
is checked in this order:

#. A format error is dropped and counted in FORMAT_ERRORS n. Nothing else changes.
#. On a lost link every other word is dropped and counted in SEQUENCE_ERRORS n.
#. The first word after a ``clk`` reset is accepted, and so is a later word with d = 0 or 1.
#. A word whose bucket equals the gap bucket or the next one (modulo 64) is accepted if the gap is ahead. If the gap
   is behind, the link becomes lost, and the word is dropped and counted in SEQUENCE_ERRORS n.
#. Any other word is dropped and counted in SEQUENCE_ERRORS n. With d from 2 to 31 its bucket becomes the gap bucket,
   ahead, and with d from 32 to 62 it becomes the gap bucket, behind. With d = 63 the link keeps no gap.
#. An accepted word, hit or marker, sets the link's last bucket, clears the gap and goes on to the merge.

A lost bucket therefore costs one word and one count. Say link 2 last accepted a word of bucket 10 and its only word of
bucket 11 is a format error. Its first word of bucket 12 has d = 2, so it is dropped, counted and kept as a gap ahead,
and its next word, of bucket 12 or 13, is accepted. A single corrupted bucket field in the middle of a bucket costs
only that word, because the next word is in step with the last bucket again. The exception is a field raised by
exactly one: that word is accepted in the next bucket, and the rest of its own bucket is then one behind and dropped.
Such words keep no gap, so that two of them cannot make the link lost.

Two successive words in step with each other (format errors aside), the first of them 2 to 32 buckets behind the
link's last bucket, cannot be told from a loss of 32 to 62 buckets, so the link becomes lost at the second of them.
STATUS.link_lost[n] shows it, the merge no longer waits for that link (as for a disabled one), and only a ``clk`` reset
clears it, which restarts all links together. The bucket field shows a jump only modulo 64. A link whose next word
comes n buckets after its last one becomes lost for n mod 64 from 32 to 62, rejoins after one word for 2 to 31, and is
taken as in step for 0, 1 and 63 (for 63 once the rest of that bucket has been dropped).

A link whose CTRL.link_enable bit is clear still takes its words (while CTRL.enable is 1) and checks them by the same
rules, so its last bucket, gap and lost state follow the link. It discards every word that it takes and counts nothing,
and the merge no longer waits for it. It can be enabled again while it is in step with the others, that is, while it
has kept sending words for every bucket.

The bit in force in the cycle in which a word is taken decides whether the word is counted and passed on, however long
it then waits inside the block. A word taken while the bit was set is still checked, counted and passed on as above if
the bit clears before the word has left the link input, and the merge waits for it. A word taken while the bit was
clear is never counted or passed on, even if the bit is set again meanwhile.

The block does not time a silence. While an enabled link is silent the merge waits for it, so no other link's words
get ahead of it inside the block, and its words are checked as above when it comes back. Words that the silent link
can no longer come before may pass or wait, which one is free. A front end may also pause
every link at once, and their bucket fields then stay in step. But a link that was silent for more than 31 buckets
(62 ``clk`` cycles) after it had started, while the others kept time, comes back with a bucket that cannot be placed
modulo 64. After such a silence, and before it enables a lost link again, software must restart all links together
with a ``clk`` reset. The chip's link receiver must report such a silence, since STATUS.link_silent shows only one of
256 cycles or more.
A link that is still silent can be disabled first, so that the others go on, and enabled again after the reset.

Links that carry hits can be held back while a link that sends only markers is not, for example when the output is
held or when small buckets take the block longer than the pace. The block keeps them within reach of each other. A
marker that the merge has not passed on is overwritten by a later word of its own stream, in a link input or in a
merge FIFO, only while it is less than 16 buckets ahead of the newest bucket that the merge has passed on. Past that,
later words queue behind it until the link input is full and ``hitN_ready`` falls. No word inside the block is then
more than 26 buckets ahead of that newest bucket, and no link takes a word more than 23 buckets ahead of the newest
word taken on another link that the merge waits for, so the modulo-64 compares stay sound however long the others are
held.

A merged word is stale when (bucket - B) mod 64 is 32 or more, B being the newest bucket seen, that is when it lies 1
to 32 buckets behind B. It is dropped, and a stale hit is counted in STALE_WORDS. This catches a stray old word and the words of a link that lags the others.
A stale marker is not counted, because the merge may already have dropped it behind a later word, depending on
timing.

STATUS.link_silent[n] is set once ``hitN_valid`` has been low for 256 consecutive ``clk`` cycles, and is clear again
from the cycle after a cycle in which ``hitN_valid`` is high. It runs whatever the enables, and is 0 during a ``clk``
reset, and its count starts again when the reset ends. A link that offers words which are not taken is not silent.

The clusters depend only on the lists of words accepted on the enabled links, the settings and the map, never on when
the words arrived, as long as the settings and the map are not written while hits flow (see Where requests meet).
A hit that follows its own link's marker of the same bucket, which only a corrupted bucket field gives, is stored in
that bucket, moved back into the one before, or dropped as stale and counted in STALE_WORDS, which one is free.
Within a bucket the hits count as link 0's, then link 1's, 2's and 3's, each in its own order.

With every link offering a word in every cycle, buckets of 8 to 32 hits and the output always ready, the block takes
at least 0.98 hits per cycle in total, measured after its queue has filled. At the real pace of two cycles a bucket it
also takes one hit a cycle when no two buckets in a row are empty on every link, for example with one hit on each link
in every even bucket and markers in the odd ones. A marker costs the block nothing while later words wait behind it,
and a bucket that is empty on every link costs nothing between two buckets with hits, but each further two empty
buckets in a row cost a cycle. Buckets of a few hits with several clusters or splits take less, as the Lomnica-CLU
specification, section Throughput, explains. In each case ``hitN_ready`` falls and the links hold the rest.

Cluster output
==============

``cluster_valid`` does not depend on ``cluster_ready``. Once raised, it stays high and ``cluster_data`` holds until
the word is taken in a cycle with both high. Clusters leave in bucket order, and within a bucket in rising time, the
lower entry first on equal time. A bucket gives at most CELLS_PER_ROW clusters, and a bucket without hits gives none.

Registers
=========

Registers are 32 bits at byte addresses 0x000 to 0xFFF, and map entry n is at 0x1000 + 4n for n from 0 to 1023. Bits
not listed read 0 and ignore writes. A read or write of an address below 0x1000 that is not listed has no effect,
returns 0 and ends with ``apb_slverr`` = 1. Writes to STATUS and ID are ignored without an error.

.. list-table::
   :header-rows: 1
   :widths: 14 20 9 40 17

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - CTRL
     - RW
     - [0] enable, [7:4] link_enable (bit 4 + n for link n)
     - enable 0, link_enable 0xF
   * - 0x004
     - WINDOW
     - RW
     - [7:0] time window in 100 ps
     - 30
   * - 0x008
     - SPLIT
     - RW
     - [9:0] spread in 100 ps, [18:16] bin_shift
     - spread 40, bin_shift 2
   * - 0x00C
     - STATUS
     - RO
     - [3:0] link_silent, [7:4] link_lost, [14:8] buckets_used (0 to 64)
     - 0
   * - 0x010
     - PEAK
     - RW
     - [6:0] high-water mark of buckets_used, a write sets it to the current buckets_used
     - 0
   * - 0x020 + 4n
     - FORMAT_ERRORS n
     - RW
     - [15:0] counter, link n = 0 to 3
     - 0
   * - 0x030 + 4n
     - SEQUENCE_ERRORS n
     - RW
     - [15:0] counter, link n = 0 to 3
     - 0
   * - 0x040
     - STALE_WORDS
     - RW
     - [15:0] counter
     - 0
   * - 0x044
     - QUEUE_DROPS
     - RW
     - [15:0] counter
     - 0
   * - 0x048
     - DEAD_DROPS
     - RW
     - [15:0] counter
     - 0
   * - 0x04C
     - CELL_DROPS
     - RW
     - [15:0] counter
     - 0
   * - 0x050
     - SPLIT_DROPS
     - RW
     - [15:0] counter
     - 0
   * - 0x054
     - HITS
     - RW
     - [15:0] counter
     - 0
   * - 0x058
     - CLUSTERS
     - RW
     - [15:0] counter
     - 0
   * - 0x05C
     - SPLITS
     - RW
     - [15:0] counter
     - 0
   * - 0x0FC
     - ID
     - RO
     - 0x4C43_0100 + CELLS_PER_ROW (0x4C43_010A at 10)
     - same
   * - 0x1000 + 4n
     - MAP n
     - RW
     - [15:0] map entry of crystal n
     - not reset

A hit is matched to a cluster when its map position lies within one row and one column of the cluster's box and its
time within WINDOW of the cluster's seed time. A hit moves back into the previous bucket when its time plus 250 lies
at most WINDOW after that bucket's latest own hit, and that bucket is still open and holds fewer than 32 hits.
SPLIT.spread and SPLIT.bin_shift set when a cluster is split (an offset spread above SPLIT.spread, or a gap in the
offsets binned by 2 to the power bin_shift). A crystal whose map entry has the dead bit set is dropped.

The map is kept through every reset. Its content is unknown after power-up and after any scan shift, which writes it
at random. It must be loaded before CTRL.enable is set. A map write takes ``apb_wdata[15:0]``, and a map read returns
the entry in ``apb_rdata[15:0]`` with 0 above.

Counters
========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Counter
     - Counts
   * - FORMAT_ERRORS n
     - words with fine time 250 to 254 on enabled link n
   * - SEQUENCE_ERRORS n
     - words dropped by the sequence checks on enabled link n
   * - STALE_WORDS
     - merged hits 1 to 32 buckets behind the newest
   * - QUEUE_DROPS
     - hits dropped because their bucket already held 32
   * - DEAD_DROPS
     - hits of crystals marked dead
   * - CELL_DROPS
     - hits that matched no cell and found no free one
   * - SPLIT_DROPS
     - clusters that needed a split but had no free entry
   * - HITS
     - hits stored in the queue
   * - CLUSTERS
     - cluster words taken at the output
   * - SPLITS
     - clusters split into two

Every counter is 16 bits, starts at 0 after a ``clk`` reset and saturates at 0xFFFF. A write of any value clears it.

Every event reaches its counter through one register, so a counter moves one ``clk`` cycle after the cycle in which
its event is reported (for CLUSTERS, the cycle in which the word is taken at the port). A read returns the value
before the update of the cycle in which it is performed, so it includes the events up to two cycles before that
cycle. When a clear and an increment fall in the same cycle, the clear wins and the increment is lost, so an event
reported in the cycle before the clear is not counted. DEAD_DROPS and CELL_DROPS can go up by 2 in one cycle, one for
each row, and saturate at 0xFFFF all the same.

APB and the bridge
==================

The port follows APB3 without strobes or protection bits. An access is a setup phase (``apb_sel`` high, ``apb_enable``
low) followed by an access phase (both high) that lasts until ``apb_ready`` is 1. The master must hold ``apb_addr``,
``apb_write`` and ``apb_wdata`` through both phases. ``apb_ready`` is high for exactly the last cycle of the access
phase, and ``apb_slverr`` and ``apb_rdata`` are valid only in that cycle. Outside it ``apb_ready`` and ``apb_slverr``
are 0. ``apb_rdata`` is 0 on an error, and has no meaning after a write.

The bridge captures the access at the end of the setup phase and passes it to the ``clk`` side by a four-phase request
and acknowledge, each through a two-flop synchroniser. It raises the request at the next ``pclk`` edge at which it
sees the acknowledge low. The ``clk`` side performs the access in one ``clk`` cycle (a map
access is granted port 0 for one cycle, in the cycle that takes the request if port 0 is free, the map performs it one
cycle later, a write is acknowledged on its grant's edge and a read returns its data three cycles after the grant),
holds the response and raises the acknowledge. The bridge then completes the APB access and drops its
request. It starts the next request only after it has seen the acknowledge fall. The number of wait states is therefore
not fixed. A register access ends between the 2nd and the 12th cycle of its access phase, back-to-back accesses
included. A map access can take longer while map port 0 is held (see Where requests meet). The splitter holds the
port for one ``clk`` cycle per hit of a cluster that it splits, at most 32 cycles in a row, so a map read ends at most
32 ``clk`` cycles later than a register access. A map write also waits for a free cycle of port 0 whose edge after
next has no lookup due (see Map port 0), and its wait has no bound while clusters are split.

A write has taken effect on the ``clk`` side before its ``apb_ready``. Every use in a later ``clk`` cycle sees the new
value.

Resets
======

``presetn`` is asserted asynchronously. ``rst_n`` is sampled by ``clk`` and must stay low for at least three ``clk``
cycles with ``clk`` running. The ports keep working normally up to the second rising edge that finds ``rst_n`` low.
Just after it, ``hit0_ready`` to ``hit3_ready`` and ``cluster_valid`` are held low, and the ``clk`` domain enters
reset one edge later, just after the third. The ``pclk`` domain is released two ``pclk`` edges after ``presetn``
rises, and the ``clk`` domain three ``clk`` edges after ``rst_n`` rises. When ``test_mode`` is 1 both resets act at
once, without the synchronisers. Below, cycle 1 after a release is the cycle that follows the first edge at which the
logic is out of reset. No port accepts a transfer while the logic behind it is in reset.

``rst_n`` alone
---------------

While the ``clk`` domain is in reset, ``hit0_ready`` to ``hit3_ready`` and ``cluster_valid`` are low, and every hit
and cluster in flight is lost. The registers and counters return to their reset values and the map keeps its content.
The core's ``core_ready`` flag falls, and the bridge sees it low at the second ``pclk`` edge after the fall, through
its synchroniser. The bridge then ends every open access with ``apb_slverr`` = 1. This includes an access whose setup
phase started in the two ``pclk`` cycles before, while the low level was still in the synchroniser. If the ``clk`` side
had already performed the access, a write has taken effect, so software must treat such a write as unknown. An access
that the bridge completes before it sees ``core_ready`` low ends normally, with the response of the access that was
performed, because the held response has no reset. An access that starts while ``rst_n`` is low and ends before it
rises ends with ``apb_slverr`` = 1 and has no effect.

After the release the register file waits for its request synchroniser, which the ``clk`` reset clears:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``clk`` cycle
     - Register file
   * - 1
     - ``core_ready`` is high. The request synchroniser still shows 0, and the request is not looked at.
   * - 2
     - The request synchroniser shows its first valid level. A request that is already high is answered with
       ``apb_slverr`` = 1 and not performed, because the bridge raised it before it could know that the core had
       been reset.
   * - 3 and later
     - Requests are performed.

``hitN_ready`` and ``cluster_valid`` are low in cycle 1 and stay low until software sets CTRL.enable and clusters
arrive. The next accepted word on each link restarts its sequence check, and the first merged word sets the newest
bucket. The bucket in progress at the reset is therefore seen only in part.

The cycle 2 rule holds for every request that the bridge raised before the release, and so for a request that was
already high when ``rst_n`` fell. Such a request is answered with ``apb_slverr`` = 1 and not performed. The outcome is
free only for an access that is open when ``rst_n`` rises, or whose setup phase starts less than 4 ``pclk`` cycles after
the rise, and whose request the bridge raises after the release. The register file performs it from cycle 3 on, but
after a short reset the bridge can still see ``core_ready`` low while the access is open, and then ends it with
``apb_slverr`` = 1. Such an access either ends normally or with ``apb_slverr`` = 1, which one is free, and a write that
ends with ``apb_slverr`` may have taken effect. Every access whose setup phase starts 4 or more ``pclk`` cycles after
the rise is performed normally.

``presetn`` alone
-----------------

While the ``pclk`` domain is in reset, ``apb_ready`` and ``apb_slverr`` are 0, no access completes, and the core keeps
running, so hits, clusters, registers and counters are unaffected. The bridge drops its request. A write in flight
either takes effect with the address and data given by the master or does not, which one is free. The register file
ends the access that it holds as soon as it sees the request fall, in whatever step it is, and drops or withholds its
acknowledge, so every access after the reset ends with its own response. The held address, direction and data have no
reset, so the ``clk`` side never sees a changed word behind a request that it has already seen, and a request that it
sees after the reset carries the access that the master issued.

After the release the bridge decides nothing in ``pclk`` cycles 1 and 2, because its synchronisers start again from 0.
It can capture a setup phase in that time, but ``apb_ready`` and ``apb_slverr`` stay 0. From cycle 3 on it raises its
request once it sees the acknowledge low, and serves accesses normally. An access whose setup phase falls in cycle 1
is therefore performed normally within the wait-state bound. An access phase that the master kept up through the reset
is taken up and performed after the release.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - APB map write while the reader looks crystals up
     - The map never performs the write on an edge on which it takes a lookup, of that crystal or any other, and the
       reader leaves out one queue read to make room for it (see Map port 0 below). Lookups sampled before the write use
       the old entry, later ones the new. Which hits already in the block see which entry is free, but every hit
       accepted at its link after the write's ``apb_ready`` uses the new entry.
   * - Splitter and reader on one queue's port 1
     - The splitter takes the cycle and the reader reads one cycle later. Only the timing changes, never a cluster.
   * - APB and splitter on map port 0
     - The splitter takes the cycle and the APB access waits. A split cluster's parts take the map entries as they are
       at the re-read, so an entry written between the reader's lookup and the re-read gives the parts the new entry.
       Which one they get is free.
   * - APB map read and reader lookup of one entry
     - Both are reads and both return the entry.
   * - Counter event and APB read
     - The read includes the events reported up to two ``clk`` cycles before the cycle in which it is performed.
   * - Counter event and APB write
     - The counter is cleared, and an event reported in the cycle before the write is lost.
   * - PEAK write and a change of buckets_used
     - PEAK takes buckets_used of the cycle in which the write is performed.
   * - Write of WINDOW or SPLIT while hits flow
     - A cluster whose hits were all accepted at the links after the write's ``apb_ready`` is formed with the new value.
       Hits already in the block may see the old value, the new one or both, which is free. To avoid mixed clusters,
       change them while CTRL.enable is 0 and STATUS.buckets_used is 0.
   * - Clear of CTRL.enable while hits flow
     - ``hitN_ready`` is low by the write's ``apb_ready``. Every closed bucket still leaves, but the newest one or two
       buckets stay open until words of later buckets arrive.
   * - Change of CTRL.link_enable while hits flow
     - The merge follows the new set from the next cycle. A disabled input still takes part while it, or its link
       input, holds a word taken while the link was enabled (see Hit links).
       A link enabled while behind the others has its words dropped as stale until it catches up, and a link ahead of
       them waits for them. A hit of bucket B that a newly enabled link delivers after the marker of B has passed the
       merge is stored in B, never moved into B-1, because that marker has closed B-1.
   * - Distributor write and reader read on one queue
     - They never meet, because writes go only to open buckets and reads only to closed ones.

Map port 0
----------

The map macro samples both of its ports on the rising edge of ``clk`` and leaves a write on port 0 and a read on port 1
of one address on the same edge undefined. Port 1 takes the reader's lookups, and its address comes straight from the
queue word that the reader read in the cycle before, so the crystal of a lookup is known only in the cycle at whose
end port 1 samples it. Port 0 takes its request from a register beside the map. The register file grants port 0 in
cycle t, the request register loads the grant at the end of t, and the macro samples it at the end of t+1. In cycle t
the register file therefore knows whether the reader has a lookup due at the end of t+1 (the reader's queue read that
the queue macro sampled at the start of t), but not its crystal.

The rule is kept on that edge. An APB map write is granted in cycle t only when the splitter does not ask for port 0
in t and no lookup is due at the end of t+1. When a lookup is due then and another one a cycle later, the reader leaves
out its queue read of cycle t+1, so the write is granted in t+2 and performed at the end of t+3, an edge with no
lookup. An APB map read is granted whenever the splitter leaves port 0 free, because two reads of one entry both
return it. Take a write of crystal 517 that comes up for its grant in cycle t while port 1 looks up crystal 300, with
517 next in the reader's queue:

.. list-table::
   :header-rows: 1
   :widths: 10 24 22 24 20

   * - Cycle
     - Port 1, sampled at the end
     - Lookup of the next edge
     - Register file
     - Port 0, sampled at the end
   * - t
     - 300
     - 517
     - write held, reader told to leave out a read
     - nothing
   * - t+1
     - 517, old entry
     - another crystal
     - write held
     - nothing
   * - t+2
     - that crystal
     - none (read left out)
     - write granted
     - nothing
   * - t+3
     - none
     - the next crystal
     - acknowledge raised at the end
     - write of 517
   * - t+4
     - the next crystal, new entry if it is 517
     -
     -
     -

A write is therefore granted at most two cycles after it comes up, and later only while the splitter holds port 0.
Each write that meets a lookup costs the reader one cycle. Up to release 1.3 port 0 was driven directly by the
requester, the macro sampled a grant at the end of its own cycle, and a write waited only while port 1 looked up its
own crystal. Release 1.4 adds the request register for the 100 MHz grade, which moves every re-read of the splitter
one cycle later. An APB access keeps its length: the register file grants a map access in the cycle that takes the
request when port 0 is free, a cycle sooner than before, so a map read returns its data three cycles after the grant
and as soon after the request as in release 1.3, and a write is acknowledged on its grant's edge, one edge before the
map performs it and one cycle sooner after the request than in release 1.3. The acknowledge reaches ``apb_ready``
through the bridge's synchroniser, so the write has taken effect before ``apb_ready`` as before.

Examples
========

A late hit
----------

WINDOW is 30 (3.0 ns). Bucket 8 has received its own hits at times 200 and 247, so its latest time is 247. The first
hit of bucket 9 arrives at time 3. Then 3 + 250 = 253 and 253 - 247 = 6, which is within 30, so the hit is stored in
bucket 8 with time 253. A second hit of bucket 9 at time 40 gives 290 - 247 = 43, so it stays in bucket 9 with time 40.
If the hits at 247 and 253 are neighbours and form one cluster with seed 247, its time is
floor((2 x (2 x 247 + 6) + 2) / 4) = 250, sent with bucket field 8.

Moved hits never raise the latest time, so the result does not depend on their order. With bucket 8's latest at 235
and hits of bucket 9 at 5, 12, 20 and 28, the differences are 20, 27, 35 and 43. The hits at 5 and 12 move back and the
hits at 20 and 28 stay, in whatever order the four arrive.

A split
-------

SPLIT.spread is 40 and SPLIT.bin_shift is 2, so a bin is 4 units wide and bin(o) = clamp(floor(o / 4) + 4, 0, 7). One
cluster took six neighbouring hits, in slot order at times 100, 102, 103, 117, 118 and 120. Its seed time is 100 and
its offsets are 0, 2, 3, 17, 18 and 20, so the spread is 20 and within 40. The offsets fall into bins 4, 4, 4, 7, 7 and
7, and bins 5 and 6 are empty between occupied bins, so the cluster is split at the lowest empty bin, 5. The hits at
117, 118 and 120 go to a new entry. The two parts leave with split = 1, count 3 each, and times
floor((2 x (3 x 100 + 5) + 3) / 6) = 102 and floor((2 x (3 x 100 + 55) + 3) / 6) = 118, each with the box and
energy of its own hits. Without a free entry the cluster would leave whole with time 110, overflow = 1, and
SPLIT_DROPS would count it.

Without a gap the midpoint decides. Offsets 0, 5, 10 and 45 fill bins 4, 5, 6 and 7 but spread 45, more than 40. The
split point is floor((0 + 45) / 2) = 22, so only the hit at offset 45 goes to the new part.
