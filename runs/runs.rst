Runs
====

One row for each run that reached a stage worth keeping. Times are at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 25 ps of setup
uncertainty. WNS and TNS are setup, hold is the worst hold slack (at the
fast corner once a tree is built), with ideal clocks before the clock tree
and extracted wires after detailed routing. Overflow is the global
router's, in tracks, and DRC the router's own markers.

.. list-table::
   :header-rows: 1
   :widths: 14 9 8 9 9 9 8 9 8 14

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - port trial 1
     - 201d44a
     - fch_port
     - placement
     - -20.8
     - -180
     - +7.4
     - not run
     - not run
     - 6,693 (63.1%)
   * - port trial 2
     - a3bfc87
     - fch_port
     - placement
     - 0.0
     - 0
     - +16.9
     - not run
     - not run
     - 6,657 (62.8%)
   * - port route 1
     - ae2668f
     - fch_port
     - detailed route, GDS
     - +20.0
     - 0
     - +10.1
     - 0
     - 0
     - 7,197 (67.8%)
   * - top trial 1
     - 287ad1f
     - fch_top
     - global route
     - -43.2 placed, -62.9 routed
     - -212 placed
     - +10.0
     - 310
     - not run
     - 93,152 (65.7%)
   * - top trial 2
     - a3bfc87
     - fch_top
     - global route
     - -4.7 placed, -32.4 routed
     - -12 placed
     - +11.1
     - 302
     - not run
     - 93,152 (65.7%)
   * - port route 2
     - 85920bb
     - fch_port
     - detailed route, GDS, whole sign-off (SIGNOFF PASS)
     - +24.6 (sign-off)
     - 0
     - +8.8 (sign-off, FF)
     - 0
     - 0
     - 7,187 (67.7%)
   * - top floorplan edits
     - 4c071a4
     - fch_top
     - global route (trial, no repair)
     - -47.8 placed, -51.0 routed
     - -121 placed
     - +10.1
     - 1 edge over adjusted capacity, none short
     - not run
     - 93,070 (60.7%)
   * - top route 1
     - 97a4a8d
     - fch_top
     - detailed route, GDS, views
     - -122.6 (sign-off -131.3)
     - -1,896
     - +7.1 FF (sign-off +3.7)
     - 5 edges over adjusted capacity, none short
     - 120 (sign-off 0)
     - 95,728 (62.4%)
   * - top route 2
     - 26368ea
     - fch_top
     - detailed route, fill, GDS, views
     - -24.7
     - -49.4
     - +5.2 FF
     - 27 edges over adjusted capacity, none short
     - 96 (sign-off 0)
     - 95,171 (61.5%)
   * - top route 3
     - e45d425
     - fch_top
     - detailed route, fill, GDS, views
     - -23.8
     - -45.5
     - +5.0 FF
     - 22 edges over adjusted capacity, none short
     - 96 (sign-off 0)
     - 95,618 (62.4%)
   * - top route 4
     - b031d8a
     - fch_top
     - detailed route (stopped)
     - -170.2 global route
     - -30,391 global route
     - -0.4 global route
     - 15,267 tracks on 12,433 edges
     - 3,316, extraction refused
     - not reached
   * - top route 5
     - 898a173 without the queue's reset term
     - fch_top
     - detailed route
     - -1.7
     - -1.7
     - +4.2 FF
     - 29 edges
     - 104
     - 98,383 (64.2%)
   * - top route 6
     - 898a173
     - fch_top
     - detailed route, ECO, fill, GDS, views
     - 0.0 (+2.2 in the final report)
     - 0
     - +0.8 FF
     - 58 edges
     - 104
     - 98,441 (64.2%)
   * - top route 7
     - 0ff6afd
     - fch_top
     - detailed route (stopped)
     - -20.2 global route
     - -773 global route
     - +8.3 global route
     - 28 edges
     - 20,740, extraction refused
     - not reached
   * - top route 8
     - 35d8f26
     - fch_top
     - detailed route, ECO, fill, GDS, views
     - -13.3 routed, 0.0 after the ECO (+2.4 in the final report)
     - -27.5 routed, 0 after the ECO
     - +2.3 FF
     - 47 edges
     - 104
     - 98,353 (64.1%)
   * - router trial 1
     - 92e9423
     - fch_top
     - detailed route
     - -15.7
     - -76.5
     - +6.2 FF
     - 60 edges over adjusted capacity (32 after repair), none short
     - 0
     - 98,303 (64.1%)
   * - router trial 2
     - 329e84c
     - fch_top
     - detailed route, ECO
     - +1.5 after ECO (-14.6 routed)
     - 0 after ECO (-14.6 routed)
     - +4.0 FF
     - 31 edges over adjusted capacity (31 after repair), none short
     - 0
     - 98,048 (63.9%)
   * - top route 11
     - 37292f5
     - fch_top
     - detailed route, ECO, fill, GDS, views
     - -20.1 routed, 0.0 after the ECO (+2.0 in the final report)
     - -35.0 routed, 0 after the ECO
     - +4.7 FF
     - 61 edges, 46 after repair
     - 0 (29 after fill)
     - 98,808 (64.4%)
   * - top route 12
     - 37292f5 with the pins' metal out of the abstract's obstruction
     - fch_top
     - detailed route, ECO (stage failed)
     - -50.8 global route, -19.0 routed, -3.4 after the ECO
     - -584 global route
     - +6.7 FF
     - 86 edges
     - 0
     - not reached
   * - port route 8
     - f765391 with the first budget groups
     - fch_port
     - to the ECO stage (failed)
     - -220.1 (port_id into bisnp_data, 550 ps)
     - -41,170
     - +9.3 FF
     - none
     - 0
     - 7,180 with macros
   * - port route 9
     - f765391 with scan pins apart, valids 410 ps
     - fch_port
     - to the ECO stage (failed)
     - -0.7 routed, -0.9 after the ECO (root gate enable, RVT gate)
     - -0.9
     - +8.8 FF
     - none
     - 0
     - 7,180 with macros
   * - port route 10
     - de401ed
     - fch_port
     - detailed route, ECO, final, views
     - +10.5 (LVT gates)
     - 0
     - +9.3 FF
     - none
     - 0
     - 7,216 with macros
   * - port route 11
     - a329582
     - fch_port
     - detailed route, ECO, final, views
     - +6.0 (+2.4 at global route)
     - 0
     - +9.0 FF
     - 5 edges after repair (first given as none; read again on the rebuild at 23c1f85)
     - 0
     - 7,216 with macros (68.0%)
   * - top route 13
     - de401ed (partition route 10)
     - fch_top
     - detailed route, ECO, fill, GDS, views
     - -24.3 global route, +2.0 routed
     - 0 routed
     - +6.7 FF
     - 244 edges, 39 after repair
     - 0 (32 after fill); sign-off routing check passed
     - not recorded
   * - top route 14
     - a329582 (partition route 11)
     - fch_top
     - detailed route, ECO, fill, GDS, views
     - -10.9 global route, +13.6 routed, +13.5 final
     - 0 routed
     - +5.6 FF
     - 15 edges after the first global route, 26 after repair (first given as 15 after repair; read again on the rebuild at 23c1f85)
     - 0 (29 after fill)
     - 98,195 (64.0%)
   * - release run, partition
     - 23c1f85
     - fch_port
     - clean clone through GDS and views, whole sign-off (SIGNOFF PASS, 27 checks)
     - +5.6 (sign-off)
     - 0
     - +8.8 FF (sign-off)
     - 5 edges after repair
     - 0
     - 7,158 cells and macros (67.4%; 68.0% with taps)
   * - release run, top
     - 23c1f85
     - fch_top
     - clean clone through fill, GDS and views, whole sign-off (SIGNOFF PASS, 28 checks)
     - +14.6 (sign-off), -10.9 global route
     - 0
     - +5.6 FF (sign-off)
     - 15 edges, 26 after repair
     - 0 (29 after fill)
     - 98,195 (64.0%)

   * - top route 15
     - 95f7f7c
     - fch_top
     - floorplan through fill, with the keep-outs excepting the supply nets
     - -10.9 global route, +13.6 routed, +13.5 final
     - 0 routed
     - +5.6 FF
     - 15 edges, 26 after repair
     - 0 (0 after fill)
     - 98,195 (64.0%)
   * - top probe, setup margin 15 ps
     - 95f7f7c with TOP_SETUP_MARGIN = 15
     - fch_top
     - clock tree through detailed route (not kept)
     - -39.6 tree, -18.9 global route, +8.5 routed
     - 0 routed
     - +7.3 FF
     - 9 edges, 19 after repair
     - 0
     - 98,255 (64.1%)
   * - top route 16
     - 7b6ff3b
     - fch_top
     - global route with a second setup repair, through fill
     - -8.6 global route, +15.8 routed, +15.7 final
     - 0 routed
     - +5.3 FF
     - 15 edges, 21 after repair
     - 0 (0 after fill)
     - 98,196 (64.0%)
   * - budget probe, partition
     - 7b6ff3b with the third budget setting
     - fch_port
     - synthesis through views (not kept)
     - +7.2
     - 0
     - +9.7 FF
     - 5 edges after repair
     - 0
     - 7,242 cells and macros (68.2%)
   * - budget probe, top
     - 7b6ff3b with the third budget setting
     - fch_top
     - floorplan through fill on the probe partition (not kept)
     - -32.3 global route, +0.3 routed, +0.2 final
     - 0 routed
     - +3.4 FF
     - 34 edges, 31 after repair
     - 0 (0 after fill)
     - 98,212 (64.1%)

   * - release 1.1 run, partition
     - 7b6ff3b
     - fch_port
     - clean clone through GDS and views, whole sign-off (SIGNOFF PASS, 27 checks)
     - +5.6 (sign-off)
     - 0
     - +8.8 FF (sign-off)
     - 5 edges after repair
     - 0
     - 7,158 cells and macros (67.4%; 68.0% with taps)
   * - release 1.1 run, top
     - 7b6ff3b
     - fch_top
     - clean clone through fill, GDS and views (top route 16), whole sign-off (SIGNOFF PASS, 28 checks)
     - +13.5 (sign-off), -8.6 global route
     - 0
     - +5.1 FF (sign-off)
     - 15 edges, 21 after repair
     - 0 (0 after fill)
     - 98,196 (64.0%)
   * - reference probe, top
     - f5d6c34 (probe-reference)
     - fch_top
     - global placement through detailed route on the release 1.1 partition (not kept)
     - -8.9 global route, +13.1 routed
     - 0 routed
     - +5.6 FF
     - 15 edges, 12 after repair
     - 0
     - 98,242 (64.1%)
   * - estimate probe, top
     - 16aea5d
     - fch_top
     - global placement through detailed route on the release 1.1 partition (kept)
     - +4.7 global route, +19.5 routed
     - 0
     - +7.8 FF
     - 17 edges, 13 after repair
     - 0
     - 97,784 (63.8%)
   * - pin order probe, top
     - fba6577 (probe-pin-order)
     - fch_top
     - floorplan through detailed route on the release 1.1 partition (not kept)
     - +20.4 global route, +13.1 routed
     - 0
     - +3.3 FF
     - 52 edges, 17 after repair
     - 0
     - 97,599 (63.7%)
   * - reference probe, partition
     - f5d6c34 (probe-reference)
     - fch_port
     - floorplan through ECO (not kept)
     - -6.1 global route, +0.7 routed
     - 0 routed
     - +7.2 FF
     - 6 edges, 1 after repair
     - 0
     - 7,222 cells and macros (68.0%)
   * - pin-edge probe, four rows
     - 199efa2 (probe-pin-edge)
     - fch_port
     - floorplan through ECO (not kept)
     - -12.3 global route, -8.8 routed, +2.1 after the ECO
     - -22.6 routed
     - +9.8 FF
     - 1 edge, 1 after repair
     - 0
     - 7,221 cells and macros (68.0%)
   * - pin-edge probe, two rows
     - 199efa2 with 0.54 um
     - fch_port
     - floorplan through ECO, which failed (not kept)
     - -34.5 global route, -4.0 routed and after the ECO
     - -4.0 routed
     - +9.5 FF
     - 5 edges, 5 after repair
     - 0
     - 7,232 cells and macros (68.1%)
   * - reference and pin-edge probe
     - f5d6c34 and 199efa2
     - fch_port
     - floorplan through ECO (not kept)
     - -16.9 global route, -5.7 routed, +7.7 after the ECO
     - -5.7 routed
     - +9.7 FF
     - 1 edge, 1 after repair
     - 0
     - 7,205 cells and macros (67.9%)
   * - release 1.2 run, partition
     - dbb9efe
     - fch_port
     - clean clone through GDS and views, whole sign-off (SIGNOFF PASS, 27 checks); layout as release 1.1
     - +5.6 (sign-off)
     - 0
     - +8.8 FF (sign-off)
     - 5 edges after repair
     - 0
     - 7,158 cells and macros (67.4%; 68.0% with taps)
   * - release 1.2 run, top
     - dbb9efe
     - fch_top
     - clean clone through fill, GDS and views (top route 17), whole sign-off (SIGNOFF PASS, 28 checks)
     - +17.3 (sign-off), +4.7 global route
     - 0
     - +7.8 FF (sign-off)
     - 17 edges, 13 after repair
     - 0 (0 after fill)
     - 97,784 (63.8%)
   * - partition probes after release 1.2
     - 4c1b79a
     - fch_port
     - global route to ECO, eleven probes ("Partition global-route overflow")
     - +6.2 to -32.8 global route, +0.1 to +8.7 after the ECO
     - not kept
     - +6.5 to +10.1 FF
     - 0 to 8 edges first, 0 to 4 after repair
     - 0
     - not kept
   * - top probes after release 1.2
     - 4c1b79a
     - fch_top
     - global route to ECO, eight probes ("Top router findings")
     - -19.1 to +11.3 global route
     - not kept
     - +1.9 to +8.3 FF
     - 2 to 23 edges first, 5 to 21 after repair
     - 0
     - 102,946 to 114,014 instances
   * - budget model probes
     - c2e5801
     - both
     - top timed against the partition's budgets, five steps ("Partition port budgets measured on the routed top")
     - -31.3 to -3.4 after detailed route
     - not kept
     - -3.8 to +8.2 FF
     - 10 to 26 edges after repair
     - 0
     - not kept
   * - release 1.3 run, partition
     - fb4f3bd
     - fch_port
     - clean clone through the ECO stage, GDS and views, whole sign-off (SIGNOFF PASS, 27 checks)
     - +3.0 (sign-off), -20.7 global route, -19.5 detailed route
     - 0
     - +9.3 FF (sign-off)
     - 0 edges, 0 after repair
     - 0
     - 7,167 cells and macros (67.5% with taps)
   * - release 1.3 run, top
     - fb4f3bd
     - fch_top
     - clean clone through fill, GDS and views (top route 18), whole sign-off (SIGNOFF PASS, 28 checks)
     - +33.9 (sign-off), +9.6 global route
     - 0
     - +8.1 FF (sign-off)
     - 21 edges, 1 after repair
     - 0 (0 after fill)
     - 96,764 (63.1%)

Records of the runs that decided something, by title:

* Cell count and tracker depth
* Partition trial placement
* Top trial placement: the ready path and the reset
* Partition clock tree and route
* Mutants
* Partition sign-off runs
* Top clock tree and route
* Top sign-off runs
* Own checks at both levels
* Netlist simulation
* BIST on the final netlists
* Power of the three workloads
* Coverage
* Equivalence
* Stage run times
* ECO after detailed route
* Top ready registered at the west edge
* Partition port budgets measured on the routed top
* Top router findings: pin-edge markers and global-route overflow
* Partition global-route overflow
* Release 1.0 sign-off run
* Top global-route setup
* Release 1.1 sign-off run
* Release 1.2 sign-off run
* Release 1.3 sign-off run
