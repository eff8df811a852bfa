Maribor-FCH plan
================

Maribor-FCH is the credit-granting home of a 16-host CXL 3 pooled-memory
switch. It takes M2S request headers from the hosts, grants each one against
a credit and a free tracker entry, and passes the grant to the device that
owns the memory. A request that cannot be granted yet waits as a retry record
and is replayed when the cause clears. The block also carries
back-invalidation snoops (BISnp) from the devices to the hosts and their
responses (BIRsp) back, and returns a credit to the host for every
completion.

The block is built on ASAP7 with one clock, ``clk``, at 1.175 GHz
(0.851 ns). It has two levels:

* the partition ``fch_port`` serves one device port for all 16 hosts. It is
  hardened once and placed eight times (``u_port0`` to ``u_port7``).
* the top ``fch_top`` holds the partitions, the host spine, the
  fabric-manager (FM) configuration and the merge of snoops and credit
  returns.

Ports, messages, registers and the behaviour seen at each port are specified
in "Maribor-FCH interfaces", and this plan does not repeat them. The
ordering rules below are checked in the models described in "Protocol
models". This plan gives the micro-architecture, the rules that the RTL and
the testbenches share, the physical plan and the verification plan.

Partition
---------

Normal operation
~~~~~~~~~~~~~~~~

Two request lanes enter at the spine edge with one registered ready. Both
lanes move together, so a request's age is its acceptance cycle, then lane 0
before lane 1. Each accepted header goes through four stages and leaves as a
grant record on the device edge, or becomes a retry record in the retry
store. Grants are valid-only because a grant is only issued against a credit,
and the device never refuses one.

