==================================
Ersekujvar-L3 quadrant integration
==================================

The quadrant is one of the four L3 quadrants on the snoop ring of a 32-core
server processor. It is a hard block of 343.764 x 463.320 um in ASAP7 that
runs at 1.0 GHz on clk_core, with a 200 MHz cfg_clk for its register port.
Four copies of the hardened slice l3_slice (143.856 x 216.000 um, 12 SRAMs
each) stand in two columns either side of a 56 um spine, above a 20 um I/O
channel that holds every port register of the top. The top routes signals on
M1 to M7 and carries its supply mesh on M8 and M9. The design is specified in
"Ersekujvar-L3 quadrant", and its ports and protocol in "Ersekujvar-L3
quadrant interface".

The figures below come from closing_8: ``make signoff`` from a clean
checkout with an empty build folder and the locked limits beside it, which
built both levels from synthesis to GDS and their views and ran the whole
sign-off of the slice and of the top as its flow builds it. Both gave
SIGNOFF PASS in the func and shift modes, and the project's own checks passed
on them. ECO 1, which brings every slice copy's outside delays within the
port budgets, has no clean route on this top (see "ECO 1 on the top"), so the
top as built is what is handed off, and 13 of its 224 port budget figures lie
beyond their budgets. The quadrant is therefore not signed off.
The top's flow repeats: a second build of one commit on the same machine gave
the same database, DEF and netlist at every stage of the top through ECO 1's
final database (runs/repeat_1.rst), so a released database can be rebuilt
from its commit.
The run records are in runs/, and open items are listed at the end. Every
figure that depends on the SRAM views is an estimate, because the kit's SRAM
views are abstracts with a typical corner only.

Hand-off views
==============

``make handoff`` copies the views of both levels into
``build/handoff/l3_quadrant`` and ``build/handoff/l3_slice``. The netlists
and SPEFs are those that the whole sign-off runs wrote and judged. In
closing_8 the top's views come from the top's own build folder and from the
whole run of ``signoff/l3_quadrant.toml``, by ``make handoff
ECO1_BUILD=build/l3_quadrant FLAT_QUADRANT_OUT=build/signoff/l3_quadrant``
with the table of the top as built, since ECO 1 has no clean route. With a
clean ECO 1 the views come from its build folder and whole run.

.. list-table::
   :header-rows: 1

   * - View
     - l3_quadrant
     - l3_slice
   * - layout
     - l3_quadrant.gds
     - l3_slice.gds
   * - abstract
     - l3_quadrant.lef
     - l3_slice.lef
   * - timing model, SS, TT and FF
     - l3_quadrant_SS.lib, l3_quadrant_TT.lib, l3_quadrant_FF.lib
     - l3_slice_SS.lib, l3_slice_TT.lib, l3_slice_FF.lib, with the port
       register latency in l3_slice_SS.latency and the others
   * - netlist
     - l3_quadrant.v
     - l3_slice.v
   * - parasitics, SS, TT and FF
     - l3_quadrant_SS.spef and the others
     - l3_slice_SS.spef and the others
   * - constraints, functional and shift mode
     - l3_quadrant.func.sdc, l3_quadrant.shift.sdc
     - l3_slice.func.sdc, l3_slice.shift.sdc, with port_budgets.tcl, which
       both source
   * - port budgets
     -
     - l3_slice_port_budgets.rst (see "Slice port budgets")

The timing models of both levels are written from the routed database with
extracted parasitics, one corner to a session, because with several corners
loaded the fast model takes the slow corner's clock-to-output. They are
written from the functional constraints without the inputs' driving cell,
because a model that counts the driver reads hold about 23 ps better than flat
timing. The quadrant's abstract is only taken once every signal pin in it is
found on the south edge.

Both SDCs source the sign-off command's ``/opt/signoff/sdc.tcl``, whose
``at_mean_arrival`` counts every port budget from the mean clock arrival at
the block's registers. A user of the SDCs needs that file or an equivalent.

