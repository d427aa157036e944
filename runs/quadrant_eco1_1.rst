ECO 1 on the routed top, first run
==================================

The first run of ECO 1 (``eco/boundary_timing.tcl`` of commit 69061ff) on a
top built from commit bc0a86c in a clean clone on this machine. The top's
flow scripts are the same in both commits. Its slice equals closing_2's, and
its top equals closing_2's too (setup +60.0 ps, hold +1.4 ps, 4,332 hold
buffers, spine window 52.1 ps at SS). The ECO's target is that every slice
copy's measured outside delay lies within its group's port budget, in both
modes, for setup at SS and hold at FF.

This run was made outside ``make signoff``, stage by stage, because the
top's flow took most of the session. Its figures are those of the ECO stage
and of ``scripts/port_budgets.tcl`` on the ECO's own netlist and extraction.
The whole sign-off of the ECO configuration was not run, so this is not a
sign-off of release 1.1.

.. image:: quadrant_eco1_1.png
   :width: 300

The picture is the ECO's database drawn by ``flow/l3_quadrant/layout_picture.tcl``.

The top before the ECO
----------------------

``make port-budget-table`` on the top as its flow built it, with the flow's
own netlist and extraction in place of a whole run's::

    port_budgets: beyond the budget: func u_slice1 l2 input -max at SS 676.9 ps against 665 ps, worst pin l2_valid, flat slack 78.2 ps
    port_budgets: beyond the budget: func u_slice0 rst_n input -min at FF 38.2 ps against 40 ps, worst pin rst_n, flat slack 55.8 ps
    port_budgets: beyond the budget: func u_slice0 reg output -min at FF -48.5 ps against -38 ps, worst pin reg_rdata[25], flat slack 14.9 ps
    port_budgets: beyond the budget: func u_slice2 scan input -max at SS 723.4 ps against 721 ps, worst pin scan_in[6], flat slack 120.0 ps
    port_budgets: beyond the budget: func u_slice0 dout output -min at FF -41.2 ps against -32 ps, worst pin dout_data[70], flat slack 6.8 ps
    port_budgets: beyond the budget: func u_slice3 dout output -min at FF -35.8 ps against -32 ps, worst pin dout_data[66], flat slack 15.3 ps
    port_budgets: beyond the budget: shift u_slice1 l2 input -max at SS 674.4 ps against 665 ps, worst pin l2_valid, flat slack 9078.2 ps
    port_budgets: beyond the budget: shift u_slice0 rst_n input -min at FF 35.5 ps against 40 ps, worst pin rst_n, flat slack 55.8 ps
    port_budgets: beyond the budget: shift u_slice0 reg output -min at FF -45.8 ps against -38 ps, worst pin reg_rdata[25], flat slack 14.9 ps
    PORT BUDGETS FAIL: 9 of 224 copy figures beyond their group's budget

The six functional rows are closing_2's, to the 0.1 ps. The shift mode,
which the table now measures too, misses on the same three pins. scan_en
also lies beyond its hold budget (166.3 ps against 175 ps at FF in shift),
and is shown but not judged, since both modes hold it constant.

Cause of each row
-----------------

The ECO writes the worst path of each row, the delays of the top's part of
it, and the spine register's clock against its aim (the slice pin's clock
plus the group's latency in the slice view). At SS for setup, at FF for
hold:

.. list-table::
   :header-rows: 1

   * - row
     - the top's part of the path
     - spine register's clock against its aim
     - cause
   * - u_slice1 l2 inputs, -max, 676.9 ps
     - from g_l2_link[1].u_stage.l2_valid: 106.5 ps clock to output of
       its SDFHx1, then 538.0 ps through eight repeaters of the placement's
       wire repair (BUFx3, seven LVT BUFx4f), an INVx4 and two large
       buffers, of which 143.4 ps are wire; the last three segments take
       89.7 ps of wire with input slews of 89 to 110 ps
     - +0.7 ps
     - drive and wire: the path from the spine's L2 link stage to a north
       slice crosses the most wire of any boundary path
   * - u_slice2 scan inputs, -max, 723.4 ps
     - from the port scan_in[22] (200 ps outside delay) through input526
       (72.2 ps behind an 86 ps slew on the port's net) and four repeaters;
       the last wire to the slice pin takes 81.6 ps and reaches it with
       247.5 ps of slew
     - no register, the path starts at a port
     - wire: the last repeater stands far from the pin
   * - u_slice0 rst_n input, -min, 38.2 ps
     - 13.5 ps: one INVx4 (11.0 ps) from the reset register of the ring
       stations, g_station[3].u_station.slice_rst_n, which serves every
       slice
     - -5.6 ps (early)
     - a short path, from a register that lands early against its aim
   * - u_slice0 reg outputs, -min, -48.5 ps
     - 0.1 ps of wire straight into g_station[0].u_station.bus_rdata[25]
     - +3.5 ps (late)
     - a path with no cell at all, into a register clocked late
   * - u_slice0 dout outputs, -min, -41.2 ps
     - 0.2 ps of wire into g_station[0].u_station.dout_data[70]
     - +7.7 ps (late)
     - as for reg, with the capture register 7.7 ps late
   * - u_slice3 dout outputs, -min, -35.8 ps
     - 0.2 ps of wire into g_station[3].u_station.dout_data[66]
     - +1.7 ps (late)
     - as for reg

The l2 and scan rows lie in the data path, not in the clock. The hold rows
are paths with no delay in the top, where the ring station registers sit
at the slice's pins, and their capture clocks land 1.7 to 7.7 ps late,
which is within the spread of the group (25.6 ps for dout outputs), so the
clock tree stays as built and the fix is delay on the data path.

The ECO
-------

For every pin that lies beyond its budget, or within 3 ps of it, the ECO
sets a session-only path exception whose slack asks the path for exactly
the flat run's lack plus 3 ps: 187 pins (98 dout and 25 reg outputs of
u_slice0, 51 dout and 8 reg outputs of u_slice3, rst_n of u_slice0, and the
setup pins l2_valid of u_slice1, scan_in[6] of u_slice2 and two presp
outputs within the margin in shift). The slice views time the boundary some
ps apart from the flat run (they put u_slice0's dout row at -37.2 ps and
missed the l2 row), so each exception is calibrated on the session's own
slack rather than set from the budget.

The resizer's own lines, on the exceptions::

    [INFO RSZ-0094] Found 4 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -14.940 |    -5073.7 |      -21.2 |      4 | u_slice1/l2_valid
        final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    7.281 |    -5053.3 |        0.0 |      0 | g_station\[2\].u_station.presp_nack$_SDFF_PN0_/D
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0046] Found 183 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -13.493 | -847.868 | g_station[0].u_station.bus_rdata[25]$_DFF_P_/D
        final |       0 |     187 |            0 |    +0.0% |   0.298 |   0.000 | g_station[0].u_station.bus_rdata[30]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 187 hold buffers.
    ECO: 191 cells new or changed, 378 nets rerouted

So setup took four swaps to a faster threshold voltage, with no new cell,
and hold took 187 buffers ahead of the ring station registers and the
slice's rst_n, against 4,332 hold buffers already in the top. In this
session's timing every exception was met after repair, by 7.3 ps at setup
and 0.3 ps at hold.

The router kept every other net's wires and routed the 378 changed nets,
but it took the whole top through each of its passes, as the slice's ECO
did in slice_eco_1: the first pass took 14 minutes on 8 threads and left 293
violations, and the second ended with none::

    [INFO DRT-0199]   Number of violations = 293.
    [INFO DRT-0199]   Number of violations = 0.
    ECO detailed route: 0 violations

The ECO's extraction of the routed result, in the same session (setup at SS,
hold at FF)::

    after the ECO (extracted parasitics)
      setup at SS: worst slack 60.0 ps, TNS 0.0 ps, 0 endpoints failing at any corner
      hold at FF: worst slack 1.4 ps, TNS 0.0 ps, 0 endpoints failing at any corner
    slice clock pins u_slice0 197.9, u_slice1 198.3, u_slice2 195.1, u_slice3 193.0, spread 5.3 ps
    spine flops 9683, 367.5 to 419.6 ps, mean 395.0 ps, window 52.1 ps, target 384.0 ps
    hold buffers: 4519, 329.4 um2 of 6698.7 um2 of cells (4.9%)

The clock tree's figures and the group spreads are those from before the
ECO to the 0.1 ps (each slice instance's facing registers spread over 30.8 to
41.0 ps at SS and 22.2 to 35.2 ps at FF against their targets), and no slew, capacitance or fanout limit is broken
(``eco_electrical.rpt`` lists no violator). Each hold fix gave 13.7 ps or
more beyond what it was asked for, since one BUFx2 is the least delay that
the resizer adds.

After the ECO
-------------

``scripts/port_budgets.tcl`` on the ECO's own netlist and extraction, both
modes at SS and FF::

    PORT BUDGETS PASS: 224 copy figures within their group's budget, scan_en shown but not judged

