Slice clock gates aimed at the register tree (trial, not adopted)
=================================================================

A fourth attempt at the slice's 40 ps skew budget. It ran the tree stage of
commit 34b8370 (``flow/l3_slice/cts.tcl``) with one block added before the
port register moves, on a copy of slice_route_6's placed database, three
times. Figures are the stage's own, at SS on placement parasitics with the
clock wires at M5's resistance; slice_route_6 read 245.0 ps of insertion and
39.3 ps of skew at the same point, and 42.4 ps on sign-off's extraction.

What the trial measured first
-----------------------------

The tree builder hangs the 31 clock gates on a tree of its own (the
``clk_core`` buffers, whose outputs arrive from 112 to 156 ps), apart from
the register tree of ungated flops (``clk_core_regs``). Every gate was an
ICGx3 in SLVT. The gated trees' mean latency against the mean of all flops
(224.9 ps)::

    tracker payload 0, 2, 4, 7 to 11      -11 to -16 ps
    tag pipeline bypass                   -14 ps
    data array write data 1               -13 ps
    din receive entries 0 to 7            -5 to -8 ps
    dout gate (144 port registers)        -8 ps
    tracker payload 1, 3, 5, 6            +6 ps
    data array output 0, 1, 2             +7 to +11 ps (each tree spread over 13 to 17 ps)
    data array write data 0               +13 ps

The gated flops are 2,760 of the 5,134 (the payload, receive-entry, output,
write-data, bypass and dout trees), so the gated trees as a group lie about
5 ps before the ungated flops (mean 229.5 ps).

Three versions of the block
---------------------------

.. list-table::
   :header-rows: 1

   * - block
     - gates changed
     - insertion / skew (ps)
     - flops' mean (ps)
     - port registers from the mean (ps)
   * - none (slice_route_6)
     - \-
     - 245.0 / 39.3
     - 224.9
     - -9.2 to +13.1
   * - A: a gate more than 6 ps off moves to the gate-tree or register-tree
       buffer within 60 um whose output arrival brings its tree to the mean
     - 17 moves in 3 rounds
     - 250.1 / 41.2
     - 229.3
     - -13.7 to +13.8
   * - B: a gate more than 4 ps off takes the clock gate (ICGx1 to ICGx5, RVT,
       LVT or SLVT) that brings its tree nearest the mean of all flops
     - 31 in 2 rounds
     - 253.7 / 38.0
     - 231.1
     - -15.5 to +5.7
   * - C: as B, aimed at the ungated flops' mean, with the DC drives as well;
       the dout gate kept
     - 24 in 2 rounds
     - 259.5 / 43.8
     - 232.0
     - -16.4 to +4.0

A missed its aim by up to 30 ps, because each move changes the load, and so
the arrival, of both buffers of the gate tree that it leaves and joins (one
payload gate went from -15.4 to +18.7 ps). B and C hit their aims within
about 3 ps per gate, but, with half of the flops behind gates, moving the
gated trees moves the mean with them: the ungated port registers were then up
to 16 ps early against the 10 ps budget. C's ends were the dout port
registers (215.6 ps, the gate that it kept) and the data array's output 1
tree (259.4 ps), whose spread inside one tree no gate choice removes.

None of the three was adopted, and the slice's flow is unchanged. What a fix
would need: both populations aimed at one latency together, the port-bearing
dout gate included, with the top's tree rebuilt to the port groups'
latencies that result, and the output trees' internal spread cut by their
leaf placement. That is a new slice and a new top, which did not fit this
session beside the slew rebuild.