Pins
====

Every signal pin of the quadrant is on the south edge, 0.4 um long, on M5 and
M7 in turn, west to east in the order of the table. A bus runs from bit 0 in
the west. clk_core sits on the spine's centre line at x = 171.856 um, and the
pins on either side of it are spread evenly over their half of the edge. The x
range is that of closing_7's abstract at the pins' centres. The pin
placement is scripted from the fixed outline, and the positions have not
changed since the first routed top.

.. list-table::
   :header-rows: 1

   * - Order
     - Interface
     - Ports
     - Pins
     - Layer
     - x (um)
   * - 1
     - ring snoop in
     - ring_snp_valid, ring_snp_addr[39:6], ring_snp_kind[2:0],
       ring_snp_src[7:0]
     - 46
     - M5, M7
     - 1.164 to 16.784
   * - 2
     - ring combined response in
     - ring_cresp_valid, ring_cresp_class[2:0], ring_cresp_slice[3:0]
     - 8
     - M5, M7
     - 17.100 to 19.536
   * - 3
     - ring data in
     - ring_rx_valid, ring_rx_data[143:0], ring_rx_credit (out)
     - 146
     - M5, M7
     - 19.884 to 70.160
   * - 4
     - L2 link 0
     - l2_0_req_valid, l2_0_req_ready (out), l2_0_req_data[63:0]
     - 66
     - M5, M7
     - 70.524 to 93.008
   * - 5
     - L2 link 1
     - l2_1_req_valid, l2_1_req_ready (out), l2_1_req_data[63:0]
     - 66
     - M5, M7
     - 93.372 to 115.920
   * - 6
     - scan
     - scan_en, scan_in[35:0], scan_out[35:0]
     - 73
     - M5, M7
     - 116.268 to 141.228
   * - 7
     - register port
     - reg_req, reg_write, reg_addr[15:0], reg_wdata[31:0], reg_ack,
       reg_rdata[31:0]
     - 83
     - M5, M7
     - 141.584 to 170.000
   * - 8
     - resets and clocks
     - cfg_rst_n, cfg_clk, clk_core, core_rst_n
     - 4
     - M5, then M7
     - 170.316 to 173.136
   * - 9
     - L2 link 2
     - l2_2_req_valid, l2_2_req_ready (out), l2_2_req_data[63:0]
     - 66
     - M5, M7
     - 173.772 to 212.496
   * - 10
     - L2 link 3
     - l2_3_req_valid, l2_3_req_ready (out), l2_3_req_data[63:0]
     - 66
     - M5, M7
     - 213.084 to 251.856
   * - 11
     - ring partial response out
     - ring_presp_valid, ring_presp_ack, ring_presp_nack,
       ring_presp_supplier, ring_presp_slice[1:0]
     - 6
     - M5, M7
     - 252.444 to 255.440
   * - 12
     - ring data out
     - ring_tx_valid, ring_tx_data[143:0], ring_tx_credit (in)
     - 146
     - M5, M7
     - 256.044 to 342.480

The ring data links run on credits. The ring neighbour holds 11 ring_rx
credits after core reset and the quadrant 16 ring_tx credits, and each side
starts a packet only when its credits cover all its beats, then sends them in
consecutive cycles. A neighbour that holds fewer ring_rx credits is safe but
cannot keep one line every 4 cycles flowing.

The ring's neighbours and the clusters sit to the south, so the ring enters at
the west end and leaves at the east end. L2 links 0 and 1 serve the west
slices (u_slice0 and u_slice1), and links 2 and 3 the east ones. The
scan_in and scan_out bits 8k to 8k+7 belong to slice k, and bits 32 to 35 to
the spine, with chain 35 on cfg_clk.

Each slice has its 514 signal pins on its spine edge, 0.288 um long, south to
north in the order below. They alternate between M4 and M6, except that a pin
on the track of an M6 supply strap goes on M4. In the slice's own frame the
pin edge is the west one. The west slices are mirrored (MY), so their pin edge
faces east with the same south to north order. The y range is that of
closing_7's slice LEF in the slice's own frame.