The device returns one completion per grant. The completion frees the
request-tracker entry of its host and tag, returns the credit to where it was
taken (the host's static counter or the pool) and emits one credit return
towards the host.

A BISnp from the device opens an entry in the BISnp tracker and is sent to
the top with the entry number in its tag. The BIRsp that comes back closes
the entry and goes to the device with the device's own tag restored. A BISnp
never waits behind requests.

Units
~~~~~

==============  ==========================================================
unit            contents
==============  ==========================================================
port_ingress    skid registers, header checks, host one-hot, class, P0
                admission
port_match      P1 line compares and hit vectors
port_grant      credit counters, pool, arbitration (P2)
port_tracker    request tracker, ``TRACKER_DEPTH`` entries
port_bisnp      BISnp tracker (16 entries), output queue, BIRsp return
port_retry      per-host FIFO pointers, blockers, write buffers, replay
port_egress     grant registers (P3), credit-return slots, pending error
                credits
port_cfg        register file and read pipeline
port_mbist      March C- controller for both macros
fch_sram        macro, test multiplexer and the macro's clock gate
==============  ==========================================================

Clock gates are used only through ``fch_clkgate`` (the kit cell
``ICGx1_ASAP7_75t_R``) and synchronizers only through ``fch_sync``.

Pipeline
~~~~~~~~

Each lane has one register stage per step.

======  ===================  ==================================================
stage   register             work
======  ===================  ==================================================
P0 IN   skid register at     header checks, host one-hot, credit class,
        the spine edge       admission (rule 5)
P1      match register       compare the line with every BISnp entry, every
MATCH                        request-tracker entry, the other lane, the replay
                             candidates and the grants now in P2, register the
                             hit vectors
P2      grant decision       compare again with the BISnp allocated this
GRANT                        cycle, check and debit credits, arbitrate,
                             allocate tracker entries, choose the blocker of
                             each reject
P3 OUT  grant register at    drive ``dev_grant_*``, write rejects into the
        the device edge      bank's write buffer
======  ===================  ==================================================

A header accepted at edge *a* is in P0 during cycle *a* + 1, in P1 during
*a* + 2 and in P2 during *a* + 3, and its grant is seen on
``dev_grant_valid`` in cycle *a* + 4. We plan 4 cycles against the target of
5. The spare cycle is kept for a wire stage if the partition's height ever
needs one.

The critical path is the credit loop in P2. Both lanes and up to two replay
candidates are checked and debited in one cycle, and back-to-back grants to
one host must see the updated count. The counters therefore keep registered
"at least one" and "at least two" flags per host and class beside them, and
the tracker keeps a registered free count, so P2 only reads flags and writes
counts.

Ordering and replay rules
~~~~~~~~~~~~~~~~~~~~~~~~~

These are the rules that the RTL, the reference model and the cycle-level
model share. The outcomes seen at the ports follow from them and are stated
in "Maribor-FCH interfaces" (Partition behaviour at the ports, and Where
requests meet on one resource).

1. **Lanes in step.** A transfer takes both lanes' valid headers. Records
   being replayed are older than any request still at P0.

2. **Conflicts.** A request whose line matches an open BISnp, an allocated
   tracker entry, or a grant being made in the same P2 cycle is a conflict.
   It becomes a record and holds no credit.

3. **Credits.** A grant needs a credit of its class and a free tracker entry.
   It takes its host's static credit first, else one from the pool. The
   tracker entry records which, and the completion returns it there. The
   static counters are loaded from ``CREDIT.static_read`` and
   ``CREDIT.static_other`` at reset and on every CREDIT write, and the pool
   from ``CREDIT.pool``.

4. **Per-host order.** While a host has any ungranted record, every new
   request of that host becomes a record, whatever its class or line. The
   host's record count for this rule includes rejects decided in P2 that
   are not yet written. In one cycle, a lane-0 reject of host *h* makes a
   lane-1 request of host *h* a record too. When two grants of one host
   leave in one cycle, the older is on grant lane 0.

5. **Admission at P0.** A lane pair leaves P0 only if each valid lane can
   reserve one FIFO slot of its host and one write-buffer entry of its bank,
   that is, occupied plus reserved in flight plus new is at most the
   capacity (32 slots per host, 6 entries per bank). A reservation is
   released when its request is granted or dropped for a failed check, and
   becomes occupied when the request is rejected into a record. A full FIFO
   or write buffer therefore holds only P0. P1 and P2 never stall, so
   replays keep moving and free slots.

6. **BISnp visibility.** A BISnp accepted in cycle *n* is held in an input
   register and written into its tracker at edge *n* + 1, and is open from
   then. The register keeps the device port out of the P2 compare, which
   missed setup by 21 ps at placement when it started at the port. P1
   compares with every open entry and with the entry being allocated in its
   own cycle. P2 compares again with the entry allocated in its cycle, and
   masks the hits that P1 registered with the entries still open in its own
   cycle, so a hit on an entry closed meanwhile is not taken as a conflict.
   Because P2 never stalls, no hit vector is ever held across cycles.

7. **Blockers.** The head record of each host carries what blocks it:

   * a BISnp entry index, cleared when a BIRsp closes that entry,
   * a tracker entry index, cleared when a completion frees that entry,
   * a credit class, cleared when a credit of that class returns to the
     host's own counter, or when any credit returns to the pool,
   * a full tracker, cleared by any completion.

   The blocker is stored when a host with no records has a reject, and when
   a replay fails. In that same cycle P2 compares it with the closes, frees
   and returns of the cycle, and if it has already cleared the host is
   eligible at once. A record queued behind the head stores no blocker. When
   the head is popped, the next record becomes the head and is eligible at
   once.

8. **Replay reads.** Eligible hosts are picked round-robin per bank, one
   read per bank per cycle, so up to two replay candidates enter P1
   together. An eligible host also has its next record read one cycle
   behind the head (read-ahead). If the head fails in P2, every read of its
   host still in flight is squashed, up to the one issued in the cycle of
   the failure, and the head keeps its place. The head is popped only when it
   is granted. A host whose head is still in the write buffer is not
   replayed until it is written. At each macro, a replay read goes before a
   buffered write unless that bank's write buffer is full.

9. **Replay before new requests.** In a cycle in which a replay candidate
   enters P1, the lane pair stays at P0 and keeps its place. A lane pair is
   also held at P0 while one of its lanes is from a host that has records
   and whose head is eligible. A host whose head is blocked does not hold
   P0, and its new requests become records under rule 4.

10. **Arbitration.** P2 grants at most two a cycle, in this order: the
    replay candidates (bank 0 before bank 1), lane 0, lane 1. The two
    candidates of one cycle are always of different hosts, so their order
    does not affect any host's order.

11. **Header errors.** Headers are checked in P0 against ROUTE, ATTR, CKID
    and the opcode set. A failed header is dropped, counted in ERR_COUNT and
    marked in ERR_KIND. If its SPID check passed, one credit of its class
    goes back to its host through a pending count per host and class, which
    drains into credit-return slots that completions leave free. If the
    SPID check failed, no credit is returned.

12. **Completions.** The tracker takes two allocations and two frees a
    cycle. A completion is looked up by host and tag and frees its entry at
    the end of the cycle. A matched completion emits exactly one credit
    return. A completion with no matching entry is dropped.

13. **BISnp tracker.** ``dev_bisnp_ready`` is registered and is 1 while an
    entry is free and the output queue to the top has room. The entry keeps
    the line, the device's tag, the host and the opcode. A BIRsp closes its
    entry at its acceptance edge.

Sizes and margins
~~~~~~~~~~~~~~~~~

**Request tracker.** A tracker entry is held from its allocation in P2 until
the completion frees it. That is about 4 cycles of the partition's own (the
grant register, the completion's input register and lookup, and the free
count seen by P2) plus the device's turnaround *L*, counted from the grant
seen on ``dev_grant_valid`` to its completion offered on ``dev_cpl_valid``.
Two grants a cycle therefore need 2 x (4 + *L*) entries. A full tracker
turns over in 5 + *L* cycles instead, because its entries are refilled by
replays: at a full tracker every request becomes a record (rule 4), so each
freed entry is taken by a replay that the completion wakes (rule 7) and that
needs its read and P1 before P2.

==================  ===========================  ============================
``TRACKER_DEPTH``   longest *L* at two grants    grants per cycle at *L* = 6
                    a cycle
==================  ===========================  ============================
8                   none (0 would be needed)     0.73
24 (first plan)     8 cycles                     2
28 (chosen)         10 cycles                    2
==================  ===========================  ============================

