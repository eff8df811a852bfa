Partition trial placement
=========================

The first placement of ``fch_port`` on the designed floorplan (75.6 x
140.4 um, SRAMs on the west edge mirrored to face east, spine pins south and
device and scan pins north on M5, 12 scan chains stitched by location) at
the slow corner with scan flops, clock gates, 5% derates and 25 ps of
uncertainty, ideal clocks and placement parasitics.

Run 1 (commit 201d44a) met the trial target of 42 ps but left 36 endpoints
negative, every one of them starting at the device's BISnp input::

    start -> end                                   worst_ps endpoints
    dev_bisnp_data -> u_grant                         -20.8       36

The path is the P2 compare with the BISnp allocated in the same cycle. It
started at the device port, 350 ps after the clock, and ran through the
40-bit compare, the grant decision and the credit debit. The top's trial
also showed that the device inputs reach the partition pin about 365 ps
after the clock, so the partition's device budget had to grow to 370 ps,
which would have made the path worse.

We registered the device's BISnp at the port and allocate it one cycle
later (commit 287ad1f). The compare bypasses now start at a flop, and the
port's rule on BISnp visibility moved by one cycle ("Maribor-FCH
interfaces", partition behaviour at the ports). The same commit raised the
device budget to 370 ps.

=========================  ============  ============
figure                     run 1         run 2
=========================  ============  ============
commit                     201d44a       a3bfc87
cells after synthesis      34,197        34,437
placed utilization         63.1%         62.8%
setup WNS                  -20.8 ps      0.0 ps
setup TNS                  -0.18 ns      0
worst hold                 +7.4 ps       +16.9 ps
=========================  ============  ============

Not checked here: clock tree, routing, hold at the fast corner and
extracted parasitics. The M6 band over the south third is held only at
global routing.