.. list-table::
   :header-rows: 1

   * - Order
     - Group
     - Pins
     - y (um)
   * - 1
     - snp
     - 46
     - 2.076 to 19.984
   * - 2
     - cresp
     - 8
     - 20.364 to 23.148
   * - 3
     - din
     - 146
     - 23.580 to 81.296
   * - 4
     - l2
     - 66
     - 81.708 to 107.600
   * - 5
     - clk_core (M6)
     - 1
     - 107.984
   * - 6
     - rst_n, slice_index
     - 3
     - 108.368 to 109.264
   * - 7
     - reg
     - 77
     - 109.692 to 142.284
   * - 8
     - scan_en, scan_in, scan_out
     - 17
     - 142.716 to 149.584
   * - 9
     - presp
     - 4
     - 150.012 to 151.248
   * - 10
     - dout
     - 146
     - 151.740 to 213.904

Supply
======

The supply enters from bumps over the whole die onto the top's M9 straps. Each
rail has its own array on a 50 um square pitch, and the VSS array stands half
a pitch east and north of the VDD array. A bump's pad is 16 um wide, and
sign-off feeds every M9 strap of the pad's rail under the pad every 2 um. The
feed points are listed in ``signoff/l3_quadrant.bumps.toml``, which
``scripts/bump_sources.tcl`` generates from the top's grid, and the own check
``check-bumps`` confirms that each point lies on a strap of its own rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - First bump centre (um)
     - Feed points
   * - VDD
     - 63 (7 columns, 9 rows)
     - (9.382, 19.160)
     - 1,539
   * - VSS
     - 63 (7 columns, 9 rows)
     - (34.382, 44.160)
     - 1,458

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M9, M8
     - 1.8 um with 1.2 um between, a VDD and a VSS strap every 6 um each way
   * - M7
     - 0.544 um, a VSS and a VDD strap side by side every 5.4 um, with one
       pair on each slice column's centre line
   * - M6, M5 (slice and spine)
     - the slices' M6 pin straps, 0.288 um every 5.4 um for each rail, which
       M7 crosses

The current of each rail is the power on sign-off's workload (see "Power")
over the 0.7 V typical supply at which the drop is judged: 421 mA on VDD and
the same on VSS for 294.5 mW, or 6.7 mA a bump.

Because the drops of the two levels add, the 2% static drop allowed on each
rail is shared between them. A slice may drop 0.5% and the top 1.5%, which at
0.7 V is 3.5 mV and 10.5 mV. The chip's own grid and package add to these
figures and are outside them. The drops below are sign-off's static analysis
in closing_8, with the top fed from its bumps.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - slice
     - 0.5% (3.5 mV)
     - 0.44% (3.08 mV)
     - 0.47% (3.29 mV)
   * - top
     - 1.5% (10.5 mV)
     - 0.86% (6.01 mV)
     - 0.92% (6.45 mV)
   * - both, added
     - 2% (14 mV)
     - 1.30% (9.09 mV)
     - 1.39% (9.74 mV)

Clocks
======

clk_core (1.0 GHz, 10 ns in shift mode) enters on M7 at the south end of the
spine, at x = 171.856 um. A trunk on M7 with a wide, double-spacing rule runs
up the spine to four slice taps halfway between the south and north slice
clock pins, and each tap drives a wire of the same length to its slice. The
spine's own sinks are balanced to the slice pin arrival plus the slice's
latency for the port group that they face, which the slice views' latency
files give. cfg_clk (200 MHz, asynchronous to clk_core) enters beside it and
clocks only the register port's front end. The first two rows time the tree
flat over both levels, without derates, over every clk_core flop and SRAM
clock pin of the spine and the slices. The last row is the top flow's own
figure after routing, with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - insertion from the clk_core pin
     - 595 ps
     - 446.7 ps
     - 340.3 ps
   * - skew over every clk_core sink
     - 100 ps
     - 58.9 ps
     - 61.6 ps
   * - clock at the slice pins, u_slice0 to u_slice3
     -
     - 211.4 to 217.3 ps
     - 156.7 to 161.7 ps

