Power of the three workloads
============================

Maribor-FCH is eight ``fch_port`` partitions and the top's own logic
(``fch_top``) on ASAP7 at 1.175 GHz. We measure standard-cell power at the
typical corner (TT libraries, 0.7 V, 25 C) from gate-level activity of three
workloads, and hold idle and partial load to 15% and 38% of full load. The
SRAMs are not part of that figure: each counts at 3 mW at full load, an
estimate, in the power for the IR analysis only.

The figures below are from power trial 2, made by
``make power POWER_TOP_STAGE=groute`` at commit c4a033e. It takes the final
partition and the global-routed top as ``make ci-port`` and ``make ci-top``
build them at commit 0d41b50.

Workloads
---------

==========  ==================================================  ===============
workload    traffic                                             window
==========  ==================================================  ===============
full        every partition takes two requests a cycle, each    1,500 cycles
            on a line of its own, with a BISnp every fourth     (top), 6,000
            cycle, device completions after 6 cycles and        (partition)
            BIRsps after 40
partial     partitions 0 and 5 as in full, the other six        1,500 cycles
            configured and without traffic
idle        every partition configured as the top's idle run    1,500 cycles
            does (ROUTE, ATTR, CREDIT), then no traffic
==========  ==================================================  ===============

Each window is steady traffic only. The top's testbench marks its own window
(``FIGURE steady_from_ns`` and ``steady_to_ns``). The partition testbench
marks none, so ``tb/port_power_tb.sv`` wraps it and opens the window 1,000
cycles after both lanes first carry requests, which is where the workload
starts to measure its own rate. ``tb/port_idle_tb.sv`` is a partition
harness for idle, since the partition testbench has no idle run: reset, the
top's three register writes, 50 cycles, the window, then a STATUS read that
must show the port idle.

Each run is simulated twice on the same netlist. The first goes to the end
and must print BENCH PASS, and gives the window. The second records activity
(SAIF) from the window's start and is stopped at its end. The script checks
that the file covers exactly the window, that every SRAM of the design
appears in it, and that no SRAM select is high or unknown in either idle
window.

What each figure rests on
-------------------------

* The whole design, by level: the top's netlist with the final partition
  netlist in all eight places, under the top's testbench, all at gate
  level. One activity file covers the window, and each level is measured on
  its own netlist from it. Each partition takes the SPEF of its final
  database. The top is in this trial the global-routed netlist (53,629
  cells), written from that stage's database. It has no clock tree yet and
  its wires are estimated from placement, so every figure that includes the
  top's own cells is an estimate.
* One partition, on its own: the same final netlist (42,021 cells besides
  fill and taps) and SPEF, under the partition testbench and the idle
  harness.
