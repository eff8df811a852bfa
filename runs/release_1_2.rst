Release 1.2 sign-off run
========================

Release 1.2 is commit dbb9efe. Against release 1.1 (7b6ff3b) it changes
the top's global route stage only: its wire estimates foretell the
extraction from the kit's extraction rules in place of the platform's
resistance and capacitance for each layer (16aea5d, with the top's hook in
tools/, 3c2b9c7; "Top global-route setup"). The partition's sources and
scripts are unchanged. Commits between 7b6ff3b and dbb9efe otherwise change
records and documents. We cloned dbb9efe into an empty folder under
/var/cache and ran::

    SIGNOFF_RECORD=--record make signoff

from 00:52 to 03:48 UTC, 2 hours 56 minutes, with a CI trial beside the partition's
sign-off for 34 minutes ("Stage run times").

Verdicts
--------

::

    SIGNOFF PASS fch_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fch_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=================  =======  =======  ==========================================
step               verdict  time     what it ran
=================  =======  =======  ==========================================
layout-port        pass     352 s    ``make ci-port views-port``
layout-top         pass     1,225 s  ``make ci-top-route final-top gds-top
                                     views-top``, beside signoff-port
signoff-port       pass     2,718 s  ``signoff run signoff/fch_port.toml``
signoff-top        pass     7,402 s  ``signoff run signoff/fch_top.toml``
netlist-sim        pass     168 s    scan flush, reset from X, BIST, random
                                     starts at both levels, beside
                                     signoff-top
checks             pass     174 s    own checks at both levels
budgets            pass     44 s     ``make budgets-top budgets-top-fault``
                                     (446 pins over, listed as open)
power              pass     526 s    ``make power``
handoff            pass     68 s     ``make handoff``
ir                 pass     36 s     ``make ir-scaled ir-scaled-fault``
=================  =======  =======  ==========================================

The lock check reads N/A in the clone, because no locked limits lie beside
it. The clone's ``runs/signoff.csv`` is copied back with this record.

Partition
---------

The partition rebuilt to the same layout as in releases 1.0 and 1.1: its
final DEF, its LEF abstract and its slow timing view are byte for byte
those of the release 1.1 run. Its sign-off run gave the same figures, in
45 minutes at ``-j 8`` beside the top's layout and the CI trial::

    figures: bench_grants_per_kcycle=2000 bench_grant_latency_cycles=4 synth_cells=36574 die_area_um2=10614
             cell_area_um2=5753.3 wire_length_um=2.5139e+05 power_mw=28.043 period_ns=0.851
             setup_slack_ns=0.005636 hold_slack_ns=0.008775 timed_endpoints=37782

Setup +5.6 ps at SS, hold +8.8 ps at FF, 10,614 um2, 28.04 mW, router
markers 0 and global-route overflow 5 gcell edges after repair.

Top
---

