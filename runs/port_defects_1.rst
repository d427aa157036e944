Port defects of release 1.2
===========================

Cases run at the top and slice pins of release 1.2 (commit 0446ec3) broke
four rules of "Ersekujvar-L3 quadrant interface": castouts to one set from
every cluster livelocked (R36), a slice that had only acked a READ supplied
it beside its cluster (R37), packets left dout and ring_tx with gaps (R38),
and a core reset of exactly two edges let partial responses of the traffic
before it out afterwards (R39). The review of the R36 fix found R40 to R42.
Each row in "Design review" gives the failing case and the fix. This record
gives the bench runs before and after, and what stays uncovered.

Bench runs
----------

Each new check was run with ``make sim-<run>`` on the RTL of 0446ec3, with
the bench of the commit that added it (7bcd2f7, 49bbf23 and c7be30a, and for
the storm afe0607 with its ring_rx neighbour set back to the 8 credits of
that RTL), and on the repaired RTL with the bench of commit 34f0d6e.

.. list-table::
   :header-rows: 1
   :widths: 10 14 44 32

   * - Row
     - Run
     - 0446ec3
     - 34f0d6e
   * - R36
     - castout_set (storm at the end)
     - passes: every storm drains, in 67, 33 and 35 cycles
     - passes, in 46, 64 and 57 cycles
   * - R37
     - model_cases
     - ERROR t=22145: FILL of line 000039da7 to node 8 tag 0b from slice 2,
       whose READ CACHE named node 2 as supplier while slice 2 answered
       without supplier, so the requester gets a second FILL
     - passes
   * - R38
     - credits, and the ring_tx packet monitor of every run
     - ERROR t=9793: ring_tx packet broken off: no beat at t=9793 after beat
       1 of 4 of kind 0 to node 1, quadrant holding 0 ring_tx credits
       (random1 fails the same way at t=1920)
     - passes
   * - R39
     - core_reset
     - ERROR t=5857: partial response 5 cycles after core_rst_n rose (2
       edges low), with no snoop sent since
     - passes

All twelve runs pass on 34f0d6e, and the workload gives FIGURE ring_tx_mbps
16000, ring_rx_mbps 16000 and slice_lookups_mps 1000. The hit latency at the
top pins stays 13 to 14 cycles against a bound of 14.

The storm does not reproduce R36. It casts out a pool of 16 lines of one set
from every cluster at QUAD_ID 1, with outside READ, READ_OWN and castout
snoops of those lines, L2 READs of the set behind the castouts, combined
responses 12 cycles after their snoops, and retries until done, once with
CTRL.accept set at thresholds 0 and 63 and once with it clear. On 0446ec3 it
held 0 to 7 cluster castouts, 0 to 6 L2 reads and 4 to 15 outside reads in
flight, against 17, 8 and 39 in the failing case. The bench starts a cluster
request only on a line with nothing else in flight and keeps at most 4 a
cluster, so the storm stays too thin. Fixed retry delays of 1 to 24 cycles,
up to 4 outside READs a line and 12 requests a cluster, tried on a copy of
the bench, also drained within about 600 cycles. The fix for R36 therefore
rests on the tag pipeline model and the review below, and no fault covers it.
One of those variants gave a FILL with granted state O where M was expected
on 0446ec3. That is the symptom of a false error of the reference model,
which commit 7ff09bb mends: a READ's combined response can turn M into O
while an L2 READ of the line waits on its link, and the model expected the
state at the READ's acceptance.

The run castout_livelock (commit cfd2836, ``make sim`` only) reproduces R36.
Every cluster keeps its own queue of castouts of pool lines that it holds,
some followed at once by an L2 READ of the same line, and of reads of lines
that it does not hold. Up to four outside nodes read one line at once with
READ and READ_OWN, outside clusters cast out lines that they hold, and every
requester sends its snoop again 12 cycles after RETRY. New requests stop
after 6,000 cycles, and every storm must drain within 11,000 more. On
0446ec3, with its ring_rx neighbour set to 8 credits, all three storms lock::

    ERROR t=17713: castout_livelock: storm on set 44 with CTRL.accept 1 threshold 0:
    not drained 11000 cycles after new requests stopped, 13 castouts, 41 ring reads
    and 8 L2 reads pending, castout snoops nacked per 1000 cycles: 240 243 239 242 ...

.. list-table::
   :header-rows: 1

   * - CTRL
     - pending on 0446ec3 (castouts, ring reads, L2 reads)
     - period (cycles)
     - castout snoops nacked per 1,000 cycles
     - repaired RTL
   * - accept, threshold 0
     - 13, 41, 8
     - 54
     - 239 to 243
     - drains in 238 cycles
   * - accept, threshold 63
     - 13, 39, 9
     - 52
     - 248 to 253
     - drains in 291 cycles
   * - accept clear
     - 13, 40, 9
     - 53
     - 244 to 247
     - drains in 187 cycles