* The simulator lists the nets of a flat netlist but not the pins of the
  kit cells, so every cell pin takes its net's record. Every pin of every
  level is annotated (1,625,637 pins in the top's runs).
* The partitions' abstract views carry no power, so the top's own analysis
  counts nothing for them.

Results
-------

Standard-cell power in mW, power trial 2 (commit c4a033e):

===================================  ======  =======  =====
level                                full    partial  idle
===================================  ======  =======  =====
one partition, its own testbench     21.14            0.09
eight partitions in the top's runs   138.34  35.11    0.70
top's own cells (estimate)           51.72   25.84    2.35
whole design (estimate)              190.06  60.95    3.05
against full load                    100%    32.1%    1.6%
===================================  ======  =======  =====

The check prints::

    PASS idle 3.05 mW is 1.6% of full load 190.06 mW (limit 15%)
    PASS partial 60.95 mW is 32.1% of full load 190.06 mW (limit 38%)
    note: the top's figures rest on its groute netlist with estimated wires

An idle partition takes 88 uW, 0.4% of its full load, because the root gate
stops every register's clock. Of that, 55 uW is leakage and the rest is the
clock up to the root gate. The top keeps 4.5% of its full load when idle.
All of it is internal power of cells on the clock (its 194 clock gates,
whose clocks all run, and 30 registers that no gate holds), with no
switching anywhere. This is the least certain figure in the table. Before
its clock tree the top's clock is one unbuffered net across the die, and the
internal power of its sinks follows that net's slow edge: the same idle run
gave 0.58 mW instead of 2.35 mW when the netlist was read with a SPEF of the
same estimate, which leaves the clock net out. At partial load the top takes
half of its full load.

A busy partition takes 17.2 to 17.3 mW in the top's full load and 21.1 mW
under its own testbench. The difference is in the logic (4.3 against
7.4 mW), because the partition testbench's headers toggle more: 0.36
transitions per bit and cycle on ``req_hdr`` against 0.25 from the top's
testbench, and 0.46 against 0.26 on ``dev_grant_rec``. The idle partitions
agree (88 uW in both).

No SRAM is selected in any window, full load included: every request gets a
line of its own and credit never runs out, so no retry record is written.
Both idle windows were checked for this on all SRAM selects (2 in the
partition, 16 at the top).

Power trial 1 (commit 4e26a5a) simulated the partitions in the top's runs
as their RTL and composed the whole design from the partition's own runs
(eight full, two full and six idle, eight idle). It gave the same top
figures within 0.1 mW but a higher full load, from the testbench
difference above, so the ratios moved:

===================  ==============  ==============
figure               trial 1         trial 2
===================  ==============  ==============
partitions, full     169.14 mW       138.34 mW
whole design, full   220.76 mW       190.06 mW
partial              31.1%           32.1%
idle                 1.4%            1.6%
===================  ==============  ==============

Trial 2 rests on one workload for every level, so it is the one we hold to
the limits.

Power for the IR analysis
-------------------------

We take each partition at its own testbench's full load, the higher of the
two above, plus its two SRAMs at 3 mW each (an estimate): 21.14 + 2 x 3 =
27.1 mW. With the top's own 51.7 mW (estimate) full load is 268.9 mW, and
336.1 mW at 1.25 times. The top's testbench alone gives 238.1 mW. The IR
limits of the sign-off configurations (2.0% at the top and 0.4% in the
partition) already stand for the workload's power, since the plan shares the
3% at 1.25 times as 2.4% at 1.0 times, so the IR check runs at 268.9 mW and
not at 1.25 times that. The top's trial IR run assumed 31 mW a partition and
73.6 mW in the top's cells, both above these figures.

Checks and fault runs
---------------------

``make power`` ends with the ratio check, which fails above either limit,
with an SRAM selected in an idle window, or without a usable figure.
``make power-check-fault`` gives it the top's full-load run in place of its
idle run, and it fails as it must::

    FAIL idle 190.06 mW is 100.0% of full load 190.06 mW (limit 15%)
    PASS partial 60.95 mW is 32.1% of full load 190.06 mW (limit 38%)

``make power-sram-fault`` starts the memory BIST in the idle harness's
window, and the run fails on the select check::

    power run failed: SRAM selected or unknown in the idle window: u_bank0.u_macro

Run times
---------

At 4 threads the five runs and the table take 7 min 20 s from an empty
``build/power``, in 3.0 GB at most. The whole design's simulation is cheap.
Most of the time goes into the nine power sessions of each top run and the
conversion of its 100 MB activity file.

===========  ========  ========  ========
run          bench     window    power
===========  ========  ========  ========
port_full    2.7 s     20.9 s    4.1 s
port_idle    0.4 s     0.8 s     4.1 s
top_full     20.4 s    43.5 s    54.9 s
top_partial  32.8 s    38.3 s    55.9 s
top_idle     4.5 s     8.6 s     53.1 s
===========  ========  ========  ========

``power-check-fault`` takes 8 s on existing results and
``power-sram-fault`` 6 s.

Not measured
------------

* The top on its final netlist and SPEF. ``make power`` takes them from
  ``build/fch_top/final`` and fails while they are missing, so the table
  above stays an estimate until that run.
* Glitches: the simulation has no delays.
* Fill, decap and tap cells, which have no Liberty model, so their leakage
  is not counted.
* SRAM power from simulation: the macro model is abstract, and the 3 mW is
  the plan's estimate for an access every cycle.
* Scan shift and memory BIST power, and any corner other than typical.

Power final 1
-------------

``make power`` at commit edd4a2b with the fix below, on the final netlists
and routed parasitics of both levels: the partition of commit 85920bb and
the routed top of top route 2 (commit 26368ea). The top's final netlist
uses the LVT clock gate ``ICGx1_ASAP7_75t_L``, which had no simulation
model, so the cell models now add the LVT twin of the project's own clock
gate model.

==============================  ======  =======  ====
level (mW, typical corner)      full    partial  idle
==============================  ======  =======  ====
one partition, own testbench    21.24            0.10
8 partitions in the top's runs  139.14  35.40    0.82
top's own cells                 35.21   11.75    2.54
whole design                    174.35  47.16    3.36
against full load               100%    27.1%    1.9%
==============================  ======  =======  ====

Both ratios pass (idle at most 15%, partial at most 38%), and no SRAM is
selected in either idle run. With the 16 SRAMs at 3 mW each (an estimate)
full load for the IR analysis is 222.4 mW, 277.9 mW at 1.25 times, and the
busiest partition takes 23.4 mW. These figures replace trial 2's estimates
for the top, which rested on its global-routed netlist without a clock
tree.
