======================
Ersekujvar-L3 quadrant
======================

The quadrant is one of four on the snoop ring of a 32-core server processor.
It holds four L3 slices of 32 KB around a spine that joins them to the ring,
and each slice serves the L2 of one core-pair cluster. The quadrant is built
in ASAP7 for a 1.0 GHz clock, with 48 SRAM macros and about 109,000 cells as
placed.

The L3 is a victim cache of the L2. A slice allocates a line only when an L2
casts it out. It answers every ring snoop with a partial response and acts on
the combined response that follows in snoop order. When its own L2 asks for a
line, the slice hands the line over if it holds it, and otherwise sends a
one-beat miss notice, after which the cluster issues the ring request itself.
The protocol follows the presentation "Next Generation SPARC Processor Cache
Hierarchy" (slides "Salient Features of the L3", "Peer to Peer Request Flow",
"Cache-Line Supplier Tracking" and "Dynamically Partitioned Cache"). Every line
has a supplier state so that only one sharer sources a clean line, each slice
keeps a 64-bit history of how its cluster's misses were served, and an idle
slice can take the victims of a busy one.

This document is the specification of the design, its floorplan and its
clocking. What is seen at the ports and registers, and the outcome wherever
two requests meet, is specified in "Ersekujvar-L3 quadrant interface".

Levels and instances
====================

.. list-table::
   :header-rows: 1

   * - Level
     - Top module
     - Contents
     - Cells at synthesis
     - Macros
   * - l3_slice
     - l3_slice
     - one slice, hardened and placed four times
     - 28,214 (12 tracker entries; closing_5)
     - 4 fakeregfile_64x64 (tags), 8 fakeram_256x128 (data)
   * - l3_quadrant
     - l3_quadrant
     - spine logic and four l3_slice instances
     - 21,427 of its own (quadrant_place_3)
     - 4 l3_slice

The instances are u_slice0 (south-west, MY), u_slice1 (north-west, MY),
u_slice2 (north-east, R0) and u_slice3 (south-east, R0). This is also their
order on the ring. A slice learns its index from two tie-off inputs
(slice_index) and its quadrant number from a spine register, so all four
copies share one netlist. The tracker depth TRACKER_ENTRIES is the one sizing
parameter. It may lie between 12 and 24 and is chosen to bring l3_slice
nearest the 24,000 cells first planned. The first ASAP7 synthesis of the slice
at 16 entries gave 27,052 cells, and 12 entries gave 26,400, so the default is
12, the smallest legal value. The current RTL gives 28,214 cells at 12
entries (closing_5). The slice stays about 15% over the first
estimate, because the tracker is searched by every snoop and castout in one
cycle and its compare logic does not shrink with the entry count.

The spine came out at about 21,400 cells against the 13,000 first planned
(quadrant_place_3). Most of them are the data switch's credit buffers. Of the
spine's 10,226 flops the switch holds 7,118: 4,724 in the receive buffers of
the four slice data ports (eight 147-bit entries each, one for each credit
that a slice's dout may hold) and 1,635 in the ring receive buffer (eleven
148-bit entries). The four L2 link stages and their pin registers take 1,348
flops and the four ring stations 996. Neither number was padded or cut to meet the
estimate. The buffers are as deep as the credit loops need at 1.0 GHz.

Operation
=========

An example shows the normal flow. Cluster 6 is the L2 served by slice 2 of
quadrant 1 (node 6). Its L2 misses on a load and sends a READ request for the
line on l2_2. Slice 2 looks the line up. If the line is there, say in state E,
the slice sends it to the cluster as four FILL beats that carry state E, and
invalidates its own copy, because the L2 and its own L3 slice never hold a line
at the same time. If the line is not there, the slice sends one MISS beat, and
the cluster sends a READ snoop onto the ring.

Every slice on the ring looks the snooped line up and answers with a partial
response. Suppose slice 0 of quadrant 3 (node 12) holds the line in M. It
answers ack and supplier and keeps a tracker entry for the line. The collection
point merges the answers and sends the combined response CACHE naming node 12
round the ring in snoop order. Node 12 then sends the line to node 6 as four
FILL beats with state S and keeps its own copy as O. Slice 2 shifts a 1 into
its miss-source history, because its cluster's miss was served by a cache.

Later the L2 of cluster 6 evicts the line. It sends a CASTOUT on l2_2, which
takes a tracker entry in slice 2 and reserves a victim way there, and then the
same castout as a ring snoop. Slice 2 answers supplier if its history advises
keeping victims, and any slice that accepts peer victims and misses the line
answers supplier too. The combined response PLACE names the slice that takes
the line, and the cluster sends it the four data beats.

Slice
=====

A slice holds 64 sets of eight ways of 64-byte lines, which is 32 KB. A line
address splits into a set index of 6 bits and a tag of 28 bits (the formats
are in the interface specification). Tag SRAM k (64 words of 64 bits) holds
ways 2k and 2k+1 of each set at the set's address, so one read of all four tag
SRAMs gives the whole set. Data SRAM w (256 words of 128 bits, 4 KB) holds way
w, with the line's four beats at addresses {set, beat}.

Lookup pipeline
---------------

One snoop or L2 request is looked up each cycle. Cycle 0 is the cycle in which
the request is at the slice pin.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Snoop or L2 request
     - Registered at the end
   * - 0
     - at the pin
     - ingress register
   * - 1
     - arbitration, tag SRAM read address, tracker search, compare of line
       and set with the lookups in T1 and T2, set-index compare with the
       pending tag writes
     - T1, bypass select
   * - 2
     - tag SRAM data, 8-way compare on SRAM and pending-write data in
       parallel, late select, victim choice
     - T2 (hit way, state, tracker match)
   * - 3
     - partial response, tracker allocation, hit way sent to the bank
     - partial response, bank address
   * - 4
     - partial response at the pin, data SRAM samples the address
     -
   * - 5
     - data SRAM read, way and bank multiplexer
     - bank read register
   * - 6
     - transport to the edge
     - dout register
   * - 7
     - first beat at the pin
     -

