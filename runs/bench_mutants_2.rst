Coverage, mutants and faults after the R24 to R26 fixes
=======================================================

The slice's RTL changed after the freeze (R24 to R26, R28 to R35), so the
mutant draw moved at both levels. Sign-off's coverage and mutant checks were
run on each level at commit b6f0105 with the bench of that commit, and again
with the bench of commit 609e8a8, whose new checks answer the survivors.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all 30
     - mutants, 20 in control
   * - l3_slice, b6f0105
     - 98.9%
     - 98.3%
     - 26
     - 16
   * - l3_slice, 609e8a8
     - 99.1% (1,019 of 1,028)
     - 98.6% (355 of 360)
     - 28 (one replaced as proved equivalent)
     - 17
   * - l3_quadrant, b6f0105
     - 99.0%
     - 98.5%
     - 26
     - 17
   * - l3_quadrant, 609e8a8
     - 99.1% (1,282 of 1,293)
     - 98.7% (462 of 468)
     - 28 (one set aside)
     - 19 (two replaced as proved equivalent)

New checks
----------

- model_cases puts a dirty victim's entry at tracker index 2, and its own
  WRITEBACK must be acked (slice mutant 18). It also checks that a READ after
  the L2 hit of a merged line finds no copy (R22).
- snoop_storm checks in every slice that a request behind snoops of its own
  line sees at most 3 nacks, and behind snoops of other sets exactly one, 4
  cycles after its first slot, with the MISS beat within 17 cycles (slice
  mutants 25 and 94).
- credits repeats the held-way case in 8 rounds with the read's entry higher
  in the tracker each round (top mutant 26), and runs a READ miss that waits
  for a miss notice behind a stalled ring_tx, with castout snoops of its set
  every cycle, allowing at most 4 nacks (top mutants 30, 109 and 110).
- castout_read reads a kept line while its data still waits at ring_rx (R4).

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run can show it
   * - slice 10, top 6
     - one entry's clock gate inverted loads the entry half a cycle early
       with the same values, while the entry is free
   * - slice 20
     - needs WB_DONE before VDATA has left, which the cluster's order rules
       out (the interface specification, "Dirty victims")
   * - slice 90, 100
     - the pseudo-LRU root bit after the sweep is overwritten by the set's
       first update before any read; the prover did not decide it
   * - slice 96
     - the extra write lands on a free entry or on the head entry, whose key
       is held in a separate register
   * - top 18
     - starts an access held across a cfg_clk reset one cycle sooner, and
       register latency is free
   * - top 107
     - needs a full 16-deep packet queue, which takes 9 outstanding reads
       from one cluster against its 8 request tags

Faults
------

signoff/l3_slice.toml holds 19 faults, each a patch in tests/faults/ that
undoes one high-severity fix of the design review in the slice's RTL and
names the bench run that must fail. Each was applied by hand to a copy and
failed the run it names. ``signoff run --only faults`` on the slice passed 19
of 19 in 953 s of check time. R1 and R27 are physical fixes, R7 has no
change in the design, and R8, R20 and R21 share the patch of the finding
with the same fix.

Weaknesses
----------

- castout_read, which the review table names for S2, does not catch the S2
  fault. Other runs do.
- The R16 fault is caught only when the run hangs to its watchdog after the
  first error.
- A WRITEBACK from another node that hits in a slice is never run.
- R29's castout that loses a way, R31's aligned retries and R33 are not run.
