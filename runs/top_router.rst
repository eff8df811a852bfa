Top router findings: pin-edge markers and global-route overflow
===============================================================

``fch_top`` places eight ``fch_port`` partitions, read as their abstract
(``build/fch_port/views/fch_port.lef``), in two rows beside the spine
region. Each partition has 411 M5 pins on its spine edge and 280 on its
device edge, 0.024 um wide and 0.084 um deep, mostly at a 0.144 um pitch.
The top's router left two findings that the merged layout does not have:
M5 spacing markers at those pins, and gcell edges one track over the global
router's adjusted capacity. All runs below are the full top flow from
synthesis at 4 threads. The screens read the routed DEF of top route 6
with another abstract and have the router check it without routing, and the
global-route probes rerun ``global_route`` alone on a stage's database.

Pin-edge markers
----------------

On top route 6 the router left 104 markers, all of this kind::

    violation type: Metal Spacing
        srcs: net:net30062 inst:u_port0
        bbox = (42.0720, 266.7600) - (42.0960, 266.8440) on Layer M5

``write_abstract_lef`` grows and merges the partition's shapes, so the M5
obstruction along each pin row is one wide rectangle (``RECT 0.144 0
44.712 0.084`` and more behind it). By the M5 spacing table a shape wider
than 0.025 um needs 0.072 um, so a top wire on a pin's track is too close to
the obstruction right beside the pin. In the layout the neighbours of a pin
are the partition's own wires, 0.024 um wide, which need 0.024 um, and their
tracks are free for 0.1 to 0.4 um behind the pins.

The first attempt (0ff6afd, top route 7) cut an opening into the merged
obstruction at each pin, the pin's width plus 0.024 um on each side and
0.15 um deep. The walls of each opening were still wide, so no planar
landing on M5 was clean (the device-edge markers stayed, two per pin). The
router then reached the pins by a V5 via from M6 inside the opening, where
the partition's band leaves M6 free, with every via of a row on the same M6
track::

    net30062: M6 (42.000 266.832) to (42.108 266.832), VIA56 at (42.108 266.832)
    Cut Short net:net30062 obstruction: 42.0960 266.8160 42.1200 266.8480 V5

The vias lay in the route stage's V5 strip, and neighbouring landings
shorted on M6 at the 0.144 um pin pitch. Of the 20,740 violations, 4,017
were V5 cut shorts against that strip, 2,549 M6 shorts and 1,714 M6
end-of-line keep-outs in the pin rows, and 8,868 M5 spacings against the
walls, nearly all at y 266.5 to 266.9 (north row, spine edge) and at the
device edges.

The fix keeps the merged abstract but draws M5 as laid out along the pin
edges:

* ``views.tcl`` writes a second abstract with ``-bloat_factor 0``, which
  keeps the layout's own shapes.
* ``flow/port/abstract.py`` takes the merged obstruction beyond 0.3 um of
  the south and north edges and the layout's M5 shapes within it. The
  top's wire ends inside the 0.084 um pin, and the merged shapes start
  0.3 um in, well past the 0.072 um it needs.
* A strip of minimum width on M4 and M6 runs along the middle of each pin
  row, so that no via can land on a pin. At minimum width it needs only the
  minimum spacing, and the top's wires along the edge outside keep their
  tracks. A first version closed the whole 0.084 um depth and, being wide,
  would have cost the top the M4 and M6 tracks next to the edges (146
  markers on the wires of route 6).
* The script fails when an obstruction lies within the spacing of a pin's
  landing. ``make abstract-fault`` gives it the merged abstract alone, and
  it fails on ``birsp_data[0]``.