The top rebuilt to the same placement and clock tree as release 1.1, and
from the global route on to the layout of the estimate probe ("Top
global-route setup"), byte for byte in its routed DEF. We call it top
route 17.

==========================================  ==============  ==============
figure (the flow's own timing)              release 1.1     release 1.2
==========================================  ==============  ==============
setup after global route (SS)               -8.6 ps (15)    +4.7 ps (0)
clock mean after global route, extracted    570.1, 522.9    519.4, 521.7
gcell edges over, first route and repair    15 and 21       17 and 13
setup and hold after detailed route         +15.8, +5.2 ps  +19.5, +7.8 ps
ECO stage                                   nothing to fix  nothing to fix
setup and hold, final                       +15.7, +5.3 ps  +19.3, +7.9 ps
router markers, route and fill              0 and 0         0 and 0
instances                                   118,165         113,523
cell and macro area (utilization)           98,196 (64.0%)  97,784 (63.8%)
==========================================  ==============  ==============

Every check of the top's sign-off run passed, in 2 hours 3 minutes at
``-j 10``, DRC (320 windows) and mutants most of it::

    figures: bench_grants_per_kcycle=2000 bench_cycles=2100 synth_cells=40881 die_area_um2=1.5465e+05
             cell_area_um2=12422 wire_length_um=1.3607e+06 power_mw=262.18 period_ns=0.851
             setup_slack_ns=0.017296 hold_slack_ns=0.007798 timed_endpoints=98796 exceptions=10

==========================  ==============  ==============
figure                      release 1.1     release 1.2
==========================  ==============  ==============
setup slack (SS)            +13.5 ps        +17.3 ps
hold slack (FF)             +5.1 ps         +7.8 ps
die                         374.1 x 413.4   374.1 x 413.4 um
cell area (sign-off)        12,835 um2      12,422 um2
power (full load, TT)       262.44 mW       262.18 mW
IR drop, VDD and VSS        0.93%, 0.93%    0.95%, 0.93% (6.65, 6.48 mV)
clock skew, slew            43.1, 29.3 ps   41.6, 30.2 ps
lines, branches             99.9%, 99.2%    99.9%, 99.2%
mutants, control            86.7%, 80%      86.7%, 80%
router markers after fill   0               0
overflow after repair       21              13
==========================  ==============  ==============

The IR figures per rail are read from the command's own voltage files
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the run); its own
figure is the worse of the two, 0.95% (6.65 mV).

Own checks
----------

==============================  =====================================================
check                           release run
==============================  =====================================================
SLVT share                      0% at both levels
flops behind clock gates        partition 99.98%, whole design 99.90%
utilization at freeze           62.8% (at most 63%)
channels                        8.21 um between partitions, 6.05 to 6.21 um at edges
clock spread, own flops (SS)    partition 11.6 ps, top 40.3 ps
skew between the levels (SS)    33.5 to 41.9 ps (at most 50)
flat setup across boundaries    +25.8 ps (``dev6_cpl_valid[0]`` into ``u_port6``)
flat hold across boundaries     +15.7 ps (``u_port4`` snoop data into
                                ``g_spine[4]``), also in scan shift
worst path of the top, flat     +4.1 ps setup at SS (+16.9 ps on the views),
                                +6.9 ps hold at FF
port budgets                    446 pins over, listed as open
idle and partial power          1.9% and 27.1% of 178.14 mW
scan, reset, BIST, starts       every run BENCH PASS, SCAN PASS or RESET PASS;
                                BIST 5,121 cycles at the partition, 5,126 at
                                the top's pins
IR at 1.25 times, added         1.68% VDD, 1.70% VSS (at most 3%)
==============================  =====================================================

Against release 1.1 the crossing paths kept less margin: flat setup from
+27.2 to +25.8 ps, and flat hold from +23.9 to +15.7 ps, in both releases
on a path from a partition into the spine. With estimates that match the
extraction, the global route's repair inserted 15,728 buffers for slew and
load against 18,281, and 7,011 hold buffers against 7,373. Every crossing
path stays positive in both sessions. The top's worst path counted flat
from the mean of all registers fell from +8.7 to +4.1 ps; it was not
traced.

Port budgets: 446 pins now take more than their budget (632 in release
1.1). The setup misses are ``rst_n`` (349.6 ps outside against 340), the
``req_valid`` of ``u_port4`` (231.1 against 230) and ``bist_done`` (336.0
against 320); the hold misses are ``bist_fail`` and ``bist_done`` (to
-23.0 ps), ``bisnp_valid`` (-13.6 ps against its -30 ps minimum), the
device records (-5.0 ps) and outputs (-4.7 ps). ``scan_out``, over by up
to 18.5 ps in release 1.1, now keeps 98.7 ps.

The IR step adds each rail's worst drop of the two levels at 1.25 times the
power of the two sign-off runs (``build/fch_top/ir_scaled/sum.rpt``)::

    rail   level       drop_mV  drop_pct  worst at
    VDD    partition      3.10    0.443%  PHY_EDGE_ROW_226_3_Left_1090 (49.5720, 61.2900)
    VDD    top            8.63    1.232%  clkbuf_leaf_11_clk (22.8960, 275.4000)
    PASS  VDD sum of the levels 11.73 mV, 1.676% (limit 3.0%)
    VSS    partition      2.89    0.413%  clkbuf_0__06216_ (50.6520, 61.0200)
    VSS    top            9.00    1.286%  u_port3 (337.0120, 336.6840)
    PASS  VSS sum of the levels 11.90 mV, 1.700% (limit 3.0%)

Not run
-------

* The fault runs of the netlist simulations, the equivalence fault runs
  and the plan check are not part of ``make signoff``. CI runs them, and
  the CI trial beside this run passed them.
* ``make pictures`` on the clone's build drew the top's picture anew (the
  partition's is unchanged); it is committed with this record.
