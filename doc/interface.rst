================================
Ersekujvar-L3 quadrant interface
================================

The quadrant meets the ring through a snoop port, a partial-response port, a
combined-response port and two 144-bit data links, one each way. It meets each
of its four clusters through a 64-bit request link, and the system through a
register port on its own clock. Castout data, fills and notices travel on the
ring data links. Each slice has the same kinds of port toward the spine.

Every port but the register port runs on clk_core. Ports are valid-only unless
stated otherwise, so a transfer takes place in every cycle in which valid is
high and the receiver cannot refuse it. Every ring and L2 link input is
sampled by a register next to its pin and every such output comes from a
register, and the register port meets cfg_clk registers in the same way. The
same holds at the slice pins, where scan_en is the one input that reaches
logic without a register. A response N cycles after a request is sampled at
the Nth rising clk_core edge after the edge that sampled the request.
Parity is even throughout, so the XOR of all the protected bits, the parity
bit included, is 0.

Nodes, addresses and tag entries
================================

The ring has 16 nodes. Slice k of quadrant q and the cluster that it serves
both have node 4q + k, written {q, k}. Cluster n is the L2 of node n, and its
home slice is slice n. A slice takes q from its QUAD register and k from its
slice_index pins.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Field
   * - [5:0]
     - offset in the 64-byte line
   * - [11:6]
     - set index (64 sets)
   * - [39:12]
     - tag (28 bits)
   * - [39:6]
     - line address, as carried by snoops and L2 requests

A tag entry is 32 bits, with the tag in [27:0], the state in [30:28] and even
parity in [31]. A way whose state is 6 or 7, or whose state is not I and whose
parity fails, reads as invalid. A lookup that reads such a way counts once in
PARITY_ERRORS.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
     - Supplies on a snoop
   * - 0
     - I
     - invalid
     - no
   * - 1
     - S
     - shared, another cache may supply
     - no
   * - 2
     - Ss
     - shared, clean, this cache is the one that supplies
     - yes
   * - 3
     - E
     - exclusive, clean
     - yes
   * - 4
     - O
     - owned, dirty, other copies may be S
     - yes
   * - 5
     - M
     - modified, the only copy
     - yes

The states are ranked I, S, Ss, E, O, M from weakest to strongest. At most one
cache holds a line in Ss, E, O or M.

Top ports
=========

All top ports lie on the south edge, west to east in the order of the table.
The budget is the delay outside the quadrant, counted from the mean clock
arrival at the port registers, with a minimum of 0. L2 link k is repeated for
k = 0 and 1 west of the centre group and for k = 2 and 3 east of it.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 10 9 41

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ring_snp_valid
     - 1
     - in
     - clk_core
     - 400 ps
     - a snoop is on the port
   * - ring_snp_addr[39:6]
     - 34
     - in
     - clk_core
     - 400 ps
     - line address
   * - ring_snp_kind[2:0]
     - 3
     - in
     - clk_core
     - 400 ps
     - snoop kind
   * - ring_snp_src[7:0]
     - 8
     - in
     - clk_core
     - 400 ps
     - requester node [3:0], requester's transaction tag [6:4], and [7] set
       for an agent that is not a cluster (memory gateway, DAX), whose
       number is then in [3:0]
   * - ring_cresp_valid
     - 1
     - in
     - clk_core
     - 400 ps
     - a combined response is on the port
   * - ring_cresp_class[2:0]
     - 3
     - in
     - clk_core
     - 400 ps
     - combined-response class
   * - ring_cresp_slice[3:0]
     - 4
     - in
     - clk_core
     - 400 ps
     - node (or gateway) that the class names
   * - ring_rx_valid
     - 1
     - in
     - clk_core
     - 400 ps
     - a data beat from the ring
   * - ring_rx_data[143:0]
     - 144
     - in
     - clk_core
     - 400 ps
     - data beat
   * - ring_rx_credit
     - 1
     - out
     - clk_core
     - 400 ps
     - one-cycle pulse for each freed entry of the receive buffer
   * - l2_k_req_valid
     - 1
     - in
     - clk_core
     - 500 ps
     - a request from cluster k of this quadrant
   * - l2_k_req_ready
     - 1
     - out
     - clk_core
     - 500 ps
     - the quadrant takes a request in this cycle
   * - l2_k_req_data[63:0]
     - 64
     - in
     - clk_core
     - 500 ps
     - L2 request
   * - scan_en
     - 1
     - in
     - both
     - 0 ps
     - shift mode, low in functional mode
   * - scan_in[35:0]
     - 36
     - in
     - both
     - 200 ps
     - chain inputs, [8k+7:8k] for slice k, [35:32] for the spine, chain 35
       on cfg_clk and the others on clk_core
   * - scan_out[35:0]
     - 36
     - out
     - both
     - 200 ps
     - chain outputs, as scan_in, low in the RTL because the chains are
       stitched at placement
   * - reg_req
     - 1
     - in
     - cfg_clk
     - 2.25 ns
     - register access requested
   * - reg_write
     - 1
     - in
     - cfg_clk
     - 2.25 ns
     - the access is a write
   * - reg_addr[15:0]
     - 16
     - in
     - cfg_clk
     - 2.25 ns
     - byte address, [1:0] ignored
   * - reg_wdata[31:0]
     - 32
     - in
     - cfg_clk
     - 2.25 ns
     - write data
   * - reg_ack
     - 1
     - out
     - cfg_clk
     - 2.25 ns
     - access done
   * - reg_rdata[31:0]
     - 32
     - out
     - cfg_clk
     - 2.25 ns
     - read data, valid while reg_ack is high, 0 for a write
   * - cfg_rst_n
     - 1
     - in
     - none
     - 1 ns bound
     - reset of the cfg_clk domain, active low, asynchronous
   * - cfg_clk
     - 1
     - in
     -
     -
     - register port clock, 200 MHz
   * - clk_core
     - 1
     - in
     -
     -
     - core clock, 1.0 GHz
   * - core_rst_n
     - 1
     - in
     - none
     - 1 ns bound
     - reset of the clk_core domain, active low, asynchronous
   * - ring_presp_valid
     - 1
     - out
     - clk_core
     - 400 ps
     - the quadrant's partial response to a snoop
   * - ring_presp_ack
     - 1
     - out
     - clk_core
     - 400 ps
     - some slice holds the line
   * - ring_presp_nack
     - 1
     - out
     - clk_core
     - 400 ps
     - some slice cannot take part now
   * - ring_presp_supplier
     - 1
     - out
     - clk_core
     - 400 ps
     - some slice will source the line or take the castout
   * - ring_presp_slice[1:0]
     - 2
     - out
     - clk_core
     - 400 ps
     - local index of the supplying slice, 0 without a supplier
   * - ring_tx_valid
     - 1
     - out
     - clk_core
     - 400 ps
     - a data beat to the ring
   * - ring_tx_data[143:0]
     - 144
     - out
     - clk_core
     - 400 ps
     - data beat
   * - ring_tx_credit
     - 1
     - in
     - clk_core
     - 400 ps
     - one-cycle pulse for each entry that the neighbour frees

