Power of the three workloads
============================

Maribor-FCH is eight ``fch_port`` partitions and the top's own logic
(``fch_top``) on ASAP7 at 1.175 GHz. We measure standard-cell power at the
typical corner (TT libraries, 0.7 V, 25 C) from gate-level activity of three
workloads, and hold idle and partial load to 15% and 38% of full load. The
SRAMs are not part of that figure: each counts at 3 mW at full load, an
estimate, in the power for the IR analysis only.

The run below is power trial 1, made by ``make power POWER_TOP_STAGE=groute``
at commit 4e26a5a. It takes the final partition and the global-routed top
as ``make ci-port`` and ``make ci-top`` build them at commit 0d41b50.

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

* One partition, full and idle: the final partition netlist (42,021 cells
  besides fill and taps) with the SPEF of its final database, under the
  partition testbench and the idle harness. The simulator lists the nets of
  the flat netlist but not the pins of the kit cells, so every cell pin takes
  its net's record. All 181,732 pins are annotated.
* The top's own cells: the top's netlist under the top testbench with the
  eight partitions simulated as their RTL. The top's cells are at gate level,
  and the partitions' outputs into them come from RTL, which is equal at
  every cycle. In this trial the netlist is the global-routed one (53,629
  cells), written from that stage's database. It has no clock tree yet and
  its wires are estimated from placement, so these figures are estimates.
  All 190,803 pins are annotated.
* The whole design: the top's own cells plus the partitions, where busy
  partitions count with the partition's full-load run and the others with
  its idle run (8 busy for full, 2 for partial, none for idle). The
  partitions' share rests on the partition testbench, not on the partitions
  inside the top's runs.
* The partitions' abstract views carry no power, so the top's runs count
  nothing for them (8 instances reported without power).

Results
-------

Standard-cell power in mW, power trial 1 (commit 4e26a5a):

===============================  ======  =======  =====
level                            full    partial  idle
===============================  ======  =======  =====
one partition                    21.14            0.09
eight partitions                 169.14  42.81    0.70
top's own cells (estimate)       51.63   25.84    2.35
whole design (estimate)          220.76  68.65    3.05
against full load                100%    31.1%    1.4%
===============================  ======  =======  =====

The check prints::

    PASS idle 3.05 mW is 1.4% of full load 220.76 mW (limit 15%)
    PASS partial 68.65 mW is 31.1% of full load 220.76 mW (limit 38%)
    note: the top's figures rest on its groute netlist with estimated wires

An idle partition takes 88 uW, 0.4% of its full load, because the root gate
stops every register's clock. Of that, 55 uW is leakage and the rest is the
clock up to the root gate. The top keeps 4.6% of its full load when idle.
All of it is internal power of cells on the clock (its 194 clock gates,
whose clocks all run, and 30 registers that no gate holds), with no
switching anywhere. At partial load the top takes half of its full load. At full load a partition
spends 9.1 mW in registers, 7.4 mW in logic and 4.6 mW in its clock tree.

No SRAM is selected in any window, full load included: every request gets a
line of its own and credit never runs out, so no retry record is written.
Both idle windows were checked for this on all SRAM selects (2 in the
partition, 16 at the top).

Power for the IR analysis
-------------------------

Full load with each SRAM at 3 mW (an estimate) is 220.76 + 16 x 3 =
268.8 mW, of which each partition carries 21.14 + 2 x 3 = 27.1 mW and the
top's own cells 51.6 mW (estimate). At 1.25 times full load this is
336.0 mW. The IR limits of the sign-off configurations (2.0% at the top and
0.4% in the partition) already stand for the workload's power, since the
plan shares the 3% at 1.25 times as 2.4% at 1.0 times, so the IR check runs
at 268.8 mW and not at 1.25 times that. The top's trial IR run assumed 31 mW
a partition and 73.6 mW in the top's cells, both above these figures.

Checks and fault runs
---------------------

``make power`` ends with the ratio check, which fails above either limit,
with an SRAM selected in an idle window, or without a usable figure.
``make power-check-fault`` gives it the partition's full-load run in place
of its idle one, and it fails as it must::

    FAIL idle 171.49 mW is 77.7% of full load 220.76 mW (limit 15%)
    FAIL partial 194.97 mW is 88.3% of full load 220.76 mW (limit 38%)

``make power-sram-fault`` starts the memory BIST in the idle harness's
window, and the run fails on the select check::

    power run failed: SRAM selected or unknown in the idle window: u_bank0.u_macro

Run times
---------

At 4 threads the five runs and the table take 2 min 36 s from a clean
``build/power`` (1 min 45 s with the cell models kept):

===========  ========  ========  ========
run          bench     window    power
===========  ========  ========  ========
port_full    3.2 s     29.5 s    4.8 s
port_idle    0.6 s     1.3 s     4.7 s
top_full     18.1 s    15.2 s    7.8 s
top_partial  10.9 s    11.7 s    7.0 s
top_idle     1.4 s     4.0 s     6.5 s
===========  ========  ========  ========

The rest is the conversion of the activity files. ``power-check-fault``
takes a few seconds on existing results and ``power-sram-fault`` 8 s.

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
