Top sign-off runs
=================

Whole runs of the sign-off command on ``fch_top`` (``signoff run
signoff/fch_top.toml --record``, every check, three modes at SS, TT and FF),
each on the routed top and the signed-off partition named.

Run 1 (top route 2, stopped)
----------------------------

The first whole run of the sign-off command on ``fch_top``
(``signoff run signoff/fch_top.toml -j 6 --record``), on the routed top of
top route 2 (commit 26368ea, with the final stage, GDS and views of commit
b695500) and the signed-off partition of commit 85920bb, whose own whole run
stands at its default place for the levels check. The configuration is that
of commit 2ed3214. The run started at 14:12 and had not ended at 16:16,
when this record was written. The checks below are those that had ended.

=============  ======  ==========================================================
check          result  what it gave
=============  ======  ==========================================================
lock, size     PASS
design, bench  PASS    15 of 15 bench items, 2,000 grants per 1,000 cycles
coverage       PASS    99.9% of lines, 99.2% of branches
gatesim        PASS    24 of 24 runs on the synthesized and the final netlist
equiv, rtl     PASS
structure      FAIL    ten unread inputs, ``fm_req_data[57:48]``
crossings      FAIL    ``rst_n`` into ``u_reset.u_sync.first_stage`` not listed,
                       in ``func`` and ``mbist``
placement,     PASS
grid, macros
lvs            PASS    traced to the cells' and the partitions' pins (the kit has
                       no LVS deck)
parasitics,    PASS
corners
slack          FAIL    every timing item passed: setup +11.7 ps at SS
                       (``u_port7`` ready to ``host_req_ready[15]``), hold +6.5
                       ps at FF, in every mode. It failed only on the pending
                       row ``fch_top:slack``, under which nothing failed
power          PASS    each partition counted with the 28.1 mW of its own run
routing        PASS    no marker in the command's own check of the router's
                       rules, 6 of 6 items
=============  ======  ==========================================================

Causes and what followed:

* The unread inputs are the fabric manager's reserved request bits 57 to
  48, now listed under ``[[allow]]`` with that reason (commit 85d0f2c).
* The reset synchronizer is the design's own scheme for the asynchronous
  ``rst_n``. It is now a ``[[crossing]]`` of scheme ``reset`` in the
  functional and BIST modes (commit 3d0b3a8). A run of ``--only
  structure,crossings`` with both entries on the same layout passed (7 of
  7 and 5 of 5 items).
* The pending row ``fch_top:slack`` was written from the flow's own timing,
  which reads the ready paths 25 ps short. The sign-off command times the
  same path 11.7 ps positive. This record first put the gap down to a
  reference register 75 ps later in the tree; the budget trace below shows
  that wrong: both timers' reference registers arrive within 1 ps of each
  other, and the gap lies in how each timer takes that register's arrival.
  The flow's and the flat check's figures stay listed under our own keys,
  and the row under the command's key is removed.

Not ended at 16:16:

* DRC had checked 166 of its 320 windows of the merged GDS, four at a time,
  at one to two minutes a window.
* The timing audits of the functional and scan-shift modes at SS, which the
  clocks, electrical, sdc, constrained and exceptions checks read, had run
  on one thread each for 95 minutes.
* IR drop, mutants, levels, goals and record had not started.

A stop ends the run, so these checks have no verdict. The next whole run
should start with time for about three hours, or leave DRC to a run of its
own once the rest passes.

Run 2 (top route 2, whole)
--------------------------

The top's routed database of top route 2, rebuilt from a clean build folder
at commit d6902d1 (the flow repeats exactly: WNS -24.7 ps, 96 router
markers), with the partition's whole run 4 at its default place. ``signoff
run signoff/fch_top.toml -j 12 --record``, 18:35 to 20:37 (122 minutes)::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: host_req_valid[7]
    ERROR ir           0 of 2 items passed
            error drop/VDD: power.sources: ['M9', 9.556, 23.685] lies on no wire of VDD
            error drop/VSS: power.sources: ['M9', 14.556, 73.685] lies on no wire of VSS
    SIGNOFF FAIL fch_top (not signed off): 27 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: lock, size, structure, design, placement,
crossings, equiv, rtl, coverage, bench, grid, parasitics, corners, slack,
macros, gatesim, power, lvs, mutants, routing, drc, exceptions, clocks,
constrained, sdc, levels and goals. Its figures (``report.json``):

==================================  ==========================================
figure                              run 2
==================================  ==========================================
setup slack                         +11.7 ps at SS (func and mbist), scan
                                    shift +7.50 ns
hold slack                          +6.5 ps at FF, +8.7 ps at TT, +15.1 ps at
                                    SS