The first two rows come from ``make check-clock-skew`` on closing_8's
whole-run netlists and extractions of the top as built, one session a corner.
By instance the sinks came as follows:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Latency at SS
     - Latency at FF
   * - spine
     - 10,140
     - 399.8 to 446.7 ps
     - 278.7 to 317.9 ps
   * - u_slice0
     - 5,702
     - 394.5 to 443.7 ps
     - 287.2 to 340.3 ps
   * - u_slice1
     - 5,702
     - 391.8 to 441.0 ps
     - 284.7 to 337.8 ps
   * - u_slice2
     - 5,702
     - 392.6 to 441.9 ps
     - 285.7 to 338.8 ps
   * - u_slice3
     - 5,702
     - 387.9 to 437.1 ps
     - 281.9 to 335.0 ps

At SS the earliest sink is a snoop register of u_slice3 and the latest a dout
register of ring station 0. At FF a dout buffer register of the switch comes
first and an SRAM clock pin of u_slice0 last, since a slice's tree loses a
smaller share of its delay from SS to FF than the spine's tree. The spine's
sinks spread over 46.9 ps at SS, beyond the plan's 40 ps window (29.3 ps in
closing_7), and over 39.2 ps at FF.

Every port budget of the quadrant counts from the mean arrival at its
registers, so an outside register clocked in step with them sees the budgets
as written.

Resets
======

Each clock domain has its own reset pin. Both are active low and asynchronous
at the pin, and each meets a two-flop synchronizer in the I/O channel. The
synchronizers sample the pin level, so a reset is seen only while its clock
runs. The SDC bounds the wire from each pin to its synchronizer by 1 ns and
checks no hold on it.

.. list-table::
   :header-rows: 1

   * - Pin
     - Resets
     - Pulse
     - After release
   * - core_rst_n
     - the clk_core domain of the whole chip, so the ring neighbours, the
       combined-response collection point and the clusters reset with the
       quadrant
     - low across at least two rising edges of clk_core
     - every ring and cluster agent stays quiet for 16 clk_core cycles, and
       each slice sweeps its 64 tag sets, so the quadrant answers snoops
       nack up to the 66th rising edge counted from the first with
       core_rst_n high
   * - cfg_rst_n
     - the register port's front end on cfg_clk
     - low across at least two rising edges of cfg_clk
     - the next access starts once clk_core has finished any access that
       the reset cut off

In the 16 quiet cycles after core_rst_n rises an agent sends no snoop,
combined response, beat, credit or L2 request. The agents leave reset on
different edges, and a snoop sent early would be lost and would shift every
later combined response. The quadrant itself is active in that time. During
the sweep every snoop is answered nack, up to 4 L2 requests a link are taken
and held until it ends, and STATUS[0] rises when it is done. While cfg_rst_n
is low reg_ack stays low, and an access already handed to clk_core completes
there with its answer dropped. A reset of one domain leaves the other running.
The behaviour of every port in reset is in "Ersekujvar-L3 quadrant interface",
section "Resets".

Ring agents
===========

The quadrant relies on every agent of the ring to keep the cluster rules of
"Ersekujvar-L3 quadrant interface", section "L2 requests". Two of them reach
beyond the clusters. Every agent that sends READ, READ_OWN or UPGRADE snoops,
a memory gateway too, sends one, the first time or after RETRY, only when
every other requester's snoop of that line that it has seen has had its
combined response. Its snoop must reach the pins of every quadrant at least
one cycle after those combined responses, so the ring has to bound the
difference between the cycles in which its agents see one combined response.
Without these rules requesters of one line can keep each other's snoops
failing for ever (rows R44, R45 and R47 of "Design review").