The tag compare in cycle 2 is the critical path. The tag SRAM's clock to
output is 218 ps in its typical-only view, and 240 ps with the 10% derate that
such views carry. After the 30 ps setup uncertainty that leaves 730 ps for the
28-bit equality, the late select between SRAM and pending-write data, the state
decode and the flop's setup. The bypass select is itself a flop from cycle 1,
so the pending-write path adds only a 2:1 multiplexer after the compare (about
12 gates in all).

The tag SRAMs are two-port and return the old word when a read and a write
meet on one address in the same cycle. Every tag change after the sweep
(combined-response rewrite, invalidation on an L2 hit, placement of a kept
line) goes through a pending-write queue of 3 entries that writes one entry a
cycle into the SRAM. A lookup compares its set with the queue in cycle 1 and
takes the newest pending entry instead of the SRAM word for each way that the
queue holds. An L2 hit's invalidation waits for room in the queue, so a
combined-response rewrite always finds a place. Each write changes exactly one
32-bit entry through the SRAM write mask, so two lookups to one set never undo
each other's update.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingress
     - l3_slice_ingress
     - snoop register, L2 skid buffer, one lookup a cycle with snoops first
   * - Tag pipeline
     - l3_tag_pipe
     - four tag SRAMs, lookup, pending-write bypass, hit way and state
   * - Tracker
     - l3_tracker
     - TRACKER_ENTRIES in-flight lines, searched by every lookup
   * - Response
     - l3_resp
     - cycle-3 decision, partial response, combined-response actions
   * - Allocation
     - l3_alloc
     - miss-source history, keep advice, pseudo-LRU, victim way
   * - Data array
     - l3_data_array
     - eight data SRAMs in two banks, read and write scheduling
   * - Link ports
     - l3_slice_link
     - din receive buffer and dout transmit, both with credits
   * - Registers
     - l3_slice_regs
     - configuration, status and counters on the register bus

Arbitration gives the lookup slot to a snoop, except that an L2 request that
has lost once wins the next cycle. That cycle's snoop is answered nack without
a lookup, so a new L2 request waits at most one cycle for the slot. Only a
request that may ask for the slot takes part. A younger request of a link
whose older request is in T1 or T2 competes in the same way, so an L2 hit one
cycle behind a looked-up castout still meets the 8-cycle bound. The older
request's failure discards the younger lookups, and a snoop nacked for one of
them is retried for nothing. That costs at most two nacks for each failed
lookup, so it stays bounded by the events that wake a failed request.

After a failed lookup the request waits for the event that can change its
outcome, when there is one. The cycle-1 search returns three masks of tracker
entries: the live entries of the line, the set's castout or accept entry, and
the entries that hold ways of the set. The ingress carries them with the L2
lookup through T1 and T2, adds a castout or accept entry that a lookup ahead
of it takes for its set in cycles 1 and 2, and collects the entries released
meanwhile. In cycle 3 the response unit names the causes of the failure, and
the request waits for the release of an entry of the masks that they select:
its line's entries for a tracker hit, the castout or accept entry for a
castout that meets one and for a READ that hits in a way held by an entry,
and the entries holding ways for a castout that found no way. When no entry
was free for it, it waits for the release of an entry of its link's own work
(castouts, their victims and transfers), which the tracker flags, because
only that release is sure to make room and a snoop entry's release is not. It
waits for any freed entry when no selected entry is left. It waits for a written pending tag write when the pending-write queue
was full, and for a sent miss notice when the miss-notice queue was full. A
release of one of its entries in cycles 1 to 3 lets it ask again at once. An
event of another kind, or the release of another entry, does not wake it,
because a request that has lost three lookups clears its way on every wake,
which costs snoops nacks. With a wake on any freed entry, the clearings of
the four slices fed one another when all four clusters cast out lines of one
set: a clearing's nacks made outside READs of the set retry, the retries freed
snoop entries in other slices, and each release woke a castout there that
waited for its set's castout entry, whose ring castout the next clearing
nacked. Without the wait, a replayed request would win every other cycle, and
with two slices one cycle apart on the ring every castout snoop could be
answered nack by one of them, so no castout would ever complete.

A request that failed only on lookups of its set in T1 or T2 asks again at
once, because those lookups may have taken no entry and no event may follow.
It gives way to snoops, and takes the slot from one only after it lost to a
snoop that, like the lookup in T1, is neither for its line nor a castout
holding a victim way in its set. Were it to ask again with the lost-once
priority, a castout waiting behind a kept castout of its set would meet every
castout snoop of that set, win the slot and nack the next snoop, and with
castouts to one set from all four clusters every castout snoop would be nacked
by some slice. Only L2 castouts, and castouts from another node that the slice
may accept (CTRL.accept set and no castout of its own cluster in its skid
buffer), hold a victim way during their lookup, because no other lookup can
take a castout or accept entry. A set counts as holding a castout
entry only once a lookup has taken one, so a castout lookup ahead that took no
entry neither fails the castout behind it nor keeps it off an empty way.

Giving way alone does not bound the wait. READ snoops of the line of an L2
READ, which its own cluster answers nack and which therefore come back as
retries, all fail the test, and at every free slot the lookup meets the
previous one in T1. The oldest request of the skid buffer therefore counts the
cycles in which a snoop took the slot from it and its failed lookups, with 2
bits that saturate at 3. A younger request that lost a cycle while an older
one was in flight marks its skid-buffer entry, and its count starts at 1 when
it becomes the oldest, so the clearing bound counts from its first ask too. At 3 it clears its way each time it asks: for two
cycles the snoops of its set are answered nack without a lookup, and in the
third cycle it takes the slot. Castout and WRITEBACK snoops of the slice's own
cluster are let through, because the entry that the request waits for may be
waiting for one of them. The cleared lookup meets no lookup of its set, so if
it fails it waits for an event. A read of a line that the slice does not hold
then gets its MISS beat within 18 cycles under any stream of snoops from
other nodes.

Tracker and allocation
----------------------

