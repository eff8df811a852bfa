Top power grid and IR at 1.25 times
===================================

The top feeds its partitions from bumps on a 50 um pitch, VDD and VSS
alternating, through M8 and M9 meshes of 2 um straps on a 10 um pitch a
rail. The plan puts each rail's straps a quarter pitch either side of a bump's
centre lines, so that every 16 um pad covers two straps of its own rail
("Power grid and IR drop" in the plan).

Strap positions
---------------

The grid generator takes a strap offset as the centre line of the first
strap, counted from the core's corner, and draws VSS first unless told
otherwise. ``bumps.py`` computed the offset as the left edge of VDD's strap,
so every strap landed half a width and a rail (4 um) away from the plan. A
VDD pad then covered one VDD strap (288 feed points) and a VSS pad two VSS
straps (576). The mesh settings now give the first rail's centre line and
name that rail, and the feed points take every strap whose centre line lies
under a pad.

Centre lines of the first straps, from the floorplan DEF:

=====  ====  ===========================  ==================  =========
layer  rail  top route 3 (before)         HEAD floorplan      plan
=====  ====  ===========================  ==================  =========
M9     VDD   x = 13.556 + 10 *k*          x = 9.556 + 10 *k*  9.556
M9     VSS   x = 8.556 + 10 *k*           x = 4.556 + 10 *k*  4.556
M8     VDD   y = 13.185 + 10 *k*          y = 9.185 + 10 *k*  9.185
M8     VSS   y = 8.185 + 10 *k*           y = 4.185 + 10 *k*  4.185
=====  ====  ===========================  ==================  =========

Every position of the plan could be drawn. No rule or track forced a change,
since the straps need not lie on the M8 and M9 tracks and the via arrays keep
their cut pitches wherever the straps cross. ``make sources-top`` now gives
576 points on each rail. ``feed_points.py`` stops where a pad covers fewer
than the two planned straps. Run on the floorplan DEF of top route 3 it
stops as it must::

    the VDD bump at (12.056, 31.685) covers 1 of the 2 M9 straps of VDD planned under a pad

Rebuild
-------

The partition was rebuilt at commit 15fe65f, since its RTL had changed
(``make ci-port views-port``, about 3 minutes). The top was rebuilt with
``make ci-top-route final-top gds-top``. Its floorplan drew the straps as
planned, but detailed routing ended with 2,487 violations after 16 minutes,
at the west edge near y = 138 um, where the new west-column ready registers
of commit b031d8a meet the request-pin third::

    [WARNING DRT-9910] 2487 violations are left after 6 rounds; this call does not close the route.
      57 at ( 3.17 138.26 ) - ( 4.30 139.46 ): more nets than tracks
    [ERROR RCX-0577] 918 faults of the layout; no parasitics are kept.

The mesh cannot cause this, because M8 and M9 carry no signal and their vias
stand on the M7 straps. The top at HEAD therefore has no final database, and
the IR figures below come from two stand-ins:

* mesh A/B: the placed top at HEAD with its grid redrawn twice by
  ``flow/top/pdn.tcl``, once with the old offsets and once with the new,
  then the flow's trial IR stage (``flow/top/ir.tcl``) on each,
* top route 3 with its grid redrawn by the new settings: the final database
  of top route 3 (commit 41ee391), whose DEF the sign-off IR check read with
  the new feed points.

IR at the workload
------------------

