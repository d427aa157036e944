Quadrant power grid against sign-off's slice current
====================================================

The whole run of quadrant_route_3 dropped 4.76% on VSS and 3.15% on VDD
against the top's 1.5%::

    fail drop/VSS: 4.763 % (at most 1.5), 33.3 mV at u_slice0 (71.928, 128.205)
    fail drop/VDD: 3.1507 % (at most 1.5), 22.1 mV at u_slice2 (271.836, 354.381)

Each slice draws 68.5 mW in sign-off's workload, about 100 mA at 0.7 V.

Cause
-----

Sign-off's drop analysis gives a slice's current to the middle of each of its
M6 pin straps, which are 0.288 um wide and run the slice's full width. Its
current file shows the M6 segments from x = 71.928 um (the centre line of the
west column) out to the nearest top M7 strap, about 1.2 mA in each::

    M6,66.8000,22.9050,M6,71.9280,22.9050,1.194e-03
    M6,66.8000,28.3050,M6,71.9280,28.3050,1.187e-03

With M7 pairs every 10.8 um, the nearest VSS strap lay 5.1 um from the west
column's centre line and 0.2 um from the east one's, and the VDD straps the
other way round. That is why VSS dropped most at the west slices and VDD at the
east ones. The M8 and M9 straps (1.6 um every 25 um each rail, 0.4 ohm a square
on both) added a spreading drop under every bump.

Runs
----

Both rails were analysed with OpenROAD's analyze_power_grid on the top's
power-grid stage, with sign-off's layer resistances, 68.5 mW in each slice,
and the bump feed points of the grid under test. The spine's cells are not
placed at that stage, so its 17 mW is left out.

.. list-table::
   :header-rows: 1

   * - grid
     - VSS
     - VDD
   * - M7 pairs every 10.8 um; M8 and M9 1.6 um every 25 um (quadrant_route_3's
       whole run, spine included)
     - 4.76%
     - 3.15%
   * - same M7; M8 and M9 1.8 um every 6 um
     - 1.72%
     - 1.87%
   * - M7 pairs every 5.4 um, one on each slice column's centre line; M8 and
       M9 1.8 um every 6 um
     - 0.80%
     - 0.86%

The last grid went into flow/l3_quadrant/pdn.tcl. The bump generator was
rewritten with it: VDD bumps stand on a 50 um square pitch and VSS bumps half a
pitch east and north, and every M9 strap of the pad's rail under a 16 um pad is
fed every 2 um.

What was not checked here: the drop with the spine's cells, and the current
density of any segment. The next whole run of the top judges the first.
