ECO after detailed route
========================

Both levels now have an ECO stage between detailed route and finish
(``make eco-port``, ``make eco-top``). It reads ``route/NAME.odb`` with the
route stage's SPEF and writes ``eco/NAME.odb``, its DEF and SPEF, and the
reports ``plan.rpt`` and ``eco.rpt``. Fill, the final netlist, the GDS and the
views are made from that database. All figures below are at 4 threads, from
the reports of the ECO trial on top route 3 (commit 9ce0a68) and of the
partition rebuilt from the current RTL at the same commit.

How it works
------------

* The report session lists the violating endpoints: setup at SS, hold at FF,
  slew and capacitance from the timer's checks, and the router's markers from
  ``route/drc.rpt``. Each cell on the 20 worst setup paths is timed at every
  other allowed size of its family and put back.
* ``flow/common/eco.py plan`` chooses the edits. For each setup endpoint it
  takes the sizes that gained at least 0.5 ps, then removes buffers whose
  single load sits beside them (wire delay under 1 ps, no port on either
  net). Hold misses get BUFx2 cells in front of the load pin, slew and
  capacitance misses a larger driver or a buffer. Nets of a marker between
  two nets are routed again, while markers against an instance or an
  obstruction are left.
* The apply session makes the edits inside ``global_route -start_incremental``
  and ``-end_incremental``, legalises with every unchanged cell locked,
  destroys the wires of the changed nets and runs ``detailed_route`` with the
  level's own keep-outs (the partition's M6 band, the top's pin-edge strips).
* ``eco.py check`` fails the stage while a violation of any kind is left
  beyond the count and worst slack that ``signoff/pending`` lists under
  ``LEVEL_eco_KIND`` ("Open items judged by their figures").
  ``make eco-check-fault`` shows it failing on one unlisted setup miss.

Top route 3
-----------

The routed top of route 3 was rerun through the stage in
``build/fch_top``. Three ready outputs missed setup at SS:

.. code-block:: text

    setup host_req_ready[15] -23.75 ps at slow: needs 23.8 ps, edits gain about 20.0 ps (NOT covered)
    setup host_req_ready[7] -13.23 ps at slow: needs 13.2 ps, edits gain about 20.8 ps (covered)
    setup host_req_ready[14] -8.32 ps at slow: needs 8.3 ps, edits gain about 2.0 ps (NOT covered)
    router markers against an instance or obstruction, left as they are: 96
    edits: 3

Each ready crosses the spine through six BUFx12f repeaters, and every
repeater was already at its fastest size: the trials found BUFx16f and BUFx24
slower on these 10 to 14 fF segments. The only slack to win was at the west
edge, where synthesis had put a BUFx6f (``_49469_``, ``_49465_``) between the
last repeater and the output buffer of one of the two ports that each ready
drives. Removing it gained 16.3 ps on ``host_req_ready[15]`` and closed
``host_req_ready[7]``. On ``host_req_ready[14]`` the output buffer went from
BUFx6f to BUFx12f, which the trial timed at +1.9 ps, but the wider cell was
legalised away from its pin and the gain was lost (-8.32 to -8.22 ps).

=========================  ==================  ==================
figure                     detailed route      ECO
=========================  ==================  ==================
SS setup WNS               -23.7 ps            -8.2 ps
SS setup TNS               -45.3 ps            -15.6 ps
failing endpoints (SS)     3                   2
FF hold WNS                +5.0 ps             +5.0 ps
slew, capacitance          0, 0                0, 0
router markers             96                  96
run time                   66 s                9 s report, 40 s
                                               apply
=========================  ==================  ==================

The stage failed as it should:

.. code-block:: text

    FAIL  2 setup remain, not listed under fch_top_eco_setup in signoff/pending
    96 drc remain, listed in signoff/pending: fch_top_eco_drc ...

The 96 markers are the M5 spacing to the partition abstract's pin-edge
obstruction already listed for the route stage. In a first trial the
stage rerouted the nets they name, and the router grew them to 243 (cut
shorts into the pin-edge strips, shorts on M6) and extraction refused the
layout (RCX-0577). Since then markers against an obstruction are left, and
the router gets one round after the first (``ECO_ROUTE_ITERATIONS``), which
kept the count at 96. The setup rows were not added to ``signoff/pending``,
because the current RTL registers ``host_req_ready`` at the west edge and a
rebuilt top no longer has these paths.

Partition
---------

The partition was rebuilt from the current RTL with ``make route-port``
(setup +28.0 ps at SS, hold +9.1 ps at FF, no marker). The stage found
nothing to fix and wrote the routed database unchanged:

.. code-block:: text

    violations after detailed route: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 router markers
    edits: none, nothing to fix
    no edits: nothing to fix, the database is the routed one, written unchanged

The report session took 4 s and the apply session 5 s.

Top route 8
-----------

Top route 8 (layout of commit 35d8f26, the registered host ready with the mesh as
planned) left four setup misses after detailed routing, all on host inputs
into the west stage of partitions 4 and 6. The stage sized up the two input
buffers that feed them and met all four in its own timing:

.. code-block:: text

    setup g_spine[4].u_spine.head_ready$_DFF_P_/D -13.27 ps at slow: needs 13.3 ps, edits gain about 23.1 ps (covered)
    setup g_spine[6].u_spine.head_valid[0]$_DFF_P_/D -2.32 ps at slow: needs 2.3 ps, edits gain about 5.5 ps (covered)
    replace_cell [get_cells {input_restore95095}] BUFx12f_ASAP7_75t_L
    replace_cell [get_cells {input_restore95093}] BUFx10_ASAP7_75t_L

=============================  ========================  =========
figure                         after detailed route      after ECO
=============================  ========================  =========
setup at SS                    4 ends, -13.3 ps, -27.5   0
hold at FF                     0 (+2.3 ps)               0 (+2.3 ps)
slew, capacitance              0, 0                      0, 0
router markers                 104                       104
run time                                                 11 s report, 69 s apply
=============================  ========================  =========

The finish stage then read +2.4 ps at SS and +2.3 ps at FF, and the sign-off
command's slack check on the final layout (``--only slack,electrical``)
passed at +0.3 ps setup and +1.3 ps hold. Our own single-corner session on
the views still reads -8.6 ps at SS on ``host_req_valid[13]`` into
``g_spine[6]``'s west stage, where nine hold buffers added before the tree
was routed sit on the path; at FF that endpoint now has 68 ps of hold to
spare, so the buffers are no longer needed there. The stage times both
corners in one session, as the repair stages do, and does not see the
difference; taking the buffers out is left for the next round.

What was not checked
--------------------

* The hold, slew and capacitance edits and the reroute of markers between
  nets were never used on a real database, because neither level had such a
  violation. The hold cell's delay (8 ps for BUFx2 at FF) is an estimate.
* The ECO's figures are the flow's own timing on its own extraction. The
  sign-off command was not run on the ECO database, and neither were fill,
  the GDS, the views or equivalence of the changed netlist.
* The apply session does not handle DRT-1231. It did not occur here, with at
  most three nets rerouted.
* A resized cell is timed in place in the trials, so a gain is lost when
  legalisation moves a wider cell away, as it did on ``host_req_ready[14]``.
* The ECO could not close the ready paths of route 3. Repeater sizes were
  already at their best, and the remaining 8.2 ps need a change to the
  repeater chain or the RTL change that is now in place.