mean clock arrival (latency), skew  531.1 ps at SS, 35.0 ps
clock slew, port skew               29.7 ps, 23.5 ps
power at the workload               259.3 mW, of which 224.8 mW the eight
                                    partitions at their own run's 28.1 mW
utilization, cells over all levels  62.4%, 321,499
router markers, DRC                 0, 0 (the deck's stock markers left out)
coverage, mutants                   99.9% and 99.2%; 86.7% and 80%
timed endpoints, exceptions         76,908; 10
==================================  ==========================================

Causes and what followed:

* ``host_req_valid[7]`` lost its port buffer to setup repair in the
  placement stage ("Removed 7037 buffers"). Holding the nets between the
  ports and their buffers from the placement stage on kept every buffer,
  but changed the repairs' course, and the ready paths ended 17 to 20 ps
  worse at detailed route (-42.2 ps with the inputs held, -45.5 ps with
  all ports held), so that was dropped. Instead the global-route stage now
  gives a buffer back to each input that drives anything but a single
  buffer, after the last repair (commit e45d425): only
  ``host_req_valid[7]`` needed one, and detailed route gave -23.7 ps
  (top route 3). A run of ``--only electrical,ir`` on top route 3 passed
  all 19 electrical items.
* The IR feed points had been placed where the mesh settings meant the M9
  straps to be. The grid generator takes the offset as the first strap's
  centre line, and draws VSS's strap there, so each point lay on a strap's
  edge or on the other rail's strap. A first correction (centre lines from
  the settings) failed the same way in that ``--only electrical,ir`` run
  (``['M9', 8.556, 23.685] lies on no wire of VDD``: that strap is VSS's).
  The feed points now come from the drawn straps in the floorplan's DEF
  (``flow/top/feed_points.py``, commit 41ee391): each strap of a bump's
  rail whose whole width lies under its 16 um pad, every 2 um along it;
  288 points on VDD (one strap a bump) and 576 on VSS (two). A run of
  ``--only ir`` with these points on top route 3 passed: 0.925% (6.48 mV)
  on VDD and 0.856% (5.99 mV) on VSS, against 2.0%, both worst at
  ``clkbuf_leaf_11_clk`` (39.0, 146.9), in the west column.

Run 3 (top route 3, whole)
--------------------------

Top route 3 (commit 41ee391, the input buffer and the feed points mended),
with the partition's whole run 4. ``signoff run signoff/fch_top.toml -j 10
--record`` at commit e312320, 20:51 to 22:59 (128 minutes)::

    SIGNOFF PASS fch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ==========================================
figure                              run 3
==================================  ==========================================
setup slack                         +10.4 ps at SS (``host_req_ready[15]``)
hold slack                          +6.0 ps at FF
mean clock arrival (latency), skew  532.7 ps at SS, 34.4 ps
clock slew, port skew               29.6 ps, 21.4 ps
static IR drop                      1.11% (7.77 mV) on VDD, 0.99% (6.96 mV)
                                    on VSS, against 2.0%
power at the workload               259.3 mW with the partitions' 28.1 mW
utilization, cells over all levels  62.4%, 321,499
router markers, DRC                 0, 0
coverage, mutants                   99.9% and 99.2%; 86.7% and 80%
==================================  ==========================================

Its figures replace run 2's in ``runs/signoff.csv``. The IR drop is higher
than the partial ``--only ir`` run's (0.93%) on the same layout; the
reason was not traced. The sign-off command's setup slack on the ready
paths is read against the reference register's late arrival; counted from
the mean arrival they miss by about 25 ps (budget trace below, on top route
2), which stays open as a ``tool:`` row.

Port budget reference trace
---------------------------

``make trace-budget-top`` (script ``scripts/checks/budget_reference.tcl``)
times the routed top of top route 2, as rebuilt at commit d6902d1 (flow WNS
-24.7 ps, 96 router markers, as before), at SS alone, with the functional
SDC, once in the router's timer and once in the open timer (OpenSTA). It
ran twice: on the flow's own parasitics, and on the parasitics that the
sign-off command extracted in whole run 2
(``TRACE_SPEF=build/signoff/fch_top/parasitics/SS.spef``). It judges
nothing; its figures are these (router's timer / open timer):

========================================  ======================  ======================
                                          flow's parasitics       sign-off's parasitics
========================================  ======================  ======================
mean clock arrival of the registers       522.1 / 522.1 ps        531.1 / 530.9 ps
reference register's arrival, early and   486.6-557.7 /           495.9-566.2 /
late                                      486.0-558.2 ps          494.7-567.1 ps
setup, ``u_port7`` ready to               -25.3 / +27.3 ps        -39.7 / +11.6 ps
``host_req_ready[15]``
the same, counted from the mean arrival   -8.8 / -8.8 ps          -24.7 / -24.6 ps
hold, ``u_port0`` ready to                +141.1 / +199.3 ps      +140.8 / +198.2 ps
``host_req_ready[0]``
setup from ``host_req_valid*``            +61.0 / +60.6 ps        +63.2 / +62.3 ps
========================================  ======================  ======================

The reference registers that the two timers pick differ in name but not in
time: they arrive within 1.2 ps of each other. The gap lies in the output
budgets alone. For an output delay given against a reference register, the
router's timer takes that register's clock as a capture clock (early for
setup, late for hold, with the common path's pessimism removed: 19 to 20 ps
at SS); the open timer takes it as a launch (late for setup, early for
hold, no pessimism removal). On the inputs both take it as a launch and
agree within 1 ps.

The sign-off command's own setup report of whole run 2 (``timing/func/SS/
setup.rpt``) shows the second way: its capture edge for
``host_req_ready[15]`` is the late arrival of its reference register (567.2
ps after the edge) with no pessimism removal, for +11.7 ps, which the open
timer repeats on the same parasitics (+11.6 ps).

The timing topic of the sign-off command says that port budgets count from
the mean clock arrival at the registers. Counted from the mean, the ready
path misses by 24.6 ps at SS on the sign-off command's parasitics, in both
timers, and the output hold budgets are about 36 ps smaller than the
command reads. The item is listed in signoff/pending under
``fch_top_port_budget`` with a reason that starts with ``tool:``; the flow's
stage slack and the flat check stand in for it, and their misses (-24.7 ps
and -34.2 ps) stay listed. Closing the ready paths to the budget counted
from the mean needs about 25 ps at SS.

Run 4 (top route 11, partial)
-----------------------------

Top route 11 (layout of commit 37292f5: the request queue next to
each partition, the mesh as planned, the partition abstract joined from its
merged and exact views, every input buffered after the last repair, and the
ECO stage) was run with ``--only`` and every check but DRC, the three
timing audits (sdc, constrained, exceptions) and the bench, coverage and
mutant checks, with ``-j 8`` from 04:05, after the partition's whole run 6
had passed. The audits and DRC take about two hours and would have ended
past this round; the bench, coverage and mutant checks had passed on the
same RTL and benches at commit 077d3ca (26 of 30 and 16 of 20 mutants).

Ended by 04:50::

    PASS  lock, size, structure, design, placement, crossings, equiv, rtl, parasitics,
          electrical (19 of 19), slack (54 of 54), corners, grid, power, macros, gatesim, lvs, ir
    FAIL  routing      5 of 6 items passed, 2452 s
            fail rules/Lef58EolKeepOut/M5: 8464 in .../routing/violations.txt: _013536_ and inst:u_port4 at 87.552 146.526 um, ...

The power check counted each partition copy with the 28.24 mW of its own
run. The IR check passed; read from the command's own voltage files, the
worst drop is 6.66 mV on VDD and 6.54 mV on VSS (0.95% and 0.93% of 0.7 V),
against 1.11% and 0.99% in run 3 before the mesh was moved. Clocks, levels
and goals had not ended when the round closed and have no verdict.

The routing check fails on the joined abstract. Every marker is an M5
end-of-line keep-out between a top wire that ends on a partition pin and the
partition's own M5 shape just inside it, now drawn as laid out (its exact
shapes within 0.3 um of the pin edges), at both pin edges of every copy.
The router's own check does not model that rule against an instance and
reported 0 markers. The merged abstract covered those shapes together with
the pin, and the same check passed on top route 3 (run 3). So the joined
abstract removed the router's 104 spacing markers but brought a rule that
the sign-off command enforces; the fix belongs in the abstract (the pin's
own stub stated as part of its pin, or as a keep-out the top's wires
respect) and has not been made.

Port budget reference trace on top route 11
-------------------------------------------

With the parasitics of this run (``make trace-budget-top
TRACE_SPEF=.../parasitics/SS.spef``), the reference register of the
hosts' port budgets arrives at 444.7 ps early and 511.3 ps late in the open
timer, against a mean arrival of 478.0 ps. ``host_req_ready`` now comes from
the host ready flop in the west column, and its worst setup is +163.0 ps
counted from the late arrival (+130 ps from the mean) and +129.9 ps in the
router's timer; the worst input path, ``host_req_valid[11]`` into the host
ready flop, has +5.3 ps counted from the late arrival. No miss stands behind
the row on how the command counts an output budget, so it left
``signoff/pending``. The command still counts an output budget from the
reference register's late arrival, as run 2's trace showed.