The L2 links use valid and ready in the same cycle. A request transfers in
every cycle in which l2_k_req_valid and l2_k_req_ready are both high, and the
cluster must hold a request that is not taken. The scan budgets keep the test
pins timed at the functional clock only, because shifting runs at 100 MHz.

Slice ports
===========

All slice ports lie on the spine edge, south to north in the order of the
table. All run on clk_core. Each port group has its own budget outside the
slice, which "Ersekujvar-L3 quadrant", section "Port budgets", derives, and
scan_en, which comes from the top pin without a register, has 300 ps. The spine register that drives or samples each other
port sits next to the slice.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 60

   * - Port
     - Width
     - Dir
     - Meaning
   * - snp_valid, snp_addr[39:6], snp_kind[2:0], snp_src[7:0]
     - 46
     - in
     - snoop, as at the top
   * - cresp_valid, cresp_class[2:0], cresp_slice[3:0]
     - 8
     - in
     - combined response, as at the top
   * - din_valid, din_data[143:0]
     - 145
     - in
     - data beat from the spine
   * - din_credit
     - 1
     - out
     - one-cycle pulse for each freed entry of the din buffer
   * - l2_valid, l2_data[63:0]
     - 65
     - in
     - L2 request from the spine, a transfer in a cycle where l2_valid and l2_ready are both high
   * - l2_ready
     - 1
     - out
     - the slice takes l2_valid in this cycle (driven from a flop)
   * - clk_core
     - 1
     - in
     - clock
   * - rst_n
     - 1
     - in
     - synchronous reset, active low, from a spine register. The slice
       registers it once more and takes no input (snoop, combined response,
       beat, credit or register access) at the first rising edge at which
       rst_n is high.
   * - slice_index[1:0]
     - 2
     - in
     - tie-off, the slice's index k
   * - reg_valid, reg_write, reg_addr[11:2], reg_wdata[31:0]
     - 44
     - in
     - register bus access, reg_valid high for one cycle
   * - reg_ack
     - 1
     - out
     - one-cycle pulse exactly 2 cycles after reg_valid
   * - reg_rdata[31:0]
     - 32
     - out
     - read data with reg_ack, 0 for a write and outside reg_ack. A read
       returns the register as it stands one cycle after reg_valid is at the
       pin
   * - scan_en, scan_in[7:0]
     - 9
     - in
     - scan
   * - scan_out[7:0]
     - 8
     - out
     - scan
   * - presp_valid, presp_ack, presp_nack, presp_supplier
     - 4
     - out
     - the slice's partial response
   * - dout_valid, dout_data[143:0]
     - 145
     - out
     - data beat to the spine
   * - dout_credit
     - 1
     - in
     - one-cycle pulse for each entry that the spine frees

Snoops and partial responses
============================

.. list-table::
   :header-rows: 1

   * - Code
     - Kind
     - Meaning
   * - 0
     - READ
     - read shared, another agent's miss
   * - 1
     - READ_OWN
     - read for ownership
   * - 2
     - UPGRADE
     - the requester holds S, Ss or O and asks for the other copies to be
       invalidated, no data
   * - 3
     - CASTOUT_CLEAN
     - a cluster casts out a clean line (L2 state S, Ss or E)
   * - 4
     - CASTOUT_DIRTY
     - a cluster casts out a dirty line (L2 state O or M)
   * - 5
     - WRITEBACK
     - a cluster writes a dirty L3 victim back to memory
   * - 6, 7
     - reserved
     - no change

Every snoop gets exactly one partial response from each slice, with
presp_valid, 4 cycles after the snoop at the slice pin. A snoop is "own" when
snp_src[7] is 0 and snp_src[3:0] is the slice's own node. A lookup has a
tracker hit when a live tracker entry holds its line, when a lookup in T1 or
T2 of the slice is for the same line, or when the line hits in a way that an
entry or a lookup in T1 or T2 holds. The last case guards the line in a way
that a castout has reserved as its victim. The first of these rules that
applies gives the answer.

1. During the 64-cycle sweep after reset, the answer is nack.
2. A snoop of a reserved kind gets presp_valid and no other bit. It takes
   no lookup slot, and neither does a snoop during the sweep, so no L2
   request loses the slot to either.
3. When an L2 request takes the lookup slot, or keeps the snoop out while
   it clears its way (see "L2 requests"), the snoop is answered nack without
   a lookup.
4. An own castout snoop is answered with supplier set to the slice's keep
   advice (ack and nack low) when its castout entry waits for it, whatever
   other lookup of the line is in T1 or T2, and the entry then waits for the
   combined response. Otherwise it is answered nack, which covers a castout
   that is still in the skid buffer or in T1 or T2. A lookup in T1 or T2
   cannot change a waiting castout entry, because a READ, READ_OWN or UPGRADE
   of the line has a tracker hit and changes nothing, and a castout from
   another node is not accepted with a tracker hit. Were the castout snoop
   nacked for such a lookup, READ snoops of the line, which the casting
   cluster answers nack, could keep it and themselves retrying for ever.
5. An own WRITEBACK snoop is answered ack when its victim entry waits for it,
   whatever other lookup of the line is in T1 or T2, and the entry then waits
   for the combined response. Otherwise it is answered nack. A lookup in T1
   or T2 cannot change a waiting victim entry, because only one write-back
   of a line is in flight at a time.
6. A READ, READ_OWN or UPGRADE snoop with a tracker hit is answered nack,
   because it may take an entry or change the line's state.
