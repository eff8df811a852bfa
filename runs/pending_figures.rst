Open items judged by their figures
==================================

Five of the project's own checks let a miss stand while ``signoff/pending``
lists it: the partition port budgets (``make budgets-top``), each stage's
setup and hold slack in CI, the flat crossing paths (``make check-flat-top``),
the ECO stage's check of what remains, and the router-marker check of the
routed databases. Up to commit 0da63d0 each of them looked only for a row's
key. With the key ``fch_top_port_budgets`` in place the budget check passed
632 pins over in release 1.1 and 446 pins up to 16 ps over their setup
budgets in release 1.2, while the row stated a smaller miss.

Each check now reads the figures that its row states in brackets after the
key (``scripts/checks/pending.py``) and compares what it measures with them:

==========================  ==========================  ===========================================
check                       row                         figures
==========================  ==========================  ===========================================
port budgets                ``fch_top_port_budgets``    ``setup_pins``, ``setup_worst_ps``,
                                                        ``hold_pins``, ``hold_worst_ps``
stage slack (CI)            ``LEVEL_STAGE_KIND``        ``worst_ps``
flat crossing paths         ``fch_top_flat_SIDE``       ``worst_ps``
ECO stage, what remains     ``LEVEL_eco_KIND``          ``count``, and ``worst_ps`` (setup, hold)
                                                        or ``worst`` (slew, capacitance)
router markers              ``fch_top_route_drc``,      ``markers``
                            ``fch_top_eco_drc``
==========================  ==========================  ===========================================

A check fails where it measures more pins or markers, a lower worst slack
(rounded to the decimals of the row), or a kind of miss that the row does
not list; where the row lists a miss that is gone; and where the row has no
figures it can read. A measurement within the row is open, and the report
names the narrower row it would allow.

Runs on the released layout
---------------------------

Both levels were rebuilt from commit 0da63d0, whose flow is that of
release 1.3 (fb4f3bd), on 2026-12-23 (``make ci-port views-port gds-port``,
then ``make ci-top-route final-top gds-top views-top``). The rebuild gave the
release's figures: the top's global route ends with one edge over the
adjusted capacity, the ECO stage leaves nothing at either level, and the
flat and budget checks below match the release 1.3 run.

With the row as it stood, without figures, the mended budget check failed:

.. code-block:: text

   54 partition pins take more than their hold budgets on the routed top, worst by 0.9 ps
   measured fch_top_port_budgets [hold_pins=54 hold_worst_ps=-0.9]
   FAIL  fch_top_port_budgets: the row in signoff/pending states no figures as [name=value ...]

The row now states ``[hold_pins=54 hold_worst_ps=-0.9]``, its measured
figure, and the check reads ``budgets: OPEN``. Every partition pin is within
its setup budget. The flat crossing paths pass with no row (setup +35.1 ps,
hold +20.4 ps, shift-mode hold +20.4 ps), every stage's slack at both levels
passes with no row, the ECO check leaves nothing at either level, and the
router reports no marker at either level. ``signoff/pending`` has no row for
any of these.

Fault runs
----------

Each changed check has fault runs that expect it to fail. All passed (the
check failed, with the message shown) on the rebuilt layout.

* Budgets (``make budgets-top-fault``):

  - the released top against the row with one pin fewer:
    ``hold_pins=54 is worse than the row's 53``;
  - the released top against a miss 0.1 ps smaller:
    ``hold_worst_ps=-0.9 is worse than the row's -0.8``;
  - every budget 100 ps tighter, against the row as it stands:
    ``setup_pins=2571 misses and the row does not list it``.

* Flat crossing paths (``make check-flat-pending-fault``):

  - the released setup sessions against a row of -0.1 ps:
    ``the row lists [worst_ps=-0.1], a miss that no longer exists``;
  - the same sessions with every slack 100 ps lower, against a row 0.1 ps
    smaller: ``worst_ps=-64.9 is worse than the row's -64.8``.

* Stage slack (CI step ``slack-top-fault``):

  - the released top's ECO report with its setup WNS lowered to -2.0 ps,
    against a row of -1.0 ps: ``worst_ps=-2.0 is worse than the row's -1.0``;
  - the released report against the same row: ``a miss that no longer
    exists``.

* ECO check (``make eco-check-fault``):

  - the routed partition's four setup misses before its ECO, taken as
    remaining, against a row one smaller in count and 0.1 ps in worst slack
    (``[count=3 worst_ps=-19.4]``): ``count=4 is worse than the row's 3``;
  - the partition after its ECO against a row of a setup miss: ``a miss
    that no longer exists``;
  - one setup miss and no row: ``misses and no row of ... lists it``.

* Router markers (``make route-checks-fault``):

  - the routed top's router report with two markers added, against a row of
    one: ``markers=2 is worse than the row's 1``;
  - the routed top's own report against that row: ``a miss that no longer
    exists``.

The same inputs were given to the checks as they were at commit 5c5c66c
(a worktree of that commit, the same build). Every one of those checks
exited 0: the budget check printed ``open  54 partition pins take more than
their budgets ..., listed in ...`` for both smaller rows and ``open  7873
partition pins ...`` for the budgets 100 ps tighter; the flat check printed
``flat timing: PASS`` for the row whose miss is gone and ``flat timing:
OPEN`` for the lowered sessions; the stage slack check printed ``listed in
signoff/pending`` for the lowered report and nothing for the row whose miss
is gone; the ECO check printed ``pass`` for both; and the router-marker
check passed both. So each of these fault runs fails before the mend.

Steps not rerun here: the rest of ``make checks-top`` and
``make checks-faults`` ran in the CI trial named in the README, not
separately. No layout, sign-off or power run was needed, since no RTL,
constraint or layout changed.