Interface timing
================

Every top input and output is registered within 20 um of its pin. The budgets
below are the delay outside the quadrant, counted from the mean clock arrival
at the port registers, with a minimum of 0. The SDCs assume a
BUFx4_ASAP7_75t_R driving every input and a load of 5 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ring
     - clk_core
     - 400 ps
     - 400 ps
   * - L2 links
     - clk_core
     - 500 ps
     - 500 ps
   * - register port
     - cfg_clk
     - 2.25 ns
     - 2.25 ns
   * - scan_in, scan_out
     - clk_core, bit 35 on cfg_clk
     - 200 ps
     - 2.5 ns
   * - scan_en
     - clk_core
     - 0 ps
     - 2.5 ns
   * - core_rst_n, cfg_rst_n
     - none
     - 1 ns to the synchronizer
     - 1 ns to the synchronizer

The scan budgets in the functional mode only keep the test pins constrained,
since shifting runs at 100 MHz. scan_en has no register in the quadrant. It
fans out to every scan flop of the spine and the slices, and every sign-off
mode holds it constant. closing_8's whole sign-off of the top held these
budgets in both modes at SS, TT and FF.

Slice port budgets
==================

Each slice port group has its own outside budget, which the slice's SDCs
read from ``flow/l3_slice/port_budgets.tcl``. The budgets were derived by
``make port-budgets`` from quadrant_route_4 timed flat with slice_route_4,
both with extracted parasitics. A pin's outside delay is the input or output
delay at which the slice, timed alone with its own SDC, shows the same slack
on that pin as the flat run. It therefore counts the spine's register, wires
and buffers, the real drive and load at the pin, and the derate on the clock
branches that the slice alone never sees. For example, snp_addr[26] had
299.7 ps of setup slack at SS in slice_route_4 alone at a 450 ps budget and
351.1 ps flat in u_slice0 of quadrant_route_4, so its outside delay was
299.7 + 450 - 351.1 = 398.6 ps.

The outside budget (-max) is the worst outside delay at SS rounded up to
5 ps, plus 50 ps for the next build of the top's tree. The least outside delay
(-min) is the smallest at FF rounded down to 5 ps, less the 20 ps kept for
boundary hold. The slice keeps the rest of the 1,000 ps period after the 30 ps
setup uncertainty. The budgets of the functional mode are:

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - Outside -max (ps)
     - Outside -min (ps)
     - Inside (ps)
   * - snp
     - input
     - 450
     - 0
     - 520
   * - cresp
     - input
     - 480
     - 10
     - 490
   * - din
     - input
     - 350
     - 0
     - 620
   * - din
     - output
     - 355
     - -35
     - 615
   * - l2
     - input
     - 665
     - 10
     - 305
   * - l2
     - output
     - 485
     - -10
     - 485
   * - rst_n
     - input
     - 380
     - 40
     - 590
   * - slice_index
     - input
     - 485
     - 0
     - 485
   * - reg
     - input
     - 480
     - 5
     - 490
   * - reg
     - output
     - 375
     - -38
     - 595
   * - scan_en
     - input
     - 300
     - 175
     - 670
   * - scan
     - input
     - 721
     - 50
     - 249
   * - scan
     - output
     - 695
     - 65
     - 275
   * - presp
     - output
     - 385
     - -45
     - 585
   * - dout
     - input
     - 280
     - 20
     - 690
   * - dout
     - output
     - 320
     - -32
     - 650

A few budgets depart from the rule. l2_ready keeps 485 ps, because its flat
setup in quadrant_route_4 missed by 92.2 ps. scan_en keeps 300 ps although it
measured 552.3 ps, since every mode holds it constant. The functional scan
inputs had only 0.9 ps of room between slice and top, which is split.
slice_index is tied off in the quadrant, so no path reaches it and it keeps
its budget. The outputs' -min is negative, so a slice output must stay stable
up to 45 ps after the mean clock. The shift mode's budgets stand beside these
in the same file.

