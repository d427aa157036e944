Top placement with the L2 link stage's own ready copy
=====================================================

The top of commit 276f9e6 was synthesized and placed (``make
quadrant-place`` in a clean clone) against the slice views of closing_5,
whose slice RTL it shares. Its L2 link stage keeps its own copy of the pin's
ready, held inverted, and no longer reads the port register of
l2_k_req_ready.

::

    before mirroring: worst slack 9.8 ps, TNS 0.0 ps (SS, func, placement parasitics, ideal clocks, slice views from build/l3_slice/views)
    spine cells 31568, cell area 6110 um2, 17.7% of the core outside the slices
    port registers 699, the farthest 3.8 um from its pin
    slack    startpoint                                                   endpoint
    9.8      u_pin_tx_credit.q$_SDFF_PN0_/QN                              u_switch.u_ring_tx_gate.u_icg/ENA

.. list-table::
   :header-rows: 1

   * - figure after placement
     - closing_5 (3ce3f2f)
     - quadrant_place_3 (276f9e6)
   * - worst slack, SS, ideal clocks
     - -259.4 ps (l2_1_req_ready)
     - +9.8 ps
   * - failing endpoints
     - 2
     - 0
   * - spine cells placed
     - 31,225
     - 31,568

The synthesis gave 21,431 cells, the four slice instances among them, and
10,226 flops in the spine: 7,118 in the data switch (1,635 in the ring
receive buffer of 11 entries), 1,348 in the L2 link stages and their pin
registers, and 996 in the ring stations. Each stage adds one flop, and the
copy (pin_refused) is a flop of its own in all four, apart from the port register.

Not run: the tree, routing and everything after them on this commit.
