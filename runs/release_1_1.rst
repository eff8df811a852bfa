Release 1.1 sign-off run
========================

Release 1.1 is commit 7b6ff3b. It changes the top's layout in two places
against release 1.0: the keep-outs over the partitions except the supply
nets ("Top router findings", top route 15), and the global route repairs
setup a second time on the routes repaired for hold ("Top global-route
setup", top route 16). The partition is unchanged. We cloned the commit
into an empty folder under /var/cache and ran::

    SIGNOFF_RECORD=--record make signoff

from 20:22 to 23:12 UTC, 2 hours 50 minutes, with a CI trial beside the
top's sign-off for 29 minutes ("Stage run times").

Verdicts
--------

::

    SIGNOFF PASS fch_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fch_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=================  =======  =======  ==========================================
step               verdict  time     what it ran
=================  =======  =======  ==========================================
layout-port        pass     296 s    ``make ci-port views-port``
layout-top         pass     1,010 s  ``make ci-top-route final-top gds-top
                                     views-top``, beside signoff-port
signoff-port       pass     2,299 s  ``signoff run signoff/fch_port.toml``
signoff-top        pass     7,586 s  ``signoff run signoff/fch_top.toml``
netlist-sim        pass     161 s    scan flush, reset from X, BIST, random
                                     starts at both levels, beside
                                     signoff-top
checks             pass     185 s    own checks at both levels
budgets            pass     49 s     ``make budgets-top budgets-top-fault``
                                     (632 pins over, listed as open)
power              pass     493 s    ``make power``
handoff            pass     58 s     ``make handoff``
ir                 pass     29 s     ``make ir-scaled ir-scaled-fault``
=================  =======  =======  ==========================================

The lock check reads N/A in the clone, because no locked limits lie beside
it; in the checkout both levels' lock checks pass. The clone's
``runs/signoff.csv`` is copied back with this record.

Partition
---------

The partition rebuilt to the same layout as in release 1.0, and its
sign-off run gave the same figures, in 38 minutes at ``-j 8``::

    figures: bench_grants_per_kcycle=2000 bench_grant_latency_cycles=4 synth_cells=36574 die_area_um2=10614
             cell_area_um2=5753.3 wire_length_um=2.5139e+05 power_mw=28.043 period_ns=0.851
             setup_slack_ns=0.005636 hold_slack_ns=0.008775 timed_endpoints=37782

Setup +5.6 ps at SS, hold +8.8 ps at FF, 10,614 um2, 28.04 mW, IR drop
0.35% and 0.28%, router markers 0 and global-route overflow 5 gcell edges
after repair, as in "Release 1.0 sign-off run".

Top
---

The top rebuilt to the same layout as top route 16, byte for byte in its
final DEF: global route -8.6 ps at SS (15 endpoints), detailed route
+15.8 ps at SS and +5.2 ps at FF, nothing for the ECO stage to fix, final
+15.7 ps and +5.3 ps. Global routing ended with 15 gcell edges over the
adjusted capacity after its first route and 21 after the repair. The
router's check found no marker after detailed routing and none after
fill, and no signal shape lies in a partition keep-out.

Every check of the top's sign-off run passed, in 2 hours 6 minutes at
``-j 10``, DRC (320 windows) most of it::

    figures: bench_grants_per_kcycle=2000 bench_cycles=2100 synth_cells=40881 die_area_um2=1.5465e+05
             cell_area_um2=12835 wire_length_um=1.3578e+06 power_mw=262.44 period_ns=0.851
             setup_slack_ns=0.013538 hold_slack_ns=0.005092 timed_endpoints=98796 exceptions=10

==========================  ==============  ==============
figure                      release 1.0     release 1.1
==========================  ==============  ==============
setup slack (SS)            +14.6 ps        +13.5 ps
hold slack (FF)             +5.6 ps         +5.1 ps
die                         374.1 x 413.4   374.1 x 413.4 um
utilization                 64.0%           64.0%
power (full load, TT)       262.44 mW       262.44 mW
IR drop, VDD and VSS        0.94%, 0.93%    0.93%, 0.93% (6.50, 6.48 mV)
clock skew, slew            43.4, 29.3 ps   43.1, 29.3 ps
lines, branches             99.9%, 99.2%    99.9%, 99.2%
mutants, control            86.7%, 80%      86.7%, 80%
router markers after fill   29              0
overflow after repair       26              21
==========================  ==============  ==============

Own checks
----------

==============================  =====================================================
check                           release run
==============================  =====================================================
SLVT share                      0% at both levels
flops behind clock gates        partition 99.98%, whole design 99.90%
utilization at freeze           62.8% (at most 63%)
channels                        8.21 um between partitions, 6.05 to 6.21 um at edges
clock spread, own flops (SS)    partition 11.6 ps, top 42.3 ps
skew between the levels (SS)    34.7 to 43.1 ps (at most 50)
flat setup across boundaries    +27.2 ps (``dev6_cpl_valid[0]`` into ``u_port6``)
flat hold across boundaries     +23.9 ps, also in scan shift
worst path of the top, flat     +8.7 ps setup at SS, +3.8 ps hold at FF
port budgets                    632 pins over, listed as open
idle and partial power          1.9% and 27.0% of 178.44 mW
scan, reset, BIST, starts       every run BENCH PASS or SCAN PASS at both levels
IR at 1.25 times, added         1.65% VDD, 1.70% VSS (at most 3%)
==============================  =====================================================

The top's worst setup path counted flat from the mean of all 62,191
registers is now +8.7 ps at SS (``u_bisnp_merge`` to
``host_bisnp_data[600]``), against +17.1 ps in the session on the partition
views. In release 1.0 it was -11.0 ps on ``host_crd_other[68]``. The
second setup repair at global route gave the host outputs room. On
release 1.0 the difference between the sessions was traced to the budget's
reference register, which flat is clocked 12.3 ps earlier and gets 16.1 ps
less reconvergence credit ("Release 1.0 sign-off run"). The new worst path
was not traced.

The IR step adds each rail's worst drop of the two levels at 1.25 times the
power of the two sign-off runs (``build/fch_top/ir_scaled/sum.rpt``)::

    rail   level       drop_mV  drop_pct  worst at
    VDD    partition      3.10    0.443%  PHY_EDGE_ROW_226_3_Left_1090 (49.5720, 61.2900)
    VDD    top            8.47    1.210%  clkbuf_leaf_11_clk (22.8960, 275.4000)
    PASS  VDD sum of the levels 11.57 mV, 1.653% (limit 3.0%)
    VSS    partition      2.89    0.413%  clkbuf_0__06216_ (50.6520, 61.0200)
    VSS    top            9.01    1.286%  u_port3 (337.0120, 336.6840)
    PASS  VSS sum of the levels 11.90 mV, 1.700% (limit 3.0%)

Not run
-------

* The fault runs of the netlist simulations, the equivalence fault runs
  and the plan check are not part of ``make signoff``. CI runs them.
* ``make pictures`` on the clone's build drew the top's picture anew (the
  partition's is unchanged); it is committed with this record.
