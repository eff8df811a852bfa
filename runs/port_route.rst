Partition clock tree and route
==============================

The first route of ``fch_port`` at commit 578c967 (``TRACKER_DEPTH`` 28,
36,575 cells after synthesis, 65.5% after placement), from the placed
database to a filled GDS and the per-corner views. Setup is repaired at SS and hold at FF in one
session with both libraries loaded, and the SDC is read again behind the tree
so that the port delays count from the mean clock arrival. Everything below
is at 4 threads. A run from RTL to views takes two minutes.

Root gate
---------

The first tree left one endpoint negative, the enable of the root clock gate::

    Startpoint: dev_cpl_valid[1] (input port clocked by clk)
    Endpoint: u_root_gate.u_icg (rising clock gating-check end-point clocked by clk)
       370.0  682.0 v input external delay
        23.6  709.5 v input3554/Y (BUFx12f_ASAP7_75t_L)
        34.3  743.8 v rebuffer2677/Y (BUFx12f_ASAP7_75t_L)
        55.7  799.5 v _39789_/Y (OR5x1_ASAP7_75t_L)
       -47.6  794.7   library setup time
                -4.8   slack (VIOLATED)

The enable is the OR of the input valids, and the gate's clock pin is ahead
of the tree, so a device valid that arrives 370 ps after the mean register
clock has about 110 ps to reach it. The placer had put the gate and its OR
beside the clock pin at the south edge, 95 um from the device pins on the
north edge. Moving the gate does not move its clock against the registers,
because every register is behind it, so we now place the gate and the cell
that drives its enable at the middle of the die (37.8, 70.2 um) before the
tree is built. The south valids have 170 ps more budget and absorb the longer
way.

===========================  ==============  ==============
root gate at                 (38.0, 44.8)    (37.8, 70.2)
===========================  ==============  ==============
enable slack, tree           -3.9 ps         +6.2 ps
enable slack, global route   -12.7 ps        +2.5 ps
enable slack, final          not run         +32.2 ps
===========================  ==============  ==============

SRAM clocks
-----------

Each bank's ICGx1 drives the 25 fF clock pin of its SRAM. With the pin left
on the gate, the tree builder balanced the SRAM by the gate's own slow edge
(194 ps of delay, 386 ps of slew at the gate, 290 ps at the pin). We now
move each bank gate beside its SRAM's clock pin and put a BUFx4f between
them, marked dont_touch, so that the pin is a sink of the register tree like
any flop. The SRAM pins then sit within 5 ps of the registers' mean arrival
with 25 ps of slew at SS.

M6 band
-------

The global route's region adjustment keeps the band out of the global
routes, but the detailed router still used M6 there: 4,568 signal shapes lay
on M6 below 46.8 um after the first route. We now add an M6 obstruction over
the band that spares the supply nets, and remove it after the detailed
route, so that neither the database nor the abstract keeps it. The abstract
has only the supply straps on M6 in the band.
The band is checked on the routed and the final DEF by
``flow/common/route_checks.py``, which reads every wire, patch and via of the
signal nets (vias by their layers in the technology LEF and the DEF) and
fails on any M6 shape that overlaps the band, half a wire width included. It
failed on the first route (4,568 shapes) and on a router report with 1,439
markers from a route cut short at one iteration, and passes on both DEFs now.

Results
-------

=====================  ==========  ==========  ==========  ==========
figure                 tree        global      detailed    final
                                   route       route
=====================  ==========  ==========  ==========  ==========
SS setup WNS           +1.9 ps     +2.5 ps     +20.2 ps    +20.0 ps
SS setup TNS           0           0           0           0
FF hold WNS            +10.0 ps    +10.2 ps    +10.0 ps    +10.1 ps
SS hold WNS            +20.9 ps    +30.0 ps    +30.7 ps    +30.7 ps
FF setup WNS           +126 ps     +121 ps     +128 ps     +128 ps
SS latency             274-289 ps  281-304 ps  268-281 ps  269-281 ps
SS worst clock slew    32.8 ps     36.4 ps     34.1 ps     34.1 ps
overflow               n/a         0           n/a         n/a
router markers         n/a         n/a         0           0
utilization            67.3%       67.8%       67.8%       67.8%
=====================  ==========  ==========  ==========  ==========

The tree and global route columns are on estimated wires, the others on
extracted parasitics. Hold is reported beyond the 8 ps of uncertainty. The
global route ends with one gcell edge at its adjusted capacity, with free
tracks, and none over. The final database has 2,141 hold buffers, 1,507
of them from the tree stage and 553 from the global route. The first load
behind them is a scan input for 44% and a flop's data input for 34%.

At the typical corner, one corner to a session, the registers' clock
arrives between 182.4 and 190.6 ps (mean 187.0 ps) with at most 25.5 ps of
slew, and the SRAM pins at 189.8 and 190.3 ps. At SS the arrivals are
246 to 260 ps in the session of the slow view.

Sign-off, with ``--only slack,electrical,clocks,routing``:

==========  ======  ==============================================
check       result  figures
==========  ======  ==============================================
slack       PASS    SS setup +30.8 ps, FF hold +9.4 ps, TT hold
                    +16.4 ps in each mode (54 of 54 items)
electrical  PASS    19 of 19 items
clocks      PASS    latency 251 ps at SS, skew 9.2 ps, port skew
                    4.6 ps, slew 24.9 ps at TT (15 of 15 items)
routing     PASS    no router marker, 249,219 um of wire and
                    447,878 vias (6 of 6 items)
==========  ======  ==============================================

Sign-off's setup slack is 11 ps better than our extraction at SS, and its
hold slack at FF 0.7 ps worse.

==========  ============  =============
stage       seconds       peak MiB
==========  ============  =============
cts         16            736
groute      19            738
route       11            874
finish      5             634
gds         9             584
views       6 to 7 each   516
==========  ============  =============

The whole flow, synthesis to views, took 122 s at 4 threads in a clean
build folder (``make final-port``). In the sign-off run the clocks check
took 41 minutes and the other three about 7 each, side by side.

Trials
------

These ran on the tree stage before the root gate moved, at the slow and fast
corners with estimated wires.

* A clock slew aim of 55 ps in place of the libraries' 32.6 ps took the
  latency from 281-286 ps to 276-286 ps and left the setup repair 8 ps short,
  so the default stays.
* A hold margin of 6 ps in place of 10 needed 1,413 hold buffers against
  1,576, so the larger margin costs little.
* Marking the bank gates as leaves of the tree left them at the root, 154 ps
  into the tree, and did not mend the SRAMs' slew.

Not checked
-----------

The whole sign-off, DRC and LVS of the GDS, the power grid and IR drop, and
equivalence of the routed netlist were not run. The scan_shift and mbist
modes were timed only by sign-off. The timing views were not read back at the
top. Clock wiring runs 13% on M5 overall: the trunk nets, held to M4 to M6,
are 30% on M5 and 23% on M4, and the leaf nets route with the signals on M2
to M4.
