Stage run times
===============

Each stage of the flow runs at 4 threads through
``flow/common/run_stage.py``, which writes its time and peak memory into
``stage.txt`` beside its results (``make stages-port`` and
``make stages-top`` print them). The figures below are from the builds of
the partition at commit 85920bb and of the top at commit 26368ea (top route
2), on this machine with other runs beside them.

===============  =====================  =====================
stage            partition (s, MiB)     top (s, MiB)
===============  =====================  =====================
synthesis        16, 302                9, 363
floorplan        2, 165                 4, 237
global place     10, 441                29, 732
placement        11, 528                56, 652
clock tree       23, 710                159, 1,009
global route     22, 754                85, 1,393
detailed route   21, 877                69, 2,461
fill and final   9, 631                 22, 1,144
GDS              12, 592                34, 996
views, each      10 to 11, 413 to 516   11 to 14, 750 to 937
trial IR         n/a                    6, 554
===============  =====================  =====================

The sign-off command's whole runs take far longer than the flow. The
partition's run 3 took 85 minutes at ``-j 4``, most of it in the timing
audits of the three modes, which run on one thread each.

CI at full size
---------------

A CI trial from a clean clone of commit 8e7363c with an empty HOME
(``.ci/run``) gave ``36 passed, 0 failed in 2514 s``, 42 minutes, on this
machine with the release run's last timing audits beside it for its first
17 minutes. The trial at 37292f5 took about 70 minutes. Of the steps
whose earlier times we kept, the partition's equivalence fault run now
takes 82 s, where it had failed after 583 s in the trial at 23c1f85
("Equivalence"), and the bench groups took about as long then (529 and
1,361 s). The other steps' earlier times were lost with the machine. The steps
run in this order, the two bench groups beside the rest:

=====================================  ========  ==============================
steps                                  seconds   notes
=====================================  ========  ==============================
bench checks, partition (``-j 3``)     579       beside the flows
bench checks, top (``-j 8``)           1,387     beside the flows
partition flow to GDS and views        309       4 threads
partition checks, equivalence,         366       one after another
simulations, early check, plan
top flow to fill, GDS and views        985       4 threads
hand-off set and its fault run         86
equivalence at the top and its fault   58
early check of the placed top          330       the longest top step
own checks and their fault runs        187
netlist simulations, ready toggle,     184
BIRsp watch, fault runs
whole CI                               2,514
=====================================  ========  ==============================

The critical path was the two flows and the checks after each, 2,514 s,
while the bench checks ended after 1,387 s. The stage stamps were written
through one temporary file per stage (``inputs.sha.next``), so two make
runs in one build folder that evaluate the same stages could interleave on
it and start a stage again under the other. Each run now writes a file of
its own and moves it into place, which gives the same stamps. CI then runs
the partition's checks beside the top's flow (the partition's views and
GDS are built in its flow step, so both find every partition stage done),
and the top's checks in three groups side by side: the early check, the
own checks with their fault runs, and the rest.

A trial from a clean clone of commit c5feb22 with an empty HOME gave
``36 passed, 0 failed in 1664 s``, 27.7 minutes, with nothing else on the
machine:

======================================  ========  ==============================
steps                                   seconds   notes
======================================  ========  ==============================
partition flow to GDS and views         300       4 threads
partition checks (beside the top flow)  388       one after another
top flow to fill, GDS and views         1,075     4 threads, 90 s slower than
                                                  alone
early check of the placed top           248       group 1
own checks and their fault runs         173       group 2
hand-off, equivalence, simulations,     289       group 3, the longest
watch and their fault runs
bench checks (``-j 3`` and ``-j 8``)    541,      beside the flows
                                        1,402
whole CI                                1,664
======================================  ========  ==============================

The two flows now take 1,375 s of the 1,664, and the bench check of the
top ends within the top's flow. Below this the flows themselves would have
to shorten, which at full size means the top's clock tree (323 s in the release run)
and global route (179 s) at more threads, and the cores are then shared with
the bench checks.

A trial from a clean clone of commit cb5086c with an empty HOME, which
adds the route check's fault run and the keep-out areas to the top's route
checks, gave ``37 passed, 0 failed in 1760 s``, 29.3 minutes. It ran beside
the release 1.1 run's top sign-off (``-j 10``), so the machine was
oversubscribed for most of it: the partition's flow took 341 s, the top's
1,046 s, the bench checks 582 and 1,475 s, the early check of the top
289 s, and the new fault run 22 s.

A trial from a clean clone of commit d338387 with an empty HOME, whose
flow and CI files are those of release 1.2 (the global route's estimates
from the extraction rules), gave ``37 passed, 0 failed in 2035 s``,
33.9 minutes. It ran beside the release 1.2 run's partition sign-off and
top layout: the partition's flow took 485 s, the top's 1,174 s, the bench
checks 757 and 1,722 s, and the early checks 196 and 327 s. Its top global
route met setup (``slack-top-groute``: WNS 0, the figure that the stage's
report gives for a met setup), as in the release run.

A trial from a clean clone of commit fb4f3bd with an empty HOME, the first
with the delay cells, the tree rule on the root and the partition's band
blockage and pin-edge rows, gave ``36 passed, 1 failed in 1563 s``. The
failure was the top's equivalence fault run (no answer in 651 s on its
faulted gate, "Equivalence"), which c862f4e moved to an output buffer. A
trial from a clean clone of c862f4e gave ``37 passed, 0 failed in 1156 s``,
19.3 minutes, beside the release 1.3 run's top sign-off. The layouts are
faster with fewer cells: in the release 1.3 run the partition's layout took
174 s and the top's 362 s to views, against 352 s and 1,225 s in release
1.2.

A trial from a clean clone of commit 2fd65d6 with an empty HOME, whose flow
is that of c862f4e and whose later changes are records, documents and
``signoff/pending``, gave ``37 passed, 0 failed in 948 s``, 15.8 minutes,
with nothing else on the machine.

A trial from a clean clone of commit b7e547b with an empty HOME, the first
with the open items judged by their figures, gave ``39 passed, 0 failed in
1095 s``, 18.3 minutes, with nothing else on the machine. The two new steps
are the port budgets with their fault runs (27 s) and the stage-slack fault
runs (``slack-top-fault``); the layout is that of release 1.3.
