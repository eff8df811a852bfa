Maribor-FCH power and IR drop
=============================

Maribor-FCH draws its power from one supply pair, VDD and VSS, at 0.7 V
typical. The eight partitions (``fch_port``) take most of it, and the top's
own cells (``fch_top``) carry the spine, the merges and the configuration.
Each partition root-gates its clock when it has no work, and the top gates
each spine lane by its valid, so an idle block draws little more than
leakage and the clock up to the gates.

We hold two kinds of figures:

* standard-cell power at the typical corner (TT libraries, 0.7 V, 25 C) from
  gate-level activity of three workloads, against the specification's limits
  for idle and partial load,
* static IR drop per rail at each level, and the two levels added at 1.25
  times full-load power, against the specification's 3%.

Every figure below names the run that made it and the commit of its
netlist or layout. The figures are those of the release run (``make
signoff`` from a clean clone of commit fb4f3bd, "Release 1.3 sign-off run"),
on the final netlists and parasitics that its sign-off runs passed. The
partition's layout is new in release 1.3 (its band blockage, pin-edge rows
and delay cells), so its figures differ slightly from earlier releases.

Workloads
---------

Each workload is a run of a testbench at gate level. The power is averaged
over a steady window that the testbench marks (``FIGURE steady_from_ns`` and
``steady_to_ns``), so reset, configuration and drain are left out.

.. list-table::
   :header-rows: 1
   :widths: 10 40 20 30

   * - workload
     - traffic
     - steady window
     - make target and bench run
   * - full
     - every partition takes two requests a cycle, each on a line of its
       own, with a BISnp every fourth cycle, device completions after 6
       cycles and BIRsps after 40
     - 1,500 cycles (top), 6,000 cycles from 1,000 cycles after both lanes
       first carry requests (partition)
     - ``make power-top``, run ``top_full`` (``fch_power_tb``,
       ``+test=workload``); ``make power-port``, run ``port_full``
       (``port_power_tb`` around the partition testbench's
       ``+test=workload``)
   * - partial
     - partitions 0 and 5 as in full load, the other six configured and
       without traffic
     - 1,500 cycles
     - ``make power-top``, run ``top_partial`` (``fch_power_tb``,
       ``+test=partial``)
   * - idle
     - every partition configured (ROUTE, ATTR, CREDIT), then no traffic
     - 1,500 cycles, from 50 cycles after the last register write
     - ``make power-top``, run ``top_idle`` (``fch_power_tb``,
       ``+test=idle``); ``make power-port``, run ``port_idle``
       (``port_idle_tb``)

``make power`` makes all five runs and the table, and ends with the ratio
check. Each run is simulated twice on the same netlist: once to the end,
where the testbench must print BENCH PASS and gives the window, and once
recording activity from the window's start to its end. The top's runs hold
the whole design at gate level, the top's netlist with the partition's
final netlist in all eight places, and each level is measured on its own
netlist and parasitics from the one activity file.

No SRAM is selected in either idle window. The run checks every SRAM
select of the design (2 in the partition, 16 at the top) over the window
and fails if one is high or unknown. At full load every request gets a line
of its own and credit never runs out, so no retry record is written and no
SRAM is selected in that window either.

Netlists behind the figures
---------------------------

* Standard-cell power of the three workloads: the partition's and the
  top's final netlists (top route 18), both built by the release run at
  commit fb4f3bd (``make power`` in that run).
* Power behind the IR figures: the release run's two sign-off runs, which
  read the same layouts.

The power table of the release run names its tree as ``fb4f3bd-dirty``,
because the sign-off runs before it had added their figures to
``runs/signoff.csv`` in the clone.

Standard-cell power
-------------------

Release run (``make power`` at commit fb4f3bd), typical corner, in mW:

=================================  ======  =======  =====
level                              full    partial  idle
=================================  ======  =======  =====
one partition, its own testbench   20.94            0.09
eight partitions, top's runs       138.64  35.25    0.75
top's own cells                    35.97   12.54    3.03
whole design                       174.61  47.79    3.78
=================================  ======  =======  =====

=======  ========================  =======  ======
ratio    release run               limit    result
=======  ========================  =======  ======
idle     2.2% of full load         15%      pass
partial  27.4% of full load        38%      pass
=======  ========================  =======  ======

An idle partition takes about 0.1 mW, leakage and the clock up to its root
gate. The top keeps a larger share of its own full load when idle, because
its clock gates and the few registers outside them see every clock edge.
At partial load the top's cells take a third of their full load, since the
spine, merges and configuration stay clocked for the two busy partitions.
A partition under its own testbench takes more than in the top's full load
(20.94 against 17.34 mW for ``u_port0``), because that testbench's headers
toggle more bits per cycle.