We take a depth of 28, which of the accepted range 8 to 28 comes nearest
the 37,000 cells planned for a partition (36,437 cells at 28 against 34,437
at 24, recorded in the runs' "Cell count and tracker depth"). The workload's
device model uses *L* = 6, which needs 20 of the 28 entries.
A slower device lowers the rate and fills the retry store, but loses no
request. The reset value of CREDIT (4 read, 4 other, pool 16) gives 144
credits per partition, so the tracker is the limit at full load. One host
alone can hold at most 4 + 16 = 20 grants of one class, which is two a cycle
at *L* = 6 and about 1.7 a cycle at *L* = 8.

**BISnp tracker.** At full load a partition accepts a BISnp every fourth
cycle, so 16 entries allow each entry to stay open for 64 cycles. The block's
own share of that round trip is about 10 cycles (estimated from the planned
stages: the output queue, two spine stages and the merge out, the BIRsp
buffer and two spine stages back). The hosts must therefore answer within
about 54 cycles. The workload's host model answers in 40, which keeps about
13 entries open.

**Retry store.** 16 hosts with 32 records of 64 bits each are 32 Kbit, which
is exactly two ``fakeram_256x64`` macros. Bank *b* holds the hosts with
``host[0]`` = *b*, at address ``{host[3:1], slot[4:0]}``. Each host's 32 slots
form a circular FIFO whose head, tail and count are flops. A host can hold
more records than the largest tracker (28), so one host waiting for a full
tracker's worth of completions does not hold P0 for the others.

**Write buffers.** Under rule 5 every request in flight holds a reservation
until P2 decides it. P1 and P2 hold up to four, and the pair at P0 asks for
two more, so six entries let a stream of one bank's requests pass at two a
cycle while that bank's buffer is empty. Rejects into one bank arrive at up
to two a cycle and leave at one, or none while replay reads take the macro.
The buffer then fills, P0 holds, and replays keep draining the store.

**SRAM bandwidth.** Each single-port macro takes one access a cycle,
75.2 Gbit/s at 1.175 GHz. One replay read per bank per cycle gives two
replay candidates a cycle, which matches the grant rate. Every record is
written once and read at least once, so a bank passes at most one record per
two cycles while it is both filling and draining, and the store as a whole
at most one a cycle. After a credit shortage, rule 9 stops new writes from
hosts that are draining, so the store empties at up to two records a cycle.
A full store of 512 records drains in about 256 cycles if every replay
succeeds (estimated).

**BIST time.** March C- makes 10 operations per word (w0, r0 w1, r1 w0,
r0 w1, r1 w0, r0). Two macros of 256 words are tested in turn, so a run takes
2 x 256 x 10 = 5,120 cycles plus at most 16 of pipeline, 4.37 us at
0.851 ns.

Reset
~~~~~

The partition's ``rst_n`` is synchronous and active low. Every flop takes it
through its data path, because the kit's scan flops have no asynchronous
reset. Every clock gate is forced open while ``rst_n`` is 0 (the gate's
enable includes the reset), so flops behind a closed gate are reset too.
``rst_n`` must stay low for at least two cycles with ``clk`` running.

A reset in mid-traffic drops every request in the pipeline, every record,
every tracker entry, every open BISnp and every count, and reloads the
registers. It does not wait for traffic to drain. The readys come from flops
that ``rst_n`` clears directly, and the rest of the partition is reset by
``rst_n`` registered once. So every ready is 0 from the cycle after the
first edge that sees ``rst_n`` at 0, the logic is reset one edge later, and
no port accepts a transfer at an edge at which the logic behind it is
reset. A header taken at that first edge is dropped with everything else in
flight. After reset each ready rises in the cycle after ``rst_n`` is seen 1,
which is also the first edge at which the logic runs, so a transfer offered
in the first cycle after reset is taken as soon as the ready rises. Every
clock gate is forced open while either reset is low. An earlier version
ANDed each ready with ``rst_n``, which put the top's reset flop into the
ready's path across the spine and missed setup at the top by 43 ps.

Devices send no completion for a grant made before a reset, because the
partition looks completions up by host and tag, so such a completion would
close a later grant with the same host and tag. BIRsps for BISnps accepted
before a reset are not defined at the ports. The chip therefore resets the hosts' and
devices' link state together with the block (see "Maribor-FCH integration
notes").

BIST
~~~~

``port_mbist`` runs March C- on both macros in turn through the test
multiplexer in ``fch_sram``. A start pulse is taken only while
``STATUS.idle`` is 1. Otherwise ``STATUS.bist_refused`` is set and nothing
else changes. While BIST runs, ``req_ready`` is 0. ``STATUS.idle`` shows the
cycle before, so P0 also holds its pair in the cycle in which a start is
taken: a pair that entered then waits for the end of the run, as the pairs
held in the spine do, and is not sent towards the macros while BIST owns
them. The BISnp path does not
use the macros and keeps running. BIST_RESULT keeps the bank and address of
the first failing word. At the end of the run the retry pointers are cleared, so
no record written before or during BIST can be replayed.

Top
---

=================  ==========================================================
unit               work
=================  ==========================================================
top_spine          two register stages each way per partition, one in the
                   west column and one in the spine region next to the
                   partition, gated per partition lane by valid; the
                   request lanes wait in a queue of three pairs next to
                   the partition behind a registered host ready
top_cfg            takes one FM request at a time, drives the shared
                   configuration bus and ORs the partitions' read data
top_bisnp_merge    eight partitions to 16 hosts, round-robin per host, with
                   4 BISnp credits per host after reset
top_birsp_route    16 hosts to eight partitions by BI tag bits [11:9], one
                   BIRsp per partition per cycle, two-entry buffer per host
top_credit_merge   16 return slots a cycle summed per host and class in two
                   pipeline stages
top_reset          reset synchronizer and the copies of the reset
top_test           ``bist_start`` edge to a one-cycle pulse, BIST done and
                   fail collection
=================  ==========================================================

**Request path.** A header taken on lane 2 *p* + *l* at edge *a* is in the
west-column stage during *a* + 1 and in the stage next to partition *p*
during *a* + 2, and the partition can accept it at edge *a* + 2, when
nothing waits ahead of it. The grant is then seen in cycle *a* + 6
(planned) against the 7 allowed.

``host_req_ready`` of both lanes of partition *p* comes from one flop in the
west column, the host ready. The west-column stage *W* takes the pair offered
by the hosts in every cycle in which the host ready is 1 and passes it on at
the next edge, whatever the partition does. Next to the partition a queue
of three pairs waits for the partition: the stage *P*, whose flops drive the
partition's pins as before, and two skid places *S1* and *S2* behind it.
Each place has a valid bit per lane, and a place is full when either bit is
1. Pairs move whole: one select and every load decision serve both lanes.

In each cycle, with *go* the partition's registered ``req_ready``, *take*
the host ready and any lane valid, *A* the pair in *W*, and *k* the number
of full places in the queue (filled from *P* on):

* The partition takes *P* when *go* is 1 and *P* is full (a dequeue). The
  queue then moves up one place, *S1* to *P* and *S2* to *S1*.
* *A*, if any lane of it is valid, goes into the first place left empty.
  *W* takes the offered pair if *take*, and is empty otherwise.
* The host ready is 1 in the next cycle exactly when *k* + *W* + *take* -
  *dequeue* is at most 2, counting *W* and *take* as 1 when they hold a pair.
  It is 0 in every cycle after an edge that sees the west column's reset at 0.

The host ready is computed as if the partition took nothing from now on:
the pair in *W*, the pair taken at this edge and the pair that the next
host ready lets in must all find a place. So the queue never overflows and
no pair is refused, overwritten or lost. At full load *k* is 1 in every
cycle (the pair that the partition takes), so the host ready stays 1 and two
headers a cycle flow. After the partition's ready falls, the hosts can hand
over pairs only until the three places are spoken for, one more pair at full
load and at most three from an empty queue. When the ready rises again the
waiting pairs go on in consecutive cycles and the host ready rises a cycle
later. If the partition's ready toggles every cycle, the hosts get one pair
in two cycles, the partition's rate. A pair with no valid lane is not stored.

The multiplexers in front of *P* and *S1* select by the valid bits of the
place behind them, which are registers, so the partition's ready drives only
clock-gate enables, the valid bits' next state and the host ready's next
state. The partition's ready and the queue's count reach the host ready
flop across the spine, a path from flop to flop of a whole cycle. The two
skid places add 452 flops and 448 two-input multiplexers per partition,
3,616 flops in all, next to the partitions in the spine region, where the
stages have room. The top's synthesized netlist grew from 29,783 cells and
61,528 um2 to 40,949 cells and 63,486 um2 with them (9,911 to 13,535
registers). The west column keeps one pair per partition as before. A
main and a skid pair in the west column were tried first: with 3,584 header
flops and 1,792 multiplexers there, the global route overflowed at the mouth
of the west column and setup missed by 170 ps on the host inputs (top route
4). A ready registered at the partition's boundary and computed a cycle
ahead would have changed the partition and every partition's sign-off.

The host ready is cleared directly by the west column's reset leaf and by
the partition's, and *W* and the queue a cycle later, as the partition is. The host ready flop
is not gated (eight flops in all). The gates of *W* and of the queue are
held open while either the reset leaf or its registered copy is 0, and by
``test_mode``, so every place is reset and the host ready rises at the first
edge after reset. A pair taken at the first edge that sees the reset at 0 is
dropped with everything else in flight. After reset the host ready rises
together with the partition's ready, in the cycle after the first edge that
sees both leaves at 1, so a pair offered then is taken at once and goes on
through the empty stages. While the
partition runs BIST its ready is 0, so pairs taken around the start wait in
the queue, at most three, and enter the partition when BIST ends, after the
retry pointers are cleared.

The partition's ready originally drove ``host_req_ready`` directly, with
every spine stage held in step by it. That path, from the partition's
ready flop across about 300 um of spine to a west-edge output with a 425 ps
budget outside, missed by 24.6 ps at SS counted from the mean clock arrival
on the sign-off command's own parasitics (budget trace, top route 2), by
23.7 ps in the flow after detailed routing and by 40.5 ps in the flat check
(top route 3, own checks run 3). A sizing or Vt fix of 25 ps would have left
no margin, so the ready was moved to a register at the west edge.

**Return paths.** Credit returns, configuration read data and BIST status
are valid-only. The BISnp path towards the merge and the BIRsp path towards
the partition can be refused, so each runs on credits for places at its far
end (BISnp places in the merge, BIRsp slots in a queue next to the
partition). A credit covers the round trip through both stages, so neither
path loses a message however long it stalls, and the partition's
``bisnp_ready`` and the top's ``host_birsp_ready`` come from flops.

**Reset.** The top's ``rst_n`` is asynchronous. ``top_reset`` synchronizes it
with ``fch_sync`` (two flops) in the west column and passes it through a root
flop to the leaf flops. One leaf serves the top's west-column units, and one
in the spine region next to each partition drives that partition's
``rst_n``. Every leaf is loaded from the root. The partitions and the spine
lanes register their leaf once more, so their readys clear an edge before
the logic behind them is reset. The path is five flops deep and its flops
have no reset of their own, so the pulse at the pin must last at least the
path's depth plus two cycles, 7 cycles with ``clk`` running. We ask
the chip for 16. The top's own output registers take their reset from the
root, one cycle ahead of the leaves, so they are 0 in every cycle in which
the leaves hold reset without a gate behind them.

**BIST.** A rising edge of ``bist_start`` gives every partition a one-cycle
start pulse. ``bist_done`` is the AND of the partitions' and ``bist_fail``
the OR.

Floorplan
---------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The first cut of the outline is 75.6 x 140.4 um (1,400 sites by 520 rows,
10,614 um2). At 63% utilization that holds 6,687 um2 of cells and macros.
The two macros take 1,404 um2, which leaves 5,282 um2 for about 37,000 cells
(0.143 um2 a cell, estimated). The outline is fixed at RTL freeze from the
synthesized area with scan. We keep the height, because the middle third
must hold the 42 um macros and the inner third sets the spine's track count,
and change the width.

**RTL freeze.** The RTL is frozen at commit f94d81b. Its synthesized
partition, with every flop swapped for its scan twin, has 5,253 um2 of cells
and 1,404 um2 of macros, 62.7% of the first-cut outline (own checks, run
1). That is within 63%, so the outline stays 75.6 x 140.4 um and is fixed in
the floorplan settings. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

In the partition's own R0 frame the inner (spine) edge is south and the
outer (device) edge is north. The south row of the top is mirrored, so both
rows keep this relation.

* Spine-side pins are on the south edge on M5, with ``rst_n`` placed beside
  ``req_ready``.
* Device pins and the 24 scan pins are on the north edge on M5, so the scan
  chains reach the die's edge without entering the spine.
* The two macros sit side by side against the west edge in the middle third,
  mirrored so that their pins face east towards ``port_retry``. Each macro
  has 74 data, address and control inputs, and five hold buffers on each
  are about 370 cells (27 um2), placed in the rows east of its pins. A
  channel between the two macros gives the west macro's pins their access
  and its hold-buffer rows.
* The macros block M1 to M4 only, so the north-south header buses run on M5
  over them and between the M5 straps.
* Over the inner third (46.8 um) the M6 tracks are left to the top. The
  partition keeps its M6 power straps there and routes no signal on M6.
  With M2 and M4 only for its horizontal wires, the band keeps about 70% of
  the horizontal tracks of the rest of the core, so global placement holds
  its cell density at 90% of the target there, and the root clock gate is
  held in the channel between the macros.
* The two rows along the spine pin edge (0.54 um) hold no cells, so that
  the pins' wires turn into the core over free M2 and M4 instead of
  crossing rows filled with port and hold buffers.
* Hold repair alone may pad with the kit's delay cells (HB1xp67 to
  HB4xp67), which give about twice the delay of a buffer of their area, at
  both levels. Every other repair keeps to buffers.