7. Otherwise the answer comes from the tag state, as in the table below. A
   hit is a valid way whose tag matches. A castout or WRITEBACK from another
   node is answered this way even with a tracker hit, because its answer
   changes nothing in the slice. A tracker hit only keeps the slice from
   accepting such a castout.

.. list-table::
   :header-rows: 1

   * - Kind
     - Hit in Ss, E, O or M
     - Hit in S
     - Miss
   * - READ, READ_OWN
     - ack and supplier, snoop entry
     - ack, snoop entry
     - none
   * - UPGRADE
     - ack, snoop entry
     - ack, snoop entry
     - none
   * - castout from another node
     - ack
     - ack
     - supplier and an accept entry when the slice accepts, otherwise none
   * - WRITEBACK from another node
     - ack
     - ack
     - none

A snoop that needs an entry is answered nack instead when none is free, or
when snoop and accept entries (counting the dormant entry of an accept)
already hold TRACKER_ENTRIES minus 2. The slice accepts a castout from another
node when all of these hold:

* CTRL.accept is set and no castout of its own cluster waits in its skid
  buffer, both taken in the snoop's cycle 1,
* the line has no tracker hit,
* the set has no castout or accept entry, counting those that the lookups in
  T1 and T2 take,
* the set has a way that no entry and no lookup in T1 or T2 holds,
* an entry is free, or two when the way that it would take holds a dirty
  line, within the limit on snoop and accept entries.

An own castout waits in the skid buffer from the cycle after l2_valid and
l2_ready were both high for it at the slice pin until cycle 3 of the lookup in
which it takes its castout entry. A castout snoop that reaches the slice pin
at least one cycle after such a castout was taken there, and whose cycle 1 is
no later than that cycle 3, is therefore declined. The first condition keeps
accept entries off the set's castout entry and off the tracker entries that a
waiting own castout needs. Without it, an accept entry can hold an own castout
back while the accepted castout's home slice answers its ring castout nack for
the same reason, and each RETRY frees the accept entry only for the next
retried castout to take it again. With it, an own castout waits only for
accept entries taken before it reached the skid buffer. Each of these ends
with its combined response or its fourth CO_DATA beat, and neither waits for a
castout in a skid buffer. Declining costs only the place of the line. When no
slice answers supplier, PLACE names the home slice (see "Combined
responses"), and the home's castout entry waits for it whatever the keep
advice was, so a dirty castout is never dropped. An ack without an entry
changes nothing.

The quadrant merges the four slice answers into one partial response. Its
ack, nack and supplier bits are each the OR of the slices' bits, and
ring_presp_slice is the local index of the supplying slice. For a castout from a cluster of this
quadrant (snp_src[7] low and snp_src[3:2] equal to QUAD_ID) the home slice
(snp_src[1:0]) is named when it set supplier. Otherwise the lowest index that
set supplier is named, and 0 is given when no slice did. The quadrant's partial
response is at the top pins 11 cycles after its snoop. The snoop reaches slice
3, the last on the ring, 5 cycles after the top pins, that slice answers 4
cycles later, and its station register and the output register add 2.

Combined responses
==================

Every snoop gets exactly one combined response, in snoop order, at least 12
and at most 48 cycles after the snoop at the top pins. Snoops answered during
the sweep and snoops of a reserved kind count too. Each slice pairs combined
responses with snoops by a 6-bit sequence count that restarts at 0 with core
reset. At most 48 snoops can be waiting at once, so the 64 values never wrap
onto a waiting snoop.

.. list-table::
   :header-rows: 1

   * - Code
     - Class
     - For
     - Meaning
   * - 0
     - RETRY
     - any
     - some agent answered nack, nothing changes, the requester retries
   * - 1
     - MEMORY
     - READ, READ_OWN, UPGRADE
     - no cache supplies, memory does (an UPGRADE is granted)
   * - 2
     - CACHE
     - READ, READ_OWN
     - the node in ring_cresp_slice supplies the line
   * - 3
     - DROP
     - CASTOUT_CLEAN
     - another cache holds the line and the castout is dropped
   * - 4
     - PLACE
     - castouts
     - the slice in ring_cresp_slice takes the line
   * - 5
     - WB_DONE
     - WRITEBACK
     - memory owns the line now, ring_cresp_slice names the gateway
   * - 6, 7
     - reserved
     -
     - taken as RETRY by an entry that waits

The collection point outside the quadrant forms the class from every agent's
partial response, and the testbench's ring model must do the same. Any nack
gives RETRY. A READ or READ_OWN gives CACHE naming the supplier if one
answered supplier, and MEMORY otherwise. An UPGRADE gives MEMORY and a
WRITEBACK gives WB_DONE. A CASTOUT_CLEAN that a slice other than the home slice
acked gives DROP. Any other castout gives PLACE, naming the home slice if it
answered supplier, otherwise a peer slice that answered supplier, and otherwise
the home slice.

Apart from the history update below, a slice acts on a combined response only
when a tracker entry waits for it. For a snoop entry that did not answer
supplier, CACHE naming the slice's own node names its cluster, which counts as
another node.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Entry
     - Class
     - Action
   * - snoop entry
     - RETRY
     - freed, no change
   * - snoop entry of a READ
     - MEMORY, or CACHE naming another node
     - M becomes O and E becomes Ss, the others stay, freed
   * - snoop entry of a READ that answered supplier
     - CACHE naming this slice
     - the same change, then four FILL beats with state S to the requester
       (snp_src[3:0]), freed after the last beat has left the slice
   * - snoop entry of a READ_OWN
     - MEMORY, or CACHE naming another node
     - the way becomes I, freed
   * - snoop entry of a READ_OWN that answered supplier
     - CACHE naming this slice
     - the way becomes I, then four FILL beats to the requester with state
       M if the line was M or O and E otherwise, freed after the last beat
   * - snoop entry of an UPGRADE
     - MEMORY
     - the way becomes I, freed
   * - castout entry
     - RETRY
     - waits for the ring castout again
   * - castout entry
     - DROP, or PLACE naming another node
     - freed with its dormant victim entry, the reserved way is released
   * - castout entry
     - PLACE naming this slice
     - kept (see below)
   * - accept entry
     - PLACE naming this slice
     - kept
   * - accept entry
     - any other
     - freed
   * - victim entry
     - RETRY
     - waits for the WRITEBACK snoop again
   * - victim entry
     - WB_DONE
     - freed

A kept line is written into the way that the castout reserved at its lookup.
The tag is rewritten with the castout's line and state. An own castout takes
the state from its L2 request, and an accepted castout takes O when it was
dirty and S when it was clean. If the line is already valid in the set, the
way keeps the stronger of the two states and nothing is displaced. If the way
held a dirty line, that line leaves first as a victim (see "Dirty victims").
The slice then waits for the four CO_DATA beats, writes them, and frees the
entry once the fourth beat is in the data SRAM.

The miss-source history takes one bit for every combined response to an own
READ or READ_OWN snoop, a 1 for CACHE and a 0 for MEMORY. RETRY shifts in
nothing. The slice's keep advice is set while the count of ones in the last 64
bits is at least CTRL.threshold.

L2 requests
===========

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [33:0]
     - line address (address bits [39:6])
   * - [35:34]
     - kind, 0 READ, 1 CASTOUT, 2 and 3 reserved
   * - [38:36]
     - for a castout, the line's state in the L2 (S, Ss, E, O or M)
   * - [41:39]
     - request tag, returned in the FILL or MISS header
   * - [63:42]
     - zero

A cluster gives each of its READs in flight a request tag of its own, so a
link has at most 8 READs in flight.

Requests of one link are looked up in order. A request that cannot proceed
stays in the slice's skid buffer of 4 entries and is looked up again, and the
younger requests of the link are looked up again after it. A request of a
reserved kind is taken and dropped without a lookup.

A younger request may ask for the slot while an older request of its link is
in flight, that is in T1 or T2, and it competes for the slot as the oldest
request does, by the lost-once rule too (see "Where requests meet"). Only the
oldest request clears its way. When the older request fails, the younger
lookups of its link are discarded. A discarded lookup takes no entry, writes
no tag, sends no packet and changes no pseudo-LRU bit. LOOKUPS counts it, and
HITS and PARITY_ERRORS do not. For the tracker-hit rule and the set rules of
castouts it counts as a lookup in T1 or T2 as long as it is there, so the only
lookup that meets it is the one that starts in the cycle in which the older
request fails, which sees it in T1. A READ, READ_OWN or UPGRADE snoop of that
cycle is therefore answered nack when the discarded lookup is of its line or
holds the way in which it hits, and a castout from another node in that cycle
is not accepted into the way that the discarded lookup holds.

A failed request waits for a release event when an event is the only thing
that can lift its failure. This holds when its line has a live entry, when a
READ hits in a way that an entry holds, when its set has a castout or accept
entry (counting those that the lookups in T1 and T2 take), when no entry is
free for it, when a READ whose line has no live entry finds the pending writes
or the miss notices full, and for every failure of a lookup that met no lookup
of its set in T1 or T2.
Such a request asks for the lookup slot again only after an event that can
lift its failure, counted from cycle 1 of its failed lookup:

* the release of an entry of its line, when its line had a live entry,
* the release of its set's castout or accept entry, when the set had one,
  and for a READ that hits in a way that an entry holds, because only a
  castout or accept entry holds a way of another line,
* the release of an entry that holds a way of its set, when a castout found
  every way of its set held by entries,
* the release of an entry of its link's own work (a castout, its victim
  entry or a transfer), when no entry was free for it,
