Protocol models
===============

We check the ordering, credit and replay rules of "Maribor-FCH plan"
(Ordering and replay rules) in two Murphi models before the grant RTL is
trusted. The message-level model (``model/msg.m``) follows each request,
snoop, response, completion and credit between the hosts, the partition and
the device, one message at a time. The cycle-level model (``model/pipe.m``)
follows P0, P1 and P2 of one partition cycle by cycle, with the request
tracker, the BISnp tracker, the retry FIFOs and the write buffers. Both are
checked exhaustively by rumur at the smallest size at which requests
collide. ``make model`` runs them, and ``make model-faults`` replays each
counterexample below. Neither runs in CI.

Message-level model
-------------------

The model holds two hosts with two tags each, two lines and two credit
classes. The partition has two request-tracker entries, two BISnp entries
and a retry FIFO of two records per host. Each host has a static credit of 1
for reads and 0 for other requests, and the pool holds 1, which is a legal
CREDIT setting and the one that exposes the credit wake-up below. The top
has one BISnp queue slot from the partition, one BISnp credit per host and
one BIRsp slot per host. The device has two BI tags of its own.

A step is one message taken by its receiver:

* a host sends a request, which P0 to P2 take in the same step (grant, or
  record with its blocker),
* the partition replays the eligible head of a host, picked freely among
  eligible hosts,
* the partition takes a completion, frees its entry, returns the credit to
  the static counter or the pool that it came from, wakes the heads that
  wait for it and returns one credit to the host,
* the device sends a BISnp, which the partition accepts when an entry is
  free and its queue to the top has room,
* the top sends the queued BISnp to its host when the host has a credit,
  the host answers with a BIRsp and its credit goes back,
* the partition takes the BIRsp, closes the entry, wakes the heads that wait
  for it and forwards the BIRsp to the device with the device's tag.

A message that its receiver does not expect in its state is an error: a
completion that matches no single tracker entry, a BIRsp for an entry that
is not open, a BIRsp or grant that the device did not expect, a credit
return that the host did not expect, and a BISnp for a host without a
credit.

====================  =======================================================
property              how it is checked
====================  =======================================================
ownership             at each grant, the device has no grant awaiting
                      completion and no open BISnp on the line
data                  each grant carries the line, tag and class of a
                      request that is waiting, and is granted once
order                 each grant is the oldest ungranted request of its
                      host, in acceptance order
credits               static and pool counts plus the credits held by
                      tracker entries stay constant, and each host's credits
                      in use equal its open requests
deadlock              once the environment stops sending (``quiet``), a
                      state with no rule left to fire must be empty (the
                      checker's deadlock detection), and a state with no
                      open entry and no eligible head must have empty FIFOs
====================  =======================================================

The model leaves out the two lanes and all cycle timing, header errors and
their pending credit returns, CREDIT writes, BIST and reset. The top's
BISnp merge is one queue slot and its round-robin is free choice.

Cycle-level model
-----------------

One rule is one clock cycle. Its parameters are the inputs of the cycle: a
lane pair (each lane empty or a host and line) and one device or host event
(a BISnp on a line, a BIRsp closing an entry, a completion freeing an entry,
or none). The registers are the P0 pair, the P1 stage, the P2 stage with
the hit vectors that P1 registered, each host's FIFO (records, how many are
still in the write buffer, eligibility and blocker), each bank's write
buffer and round-robin pointer, the two trackers, the credit counters and
``req_ready`` for the next cycle.

A cycle does the following, in the order of the plan's rules:

* Each bank reads the next record of an eligible host whose record has left
  the write buffer, round-robin, unless its write buffer is full. A bank
  with no read writes its oldest buffered record.
* The P0 pair moves to P1 only if no bank reads, no lane's host has an
  eligible head, and every lane can reserve a FIFO slot and a buffer entry
  (occupied plus reserved in P1 and P2 plus new).
* P1 compares each candidate's line with the open BISnp entries, the entry
  being allocated in this cycle and the open tracker entries, and with the
  grants P2 makes in this cycle.
* P2 takes its candidates in order (bank 0, bank 1, or lane 0, lane 1). A
  lane of a host with records, or behind a lane-0 reject of its host,
  becomes a record. Otherwise the first of these blocks it: a registered
  BISnp hit on an entry still open, the BISnp allocated in this cycle, a
  registered tracker hit on an entry still open, a grant to its line by the
  older candidate of this cycle, a full tracker, no credit. Credits are
  debited as each grant is made, so the second candidate sees the first
  one's debit.
* A lane reject goes into its host's FIFO and its bank's write buffer and,
  if it is its host's head, stores its blocker. A failed replay stores its
  blocker and squashes every read of its host in flight. A granted replay
  pops its head, and the next record is eligible at once.
* Blockers are compared with this cycle's close or completion, so a blocker
  that clears in the cycle it is stored wakes its host at once.

Ownership and order are checked at each grant, as in the message model,
against the tables at the start of the cycle and the BISnp accepted in it.
The model also asserts that each replay in P2 is its host's head, that no
record is read while it is still in the write buffer, that every reject
finds the FIFO slot and buffer entry reserved for it, that credits are
conserved, and that a head always has a blocker or is eligible. The
invariant "quiescent implies empty" says that with nothing open, in flight,
buffered or eligible, every FIFO is empty. In one run the liveness property
"every request can be granted" asks that from every state some continuation
drains the partition.

