Maribor-FCH design review
=========================

The plan was reviewed before design work by engineers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. The first review found
R1 to R14. A second review of the refined pipeline found C1 to C5. The
change after freeze that registers ``host_req_ready`` at the west edge was
reviewed twice before its RTL, in its first form (a main and a skid pair in
the west column) and in its final form (a queue of three pairs next to each
partition); their cases are Q1 to Q9. Every
fix below is in "Maribor-FCH plan", and rule numbers refer to its section
Ordering and replay rules.

A status names the run that covers the case on the released design and
what it gave. The release run is ``make signoff`` from a clean clone of
commit fb4f3bd ("Release 1.3 sign-off run"). Bench runs are the sign-off
command's bench check, both benches with twelve runs each, which passed
in both sign-off runs of the release run (15 of 15 items at each level).
Their figures come from "Bench runs behind the review table" (commit
c8ac12a, with the RTL and benches of 077d3ca). The RTL has not changed
since, and the benches have gained only the BIST cycle prints and the
BIRsp credit watch. A run on a netlist names its own record and layout. A
case with more than one covering item stays open until every item has run
on the released design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 24 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Host 5's only record waits on a BISnp whose BIRsp takes about 60
       cycles. It is replayed and fails every cycle, and holds a lane at P0
       each time, so the partition grants about one a cycle.
     - high
     - Replay is driven by events. A head is replayed only after its
       blocker clears (rules 7 and 8).
     - Cycle-level model. Partition bench, long-open BISnp with the grant
       rate measured.
     - passed: partition bench ``bisnp`` (2,000 grants per 1,000 cycles
       around a long-open BISnp); ``make model`` ("Protocol models")
   * - R2
     - A request is in P1 in cycle *n* with no BISnp on its line. A BISnp
       on that line is written at edge *n* + 1, and the request, in P2 in
       cycle *n* + 1, is granted onto a line with an open BISnp.
     - high
     - A BISnp is open from the edge at which it is written, and P1 and P2
       both compare with the entry allocated in their cycle (rule 6).
     - Cycle-level model and its directed case. Partition bench, a BISnp
       and a request on one line one cycle apart.
     - passed: partition bench ``bisnp`` (a BISnp and a request on one line
       at offsets -3 to +3 cycles); ``make model`` and its fault run
       ``fault_allocation``
   * - R3
     - 24 tracker entries at two grants a cycle are freed after 12 cycles.
       A device that completes in 50 ns limits the partition to about 0.38
       a cycle, and a depth of 8 never reaches two. 16 BISnp entries at one
       BISnp every fourth cycle need every BIRsp within 64 cycles.
     - high
     - The plan derives both latencies (device at most 10 cycles at the
       chosen depth of 28, host BIRsp within about 54 cycles), and the
       workloads use 6 and 40.
     - Workload runs at both levels (grants per 1,000 cycles). Partition
       bench, slow device with nothing lost.
     - passed: ``workload`` 2,000 grants per 1,000 cycles at the partition
       and in every partition at the top; partition bench ``slowdev`` (511
       per 1,000 cycles, nothing lost)
   * - R4
     - Lane 0 carries host 3's request to a conflicted line and lane 1 its
       next request to a free line. Both reach P2 and the younger leaves
       first. A replay that stalled only lane 1 let a younger lane-0 request
       pass as well.
     - medium
     - Lanes move in step. A host with any waiting record sends every new
       request to the retry store (rule 4), which replaced the per-class
       flag first planned.
     - Message-level model (order). Per-host grant order is checked in
       every bench run.
     - passed: ``make model`` (message level); order checked in all 24
       bench runs
   * - R5
     - Partition 5 forwards the device's BI tag 0x01A, whose upper bits are
       000, so the top routes host 7's BIRsp to partition 0. Partition 5's
       entry never closes and its line stays blocked.
     - medium
     - ``port_id`` is tied at the top. The tag sent is ``{port_id, 5'b0,
       index}`` and the device's tag is restored on the BIRsp.
     - Top bench, a device tag whose upper bits name another partition.
     - passed: top bench ``bitag``
   * - R6
     - Host 5 alone sends two a cycle and runs out of credit. Its next head
       can be read only after the previous one is popped, so it gets one
       grant every three cycles, its 32 slots fill in about 20 cycles and
       both lanes stall.
     - high
     - One replay read per bank per cycle, with a read-ahead of the next
       record that is squashed if the head fails (rule 8).
     - Cycle-level model. Partition bench, one host saturating and
       recovering, with its grant rate printed.
     - passed: partition bench ``fifo`` (837 per 1,000 cycles on the
       backlog, then 2,000); ``make model``
   * - R7
     - Hosts 0 and 2 reject into bank 0 on both lanes while replay reads
       bank 0. A four-entry buffer fills in two cycles and the requests
       already in P1 and P2 reject into it. A host at 27 records admits 33.
       Replay reads host 0's head while it is still buffered.
     - high
     - Slots and buffer entries are reserved at P0 (rule 5), with six
       entries per bank. A host whose head is buffered is not replayed
       (rule 8). The first fix stalled P2 and was replaced after C1.
     - Cycle-level model with the write buffers. Partition bench,
       same-bank rejects under replay.
     - passed: partition bench ``bank`` (479 and 484 grants per 1,000
       cycles from rejects into banks 0 and 1); ``make model``
   * - R8
     - During a reset in mid-traffic the BIST and configuration units are
       idle, so their gates stay shut and keep old status. At power-up a
       unit whose enable flop starts at 0 is never reset, and credit
       counters can start at any count.
     - high
     - Every clock gate is forced open while reset is asserted. The reset
       pulse lasts the reset path's depth plus two cycles.
     - Reset in mid-traffic at both levels. Gate-level simulation from
       random starts. Four-state check that no control output is unknown
       after reset.
     - passed: the ``reset`` runs pass at both levels (the partition
       accepts one cycle after each of five resets); the sign-off command's
       gate-level runs from random starts (24 of 24 items at each level),
       the four-state reset check (``make reset-x-port reset-x-top``) and
       the four-state random starts (``make start-port start-top``) on the
       final netlists, all in the release run
   * - R9
     - Host 7 sends SPID 0x0A5 to a port that expects SPID[11:4] = 0, and
       the credit goes back to host 5. At full load both return slots are
       busy every cycle, so a returned credit has nowhere to go.
     - medium
     - A failed SPID check returns no credit and shows in ERR_COUNT. Other
       failures return the credit through a pending count per host and
       class that drains into free slots (rule 11).
     - Partition bench, each kind of header error, with ERR_COUNT and
       every host's credit balance checked.
     - passed: partition bench ``errors`` (507 failed headers, every
       host's credit balance checked), top bench ``config``
   * - R10
     - Host 3 has five records in bank 1 when ``bist_start`` rises. March
       C- leaves every word zero, and replay then grants an all-zero record
       for host 0.
     - medium
     - BIST starts only while the port is idle and is otherwise refused
       with ``STATUS.bist_refused``. The retry pointers are cleared when it
       ends.
     - Partition bench, BIST requested with records stored, and again after
       quiescing.
     - passed: partition bench ``bist``, top bench ``bist`` (partition 3
       refuses, the others run)
   * - R11
     - The kit's macro model ORs each write into the old word. March C-
       cannot clear ones in its third element, and a reused retry slot
       reads two records ORed together.
     - high
     - The project models the macro itself (an overwriting RAM with the
       LEF's pins) at both levels. Results that rest on it say so.
     - BIST with a planted stuck-at bit, on RTL and on each partition's
       final netlist. Partition bench, a host's FIFO wrapped.
     - passed: ``bist_fault`` and ``fifo`` at the RTL; ``bist`` and
       ``bist_fault`` on the partition's final netlist in the sign-off
       command's gate-level runs, and ``make bist-port bist-top`` with the
       partition netlist in all eight places, in the release run ("BIST on
       the final netlists"). These rest on the project's model of the
       macro
   * - R12
     - The partition drops its ready at edge *t*, and with two registered
       spine stages the west edge sees it in cycle *t* + 2. Up to four
       headers reach a one-entry skid register and three are lost.
     - high
     - First fixed by driving ``host_req_ready`` from the partition's
       registered ``req_ready`` unregistered, which held every spine stage
       in step. Since the change after freeze a host ready flop at the west
       edge counts the places of a three-pair queue next to the partition
       (Q1 to Q9).
     - Top bench, one partition stalled for many cycles at full input rate,
       every header counted once.
     - passed: top bench ``stall`` (partition 2 stalled 1,092 cycles at
       full input rate, every header counted once)
   * - R13
     - Each bump was fed at one point, and the bump pitch was taken as each
       rail's pitch. With VDD and VSS alternating, each rail's bumps are 71
       to 100 um apart, which roughly doubles the drop and breaks the top's
       share at about 1.6 W/mm2.
     - medium
     - Each rail is taken at 100 um along a row, the grid is fed over each
       bump's pad footprint, M8 and M9 widths come from a trial IR run, and
       the split is 2.0% top and 0.4% partition.
     - Trial IR run on the first floorplan, then the sign-off IR check at
       both levels.
     - passed: partition 0.28% against 0.4%; top 0.89% on VDD and 0.92%
       on VSS against 2.0%, fed at 576 points a rail on the M9 straps under
       the bumps; both levels added at 1.25 times full-load power
       1.48% on VDD and 1.66% on VSS against 3% (``make ir-scaled``); all in the release run
       ("Maribor-FCH power and IR drop")
   * - R14
     - At the west ends of partitions 0 and 4 about 2,560 spine signals are
       in the cross-section. The M6 bands carry about 1,000 and 40 um of M4
       and M6 about 1,000 more.
     - medium
     - The spine region starts at 60 um (die about 372 x 353 um), with the
       request pins in the middle third of the west edge. The plan's
       recount with the configuration bus is 2,913 signals against about
       2,500 usable tracks, so the global route decides.
     - Top global route on the trial floorplan with no overflow, recorded
       in the run records.
     - open: no gcell edge is short of tracks, and 1 edge stays over the
       router's adjusted capacity after repair (top route 18 in the release
       run, "Top router findings"). The router's own check ends with no
       marker after detailed routing and after fill, and the sign-off
       routing and DRC checks pass in the release run
   * - C1
     - Host 0 has 32 records and its head waits for an open BISnp. A new
       request of host 0 finds no slot in P2 and stalls P2, so the head's
       replay cannot pass when the BIRsp comes, and the port hangs.
     - high
     - Fixed in the plan by rule 5 (admission at P0). P1 and P2 never
       stall.
     - Partition bench directed case, host 0's FIFO full with a blocked
       head and a new request waiting, all granted after the BIRsp.
     - passed: partition bench ``review``, case 1 (drained 42 cycles after
       the BIRsp)
   * - C2
     - Host 3's write finds no credit and becomes a record. Host 3 then
       reads the same line with a read credit free. A record holds no
       tracker entry, so the read sees no conflict and is granted first.
     - high
     - Fixed in the plan by rule 4 (per-host order).
     - Partition bench directed case, that sequence, the read granted only
       after the write.
     - passed: partition bench ``review``, case 2
   * - C3
     - A request is rejected on BISnp entry *i* in the cycle in which a
       BIRsp closes entry *i*. The blocker is stored after the close, so
       the record waits until entry *i* is reused and closed again.
     - high
     - Fixed in the plan by rule 7 (blockers). The blocker is compared with
       the closes, frees and returns of its own cycle.
     - Partition bench directed case, that collision, the record replayed
       within a few cycles.
     - passed: partition bench ``review``, case 3 (replayed within 7
       cycles); ``make model`` fault run ``fault_closed_hit``
   * - C4
     - P2 stalls holding a request's hit vector. A BISnp on its line is
       allocated during the stall, the held vector misses it, and the line
       is granted while the BISnp is open.
     - high
     - Fixed in the plan by rule 5 (P2 no longer stalls) and rule 6 (BISnp
       visibility).
     - Partition bench directed case, a BISnp allocated while the lanes
       are held at P0, no grant on its line while it is open.
     - passed: partition bench ``review``, case 4
   * - C5
     - A short device pause leaves every host with records waiting for
       credit. When credits return, buffered writes take the macros ahead
       of replay reads and new requests keep becoming records, so the
       partition stays below two grants a cycle.
     - medium
     - Fixed in the plan by rule 8 (a replay read goes before a buffered
       write unless the buffer is full) and rule 9 (P0 held for hosts with
       an eligible head).
     - Partition bench directed case, a device pause and recovery, with the
       grant rate after recovery printed.
     - passed: partition bench ``review``, case 5 (2,000, 1,930 and 2,000
       grants per 1,000 cycles before, just after and after recovery)
   * - Q1
     - A partition's ready falls in a cycle in which both lanes of its hosts
       are valid, with the stages before it full or empty.
     - high
     - Holds in both forms. In the queue, the host ready lets a pair in only
       while the queue, the pair in the west stage and the pairs being taken
       fit in three places, so one more pair is taken at full load and at
       most three from an empty queue, and none is refused or overwritten.
     - Top bench ``ready_toggle`` (forced readys, model of the queue checked
       every cycle, order, loss and duplication per lane), ``stall``.
     - passed: ``make ready-toggle`` (500 pairs per partition in 1,000
       cycles, one pair after the ready falls at full load, three from an
       empty queue), top bench ``stall``
   * - Q2
     - A pair with only lane 1 valid, read lane by lane, lets lane 0 of the
       main register take a header that the hosts never handed over, and
       the lanes fall out of step.
     - high
     - Pairs move whole: a place is full when either lane is valid, and one
       select and one load decision serve both lanes.
     - Top bench spine model in the forced build, whose scoreboard catches
       a header that was never handed over.
     - passed: ``make ready-toggle``, the one run built with the spine
       model, in CI (trial at 8e7363c). The other top runs were run in that build
       once, at 077d3ca, and have no target for it
   * - Q3
     - The stage gates open only under the registered reset copy: a header
       taken at the edge that resets the stage is lost. Opened only under
       the leaf, the host ready rises a cycle late after reset.
     - high
     - The host ready flop is not gated and clears under either reset leaf;
       the stage gates open while either the leaf or its copy is 0.
     - Top bench ``reset`` (queues full, reset in mid-traffic, host ready 0
       from the fifth edge after ``rst_n`` falls and rising exactly six
       cycles after release, first access granted).
     - passed: top bench ``reset`` (host ready 0 from the fifth edge of
       each reset, rising 6 cycles after the reset ended, first requests
       granted within 6 cycles)
   * - Q4
     - A top reset in mid-traffic with the queue full, and an access offered
       in the first cycle after reset.
     - high
     - Holds: pairs in flight are dropped with the rest, and the host ready
       rises together with the partition's ready.
     - Top bench ``reset``.
     - passed: top bench ``reset``, and the reset in mid-traffic at the end
       of ``make ready-toggle``
   * - Q5
     - A pair enters an idle partition in the cycle before a BIST start is
       taken. ``STATUS.idle`` shows the cycle before, so the pair moved on
       towards the macros; a lane rejected then had its record cleared at
       the end of BIST and was lost. This predates the change.
     - high
     - P0 holds its pair in the cycle in which a start is taken as well
       (``port_ingress``), so the pair waits out the run.
     - Partition bench ``bist`` with the ``bist_edge`` case (a conflicting
       pair taken the cycle before the start, both headers granted after
       BIST).
     - passed: partition bench ``bist``, whose last case is
       ``bist_edge``
   * - Q6
     - BIST is started while pairs wait in the spine.
     - medium
     - Holds: they wait in the queue, at most three a partition, none is
       granted during BIST, and all enter after it.
     - Top bench ``bist`` with the ``bist_held`` case.
     - passed: top bench ``bist`` (1 to 3 pairs taken after the ready
       fell, all granted after BIST)
   * - Q7
     - A partition stalled for 1,000 cycles at full input rate (as R12),
       then released.
     - medium
     - Holds: three pairs wait, nothing is lost, and two headers a cycle
       flow again.
     - Top bench ``stall`` (1,000 stalled cycles at full load).
     - passed: top bench ``stall``; 2,000 grants per 1,000 cycles from
       cycle 50 after the release
   * - Q8
     - The main and skid pair in the west column (the first form) put 3,584
       header flops and 1,792 multiplexers into the column's middle third.
     - high
     - Found by the layout, not the review: top route 4 overflowed on 12,433
       gcell edges and missed setup by 170 ps. The skid places moved next
       to the partitions, where the stages have room.
     - Top route 5 and later.
     - passed: top route 18 (release run) meets setup after detailed
       routing (+29.8 ps at SS, +8.7 ps hold at FF), with 21 gcell edges
       over after the first global route and 1 after repair, against 12,433
       on top route 4 (see R14)
   * - Q9
     - The change's area and scan figures are not stated, and the
       partition's ready budget keeps its old reason.
     - low
     - The plan states the added flops and cells (29,783 to 40,949 top
       cells, 752 flops a top chain); the ready's budget is measured again
       on the routed top (Port budgets).
     - Plan; ``make budgets-top``.
     - open: the budgets are set from the shares of top routes 11 and 13
       plus 30 ps (plan, Port budgets) and the partition is signed off
       against them in the release run, but 54 pins of the released top
       take more than their hold budget (``make budgets-top`` in the
       release run, by up to 0.9 ps, none on setup), while every crossing
       path keeps positive slack flat. A third setting tried on a probe
       left 4 pins over but cost the top its margin, and a budget model at
       the top missed the device valids by 17 ps ("Partition port budgets
       measured on the routed top")