* the release of any entry, for any other failure of a lookup that met no
  lookup of its set, and when none of the entries named above exists,
* a pending tag write written into the tag SRAM, when the pending writes were
  full,
* a miss notice sent, when the miss notices were full.

The entries meant are those that the lookup found in cycle 1, and the castout
or accept entries that lookups ahead of it in its set took in its cycles 1
and 2. An entry of its line that a lookup ahead took in those cycles is not
among them, so a request that failed only on such an entry wakes on the
release of any entry. When several
causes apply, the first of their events wakes the request. The release of an
entry that lifts none of them does not. A woken request asks for the slot in
the cycle after the event, and one whose event came in cycles 1 to 3 of its
failed lookup asks in the cycle after its cycle 3. A combined response frees
its entry in the cycle after it is at the slice pin, so a request that waits
for that entry asks 2 cycles after the combined response at the slice pin.

It then competes as a new request does, or clears its way as described below.
It never waits for an event that does not come, because each of these causes
is an entry, a pending write or a notice that already exists, and each ends
only with its event. A request that waits for a free entry gets one once the
earlier work of its own link has ended, because snoop and accept entries leave
at least two entries free of theirs (see "Snoops and partial responses"). So
when no entry is free, some of the link's own work holds entries, and the
release of one of them is the event that it waits for.

Any other failure came from lookups of its set in T1 or T2, which may have left
nothing behind, so no event may come. The request then asks again at once but
gives way to every snoop. It takes the slot from a snoop only in the cycle
after it lost to a snoop that, like the lookup then in T1, is neither for its
line nor a castout that holds a victim way in its set, so that its lookup meets
none of the lookups that can fail it for long. Until it takes the slot, the
younger requests of its link wait. A request that gives way gets the slot at
the first snoop that passes the test or at the first free slot. For example,
the castout that follows a kept castout of its set waits for the first one's
entry to be freed and is not looked up while castout snoops of the set pass.

Snoops that all fail the test would keep the request out for ever. An example
is a stream of READ snoops to the line of an L2 READ, which are retried because
the requesting cluster answers them nack while its READ is under way. The
oldest request of the skid buffer therefore counts the lookups that it loses:
every cycle in which it asks for the slot and a snoop takes it, and every
lookup of it that fails. A request that lost one or more cycles to snoops while
an older request of its link was in flight starts its count at 1 when it
becomes the oldest. The count restarts when the request leaves the skid buffer.
From the cycle after the count reaches 3, the oldest request clears its way
every time that it asks, after a release event too, and this takes the place of
the lost-once rule and of giving way:

1. In the first two cycles in which it asks, a snoop of its set is answered
   nack without a lookup, unless it is a castout or WRITEBACK snoop from the
   slice's own cluster. Any other snoop is looked up. Neither the request
   nor a younger request of its link takes a lookup.
2. In the third cycle it takes the slot, and that cycle's snoop is answered
   nack without a lookup. An own castout or WRITEBACK snoop in that cycle is
   looked up instead, and the request takes the slot in the next cycle in
   which it asks.

