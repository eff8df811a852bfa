Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in
control logic at each level, and the benches must catch 85% and 70% of
them. At commit 578c967 the partition's control group and the top's
all-modules group were short. We read what each survivor changes in the RTL,
worked out whether any sequence at the ports can show it, and answered those
that one can with a new check written from "Maribor-FCH interfaces" and the
rules of "Maribor-FCH plan". The RTL and the draw (default seed) are
unchanged, so the same mutants were drawn before and after.

Figures
-------

=========  ============  ========  ========  =====
level      group         before    after     bar
=========  ============  ========  ========  =====
fch_port   all modules   27 of 30  28 of 30  85%
fch_port   control       13 of 20  14 of 20  70%
fch_top    all modules   23 of 30  27 of 30  85%
fch_top    control       14 of 20  16 of 20  70%
=========  ============  ========  ========  =====

Mutants that the command proved equivalent or set aside are not counted. The
reports before the change are copied to ``build/mutants_port/before`` and
``build/mutants_top/before`` (``mutants.csv`` and the sign-off log). The
runs after it are ``build/mutants_port/signoff`` and
``build/mutants_top/signoff``, both from ``signoff run ... --only
bench,coverage,mutants -j 6``::

    fch_port before   fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    fch_port after    control pass 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)
    fch_top before    fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
    fch_top after     all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    fch_top after     control pass 80 % (at least 70), 16 of 20 caught (3 others proved equivalent)

The benches still pass on Verilator and on the simulator, and coverage
still passes at both levels. The extra work costs little time.

========  =============  ==================  ==================
level     run            cycles before       cycles after
========  =============  ==================  ==================
fch_port  reset          2,965               6,227
fch_port  review         8,890               10,202
fch_top   config         5,604               6,680
fch_top   stall          2,200               5,592
========  =============  ==================  ==================

All twelve runs of the partition took 0.69 s before and 0.90 s after, and
those of the top 3.0 s before and 2.7 s after (``rtl_simulation_s``, which
varies with the load on the machine).

New checks
----------

Each new check was seen to fail on the mutant in its row, with the mutant
switched on in the sign-off command's instrumented bench, and passes on the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - change
     - check that catches it
   * - port 100
     - slot 1's capture term of host 6 inverted, so a younger request of a
       blocked host overwrites the head's blocker
     - partition review run, wake-up of every host: while each host's head
       waits on each kind of blocker, a younger request of the same host
       arrives on the other lane. Both must be granted, in order, once the
       blocker clears.
   * - port 6
     - reset value of the "at least two" flag of host 1's read credits
       stuck at 0, so the first pair after a reset takes a pool credit
     - partition reset run, static credit first after a reset: for each of
       the 32 hosts and classes, the first pair after a reset is two
       requests of that host and class, and with the device paused another
       host must then hold exactly 4 static and 16 pool grants.
   * - top 2
     - bit 2 of the failing address in partition 4's BIST result inverted
     - top BIST fault run: the stuck bit is planted in bank 1 of every
       partition (``+sram_fault_inst=u_bank1``, address 77) instead of
       partition 5 alone, and every partition's BIST_RESULT must name
       bank 1 and address 77.
   * - top 22
     - in partition 1, a static credit return to host 2 on slot 0 no
       longer wakes its head
     - top config run, static credits only (pool 0, one read and one other
       credit per host): each host's second and third requests of a class
       wait for the credit of the one before. The device completes one a
       cycle, in host order and then in reverse, and each step must be
       granted within 300 cycles.
   * - top 25
     - in partition 7, host 10's "at least one read credit" flag falls to 0
       in every cycle without a read grant to it
     - the same static-credit check, whose first requests then never get a
       grant.
   * - top 94
     - in partition 2, the pool's "at least two" flag after one pool grant
       stuck at 0
     - top config run, pool credit alone (pools of 3, 4, 5 and 16, no static
       credit): a request and then a pair in the next cycle, a pair and then
       a request, one request on each lane a cycle apart, and two pairs,
       from hosts without records. Each is uncontended and must be granted
       within the 7 cycles of the top's rule.
   * - top 4
     - bit 5 of host 15's FIFO use count stuck at 0 in partition 5, so
       its FIFO overflows
     - top stall run, full FIFO of every host: in 16 rounds every host of
       every partition sends 48 requests behind a head that waits for an
       open BISnp. The lanes must stall, and once the host answers, all 48
       must be granted in order within 80 cycles (750 grants per 1,000
       cycles after 16 cycles for the BIRsp to arrive, the backlog rate the
       partition bench asks of a saturated host).
   * - top 98
     - in partition 7, host 12's replay read pointer never advances, so
       each replay is followed by a duplicate that fails and stalls the
       host until the next completion
     - the same full-FIFO check, on its drain time: 526 cycles against 51.

Survivors left
--------------

