Partition sign-off runs
=======================

Whole runs of the sign-off command on ``fch_port`` (``signoff run
signoff/fch_port.toml``, every check, three modes at SS, TT and FF), on the
routed partition that ``make ci-port`` builds. Each run took its database,
GDS and netlists from the commit named.

Run 1 (commit 0d41b50)
----------------------

The verdict was SIGNOFF FAIL, with 26 checks passed and three failed::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 5 constant outputs not listed under [[allow]] ...: bisnp_data[12], ... bisnp_data[16]
            fail unread_input: 14 unread inputs not listed under [[allow]] ...: birsp_data[12], ... and 9 more
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.46386 % (at most 0.4), 3.25 mV at u_tracker.tracker_line[175]$_DFFE_PP_ (57.051, 140.13)
            fail drop/VSS: 0.53286 % (at most 0.4), 3.73 mV at _63352_ (73.98, 122.04)
    FAIL  record       runs/signoff.csv has no row for fch_port

* The constant outputs are the five zero bits of the BI tag that the
  partition sends (``{port_id, 5'b0, entry}``), and the unread inputs are
  the BIRsp tag bits above the entry number (eight) and configuration write
  bits 31 to 26, which no register implements (six). Both follow from the
  interface, so they are listed under ``[[allow]]`` with their reasons.
* The drop was spread evenly over the die, 2 to 3.7 mV in every 15 x 20 um
  window, so it was not a hole in the grid. With the sign-off command's
  resistances (17.2 ohm a cut on V1 to V3, 70 ohm/um on a bare M1 rail) the
  M1 and M2 rails and the M2 to M5 via stacks between straps take most of
  it. We halved the M5 strap pitch to 2.7 um, which halves the rail length
  and the current through each stack.
* The record check needs a run with ``--record``, whose file is committed.

The other checks passed. Figures of run 1:

==========================================================  =================================
figure                                                      value
==========================================================  =================================
setup slack, SS                                             +30.8 ps
hold slack, FF                                              +9.4 ps
clock latency, skew                                         251 ps, 9.2 ps
clock slew                                                  24.9 ps
power (full-load workload) 28.0 mW, 6.3 mW of it the SRAMs
IR drop                                                     0.46% VDD, 0.53% VSS
utilization                                                 67.8%
router markers, DRC                                         0, 0
coverage                                                    99.8% lines, 99.3% branches
mutants                                                     93.3% of 30, 70% of 20 in control
==========================================================  =================================

IR trial (commit d10bde0)
-------------------------

The partition with M5 straps at 2.7 um, run through ``make ci-port`` and
``signoff run --only ir,routing``:

=========================  ==============  ==============
M5 strap pitch             5.4 um          2.7 um
=========================  ==============  ==============
worst drop                 0.53% (VSS)     0.25%
routing                    pass            pass
setup slack after route    +20 ps          +20 ps (flow)
=========================  ==============  ==============

Run 2 (commit f50a72d)
----------------------

Structure, IR, LVS, equivalence, crossings, slack, power and coverage
passed. Electrical failed::

    fail slew/func/SS: 2 pins over; worst u_tracker_gate.u_icg/SE 0.3301 ns (at most 0.32), u_bank1.u_gate.u_icg/SE 0.3261 ns (at most 0.32)

The SE pins of the clock gates hang on ``test_mode``, which the functional
constraints hold at 0 by case analysis. The flow's repair then sees no slew
on that net, and the new strap pitch had moved its route. The repair at the
clock tree and after global route now lifts the case on ``test_mode`` for
``repair_design`` and sets it again afterwards. A run of ``--only
electrical,slack,routing`` on that layout passed all 19 electrical items.
Run 2 was stopped after that, and run 3 is the partition's whole run.

Run 3 (commit 85920bb)
----------------------

The partition's whole run, with ``--record``::

    SIGNOFF PASS fch_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that this run recorded, and later
runs are held to them by the record check.

=========================  ===============  ===============
figure                     run 1            run 3
=========================  ===============  ===============
setup slack, SS            +30.8 ps         +24.6 ps
hold slack, FF             +9.4 ps          +8.8 ps
clock latency, skew        251 ps, 9.2 ps   275 ps, 14.4 ps
clock slew                 24.9 ps          24.4 ps
port skew                  4.6 ps           10.1 ps
power (full load)          28.0 mW          28.1 mW
IR drop                    0.53%            0.25%
utilization                67.8%            67.7%
router markers, DRC        0, 0             0, 0
coverage                   99.8%, 99.3%     99.8%, 99.3%
mutants                    93.3%, 70%       93.3%, 70%
=========================  ===============  ===============

The denser M5 straps cost 6 ps of setup slack and 24 ps more clock
insertion, since the tree's M5 tracks are fewer. The whole run took 85
minutes at ``-j 4``, most of it in the single-threaded timing audits of the
three modes.

Run 4 (commit d6902d1)
----------------------

The partition rebuilt from a clean build folder on a new machine (``make
ci-port views-port``) and run whole again with ``--record`` and ``-j 6``,
so that the top's levels check has a passing partition run on the same GDS
and RTL::

    SIGNOFF PASS fch_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=36573 ... cell_area_um2=5724.6 wire_length_um=2.4941e+05 power_mw=28.098
             setup_slack_ns=0.024561 hold_slack_ns=0.008773 timed_endpoints=37782

Every recorded figure equals run 3's, so ``runs/signoff.csv`` did not
change: the partition's flow repeats exactly at its fixed thread count. The
run took 61 minutes (17:33 to 18:34), the three modes' timing audits again
the longest part; the mutant check's survivors are those that "Mutants"
lists.

Run 5 (commit 6a4e2d7)
----------------------

The partition rebuilt with P0 holding its pair in the cycle of a BIST start
(898a173's review finding), its views written with its own derates and the
ECO stage after detailed routing, run whole with ``-j 6`` from 01:34. It
failed one item and was stopped in its last timing audits, once the miss
was clear::

    FAIL  electrical   18 of 19 items passed, 531 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: dev_cpl_valid[1]

Setup repair at global route had taken out the input buffer of
``dev_cpl_valid[1]``, which feeds the root clock gate's enable. The top had
met the same miss on ``host_req_valid[7]`` in its second run and mended it
in its own global-route script only. The step that puts a buffer back after
the last repair is now shared by both levels (commit e48dd65). A BUFx2 beside
the pin then had to drive the way to the root gate in the middle of the
partition, and the top's paths into ``dev_cpl_valid[1]`` missed by up to
16.5 ps at SS (top route 9); the partition's restore cell is BUFx6f (commit
648531b), with which the top's ECO stage found no miss into the partitions.
Every other check that ended before the stop passed: the bench with the new
``bist_edge`` case, coverage, mutants, DRC, LVS, IR and slack.

Run 6 (commit 648531b)
----------------------

The partition with every input buffered after the last repair (BUFx6f as
the restore cell), run whole with ``--record`` and ``-j 6`` from 02:50 to
04:05 beside a CI trial::

    SIGNOFF PASS fch_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=36414 die_area_um2=10614 cell_area_um2=5759.2 wire_length_um=2.4515e+05 power_mw=28.239
             period_ns=0.851 setup_slack_ns=0.029822 hold_slack_ns=0.00914 timed_endpoints=37782

=========================  ===============  ===============
figure                     run 4            run 6
=========================  ===============  ===============
setup slack (SS)           +24.6 ps         +29.8 ps
hold slack (FF)            +8.8 ps          +9.1 ps
synthesized cells          36,573           36,414
cell area                  5,724.6 um2      5,759.2 um2
die area (goal 10,615)     10,614 um2       10,614 um2
power (full load)          28.1 mW          28.2 mW
IR drop                    0.25%            0.28%
clock skew, slew           14.4 ps, 24.4    12.8 ps, 24.2 ps
router markers, DRC        0, 0             0, 0
mutants                    93.3%, 70%       93.3%, 70%
=========================  ===============  ===============

The die area now stands against the locked goal of at most 10,615 um2 and
meets it at the frozen outline. The figures are in ``runs/signoff.csv``.
