Mutant survivors of the repaired RTL
====================================

Sign-off's mutant check was run on each level at commit f73792f, whose RTL
carries the repairs of R36 to R42, and again with the bench of commit
944221c.

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all 30
     - mutants, 20 in control
     - survivors
   * - l3_slice, f73792f
     - 28
     - 17
     - 10, 20, 90, 96, 100
   * - l3_slice, 944221c
     - 28
     - 17
     - 10, 20, 90, 96, 100
   * - l3_quadrant, f73792f
     - 28
     - 18 (2 others proved equivalent)
     - 6, 18, 96, 109
   * - l3_quadrant, 944221c
     - 28
     - 19 (2 others proved equivalent)
     - 6, 18, 109

Top mutant 96 (``l3_resp.sv:399``, line_busy stuck at 0 in the miss-notice
wait) let an L2 READ ask again when a miss notice left, although a live
entry of its line still failed it. The credits run now has each slice accept
a castout from outside the quadrant with its data held at the ring_rx
sender, while its cluster reads the line behind four miss notices that a
stalled ring_tx holds. LOOKUPS must not move while the notices leave, and
the read must get its FILL once the entry is freed. On a copy of the RTL
with the mutation in every slice, the run fails with::

    ERROR t=9964: credits: slice 0 did 1 lookups after its miss notices left,
    while its READ of line 00003843a waited for the accept entry of the line

The case made the interface's wait rule more exact. The pending-write and
miss-notice waits now name a READ whose line has no live entry, which is
what the RTL does.

The other survivors got no test. For each, the change was traced through
the RTL to the pins, and none was found that the interface lets a legal
stimulus see. This is an argument by reading, not a proof.

* Slice 10 and top 6 invert a clock gate's clock at another gate's pin. The
  registers behind it (tracker payload entry 3, slice 2's din buffer entry
  1) load the same values half a cycle early while their entry is free, and
  every reader of them is gated by the entry's valid bit.
* Slice 20 (``l3_tracker.sv:389``) changes only when a victim entry's packet
  counts as pending at WB_DONE, which matters only if WB_DONE came before the
  victim's VDATA had left dout. A cluster writes back only once it has V's
  data, at least 12 cycles after the snoop.
* Slices 90 and 100 (``l3_alloc.sv:116``) invert the pseudo-LRU root bit of
  the sweep. The bit is read only when a set has no invalid way, and every
  valid way comes from a kept castout or accept, whose lookup rewrote the
  bits in its cycle 3.
* Slice 96 (``l3_slice_link.sv:104``) writes the din buffer's free slot, or
  when the buffer is full its head slot, whose key is held in a register of
  its own and which the next real write replaces before it is read.
* Top 18 (``l3_reg_bridge.sv:37``) starts an access held across a cfg_clk
  reset one cfg_clk cycle sooner, and the register port's latency is free.
* Top 109 (``l3_data_array.sv:326``) matters only with the 16-entry packet
  queue full and its head stuck, which takes 9 READs in flight from one
  cluster. A link has at most 8, one for each request tag, which the
  interface now states. A probe of the bench saw at most 6 queue entries.
