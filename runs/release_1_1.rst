Release 1.1 sign-off run
========================

Release 1.1 is commit 7b6ff3b. It changes the top's layout in two places
against release 1.0: the keep-outs over the partitions except the supply
nets ("Top router findings", top route 15), and the global route repairs
setup a second time on the routes repaired for hold ("Top global-route
setup", top route 16). The partition is unchanged. We cloned the commit
into an empty folder under /var/cache and ran::

    SIGNOFF_RECORD=--record make signoff

from 20:22 to @END@ UTC, @DURATION@.

Verdicts
--------

::

    SIGNOFF PASS fch_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    @TOP_VERDICT@

=================  =======  =======  ==========================================
step               verdict  time     what it ran
=================  =======  =======  ==========================================
layout-port        pass     296 s    ``make ci-port views-port``
layout-top         pass     1,010 s  ``make ci-top-route final-top gds-top
                                     views-top``, beside signoff-port
signoff-port       pass     2,299 s  ``signoff run signoff/fch_port.toml``
signoff-top        @STV@  @STT@  ``signoff run signoff/fch_top.toml``
netlist-sim        pass     161 s    scan flush, reset from X, BIST, random
                                     starts at both levels, beside
                                     signoff-top
checks             pass     185 s    own checks at both levels
budgets            pass     49 s     ``make budgets-top budgets-top-fault``
                                     (632 pins over, listed as open)
power              pass     493 s    ``make power``
handoff            @HV@     @HT@     ``make handoff``
ir                 @IV@     @IT@     ``make ir-scaled ir-scaled-fault``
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

@TOP_SIGNOFF@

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
IR at 1.25 times, added         @IR@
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

Not run
-------

* The fault runs of the netlist simulations, the equivalence fault runs
  and the plan check are not part of ``make signoff``. CI runs them.
* ``make pictures`` on the clone's build drew the top's picture anew (the
  partition's is unchanged); it is committed with this record.