.. list-table::
   :header-rows: 1

   * - mode
     - copy
     - group
     - check
     - budget (ps)
     - before (ps)
     - after (ps)
     - flat slack before / after (ps)
   * - func
     - u_slice1
     - l2 inputs
     - setup at SS
     - 665
     - 676.9
     - 650.6
     - 78.2 / 104.5
   * - func
     - u_slice2
     - scan inputs
     - setup at SS
     - 721
     - 723.4
     - 705.5
     - 120.0 / 120.0
   * - func
     - u_slice0
     - rst_n input
     - hold at FF
     - 40
     - 38.2
     - 45.2
     - 55.8 / 62.8
   * - func
     - u_slice0
     - reg outputs
     - hold at FF
     - -38
     - -48.5
     - -35.5
     - 14.9 / 15.1
   * - func
     - u_slice0
     - dout outputs
     - hold at FF
     - -32
     - -41.2
     - -28.6
     - 6.8 / 16.3
   * - func
     - u_slice3
     - dout outputs
     - hold at FF
     - -32
     - -35.8
     - -29.4
     - 15.3 / 18.4
   * - shift
     - u_slice1
     - l2 inputs
     - setup at SS
     - 665
     - 674.4
     - 648.1
     - (10 ns period)
   * - shift
     - u_slice0
     - rst_n input
     - hold at FF
     - 40
     - 35.5
     - 42.5
     - 55.8 / 62.8
   * - shift
     - u_slice0
     - reg outputs
     - hold at FF
     - -38
     - -45.8
     - -32.8
     - 14.9 / 15.1

One round was enough: every row is now within its budget, by 2.5 to 16.9 ps.
The least flat slack of a row may stay where it was (u_slice2's scan inputs,
u_slice0's reg outputs), because it belongs to another pin than the worst
outside delay. Own checks run on the ECO's database::

    slvt_share: SLVT 13.4% of cells, limit 35%
    hold_buffers: 4.92% of cell area, limit under 10%
    bump_sources: 1539 VDD and 1458 VSS points ... against build/l3_quadrant_eco1/6_final.odb, 0 off their straps

and, flat with the slice's whole run on the ECO's netlist and extraction
(shift at SS and the clock check at FF were not run)::

    flat_timing: func  SS  setup WNS     15.4 ps  TNS        0.0 ps  hold WNS     28.8 ps  TNS        0.0 ps
    flat_timing: func  FF  setup WNS    324.2 ps  TNS        0.0 ps  hold WNS      1.4 ps  TNS        0.0 ps
    flat_timing: shift FF  setup WNS    839.7 ps  TNS        0.0 ps  hold WNS      7.2 ps  TNS        0.0 ps
    flat_timing: u_slice0 hold  boundary     15.1 ps  from u_slice0/u_regs.reg_rdata[31]$_SDFF_PN0_/QN to g_station[0].u_station.bus_rdata[31]$_DFF_P_/D
    flat_timing: u_slice3 hold  boundary     18.4 ps  from u_slice3/u_link.dout_data[40]$_DFF_P_/QN to g_station[3].u_station.dout_data[40]$_DFF_P_/D
    clock_skew: skew 53.9 ps (limit 100), insertion 427.1 ps (limit 595)

Against closing_2, the worst boundary hold path of u_slice0 rose from 6.8 ps
to 15.1 ps and that of u_slice3 from 15.3 ps to 18.4 ps, flat skew and
insertion are unchanged, and the least hold slack in shift at FF moved from
7.3 ps to 7.2 ps.

Fixes made during this run
--------------------------

Four starts stopped before the repair, each fixed in the script before
69061ff:

- the slice macro's supply pins were taken for boundary pins;
- the flat records hold each copy's clock beside its pins;
- a path object read after a report crashed the timer in
  ``sta::PathExpanded`` (Signal 11): each path is now read before its
  report;
- hold repair could not place a buffer ahead of a register held at its
  size (RSZ-3009 on u_slice0/reg_rdata[25]): registers are held only
  during setup repair.

Setting the 187 exceptions one at a time took a timing update each, over
13 minutes before it was stopped; they are now set together.

Not run
-------

The whole sign-off of ``signoff/l3_quadrant_eco1.toml`` with its frozen
check (so the frozen figures, the static IR and the sign-off's own timing
of the ECO'd top are not known yet), the scan shift and four-state runs on
the ECO'd top, the ECO's GDS and views, and ``make signoff`` with
the ECO. The new step list of ``make signoff`` has not run from end to end.
The table above reads the ECO stage's netlist and extraction, not a whole
run's.
