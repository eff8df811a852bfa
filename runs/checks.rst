Own checks at both levels
=========================

Maribor-FCH has eight copies of the hardened partition ``fch_port``
(``u_port0`` to ``u_port7``) under the top ``fch_top``. The sign-off command
judges each level on its own, with the partition as a macro at the top. A
few targets of the requirements are measured by none of its checks, so we
hold them with short scripts of our own in ``scripts/checks`` (make include
``scripts/checks/checks.mk``):

* the SLVT share of cells, at most 28% at each level,
* at least 95% of flops behind clock gates, with a root gate in each
  partition and gates per unit,
* the partition's utilization at RTL freeze (63%) and the top's channels
  (under 12 um),
* the clock tree's spread and insertion delay at both levels, and the skew
  between the levels,
* flat timing across the hierarchy, with every partition copy read by its
  netlist and parasitics under the top.

Each check has a fault target that feeds it a bad copy of its input and
passes only when the check fails with the expected message. A check that
cannot read its input, or a timing session that stops or runs past 15
minutes, fails.

=====================  =========================  =========================  ===================================
check                  targets                    fault target               bad copy
=====================  =========================  =========================  ===================================
SLVT share             ``check-vt-port``,         ``check-vt-fault``         every second logic cell of the
                       ``check-vt-top``                                      partition renamed to its SLVT twin
clock gating           ``check-gating-port``,     ``check-gating-fault``     the partition's root gate enabled
                       ``check-gating-top``                                  by a constant 1
utilization, channels  ``check-floorplan-port``,  ``check-floorplan-fault``  ``u_port1`` moved 5 um east in the
                       ``check-floorplan-top``                               placed top
clock tree             ``check-clock-port``,      ``check-clock-fault``      leaf 1 of every gate's tree with a
                       ``check-clock-top``                                   hundred times its wire resistance
flat timing            ``check-flat-top``         ``check-flat-fault``       the partition's SPEF without its
                                                                             clock tree nets
=====================  =========================  =========================  ===================================

Runs
----

All figures below come from one run, **checks run 1**: the scripts at commit
bff3a40, on the layouts that the flow built from commit 0d41b50 (the
partition through fill, extraction and views, the top through global
route). The top's routed database does not exist yet, so the top's checks
ran on the global-routed top, whose wires were estimated from the global
routes (``make check-estimate-top``, then the top's targets with
``TOP_CHECK_DIR=build/checks/top_groute TOP_CLOCK_TREE=0``). Its clock is
ideal in that run, as if the top's tree were balanced against the
partitions' own.

=======================  ===========  ===========================================
target                   run time     what it reads
=======================  ===========  ===========================================
``checks-port``          31 s         final netlist, DEF, database and SPEF of
                                      the partition, its synthesized netlist
``checks-top``           61 s         final netlist, DEF and SPEF of the top,
                                      and the partition's
``checks-faults``        52 s         bad copies of the same inputs
=======================  ===========  ===========================================

SLVT share
----------

Cells are counted from the final netlist by their threshold in the kit's
names (``_SL``, ``_L``, ``_R``). Fill, decap and tap cells are left out, as
are the macros. They carry no logic, and the fill and decap laid into every
gap after routing outnumber the logic cells of the partition (37,347
against 42,021), so counting them would hide a shift to SLVT. Every other
cell must fall into exactly one class.

==========================  =======  =====  ===  ==========================  ======
netlist                     cells    SLVT   RVT  left out                    result
==========================  =======  =====  ===  ==========================  ======
fch_port, final             42,021   0.00%  12   37,347 fill and taps,       pass
                                                 2 macros
fch_top, global route       54,324   0.00%  194  15,351 taps, 8 partitions   pass
top with eight partitions   390,492  0.00%  290  314,127 physical, 24        pass
                                                 macros
==========================  =======  =====  ===  ==========================  ======

The RVT cells are the clock gates (``ICGx1_ASAP7_75t_R``). The fault run
renames every second logic cell of the partition to SLVT and fails at
49.98%.

Clock gating
------------

The check walks every flop's clock pin back to the clock port through
buffers, inverters and clock gates, using the Liberty files for the pins'
roles. A gate counts only if its functional enable is not a constant, and a
clock reached through any other cell fails the check. A partition must have
exactly one root gate, the first gate on every gated flop's path, and each
unit (the instance path down to its first ``u_`` instance) must have gates
of its own below the root that serve no other unit. At the top each
partition copy adds its partition's flops, and its clock pin must be
reached from the port. ``u_reset`` (the reset synchronizer and its copies)
has no gate by design and counts only in the share.

==================================  ======  ======  ======
level                               flops   gated   result
==================================  ======  ======  ======
fch_port                            6,082   99.98%  pass
fch_top, own flops (global route)   9,911   99.70%  pass
fch_top with eight partitions       58,567  99.94%  pass
==================================  ======  ======  ======