Its lookup then meets no lookup of its set in T1 or T2 but own castout and
WRITEBACK snoops, which take no entry. If it fails, an entry, the lack of one,
the pending writes or the miss notices explain the failure, and it waits for
the event. The one exception is a castout that finds every way of its set held
by entries and by the line of such a snoop, which clears its way again. So a
request loses at most 3 lookups to the snoops and lookups
ahead of it before it clears its way. In the longest case three lookups fail 3
cycles apart and two cycles clear, so its first cleared lookup starts (cycle
1) at most 11 cycles after the cycle in which the request first asks for the
slot, plus one cycle for each own castout or WRITEBACK snoop that it lets pass
in a third cycle. This holds for a request whose earlier requests of its link
are looked up and do not fail.

A snoop is answered nack without a lookup only for a new request, for one
woken by an event, for one that passed the test, and in a clearing, which
costs at most 3 nacks. A younger lookup that took the slot from a snoop is
discarded when the older request fails, which happens at most twice for each
failed lookup, since at most two younger lookups are in flight behind it. A
request clears its way once when its count reaches 3 and then at
most once for each release of an entry, tag write or miss notice that can lift
its failure, so these nacks stay bounded by the requests and events of the
slice. The nacks of one slice's clearing can make other snoops retry, and
those retries can free snoop entries, but such a release wakes only a request
that waits for that entry. A clearing never keeps out a castout or WRITEBACK
snoop of the slice's own cluster, because the entry that the request waits for
may wait for exactly that snoop, and an unrelated event could otherwise nack
it at every retry.

A READ that hits hands the line over to the cluster. The slice sends four FILL
beats that carry its own state as the granted state, and invalidates its way
at once. A transfer entry protects the line until the last beat has left, so
snoops of the line are answered nack meanwhile. The cluster must issue an
UPGRADE before it writes a line granted as S, Ss or O. A READ that misses gets
one MISS beat, and the cluster then issues the ring request itself. A READ is
looked up again when it has a tracker hit, when it hits and no entry is free
for work from the L2 link or the pending tag writes are full, and when it
misses while 4 miss notices are waiting to leave. The pending tag writes are
full for it when 3 writes wait at the start of its cycle 3, the one that
leaves the queue in that cycle included. A combined-response rewrite in the
same cycle enters the queue behind the READ's invalidation and always finds a
place, because the queue writes one entry into the tag SRAM every cycle.

A CASTOUT is taken when all of these hold:

* the line has no tracker hit,
* entries are free for it, and for its victim when the way that it takes
  holds a dirty line, without raising the work from the L2 link (castouts,
  their victims and transfers) above TRACKER_ENTRIES minus 4 entries,
* the set has no castout or accept entry, counting those that the lookups in
  T1 and T2 take,
* the set has a way that no entry and no lookup in T1 or T2 holds, or an
  invalid way that only a castout lookup in T1 or T2 held without taking an
  entry.

Only an L2 castout, and a castout from another node that meets the first
condition for acceptance under "Snoops and partial responses", holds a victim
way during its lookup. The castout then reserves the line's own way if the
line is valid in the set, otherwise the lowest invalid way,
otherwise the pseudo-LRU way among those not held. An invalid way that a
castout lookup in T1 or T2 held is free once that lookup has taken no entry,
and the castout takes the lowest such way rather than evict a line. An
accepted castout chooses its way in the same way. When the reserved way holds
a dirty line, a second entry is taken at once for that line's later victim
entry. From this lookup on, the line in the reserved way has a tracker hit, so
its READ, READ_OWN and UPGRADE snoops are answered nack until the castout is
kept or freed.

A lookup in T1 or T2 holds the way in which its line hits, and a castout
lookup also the way that it reserves. The pseudo-LRU state has 7 bits a set.
Bit 0 picks the half to replace (1 for ways 4 to 7), bits 1 and 2 the pair in
ways 0 to 3 and in ways 4 to 7 (1 for the higher pair), and bits 3 to 6 the
way in pairs 0 to 3 (1 for the odd way). The victim walk follows the bits from
bit 0 and takes the other side wherever the side that a bit picks has no way
that is free of entries and lookups. A READ, READ_OWN or UPGRADE snoop that
takes a snoop entry, an accepted castout and a taken L2 castout update the
bits in their cycle 3, turning each bit on the path to their way away from
it. A lookup reads the bits in its cycle 1, so it sees the update of a lookup
3 or more cycles ahead of it. Of two updates 1 or 2 cycles apart, the later
one is written over the earlier, because each starts from the bits that its
lookup read.

A cluster must keep these rules, and the testbench's cluster model keeps
them.

* It starts the ring castout of a line only after l2_k_req_ready has taken
  the castout on the L2 link. A ring castout that overtakes its L2 request is
  answered nack by the home slice and retried.
* It sends no L2 CASTOUT of a line while another requester's snoop of that
  line waits for its combined response, because that response can still
  take the line away. Once l2_k_req_ready has taken the castout, it sends
  the ring castout and its retries without that wait, since it nacks every
  later READ, READ_OWN and UPGRADE of the line from then on.
* It answers nack to READ, READ_OWN and UPGRADE snoops of a line while it has
  a request on that line: from its L2 read until the FILL or MISS arrives,
  from its L2 castout until the castout's combined response, and, for its
  ring request, to the snoops that follow its own snoop in snoop order until
  the data arrives, its UPGRADE gets MEMORY or its combined response is
  RETRY. Without it a line on its way to the cluster, after an L2 hit or a
  ring request, is answered by nobody, and memory supplies a second copy. A
  snoop ahead of its own is not nacked. It never nacks castout or write-back
  snoops.
* It sends a ring READ, READ_OWN or UPGRADE of a line, the first time or after
  RETRY, only when every snoop of that line from another requester that it has
  seen has had its combined response, and so that its snoop reaches the pins
  of every quadrant at least one cycle after those responses. A requester
  whose snoop will get RETRY still nacks the snoops behind it, and so do the
  slices' entries for that snoop, so without this rule requesters of one line
  can keep each other's snoops failing for ever at some retry delays. With
  it, ring requests of one line meet in flight only when each was sent before
  its requester saw the other's snoop, and the first of them in snoop order
  is never nacked by the others. It is then retried only for other work on
  the line (an L2 read, a castout, a write-back or a fill on its way) or for a
  slice's own cause, such as a full tracker or a lookup slot taken by an L2
  request.
* It sends the four CO_DATA beats of a castout to the slice that PLACE
  names, and drops a castout on DROP.