``make port-budget-table`` measures a build under these budgets, on both
whole runs' netlists and extractions, and writes ``l3_slice_port_budgets.rst``,
which the hand-off carries beside the slice views. For every group it gives
the port register latency inside the slice at SS and FF (least, mean and
most, from the slice views' latency files), the outside and inside budgets,
and for each of u_slice0 to u_slice3 the measured outside delay and the flat
slack at setup (SS) and hold (FF). In closing_8 the table was made for the
top as built. The least flat slack of each copy's boundary paths, from the
flat timing of the same runs in the functional mode, is:

.. list-table::
   :header-rows: 1

   * - Instance
     - Least setup slack at SS
     - Least hold slack at FF
   * - u_slice0
     - 350.5 ps, snp input
     - 8.5 ps, dout output
   * - u_slice1
     - 147.7 ps, scan input
     - 25.5 ps, reg output
   * - u_slice2
     - 60.0 ps, scan input
     - 27.9 ps, dout output
   * - u_slice3
     - 259.4 ps, scan input
     - 7.9 ps, reg output

Every boundary path has positive flat slack, but 13 of the 224 judged figures
lie beyond their group's budget, eight in the functional mode and five in
shift. Nine are hold on the dout and reg outputs of u_slice0, u_slice1 and
u_slice3, the worst u_slice0's dout outputs at FF (-61.4 ps against -32 ps)
and reg outputs (-59.5 ps against -38 ps). The others are u_slice1's
din_credit output at SS (358.0 ps against 355 ps), u_slice2's functional
scan inputs (722.2 ps against 721 ps), its shift dout_valid output (266.7 ps
against 255 ps) and u_slice3's shift presp_nack hold (-45.3 ps against
-45 ps). A copy with a row beyond its budget meets timing flat in this
quadrant, but integration can't plan that copy's ports with the budgets of
``port_budgets.tcl`` until ECO 1 brings them within, as it did in closing_7,
where all 224 figures were within and the least room was 1.8 ps.

The table is also a check. It measures both modes, marks every delay beyond
its budget in its cell, and fails when any copy's delay lies beyond its
group's budget. The top as its own flow builds it fails the check (11 rows
beyond in closing_7 and 13 in closing_8), and ECO 1 (see "ECO 1 on the top") is
what brings each copy within its budgets. Which rows miss before the ECO,
and by how much, depends on the build of the top, whose placement and repair
differ from build to build. scan_en stays in the table with its figures,
measured with its case analysis lifted. In the functional mode its outside
delay at SS lies 28 to 248 ps beyond its 300 ps budget, and its least delay
at FF 23 ps below its 175 ps budget (u_slice0), but no path through scan_en
is timed in either mode, because the functional mode holds it at 0 and the
shift mode at 1, so its rows are shown and not judged.

ECO 1 on the top
================

ECO 1 (``make quadrant-eco1``, ``eco/boundary_timing.tcl``) starts from the
top's final database as its flow builds it and leaves the slice, the RTL,
the constraints and the top's own flow as they are. Its build folder is
``build/l3_quadrant_eco1``, with its own final database, GDS, picture and
views, and ``signoff/l3_quadrant_eco1.toml`` signs it off with the top's
limits and a frozen check against the released database.

The ECO reads each slice pin's outside delay from the port budget
measurement of the top as built, timed flat in both modes, and takes every
pin that lies beyond its budget or within 3 ps of it. It finds them by
query, so it serves any build of the top. For each such pin it sets a path
exception that exists in its own session only, whose slack asks the path
for the flat run's lack and no more. The resizer then repairs setup with the
registers held at their size, so that no clock net changes, and adds hold
buffers ahead of the capture registers. Only the changed nets are routed
again, after an incremental global route.

