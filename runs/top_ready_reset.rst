Top trial placement: the ready path and the reset
=================================================

The top's first placements on the real partition views showed one kind of
failing path, from the reset pipeline through each partition's ready to the
hosts' ready pins on the west edge::

    start -> end                                   worst_ps endpoints
    u_reset -> host_req_ready[14]                     -43.2        1
    u_reset -> host_req_ready[15]                     -41.3        1
    host_birsp_data -> u_birsp_route                  -27.6        9

Each partition's ``req_ready`` runs unregistered across the spine to the west
edge (the spine is held in step by it, so no header is lost however long a
partition stalls). To keep a transfer out of logic that is being reset, the
partition had ANDed every ready with its ``rst_n``. That put the top's reset
leaf flop, which sits in the spine next to the partition, at the start of the
ready's path, and the far partitions (3 and 7) missed by over 40 ps.

We removed the AND. The partition's readys are now cleared by ``rst_n``
itself and the rest of its logic by ``rst_n`` registered once, so the logic
is reset only at edges at which every ready is already 0. The spine lanes
take the same one-cycle-later reset. The rule at the ports is unchanged
(no transfer is taken at an edge at which the logic behind it is reset), and
the reset pulse at the top's pin grew from 6 to 7 cycles.

=====================  ====================  ====================
figure                 before (287ad1f)      after (a3bfc87)
=====================  ====================  ====================
placed setup WNS       -43.2 ps              -4.7 ps
placed setup TNS       -212 ps               -12 ps
global-route WNS       -62.9 ps              -32.4 ps
worst hold             +10.0 ps              +11.1 ps
overflow               310                   302
=====================  ====================  ====================

After the change the worst paths are the readys of partitions 3, 6 and 7
themselves (flop in the partition to ``host_req_ready``), 4.7 ps short after
placement and 32 ps short after global route, where the wire estimate of the
longest nets grows. Both runs used the hook that keeps these eight nets on M6
and M7. Clock tree, extraction and the fast corner were not run.