=============================================  ========  ===============
abstract (screen on top route 6's wires)       size      markers
=============================================  ========  ===============
merged, as written before                      0.3 MB    104 (all M5)
``-bloat_factor 0``, all shapes                53 MB     0
``-bloat_factor 1``                            32 MB     0
joined, M4 and M6 closed to the pin depth      0.4 MB    146 (M4, M6)
joined, minimum-width strips (committed)       0.4 MB    69 (M4, M6), 0 on M5
=============================================  ========  ===============

The 69 left in the last screen are route 6's own wires on the tracks that
the strips now take, and a new route keeps off them. Top router trial 1 routed to 0
violations, and the route checks of every partition read 0 markers.

Global-route overflow
---------------------

The global router stops once no gcell edge is short of real tracks and
reports what is left above the capacity less ``TOP_GRT_ADJUSTMENT``. We sorted the 60 edges of the first global
route of router trial 1 by the layer that holds them, from the route guides:

===============================================  =====  =================================
class                                            edges  layer and nets
===============================================  =====  =================================
strap rows in the spine and west column          25     M4, one clock net each
corners of partitions 4 and 0 (x 39 to 42)       16     M6, the only layer into the band
west edge (x 1 to 6, y 106 to 125, 303 to 304)   10     M3, M5 and M7, repeater chains
spine entrance and west column                   9      M2 and M4
===============================================  =====  =================================

* Strap rows. Where an M3 pair crosses an M6 pair, the VDD and VSS stacks
  to M6 stood in one gcell and left one M4 track between them, which the
  25% adjustment rounds to none. Clock nets keep to M4 to M6, and along an
  M6 strap M4 is all they have. Every clock trunk along a strap row
  counted one track over at each M3 pair (``clknet_0__014654_`` at x 121 to
  143, y 190.38).
* Corners. Cells in the west column beside partitions 4 and 0 and in the
  channel between partitions 4 and 5 reach the spine stages over the
  partitions' bands, where the top has M6 alone (6 tracks a gcell after the
  adjustment). Before the clock tree these corners are the whole overflow:
  17 edges on the placement of router trial 1, all at x 30 to 46, y 135 to 147 and
  266 to 271.
* West edge. About 200 repeater chains carry the south host returns from
  their pins (y 100 to 137) up the west column to their logic at y 150 to
  190. Below the spine this column is the only way up, and at its top they
  cross the west stage of partition 4's lanes, whose region starts at
  y 137.79.

What we tried:

======================  ==========================================  ==========================  =================
attempt                 change                                      first / repaired global     run time
                                                                    route, edges over
======================  ==========================================  ==========================  =================
top route 6             merged abstract (before)                    29 / 26                     not kept
top route 7             opened abstract (0ff6afd)                   28 / 22                     route failed
router trial 1          joined abstract (92e9423)                   60 / 32                     626 s to route
region probe            west region cut to the spine's height       43 before the tree (17)     place only, 78 s
adjustment probe        0.15, 0.20, 0.30 on router trial 1's tree   18, 44, 172 (60 at 0.25)    7 s each
iteration probe         ``-congestion_iterations 50``               60                          7 s
router trial 2          M3 pair 0.594 um apart (329e84c)            31 / 31                     499 s to route
router trial 3          VSS strap halfway between VDD straps        71 / 38                     609 s to route
======================  ==========================================  ==========================  =================

Run times are those of the stages from floorplan to detailed route. Top
router trial 4 (6c9a65c) is router trial 2's flow with the exact abstract written by
``-bloat_factor 0`` alone: it gave the same global route, edge for edge,
and the same slacks after global and detailed route and after the ECO,
so the flow repeats and the joined abstract is unchanged.

* The region probe moved the west stages beside the spine, which took the
  corners' traffic to the spine's own entrance at x 41.0 to 41.6 (y 147 to
  155 and 258 to 266). We kept the middle third.
* The adjustment changes only where the residue is counted, and the
  router does not iterate further on it. We kept 0.25.
* Region adjustments on M4 over the 4,360 stacks changed nothing in the
  global route, so the stacks were moved instead.
* Top router trial 2 separated the VDD and VSS stacks into two gcell columns. The
  clock nets in strap rows fell from 25 to 13 edges, and the 13 sat on the
  edge between the two columns, which sees both stacks. Top router trial 3 then
  put the VSS strap halfway between VDD straps, so that no two gcells side
  by side hold both, and the clock edges in strap rows rose to 36. The
  count follows where the clock tree's trunks run rather than how the
  stacks stand, because a single stack leaves a strap row's gcell with no
  M4 after the adjustment. We kept the spacing of router trial 2, the one run that went
  through the ECO check, and put the strap back there after router trial 3.

Timing
------