=====================  =====  ============  ===========================
edge                   pins   M5 tracks     tracks per pin
=====================  =====  ============  ===========================
south (spine side)     411    1,575         3.8
north (device, scan)   280    1,575         5.6
=====================  =====  ============  ===========================

The south edge carries 323 lane, BISnp, BIRsp and credit-return pins, 78
configuration pins, ``port_id``, ``clk``, ``rst_n`` and five test pins.

Top floorplan
~~~~~~~~~~~~~

Partitions sit in two rows of four beside a horizontal spine region. The
north row (``u_port0`` to ``u_port3``, west to east) is placed R0 and the
south row (``u_port4`` to ``u_port7``) MX, so every device edge faces the
die's outer edge and every spine edge faces the spine.

===========  ====================================================  ============
item         derivation                                            size
===========  ====================================================  ============
die width    40 west column + 4 x 75.6 + 3 x 8 channels + 6 edge   372.4 um
die height   2 x 140.4 + 60 spine region + 2 x 6 edges             352.8 um
die area     372.4 x 352.8                                         0.131 mm2
===========  ====================================================  ============

The first global route of this floorplan overflowed by about 1,000 tracks
where the buses enter the spine. As built, the west column is 41.04 um (a
width on the placement grid and on the router's gcell grid, so that no gcell
straddles the west edge of partitions 0 and 4), the spine region is 120 um,
and the die is 374.1 x 413.4 um (0.155 mm2). The top keeps its wires off M2
to M5 over the partitions, and feeds its rows from M3 straps, so the M4
tracks over the spine stay free for the buses. The global route then ends
with no gcell edge short of tracks ("Top clock tree and route").

