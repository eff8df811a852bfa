Partition port budgets measured on the routed top
=================================================

The partition's port budgets were set before the top was routed: 200 ps
outside on the spine side and ``rst_n``, 370 ps on the device pins and
600 ps on ``req_ready``, with 0 ps as the earliest arrival for hold (plan,
Port budgets). ``make budgets-top`` now measures what the routed top takes.
It times every pin of every partition copy flat (both netlists with their
parasitics) at SS for setup and FF for hold, counted from the copy's own
reference register, the one that the partition's constraints take as its
mean clock arrival, midway between its early and late arrival. For an input
the outside share is its arrival there; for an output it is the period less
the setup uncertainty less the time required at the pin, so that a partition
budget at least this large covers the top. For hold, an input's earliest
arrival must not fall below the partition's minimum input delay.

Top route 6 (commit 898a173) and top route 8 (layout of commit 35d8f26),
the worst pin of each group over the eight copies:

=================  ===========  ==============  ==============  ==============  ==============
group              budget (ps)  setup, route 6  setup, route 8  hold, route 6   hold, route 8
=================  ===========  ==============  ==============  ==============  ==============
``req_ready``      600          562.3           626.9           66.5            71.4
``rst_n``          200          228.6           256.3           51.5            60.0
spine inputs       200          208.2           197.1           7.4             9.0
spine outputs      200          327.5           322.6           59.0            37.1
test inputs        200          494.6           517.8           -13.2           -13.9
test outputs       200          639.2           515.2           84.9            27.4
device inputs      370          412.9           433.0           -13.2           -14.0
device outputs     370          574.8           460.4           83.1            42.7
=================  ===========  ==============  ==============  ==============  ==============