Power final 1 (commit edd4a2b, before the request queues and the
registered host ready) gave 174.35 mW at full load with the same ratios
(1.9% and 27.1%). Between that layout and release 1.1 the top's own cells
rose from 35.21 to 39.00 mW at full load and the eight partitions by
0.3 mW. We did not split the rise by change. Release 1.2's top, with 4,642
fewer repair cells, takes 38.70 mW, and release 1.3's, whose hold padding
uses delay cells (10,454 fewer instances), 35.97 mW. Its idle share rose
from 1.9% to 2.2%: the top's idle power went from 2.69 to 3.03 mW while its
full load fell.

SRAMs
-----

The 16 retry SRAMs (two ``fakeram_256x64`` per partition) are not in the
standard-cell figures. Each is taken at 3 mW when accessed every cycle.
This is an estimate, because the macro's model is abstract and carries no
power. No workload selects an SRAM in its window, so the estimate enters
only the power behind the IR figures.

=================================  =========  ==========================
figure                             value      from
=================================  =========  ==========================
SRAMs at full load (16 x 3 mW)     48 mW      estimate
whole design at full load          222.6 mW   release run plus the
                                              SRAMs
the same at 1.25 times             278.3 mW   release run plus the
                                              SRAMs
busiest partition with its SRAMs   23.3 mW    release run plus the
                                              SRAMs
=================================  =========  ==========================

Static IR drop
--------------

The specification allows 3% per rail at 1.25 times full-load power. The
drop scales with current, so at the workload's power the block may drop
2.4%, which we share as 2.0% at the top (bump to partition pin) and 0.4% in
the partition (pin to cell). At 0.7 V these are 14 mV and 2.8 mV. The
sign-off IR check judges each level against its share at its own
workload's power. It has no power scale, so the figure at 1.25 times is our
own analysis (``make ir-scaled``). That analysis takes every instance at
1.25 times its power in the sign-off run's power table, each SRAM at 1.25
times 3 mW and each partition copy at 1.25 times its own run's power, and
adds each rail's worst drop of the two levels.

The power behind both is the sign-off runs' own, not ``make power``. The
partition is taken at its own testbench's full load with its two SRAMs,
27.91 mW in the release run's partition sign-off, and the top's power table
counts each of its eight copies at those 27.91 mW. Both are above the
figures of ``make power`` (23.3 mW for the busiest partition with its
SRAMs), so the IR figures err high.

Sign-off IR check at the workload's power, in the release 1.3 run (commit
fb4f3bd), read from the command's own voltage files:

=========  =================  =================  ======
level      VDD                VSS                limit
=========  =================  =================  ======
partition  0.27% (1.87 mV)    0.28% (1.97 mV)    0.4%
top        0.89% (6.24 mV)    0.92% (6.45 mV)    2.0%
=========  =================  =================  ======

Own analysis at 1.25 times full-load power, on the power tables of the
same two runs (``make ir-scaled`` in the release run):

=========  =================  =================
level      VDD                VSS
=========  =================  =================
partition  0.385% (2.70 mV)   0.375% (2.62 mV)
top        1.099% (7.69 mV)   1.281% (8.96 mV)
sum        1.484% (10.38 mV)  1.656% (11.59 mV)
limit      3.0%               3.0%
=========  =================  =================

Both rails pass. The sum adds the worst pin of each level wherever it lies,
which errs high where the two worst spots are apart. The top feeds its grid
over each bump's pad (576 feed points a rail on the M9 straps under the
pads), and the partition is fed at every node of its M6 supply pins.

Checks and fault runs
---------------------

===========================  ===========================================  ====================================
check                        fails on                                     fault run
===========================  ===========================================  ====================================
``make power``               either ratio above its limit, an SRAM        ``make power-check-fault`` (the top's
                             selected or unknown in an idle window, a     full-load run given as its idle run)
                             run without BENCH PASS or a usable figure    and ``make power-sram-fault`` (BIST
                                                                          started in the idle window)
``make ir-scaled``           either rail's sum above 3%, or a level       ``make ir-scaled-fault`` (one top pin
                             without a result                             40 mV off its supply)
===========================  ===========================================  ====================================

Each fault run was seen to fail as it must ("Power of the three workloads"
and "Top power grid and IR at 1.25 times" in the runs).

Not measured
------------

* SRAM power from a macro model with power data. The 3 mW is an estimate.
* Glitch power (the simulation has no delays), the leakage of fill, decap
  and tap cells (no power model), scan shift and memory BIST power, and
  every corner but typical.
* Dynamic IR drop, the package and bumps, and current density in the grid.