==================  ===========  ===========  ===========  ===========  ===========
figure              route 6      route 7      trial 1      trial 2      trial 3
==================  ===========  ===========  ===========  ===========  ===========
GR setup WNS (SS)   -13.4 ps     -20.2 ps     -46.3 ps     -20.2 ps     -42.3 ps
GR setup TNS        -84.0 ps     -773.5 ps    -624.9 ps    -929.8 ps    -1,325.7 ps
GR hold (FF)        +8.4 ps      +8.3 ps      +7.7 ps      +7.7 ps      +7.5 ps
DR setup WNS        -1.7 ps      no SPEF      -15.7 ps     -14.6 ps     +0.1 ps
DR setup TNS        -1.7 ps      no SPEF      -76.5 ps     -14.6 ps     0.0 ps
DR hold (FF)        +4.2 ps      no SPEF      +6.2 ps      +4.0 ps      +6.9 ps
setup after ECO     not kept     not run      -19.7 ps     +1.5 ps      not run
router markers      104          20,740       0            0            0
==================  ===========  ===========  ===========  ===========  ===========

The worst paths of routes 8 and 9 are host inputs into ``u_birsp_route``
and ``g_spine[6]``. On router trial 1 the capturing register's clock is 56 ps
ahead of the mean arrival (456.1 against 512.0 ps), and the tree's spread
after global route is 53.9 ps against 46.6 ps on route 6. Neither change
touches the clock tree's settings or the timing views, so we read the spread
of these figures as the placement's draw, not as a cost of the changes. Route 8 failed the
ECO check with 7 endpoints, router trial 2 passes it, and router trial 3 met setup
straight after detailed route.

What is left
------------

* Top router trial 2 ends its global route with 31 edges one track over the
  adjusted capacity, none short of tracks: 15 vertical edges at x 4 to
  12.5, y 136.8 to 138.5 (the west-edge chains meeting the west stage's
  region), 11 clock nets in strap rows, 2 at the corner of partition 0 and
  3 more. The detailed route closes on all of them.
* The strap-row residue needs the clock trunks kept off the M6 strap rows,
  or M4 left at the stacks (M3 meeting M6 at fewer crossings, or clocks
  allowed a gcell of M2). Moving the stacks did not do it (routes 9 and 10).
* The corner class needs the traffic from the west column's south end and
  the channel between partitions 4 and 5 kept out of partition 4's band.
* The west-edge class needs the south returns' logic or pins to move, or a
  layer for their chains over partition 4. We have not tried either.
* The IR trial reads 2.11% on VDD and 2.30% on VSS on router trial 1 (the old M3
  straps), 2.01% and 1.98% on router trial 4 (router trial 2's layout) and 2.09% and
  1.95% on router trial 3, against 2.21% and 1.90% in the last trial on main. The
  2.11% and 2.30% first given for router trial 2 were read from a trial that had
  not been rerun on its placement. The sign-off IR check was not run.
* The sign-off command was not run on any of these layouts.

Sign-off routing check on the joined abstract
---------------------------------------------

The sign-off command's routing check on top route 11 (its partial run 4)
failed on 8,464 M5 end-of-line keep-outs between top wires that end on a
partition pin and ``inst:u_portN``. The exact view lists each pin's own
metal as an obstruction as well (``RECT 46.512 0 46.536 0.084`` under pin
``birsp_ready``), so every landing ends on an obstruction of the instance;
the merged abstract hid this under its wide rectangle, and the router's own
check does not model the rule against an instance.

One attempt dropped from the joined obstruction every exact shape that lies
inside a pin (top route 12, not committed). Detailed routing again ended
with no marker, but the perturbed placement left 86 gcell edges over after
global route and four setup misses after the ECO stage (-3.4 ps on BIRsp
entry gates), so the stage failed and the routing check was not run on it.
The attempt was backed out; stating the pins' own metal once, as pin and
not as obstruction, stays the fix to make, with the top's timing closed
around it.

Pins grown over their own metal (top routes 13 and 14)
-------------------------------------------------------

The exact view draws each edge pin's metal a little longer than the pin
(``RECT 2.544 140.293 2.568 140.4`` against the pin's ``140.316`` to
``140.4`` on ``dev_grant_rec[5]``). Route 12 had dropped only the shapes
inside a pin, so the part beyond it would still have put two corners into
every landing's keep-out, which reaches 48 nm past the line end. The
joining script now moves every exact M5 shape in a pin's column that
touches the pin into the pin itself (commit f765391): 677 shapes into 437
pins, the rest of the obstruction as before, and the landing check and
its fault run unchanged.

=====================================  ==============  ==============
figure                                 top route 13    top route 14
=====================================  ==============  ==============
sign-off routing check (``--only``)    passed, 6 of 6  not run alone
router markers after detailed route    0               0
router markers after fill              32              29
gcell edges over after repair          39              15
setup after detailed route (SS)        +2.0 ps         +13.6 ps
hold after detailed route (FF)         +6.7 ps         +5.6 ps
ECO edits                              none            none
=====================================  ==============  ==============

The routing check ran on route 13 with its own output folder and passed
in 984 s. Route 14 is the same flow on the partition of commit a329582
(new port budgets), and its routing check is part of the release run.

The markers after fill are all the top grid's VDD via stacks (M4 to M6,
from the M3 straps to the M6 straps) at the east edge of ``u_port2`` and
``u_port6``, against the partition abstract's merged obstruction. A probe
of the merged GDS of route 14 found no partition shape on M4, M5 or M6
within 0.3 um of any of the 29 markers and no spacing under 40 nm in
those windows, so they come from the merged abstract only. They stay in
signoff/pending, since the router's check is not clean.