Setup figures are the outside share that the top takes (ps after the
copy's reference); hold figures are the earliest arrival of an input, or
for an output the earliest time that the top requires, both against the
partition's assumed 0 ps.

Every crossing path still has positive slack flat (setup +11.4 ps and hold
+5.9 ps on route 6, +14.0 ps and +12.5 ps on route 8), because the partition's inside paths are shorter than their
budgets allow. But the two levels' budgets do not add up: the top takes more
than the partition leaves it on six groups, and two inputs arrive before the
partition's earliest assumed time. Reading the paths:

* The top's port budgets count from its reference register's late arrival
  for setup and early arrival for hold, and at the top that register sits
  about 510 ps down the tree, so the 5% derates put its late arrival about
  25 ps past the mean. Inside the partition the reference is about 175 ps
  down its own tree, 9 ps. The same nominal budget therefore means about
  16 ps more at the top. On ``dev_cpl_valid[1]`` the top's reference
  (a register in ``u_port5``) arrives 45 ps late against ``u_port3``'s own
  mean: 25 ps of derate and 20 ps of skew between the copies.
* The device outputs carry nine hold buffers at the top (about 200 ps at
  SS) between the partition's pin and ``dev7_grant_rec[48]``, which the
  top's hold repair added against its 0 ps minimum output delay. They take
  the outside share to 575 ps.
* The test pins are timed in the functional mode with the top's 425 ps
  budget on the scan ports, where the partition gives them 200 ps. In the
  shift mode both levels give 2 ns.

Budgets set from top route 11
-----------------------------

Top route 11 (layout of commit 37292f5), worst pin of each group over the
eight copies, as ``make budgets-top`` gives it:

=================  ==================  ============================
group              setup outside (ps)  at
=================  ==================  ============================
``req_ready``      599.4               ``u_port6/req_ready``
``rst_n``          272.4               ``u_port4/rst_n``
spine inputs       191.6               ``u_port4/req_valid[0]``
spine outputs      354.5               ``u_port1/birsp_ready``
scan inputs        511.4               ``u_port5/scan_in[10]``
test inputs        160.3               ``u_port5/bist_start``
scan outputs       597.4               ``u_port2/scan_out[10]``
BIST outputs       259.5               ``u_port5/bist_fail``
device valids      402.9               ``u_port0/dev_bisnp_valid``
device data        446.9               ``u_port3/dev_bisnp_data[7]``
``dev_grant_rec``  513.2               ``u_port2/dev_grant_rec[52]``
other dev outputs  401.7               ``u_port2/dev_grant_valid[1]``
=================  ==================  ============================

The earliest inputs were ``u_port5/dev_cpl_valid[1]`` at -11.1 ps and
``u_port3/scan_in[8]`` at -10.7 ps. The budgets in the plan (Port budgets)
add 30 ps to each share. Three partition runs at commit f765391 and its
successors led to the groups as they stand:

* With the old test group (``port_id``, ``scan_en``, ``test_mode`` and
  ``bist_start`` taken with ``scan_in`` at 550 ps) the partition missed by
  220 ps from ``port_id`` and by 200 ps from ``bist_start`` into the gate
  enables. At the top ``port_id`` is tied and ``bist_start`` takes 160 ps,
  so the scan inputs got a group of their own, as did the scan outputs.
* With the device valids at 440 ps, the root gate's enable missed by
  52 ps after the ECO stage. The path is short (input buffer, NOR2, NAND2:
  84 ps), but the gate's clock pin sits ahead of the tree, 300 ps before
  the registers' mean, and the RVT gate's enable setup is 70 ps at SS.
* The partition's gates are now swapped to the LVT cell at placement, as
  the top's already were, and the device valids get 410 ps. The partition
  then closed: setup +10.5 ps at SS and hold +9.3 ps at FF after detailed
  routing, with nothing for the ECO stage to mend (global route -11.2 ps on
  the same enable).

``make budgets-top`` now judges every pin against the partition's written
SDC and fails on any pin over its budget, with a fault run against budgets
100 ps tighter (``make budgets-top-fault``).

Second setting and route 14
---------------------------

Top route 13 ran on the partition closed against the first setting. The
shares moved: ``rst_n`` from 272 to 309 ps, the BIST outputs from 260 to
288 ps, the scan outputs from 597 down to 508 ps. The new judgement of the
outputs' hold also showed the spine outputs' contract broken: the top's
credit and snoop registers wanted ``crd_valid[0]`` of ``u_port7`` no
earlier than 19.5 ps after the copy's mean, where the partition promised
8 ps. The second setting takes the larger share of routes 11 and 13 plus
30 ps (``req_ready`` 650, ``rst_n`` 340, BIST outputs 320, other device
outputs 440 ps) and holds the spine outputs to -30 ps. The partition
closed against it at +6.0 ps at SS and +9.0 ps at FF (partition route 11).

On top route 14, built on that partition, 345 pins are over:

=================  ===========  ======  =========  ==============
group              share (ps)   budget  hold left  at
=================  ===========  ======  =========  ==============
spine inputs       235.8        230     19.2       ``u_port4``
scan outputs       648.5        630     3.3        ``u_port4``
BIST outputs       334.6        320     -10.7      ``u_port6``, ``u_port4``
dev records        548.5        550     -4.6       ``u_port2``
dev outputs        397.9        440     -4.6       ``u_port2``
=================  ===========  ======  =========  ==============

The setting does not converge by adding margin, because the top is closed
against the partition's timing views, which carry the partition's real
clock-to-output and setup. Wherever the real path leaves room, the top's
placement and repair take it, and the share of a pin with slack moves by
up to 90 ps from one route to the next. Every crossing path stays positive
flat on route 14 (+24.9 ps setup, +23.7 ps hold). Closing the contract
needs the top timed against the budgets themselves, for instance with a
partition model whose arcs are the inside budgets, so that the top's flow
cannot spend what belongs to the partition. That is not done; the misses
stand in signoff/pending (``fch_top_port_budgets``), and
``make budgets-top`` reports them as open.

Third setting, tried on a probe (not kept)
------------------------------------------

The third setting took the larger share of routes 13 and 14 plus 30 ps,
rounded up to 10 ps: spine inputs 270 ps, the test inputs 210 ps, scan
outputs 680 ps, BIST outputs 370 ps and record bits 580 ps, with the BIST
outputs held to -30 ps and the device outputs to -20 ps for hold. The
partition closed against it at +7.2 ps at SS and +9.7 ps at FF in the flow.
The top was built on it from the floorplan in a build folder of its own,
with the global route's second setup repair ("Top global-route setup").

=====================================  ================  ======================
figure                                 top route 16      probe on the
                                       (second setting)  third setting
=====================================  ================  ======================
partition pins over their budgets      632               4
worst setup share over its budget      scan_out, 15.7    dev_birsp_data[18], 46.6
worst hold contract missed             bist_done, 11.0   none
setup after detailed route (SS, flow)  +15.8 ps          +0.3 ps
hold after detailed route (FF, flow)   +5.3 ps           +3.4 ps
=====================================  ================  ======================

Route 16 misses in the same five groups as route 14 (spine inputs by
10.5 ps, scan outputs by 15.7, BIST outputs by 15.4, and the hold contracts
of the BIST outputs, record bits and device outputs by up to 11.0 ps). The
probe cut the misses to four pins, but ``dev_birsp_data[18]`` of
``u_port2`` moved from 397.9 to 486.6 ps outside, and the device valids
(the root gate's enable, which keeps only 7 ps over its share) read
413.1 ps against 410. The top's own slack fell to +0.3 ps in the flow, and the flat check of
the probe (``make check-flat-top``) read the level's worst path at
-19.2 ps flat and -8.3 ps on the views, though every crossing path kept
+29.7 ps of setup and +31.0 ps of hold. The setting was not taken into
the release run. The three settings confirm the cause given above: each new
partition layout moves the top's placement and repair, and the shares of
pins with room follow. The row stays open with these three attempts.

Budget model at the top (fourth attempt, not kept)
--------------------------------------------------

The record above ends on the cause: the top is closed against the
partition's real timing views, so it takes whatever room the real paths
leave. The fourth attempt closed the top against the budgets themselves. A
budget model of the partition was written from each corner's timing view,
with every port arc set from the budget in the partition's written SDC,
counted from the reference register's clock arrival at that corner (237 ps
at SS, 143 ps at FF): an input's setup arc is the period less the setup
uncertainty, the reference arrival and the input budget, its hold arc the
reference arrival plus the minimum less the hold uncertainty, and an
output's delay is the reference arrival plus the period less the
uncertainty and the output budget (the minimum at FF). The top's layout
stages read the model, with the top's 5% derates taken off its arcs, while
sign-off and the checks kept the real views. The probe lives on the local
branch ``probe-budget-model`` (c2e5801), and each step below rebuilt the
top from its floorplan on the release 1.2 layout.

* Against the budgets as released, the top's partition outputs to the
  device pins missed by up to 11.5 ps (``dev_grant_rec``, 466 endpoints):
  the top padded them with hold buffers because the budgets promised no
  minimum delay at the outputs, while the real partition holds every
  output 42 to 117 ps past its reference at FF.
* With the output minimums at -30 ps (the spine outputs at -50 ps, BIST
  outputs 370 ps, the reset 370 ps, spine inputs 250 ps and device input
  minimums at -50 ps, each inside what the real views allow with 7 ps or
  more to spare), the outputs closed, but the device valids missed by
  17.0 ps after detailed routing. Their budget of 410 ps lets the top take
  the 340 ps device budget, the input buffer and nothing more, and the
  model counts the 5% derates on the top's reference (late) and the
  partition's clock pin (early), 32 ps together, which the flat budget
  check counts from the mean and leaves out. The partition cannot give
  more, because the same valids make its root clock gate's enable.
* Taking the model's insertion delay from the reference register's arrival
  lined the partitions' mean arrival up with the top's registers (partition
  pins at 228 to 241 ps for a top mean of 477 ps), which is what the budgets
  count from, but the tree still put the partitions about 25 ps early
  after routing.
* Each new partition and each model moved the top's placement, and the
  host BIRsp valids into ``u_birsp_route``'s entry clock gates, +21 ps or
  more in release 1.2, missed by 13 to 31 ps.

The attempt shows that the partition's budgets, measured against the mean
arrival, leave no room for the top's own derates on the device valids, so
the two levels' budgets cannot both hold under the derates as long as the
root gate's enable takes those valids in the same cycle. None of it went
into the flow. A spine input minimum of 10 ps, which the routed top leaves
room for (19.5 ps or more past the mean at FF), was committed on its own
(bfdde1e) and taken back (bf7c95a), because the sign-off command's
constraint check accepts no input minimum above 0 ps at a port::

    FAIL  sdc          27 of 29 items passed, 89 s
            fail input_delay/func: birsp_data[0], birsp_data[10], birsp_data[11] and 276 more:
            [0.01, 0.23] ns as written at SS (min at most 0, max at least 0.2)