Channels of 8 um and edges of 6 um stay under the 12 um limit. The west
column holds the host-facing logic and the first spine stages. The spine
region holds the second spine stages next to each partition and the
horizontal buses.

=============================  =====  ============================================
pins                           count  place
=============================  =====  ============================================
host request lanes             1,824  west edge, middle third (117.6 um), M4 and M6
host returns and FM            1,635  west edge, outer thirds, M4 and M6
top scan, clock, reset, test   31     west edge, outer thirds
device ports and scan          2,240  outer edges, 280 at each partition, M5
total                          5,730
=============================  =====  ============================================

The request pins need 15.5 pins per um of the middle third, against 20.8 M4
and 15.6 M6 tracks per um, so they use about two tracks in five. The device
pins are placed right over the partition's own, 6 um away. ``clk`` enters on
the west edge at the centre line of the spine region.

**Spine tracks.** At the west ends of partitions 0 and 4 every partition's
spine signals are still in the cross-section:

================================================  ======
signals at the west end                           count
================================================  ======
lanes, BISnp, BIRsp, credit returns (8 x 323)     2,584
configuration bus out                             45
configuration read data back (8 x 33)             264
BIST status (8 x 2), reset, BIST start, scan_en,  20
test_mode
total                                             2,913
================================================  ======

The tracks available there are the spine region's 60 um on M4 (1,250) and M6
(937), and the two M6 bands of 46.8 um (731 each), 3,650 in all. After the
power straps and via stacks we count on about 2,500 (about 1,500 in the
region and 1,000 in the bands). The demand is 80% of the raw tracks and
117% of that planning figure. ORing the read data of each column of two
partitions in the spine stage would save 132 tracks. The trial floorplan is
judged by the top's global-route overflow. If it overflows, the spine region
grows before the partitions change shape. Each 10 um of height adds about
365 raw tracks and 10 um to the die.

Timing and clocking
-------------------

There is one clock domain. No port is on a divided clock.

==========  ========  ==================================================
mode        period    purpose
==========  ========  ==================================================
func        0.851 ns  normal operation
mbist       0.851 ns  BIST through the macros' test multiplexers
scan_shift  10 ns     scan shift at 100 MHz
==========  ========  ==================================================

