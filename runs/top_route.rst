Top clock tree and route
========================

The first runs of ``fch_top`` past global route, from the floorplan of commit
3843350 (spine region 120 um, west column 41.04 um, no top wires on M2 to M5
over the partitions, M3 straps to the rows) to a filled, extracted and
streamed top with its views. The partition is the routed ``fch_port`` of
commit 0d41b50, read as its abstract and its timing view of each corner. All
runs are at 4 threads. Setup is repaired at SS and hold at FF in one session
from the clock tree on, and the SDC is read again behind the tree, so port
delays count from the mean clock arrival of the top's registers.

Global route
------------

The floorplan edits were judged on a run of the old flow (placement, then a
trial global route without repair):

==========================  ===========================  =========================
figure                      top trial 2 (a3bfc87)        floorplan edits (3843350)
==========================  ===========================  =========================
overflow                    302 tracks                   1 gcell edge over its
                                                         adjusted capacity, none
                                                         short of tracks
placed setup WNS            -4.7 ps                      -47.8 ps
global-route setup WNS      -32.4 ps                     -51.0 ps
die                         373.2 x 383.4 um             374.1 x 413.4 um
==========================  ===========================  =========================

We kept every edit. The keep-outs and the M3 straps free the M4 tracks that
the spine's buses need, and the taller spine takes the rest of the
cross-section at the west ends of partitions 0 and 4. The worse slack of the
ready paths is not from the floorplan: the same path moves by 15 to 30 ps
between placements (see below). In the full flow the global route of the
repaired tree ends with 8 gcell edges one track over their adjusted
capacity and 5 after repair, all with free tracks, so no edge is short of
real tracks. The fullest gcell is at the north-west corner of partition 4
(38.8 to 41.0 um, 144.8 to 147.1 um), where the router fills all that the
detailed route can use.

Clock tree
----------

The tree takes each partition's clock pin as a sink with the insertion delay
of its timing view (about 250 ps at SS, 187 ps at TT, 148 ps at FF), so the
pins are reached that much ahead of the top's own registers. At TT, one
corner a session, the pins are reached at 146.7 to 157.6 ps and the top's
registers at 301.7 to 345.3 ps (mean 333.9 ps), which puts the partitions'
own registers within a few ps of the top's mean. The worst clock slew at a
register pin at TT is 29.1 ps.

The tree is deep. The partition pins are 215 to 225 ps from ``clk`` at SS
after extraction, five levels of buffers across up to 330 um, so the top's
registers sit near 440 ps. Two things follow:

* Every port path pays the 5% derates twice over about 440 ps, and the
  clock gates sit 130 to 180 ps ahead of the registers they feed.
* At FF the spread of the registers grows against the reference register
  of the port delays, and hold repair on the host header inputs (zero
  minimum input delay into the west stage) took 11,095 of the 17,888 hold
  buffers.

Setup
-----

After the tree the worst paths were the enables of two clock gates fed
straight from host ports::

    start -> end                                   worst_ps endpoints
    host_birsp_valid -> u_birsp_route                -226.3       12
    host_bisnp_credit -> u_bisnp_merge               -117.7        1
    u_port3/req_ready -> host_req_ready[7]            -70.1        1

``u_birsp_route.u_control_gate`` takes the OR of all 16 host BIRsp valids
(pins on the outer thirds of the west edge, about 270 um apart), the buffer
states and the partitions' returns, and ``u_bisnp_merge.u_control_gate``
likewise the BISnp credit pins. A host input arrives 425 ps after the mean
clock, and the gate's clock pin is 130 to 180 ps ahead of the mean, so the
enable logic has about 200 ps, less the gate's setup. The RVT gate that the
wrapper instantiates needs 57 to 75 ps of setup at SS, the LVT gate of the
same size 41 to 54 ps, at clock and enable slews up to 80 ps. We now take every top clock gate to ICGx1 LVT after
stitching. That moved the worst gate path from -226.3 to -194.6 ps after the
tree; the rest is the structure of the enable, which the layout cannot mend
(see Open items).

