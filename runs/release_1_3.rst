Release 1.3 sign-off run
========================

Release 1.3 is commit fb4f3bd. Against release 1.2 (dbb9efe) it changes
the layout of both levels, to clear the global-route overflow:

* hold repair pads with the kit's delay cells (HB1xp67 to HB4xp67), which
  stay barred for every other repair (212b28e);
* the top's clock tree keeps its double-spacing rule on the root alone
  (0e54f99);
* the partition's M6 band is held at 90% of the target density during
  global placement, with the root clock gate held in the channel between
  the macros (c6ca163), and two rows along its spine pin edge are kept free
  of cells (fb4f3bd).

The causes and the probes behind each change are in "Partition global-route
overflow" and "Top router findings". A spine input minimum of 10 ps was
committed (bfdde1e) and taken back (bf7c95a) before the run, because the
sign-off command refuses an input minimum above 0 ps. Later commits change
the top's equivalence fault run (c862f4e, which the release run does not
run), records and documents. We cloned fb4f3bd into an empty folder under
/var/cache and ran::

    SIGNOFF_RECORD=--record make signoff

from 06:49 to 08:25 UTC, 1 hour 35 minutes, with two CI trials beside the
sign-off runs ("Stage run times").

Verdicts
--------

::

    SIGNOFF PASS fch_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fch_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=================  =======  =======  ==========================================
step               verdict  time     what it ran
=================  =======  =======  ==========================================
layout-port        pass     174 s    ``make ci-port views-port``
layout-top         pass     362 s    ``make ci-top-route final-top gds-top
                                     views-top``, beside signoff-port
signoff-port       pass     1,177 s  ``signoff run signoff/fch_port.toml``
signoff-top        pass     4,336 s  ``signoff run signoff/fch_top.toml``
netlist-sim        pass     152 s    scan flush, reset from X, BIST, random
                                     starts at both levels, beside
                                     signoff-top
checks             pass     155 s    own checks at both levels
budgets            pass     31 s     ``make budgets-top budgets-top-fault``
                                     (54 pins over, listed as open)
power              pass     349 s    ``make power``
handoff            pass     39 s     ``make handoff``
ir                 pass     11 s     ``make ir-scaled ir-scaled-fault``
=================  =======  =======  ==========================================

The lock check reads N/A in the clone, because no locked limits lie beside
it. The clone's ``runs/signoff.csv`` is copied back with this record, and
the layout pictures in doc/images were drawn from its DEFs by ``make
pictures``.

Partition
---------