Keep-outs except the supply nets (top route 15)
-----------------------------------------------

Read again on the rebuild of route 14, the 29 markers after fill name an
obstruction without an instance (``srcs: net:VDD obstruction:``), so they
are not the abstract's. They are the top's own keep-outs, which the
floorplan draws over each partition on M2 to M5 and over two thirds of it
on M6. The M3 strap pair's pitch of 5.4 um puts a VDD strap at x 284.283 um,
27 nm east of ``u_port2`` and ``u_port6`` (edge at 284.256 um), and the grid
keeps pieces of it beside the partition where M6 straps end on it. Each of
their via stacks (M3 to M6) then stands 27 to 49 nm from a keep-out edge.
The partition itself keeps its M4 and M5 metal 0.19 and 0.26 um inside
that edge, so the merged GDS is clean there, as the probe of route 14 had
found.

The keep-outs are meant for the router's signal wires; the grid keeps its
own halo round each partition. They are now drawn to except the supply
nets (commit 95f7f7c). Since the router's check no longer sees them for
the supply, the route check of the top reads every keep-out layer of every
partition copy from the routed DEF and fails on any signal shape inside
one (40 areas in one read, 52 s on the top).

=====================================  ==============  ==============
figure                                 top route 14    top route 15
=====================================  ==============  ==============
router markers after detailed route    0               0
router markers after fill              29              0
signal shapes in the keep-outs         not checked     0 on M2 to M6
setup after detailed route (SS)        +13.6 ps        +13.6 ps
hold after detailed route (FF)         +5.6 ps         +5.6 ps
gcell edges over after repair          26              26
=====================================  ==============  ==============

The netlist after fill is the same as route 14's. The same check of the
flagged keep-outs on route 14's database (the router's check alone, with
the flag set by script) read 0 markers, against 29 with the keep-outs as
they were.

Overflow after release 1.1
--------------------------

Two later runs bear on the overflow, each rebuilt in a copy of a build
folder at four threads.