===========  ==================================================  ===========  =====
run          size                                                states       time
===========  ==================================================  ===========  =====
msg          as above                                            4,503,478    59 s
pipe_banks   two hosts in two banks, FIFO 2, buffer 2, two         1,751,527    62 s
             BISnp entries, at most 3 ungranted requests
pipe_shared  two hosts in one bank, one BISnp entry, otherwise       732,986    20 s
             as pipe_banks
pipe_stream  one host, FIFO 3, buffer 3, at most 4 ungranted         105,413     4 s
pipe_live    as pipe_banks with at most 2 ungranted, with the        197,291    33 s
             liveness property
===========  ==================================================  ===========  =====

Every cycle-level run has two lines, one credit class, two tracker entries,
a static credit of 1 per host and a pool of 1. The times are on four
threads, on a machine shared with other jobs. From a clean build directory
``make model`` took 3 min 27 s, about 30 s of it generating and compiling
the checkers. The message model takes about 65 s and the four cycle-level
runs about 140 s together, both under five minutes.

The cycle-level model leaves out the following, to stay under five minutes:

* header checks, CREDIT writes, BIST and reset,
* the second credit class, which the message model covers,
* more than one BISnp, BIRsp or completion in a cycle,
* a request on lane 1 with lane 0 empty (it behaves as a lone lane 0),
* more than 3 ungranted requests in the partition at a time (4 in
  pipe_stream, 2 where liveness is checked),
* the skid register at P0 (P0 takes a new pair in the cycle the old one
  leaves) and the top, so a BIRsp can come at any time after its BISnp,
* tags, so a completion names its tracker entry, and can come in the cycle
  its grant is first seen.

Decisions made for the models
-----------------------------

* The per-host record count of the order rule counts records, including
  those still in the write buffer, but not the reservations of requests in
  P1 and P2. Counting those would make every second back-to-back request of
  a host a record.
* A request blocked by several things stores the first in this order: open
  BISnp, BISnp being allocated, tracker entry, grant of the older candidate
  in the same cycle, full tracker, credit. When it clears, the replay finds
  the next one.
* A full tracker is a blocker of its own, cleared by any completion.
* Two candidates of one P2 cycle on one line conflict only if the older is
  granted, and the younger then waits for the tracker entry that the older
  takes.
* Each bank reads at most one record a cycle. An eligible host keeps being
  read while it has records outside the write buffer, so up to two of its
  records are in P1 and P2 and a third may be read in the cycle its head
  is decided.
* A host reuses a tag only after the partition has taken the completion for
  it. The message model relies on this for the completion lookup by host
  and tag.

Counterexamples
---------------

Each of these is a fault of the rules as first written. ``make model``
runs with the fix in place, and ``make model-faults`` checks that the rules
as written still give the counterexample. Each is written up as a directed
testbench case in ``tests/cases``.

=================  =======================================  ========================================  ===========================
run                what happens                             fix in the models                         testbench case
=================  =======================================  ========================================  ===========================
fault_credit_wake  Host 0 waits for an other-class credit   A return to the pool wakes every head     model_credit_pool_wake.txt
                   with static_other 0. Host 1's pooled     that waits for a credit. A return to a
                   read completes and returns the pool      static counter wakes the head of that
                   credit, which wakes only read waiters.   host and class.
                   Nothing else is open, so host 0 never
                   replays (6 steps).
fault_closed_hit   P1 registers a hit on a BISnp entry      P2 masks each registered hit with the     model_closed_hit.txt
                   in the cycle its BIRsp is accepted.      entries still open in its own cycle.
                   P2 rejects on that hit and stores the
                   closed entry as the blocker, after its
                   close (6 cycles). A tracker entry freed
                   in P1's cycle does the same.
fault_read_squash  The head fails in P2 on a BISnp          A failed head squashes every read of      model_read_squash.txt
                   accepted in that cycle, while the next   its host in flight, including one issued
                   record is read in the same cycle. Only   in the cycle of the failure.
                   the read in P1 is squashed, so the next
                   record reaches P2 while the head is
                   still waiting (10 cycles).
fault_allocation   Without the compares with the BISnp      None needed. This is the review's case    model_bisnp_allocation.txt
                   entry being allocated, a request in P2   R2, and the rules already compare in P1
                   is granted in the cycle its line's       and P2.
                   BISnp is accepted (4 cycles).
=================  =======================================  ========================================  ===========================

With the fixes, no run finds an error. Each check was seen to fail at least
once. The faults above trip the invariant "quiescent implies empty" and the
assertions on the replayed head and on ownership. With that invariant
removed, fault_credit_wake is reported by the deadlock detection and
fault_closed_hit by the liveness property. We also took out, one at a time
and by hand, the order rule, the conflict checks of the message model,
admission at P0, a credit debit, the write-buffer condition on replay
reads, the read offset of the read-ahead and the same-cycle blocker
compare. Each was caught by the order, ownership, reservation, credit,
write-buffer, replayed-head or quiescence check. These edits are not kept.

Where the RTL's failure of a replay is known only from the outcome register,
a cycle after P2, a host can have two reads in flight behind its head when
the squash is decided, and both must be dropped.

Not run
-------

The models check the rules, not the RTL. Throughput, the grant rate after a
long-open BISnp (review case R1) and the five-cycle latency are left to the
testbench. Three hosts in two banks, both credit classes at the cycle
level, and more than three ungranted requests at a time with two hosts were
not run, because they go past five minutes.