The partition has one root gate (``u_root_gate``) and one gate of its own
in each of its nine units. Its one flop outside the gates is
``logic_rst_n``, the reset registered once. At the top each partition's
spine keeps two of its 712 flops outside its gates, and ``u_test`` two of
21. The fault run ties the root gate's enable to 1, which leaves nine first
gates and fails the root-gate rule.

Utilization and channels
------------------------

The partition's utilization at freeze is taken from its synthesized
netlist with every flop swapped for its scan twin, over the outline in the
final DEF. The top's channels are read from the top's DEF, between the
partitions of a row and from each partition to the north, south and east
die edges. The west column and the spine region hold the top's own logic
and are not channels.

================================  ==========================  ======
figure                            value                       result
================================  ==========================  ======
partition at freeze               62.7% (5,253 um2 of cells   pass
                                  and 1,404 um2 of macros in
                                  10,614 um2), at most 63%
partition, final                  67.3%, 67.8% with taps      recorded
top channels between partitions   8.21 um (6 channels)        pass
top channels at the die edges     6.21 um north and south,    pass
                                  6.05 um east (10 channels)
top, global route                 59.9% of a 374.1 x 413.4    recorded
                                  um die
================================  ==========================  ======

The fault run moves ``u_port1`` 5 um east in a copy of the placed top, and
the channel from ``u_port0`` reads 13.21 um.

Clock tree
----------

The partition is read from its final database with its SPEF, one corner to
a session. Each flop's arrival is taken midway between its early and late
arrival, so that the 5% derates do not count as skew. Clock gates and
macros are no sinks, and the macros are listed apart. The partition's
spread is held to the 30 ps that the tree builder is given. At the top the
same figures come from the flat sessions, and every pair of a top flop and
a partition flop must lie within the 50 ps of skew between the levels that
the spine-side port budget allows. Insertion delay has no limit of its own.
It enters the skew between the levels, because the top's tree must bring
each partition's clock pin that much ahead of its own flops.

=========================  ===================  ========  ======
figure                     SS                   TT        limit
=========================  ===================  ========  ======
partition insertion delay  248.6 to 258.0 ps    179.9 to  none
                           (mean 252.8)         186.3 ps
                                                (mean
                                                183.4)
partition spread           9.4 ps               6.4 ps    30 ps
SRAM clock pins            257.8, 258.3 ps      186.7,
                                                187.1 ps
skew between the levels    not measured         not       50 ps
                                                measured
=========================  ===================  ========  ======

The clock slew limit at the typical corner (60 ps on ASAP7) is the sign-off
command's clocks check, so we do not hold it here. The fault run gives leaf
1 of every gate's tree a hundred times its wire resistance in a copy of the
SPEF, and the spread at SS reads 206.0 ps.

Flat timing
-----------

The top's netlist and every partition copy's netlist are linked with their
hierarchy kept, and each copy takes the partition's SPEF by its instance
path (``read_spef -path``). The top's functional-mode constraints are read
as they are. Setup is timed at SS and hold at FF, one corner to a session.
The same sessions with the partitions as their timing views give the top's
own timing for comparison. A driver without parasitics fails the check
where anything loads it. The check reports the worst path to each endpoint
among all paths through a partition's pins, and fails on negative slack
there beyond the worst slack that ``signoff/pending`` lists under
``fch_top_flat_setup`` or ``fch_top_flat_hold``, as CI treats the stages'
own slack ("Open items judged by their figures").

================================  ===========  ===========  =====================
paths                             flat         views        endpoints
================================  ===========  ===========  =====================
setup, top to partition           +69.3 ps     +67.5 ps     5,200
setup, partition to top           -35.3 ps     -51.0 ps     2,328, 3 negative
hold, top to partition            +53.7 ps     +45.5 ps     5,200
hold, partition to top            +33.4 ps     +32.5 ps     2,328
================================  ===========  ===========  =====================

The three negative paths are the unregistered ready across the spine,
``u_port7`` to ``host_req_ready[14]`` at -35.3 ps and ``u_port3`` to
``host_req_ready[7]`` and ``[6]`` at -31.4 and -6.1 ps. The top's own
global-route stage of the same build reports this path at -51.05 ps on the
views, the figure of our views session, where ``signoff/pending`` still
gives -32.4 ps from an earlier trial. No path runs
from one partition to another without a top register between them.

At the 2,328 top endpoints of the partition-to-top paths the flat slack is
9.4 to 19.7 ps better than on the views. The views count the 5% late derate
twice on the partition's arcs: the timing model was written with the
derates in place, and the top's constraints derate the model's cell again.
With the derate taken off the model's cells in one trial session the worst
view slack went from -51.0 to -31.4 ps, against -35.3 ps flat, and the
endpoints then agreed within -16.6 to +1.1 ps. The top's own timing is
therefore pessimistic on these paths by up to about 20 ps.

The worst hold path of the whole top, -0.9 ps at FF in both sessions, lies
inside the top's own logic with ideal clocks and does not cross a
partition.