* It issues a WRITEBACK again only after the combined response RETRY of the
  previous one, so one write-back of a line is in flight at a time.
* A line that it reads from memory (MEMORY) is taken as Ss after a READ and
  as E after a READ_OWN.

Every other agent that sends READ, READ_OWN or UPGRADE snoops, a memory
gateway too, keeps the rule for sending them.

The spine's link stage holds up to 4 requests of each link, 3 in its buffer
and 1 in its output register beside the slice, so l2_k_req_ready can stay high
for up to 4 requests while the slice's l2_ready is low. The buffer needs 3
entries to take one request a cycle, because ready leaves through the pin
register and two more requests can arrive after it falls. Toward the slice a
request is a transfer only in a cycle where l2_valid and l2_ready are both
high at the slice pin. The spine's output register beside the slice holds
l2_valid and l2_data until then. l2_ready comes from a flop in the slice, and
the spine uses it without a register of its own, so this one boundary signal
is not registered on the spine side.

Dirty victims
=============

When a kept line displaces a dirty line V (M or O), the dormant entry that the
castout took for V at its lookup becomes V's victim entry. The slice reads V
out and sends one VNOTICE beat and then V's four VDATA beats to its own
cluster. V's beats leave before any beat of the kept line is written
into the way, and the slice takes no CO_DATA beat for that way until V's read
has been issued. The cluster then owns V's data and issues a WRITEBACK snoop
for V. READ, READ_OWN and UPGRADE snoops of V are answered nack while the
victim entry lives. The victim entry guards V's line only and holds no way.
The own WRITEBACK snoop finds the entry and is answered
ack, and WB_DONE frees it. A
clean victim (S, Ss or E) is overwritten without a notice.

Data beats
==========

A beat is 144 bits, with data in [127:0] and a header in [143:128].

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [131:128]
     - destination node
   * - [134:132]
     - kind
   * - [136:135]
     - beat number, 0 to 3 in order, 0 for a one-beat packet
   * - [142:137]
     - transaction tag
   * - [143]
     - even parity over [143:128]

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 26 22 24

   * - Code
     - Kind
     - Beats
     - From and to
     - Tag
     - Data
   * - 0
     - FILL
     - 4
     - slice to the requesting cluster
     - {granted state, request tag}
     - the line
   * - 1
     - MISS
     - 1
     - slice to its own cluster
     - {000, request tag}
     - zero
   * - 2
     - CO_DATA
     - 4
     - cluster to the slice that PLACE names
     - set index
     - the line
   * - 3
     - VNOTICE
     - 1
     - slice to its own cluster
     - set index
     - V's line address in [33:0], V's state in [36:34]
   * - 4
     - VDATA
     - 4
     - slice to its own cluster
     - set index
     - V's line
   * - 5 to 7
     - reserved
     -
     -
     -
     -

The request tag of a FILL is the L2 request's for an L2 hit and snp_src[6:4]
for a snoop supply. A slice holds at most one castout or accept entry per set,
so the set index in a CO_DATA beat identifies its entry. The beats of one
packet are contiguous on every link.

A slice sends its packets on dout in the order in which it decided them. Of
two packets decided in one cycle, the lookup's (the FILL or MISS of an L2
READ) leaves before the combined response's (a supplied line, or a victim's
VNOTICE and VDATA).

The spine sends a ring_rx beat to the slice whose node is the destination. A
beat for another quadrant (destination [3:2] not equal to QUAD_ID) or of a
reserved kind is dropped, its credit is returned and it is counted in
DROPPED_BEATS. Every slice beat goes to ring_tx, and the switch moves to
another slice only at the end of a packet, so a one-beat notice takes one
cycle of the link. A slice discards a din beat that is not CO_DATA, whose
header parity fails, or whose set has no castout or accept entry. It returns
the discarded beat's credit and counts a parity failure in PARITY_ERRORS. A
CO_DATA beat for an entry that is not yet placed, or whose victim has not yet
been read out, waits at the head of the din buffer.

Credits
-------

A sender holds as many credits as the receiver has buffer entries and uses
one for each beat. It starts a packet only when its credits cover all the
beats of the packet, and then sends them in consecutive cycles. It gets a
credit back for each one-cycle credit pulse. Both sides restart their counts
with core reset. With credits in hand, one beat a cycle flows on every link.

.. list-table::
   :header-rows: 1

   * - Link
     - Sender
     - Credits after reset
   * - ring_rx
     - ring neighbour
     - 11
   * - ring_tx
     - quadrant
     - 16
   * - din
     - spine
     - 11
   * - dout
     - slice
     - 8

Registers
=========

Registers are 32 bits at byte addresses, and reg_addr[1:0] is ignored.
reg_addr[15:12] selects the spine (0) or slice 0 to 3 (1 to 4). An access to
any other space is acknowledged, reads 0 and writes nothing, and so does an
unmapped offset. Within a slice space the slice gets reg_addr[11:2]. Counters
are 32 bits, wrap, and restart at 0 with core reset, as do all registers. A
counter shows an event one cycle late, because every event is registered
before the counter adds it.
Registers have no read side effect and no write-1-to-clear bit, because an
access cut off by a core reset is performed again. Bits outside the listed
fields read 0, and writes to them are ignored.

.. list-table:: Spine registers
   :header-rows: 1
   :widths: 10 22 10 58

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4C33_5100
   * - 0x004
     - QUAD_ID
     - RW
     - [1:0] quadrant number, reset 0. A write also goes to every slice's
       QUAD register
   * - 0x008
     - RING_TX_BEATS
     - RO
     - data beats (FILL, CO_DATA, VDATA) sent on ring_tx
   * - 0x00C
     - RING_RX_BEATS
     - RO
     - beats received on ring_rx, dropped beats included
   * - 0x010
     - SNOOPS
     - RO
     - snoops received
   * - 0x014
     - DROPPED_BEATS
     - RO
     - ring_rx beats dropped
   * - 0x018
     - SCRATCH
     - RW
     - free for software, reset 0