The causes differ by row and by build. In release 1.2's top (closing_4) the l2
inputs of u_slice1, and in shift its presp_nack output, lose their time in
the top's data path, in drive and in long wires between repeaters (541.3 ps
of the l2_valid path at SS is the top's, 139.8 ps of it wire), while the
launching register's clock lies within 1.1 ps of its aim, or early. The
-min rows are short paths. u_slice0's reg outputs reach a ring station
register through no cell, and its rst_n and dout_credit inputs come through
one inverter (13.5 and 10.0 ps) from spine registers clocked 12.1 and
26.0 ps early at FF against their aim. In closing_2's top the hold rows were
output paths with no cell, whose capture clocks landed 1.7 to 7.7 ps late.
In every case the fix is delay or drive on the data path, and the clock tree
stays as built.

Its first run, quadrant_eco1_1, took a top built from the same scripts as
closing_2's and equal to it, with nine rows beyond their budgets (six in the
functional mode and three in shift). One round set 187 exceptions, swapped
four cells to a faster threshold voltage for setup, added 187 hold buffers,
and routed 378 nets again with no violation. Its second run,
quadrant_eco1_2, ran the ECO's stages as make gives them on the same build,
gave the same database byte for byte, and its configuration's whole
sign-off passed.

In closing_7 the ECO took the top of the repaired RTL as its flow built it.
Its measurement on the flow's extraction found 11 rows beyond their budgets
(five in the functional mode, six in shift), the worst u_slice0's reg and
dout outputs at FF (-52.6 and -49.5 ps against -38 and -32 ps) and
u_slice2's functional scan inputs at SS (736.4 ps against 721 ps). One round
set exceptions on 194 pins, swapped nine cells to a faster threshold
voltage, added 245 hold buffers and routed 450 nets again, with no
violation. The whole sign-off of ``signoff/l3_quadrant_eco1.toml`` gave
SIGNOFF PASS in the func and shift modes at SS, TT and FF, with the frozen
check against the top's database as its flow built it: ports, pins, their
order, the outline, the logic and the clock tree unchanged. Setup is +6.9 ps
at SS and hold +4.1 ps at FF, the static drop 0.86% on VDD and 0.92% on VSS,
and the hold buffers take 4.92% of cell area. Every copy's
outside delay then lies within its group's budget, as "Slice port budgets"
gave for that build.

In closing_8 the ECO measured 13 rows beyond their budgets on the top as
built and set exceptions on 310 pins. The resizer could not build one
station's reset net from its global route (RSZ-0074), so that net is kept as
it is and the repair runs again. The repair added 432 hold buffers, all in
the spine and most of them beside the ring stations between 160 and 360 um
up, where the spine's vertical buses run. The router then found no access
point for a switch register's D pin beside one of them, and two whole
reroutes, one on the kept guides and one on new global routes, each left
about 3,770 violations, nearly all in the spine's column. ECO 1 therefore
has no clean database on this top, the stage fails on a route with
violations, and the ECO'd top was not signed off. The records are in
runs/closing_8.rst.

Flat timing
===========

``make check-flat-timing`` times every path of both levels flat, with the
slice's netlist and extraction read into each of the four instances of the
top's (``scripts/flat_timing.tcl``, one session a mode and corner). On
closing_8's top as built it gave:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
     - Failing endpoints
   * - func, SS
     - +1.9 ps
     - +16.2 ps
     - 0
   * - func, FF
     - +315.2 ps
     - +4.9 ps
     - 0
   * - shift, SS
     - +687.4 ps
     - +16.2 ps
     - 0
   * - shift, FF
     - +834.6 ps
     - +5.6 ps
     - 0

The worst boundary path of each slice instance, into or out of any of its
pins, in the functional mode:

