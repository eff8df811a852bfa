Partition global-route overflow
===============================

``fch_port`` (75.6 x 140.4 um, two SRAMs on the west side) ends its global
route with 5 gcell edges one track over the adjusted capacity after repair,
and 6 after the first route, none short of real tracks. We rebuilt the
partition from global placement at 60b6f70 (the layout of 23c1f85) in a copy of its build folder, and
it gave the same guides (same hash) as the build it was copied from, so the
figures below come from a deterministic flow.

Cause
-----

Every edge is horizontal and lies in the south third, where the partition's
signals get no M6:

* Three edges lie at x 32 to 49 um, y 26 to 32 um. In the band the horizontal
  routes have M2 and M4 only, about 70% of the horizontal tracks of the rest
  of the core (the router counts 284,422 M2, 308,021 M4 and 242,350 M6
  resources over the die before derating). The
  placer still fills the band to the die's target, and more densely than the
  rest: 0.60 on average against 0.55 after global placement, and 0.71 round
  the AO32 and AO332 mux cones at the congested edges.
* Two edges lie in the first gcell row at x 45.6 and 54.2 um. The south edge
  carries 411 pins at 0.144 um pitch, and the port and hold buffers take the
  first 2 um of rows from 0.52 after global placement to 0.81 (0.94 to 1.00
  between x 46 and 71 um) after the global-route repair.

The router is not at fault. With 100 congestion rounds in place of 50 it
stops at the same 6 edges after its sixth round.

Attempts
--------

A partial placement blockage over the band (``BAND_MAX_DENSITY`` in
``flow/port/config.mk``) lowers the band's density during global placement
alone. Note that the placer counts the blockage against its target, so 80
holds the band near 0.8 x 0.70. The legalizer takes a partial blockage as a
full one, so the blockage is removed after global placement.

============================  ==========  ==========  ==========  ==========
figure                        60b6f70     a003dcb     21be624     96a618a
                                          band 80     band 80,    band 90,
                                                      gate held   gate held
============================  ==========  ==========  ==========  ==========
band density, global place    0.60        0.53        0.53        0.56
mux cones, global place       0.71        0.55        0.55        0.64
overflow, first route         6           0           0           1
overflow, after repair        5           0           3           1
groute SS setup WNS           +2.4 ps     -39.5 ps    -37.7 ps    -8.0 ps
groute SS setup TNS           0           -67.0 ps    -127.4 ps   -12.1 ps
groute worst hold             +10.04 ps   +10.07 ps   +10.06 ps   +10.14 ps
route SS setup WNS            +6.1 ps     -11.6 ps    not run     +7.3 ps
route worst hold              +8.99 ps    +10.07 ps   not run     +8.97 ps
router markers                0           0           not run     0
utilization                   68.0%       68.1%       68.1%       67.9%
instances                     43,844      43,992      44,039      43,823
============================  ==========  ==========  ==========  ==========

The route of 96a618a was run although one edge is left, for its timing.

* Band at 80 (a003dcb) clears every edge, but the root gate enable misses
  by 39.5 ps after the global route and 11.6 ps after detailed routing::

      -39.5	dev_bisnp_valid	u_root_gate.u_icg/ENA

  ``ROOT_GATE_AT`` (37.8, 70.2) lies inside u_bank1 (x 30.78 to 47.5 um), and
  the tree builder moves the gate anyway. It took the gate to the channel at
  (27.6, 63.2) on the rebuild and east of u_bank1 to (50.1, 61.3) here, 27 um
  from the cell that drives its enable.
* Holding the gate in the channel (21be624) keeps it there, but the repairs
  rebuilt the valid and reset masking through a NAND2 on the north edge, and
  the enable still misses by 37.7 ps. Three edges come back after the repair.
* Band at 90 with the held gate (96a618a) leaves one edge beside the south
  pin rows (x 21.66 um, y 1.14 to 2.28 um) and -8.0 ps at two device-valid
  endpoints after the global route, which detailed routing meets (+7.3 ps).

