Release 1.0 sign-off run
========================

Release 1.0 is commit 23c1f85. We cloned it into an empty folder under
/var/cache on a machine that had been replaced since the last layout, so no
build data of an earlier run was left, and ran::

    SIGNOFF_RECORD=--record make signoff

from 14:11 to 16:51 UTC, 2 hours 40 minutes. ``make signoff`` (``scripts/signoff.sh``) rebuilt
both levels from their sources through the ECO stage to GDS and views, ran
the sign-off command at both levels (partition first, ``-j 8`` and
``-j 10``), then the project's own scripts, and wrote each step's verdict
and time to ``build/signoff_run/steps.tsv``.

Verdicts
--------

::

    SIGNOFF PASS fch_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fch_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=================  =======  =======  ==========================================
step               verdict  time     what it ran
=================  =======  =======  ==========================================
layout-port        pass     261 s    ``make ci-port views-port``
layout-top         pass     1,245 s  ``make ci-top-route final-top gds-top
                                     views-top``, beside signoff-port
signoff-port       pass     2,225 s  ``signoff run signoff/fch_port.toml``
signoff-top        pass     7,066 s  ``signoff run signoff/fch_top.toml``
netlist-sim        pass     99 s     scan flush, reset from X, BIST, random
                                     starts at both levels, beside
                                     signoff-top
checks             pass     129 s    own checks at both levels
budgets            pass     29 s     ``make budgets-top budgets-top-fault``
                                     (345 pins over, listed as open)
power              pass     424 s    ``make power``
handoff            pass     53 s     ``make handoff``, 24 files
ir                 pass     39 s     ``make ir-scaled ir-scaled-fault``
=================  =======  =======  ==========================================

The lock check reads N/A in the clone, because no locked limits lie beside
it. In the project's checkout both levels' lock checks pass (``signoff run
signoff/fch_port.toml --only lock`` and the same for the top, 2 of 2 items
each). The partition's ``--record`` added its figures to
``runs/signoff.csv`` in the clone before the power and hand-off steps read
the commit, so those name the tree ``23c1f85-dirty``. The clone's
``runs/signoff.csv`` is copied back with this record.

Partition
---------

The partition rebuilt to the same layout as partition route 11 (hold
+8.99 ps at FF after detailed routing in the flow, as recorded for that
route). Every check of its sign-off run passed, in 37 minutes at ``-j 8``::

    figures: bench_grants_per_kcycle=2000 bench_grant_latency_cycles=4 synth_cells=36574 die_area_um2=10614
             cell_area_um2=5753.3 wire_length_um=2.5139e+05 power_mw=28.043 period_ns=0.851
             setup_slack_ns=0.005636 hold_slack_ns=0.008775 timed_endpoints=37782

==========================  ==============================
figure                      release run
==========================  ==============================
setup slack (SS)            +5.6 ps, all three modes
hold slack (FF)             +8.8 ps
die area (goal 10,615)      10,614 um2
utilization                 68.0%
power (full load, TT)       28.04 mW with two SRAMs
IR drop, VDD and VSS        0.35% and 0.28% (2.46, 1.99 mV)
clock skew, slew            11.2 ps, 24.3 ps
lines, branches             99.8%, 99.3%
mutants, control            93.3%, 70%
router markers, DRC         0, 0
==========================  ==============================

Top
---

The top rebuilt to the same layout as top route 14: global route -10.9 ps
at SS, detailed route +13.6 ps at SS and +5.6 ps at FF, nothing for the
ECO stage to fix, 98,195 um2 of cells and macros (64.0%). Global routing
ended with 15 gcell edges over the adjusted capacity after its first route
and 26 after the repair, and the router's check after fill found 29
markers, as listed in ``signoff/pending``.

Every check of the top's sign-off run passed, in 1 hour 58 minutes at
``-j 10``. DRC (320 windows, 83 minutes) and the mode audits (sdc,
constrained, exceptions, clocks) took most of it::

    figures: bench_grants_per_kcycle=2000 bench_cycles=2100 synth_cells=40881 die_area_um2=1.5465e+05
             cell_area_um2=12834 wire_length_um=1.3577e+06 power_mw=262.44 period_ns=0.851
             setup_slack_ns=0.01459 hold_slack_ns=0.005618 timed_endpoints=98796 exceptions=10