Every mode is timed at SS 0.63 V 100 C for setup and at SS and FF for hold,
with 25 ps setup and 8 ps hold uncertainty and 5% derates on cells and
nets. The only exception planned is the asynchronous ``rst_n`` at the top's
pin, which goes only to the synchronizer. No multicycle or false path inside
the clock is planned.

Port budgets
~~~~~~~~~~~~

The top's budgets are 425 ps at the west edge (``host_``, ``fm_``) and
340 ps at the device edge (``dev*``). Both levels count a budget from the
mean clock arrival at their own registers, and what a partition keeps
inside is 851 ps less 25 ps of setup uncertainty less its outside share.

The partition's first budgets (200 ps on the spine side, 370 ps on the
device pins, 600 ps on ``req_ready``) were estimates from the floorplan.
They are now set from the routed top. ``make budgets-top`` times every pin
of every partition copy flat, both netlists with their parasitics, and
gives the share that the top takes outside the pin, counted from the copy's
own mean arrival: at SS for setup, and the earliest arrival of an input at
FF for hold. That share holds the top's wires and buffers, its registers'
clock-to-output or setup, and the skew between the copy's clock pin and the
top's registers, so nothing is added for them separately. Each budget is
the worst pin of its group over the eight copies, on top route 11 and on
top route 13 (the first top on the new partition), plus a margin of 30 ps
on setup, rounded up to 10 ps and never below 200 ps. The margin covers the
change that a new top route or a new partition layout brings: between the
two routes ``rst_n`` moved by 37 ps and the scan outputs by 90 ps. For hold,
an input whose earliest arrival at FF falls before the mean gets that
arrival less 15 ps as its minimum delay, rounded to 10 ps (-15 ps measured
on the device and scan inputs). An output whose top path wants it to
change later than the partition's uncertainty allows gets the same
treatment: the top's credit and snoop registers are clocked up to 20 ps
after the partition's mean, so the spine outputs must change no earlier
than 28 ps after it (-11.5 ps measured on ``crd_valid[0]`` of ``u_port7``).
The spine inputs keep a minimum of 0 ps, although the routed top holds them
at least 19.5 ps past the mean at FF (top route 17). A minimum of 10 ps
would have cut the partition's hold padding on ``req_hdr`` along its spine
pin edge from 157 cells to 35, but the sign-off command accepts no input
minimum above 0 ps at a port.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - partition ports
     - route 11
     - route 13
     - budget outside
     - earliest
     - inside
   * - spine inputs
     - 192 ps
     - 194 ps
     - 230 ps
     - 0 ps
     - 596 ps
   * - spine outputs
     - 354 ps
     - 338 ps
     - 390 ps
     - -30 ps
     - 436 ps
   * - ``req_ready``
     - 599 ps
     - 617 ps
     - 650 ps
     - 0 ps
     - 176 ps
   * - ``rst_n``
     - 272 ps
     - 309 ps
     - 340 ps
     - 0 ps
     - 486 ps
   * - ``scan_in``
     - 511 ps
     - 486 ps
     - 550 ps
     - -30 ps
     - 276 ps
   * - ``bist_start``, ``scan_en``, ``test_mode``, ``port_id``
     - 160 ps
     - 156 ps
     - 200 ps
     - 0 ps
     - 626 ps
   * - ``scan_out``
     - 597 ps
     - 508 ps
     - 630 ps
     - 0 ps
     - 196 ps
   * - ``bist_done``, ``bist_fail``
     - 260 ps
     - 288 ps
     - 320 ps
     - 0 ps
     - 506 ps
   * - device valids
     - 403 ps
     - 406 ps
     - 410 ps
     - -30 ps
     - 416 ps
   * - device data inputs
     - 447 ps
     - 402 ps
     - 480 ps
     - -30 ps
     - 346 ps
   * - ``dev_grant_rec``
     - 513 ps
     - 414 ps
     - 550 ps
     - 0 ps
     - 276 ps
   * - other device outputs
     - 402 ps
     - 408 ps
     - 440 ps
     - 0 ps
     - 386 ps

The large shares have plain causes. ``req_ready`` crosses up to 370 um of
spine to the host ready flop in the west column and the queue's gate
enables. The scan pins are timed in ``func`` against the top's 425 ps at
its scan ports. The device pins carry the top's 340 ps and its pin buffers,
and the record bits some of the top's hold buffers. ``port_id`` is tied at
the top, so it has no path there and keeps the floor of 200 ps. The top's reference
register sits about 510 ps down the tree, so its 5% derate alone puts its
late arrival about 16 ps further from the mean than a partition register's.
The device valids are the exception to the 30 ps margin. They form the
root gate's enable, and the root gate's clock pin is ahead of the tree, so
the enable has about 300 ps less than a register's input. On the partition
routed against a 440 ps budget the root gate missed by 52 ps: 84 ps of
input buffer and enable logic and a 70 ps setup of the RVT gate. The gates
are LVT now, and the valids keep 410 ps, 7 ps over the share of route 11
and 4 ps over that of route 13. More margin
there needs the top to deliver the valids earlier.

The partition is closed against these budgets. The flat check across the
hierarchy then has to agree with both levels' own slack to within the
30 ps margin, and ``make budgets-top`` on each new top route shows whether
every group still fits.