The congestion reports of an earlier run stayed in the stage folder when the
router wrote none, so they looked current after attempt 1. A clean build
folder, as in CI and the release run, is not affected. The fix (removing
them in ``groute.tcl`` before routing, f2bad3a on the attempts' branch) was
not taken into the release, whose layout scripts stay as signed off.

Result
------

No attempt gives zero overflow with timing met at the global route. Only the
band at 80 leaves no overflow, and its root gate enable fails at every stage.
The root gate enable is the partition's most placement-sensitive path. It
met on the rebuild and missed by 37.7 to 39.5 ps with the band at 80, so a
band setting can be judged only once that path is made robust.

Not checked
-----------

The ECO, fill, GDS, views, equivalence and sign-off were not run on any
attempt. The detailed route of 21be624 was not run, and none of the attempts
was tried with a second placement seed. The pin-edge strip and cell padding
in the band were not tried.

Attempts after release 1.1
--------------------------

Four more probes, each rebuilt from the floorplan in a copy of the release
1.1 build folder (partition route 11, commit 7b6ff3b) at four threads. None
was taken further than the ECO stage, and none was kept.

* Reference re-read (local branch probe-reference, f5d6c34). The port
  delays count from the register whose clock arrives nearest the mean
  (``at_mean_arrival`` in the SDC), and every stage read the SDC before it
  set any parasitics, so that register was chosen on the cells' delays
  alone. The probe reads the SDC again each time a stage behind the tree
  sets new parasitics.
* Pin-edge keep-out, four rows (local branch probe-pin-edge, 199efa2). The
  two pin-edge edges lie in the first gcell row beside the spine's pins,
  where port and hold buffers fill the rows to 0.81 and more. A hard
  placement blockage over the first four rows (1.08 um, two gcell rows),
  cut round the taps and end caps, keeps every cell out of them.
* Pin-edge keep-out, two rows (0.54 um).
* Both the re-read and the four-row keep-out.

============================  ==========  ==========  ==========  ==========  ==========
figure                        release     re-read     keep-out 4  keep-out 2  both
                              1.1
============================  ==========  ==========  ==========  ==========  ==========
overflow, first route         6           6           1           5           1
overflow, after repair        5           1           1           5           1
groute SS setup WNS           +2.4 ps     -6.1 ps     -12.3 ps    -34.5 ps    -16.9 ps
route SS setup WNS            +6.1 ps     +0.7 ps     -8.8 ps     -4.0 ps     -5.7 ps
after the ECO stage           +6.1 ps     +0.7 ps     +2.1 ps     -4.0 ps,    +7.7 ps
                                                                  fails
route worst hold (FF)         +9.0 ps     +7.2 ps     +9.8 ps     +9.5 ps     +9.7 ps
router markers                0           0           0           0           0
utilization                   68.0%       68.0%       68.0%       68.1%       67.9%
============================  ==========  ==========  ==========  ==========  ==========

* The four-row keep-out clears both pin-edge edges and the three in the
  band's middle. One edge is left at x 47.9 um, y 43.9 um, just inside the
  band's north edge (46.8 um), in both runs that have it.
* Two rows move the pin-edge congestion no further than the next gcell row
  and leave four edges at x 65 to 68 um, y 94 to 96 um.
* Every keep-out run misses at the global route on the device valids into
  the root gate enable and the tracker (``dev_cpl_valid[1]`` to
  ``u_root_gate.u_icg/ENA``, -12.3 ps with four rows, -34.5 ps with two),
  the path that also failed the band blockages above. The ECO mends the
  four-row runs after detailed routing but not the two-row one, whose miss
  it finds no edit for.
* The re-read leaves one edge after repair (x 53.6 um, y 0.6 to 1.1 um, at
  the pin edge) but moves the worst path to ``req_ready`` at +0.7 ps after
  detailed routing, 5.4 ps less than the release.

The row ``fch_port_groute_overflow`` stays at 5 edges. The keep-out is the
first change that takes the pin edge and the band's middle to zero, and
what stands between it and a layout that closes is the root gate enable's
sensitivity to placement, which no attempt has addressed.

Attempts after release 1.2
--------------------------

Each probe below changed one thing against commit 4c1b79a and rebuilt the
partition from the stage it touches, in a copy of a build that repeats the
release 1.2 layout exactly (6 edges, then 5 after repair). All ran at four
threads through the ECO stage; none of them was signed off.

We first counted what the repair puts next to the spine pin edge. In the
first 2.3 um of rows between x 44 and 62 um the cells fill 100% of the
rows after the global-route repair: 72 hold buffers, 68 output buffers and
18 input buffers. Of the partition's 2,545 hold buffers, 347 pad an input
port, and 157 of them pad ``req_hdr``. The partition pads those inputs
because its minimum input delay on the spine side was 0 ps, while the
routed top (``make budgets-top`` on release 1.2) holds every spine input at
least 19.5 ps past the partition's mean clock arrival at FF.

===============================  =====  ========  ========  ========  ========  ========
probe                            first  repaired  groute    route     ECO       route hold
                                                  WNS (ps)  WNS (ps)  WNS (ps)  FF (ps)
===============================  =====  ========  ========  ========  ========  ========
release 1.2 rebuilt              6      5         +2.4      +6.1      +6.1      +9.0
route without timing weights     1      3         +3.3      +6.1      +6.1      +8.6
the same, routability placement  8      4         -32.8     not run   not run   not run
the same, four-row keep-out      1      1         -15.3     -12.2     +1.0      +9.7
spine minimum +10 ps             3      1         -7.7      +5.6      +5.6      +8.6
the same, unweighted route       2      1         -12.1     +0.4      +0.4      +10.1
the same, band at 90%            0      1         +2.6      +6.2      +6.2      +7.6
the same, band at 95%            0      2         -4.6      +7.9      +7.9      +9.3
band at 90%, unweighted route    1      1         +2.6      +8.7      +8.7      +6.5
band at 90%, delay cells         1      0         -11.7     -8.2      +5.3      +6.8
spine minimum, delay cells       3      2         -24.5     -15.8     +0.1      +9.5
band 90%, delay cells, min 0     0      2         -17.8     -13.5     +8.0      +9.6
the same, unweighted route       0      2         -26.2     -17.9     -25.5     +6.3
the same, band at 85%            0      2         -29.4     -6.3      +0.8      +10.0
the same, four-row keep-out      0      0         -29.7     -14.6     -2.4      +8.1
the same, two-row keep-out       0      0         -20.7     -19.5     +3.8      +9.2
===============================  =====  ========  ========  ========  ========  ========

"Band at 90%" is the blockage and the held root gate of the earlier
attempts (a003dcb, 21be624, 96a618a); "delay cells" frees the kit's HB1xp67
to HB4xp67 for hold repair alone; "unweighted" routes the first global
route with ``-critical_nets_percentage 0``. The global-route and route
misses are the root gate enable again (``dev_bisnp_valid`` and
``dev_cpl_valid[1]`` to ``u_root_gate.u_icg/ENA``), which the ECO stage mends in
every kept probe.

* Routing without timing weights helps the first route (6 to 1 edges) but
  not the repaired one, and the repair's own cells at the pin edge bring
  the edges back. A second full route after the repair left 4.
* The spine inputs' minimum of +10 ps takes the ``req_hdr`` hold buffers
  from 157 to 35 and clears the pin edge in the first route. With the
  band held at 90% the first route has no edge left, and with the delay
  cells, which pad hold in fewer cells, the repaired route has none either.
  The sign-off command's constraint check refuses an input minimum above
  0 ps, though, so that minimum was taken back (bf7c95a), and the same set
  without it leaves two edges at the pin edge (x 54 to 59 um, y 0 to 4 um).
* Keeping the first rows along the pin edge free of cells clears those
  two. Four rows left -2.4 ps after the ECO stage; two rows (0.54 um) end
  with no edge over the adjusted capacity in either route, and the ECO
  stage mends the three scan inputs that miss after detailed routing
  (``scan_in[10]`` into the tracker, -19.5 ps). The band at 90%, the held
  root gate, the delay cells and the two rows went into the flow (commits
  c6ca163, 212b28e and fb4f3bd), and the release 1.3 run repeats the last
  row.