The nacks come from the clearing of the oldest castout in each slice, woken
by the released snoop entries of outside READs, and from the younger L2 READ
that takes the slot as that castout fails, as in the reported case. Whether
the order locks depends on the generator's seed: 6 of 120 storms over 40
seeds locked on 0446ec3, so each storm starts the generator at a seed that
locked. None of 180 storms locked on the repaired RTL, nor on the repaired
RTL with only the ingress's wake rule and younger-request rule set back, so
the run does not show which change of the slice ends the livelock. It is not
in the sign-off bench, whose list holds its twelve runs. A sweep of the same
generator on the repaired RTL found R43, a retry pattern of READs between two
slices that hold one line, in 1 of 120 storms.

Bringing outside READs into the storm showed two faults of the bench itself,
not of the RTL. The reference model dropped its note that an L2 READ in
flight may still take its line, and expected every L2 READ to be looked up
within 24 cycles. The cluster model nacked every later snoop of a line that
it requested on the ring, so two requesters of one line nacked each other for
ever, which the specification's cluster rule now rules out.

Faults
------

Each fault undoes one fix in a copy of the RTL and must fail its run in the
slice's sign-off. The three new ones were run by hand with ``make sim-<run>``:

::

    r37_cache_supplied_without_supplier  FAIL model_cases: ERROR t=21900: FILL of line 000039da7 to node 9 tag 0e from slice 2, whose READ CACHE named node 2 as supplier while slice 2 answered without supplier
    r38_ring_tx_line_on_one_credit       FAIL credits: %Error: l3_data_switch.sv:301: Assertion failed in l3_quadrant_tb.dut.u_switch
    r39_core_reset_not_held              FAIL core_reset: ERROR t=5867: partial response 5 cycles after core_rst_n rose (2 edges low), with no snoop sent since

R38's fault is caught by the switch's own assertion in the same cycle as the
bench's monitor. The slice's dout fix has no fault, because the bench sees
only the top pins and the spine's buffer covers a slice's dout credit loop,
so a broken dout packet leaves ring_tx whole. R36 and R40 have none either.

A later monitor on each slice's dout pins (commit 5714c70) sees the slice's
part of R38. The sign-off bench may not reach inside the design, so
``make sim`` binds it in and sign-off's bench, gatesim, mutants and faults do
not run it. On the RTL of 0446ec3 the credits run fails with::

    ERROR t=10162: dout of slice 1 packet broken off: no beat at t=10162 after
    beat 2 of 4 of kind 0 to node 1, slice holding 0 of 8 dout credits

because the FILL started with 3 of 8 credits. All twelve runs pass on the
repaired RTL. With the slice link's line start set back to one credit on the
repaired RTL, five runs fail on dout while ring_tx stays whole.

Protocol models
---------------

``make model`` on commit 3ce3f2f::

    l3_messages: PASS, 3553267 states, 11424153 rules fired in 165s. (165 s)
    l3_tag_pipe: PASS, 410864 states, 1407025 rules fired in 117s. (117 s)

The tag pipeline model now holds the wake rule and a younger READ behind the
oldest request. With YOUNGER_YIELDS false it fails at 2,570 states with
"snoop answered nack for a discarded lookup". It models one slice, so it
cannot show the livelock between slices, and a variant in which a request
short of room waits for no release explored the same 410,864 states without
error, so it never reaches R40's case. The message model decides supply from
the slice's own answer. A copy with the old rule failed in 1 s with "fill the
cluster does not expect".

Reset and packet figures
------------------------

The reset figures in the interface's "Resets" were measured on Verilator
benches of the repaired RTL. The spine now leaves core reset one cycle after
its synchronizer, so every reset ends one cycle later at both levels. At the
top, snoops at edges 1 to 3 after the release are lost (the quiet time rules
them out), 4 to 66 are answered nack and answers start at edge 67, against 3
to 65 and 66 before. A SCRATCH write cut by a core reset at 200 MHz cfg_clk
was lost when core_rst_n fell 0.25 to 12.25 ns before reg_ack rose, before
and after the change, at one phase of the two clocks.

Starting each line only with credits for its four beats needs three more
entries in each credit loop that must carry one line every 4 cycles. With
the din buffers at 9 entries the workload's ring_rx figure fell to 15,992
MB/s, at 10 to 15,984, and at 11 it is 16,000. The din buffers and the ring
receive buffer therefore hold 11 entries, and the ring neighbour 11 ring_rx
credits. dout keeps 8, which its 5-cycle loop and 3 later beats use up.

Review of the R36 fix
---------------------

A review of the changed "L2 requests" and "Latency" sections, given only the
requirements and those sections, worked the failing case, younger requests
behind older ones, full trackers, full pending writes and notices and own
snoops through the rules. It found R40 (high, a livelock through the wake on
any release when no entry is free, worked by hand), R41 and R42 (text), and
no fault in the other cases. A copy of the bench with the storm spread over
12 to 32 sets drained in every one of 8 settings, and never met a request
short of the L2 link's share, so it did not reach R40 either.

Not run
-------

No model reaches R36 or R40 and no bench run reaches R40, and
castout_livelock reaches R36 on release 1.2 only at the seeds that it names,
so the fix for R40 rests on the review.
The din contiguity is not checked by a monitor (the bench's sender builds
whole packets), and the dout monitor runs only in ``make sim``.