On top route 14, the first on the partition closed against this setting,
the flat crossing paths keep +24.9 ps of setup and +23.7 ps of hold, above
the partition's own +6.0 ps and the top's +13.5 ps. Five groups do not fit:
the scan outputs take 648.5 ps, the BIST outputs 334.6 ps and the spine
inputs 235.8 ps, and three output groups break their hold contract by up
to 10.7 ps ("Partition port budgets measured on the routed top"). Top
route 16 (release 1.1) misses in the same groups, by up to 15.7 ps on
setup and 11.0 ps on hold, 632 pins in all, with the crossing paths at
+27.2 ps and +23.9 ps flat. Top route 17 (release 1.2) misses by up to
16.0 ps on setup (``bist_done``, and ``rst_n`` by 9.6 ps) and 23.0 ps on
hold (``bist_fail``), 446 pins, with the crossing paths at +25.8 ps and
+15.7 ps flat. Top route 18 (release 1.3) misses on hold alone, 54 pins by
at most 0.9 ps (``bist_fail``), with the crossing paths at +35.1 ps and
+20.4 ps flat. A third setting, from routes 13 and 14 plus
30 ps, cut the misses to four pins on a probe, but the top then moved
``dev_birsp_data[18]`` 47 ps over its budget and kept only +0.3 ps of its
own, so it was not kept. The top is timed against the partition's views,
which give its real delays, so it spends whatever room a pin leaves and
the shares move by up to 90 ps from route to route. A fourth attempt
closed the top against a model of the partition whose arcs are its
budgets. With the output minimums moved to what the real partition holds,
every group fitted but the device valids, which missed by 17 ps. The model
counts the top's 5% derates on its reference and on the partition's clock
pin (32 ps), which the budgets, counted from the mean, leave out, and the
valids cannot get more inside while they make the root gate's enable in
the same cycle ("Partition port budgets measured on the routed top"). That
remains open.

``req_ready`` comes straight from a flop next to its pin.

Clock tree
~~~~~~~~~~

The top builds one tree from ``clk`` to the eight partition clock pins and
its own registers. Inside the partition the tree starts below the root clock
gate. The macros' clock pins are taken off the macro tree and hung on the
register tree, so they are balanced with the registers that drive them. The
clock is routed on M5 and estimated with ``set_wire_rc -clock -layer M5``.
The top balances each partition's clock pin against the partition's own
insertion delay, to keep the skew between the levels within the 50 ps that
the spine-side budget allows. The top's tree keeps its double-spacing rule
on the root alone, because on every level its trunks took the last M4
track along the M6 strap rows of the west column.

The root gate's enable is computed in the same cycle from the input valids.
It must meet the gate's clock pin, which is ahead of the tree, so it has
about one insertion delay less time than a leaf register.

Power
-----

The first estimate for the whole block is 150 to 250 mW in 0.131 mm2, 1.1 to
1.9 W/mm2. Each macro is taken at 3 mW at full load, 48 mW for all 16 (an
estimate, because the macro model is abstract).

Standard-cell power is measured at the typical corner from gate-level
activity of three workloads on the final netlists:

* full load, every partition granting two a cycle with a BISnp every fourth
  cycle,
* partial, two partitions at full rate and six idle,
* idle, no traffic and no macro selected.

Idle must be at most 15% and partial at most 38% of full load. If power
scales with the number of busy partitions and the top's spine follows them,
partial is about 25% plus 75% of the idle ratio. An idle ratio of 15% gives
about 36%, so the partial target holds only if idle partitions and idle
spine lanes are gated as well as the idle target needs (estimated).

Clock gating
~~~~~~~~~~~~

At least 95% of flops must be behind clock gates at both levels. Each
partition has a root gate whose enable is any pending work: an input valid,
a tracker or FIFO not empty, an open BISnp, a pending credit return, a
configuration access or BIST. Below it there is a gate per unit and one per
macro inside ``fch_sram``. At the top the spine stages are gated per
partition lane by valid. Every gate is forced open while reset is asserted
and by ``test_mode``. Only the synchronizer, the reset copies and the few
flops that compute the top's unit enables are planned outside gates, well
under 5%.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The partition has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The M5 straps are 2.7 um apart, because at 5.4 um the rails and the
via stacks between straps dropped 0.53% against the partition's 0.4% share
("Partition sign-off runs"). The sign-off run reads 0.25% at 2.7 um. The top lands M7 straps on those pins and feeds them from M8 and M9
meshes under bumps on a 50 um pitch. VDD and VSS alternate, so each rail's
bumps are 100 um apart along a row and 71 um diagonally, and the point
farthest from a rail's bumps (over a bump of the other rail) is 50 um from
the nearest one.

Each rail has M8 and M9 straps 2 um wide on a 10 um pitch, so the two rails
alternate every 5 um. The M9 straps of VDD lie a quarter pitch (2.5 um) west
of each bump column's centre line and those of VSS 2.5 um east of it. On M8,
VDD lies 2.5 um south of each bump row's centre line and VSS 2.5 um north. A
16 um pad then covers the centre lines of two straps of its own rail on each
layer, the near one (2.5 um from the bump's centre) wholly and the far one
(7.5 um) over 1.5 of its 2 um. The bump array starts at x = 12.056 um and
y = 31.685 um, so the straps are centred at:

=====  ===========================  ===========================
layer  VDD                          VSS
=====  ===========================  ===========================
M9     x = 9.556 + 10 *k* um        x = 4.556 + 10 *k* um
M8     y = 9.185 + 10 *k* um        y = 4.185 + 10 *k* um
=====  ===========================  ===========================

The grid generator counts a strap offset from the core's corner (0.864,
0.81 um) to the centre line of the first strap, and starts with VSS unless
told otherwise. The offsets are therefore taken from these centre lines, with
the first rail named. The sign-off feed points lie on the centre lines of
both straps of a bump's rail under its pad, every 2 um along them.