.. list-table:: Slice registers
   :header-rows: 1
   :widths: 10 22 10 58

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - CTRL
     - RW
     - [0] accept peer castouts (reset 0), [13:8] keep threshold (reset 32)
   * - 0x004
     - QUAD
     - RW
     - [1:0] quadrant number, reset 0
   * - 0x008
     - STATUS
     - RO
     - [0] sweep done, [12:8] tracker entries in use
   * - 0x00C
     - HISTORY
     - RO
     - [6:0] cache-supplied misses among the last 64
   * - 0x010
     - LOOKUPS
     - RO
     - lookup slots used by snoops and L2 requests, every repeated lookup
       of an L2 request counted. Snoops answered without a lookup (rules 1
       to 3 under "Snoops and partial responses") are not counted
   * - 0x014
     - HITS
     - RO
     - lookups that hit without a tracker hit
   * - 0x018
     - NACKS
     - RO
     - partial responses with nack
   * - 0x01C
     - CASTOUTS_KEPT
     - RO
     - castouts and accepted castouts kept
   * - 0x020
     - PARITY_ERRORS
     - RO
     - lookups that read a way with a parity failure or an illegal state,
       and din beats with a header parity failure
   * - 0x024
     - VICTIMS
     - RO
     - dirty victims sent to the cluster
   * - 0x028
     - SCRATCH
     - RW
     - free for software, reset 0

Register port handshake
-----------------------

The register port is a four-phase handshake on cfg_clk. The master raises
reg_req with reg_write, reg_addr and reg_wdata stable, and holds them until
reg_ack rises. The quadrant raises reg_ack, and reg_rdata is valid while
reg_ack is high. The master then drops reg_req, and the quadrant drops reg_ack.
A new access may start once reg_ack is low. The access crosses to clk_core
through two-flop synchronizers each way, so its latency is not fixed.

Resets
======

core_rst_n resets the whole clk_core domain of the chip, so the ring
neighbours, the collection point and the clusters reset with the quadrant.
After core_rst_n rises at the pins, every ring and cluster agent stays quiet
for 16 clk_core cycles. It sends no snoop, combined response, beat, credit or
L2 request in that time, because the agents leave reset on different edges and
a snoop that one of them sent early would be lost and shift every later
combined response. The quadrant is active within that time. Each reset pin
must be held low across at least two rising edges of its running clock,
because its synchronizer samples the pin level and may miss a shorter
pulse.

Edges below are rising clk_core edges. The quadrant's outputs turn quiet at
the third edge counted from the first at which core_rst_n is low, and a
slice's outputs at the second edge at which its rst_n is low. An agent that
samples the outputs at that edge still sees the cycle before the reset. After
a reset of exactly two edges this is the first edge at which core_rst_n is
high, and from the next edge on nothing of the traffic before the reset
appears.

After a core reset each slice writes all 64 tag sets to state I with correct
parity, one set a cycle, and clears its pseudo-LRU state. STATUS[0] rises when
the sweep is done. The table gives the edge at which a snoop is sampled at the
pins, counting the first edge at which the reset pin is sampled high as edge 1.
A snoop before the first one answered nack is lost, which the quiet time rules
out at the top.

.. list-table::
   :header-rows: 1

   * - Pins
     - Answered nack
     - Answered by lookup
   * - top, after core_rst_n
     - edges 4 to 66
     - from edge 67
   * - slice, after rst_n
     - edges 2 to 64
     - from edge 65

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Port
     - clk_core logic in reset
     - 64-cycle sweep
     - cfg_clk logic in reset
   * - ring_snp, ring_cresp
     - ignored
     - every snoop answered nack, combined responses counted
     - as usual
   * - ring_presp
     - nothing sent
     - nack to every snoop
     - as usual
   * - ring_rx
     - beats ignored, no credit
     - beats taken
     - as usual
   * - ring_tx
     - nothing sent, credits ignored
     - as usual
     - as usual
   * - l2_k_req
     - ready low
     - up to 4 requests taken, held until the sweep ends
     - as usual
   * - register port
     - accesses wait without reg_ack
     - accesses completed
     - reg_ack low
   * - slice l2_ready
     - low
     - low
     - as usual

A reset of one domain leaves the other running. The register port's cfg_clk
side holds its request to clk_core until the acknowledge from clk_core has
passed its synchronizer, and only then raises reg_ack. A core reset clears the
clk_core side with that acknowledge, and the clk_core side then performs the
held request again. When core_rst_n falls less than three cfg_clk cycles
before reg_ack rises, the acknowledge may have passed the synchronizer before
the reset cleared it. The access may then have taken effect before the reset
only, so a write is lost and a read returns the value before the reset, and
the master repeats the access. After an earlier reset the access is performed
after the reset, a second time if it was performed before, and a read returns
the value after the reset.

When cfg_rst_n falls during an access, reg_ack stays low, an access already
handed to clk_core completes there and its answer is dropped, and the next
access starts only after clk_core has finished with it.

Latency
=======

These bounds count from the slice pin to the slice pin.

* A slice's partial response comes exactly 4 cycles after its snoop. The
  bound is 6.
* The first FILL beat of an L2 read that hits comes 7 cycles after the
  request, or 8 when the request lost one cycle of arbitration to a snoop.
  The bound is 8. It holds for a request that finds no earlier request of
  its link waiting in the slice, where one in T1 or T2 counts as waiting
  only if its lookup fails, no live tracker entry that holds its line or the
  way in which it hits, an entry free for it within the limit on
  work from the L2 link, no earlier packet of the slice waiting or leaving,
  its bank free, no castout beat for its bank ready to be written when its
  read starts, and dout credits for the whole of its packet. Packets leave
  a slice in order, one line every 4 cycles, so a hit behind another packet
  waits for it. A lookup of the same line in T1 or T2, or a castout lookup
  of the same set that holds its chosen victim way, fails the read's
  lookup, and the read is looked up again. The bound therefore
  does not cover a read with a snoop of its line, or a castout snoop from
  another node to its set while CTRL.accept is set, at the slice pin from 2
  cycles before the request to the cycle of the request.
* With castout beats for its bank ready to be written when its read would
  start, and the other conditions of the bound above, the first FILL beat
  of an L2 read that hits comes at most 12 cycles after the request,
  because such beats hold a line read back for at most 4 cycles.