The tracker holds every line that is in flight in the slice. Each entry
records the line, its set and way, the entry's kind and phase, and the 6-bit
sequence number of the snoop whose combined response it waits for. In cycle 1
every lookup searches all entries in parallel. The search returns a line match
and the ways of the set that live entries hold, and it also compares the line
and the set with the lookups in T1 and T2, whose entries are not written yet.
A line match in the tracker or in T1 or T2 is a tracker hit, and so is a hit in
a way that an entry or a lookup in T1 or T2 holds. A READ, READ_OWN or UPGRADE
snoop with a tracker hit is answered nack, because it may take an entry or
change the line's state while an earlier combined response may still change
it. A castout or write-back from another node changes nothing in the slice, so
it is answered from the tag state alone, whatever the tracker holds, and a
tracker hit only keeps the slice from accepting the castout. Were it nacked, a
castout entry in one slice and a victim entry of the same line in another
could nack each other's snoops for ever.

.. list-table::
   :header-rows: 1

   * - Entry kind
     - Taken by
     - Freed when
   * - snoop
     - a READ, READ_OWN or UPGRADE snoop that hits
     - the combined response is applied, or the last FILL beat has left
   * - transfer
     - an L2 READ that hits
     - the last FILL beat has left
   * - castout
     - an L2 CASTOUT
     - the combined response drops or places it elsewhere, or the last beat
       of a kept line is in the data SRAM
   * - accept
     - a castout snoop from another cluster that this slice offers to take
     - as for castout
   * - victim
     - a dirty line displaced by a kept line
     - the combined response WB_DONE of its write-back

Four entries are kept for snoops. Work that starts on the L2 link (castouts,
their victims and transfers) holds at most TRACKER_ENTRIES minus 4 entries, so
a tracker full of castouts still answers snoops and two slices cannot block
each other. In the other direction, snoop and accept entries hold at most
TRACKER_ENTRIES minus 2, so an L2 request that waits for an entry finds two
free once the earlier work of its link has ended, however many snoops hit in
the meantime. A slice takes no accept entry while a castout of its own cluster
waits in its skid buffer. An accept entry could otherwise keep that castout
out of its set while the accepted castout's home slice does the same to it,
and the two would retry for ever. A castout or accept whose victim way holds a dirty line takes a
second, dormant entry at its lookup, which becomes the victim entry when the
line is kept. The combined response therefore never needs a free entry, and
the dormant entry is freed when the castout is not kept. A castout entry
survives a RETRY, because its L2 request has already been taken. A slice holds
at most one castout or accept entry per set, so the set index identifies the
entry that incoming castout data belongs to.

Victim choice runs in cycle 2 for every castout and accepted castout. It takes
the lowest invalid way that no entry and no lookup in T1 or T2 holds, and
otherwise the pseudo-LRU way, with the tree walk steered around the ways that
are held. In cycle 3 a castout takes instead the lowest invalid way that only
a castout lookup ahead held, when that lookup took no entry and the choice
would otherwise evict a line. A castout whose line is already in the set takes
that way and keeps the stronger state, and displaces nothing. The holding rule
also guards the victim line, because a snoop that hits in a held way has a
tracker hit. The pseudo-LRU state is a 7-bit tree per set in flops (448
flops), cleared during the sweep and updated by every snoop hit, castout and
accept that takes an entry. A castout that finds no free way, not enough free
entries or another castout entry in its set stays in the 4-entry skid buffer
and is looked up again, and the younger L2 requests follow it in order.

The miss-source history is a 64-bit shift register with a running count of its
ones. Every combined response to a READ or READ_OWN from the slice's own
cluster shifts in a 1 when a cache supplied the line and a 0 when memory did.
The slice advises keeping its cluster's castouts when the count reaches the
threshold in its CTRL register (32 of 64 after reset). A cluster whose misses
are mostly served by other caches is sharing data, and its victims are kept
close. Otherwise the slice lets an idle peer take them.

Data array and banks
--------------------

Bank 0 holds ways 0 to 3 and bank 1 holds ways 4 to 7, each with its own
address and write-data bus. A bank does one access a cycle. It reads a line as
four beats in four consecutive cycles and writes one beat a cycle. Outgoing
packets (fills, miss notices, victim notices and victim data) leave one at a
time in the order in which they were decided, from a queue of TRACKER_ENTRIES
plus 4 places, of which at most 4 hold miss notices. A read passes the bank
address register, the SRAM and one of 3 output registers that feed the dout
link, so the read pipeline never holds more beats than the link can take.

Incoming castout data is written from the head of the din receive buffer into
the way that its entry reserved. The din buffer must drain at a beat a cycle,
because the spine's ring_rx buffer serves all four slices, and a beat that
waits there for one slice holds the beats for the others behind it. A line read
therefore starts only in a cycle in which no castout beat for its bank is ready
to be written, and once started it keeps its bank for its four beats. Beats for
the other bank go on meanwhile. So that gapless castout data cannot hold a read
off for ever, a read that has seen 4 beats for its bank written ahead of it
starts in the next cycle regardless (a 3-bit count per slice). A read therefore
waits for at most 4 beats, and a write waits at most 4 cycles, when a read has
begun just before it. The din loop has 2 spare entries, so such a wait can hold
up the spine's next beat for this slice for up to 2 cycles. No read of a kept line can
meet its pending beats, because the line's entry lives until the fourth beat is
in the SRAM and every read of the line waits for the entry. A dirty line that a
kept line displaces is read out before any beat of the new line is written,
because a castout's data waits at the head of the din buffer until its victim's
read has been issued.

Spine
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ring stations
     - l3_ring_station (four)
     - pipeline flops for snoops and combined responses, one beside each slice
   * - Response collection
     - l3_presp_collect
     - aligns the four partial responses of a snoop and merges them
   * - Data switch
     - l3_data_switch
     - ring to slices by destination, slices to ring by packet round robin,
       credits on every link
   * - L2 link stages
     - l3_l2_stage (four)
     - skid buffers from the south edge to each slice
   * - Register port
     - l3_reg_bridge, l3_reg_fabric
     - cfg_clk to clk_core handshake through synchronizers, decode to the
       slices and the spine
   * - Resets
     - l3_reset_sync (two)
     - one synchronizer per clock domain

A snoop passes the four stations in ring order, one register each, and each
station hands it to its slice, so slice k sees a snoop k cycles after slice 0.
The collection unit delays the earlier answers to meet the last slice's and
merges them, so the quadrant's partial response leaves a fixed number of
cycles after the snoop. The stations also register everything that a slice
drives, and they pass the slice reset on one cycle after the spine's.