The trial stage feeds each bump over its pad and takes the trial's power
(each partition at 31 mW, the top's cells with half their inputs toggling).
On the same placed database only the mesh differs:

======================================  =========  =========  ========
run                                     power      VDD        VSS
======================================  =========  =========  ========
trial, top route 3 (before)             320 mW     1.53%      1.96%
mesh A/B at HEAD, old offsets           338 mW     1.97%      2.09%
mesh A/B at HEAD, plan's offsets        338 mW     1.85%      2.04%
======================================  =========  =========  ========

The sign-off IR check (``signoff run ... --only ir``) at each level's
workload, against 2.0% at the top and 0.4% in the partition:

======================================  ==========  ==================  ==================
run                                     power       VDD                 VSS
======================================  ==========  ==================  ==================
top, whole run 3 (before)               259.3 mW    1.11%               0.99%
top route 3 redrawn, ``ir``             34.5 mW     0.86% (6.01 mV)     not ended
partition at HEAD, ``port_ir``          28.2 mW     0.277% (1.94 mV)    0.259% (1.81 mV)
======================================  ==========  ==================  ==================

The partition's worst pins are ``clkbuf_0__06216_`` (50.058, 62.91) on VDD
and ``clkbuf_2_1_0__06216_`` (50.436, 91.26) on VSS. The top's run ``ir``
(``--only ir -D partition_run=...``, folder ``ir`` of our sign-off runs)
solved VDD at 34.5 mW, the top's own cells alone (see below), where the same
check on top route 3 with the old straps and 288 VDD points read 0.925%
("Top sign-off runs", run 2). Its VSS solve had not ended when this record
was written.

IR at 1.25 times
----------------

The sign-off command has no power scale (``signoff help settings`` lists
none), so the figure at 1.25 times is the project's own analysis.
``make ir-scaled`` runs ``flow/common/ir_scaled.tcl`` on each level's final
database with every instance at 1.25 times its power in the sign-off run's
power table, each SRAM at 1.25 times 3 mW and each partition at 1.25 times
its own run's power. It adds each rail's worst drop of the two levels and
fails above 3%. For this record the partition ran on its final database at
HEAD with the power table of ``port_run`` (its own testbench's full load,
28.2 mW, 35.3 mW at 1.25 times), and the top on top route 3 redrawn with the
table of ``ir`` (``test=workload``, 260.4 mW with the partitions, 325.5 mW
at 1.25 times). Both ran by hand with the targets' settings, since the top at
HEAD has no final database for the target to start from::

    rail   level       drop_mV  drop_pct  worst at
    VDD    partition      2.73    0.390%  input3137 (50.1390, 140.1300)
    VDD    top            9.44    1.348%  clkbuf_leaf_11_clk (38.9880, 146.8800)
    PASS  VDD sum of the levels 12.17 mV, 1.739% (limit 3.0%)
    VSS    partition      2.95    0.421%  clkbuf_leaf_0__06222_ (27.8100, 71.8200)
    VSS    top            9.49    1.356%  rebuffer32899 (38.9880, 146.6100)
    PASS  VSS sum of the levels 12.44 mV, 1.777% (limit 3.0%)

``make ir-scaled-fault`` gives the sum a top result with one pin 40 mV off
its supply, and it fails as it must::

    FAIL  VDD sum of the levels 42.73 mV, 6.105% (limit 3.0%)

What was not checked
--------------------

* The top at HEAD through detailed routing, fill, GDS and sign-off. The
  route fails as above, and that belongs to the ready registers, not to the
  grid.
* The sum adds each level's worst pin wherever it lies, which is pessimistic
  where the worst spots are apart, and it leaves out the package and bumps,
  dynamic drop, current density and every corner but typical.
* The top models a partition as one load spread over its pins, and the
  partition is fed at ideal M6 pins. The SRAMs' 3 mW is an estimate.
* The sign-off run on top route 3 redrawn used the partition of HEAD for
  power, while its own netlist is that of top route 3.
* The sign-off IR check of run ``ir`` gives every partition instance 0 W
  (its power table lists ``u_port0`` at 0.0, and so does the solver's
  input), although ``-D partition_run`` named the partition's run. Its top
  figure therefore counts the top's own cells only. Our own analysis counts
  each partition at its run's 28.2 mW, and its worst pins lie at the same
  place in the west column (39.0, 146.9). Whether whole run 3 counted the
  partitions was not checked.

Top route 11
------------

With the partition of whole run 6 and top route 11, whose power tables come
from partition run 6 and the top's partial run 4, ``make ir-scaled
ir-scaled-fault TOP_IR_RUN=...`` gave::

    VDD    partition      2.73    0.389%
    VDD    top            8.02    1.146%
    PASS  VDD sum of the levels 10.75 mV, 1.536% (limit 3.0%)
    VSS    partition      2.95    0.421%
    VSS    top            9.07    1.296%
    PASS  VSS sum of the levels 12.02 mV, 1.717% (limit 3.0%)
    pass  the check failed with a pin 40 mV off

The sign-off IR check of the partial run passed on the same layout (0.95%
and 0.93% at 1.0 times, read from its voltage files), with each partition
copy counted at its own run's 28.24 mW.