The limit is a 3% static drop per rail at 1.25 times full-load power. The
drop scales with current, so at the workload's power it is 2.4%, which we
share as 2.0% at the top (bump to partition pin) and 0.4% in the partition
(pin to cell). At the typical 0.7 V these are 14 mV and 2.8 mV. The top's
analysis feeds the grid over each bump's pad footprint, never over all its
straps. A trial IR run on the first floorplan sets the M8 and M9 strap
widths.

The sign-off IR check judges each level at its own workload's power, and it
takes no power scale. The requirement itself is checked by our own static
analysis (``make ir-scaled``), which takes every instance of each level at
1.25 times its power in that level's sign-off run and adds the two levels'
worst drops per rail. The partition's workload is its own testbench's full
load, and the top's is ``test=workload`` with each partition at its own
run's power.

=========  ========================  ===========  ==================  ==================
level      workload                  power        sign-off at 1.0     own at 1.25
                                                  (VDD, VSS)          (VDD, VSS)
=========  ========================  ===========  ==================  ==================
partition  own testbench, full load  27.9 mW      0.27%, 0.28%        0.39%, 0.38%
top        ``test=workload``         each copy    0.89%, 0.92%        1.10%, 1.28%
                                     at 27.9 mW
sum                                                                   1.48%, 1.66%
=========  ========================  ===========  ==================  ==================

Both sums are within the 3%. The figures come from the release run
(``make signoff`` at commit fb4f3bd, "Release 1.3 sign-off run"): the
sign-off IR checks of both levels, read from the command's voltage files,
and the own analysis at 1.25 times on the two runs' power tables (``make
ir-scaled``).

The sum adds the worst pin of each level wherever it lies. It leaves out the
package and bumps, dynamic drop and every corner but typical.

Test
----

**Scan.** A partition has about 6,000 flops at ``TRACKER_DEPTH`` 28
(estimated from the planned registers: the request tracker about 1,500, the
BISnp tracker and its queue about 1,100, the write buffers about 880, the
pipeline about 1,300, and counters, pointers and registers the rest). Twelve
chains of at most about 600 flops hold them with room for a depth of 28. The
top has 13,535 flops after synthesis with the request queues next to the
partitions (9,911 before them), so its 18 chains of its own hold 752 flops
each, the longest chains of the block. Shift at 10 ns then takes about
7.5 us per load. Chains are
stitched by location after global placement. Each partition chain has its
own top-level port pair, so 114 chains shift in parallel. ``test_mode`` forces every clock gate open, and ``scan_en`` gets a
buffer tree at both levels. No chain ends on the first flop of a
synchronizer.

**Memory test.** The macros are not in the scan chains. They are tested by
BIST, which is timed at the functional clock in the ``mbist`` mode.

Verification plan
-----------------

The ordering and replay rules are model-checked before the grant RTL is
trusted, in a message-level model and a cycle-level model of P1 and P2
("Protocol models"). Each counterexample becomes a directed testbench case. The
reference model of the ordering, credit and replay rules is a SystemVerilog
package used by both testbenches. Each level has a self-checking testbench
written from "Maribor-FCH interfaces" by an engineer other than the RTL's
author. Each run's result is kept in the runs' records and in the review
table.

===================================  =========================================
run                                  what it shows
===================================  =========================================
partition workload                   two requests a cycle, a BISnp every
                                     fourth cycle, *L* = 6, BIRsp in 40
                                     cycles, prints ``FIGURE
                                     grants_per_kcycle`` (target 2,000)
partition latency                    uncontended requests, prints ``FIGURE
                                     grant_latency_cycles`` (target 5)
credit exhaustion, slow device       no request lost, credit bounds
BISnp conflicts                      a request one cycle after a BISnp on its
                                     line, a long-open BISnp with the grant
                                     rate measured
retry store                          a host's FIFO full and wrapped, one host
                                     saturating and recovering, same-bank
                                     rejects under replay
header errors                        each kind, ERR_COUNT and every host's
                                     credit balance
reset                                reset in mid-traffic, an access in the
                                     first cycle after it
BIST                                 a planted stuck-at bit, a start refused
                                     with records stored, a run after
                                     quiescing
review cases C1 to C5                one directed sequence each
top workload, partial, idle          ``FIGURE grants_per_kcycle`` as the
                                     minimum over partitions, and the
                                     activity for power
top stall, BI tag, FM, reset, BIST   a long partition stall at full input
                                     rate, a device tag that names another
                                     partition, top and partition registers,
                                     reset in mid-traffic, BIST in every
                                     partition
===================================  =========================================

Every run checks that each accepted header is granted once with its own
fields or counted as an error, each host's grant order, the credit bounds and
returns, and the BISnp and BIRsp forwarding with their tags.

The sign-off command then checks each level: the testbench on the RTL and on
the synthesized and final netlists, coverage from RTL freeze and mutants,
equivalence, crossings, timing in every mode at both corners with extracted
parasitics, the port budgets above, electrical rules, placement, routing,
the power grid and static IR drop, DRC and LVS. Our own scripts cover the
rest:

* a scan shift simulation through every chain at both levels,
* a short four-state simulation in which no control output is unknown after
  reset,
* flat timing across the hierarchy with the partitions' parasitics,
* the targets that the sign-off command does not measure: SLVT share, the
  share of flops behind gates, and the idle and partial power ratios,
* a BIST run with a planted fault on each partition's final netlist, which
  is part of the hand-off,
* in CI, a check of the placed design and the flow's settings against the
  floorplan and scan targets above (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers).

Results that rest on the project's own model of the macro (an overwriting
RAM with the LEF's pins) say so, and power and IR figures that rest on the
abstract macro model are estimates.
