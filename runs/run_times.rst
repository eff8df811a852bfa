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