* The estimate probe (16aea5d, kept as release 1.2's layout; "Top
  global-route setup") changes only the global route stage's estimates.
  With less hold and setup repair behind them, the first route ends with
  17 edges and the repair with 13: 10 vertical at the west edge (x 0.6 to
  12 um, y 103 to 142 um and one at y 275 um) and 3 horizontal at the
  spine's west entrance and at x 218 um.
* Pin order probe (fba6577 on the local branch probe-pin-order, on the
  estimate probe; not kept). The nets over the west-edge edges of the estimate probe are mostly the south hosts' BIRsp
  inputs on their way from pins at y 99 to 114 um up to the BIRsp route in
  the spine (43 of 177 net names on the ten vertical edges), then repeater
  chains of the request lanes' west stage and the snoop outputs. The probe
  put every host's BIRsp valid, data and ready pins at the end of its third
  next to the middle third, and the other returns beyond them. The vertical
  edges went (0 after repair), but the BIRsp nets then run east along
  their own rows into the spine: the first route ended with 52 edges and
  the repair with 17, all horizontal, at x 19 to 95 um, y 174 to 234 um and
  one at x 148 um. Detailed routing met +13.1 ps at SS and +3.3 ps at FF.

A vertical count of the release 1.1 guides across the column (x 0 to
41 um) shows why the west edge stays near its capacity: 1,583 nets cross
y = 137 um and 1,656 cross y = 141.6 um, about 95% of the column's
adjusted vertical tracks there, and the densest gcells (27 to 31 nets
against 27) are those within 12 um of the pins, while the rest of the
column carries 15 to 25. Most of the crossing nets are the request lanes'
own west-stage logic around the boundary of the middle third (about 1,000
of 1,749 at y = 141.6 um) and the return paths of the outer thirds. The
column is 41.04 um, the one width below 82 um on both the 0.432 um
placement grid and the 0.57 um gcells; a wider column needs the gcells
aligned to the partitions in another way, which was not tried.

Attempts after release 1.2
--------------------------

Each probe changed one thing against commit 4c1b79a and reran the top from
the stage it touches, at four threads, in a copy of a build that repeats
release 1.2 exactly (17 edges after the first global route, 13 after the
repairs, +4.7 ps at global route and +19.5 ps after detailed routing). The
counts are the first route, the route after the first repair and the final
one; the slacks are setup at SS and hold at FF.

============================================  ===========  =========  =========  =========  =========
probe                                         edges        groute     route      route      cells
                                                           WNS (ps)   WNS (ps)   hold (ps)
============================================  ===========  =========  =========  =========  =========
release 1.2 rebuilt                           17, 16, 13   +4.7       +19.5      +7.8       113,523
first route without timing weights            6, 14, 8     -19.1      +15.2      +7.3       113,867
the same, weights back for the repairs        6, 22, 21    -6.2       +17.8      +4.0       114,014
delay cells for hold repair                   23, 21, 21   +5.2       +10.2      +8.3       105,288
delay cells for hold repair alone             14, 22, 9    +5.7       +15.0      +6.5       105,565
the same, clock on M2 to M6                   23, 19, 14   +11.3      +17.7      +1.9       102,946
the same, tree rule on half the levels        7, 11, 17    +0.9       not run    not run    not run
the same, tree rule on the root alone         2, 5, 7      +2.6       +10.1      +6.5       107,051
with the partition of 0e54f99                 5, 9, 5      +10.7      +12.6      +8.2       102,240
with the partition of fb4f3bd (release)       21, 6, 1     +9.6       +29.8      +8.7       103,069
============================================  ===========  =========  =========  =========  =========

The rows above the last two run on the release 1.2 partition; the last two
run on partitions of the attempts in "Partition global-route overflow",
whose views and abstract differ. On the partition of 0e54f99 the same top
without the tree rule ended with 18 edges.

Global-route-only probes on the release's clock-tree database gave 22, 25
and 24 edges with the south hosts' BIRsp chains (1,490 nets) held to M6-M7,
M5-M7 and M4-M7 against 17 in release 1.2, and 3,455 with every return bus on
M6-M7, because the column's M7 is far too small for them.

* The west column held 14,600 hold buffers, nearly all on the request
  header inputs: each ``host_req_hdr`` bit waits at FF for the 5% derates
  on its reference's early arrival and its capturing flop's late one (44 ps)
  plus 8 ps of uncertainty, which four or five BUFx2 and BUFx4 pad. The
  kit's delay cells give about twice a buffer's delay for their area, and
  with them the top has 8,000 fewer cells. Freed for every repair they
  slow setup paths too, so they are freed for hold repair alone.
* The strap-row class was the clock trunks: with the partitions over a
  quarter of the core the tree builder puts its double-spacing rule on
  every level, and a trunk along an M6 strap row took the last M4 track.
  With the rule on the root alone the class went.
* The west-edge class stays, down to one edge in the release 1.3 layout
  (x 0.6 um, y 124.8 um, 28 tracks used against 27). Its nets are the
  south hosts' BISnp data outputs, BIRsp data inputs and credit outputs,
  whose repeater chains run up the column next to the pins, and the cut at
  y 125 um carries them all.
  The guides show 36 to 50 tracks a gcell within 10 um of the pins against
  15 to 20 at x 25 to 40 um, so the column has room that the pattern routes
  do not use, and the router stops once no gcell is short of real tracks.
* A probe on the release 1.3 layout kept a 2.28 um strip beside the
  end caps (x 0.97 to 3.25 um, y 60 to 140 um) free of cells, so that the
  chains' repeaters stand further in. Its first global route had no edge
  over the adjusted capacity, but the repairs put 16 and then 12 back, with
  +30.3 ps at SS and +6.0 ps at FF after detailed routing, so it was not
  kept.