The data switch has five 144-bit ports. Ring beats are buffered and go to the
slice that their destination names, and slice beats are merged onto ring_tx by
a round robin that moves on only at the end of a packet. Each output
multiplexer sits beside the port that it drives, so the five input buses run
the spine's length.

Every output of the switch, like a slice's dout, starts a line only with
credits for its four beats, and a notice with one. The switch then passes the
later beats on as they arrive, without storing the whole line. A slice or the
ring neighbour sends a line in four consecutive cycles, so the line leaves the
switch the same way. In the slice, the first beat of a line waits at the link
for its credits while the line read goes ahead. The three bank read registers
cover the three stages of a read, so the later beats reach the link one a
cycle behind the first, and the read start does not see the credit count.

Throughput
==========

A data beat carries 16 bytes. At one beat a cycle and 1.0 GHz a link moves
16 bytes x 10^9 per second, which is 16 GB/s, or one 64-byte line every 4
cycles. This is the full rate of ring_tx and of ring_rx, and the four slices
share it. The sustained workload checks it with the figures ring_tx_mbps and
ring_rx_mbps (16,000 MB/s each) and the lookup rate slice_lookups_mps (one
lookup a cycle, 1,000 million a second, in every slice).

Both goals are the full rate, so the measuring window of the workload must
carry a beat on the link in every cycle. The figures count data beats only
(FILL, CO_DATA and VDATA), because a miss notice or victim notice carries no
data. Miss notices take a single beat and the switch arbitrates by packet, so a
notice costs one cycle of the link and not the four of a line. Notices must
therefore be mixed into the workload outside its measuring window.

A link sustains one beat a cycle only when its sender's credits cover the
round trip from sending a beat to using the returned credit, and three more,
because a line starts only with credits for its four beats. The depths below
are set from the register stages in each loop.

.. list-table::
   :header-rows: 1

   * - Link
     - Receive buffer (credits)
     - Round trip in cycles
   * - ring_rx (neighbour to spine)
     - 11
     - 6, leaving 2 for the neighbour's wires
   * - ring_tx (spine to neighbour)
     - 16
     - 5 with a neighbour like the spine, the rest left for a slower one
   * - din (spine to slice)
     - 11
     - 6, leaving 2 spare
   * - dout (slice to spine)
     - 8
     - 5

Latency
=======

The interface specification gives both latency bounds and the conditions under
which they hold. They hold by construction, because no stage between the slice
pin and the partial response can stall. A snoop is always registered at the
pin, it either takes the lookup slot or is answered nack in that same slot,
and the answer leaves from the T2 stage in cycle 3. So the partial response is
at the pin 4 cycles after its snoop, 2 cycles inside the bound of 6.

An L2 read that hits follows the same path and goes on to its bank. The hit
way is sent to the bank in cycle 3, the SRAM reads in cycle 5 and the first
beat is at the pin in cycle 7. The arbitration rule costs an L2 request at most
one cycle, so the first beat arrives in cycle 8 at worst, which is the bound.
There is no margin, and any added stage on this path breaks the bound. The
bound needs the bank free, dout free with credits for the whole line, and no
castout beat for its bank ready to be written when the read starts. Castout
beats can add at most 4 cycles, for 12. A hit behind another line on dout
waits in order, because dout carries one line every 4 cycles, and the
testbench reports that wait.

Floorplan
=========

::

  +-------------+---------+-------------+
  | u_slice1    |         | u_slice2    |
  | NW  MY      |         | NE  R0      |   slice 140 x 210 um
  +-------------+  spine  +-------------+   10 um between slices
  | u_slice0    |  56 um  | u_slice3    |
  | SW  MY      |         | SE  R0      |
  +-------------+---------+-------------+
  |      south I/O channel, 20 um       |
  +-------------------------------------+
   ring in, L2 0 1 | clk | L2 2 3, ring out     (south edge)

Slice outline
-------------

A slice holds 12,200 um2 of macros. Eight fakeram_256x128 of 16.72 x 84.0 um
take 11,236 um2, and four fakeregfile_64x64 of 8.36 x 28.0 um take 936 um2.
About 24,000 cells add about 3,300 um2. At the 53% starting utilization
(cells, taps and macros over the core area) that needs 15,500 / 0.53 = 29,250
um2. With the long edge on the spine and an aspect of 1.5 to 1, the slice is
140 x 210 um (29,400 um2, 52.7% utilized).

In the R0 frame the pin edge is west. A logic column 45 um wide runs along it
and holds the edge registers, the tag pipeline, the tracker and the response
logic. The four tag SRAMs stand in one column on the east side of the logic
column, all R0 with their pins west toward the tag logic. Tags 0 and 1 stand
beside bank 0 and tags 2 and 3 beside bank 1, so the column leaves the mouth of
the channel between the banks open. The eight data SRAMs fill the east part
(95 um wide) as two rows, bank 0 against the south edge and bank 1 against the
north edge. All the pins of a fakeram_256x128 lie on its west edge, so each
row is made of two face-to-face pairs (MY, 10 um channel, R0). Every pin then
faces a channel that holds that pair's read multiplexer and write-data
fan-out. Two pairs standing back to back 2 um apart take 2 x (16.72 + 10 +
16.72) + 2 = 88.9 um of the 95 um. Two rows take 168 um of the 210 um, which
leaves a channel 42 um tall between the banks that joins the pair channels to
the logic column.

Quadrant outline
----------------

The die is 2 x 140 + 56 = 336 um wide and 20 + 210 + 10 + 210 = 450 um tall.
The spine column is 56 um wide. Its width is set by its vertical buses, about
1,300 wires (the five switch inputs alone are 720), which need 23 tracks a
micron. M3, M5 and M7 give 64 vertical tracks a micron (pitches 36, 48 and 64
nm), so the buses take about a third and the rest is left for the spine's
cells, the clock trunk and the M7 power straps. The channel between a south
and a north slice is 10 um, the most that is allowed. Over the slices the top
routes only on M7, which is vertical.

Pins
----