The partition readys are the other group. Each ``req_ready`` leaves its
partition 422 ps after the clock reaches the partition's pin (the view's arc,
which holds the partition's own tree of about 250 ps) and must reach
``host_req_ready`` on the west edge 425 ps before the next edge. After
routing the path from partition 3 runs through eleven repeaters about 35 um
apart at 24 to 30 ps each, 292 ps for about 350 um of M6 and M7, where a few larger
stages would take about half of that. The repair never lengthens the
segments, and the slack of the same path varies between placements (-32.6
to -60.7 ps placed). A trial that let setup repair on the global routes
widen long late nets made the ready paths 40 ps worse, and was dropped.

Detailed route
--------------

The first route left 262 router markers, all at the partitions' pin edges:

=============  ====  ====  ====  ====
marker         M4    M5    M6    V6
=============  ====  ====  ====  ====
short          6     100   44    0
metal spacing  3     86    22    0
cut spacing    0     0     0     1
=============  ====  ====  ====  ====

The partition's pins are 0.024 x 0.084 um on M5, and its abstract closes the
whole edge strip behind and between them on M5 (one obstruction from 0.144
to 44.904 um, 0 to 0.084 um high on the spine edge). Where the router dropped
onto a pin from M6 or M7, the via's M5 landing (to 0.099 um) ran into that
obstruction. The route stage now puts V4 and V5 obstructions (supplies
excepted) on a 0.3 um strip along each partition's top and bottom edge, so
that the pins are reached on M5 alone, and removes them after the route.
That left 120 markers, all ``Metal Spacing`` on M5 between a straight M5
wire that ends on a pin and the same abstract's obstruction beside it, 30
at each of the four rows of pin edges. Letting wires leave the tracks and
keeping vias inside pins changed nothing. No top signal lies on M6 over the closed two
thirds of any partition. Sign-off's routing check, which runs the router's
checker afresh on the final DEF, found none of the 120 (below), so they stand
on how the two checkers read a pin that lies inside its own macro's
obstruction. Our flow still counts them, and ``make route-top`` fails on
them.

Results
-------

All from the run of commit beb3454. The tree, global route and route columns
are from the stages' two-corner sessions, the views column from the slow and
fast view sessions (one corner each).

=====================  ==========  ==========  ==========  ==========  ==========
figure                 placement   tree        global      detailed    views
                                               route       route
=====================  ==========  ==========  ==========  ==========  ==========
SS setup WNS           -32.6 ps    -194.6 ps   -140.6 ps   -122.6 ps   -105.8 ps
SS setup TNS           -104 ps     -1,173 ps   -2,189 ps   -1,896 ps   -1,179 ps
FF hold WNS            +10.9 ps    +4.8 ps     +7.6 ps     +7.0 ps     +7.1 ps
SS register latency    ideal       492-518 ps  491-540 ps  419-478 ps  395-453 ps
router markers         n/a         n/a         n/a         120         120
cell and macro area    93,067      93,963      95,728      95,728      95,728
=====================  ==========  ==========  ==========  ==========  ==========

Hold is reported beyond the 8 ps of uncertainty; the placement column is on
ideal clocks. The area is in um2 and counts the eight partitions (85,362
um2); utilization is 62.4% after routing, with 99,761 instances.

Stage times (``make stages-top``, 4 threads):

=================  =======  ========
stage              seconds  peak MiB
=================  =======  ========
synthesis          10       369
floorplan          6        247
global placement   30       727
placement          75       696
clock tree         151      1,021
global route       71       1,366
detailed route     80       2,382
fill and final     24       1,129
GDS                34       983
views, each        12-14    749-930
=================  =======  ========

The top from synthesis to its views takes about 8 minutes; the tree stage
took 151 to 349 s with the machine's load.

Sign-off
--------

``signoff run signoff/fch_top.toml --only slack,electrical,clocks,routing``
on the final database of the same run:

==========  ======  ==============================================
check       result  figures
==========  ======  ==============================================
slack       FAIL    SS setup -131.3 ps at
                    ``u_birsp_route.u_control_gate`` and -72.2 ps
                    at ``host_req_ready[6]``, 44 of 23,046 ends,
                    in func and mbist; hold +3.7 ps at FF and
                    +12.0 ps at TT (50 of 54 items)
electrical  FAIL    six host BIRsp valids meet a gate with no
                    port buffer (18 of 19 items)
clocks      not     stopped after two hours, with the audits of
            judged  func and scan_shift at SS done and that of
                    mbist running
routing     PASS    no marker, 6 of 6 items
==========  ======  ==============================================

Our own views give a worst clock slew of 29.1 ps at TT, under the 60 ps
limit, but the top's registers spread over 57.8 ps at SS (395 to 453 ps,
mean 440 ps), so registers on port paths may lie more than 30 ps from the
mean. Sign-off's hold at FF is 3.4 ps below our extraction's, so the 5 ps
hold margin holds with little to spare. The port buffers were lost where
setup repair rebuilt the logic behind ``host_birsp_valid``. Keeping every
port buffer through the repairs is the fix, and it was not run.

Open items
----------

* The two clock gate enables need an RTL change, such as registering the
  host valids and credits before they reach the gate enables. A gate whose
  registers span the west column is always well ahead of them in the tree.
* The ready trunks need fewer, larger repeaters than the repair chooses.
* A faster trunk to the partitions' clock pins would shorten the whole
  tree, with it the derates on every port path, the spread at SS and the
  hold buffers at FF.
* The 120 router markers need the partition's abstract to keep its pin
  edge open on M5 (a smaller bloat, or deeper pins), which is the
  partition's views step.

Not checked
-----------

DRC and LVS of the GDS, antennas, the grid and IR drop after routing,
power and equivalence of the routed netlist were not run for the top. The
scan_shift and mbist modes were timed only by sign-off. The timing views of
the top were not read back anywhere.

Top route 2
-----------

Run at commit 26368ea, after three changes that the first route called for:

* RTL (f94d81b). Each host's BIRsp pointers and ready now have a clock gate
  of their own, enabled by that host's valid and buffer state, and the
  hosts' BISnp credit returns are registered on the free clock. Neither
  control gate's enable reads a host pin any more. The top bench, its
  coverage (99.9% of lines, 99.2% of branches) and its mutants (26 of 30,
  16 of 20 in control) pass on the new RTL.
* The partition's timing views are written without its 5% derates, which
  the top applies again to every arc of the model (found by the flat timing
  check).
* The partitions' views come from the routed partition of commit 85920bb,
  whose clock insertion is 275 ps at SS.

=====================  ==========  ==========  ==========  ==========
figure                 placement   tree        global      detailed
                                               route       route
=====================  ==========  ==========  ==========  ==========
SS setup WNS           -19.2 ps    -57.6 ps    -23.4 ps    -24.7 ps
SS setup TNS           -37 ps      -751 ps     -327 ps     -49 ps
FF hold WNS            +11.7 ps    +6.4 ps     +7.8 ps     +5.2 ps
router markers         n/a         n/a         n/a         96
=====================  ==========  ==========  ==========  ==========

The clock-gate enables are gone from the failing list. What is left after
routing is three partition readys on their way to the west edge::

    start -> end                                   worst_ps endpoints
    u_port7/req_ready -> host_req_ready[15]           -24.7        1
    u_port3/req_ready -> host_req_ready[7]            -15.4        1
    u_port7/req_ready -> host_req_ready[14]            -9.2        1

These are the two east partitions of each row, farthest from the west
edge. The global route leaves 27 gcell edges one track over the router's
adjusted capacity, all with free tracks, and the 96 router markers are of
the same kind as in route 1 (M5 spacing to the partition abstract's pin-edge
obstruction). The stages took 409 s from synthesis to the trial IR run, with
the clock tree the longest at 159 s.