.. list-table::
   :header-rows: 1

   * - Instance
     - Setup at SS
     - Hold at FF
   * - u_slice0
     - +350.5 ps, g_station[0] snp_addr[20] to snp_line_q[14]
     - +8.5 ps, u_link.dout_data[40] to g_station[0] dout_data[40]
   * - u_slice1
     - +147.7 ps, scan_in[8] to snp_line_q[1] (scan input)
     - +25.5 ps, u_regs.reg_rdata[29] to g_station[1] bus_rdata[29]
   * - u_slice2
     - +60.0 ps, scan_in[21] to reset_n (scan input)
     - +27.9 ps, u_link.dout_data[21] to g_station[2] dout_data[21]
   * - u_slice3
     - +259.4 ps, scan_in[29] to reset_n (scan input)
     - +7.9 ps, u_regs.reg_rdata[5] to g_station[3] bus_rdata[5]

The setup paths are mostly the scan chains' starts at the top's pins, which
cross the most wire. The hold paths at FF are the slices' dout and register
read data outputs into the ring stations, whose registers are aimed early at
the outputs' latency. The worst setup of the flat timing, +1.9 ps at SS, lies
inside the slices (the data array's write queue), and the worst hold, +4.9 ps
at FF, inside them too.

To reproduce it on a build, run ``make check-flat-timing`` after both
whole sign-off runs. It reads their netlists and SPEFs from
``build/signoff/``, and writes the worst paths of each mode and corner to
``build/checks/flat/``.

Power
=====

Sign-off measures power on the final netlist with extracted parasitics at the
typical corner. Its workload is the bench's sustained run, with 16 GB/s each
way on the ring data links and one lookup a cycle in every slice. Sign-off
adds the specification's 1.5 mW for each fakeram_256x128 and 0.4 mW for each
fakeregfile_64x64 to the SRAM views' own figures (``power.macro_mw`` in the
slice's limits).

.. list-table::
   :header-rows: 1

   * - Part
     - Power in closing_8
   * - whole quadrant
     - 294.5 mW
   * - four slices
     - 276.6 mW, each slice at its own run's figure
   * - one slice
     - 69.15 mW on the slice's own workload
   * - spine's own cells
     - 17.9 mW

The kit's SRAMs (fakeram_256x128 and fakeregfile_64x64) are abstracts with no
layout and with a typical view only. Their power is the model's, and both
levels time them at SS and FF from the typical view with the 10% derate that
the SDCs set. The SRAM power, the currents and drops of "Supply", and every
path into or out of an SRAM are therefore estimates. The four slices draw
276.6 of the 294.5 mW, most of it in their SRAMs (58.2 of a slice's 69.2 mW
in closing_7), well above the plan's estimate of about 104 mW for the whole
quadrant, which took the specification's figures alone.

Open items
==========

The slice and the top as built sign off, and the ECO'd top does not, since
ECO 1 has no clean route. ``signoff/pending`` lists ECO 1, the 13 port budget
figures beyond their budgets and three budgets of the plan for the clock
trees that are not limits of the specification, and the design review keeps
R48 and R50 without a fix.

.. list-table::
   :header-rows: 1

   * - Item
     - State in closing_8
   * - ECO 1 on the top
     - 432 hold buffers in the spine beside the ring stations; three ways of
       routing them stop on a pin without an access point or leave about
       3,770 violations
   * - slice port budgets at each copy
     - 13 of 224 figures beyond their budgets on the top as built, each
       with positive flat slack
   * - slice tree, plan's budgets of 40 ps skew and 10 ps from the mean
       latency at the port registers
     - 47.4 ps of skew and -19.9 to +22.4 ps at the port registers, at SS.
       The insertion (253.2 ps against 260) meets its budget. The flat
       skew over both levels, which is the specification's limit, is
       58.9 ps against 100 ps.
   * - spine's clock window, plan's budget of 40 ps
     - 46.9 ps at SS, 39.2 ps at FF
   * - requesters of one line (R48, R50)
     - With the send rule some request of a line completes, but one
       requester can lose to another again and again, and a lone requester
       whose retries keep meeting a slice's lost-once wins at one phase is
       nacked each time. Requesters that vary their retry delays leave
       both patterns.
   * - SRAM views
     - typical corner only and no layout, so power, drop and SRAM timing
       are estimates