The top's 776 signal pins are all on the south edge, on M5 and M7, west to
east in ring order (ring in, L2 links 0 and 1, the centre group, L2 links 2
and 3, ring out). The centre group of 160 pins (register port, scan, resets and
both clocks) sits under the spine with clk_core at the spine's south end. The
other 616 pins lie under the south slices. At 2.3 pins a micron against 36
vertical tracks a micron on M5 and M7 the edge is far from full.

Each slice has 514 signal pins on its spine edge, on M4 and M6, south to north
in the same order (ring in, din, L2 link, then clk_core, rst_n, slice_index,
the register bus and scan at the middle, then ring out and dout). That is 2.5
pins a micron against 36 horizontal tracks a micron on M4 and M6 (pitches 48
and 64 nm). MY keeps the south to north order, so the mirrored west slices
need no other pin plan.

South I/O channel
-----------------

The top owns no layer below M7 over the slices and every top port must be
registered within 20 um of its pin. An I/O channel 20 um tall therefore runs
along the south edge under the south slices. It holds the port registers and
carries each group east or west to the spine on M4 and M6. The west side
carries 332 wires (ring in 200, L2 links 0 and 1 132) and the east side 284
(L2 links 2 and 3 132, ring out 152). M4 and M6 give 36.5 horizontal tracks a
micron, of which we count 60%, about 22, as usable next to the registers'
cells. The channel then offers about 440 tracks against 332 wires, a quarter in
hand.

Spine placement
---------------

The top's rows stop one row and ten sites short of every slice, so that its
followpins never reach a slice's pin strip. Each L2 link stage uses the slice's
l2_ready unregistered for its buffer and output register, so the whole stage,
its flops and the gates of their data and enable cones, is drawn after global
placement into a box 14 um wide in the spine beside its slice's L2 pins. The
request data then crosses the spine from the south pins in a full cycle, and
the ready path stays short.

Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Logic
   * - clk_core
     - clk_core
     - 1.000 ns
     - 10 ns
     - everything but the register port's front end
   * - cfg_clk
     - cfg_clk
     - 5.000 ns
     - 10 ns
     - register port front end in the spine

clk_core runs at a quarter of the DDR5-8000 controllers' rate, so crossings to
memory stay synchronous. The two clocks are asynchronous to each other, and the
only crossing is the register bridge. There is no divided or generated clock,
and the slices see only clk_core. Clock gates are ICG cells behind a wrapper,
with scan_en on their test enable. The wrapper uses the SLVT ICGx3 cell,
because with the RVT ICGx1 the tree delayed every free branch to match the
gated ones and the slice's first tree read 342 ps of insertion.

Tree plan
---------

The clk_core pin is at the south end of the spine, and each slice's clock pin
is at the middle of its spine edge (125 um up for the south slices, 345 um up
for the north ones). A slice builds its own tree from its pin, with the SRAM
clock pins on the register tree, for at most 260 ps of insertion and 40 ps of
skew at SS, and it keeps its port registers within 10 ps of its mean latency.
The top runs an M7 trunk with a triple-width, double-spacing rule up the spine's
centre line to the point halfway between the south and north slice clock pins.
The four slice taps stand together there, and each drives a wire of the same
length and rule to a buffer beside its slice's clock pin, so all four pins are
reached within 10 ps at every corner without padding. The rule's width is
three times M7's minimum, since the deck forbids even multiples (M7.W.3),
which flagged the ends of quadrant_route_7's double-width trunk wires. An
earlier tree padded
the south taps with cells to match the north, and because cells lose more of
their delay from SS to FF than wire does, the pins then spread by 15 ps. The
spine's own sinks fall into five groups (the I/O channel, the south and north
halves, and the gated branches of each half), each grown from a root on the
trunk's top and padded to the slice pin arrival plus the slice's mean latency,
within a 40 ps window. After the tree each scan chain is regrouped so that the
flops of one clock leaf follow each other, which keeps most shift hops free of
hold buffers.

.. list-table::
   :header-rows: 1

   * - Skew component
     - Budget
   * - between the four slice clock pins
     - 10 ps
   * - inside a slice
     - 40 ps
   * - spine sinks
     - 40 ps
   * - flat skew over every clk_core flop and SRAM clock pin
     - 90 ps against 100 ps

The spine's window was first set at 30 ps. The five groups' padding chains
are cells, whose delay falls about 1.6 times as much from SS to FF as a
wire's, and the leaves of one group differ by their loads. A chain set
between its SS and FF errors therefore leaves each group a few ps off at both
corners, and the window came to 47.5 ps at SS in quadrant_route_4 and 36.8 ps
in quadrant_route_5. The
flat target of 100 ps has room for a 40 ps window beside the 10 ps between
the slice pins and the slice's own 40 ps, with 10 ps to spare, so the budget
was re-derived to 40 ps and the flat target stays as it is.

Insertion is 230 ps to the slice pins plus at most 260 ps inside, about 490 ps
against the limit of 595 ps.

The spine registers that face a slice port group are aimed at that slice's
clock pin arrival plus the group's own latency, which the slice views give
for every group at SS and FF. The tree stage finds them by tracing each slice
pin through buffers and inverters, and gives each clock leaf that drives them
an offset from its group's goal, the mean of its flops' offsets, set between
the SS and FF values as the padding is. After the tree stage's repair, on placement parasitics, the
facing registers of each slice instance spread against their targets as
follows in closing_7. The stage reports these spreads for every instance and
group.

.. list-table::
   :header-rows: 1

   * - Instance
     - Spread at SS
     - Spread at FF
   * - u_slice0
     - 17.2 ps (+2.8 to +20.0)
     - 11.3 ps (-0.9 to +10.4)
   * - u_slice1
     - 37.5 ps (+5.0 to +42.5)
     - 20.4 ps (-9.1 to +11.3)
   * - u_slice2
     - 35.7 ps (+7.6 to +43.2)
     - 20.7 ps (-7.9 to +12.8)
   * - u_slice3
     - 37.2 ps (+4.4 to +41.6)
     - 13.8 ps (-1.4 to +12.3)

