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

Records of the runs that decided something, by title:

* Cell count and tracker depth
* Partition trial placement
* Top trial placement: the ready path and the reset
* Partition clock tree and route
