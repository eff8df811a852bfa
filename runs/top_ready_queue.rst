Top ready registered at the west edge
=====================================

Each partition's ``req_ready`` used to run unregistered across about 300 um
of spine to ``host_req_ready`` on the west edge, which has 425 ps of its
period outside. Counted from the mean clock arrival, the path from
``u_port7`` to ``host_req_ready[15]`` missed by 24.6 ps at SS on the
sign-off command's parasitics (budget trace on top route 2), by 23.7 ps in
the flow after detailed routing and by 40.5 ps flat (top route 3, own checks
run 3). A sizing fix of 25 ps would have left no margin, so the ready was
moved to a flop at the west edge, as a change after freeze.

First form: two pairs in the west column
----------------------------------------

The first form (commit b031d8a) kept the west-column stage as the main
register and gave it a skid register, both in the column's middle third,
behind a host ready flop. The review found no loss in it, only two gaps in
the text (pairs must move whole, and which reset opens the gates), both
fixed before the RTL. The layout then failed (top route 4)::

    [INFO GRT-9038] Overflow: 15267 tracks on 12433 gcell edges, 0 edges short of tracks.
    host_birsp_data -> u_birsp_route                 -170.2      175
    host_req_hdr -> g_spine[4]                       -162.5       45
    [WARNING DRT-9910] 3316 violations are left after 5 rounds; this call does not close the route.
    [ERROR RCX-0577] 1129 faults of the layout; no parasitics are kept.

The column's middle third held 3,584 header flops and 1,792 multiplexers
where it had held 1,792 flops, and the horizontal congestion sat at the
column's mouth into the spine (x 38 to 41 um, y 146 to 192 um). Every host
input and BIRsp path through there was detoured.

Final form: a queue next to each partition
------------------------------------------

The west stage now passes every taken pair on at the next edge as before,
and a queue of three pairs waits next to the partition: the stage at the
partition's pins and two skid places. The host ready is counted from the
queue's places, the pair in the west stage, the pair being taken and the
partition's dequeue (commit 898a173). The column holds what it held before;
the 3,616 added flops sit in the spine region beside each partition. A
second review walked the same cases and an exhaustive model of the queue
(239 reachable states) and found no loss, duplication, reordering or
overflow; its one fix (the host ready clears under either reset leaf) is in
the commit.

=========================  ============  ===========  ============
figure                     top route 3   top route 5  top route 6
=========================  ============  ===========  ============
setup WNS, global route    -27.3 ps      -13.4 ps     -33.3 ps
setup WNS, detailed route  -23.7 ps      -1.7 ps      0.0 ps
setup TNS, detailed route  -45.3 ps      -1.7 ps      0
hold, detailed route (FF)  +5.0 ps       +4.2 ps      +0.8 ps
gcell edges over           22            29           58
router markers             96            104          104
cells and macros           95,618 um2    98,383 um2   98,441 um2
=========================  ============  ===========  ============

Top route 5 was the queue without the reset term in the host ready, top
route 6 the commit. Route 6's one setup path after detailed route was met
by the ECO stage's report as well (nothing to edit), and its final report
gives +2.2 ps setup at SS and +0.8 ps hold at FF. The ready no longer
reaches a host pin: in the flat check on top route 6 the partition's
``req_ready`` ends at the host ready flop in the west column with +72.0 ps
of setup at SS (``u_port6``, the worst) and at the queue's valid bits with
+74.6 ps of hold at FF.

Flat timing across the hierarchy on top route 6::

    pass  setup: no negative slack across a partition boundary (worst 11.4 ps, dev3_cpl_valid[0] -> u_port3/u_root_gate.u_icg/ENA)
    pass  hold: no negative slack across a partition boundary (worst 5.9 ps, dev6_bisnp_data[7] -> u_port6/u_bisnp.input_data[7]$_DFFE_PP_/D)
    pass  shift_hold: no negative slack across a partition boundary (worst 5.9 ps, ...)

Not checked or open
-------------------

* The top's own port paths that cross no partition read worse flat than on
  the views: ``u_credit_merge`` to ``host_crd_other[71]`` is -18.4 ps flat
  and +3.2 ps on the views. The flat session takes a partition register as
  its reference for the top's port budgets, and its clock shares 15 ps less
  of the tree with the launching flop (less pessimism removed) and arrives
  7 ps earlier. The flat check judges only crossing paths, so this stands
  outside it.
* Hold after detailed route fell to +0.8 ps at FF on top route 6, from
  +5.0 ps on top route 3, against the flow's hold margin of 5 ps.
* The router's 104 markers at the partitions' pin edges and the gcell
  edges over capacity stand open ("Top router markers and overflow").