Timed flat on both levels' extractions in closing_7 (``make
check-clock-skew``, one session a corner), the spine's sinks came 403.3 to
432.6 ps at SS and each slice's 389.0 to 440.3 ps, for 51.2 ps of flat skew
over every clk_core flop and SRAM clock pin and 440.3 ps of insertion, so the
spine keeps its 40 ps window with 29.3 ps. At FF the skew was 65.6 ps and the
insertion 343.8 ps. The route stage reports only the slice pins and the spine
window, so the facing registers' spread against their targets on extracted
parasitics is measured by ECO 1's stage: in closing_7, before its repair, at
SS each slice instance's facing registers spread over 16.3 to 20.9 ps, from
2.7 ps early to 26.3 ps late, and at FF over 12.7 to 22.4 ps, from 19.0 ps
early to 9.2 ps late. The flat timing of the boundary paths
(``make port-budget-table``) is what judges them.

Each slice's timing view gives the clock latency of each port, and the top
tree is built to those latencies. The views are written from the routed slice,
one corner to a session, from an SDC without set_driving_cell, because a view
that counts the clock port's driver reads hold about 23 ps better than flat
timing. Each view also writes the mean latency of the slice's flops as the view
sees it (178.0 ps at SS and 129.2 ps at FF for slice_route_4), and the spine
is balanced to the slice pin arrival plus that mean. The slice's own tree
report, which counts the driver and placement parasitics, had given 217.5 ps. Boundary hold at FF is then checked and repaired on flat extracted
timing of both levels, with 20 ps of margin.

Port budgets
------------

Every top input and output is registered in the south I/O channel within 20 um
of its pin, so each top budget covers only a pin-to-register path. The outside
delays are 400 ps on the ring ports, 500 ps on the L2 links and 2.25 ns on the
register port (on cfg_clk), counted from the mean clock arrival at the
registers, with a minimum of 0. A ring input thus has 1,000 - 400 - 30 = 570
ps inside the quadrant, and an L2 input 470 ps.

Every slice port is registered inside the slice next to its pin, and the spine
registers every slice-facing signal next to the slice, so each boundary path
runs from one flop to another within a cycle, with 970 ps after the 30 ps
setup uncertainty. The first slice builds split that evenly, 485 ps on each
side of every port. The outside delay of each port group was then measured on
the routed top timed flat with the routed slice (quadrant_route_4 with
slice_route_4), as the input or output delay at which the slice alone shows
the same slack on the pin as the flat run, on the worst of the four
instances. Each group's budget is that worst delay at SS, rounded up to 5 ps,
plus 50 ps for the spine's clock window, which moves with each build of the
top's tree. The slice keeps the rest. The -min budget is the least delay at
FF, rounded down to 5 ps, less the 20 ps kept for boundary hold. A group that
the routed slice could not meet with the whole margin splits the room evenly,
and one whose measured delay came from a top that missed timing (l2_ready)
keeps 485 ps. ``make port-budgets`` derives the budgets and writes them to
the file that both slice SDCs read. For example the snp inputs measured
398.6 ps at SS, so their budget is 450 ps and the slice keeps 520 ps.

scan_en reaches the slice unregistered from the top pin and fans out to every
scan flop. It keeps 300 ps outside the slice, and every sign-off mode holds it
constant.

Power grid
==========

A slice uses M1 and M2 followpins and M5 and M6 straps, and brings VDD and VSS
out as M6 pins. The M5 straps cross the SRAMs and join their M4 supply pins.
The top's own rows, and with them its M1 and M2 followpins, stop one row and
ten sites short of every slice. The top adds M7 straps over the whole die,
which reach the slices' M6 pins and the spine, and an M8 and M9 mesh fed from
bumps on M9 at a 50 um pitch for each rail, the VSS array half a pitch east and
north of the VDD array.

A slice draws about 24 mW, 13.6 mW in its SRAMs (8 x 1.5 mW data and 4 x 0.4
mW tag) and about 10 mW in its logic. The spine draws about 8 mW, so the
quadrant draws about 4 x 24 + 8 = 104 mW. The 2% static IR limit is split, 0.5%
inside a slice and 1.5% at the top, because the drops of the two levels add.
At the 0.7 V typical supply, at which the drop is judged, that is 3.5 mV in a
slice and 10.5 mV at the top.

Sign-off's workload gives more than this estimate. The SRAM models' own power
figures put 58.2 mW of a slice's 68.5 mW in its SRAMs, so each slice draws
about 100 mA, and the quadrant 291 mW (run quadrant_route_3). The top's
grid is sized for that current:

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - why
   * - M7
     - 0.544 um, a VSS and a VDD strap side by side every 5.4 um, one pair on
       each slice column's centre line
     - each of a slice's 41 M6 straps a rail carries about 2.4 mA, and the
       distance along it to the next M7 strap sets most of the drop
   * - M8, M9
     - 1.8 um with 1.2 um between, a VDD and a VSS strap every 6 um
     - the widest that the rules allow (2 um); a bump then spreads its current
       over about 1.3 ohm a square for each rail and layer

