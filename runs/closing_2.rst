Closing run and release 1.0
===========================

``make signoff`` ran in a fresh clone of commit 23bfbb8 with an empty build
folder, on a machine of 15 cores that was about twice as slow as the one of
closing_1 (the slice's flow took 6,065 s against 2,969 s). It rebuilt both
levels from synthesis to GDS and their views, ran the whole sign-off of each
and the own checks, and wrote the port budget table. Every step passed, and
both whole runs ended in SIGNOFF PASS in their own steps. This is the
closing run of release 1.0.

.. image:: closing_2.png
   :width: 300

::

    signoff: signoff-slice-flow     passed in   6065 s
    signoff: signoff-quadrant-flow  passed in   7619 s
    signoff: signoff-slice-run      passed in   2671 s
    signoff: signoff-quadrant-run   passed in   4392 s
    signoff: check-four-state       passed in      2 s  FOUR-STATE PASS
    signoff: check-scan-shift       passed in    784 s  SCAN SHIFT PASS
    signoff: check-slvt             passed in     25 s  SLVT SHARE PASS
    signoff: check-hold-buffers     passed in     27 s  HOLD BUFFERS PASS
    signoff: check-clock-skew       passed in    214 s  CLOCK SKEW PASS
    signoff: check-flat-timing      passed in    675 s  FLAT TIMING PASS
    signoff: check-bumps            passed in      6 s  BUMP SOURCES PASS
    signoff: port-budget-table      passed in    626 s
    signoff: 20437 s in all, logs in build/signoff/steps
    12 passed, 0 failed

Whole runs and release runs
---------------------------

The whole runs of ``make signoff`` gave::

    SIGNOFF PASS l3_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS l3_quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` then ran on the same databases in the same
checkout, each level with a folder of its own, the slice's beside the top's
flow and the top's beside the top's whole run and the own checks::

    signoff run -j 6 --release --out build/signoff/l3_slice_release signoff/l3_slice.toml
    SIGNOFF PASS l3_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff run -j 6 --release --out build/signoff/l3_quadrant_release -D slice_views=build/l3_slice/views signoff/l3_quadrant.toml
    SIGNOFF PASS l3_quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So release 1.0 is the design at commit 23bfbb8, signed off at both levels in
the func and shift modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - l3_slice
     - l3_quadrant
   * - setup, SS, extracted
     - +15.4 ps
     - +60.0 ps
   * - hold, FF, extracted
     - +4.4 ps
     - +1.4 ps
   * - worst slew, limit 320 ps
     - 307 ps at FF
     - 274 ps at SS
   * - static IR drop, VDD and VSS
     - 0.42% and 0.45% (limit 0.5%)
     - 0.85% and 0.84% (limit 1.5%)
   * - power on the workload, TT
     - 68.56 mW
     - 291.8 mW
   * - cells at synthesis
     - 27,213
     - 20,555
   * - cells placed and routed
     - 29,328
     - 36,326
   * - cell area
     - 4,538.9 um2
     - 6,685.0 um2
   * - wire length
     - 299,008 um
     - 566,515 um
   * - timed endpoints
     - 24,318
     - 42,008
   * - coverage, lines and branches
     - 99.1% and 98.6%
     - 99.1% and 98.7%
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 19 of 20

Top build
---------

The top's flow took 7,619 s: placement 3 minutes, the tree 25, global and
detailed route 86 (detailed route 57 minutes on 8 threads, 26.1 GB at peak),
and ECO, final report, GDS and views 12 together. Detailed routing ended with
no violations and no antenna violations.

The spine flops that face each slice instance lay against their targets, per
port group latency of the slice view, after the tree stage's repair:

.. list-table::
   :header-rows: 1

   * - slice instance
     - spread at SS
     - spread at FF
   * - u_slice0
     - 33.5 ps
     - 25.1 ps
   * - u_slice1
     - 27.4 ps
     - 18.5 ps
   * - u_slice2
     - 30.2 ps
     - 22.2 ps
   * - u_slice3
     - 19.6 ps
     - 18.3 ps

After repair at global route, setup at SS had 42.6 ps and hold at FF 9.0 ps,
with 4,332 hold buffers (4.7% of cell area). On the routed and extracted
database::

    slice clock pins u_slice0 197.9, u_slice1 198.3, u_slice2 195.1, u_slice3 193.0, spread 5.3 ps
    spine flops 9683, 367.5 to 419.6 ps, mean 395.0 ps, window 52.1 ps, target 384.0 ps
    slice clock pins u_slice0 149.6, u_slice1 149.9, u_slice2 146.7, u_slice3 145.0, spread 4.8 ps
    spine flops 9683, 258.1 to 298.3 ps, mean 281.7 ps, window 40.3 ps, target 281.9 ps
    routed (extracted parasitics)
      setup at SS: worst slack 60.0 ps, TNS 0.0 ps, 0 endpoints failing at any corner
      hold at FF: worst slack -3.2 ps, TNS -69.7 ps, 52 endpoints failing at any corner
    routed, before the ECO (extracted parasitics)
      setup at SS: worst slack 60.0 ps, TNS 0.0 ps, 0 endpoints failing at any corner
      hold at FF: worst slack 1.4 ps, TNS 0.0 ps, 0 endpoints failing at any corner

As before, the router's own session reads hold at FF a few ps worse than the
ECO stage's extraction in a session of its own, which sign-off agrees with,
so the ECO passed the routed top on unchanged.

The slice reproduced slice_route_7 and closing_1 exactly. The top did not
reproduce closing_1: its tree stage gave the same spreads within 0.1 ps, but
its repair at global route ended at 42.6 ps of setup and 4,332 hold buffers,
against 45.7 ps and 4,472 in closing_1, and the routed top differs from there
on. It does match quadrant_route_8, built from the same scripts on a machine
of the same kind as this one (4,332 hold buffers, setup +59.8 ps and hold
+1.4 ps at the ECO stage). So the top's repair at global route depends on the
machine, and each of its figures below is this run's own.

Own checks
----------

On both whole runs' netlists and extractions, and both final databases::

    flat_timing: func  SS  setup WNS     15.4 ps  TNS        0.0 ps  hold WNS     28.8 ps  TNS        0.0 ps
    flat_timing: func  FF  setup WNS    324.8 ps  TNS        0.0 ps  hold WNS      1.4 ps  TNS        0.0 ps
    flat_timing: shift SS  setup WNS    693.9 ps  TNS        0.0 ps  hold WNS     31.7 ps  TNS        0.0 ps
    flat_timing: shift FF  setup WNS    839.7 ps  TNS        0.0 ps  hold WNS      7.3 ps  TNS        0.0 ps
    clock_skew: spine      9683 sinks, latency   373.2 to   427.1 ps
    clock_skew: u_slice0   5150 sinks, latency   378.4 to   419.4 ps
    clock_skew: u_slice1   5150 sinks, latency   378.9 to   419.9 ps
    clock_skew: u_slice2   5150 sinks, latency   375.6 to   416.5 ps
    clock_skew: u_slice3   5150 sinks, latency   373.4 to   414.4 ps
    clock_skew: earliest 373.2 ps at g_station[2].u_station.dout_data[13]$_DFF_P_/CLK
    clock_skew: latest 427.1 ps at g_station[1].u_station.cresp_class[1]$_DFF_P_/CLK
    clock_skew: skew 53.9 ps (limit 100), insertion 427.1 ps (limit 595)
    slvt_share: l3_slice (build/l3_slice/6_final.odb): 29328 cells, LVT 8022, RVT 18000, SLVT 3306
    slvt_share: SLVT 11.3% of cells, limit 35%
    slvt_share: l3_quadrant (build/l3_quadrant/6_final.odb): 36324 cells, LVT 16641, RVT 14796, SLVT 4887
    slvt_share: SLVT 13.5% of cells, limit 35%
    hold_buffers: l3_slice (build/l3_slice/6_final.odb): 1261 hold buffers, 128.7 um2 of 4538.9 um2 of standard cells
    hold_buffers: 2.84% of cell area, limit under 10%
    hold_buffers: l3_quadrant (build/l3_quadrant/6_final.odb): 4332 hold buffers, 315.8 um2 of 6684.9 um2 of standard cells
    hold_buffers: 4.72% of cell area, limit under 10%
    scan_shift: l3_slice: every chain shifted in 30 s
    scan_shift: l3_quadrant: CHAIN 35 length 86 PASS: pattern out after exactly 86 shifts, true
    scan_shift: l3_quadrant: every chain shifted in 653 s
    four_state: 12 control outputs checked on 558 clk_core cycles after reset, 0 unknown samples
    bump_sources: 1539 VDD and 1458 VSS points of signoff/l3_quadrant.bumps.toml against build/l3_quadrant/6_final.odb, 0 off their straps

The slice tree's own skew, which these steps leave out, is that of
slice_route_7 (41.0 ps against the plan's 40 ps), since the slice is the
same.

The flat clock check at FF and the worst boundary path of each slice
instance are not part of 23bfbb8's checks. They were run afterwards on the
same netlists and extractions, with the scripts of commit 062be70, which
add them (``make check-clock-skew check-flat-timing``)::

    clock_skew: quadrant, FF, clk_core, 30283 sinks (64 SRAM clock pins), parasitics extracted; extracted
    clock_skew: spine      9683 sinks, latency   261.4 to   302.7 ps
    clock_skew: u_slice0   5150 sinks, latency   274.7 to   320.9 ps
    clock_skew: u_slice1   5150 sinks, latency   274.9 to   321.1 ps
    clock_skew: u_slice2   5150 sinks, latency   271.7 to   317.9 ps
    clock_skew: u_slice3   5150 sinks, latency   270.0 to   316.2 ps
    clock_skew: earliest 261.4 ps at g_station[2].u_station.dout_data[31]$_DFF_P_/CLK
    clock_skew: latest 321.1 ps at u_slice1/u_data_array.g_sram[6].u_sram.u_macro/clk
    clock_skew: skew 59.8 ps (limit 100), insertion 321.1 ps (limit 595)
    flat_timing: u_slice0 setup boundary    339.4 ps  from u_slice0/din_data_q[30]$_DFF_P_/QN to scan_out[0]
    flat_timing: u_slice1 setup boundary     78.2 ps  from g_l2_link[1].u_stage.l2_valid$_SDFFE_PN0P_/QN to u_slice1/l2_valid_q$_SDFF_PN0_/D
    flat_timing: u_slice2 setup boundary     98.1 ps  from g_l2_link[2].u_stage.l2_valid$_SDFFE_PN0P_/QN to u_slice2/l2_valid_q$_SDFF_PN0_/D
    flat_timing: u_slice3 setup boundary    290.7 ps  from scan_in[24] to u_slice3/snp_line_q[15]$_DFF_P_/SI
    flat_timing: func  SS  setup WNS     15.4 ps  TNS        0.0 ps  hold WNS     28.8 ps  TNS        0.0 ps
    flat_timing: u_slice0 hold  boundary      6.8 ps  from u_slice0/u_link.dout_data[71]$_DFF_P_/QN to g_station[0].u_station.dout_data[71]$_DFF_P_/D
    flat_timing: u_slice1 hold  boundary     26.8 ps  from u_slice1/u_link.dout_data[5]$_DFF_P_/QN to g_station[1].u_station.dout_data[5]$_DFF_P_/D
    flat_timing: u_slice2 hold  boundary     26.6 ps  from u_slice2/u_regs.reg_rdata[17]$_SDFF_PN0_/QN to g_station[2].u_station.bus_rdata[17]$_DFF_P_/D
    flat_timing: u_slice3 hold  boundary     15.3 ps  from u_slice3/u_link.dout_data[59]$_DFF_P_/QN to g_station[3].u_station.dout_data[59]$_DFF_P_/D
    flat_timing: func  FF  setup WNS    324.8 ps  TNS        0.0 ps  hold WNS      1.4 ps  TNS        0.0 ps

The SS session of the clock check and all four flat timing sessions repeat
the figures of the make steps above. The worst setup path is inside a slice
(u_data_array's queue head to its inline address, in u_slice0 and u_slice3
alike), and the worst hold path at FF is in the spine's data switch. At FF
the flat skew is larger than at SS, because a slice's tree loses a smaller
share of its delay from SS to FF than the spine's, so the slices' SRAM clock
pins come last.

Port budget table
-----------------

``make port-budget-table`` measured each slice copy's outside delay and flat
slack under the budgets of ``flow/l3_slice/port_budgets.tcl``. The least
flat slack of each copy's boundary groups in the functional mode, scan_en
left out, with the group's measured outside delay:

.. list-table::
   :header-rows: 1

   * - instance
     - least setup slack at SS
     - least hold slack at FF
   * - u_slice0
     - 339.4 ps, scan outputs (outside 387.4 ps)
     - 6.8 ps, dout outputs (outside -41.2 ps)
   * - u_slice1
     - 78.2 ps, l2 inputs (outside 676.9 ps)
     - 26.8 ps, dout outputs (outside -22.1 ps)
   * - u_slice2
     - 98.1 ps, l2 inputs (outside 657.1 ps)
     - 26.6 ps, reg outputs (outside -25.5 ps)
   * - u_slice3
     - 290.7 ps, scan inputs (outside 500.6 ps)
     - 15.3 ps, dout outputs (outside -35.8 ps)

Six measured delays lie beyond their budgets, against one in closing_1:

.. list-table::
   :header-rows: 1

   * - copy and group
     - measured
     - budget
     - flat slack
   * - u_slice1 l2 inputs, SS
     - 676.9 ps
     - 665 ps (-max)
     - +78.2 ps
   * - u_slice2 scan inputs, SS
     - 723.4 ps
     - 721 ps (-max)
     - +120.0 ps
   * - u_slice0 rst_n, FF
     - 38.2 ps
     - 40 ps (-min)
     - +55.8 ps
   * - u_slice0 reg outputs, FF
     - -48.5 ps
     - -38 ps (-min)
     - +14.9 ps
   * - u_slice0 dout outputs, FF
     - -41.2 ps
     - -32 ps (-min)
     - +6.8 ps
   * - u_slice3 dout outputs, FF
     - -35.8 ps
     - -32 ps (-min)
     - +15.3 ps

All of them meet timing flat, since the slice keeps more than the rest of its
budget, so none fails a check. The budgets were derived from quadrant_route_4
and have not been derived again from this run. Doing so would change the
slice's constraints and so its build, which this release does not.

Hand-off views
--------------

``make handoff`` in the same clone wrote every view from this build::

    handoff: l3_slice: 16 of 16 files in build/handoff/l3_slice
    handoff: l3_quadrant: 11 of 11 files in build/handoff/l3_quadrant

The slice's files are its GDS, LEF, Liberty and port register latency at SS,
TT and FF, netlist, SPEF at SS, TT and FF, func and shift SDC,
``port_budgets.tcl`` and ``l3_slice_port_budgets.rst``. The quadrant's are
its GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, and
func and shift SDC. The quadrant's LEF has all 776 signal pins on the south
edge (``lef_pins: l3_quadrant: 776 signal pins (M5 387, M7 389), 0 off the
south edge``).

Open
----

Two clock budgets of the plan stay in signoff/pending, each with its
attempts: the slice tree's own skew (41.0 ps against 40 ps, the slice being
slice_route_7's) and, new in this record, the spine's clock window (52.1 ps
at SS on the routed top against 40 ps). The window was over its budget in
quadrant_route_6, quadrant_route_7 and closing_1 as well, but was not listed
until now. Both ends of it are spine registers aimed at a slice port group's
latency, and the flat skew that both budgets serve is 53.9 ps against the
specification's 100 ps.

Nothing else was skipped. The flat clock check at FF and the boundary paths
above came from later scripts on this run's files, as said there.