==========================================  ==============  ==============
figure (the flow's own timing)              release 1.2     release 1.3
==========================================  ==============  ==============
gcell edges over, first route and repair    6 and 5         0 and 0
setup after global route (SS)               +2.4 ps         -20.7 ps (28)
setup after detailed route (SS)             +6.1 ps         -19.5 ps (4)
ECO stage                                   nothing to fix  4 edits, met
setup and hold, final                       +6.0, +9.0 ps   +3.7, +9.2 ps
router markers, route and final             0 and 0         0 and 0
instances after global route                43,844          43,801
==========================================  ==============  ==============

After the global route 28 endpoints miss: scan inputs into the tracker in
``func`` (``scan_in[10]`` to ``u_tracker.tracker_line[816]``, -20.7 ps),
``req_hdr[112]`` into the ingress records (-16.0 ps), the root gate's and
the tracker gate's enables and a few more. After detailed routing four are
left, the scan inputs at -19.5 ps worst, and the ECO stage mends them with
four edits. Its sign-off run::

    figures: bench_grants_per_kcycle=2000 bench_grant_latency_cycles=4 synth_cells=36574 die_area_um2=10614
             cell_area_um2=5704.6 wire_length_um=2.5055e+05 power_mw=27.913 period_ns=0.851
             setup_slack_ns=0.002975 hold_slack_ns=0.009346 timed_endpoints=37782

Setup +3.0 ps at SS (+5.6 ps in release 1.2), hold +9.3 ps at FF, 10,614
um2, 27.91 mW, IR drop 1.87 mV (0.27%) on VDD and 1.97 mV (0.28%) on VSS,
clock skew 16.8 ps and slew 24.6 ps.

Top
---

==========================================  ==============  ==============
figure (the flow's own timing)              release 1.2     release 1.3
==========================================  ==============  ==============
gcell edges over, first route, repairs      17, 16, 13      21, 6, 1
setup after global route (SS)               +4.7 ps         +9.6 ps
setup and hold after detailed route         +19.5, +7.8 ps  +29.8, +8.7 ps
ECO stage                                   nothing to fix  nothing to fix
setup and hold, final                       +19.3, +7.9 ps  +29.8, +8.8 ps
router markers, route and fill              0 and 0         0 and 0
instances                                   113,523         103,069
cell and macro area (utilization)           97,784 (63.8%)  96,764 (63.1%)
==========================================  ==============  ==============

We call this layout top route 18. The edge left lies at the west edge
(x 0.6 um, y 124.8 um), 28 tracks used
against 27 adjusted, on the south hosts' BIRsp inputs and BISnp outputs.
Every check of the top's sign-off run passed, in 72 minutes at ``-j 10``::

    figures: bench_grants_per_kcycle=2000 bench_cycles=2100 synth_cells=40858 die_area_um2=1.5465e+05
             cell_area_um2=11402 wire_length_um=1.3578e+06 power_mw=258.47 period_ns=0.851
             setup_slack_ns=0.033857 hold_slack_ns=0.008055 timed_endpoints=98796 exceptions=10

==========================  ==============  ==============
figure                      release 1.2     release 1.3
==========================  ==============  ==============
setup slack (SS)            +17.3 ps        +33.9 ps
hold slack (FF)             +7.8 ps         +8.1 ps
cell area (sign-off)        12,422 um2      11,402 um2
power (full load, TT)       262.18 mW       258.47 mW
IR drop, VDD and VSS        0.95%, 0.93%    0.89%, 0.92% (6.24, 6.45 mV)
clock skew, slew            41.6, 30.2 ps   32.8, 28.4 ps
lines, branches             99.9%, 99.2%    99.9%, 99.2%
mutants, control            86.7%, 80%      86.7%, 80%
overflow after repair       13              1
==========================  ==============  ==============

The top's synthesized cells fell from 40,881 to 40,858, because synthesis
reads the partition's new timing view. The IR figures per rail are read
from the command's own voltage files of the run.

Own checks
----------

==============================  =====================================================
check                           release run
==============================  =====================================================
SLVT share                      0% at both levels
flops behind clock gates        partition 99.98%, whole design 99.90%
utilization at freeze           62.8% (at most 63%)
channels                        8.21 um between partitions, 6.05 to 6.21 um at edges
clock spread, own flops (SS)    partition 13.3 ps, top 34.8 ps
skew between the levels (SS)    24.1 to 35.0 ps (at most 50)
flat setup across boundaries    +35.1 ps (``dev6_cpl_valid[0]`` into ``u_port6``)
flat hold across boundaries     +20.4 ps (``u_port2`` configuration read data
                                into ``g_spine[2]``), also in scan shift
worst path of the top, flat     +20.4 ps setup at SS (+25.7 ps on the views),
                                +8.8 ps hold at FF
port budgets                    54 pins over, all on hold by at most 0.9 ps,
                                listed as open
idle and partial power          2.2% and 27.4% of 174.61 mW
scan, reset, BIST, starts       every run BENCH PASS, SCAN PASS or RESET PASS;
                                BIST 5,121 cycles at the partition, 5,126 at
                                the top's pins
IR at 1.25 times, added         1.48% VDD (10.38 mV), 1.66% VSS (11.59 mV),
                                at most 3%
==============================  =====================================================

Against release 1.2 the crossing paths gained margin (flat setup from +25.8
to +35.1 ps, hold from +15.7 to +20.4 ps), and the top's worst path counted
flat from the mean of all registers rose from +4.1 to +20.4 ps. The port
budgets moved from 446 pins over (setup misses to 16.0 ps, hold to 23.0 ps)
to 54 pins over, all on the hold contract of outputs: ``bist_fail`` of
``u_port6`` by 0.9 ps, ``dev_grant_rec`` by up to 0.5 ps and
``dev_birsp_data`` and ``dev_grant_valid`` by 0.1 ps. The top is still
closed against the partition's views, so these shares will move again with
the next layout.

The sign-off command's help on closing was corrected after release 1.2 to
ask for each of a partition's timing views to be written with one corner
loaded. The flow has done so since release 1.0: ``views.tcl`` runs once for
each corner with that corner's libraries alone, from an SDC without the
driving cells.

Not checked
-----------

The top's first global route has 21 edges over the adjusted capacity and
the route after the first repair 6. The final route, which detailed routing
follows, has 1. No
scan capture cycle is simulated, and dynamic IR drop was not analysed. The
SRAMs' 3 mW each in the IR power is an estimate.