Sign-off's drop analysis draws a slice's current from the middle of each of
its M6 pin straps, so one M7 pair runs on each slice column's centre line. With
the first grid (M7 pairs every 10.8 um, M8 and M9 straps of 1.6 um every 25 um)
the top dropped 4.76% on VSS. The same slice currents on the grid above gave
0.80% on VSS and 0.86% on VDD in an analysis of the power-grid stage alone (run
quadrant_grid_1, slices only, the spine's 17 mW left out).

Resets and modes
================

Each clock domain has its own reset pin (core_rst_n, cfg_rst_n), active low
and asynchronous at the pin. Each goes through a two-flop synchronizer in the
spine. ASAP7 scan flops have no asynchronous reset, so all logic resets
synchronously and the synchronizer simply samples the pin level, which means a
reset is seen only while its clock runs. The spine sends a registered
synchronous reset to each slice (slice pin rst_n), which the slice registers
once more, so a slice enters and leaves reset two cycles after the spine. The
spine's core reset is held one cycle after its synchronizer releases it. A
reset across exactly two edges then still covers the stations when they
register what a slice sent in the cycle before its own reset. A reset of one
domain alone leaves the other running.

core_rst_n is the reset of the whole clk_core domain of the chip, so the ring
neighbours, the collection point and the clusters reset with the quadrant and
credit counters and the combined-response order restart together. After the
reset each slice writes all 64 tag sets to invalid in 64 cycles. The behaviour
of every port through each reset is given in the interface specification.

The two modes are func (scan_en low) and shift (scan_en high, both clocks at
100 MHz). Each slice has 8 scan chains (scan_in[7:0], scan_out[7:0]) and the
spine has 4. The top's scan_in[35:0] and scan_out[35:0] give bits 8k to 8k+7 to
slice k and bits 32 to 35 to the spine. Spine chain 35 holds the cfg_clk flops
alone, so no chain crosses between the clocks. No chain ends on the first stage
of a synchronizer. Scan flops are swapped in and the chains stitched at
placement, so scan_out is tied low in the RTL.

Verification
============

The specification and a reference model in SystemVerilog (model/) come before
the RTL. The reference model is the testbench's scoreboard. It keeps the tag
state, the data and the tracker of every slice at the level of the interface
specification, and predicts every partial response, beat and register value.

The self-checking testbench (l3_quadrant_tb, the quadrant as instance dut) is
written from the specification alone. Its ring model merges partial responses
as the collection point does, and its ring and cluster models reset with
core_rst_n. The slice level is tested where it stands, as instance
dut.u_slice0 of the same bench. These are its thirteen runs, each started as
``make sim-NAME``. The sign-off bench runs all but castout_livelock, since its
list holds twelve. ``make sim`` also binds a monitor to each slice's dout
pins, which the sign-off bench may not reach, and checks that every packet's
beats leave in consecutive cycles within the slice's 8 dout credits.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - workload
     - supply reads and castouts from all four clusters at the full link
       rate, miss notices ahead of the measuring window, the figures
       ring_tx_mbps, ring_rx_mbps and slice_lookups_mps, and the loaded hit
       wait
   * - snoop_race
     - snoops to one line 1, 2 and 3 cycles apart, and ring castouts that
       reach the slice before their L2 castouts are looked up
   * - castout_set
     - castouts meeting on one set: a castout behind its set's castout
       entry, accept entries, the pseudo-LRU victim, a set full of dirty
       lines with its notices and write-backs, a full tracker, the L2 share
       of the tracker, 8 castouts per cluster from four clusters to one
       set, a castout that waits for a way under READ snoops of that way's
       line, and own castout and write-back retries in a clearing's third
       cycle
   * - castout_livelock
     - castouts of a pool of lines of one set from every cluster and from
       outside the quadrant, L2 READs behind some of them, up to four
       outside READ and READ_OWN requesters of one line, a retry 12 cycles
       after RETRY, with CTRL.accept set at thresholds 0 and 63 and clear,
       each storm draining within 11,000 cycles of its last new request
   * - castout_read
     - L2 reads of a castout's line at PLACE, at acceptance and one cycle
       after its last CO_DATA beat, under read load
   * - snoop_storm
     - a snoop every cycle together with L2 and ring traffic, asserting
       progress and the hit bound, the snoops that a clearing answers
       nack after a lost-once win, an L2 hit one cycle behind a
       looked-up castout, and an L2 hit 4 or 5 cycles behind a castout
       that gave way, whose first beat must come 7 cycles after it
   * - core_reset
     - core_rst_n alone in mid-traffic and during a register access,
       released between clock edges, then a snoop, more L2 requests than the
       link stage and skid buffer hold, and a beat in the first cycle after
       the 16-cycle quiet time, and a line kept before the reset read as a
       miss after the sweep
   * - cfg_reset
     - cfg_rst_n alone during a register write in mid-traffic, reg_ack low
       in reset, and the registers read after it
   * - registers
     - reset values, read and write patterns, the QUAD_ID broadcast,
       unmapped space and offsets, and the counters against known traffic
   * - credits
     - ring_tx with its credits withheld, ring_rx back-pressure under
       castout data, a held way that a castout must not take, a full
       tracker behind a stalled ring_tx, a READ of a line with a live accept
       entry while its miss notices leave, and FILLs on few ring_tx and dout
       credits
   * - model_cases
     - every counterexample of the protocol models and every review case
       as a directed case, among them the cluster_retry cases of ring
       requesters of one line under the send rule
   * - random1
     - random mixes of all traffic with random CTRL settings,
       combined-response delays, outside nacks and ring_tx stalls, seed 1
   * - random2
     - as random1, seed 2

Every run must check each partial response, beat and register value against
the reference model, and each hit that finds its bank and dout free against
the latency bound.

The protocol and the tag pipeline are model-checked in Murphi with rumur, and
``make model`` runs both outside CI with 4 threads. It fails when rumur is
missing, when a model reports an error and when a model runs past 300 s. Each
model has one switch for every rule fix whose failure it can show, and
clearing a switch replays the counterexample that led to the fix. The figures
below are from the last run of ``make model`` (commit 956e6ab).

.. list-table::
   :header-rows: 1
   :widths: 14 46 24 16

   * - Model
     - Contents
     - Checks
     - Result
   * - l3_messages
     - two slices with their clusters, the collection point and memory, two
       lines of one set and one way a slice, every snoop kind, L2 reads and
       castouts, peer victims and the dirty-victim flow
     - single owner and supplier, data value, response order, unexpected
       messages, that every tracker entry can be freed, and that no ring
       request is retried a third time while another requester's request of
       its line waits (CONTENDED_RETRIES)
     - no error, 3,218,904 states, 138 s
   * - l3_tag_pipe
     - one slice and one set cycle by cycle, with one way, two lines, three
       tracker entries and two skid-buffer entries, the second a READ behind
       a castout, the arbitration with giving way and the lost-once rule for
       both requests, release events and clearing, the T1 and T2 compare, the
       pending-write bypass, victim choice, acceptance, the sweep and retry
       storms
     - duplicate tags, way reservation, stale answers, the arbitration bound,
       and that every L2 request can be taken and every tracker entry freed
     - no error, 464,802 states, 106 s, most of it for liveness

The message model leaves out tracker capacity, credits, reset and parity. It
moves a data packet as one message and hands a snoop, and later its combined
response, to every agent in one step, so beat order and timing are left to the
bench. The pipeline model leaves out READ, UPGRADE and WRITEBACK snoops, dirty
own castouts, pseudo-LRU and the register side, and it lets a combined
response come sooner than 12 cycles, which covers the real timing.

The pipeline model once had two ways, three lines and the data bank, and its
liveness check then ran past five minutes at 15 million states. It was cut to
the smallest size at which the review's cases still arise. One way and two
lines are enough for two castouts to meet on one way (S5), for a castout to
displace a dirty line with a dormant entry (R23) and for a lookup to meet the
victim guard (R18). Three entries are the fewest that leave snoop and accept
entries the one entry that TRACKER_ENTRIES minus 2 becomes at this size. The
skid buffer holds the oldest request and one younger READ, which may arrive
only behind a castout, the case in which an older request fails most often.
A younger READ behind a READ, and the L2 share of TRACKER_ENTRIES minus 4, are
left out. The data bank and its write
buffer are left out as well, because a line read ends and a kept line's
fourth CO_DATA beat is written in whatever cycle the environment chooses. Beat
order, forwarding from the write buffer and the read priority of R4 and R26
are therefore checked by the bench alone.

The liveness properties ask that from every reachable state some path takes
the L2 request and frees every tracker entry. An environment that may always
go quiet meets this trivially, so the environment may also start a retry
storm while an L2 request waits. From then on a snoop of one kind and line
comes every cycle, or a peer castout of a new line every cycle, except for an
own castout snoop that a castout entry waits for, and every combined response
to a snoop or accept entry is RETRY. The storm never ends. With their fixes
switched off, the storms reproduce the faults of R24, R25 and R28. Clearing
CLEAR_WAY gives R25 (an L2 READ that gives way to a READ_OWN of its line in
every cycle), and clearing CASTOUT_SNOOP_PASSES gives R28. R24 shows only with
both CLEAR_WAY and DECLINE_WHILE_CASTOUT_WAITS cleared, L2 castouts alone and
a storm of peer castouts of new lines, because in a single slice either rule
alone gets the own castout past the accept entries. The cases of R29 and R31
need more ways, lines or own castouts than the model holds, so their rules
(the snoop share, waking on the cause of the failure) are in the model without
a switch, and with either taken out the check still passes. The same holds
for the wake on the release of an entry that held the failure (R36), because
R36's livelock needs the clearings of several slices. The check does find a
request that waits for the wrong entries: a castout that waits only for the
entries of its line, while its set's castout entry holds it, stops the model
with a deadlock. The younger READ wins by the lost-once rule while the
castout ahead of it is in flight, and a cycle that it loses counts once it is
the oldest.

The message model's clusters keep the send rule for ring READ, READ_OWN and
UPGRADE (REQUEST_WAITS_FOR_SNOOPS). With it cleared, two clusters retry each
other's requests of one line and the retry bound stops the model, which is
the case of R44. The bound is no proof that every request completes. Since a
snoop reaches every agent in one step, two ring requests of one line never
meet in flight in the model, so requests sent before their requesters see
each other's snoops are left to the bench.

The models found six faults in the rules while the specification was written
(R18 to R23 in "Design review"), and settled the cluster's rules in
"Ersekujvar-L3 quadrant interface", section "L2 requests".

Once the bench passes, mutants run in CI and a survivor gets a better test.
Line and branch coverage runs in CI from RTL freeze on.

The sign-off command judges the bench, equivalence, crossings, timing in every
mode, the layout and IR drop. Our own scripts in scripts/ cover the rest.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Script
     - Check
   * - four_state.sh
     - four-state simulation (Icarus) of l3_quadrant in which no control
       output is unknown after reset
   * - scan_shift.sh
     - shift simulation through every scan chain of the placed slice and
       quadrant with the kit's cell models
   * - slvt_share.tcl
     - SLVT share of the standard cells of one database
   * - hold_buffers.tcl
     - hold-buffer share of the standard-cell area of one database
   * - clock_skew.tcl
     - flat clk_core skew and insertion over every flop and SRAM clock pin
       at SS, or the slice's own tree alone
   * - flat_timing.tcl
     - flat timing of both levels' netlists with extracted parasitics, func
       and shift at SS and FF, one mode and corner a session
   * - check_floorplan.tcl
     - the placed slice against its floorplan and scan plan (utilization,
       SRAM places, keep-outs, pin sides and order, clock pin, routing
       layers, scan flops and chains)

``make checks`` runs the first six, and ``make checks-bad`` runs each of them
once on a bad input from tests/cases, which must make it fail. four_state.sh
also runs in CI, and so does check_floorplan.tcl, as ``make slice-check``.
check_floorplan.tcl has no bad input in the repository, so it has not been
seen to fail.

Targets
=======

The limits are the specification's, set in signoff/l3_slice.limits.toml and
signoff/l3_quadrant.limits.toml. All timing targets hold in every mode at SS
(0.63 V, 100 C), and hold also at FF.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Judged by
   * - setup and hold, every mode, SS and FF, 5% OCV
     - no violation at 1.0 GHz
     - sign-off, and the flat timing script
   * - I/O delay outside the quadrant
     - ring 400 ps, L2 links 500 ps, register port 2.25 ns
     - sign-off
   * - slice boundary budget
     - per port group, from the flat measurement of the routed top
     - sign-off of l3_slice
   * - SLVT cells
     - at most 35% of cells
     - own script
   * - clock skew, flat over both levels
     - 100 ps
     - own script
   * - clock insertion from the clock pin
     - 595 ps
     - own script
   * - hold buffers
     - under 10% of cell area
     - own script
   * - static IR drop per rail
     - 2% in all, 0.5% in a slice and 1.5% at the top
     - sign-off
   * - ring data links, sustained
     - 16,000 MB/s each way
     - bench (workload)
   * - lookups, sustained
     - 1,000 million a second in every slice
     - bench (workload)
   * - partial response latency
     - at most 6 cycles
     - bench
   * - first beat of an L3 hit
     - at most 8 cycles
     - bench
   * - slice starting utilization
     - 53%
     - floorplan check in CI