* An L2 READ of a line that the slice does not hold gets its MISS beat at
  most 18 cycles after the request, whatever snoops of other nodes arrive,
  when CTRL.accept is clear from the request to the MISS beat, the slice
  holds no entry for the line (no castout or write-back of it in flight),
  no MISS beat waits to leave, no castout or WRITEBACK snoop from its own
  cluster arrives meanwhile, and the other conditions of the 8-cycle bound
  hold. The 11 cycles of the clearing bound under "L2 requests" are added
  to the 7 of an undisturbed read. A READ snoop of the line in every cycle
  is such a case. A read that hits has no such bound under snoops, because
  a snoop of its line that is looked up first takes an entry and holds the
  read until that snoop's combined response, and a snoop of another line
  can take the entry that the read needs.

At the top pins the spine adds 2 cycles before the slice pin (pin register
and link-stage register) and 4 after it (station register, switch buffer,
switch output register and pin register). Under the same conditions, with
the link stage empty and ring_tx free with credits for the whole packet,
the first beat of a hit is at the top pins 13 cycles after the request, and
14 after a lost arbitration.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one line, set
or resource. Where it says the order is free, either outcome is correct and
the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two snoops to one line
     - The earlier snoop is answered by the rules above. The later one has a
       tracker hit while the earlier is in T1 or T2, or holds an entry. A
       later READ, READ_OWN or UPGRADE is then answered nack. A later castout
       or WRITEBACK from another node is answered from the tag state and is
       never accepted, and the own castout and own WRITEBACK snoops follow
       rules 4 and 5.
   * - combined response and a later snoop to one line
     - A snoop that reaches the slice pin no later than the combined
       response that frees the line's entry is answered nack. A snoop one
       cycle later sees the state that the response wrote.
   * - last FILL beat and a later snoop to one line
     - A transfer entry or a supplying snoop entry ends with its last FILL
       beat at dout (cycle L at the slice pins). A snoop of the line at the
       slice pin up to cycle L-2 is answered nack, and one from cycle L on
       is answered from the tag state. The answer in cycle L-1 is free.
   * - fourth CO_DATA beat and a later snoop to one line
     - A kept line's entry ends with its fourth CO_DATA beat at din (cycle
       D, for a beat that does not wait at the head of the din buffer). A
       snoop of the line at the slice pin up to cycle D+1 is answered nack,
       and one from cycle D+2 on is answered from the tag state. A fourth
       beat that waits there for a victim read ends the entry later.
   * - sent miss notice and a READ that misses
     - A miss notice counts as sent when it leaves the slice's packet queue
       for the data array's output stages, which is before its MISS beat is
       at dout. A READ that misses while 4 notices wait finds room once the
       oldest one's MISS beat has been at dout before its cycle 3. Before
       that the outcome is free.
   * - snoop and L2 castout to one line
     - Whichever is looked up first wins. A READ, READ_OWN or UPGRADE behind
       the castout is answered nack, and a castout or WRITEBACK from another
       node is answered from the tag state. A castout behind a snoop entry
       waits in the skid buffer until the entry is freed.
   * - snoop and L2 read to one line
     - As for a castout. A READ, READ_OWN or UPGRADE behind the read, in T1,
       T2 or its transfer entry, is answered nack, and a read behind a snoop
       entry waits.
   * - two castouts to one set
     - The later waits in the skid buffer until the earlier's entry is
       freed, because a set holds one castout or accept entry. An accept
       entry blocks an own castout of the set in the same way, but a slice
       takes no accept entry while an own castout waits in its skid buffer,
       so the own castout waits only for accept entries taken before it
       arrived. A castout from another node of the set is then not accepted
       while an own castout entry of the set lives, and not accepted for any
       set while an own castout waits in the skid buffer. It is answered from
       the tag state, ack on a hit and none on a miss.
   * - castout and a snoop to its victim line
     - From the castout's lookup on, the victim line is guarded and its
       READ, READ_OWN and UPGRADE snoops are answered nack. A dirty victim
       keeps that protection in its victim entry until WB_DONE.
   * - dirty victim write-back and a snoop to the victim
     - A READ, READ_OWN or UPGRADE is answered nack until WB_DONE frees the
       victim entry. The own WRITEBACK snoop is answered ack, also when it
       follows the snoop by one or two cycles.
   * - castout of a line and write-back of the same line from two clusters
     - Cluster c casts out its copy of V while V's home slice h holds V as a
       dirty victim that waits for its write-back. Slice c answers cluster
       h's WRITEBACK from its tag state although its castout entry holds V,
       and slice h answers cluster c's castout from its tag state although
       its victim entry holds V, so neither snoop is nacked for the other's
       entry and both complete.
   * - read of a way and a pending write to it
     - A kept line's entry lives until its fourth beat is in the data SRAM,
       so every read of the line waits until then and never sees a partial
       line. A displaced dirty line is read out before any beat of the kept
       line is written into its way. A tag lookup takes a pending tag write
       of its way instead of the SRAM word.
   * - L2 request and snoop for the lookup slot
     - The snoop wins, unless the L2 request lost in the cycle before. Then
       the request wins and the snoop is answered nack without a lookup. A
       request that waits after a failed lookup takes no part until it may
       ask again. A request that failed only on the lookups ahead of it takes
       the slot from a snoop only after losing to a snoop that passes the
       test under "L2 requests". From the cycle after a request has lost 3
       lookups, it clears its way as described there instead, and takes the
       slot in the third cycle in which it asks, unless an own castout or
       WRITEBACK snoop arrives in that cycle.
   * - line read and castout beats in the data banks
     - A line read (fill, supply or victim) is ready to start when its
       packet is first in line and the dout path has room. It starts in a
       cycle in which no castout beat for its bank is ready to be written,
       or once 4 castout beats for its bank have been written while it was
       ready. It then keeps its bank for its four beats, and a castout beat
       for that bank waits. Beats for the other bank are written meanwhile.
       A line read therefore waits for at most 4 castout beats, and a
       castout beat for at most the 4 beats of one line read. A beat that
       waits for its victim's read is not ready.
   * - two slices' beats for ring_tx
     - Round robin by packet. The order between slices is free, and the
       beats of one packet stay together.
   * - register access and core reset
     - The access is performed after the reset, a second time if it was
       performed before, and a read answers with the value after the reset.
       When reg_ack rises within the window that "Resets" gives, the access
       may have taken effect before the reset only, and the master repeats
       it.
   * - register access and cfg_clk reset
     - The access is completed in clk_core and its answer is dropped.
       Whether a write cut off this way took effect is free.
   * - snoop within 16 cycles after core reset
     - Not allowed. The outside agents are quiet for 16 cycles.
