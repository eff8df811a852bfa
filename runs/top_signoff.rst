Top sign-off run
================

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
  same path 11.7 ps positive, because the register it takes as the mean
  clock arrival for the port budgets sits 75 ps later in the tree than the
  one the flow's session takes. Which reading is right was not traced; the
  flow's and the flat check's figures stay listed under our own keys, and
  the row under the command's key is removed.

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