No port-level test reaches these, so they stay.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - mutant
     - change
     - why no port test reaches it
   * - port 10
     - bank 0's macro enable stuck at 1
     - the macro reads on every cycle, but it writes only when the write
       enable is set, and read data is used only in the cycle after a read
       that was asked for
   * - port 23, 101
     - a host's "eligible" flag not cleared by reset, or not by the end of
       BIST
     - the flag matters only while the host has records, and the host's
       first record always writes it from its own blocker
   * - port 90
     - the BISnp output register reloads when no BISnp arrives
     - it changes ``bisnp_data`` only while ``bisnp_valid`` is 0, where no
       value is defined
   * - port 91
     - the pending failed-header credits of host 12's reads stop
       saturating at 253
     - a host that keeps to its credits has at most static plus pool
       unreturned headers of one class, 190 at the widest CREDIT fields
   * - port 93, 99; top 92, 104, 112
     - a clock gate's enable stuck on (macro, ingress, BISnp, match and
       ingress units)
     - the flops behind the gate load only values that are not used while
       the unit is idle, so only power changes
   * - port 109
     - host 0's failure flag ignores slot 1
     - replays of an even host are read from bank 0 and always take slot 0
   * - top 5
     - partition 0's ingress counts as empty while its skid register holds
       a header
     - the skid register holds a header only while the main register holds
       one, so ``empty`` is unchanged
   * - top 6
     - bit 24 of partition 6's ERR_COUNT stuck at 0
     - it shows only after 16,777,216 failed headers, over 8 million cycles
       at two a cycle
   * - top 30
     - in partition 3, a lone lane-0 header needs two free places in its
       bank's write buffer when the idle lane 1 last held a header of the
       same bank
     - the header leaves P0 a few cycles later, once the buffer drains, and
       no port rule bounds that delay
   * - top 110
     - in partition 3, a credit return is seen in every cycle
     - a head that waits for a full tracker is replayed every cycle and
       fails until an entry frees, so only the timing of replays changes

Not checked
-----------

The mutant runs used Verilator only, and the new checks ran once on the
simulator. The survivors that change only timing (top 30 and 110) would need
a cycle-level model of admission and replay in the bench, and the clock-gate
survivors an activity check, neither of which the benches have. ERR_COUNT's
upper bits and the pending-credit saturation are not reached by any run.

After the registered host ready
-------------------------------

The RTL changed at the top (the request queue next to each partition) and
in the partition (P0 held in the cycle of a BIST start), and the benches
gained the queue's checks, so the draw changed too. The top's lock, design,
bench, coverage and mutant checks ran at commit 077d3ca
(``--only lock,design,bench,coverage,mutants``, 03:04): 26 of 30 (86.7%)
and 16 of 20 in control (80%), both above their bars. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - mutant
     - change
     - status
   * - top 6
     - partition 0's ingress counts as empty while its skid register holds
       a header
     - as before: the skid register holds a header only while the main
       register does
   * - top 7
     - bit 24 of partition 6's ERR_COUNT stuck at 0
     - as before: shows only after 16,777,216 failed headers
   * - top 11
     - in the BIRsp route, bit 8 of the grant when a partition has no
       credit is 1: host 8's BIRsp would be sent to a partition with no free
       place
     - it needs every place next to a partition to be taken, which no
       sequence at the ports can do (section "Top 11: host 8's BIRsp
       without a credit" below)
   * - top 17; control 90, 93, 94, 105
     - a clock gate's test input, enable or reset term stuck (the queue's
       last-place gate, the match unit's gate, BIRsp buffer and merge entry
       gates)
     - the flops behind the gate load only values that are unused while the
       unit is idle, or the term matters only in reset, so only power
       changes

Top 11: host 8's BIRsp without a credit
---------------------------------------

The mutant sets bit 8 of a partition's grant in ``top_birsp_route`` when
``has_credit`` of that partition is 0, so host 8's buffer would be popped
towards a partition with no free place. We looked for a run that reaches
that state and found that none can. A BIRsp sent in one cycle takes the
credit at the next edge, reaches the spine's output register at the edge
after, is taken by the partition at the third (its ``birsp_ready`` is
``link_ready``, 1 in every cycle out of reset), comes back as
``response_free`` and is counted back at the fifth. At most four BIRsps of
one partition are therefore on their way at any time, against five places
(the spine's four slots and its output register), so the credit never falls
below 1, and at 1 the credit that returns in the same cycle keeps
``has_credit`` set. The route, the spine and the partitions enter and leave
reset on the same edge, so a reset does not open the loop either. A
directed case with every host answering one partition's BISnps at once
still sends one BIRsp a cycle to that partition, which is the steady state
of the loop. The sign-off command's proof does not replace the
mutant because it cuts the partitions out, which leaves their
``birsp_ready`` free.

``make birsp-credit`` shows the bound on the benches (commit ad128ae). It
runs the top's twelve sign-off runs on the RTL with a watch bound into the
route, which ends a run on BENCH FAIL when a partition's ``has_credit`` is 0
out of reset::

    lowest credit of partitions 0 to 7: 1 1 1 1 1 1 1 1

Every run passed and every partition went down to 1 (in the BI-tag, reset
and mixed runs). ``make birsp-credit-fault`` gives the route one place fewer
than the spine holds (``RESPONSE_PLACES`` 4), and the BI-tag run then ends
with ``BIRSP CREDIT partition 0 has no free place``, as it must. Both are CI
steps. Since no sequence at the ports changes an output, no bench test was
added and the mutant stays a survivor.

The bench and mutant checks ran again at commit d119e3d, with the BIST
changes to the top bench ("BIST on the final netlists") and the RTL
unchanged::

    signoff run signoff/fch_top.toml --only bench,mutants -j 4 --out build/so_mutants

=================  =======  ================================================
check              result   figures
=================  =======  ================================================
bench              pass     15 of 15 items
mutants, all       pass     26 of 30 caught (86.7%, at least 85)
mutants, control   pass     16 of 20 caught (80%, at least 70), 2 others
                            proved equivalent
=================  =======  ================================================

The bench check took 279 s and the mutant check 1,649 s with four jobs.
The survivors are top 6, 7, 11 and 17 and control 90, 93, 105 and 111, the
same as at 077d3ca except that control 94 (a clock gate's reset term in
the BISnp merge) is now proved equivalent, and control 111, drawn among the
replacements, survived. It makes ``any_returning`` of partition 3's retry
unit 1 in every cycle, so a head that waits for a credit is replayed every
cycle and fails until a credit returns, which changes only the timing of
replays (as top 110 of the first draw).