==========================  ==============================
figure                      release run
==========================  ==============================
setup slack (SS)            +14.6 ps, all three modes
hold slack (FF)             +5.6 ps
die                         374.1 x 413.4 um
utilization                 64.0%
power (full load, TT)       262.44 mW, each partition copy
                            at its own run's 28.04 mW
IR drop, VDD and VSS        0.94% and 0.93% (6.55, 6.48 mV)
clock skew, slew            43.4 ps, 29.3 ps
lines, branches             99.9%, 99.2%
mutants, control            86.7%, 80%
router markers, DRC         0, 0
==========================  ==============================

Own checks
----------

==============================  =====================================================
check                           release run
==============================  =====================================================
SLVT share                      0% at both levels
flops behind clock gates        partition 99.98%, whole design 99.90%
utilization at freeze           62.8% (at most 63%)
channels                        8.21 um between partitions, 6.05 to 6.21 um at edges
clock spread, own flops (SS)    partition 11.6 ps, top 41.2 ps
skew between the levels (SS)    33.6 to 42.0 ps (at most 50)
flat setup across boundaries    +24.9 ps (``dev6_cpl_valid[0]`` into ``u_port6``)
flat hold across boundaries     +23.7 ps, also in scan shift
port budgets                    345 pins over, listed as open
idle and partial power          1.9% and 27.0% of 178.44 mW
scan, reset, BIST, starts       every run BENCH PASS or SCAN PASS at both levels
IR at 1.25 times, added         1.66% VDD, 1.70% VSS (at most 3%)
==============================  =====================================================

The IR step adds each rail's worst drop of the two levels at 1.25 times the
power of the two sign-off runs (``build/fch_top/ir_scaled/sum.rpt``)::

    rail   level       drop_mV  drop_pct  worst at
    VDD    partition      3.10    0.443%  PHY_EDGE_ROW_226_3_Left_1090 (49.5720, 61.2900)
    VDD    top            8.50    1.214%  clkbuf_leaf_11_clk (22.8960, 275.4000)
    PASS  VDD sum of the levels 11.60 mV, 1.658% (limit 3.0%)
    VSS    partition      2.89    0.413%  clkbuf_0__06216_ (50.6520, 61.0200)
    VSS    top            9.01    1.286%  u_port3 (337.0120, 336.6840)
    PASS  VSS sum of the levels 11.90 mV, 1.700% (limit 3.0%)

The flat session also reports the top's own worst setup path, -11.0 ps at
SS from ``u_credit_merge.total[138]`` to ``host_crd_other[68]``, against
+12.5 ps in the session on the partition views. The check judges only the
paths that cross a partition boundary, so it passed. About half of the
23.5 ps difference comes from the port budgets' reference. The flat session
takes the register nearest the mean of all 62,191 registers (477.5 ps), and
the partitions' arrive 13 to 17 ps before the top's own (mean 488.7 ps). The
other 12 ps were not traced at first, and the path was listed as open.

A later trace on the same build (both sessions, full clock paths) gives
the whole difference. The data arrival is the same in both, 867.5 ps. The
flat session takes ``u_port7/u_match.slot_record[94]`` as its reference
register, clocked 12.3 ps earlier than the views session's
``g_spine[2].u_spine.cfg_wdata[20]``, and it shares only the first two tree
levels with the launching register, against five, so it gets 16.1 ps less
clock reconvergence credit (12.7 against 28.8 ps). The launching register
sits behind the credit merge's clock gate and two buffer levels, 74 ps
after the flat reference, so the top's west-edge outputs start late in the
tree. Release 1.1 closes the path ("Release 1.1 sign-off run").

Not run
-------

* The fault runs of the netlist simulations, the equivalence fault runs
  and the plan check are not part of ``make signoff``. CI runs them on its
  own build of the same commit's layouts.
* The layout pictures are not part of ``make signoff``. ``make pictures``
  in the clone afterwards drew both pictures byte for byte equal to the
  committed ones, which were drawn at the layout of commit a329582.