The fault run drops the partition's clock tree nets from a copy of its
SPEF. The flat session then finds 2,256 loaded drivers without parasitics
and the check fails.

What was not checked
--------------------

* Every top figure rests on the global-routed top with estimated wires and
  an ideal clock. The same targets must run again on the routed top
  (``make checks-top``) once its database is in ``build/fch_top/final``.
* The skew and insertion delay at the top and between the levels were not
  measured, because the top has no clock tree yet. ``check-clock-top`` fails
  until it has one.
* Flat timing covered the functional mode only, and no typical-corner
  timing was checked.

Run 2
-----

**Checks run 2**: the scripts of commit 95130df on the partition of commit
85920bb (the signed-off layout) and the routed top of top route 2 (commit
26368ea), with ``make checks-port checks-top checks-faults``. Every fault
target failed as it must.

=========================================  ======================================
figure                                     checks run 2
=========================================  ======================================
SLVT share                                 0.00% at both levels and over the
                                           whole design
flops behind gates                         partition 99.98% (one root gate,
                                           every unit 100%), whole design
                                           99.91% (58,513 of 58,567)
partition at freeze, final                 62.7%, 67.2% (67.7% with taps)
top channels, utilization                  8.21 um between partitions, 6.05 to
                                           6.21 um at the edges; 61.5% of the
                                           die
partition clock, SS and TT                 276.7 ps mean insertion, 11.7 ps
                                           spread; 200.7 ps, 13.6 ps
top clock, SS                              own flops 495.5 to 534.4 ps (38.9 ps
                                           spread), partition means 503.8 to
                                           515.1 ps, skew between the levels
                                           25.1 to 34.4 ps (at most 50 ps)
top clock, TT                              own flops 30.2 ps spread, skew
                                           between the levels 22.5 to 30.0 ps
flat setup at SS                           -34.2 ps, ``u_port7`` ready to
                                           ``host_req_ready[15]`` (open), three
                                           crossing paths negative; -25.3 ps
                                           on the views
flat hold at FF                            -0.9 ps, ``scan_in[4]`` into a scan
                                           input of ``u_port0`` (open); +5.2 ps
                                           on the views
=========================================  ======================================

The flat hold miss is a scan path from a top pin straight into the
partition, which the views time 20 ps better. Why the two differ this much
on that path was not traced. Both flat misses are listed in
signoff/pending.

**Checks run 3**: the same scripts in the CI trial of commit 41ee391 from
a clean clone (27 passed, 0 failed), on the partition of that commit and
top route 3. The top's figures that moved:

=========================================  ======================================
figure                                     checks run 3
=========================================  ======================================
SLVT share, flops behind gates             0% at both levels; 99.91% (58,513 of
                                           58,567)
skew between the levels, SS and TT         25.4 to 34.9 ps (means 523.6 ps for
                                           the top's flops, 505.1 to 516.5 ps
                                           for the partitions); 22.5 to 31.0 ps
flat setup at SS                           -40.5 ps, ``u_port7`` ready to
                                           ``host_req_ready[15]`` (open), seven
                                           crossing paths negative, down to
                                           -5.9 ps; -29.5 ps on the views
flat hold at FF                            -1.1 ps, ``scan_in[4]`` into a scan
                                           input of ``u_port0`` (open); +19.8
                                           ps on the views
=========================================  ======================================

The ready paths read 17 ps worse flat than in the flow (-23.7 ps), the
difference of run 2 (-34.2 against -24.7) grown by 6 ps; run 3's route
differs from route 2's only by the input buffer and by what the router
did around it. The flat session runs in the router's timer, which takes
the budgets' reference register as a capture clock ("Top sign-off runs",
budget trace). Why flat and views differ by 11 ps on these paths was not
traced.

Own checks on top route 11
--------------------------

The project's own checks ran on the partition of commit 648531b and top
route 11 (``make checks-port checks-top budgets-top``, 03:45), with the flat
check's new hold session in the shift mode:

==============================  ==========================================
check                           figure
==============================  ==========================================
SLVT share                      0.00% at both levels
flops behind clock gates        partition 99.98%, whole design 99.90%
channels                        8.21 um between partitions, 6.05 to 6.21 um
                                at the edges
skew between the levels (SS)    29.4 to 40.9 ps (at most 50)
flat setup across partitions    +11.8 ps at SS (dev0_cpl_valid[1] into the
                                root clock gate of u_port0)
flat hold across partitions     +14.1 ps at FF, the same in the shift mode
worst path of the top, flat     -0.7 ps at SS (a port path, +4.5 ps on the
                                views)
==============================  ==========================================

The flat check judges crossing paths and passed. The top's own port paths
read worse flat than on the views, because the flat session takes a
partition register as the budgets' reference ("Top ready registered at the
west edge"). Partition budgets measured in the same run are in "Partition
port budgets measured on the routed top".
