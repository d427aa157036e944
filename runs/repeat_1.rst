Repeat 1: where two builds of the top parted, and the fix
=========================================================

Release 1.1's record (closing_3) found that the top's flow does not repeat:
builds of the same scripts mirrored 11,270 to 11,276 cells in detailed
placement and went on to different tops. This run finds where the builds
part, fixes it in the flow, and compares two builds of the fixed flow stage
by stage. Every run below was on one machine of 15 cores and 47 GB, of the
faster kind (the top's placement stage took 63 to 64 s, against 74 s in
closing_3).

Where the builds part
---------------------

Two clean clones of commit 5b9dd80 (release 1.1's flow) built the top side
by side, each in its own build folder, from the same routed slice views
(release 1.1's, copied into both). Each stage's database was compared by
sha256::

    stage        build a           build b           closing_3 (release 1.1)
    1_synth.v    896207c563ebdf38  896207c563ebdf38  896207c563ebdf38
    2_floorplan  8823761cd88f21dc  8823761cd88f21dc  8823761cd88f21dc
    3_pdn        9898f56e53c45b93  9898f56e53c45b93  9898f56e53c45b93
    4_place      bc4af8fadcc67b27  015aa0bc35a051be  (11,276 cells mirrored)

Synthesis, floorplan and power grid were equal, and equal to release 1.1's
own databases, which were built on another machine of this kind. The
placement stages' logs are equal line for line up to the last command of
the stage, ``optimize_mirroring``::

    build a                                   build b
    legalized HPWL         482612.7 u         legalized HPWL         482612.7 u
    [INFO DPL-0020] Mirrored 11275 instances  [INFO DPL-0020] Mirrored 11274 instances
    [INFO DPL-0021] HPWL before 482612.7 u    [INFO DPL-0021] HPWL before 482612.7 u
    [INFO DPL-0022] HPWL after  479044.9 u    [INFO DPL-0022] HPWL after  479044.8 u

To find the step, the placement script ran four more times from the same
power grid database with ``write_db`` after each of its steps (a copy of
``flow/l3_quadrant/place.tcl`` with those lines added and nothing else
changed), two of the runs under ``setarch -R``, which turns off address
randomization. The first 16 hex digits of each step's database::

    step                 run 1             run 2             run 3 (-R)        run 4 (-R)
    taps                 42be65a4e998f359  42be65a4e998f359  42be65a4e998f359  42be65a4e998f359
    scan flop swap       b9bd298045d3574c  (equal)           (equal)           (equal)
    port buffers         4e5778aa9b7d2f68  (equal)           (equal)           (equal)
    port registers       29c88b3ee2...     (equal)           (equal)           (equal)
    global placement     bb1c66dd0c...     (equal)           (equal)           (equal)
    scan stitching       1760594417...     (equal)           (equal)           (equal)
    repair_design        9ebe5c6511...     (equal)           (equal)           (equal)
    repair_timing        a0469d284c...     (equal)           (equal)           (equal)
    detailed_placement   625293037f...     (equal)           (equal)           (equal)
    optimize_mirroring   f73a51b42ca4bad3  f84839ddec1183bf  0240a091a33e8323  6452390e68efcb71
    mirrored cells       11,273            11,272            11,273            11,275

Every step up to legalization repeated, in all four runs; mirroring gave
four different placements, with address randomization on or off.

The cause lies in the command. In OpenROAD's public source
(``src/dpl/src/OptMirror.cpp`` and ``src/dpl/include/dpl/OptMirror.h``, read
at the repository's current state, which may differ in detail from the
installed 26Q2 build), ``OptimizeMirroring`` keeps the nets' boxes in an
``std::unordered_map`` keyed by the ``dbNet`` pointer, copies them out in
the map's order, and sorts them by wire length with ``std::ranges::sort``,
which is not stable, so the order of nets of equal length comes from the
map, whose order follows where the nets lie in memory. It then
takes the cells on each net's box edge, in that order, and mirrors each one
whose nets do not get longer against the boxes that the cells before it
left, so the order decides which cells are mirrored. At the end of the
placement session, where repair and the multithreaded global placement and
timing steps have allocated and freed memory from several threads, the nets
lay differently in each of the four runs, and turning address randomization
off did not fix that.

Run as the first thing in a session of its own, after ``read_db`` of the
legalized placement, the command repeated: five runs of ``read_db``,
``optimize_mirroring`` and ``write_db`` on one thread (two with randomization
on, two with it off, one with an environment 5,000 characters longer) and
two runs of the stage script below on four threads each mirrored 11,278
cells and wrote the same database (d62726d58471a7f6).

The clock tree stage, run twice from one placement (build a's), wrote the
same database both times (f712d63256affd07), with equal logs.

The slice's placement runs the same command at the end of its session. Run
three times here from release 1.1's power grid database, it gave the same
placement each time (3_place.odb 42fe37cf08a681ee, DEF ad6b023105b77b6a),
equal to release 1.1's own, and the slice's final DEF has been the same
(e51358dc) in every build on both kinds of machine. Its flow is left as it
is, so that the slice stays release 1.1's; since the command's order there
also depends on memory, the slice could part the same way on some build, and
a build that does would show it in the slice's stage hashes.

The kind of machine
~~~~~~~~~~~~~~~~~~~

The committed records give these counts for the top's stages:

- closing_1 and closing_3, on the faster kind, agree line for line: repair
  at global route ended at 45.7 ps of setup and 4,472 hold buffers, and
  closing_3 mirrored 11,276 cells.
- closing_2 and quadrant_route_8, on the slower kind, agree with each other
  (42.6 ps and 4,332 hold buffers); two builds of the same scripts on that
  kind mirrored 11,273 and 11,270 cells and went on to different tops.
- The six placements of the old flow here, on the faster kind, mirrored
  11,272 to 11,275 cells, none of them closing_3's 11,276.

So builds parted within each kind, at the one command found above, and the
runs that agreed across sessions did so by the chance of the memory layout.
Every stage up to legalization here gave release 1.1's databases, built on
another machine. No second cause tied to the kind of machine was found, but
the fixed flow was built on one machine only: whether a machine of the
slower kind gives the same stage hashes is not tested.

The fix
-------

``flow/l3_quadrant/place.tcl`` now ends with ``detailed_placement``,
``check_placement`` and ``write_db 4_place_legal.odb``, and
``flow/l3_quadrant/mirror.tcl``, the second command of the same stage, reads
that database first in a session of its own, runs ``optimize_mirroring`` and
``check_placement``, and writes ``4_place.odb``. The placement summary keeps
the timing before mirroring and adds the timing after it. Nothing else in
the flow, and no RTL, constraint, floorplan, clock aim or limit, changed.
``make stage-hashes`` (``scripts/stage_hashes.sh``) lists the sha256 of each
stage's database of both levels and ECO 1, and of the DEF and Verilog netlist
that OpenROAD writes from each; it is a listing, not a check.

Two builds of the fixed flow
----------------------------

Commit c6c9e29, which holds the fix, was built twice on this machine, side
by side and at the flow's pinned thread counts. The first build is the
closing run of release 1.2 (closing_4): ``make signoff`` in a clean clone
with an empty build folder. The second ran ``make quadrant-eco1`` in another
clean clone, whose build folder began with only the slice's files that the
top reads, copied from release 1.1's build: the routed slice's views, its
tree and placement databases and GDS, and the netlist and extraction of the
slice's whole run, which ECO 1 measures with. The top was built from
synthesis on. The closing run's slice gave release 1.1's files again (final
DEF e51358dc, the same views, and the same whole-run netlist and SPEF but
for the SPEF's date line), so both tops began from the same inputs.

Both builds gave the same sha256 for every stage's database, DEF and netlist
of the top, from synthesis through ECO 1's final database, while the machine
carried different loads in each (the second build's top was routed beside
the closing run's slice, and the closing run's top beside the slice's whole
sign-off run). Both mirrored the same 11,278 cells.
The table of both builds' hashes is in closing_4.
