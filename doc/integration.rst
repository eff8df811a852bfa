Maribor-FCH integration notes
=============================

``fch_top`` is placed once in the switch. It holds eight hardened partitions
(``fch_port``), one per device port, and connects to five kinds of
neighbour: the crossbar that delivers the hosts' requests, the hosts' snoop
and credit interfaces, the fabric manager (FM), the eight device links, and
the chip's clock, reset, test control and power bumps. The ports and
registers are specified in "Maribor-FCH interfaces". These notes say what
the block expects of its neighbours and of the chip's floorplan, and what
each partition expects of the top.

Pins
----

The die is 374.1 x 413.4 um. Its origin is the south-west corner, and every
coordinate below is counted from it. The host-facing pins are on the west
edge, and each device link leaves at the outer edge next to its partition,
north for partitions 0 to 3 and south for 4 to 7. The west edge is split in
thirds of 137.8 um.

.. list-table::
   :header-rows: 1
   :widths: 46 8 34 12

   * - pins
     - count
     - place
     - layers
   * - ``host_req_valid``, ``host_req_hdr``, ``host_req_ready``
     - 1,824
     - west, middle third
     - M4, M6
   * - ``clk``, ``rst_n``
     - 2
     - west, middle third, between the lanes of partitions 3 and 7
     - M4, M6
   * - returns of hosts 0 to 7 (``host_birsp_*``, ``host_bisnp_*``, ``host_crd_*``)
     - 752
     - west, north third
     - M4, M6
   * - ``test_mode``, ``scan_en``, scan chains 96 to 104
     - 20
     - west, north third
     - M4, M6
   * - scan chains 105 to 113, ``bist_start``, ``bist_done``, ``bist_fail``
     - 21
     - west, south third
     - M4, M6
   * - ``fm_req_*``, ``fm_rsp_*``
     - 131
     - west, south third
     - M4, M6
   * - returns of hosts 8 to 15
     - 752
     - west, south third
     - M4, M6
   * - ``devN_*`` and scan chains 12 *N* to 12 *N* + 11, per partition
     - 280
     - north (*N* = 0 to 3) or south (4 to 7), over partition *N*
     - M5
   * - total
     - 5,742
     -
     -

Pins are 0.4 um deep. They are 0.024 um wide on M4 and M5 and 0.032 um
wide on M6, and pins of one layer never stand on adjacent tracks. Each
device and scan pin lies at the die edge on the free M5 track nearest the
partition's own pin, which is 6 um further in.

Clock
-----

Everything runs on the rising edge of one clock, ``clk``, at 1.175 GHz
(0.851 ns), and on a 10 ns clock in scan shift. No port uses another clock.
The block is timed with 25 ps setup and 8 ps hold uncertainty, which must
cover the chip's jitter and the skew between the block and its neighbours.

The budgets at the block's pins count from the mean clock arrival at its
registers, which is 441.5 ps after ``clk`` at SS over the top's own
13,535 registers on the released layout (own checks of the release run,
"Release 1.3 sign-off run"). The budgets therefore hold the block's own
insertion delay, and so do its timing views. Note that the partitions'
registers arrive within 7 ps of the top's own (means of 435.0 to 448.6 ps).
Counted from the mean of all 62,191 registers, as a flat timing of the chip
would count them, the top's worst path keeps +20.4 ps at SS, against
+25.7 ps on the partitions' views.

==========================================  ========  =================================================
pins                                        budget    for the neighbour
==========================================  ========  =================================================
``host_*``, ``fm_*`` (west edge)            425 ps    an input arrives at most 425 ps after the edge,
                                                      and an output may use up to 425 ps to reach its
                                                      register
``devN_*`` (outer edges)                    340 ps    the same at 340 ps
``scan_*``, ``test_mode``, ``bist_*``       425 ps    the same at 425 ps in the functional and BIST
                                                      modes, and 2 ns each way in scan shift
``rst_n``                                   851 ps    asynchronous, with no hold check, up to one
                                                      period to the reset synchronizer
==========================================  ========  =================================================

The block is timed for hold with minimum delays of 0 ps at its pins, so a
neighbour's capture register must meet hold on its own side of the pin.

Reset
-----

``rst_n`` is asynchronous and active low at the top's pin. It is captured by
a two-flop synchronizer and reaches every flop of the block through a root
flop and a leaf flop, and through one more flop in each partition and spine
lane. The flops of this path have no reset of their own, so the pulse must
last at least 7 cycles of a running clock. We ask the chip to hold
``rst_n`` low for at least 16 cycles with ``clk`` running, also at
power-up. At power-up the block's outputs are unknown until the reset has
reached them, so its neighbours must ignore them until ``rst_n`` has risen.
From an unknown start, a pulse of exactly 7 cycles left no control output
unknown in the 200 cycles after it (``make reset-x-top`` on the released
netlists in the release run).

``host_req_ready`` is 0 from the fifth edge after ``rst_n`` falls and rises
exactly six cycles after ``rst_n`` rises. ``host_birsp_ready`` and
``fm_req_ready`` fall and rise one cycle earlier: 0 from the fourth edge
after ``rst_n`` falls, 1 five cycles after it rises. Every other ready and every valid
output is 0 while the block is in reset, and the block takes no transfer.
After ``rst_n`` rises, each ready rises one cycle after the logic behind it
leaves reset. Every partition and every spine stage enters and leaves reset
in the same cycle. A partition is never reset alone.

A reset in mid-traffic drops every request, queued pair, record, open BISnp
and count, and reloads the registers. It does not drain traffic first. The
chip must therefore reset the link state of the hosts and devices with the
block:

* hosts restart their request credits from their initial values, and the top
  restarts every host at 4 BISnp credits,
* hosts send no BIRsp for a BISnp received before the reset. The partition
  drops a BIRsp whose entry is not open, but an entry reused after the reset
  would be closed by a late answer,
* devices expect no BIRsp for a BISnp sent before the reset,
* devices send no completion for a grant made before the reset, because it
  would close a later grant with the same host and tag.

The first access after reset can be offered in the first cycle after
``rst_n`` rises. The neighbour holds it, and it is taken at the first edge
at which its ready is 1. A request then goes on through the empty spine
stages as if nothing waited ahead of it.

Crossbar
--------

The crossbar drives the 16 request lanes on the west edge. Lane 2 *p* + *l*
goes to lane *l* of partition *p*, so the crossbar puts each request on a
lane of the partition whose device owns the line.

* It holds ``host_req_valid`` and the header of a lane until the transfer.
* ``host_req_ready`` of lanes 2 *p* and 2 *p* + 1 carries one value and
  comes from a flop at the west edge, early in the cycle. In a cycle in
  which it is 1, the block takes every valid header of the two lanes.
* While the partition takes two headers a cycle, the ready stays 1. When
  the partition stalls, up to three pairs wait in the spine next to it, and
  the ready falls once those places are spoken for. It can stay low for any
  number of cycles, and no header is lost, duplicated or reordered.
* One host's requests to one partition are granted in the order in which
  they were taken (cycle, then lane 0 before lane 1). Requests sent to
  different partitions are not ordered against each other.

A header is checked against its partition's ROUTE, ATTR and CKID registers.
A header that fails is dropped and counted in ERR_COUNT. Without contention a
request taken at edge *a* is granted in cycle *a* + 6 (planned), within the
*a* + 7 allowed.

Hosts
-----

**Request credits.** The block returns one credit for every completion and
for every failed header whose SPID check passed, summed per host and class on
``host_crd_read`` and ``host_crd_other`` (up to 16 a cycle). The hosts'
initial request credits are set by the chip, and the block does not limit
what a host sends. A host that holds at most 32 credits in all can never
fill its retry FIFO in any partition, so it can never hold that partition's
lanes for other hosts. With more credits a host can, until its records
drain. A header whose SPID check failed returns no credit, because its
host is unknown. ERR_KIND.spid tells the FM that such a credit was lost, but
not whose or how many, since ERR_COUNT counts every failed header, those
whose credit returned included. The block cannot return a lost credit: the
chip restores it with a reset of the block and the link state (see Reset),
after which hosts restart from their initial credits.

**BISnp.** ``host_bisnp_*`` is valid-only and credited. Every host starts
with 4 BISnp credits after reset and returns one per cycle at most on
``host_bisnp_credit``. A host receives at most one BISnp a cycle. At full
load the eight partitions send two BISnps a cycle, one every eighth cycle
per host on average, so with 4 credits each host must return a credit
within 32 cycles of the BISnp. A host that returns credits only with its
BIRsp will throttle the BISnps.

**BIRsp.** Each BISnp gets exactly one BIRsp with its BI tag unchanged. Bits
[11:9] of the tag name the partition. The host holds ``host_birsp_valid``
and its data until ``host_birsp_ready``, behind which the top keeps two
entries per host. A BISnp entry stays open until its BIRsp arrives. With 16
entries per partition and one BISnp every fourth cycle, each host must answer
within about 54 cycles of ``host_bisnp_valid``. A slower host lowers the rate
at which devices can send BISnps and blocks the BISnps' lines for longer,
but other requests keep flowing.

Devices
-------

Device *N* connects at the outer edge next to partition *N* through the
``devN_`` ports.

**Grants.** Up to two grant records a cycle arrive on ``devN_grant_*``. They
are valid-only, so the device must take every one. A grant is made only
against a credit and a free tracker entry, and the ordering it can rely on
is stated in "Maribor-FCH interfaces" (Partition behaviour at the ports).

**Completions.**

* The device returns exactly one completion per grant, with the grant's host
  and tag.
* Up to two completions a cycle are offered on the two slots, held until
  ``devN_cpl_ready``, which covers both slots.
* A host never has two outstanding requests with one tag, so host and tag
  name one grant.
* For two grants a cycle, each completion must be offered within 10 cycles
  of its grant at the tracker depth of 28. A slower device lowers the
  rate, and no request is lost.
* A completion that matches no grant is dropped, and no credit returns.

**BISnp.**

* The device offers a BISnp on ``devN_bisnp_*`` with its own 12-bit BI tag
  and holds it until ``devN_bisnp_ready``.
* The partition keeps up to 16 open. The ready is 0 while all are open or
  while the path to the hosts is full.
* A BISnp taken at edge *n* is open from edge *n* + 1, and from then no
  grant is made to its line until its BIRsp has passed. A grant seen in
  cycle *m* can therefore be on the line of a BISnp taken at edge *m* - 1
  ("Maribor-FCH interfaces", Partition behaviour at the ports).
* A grant that the device has already received and a BISnp that the device
  sends afterwards on the same line are ordered by the device. A grant seen
  in the cycle after the edge that takes the BISnp is ordered by the device
  like one it had already received.

**BIRsp.** The BIRsp reaches the device on ``devN_birsp_*`` with the
device's own tag restored. It is valid-only, so the device must take it.

Fabric manager
--------------

The FM reaches every register of the block through one request and response
pair on the west edge.

1. The FM drives ``fm_req_valid`` with a 64-bit packet and holds it until
   ``fm_req_ready``.
2. ``fm_req_ready`` stays 0 from the acceptance until the response, so one
   request is in flight at a time.
3. For a partition register, the top sends the access on the shared
   configuration bus, and the partition answers a read two cycles later.
4. The response arrives on ``fm_rsp_*`` within 8 cycles of the acceptance.
   It is valid-only and echoes the sequence number.

A reserved opcode or an unlisted top register gives a response with the
error bit set. An unlisted partition register reads zero without an error.

**Bring-up.** After reset every partition's ROUTE is 0, ATTR accepts every
attribute, the CKID check is off and CREDIT holds 4 read, 4 other and a pool
of 16. Before the hosts send traffic, the FM writes each partition's ROUTE
with its DPID, SPID[11:4] and address bits 51:46, and ATTR, CKID and CREDIT
where they differ. CREDIT is written only while the partition is idle
(``STATUS.idle``), after its traffic has been stopped and has drained. ROUTE,
ATTR and CKID can be written under traffic, and apply to headers that enter
the partition two or more cycles after the write reaches it, so a header
still waiting in the spine can be judged by the new value.

**Errors.** ERR_COUNT saturates and clears on any write. ERR_KIND bits clear
where a one is written. GRANT_COUNT wraps.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - port
     - place
     - use
   * - ``test_mode``
     - west, north third
     - 1 forces every clock gate open for scan, 0 in functional mode and BIST
   * - ``scan_en``
     - west, north third
     - 1 shifts, and drives a buffer tree at both levels
   * - ``scan_in[113:0]``
     - outer edges (0 to 95), west (96 to 113)
     - chain 12 *p* + *c* is chain *c* of partition *p*, and 96 to 113 are the top's own
   * - ``scan_out[113:0]``
     - as ``scan_in``
     - outputs of the same chains
   * - ``bist_start``
     - west, south third
     - level, a rising edge starts BIST in every partition
   * - ``bist_done``
     - west, south third
     - 1 when every partition has finished
   * - ``bist_fail``
     - west, south third
     - 1 when any partition failed, valid with ``bist_done``

**Scan.** All 114 chains shift in parallel at up to 100 MHz, with
``scan_en`` and ``test_mode`` both 1. The chains are stitched by location
after placement, so their order comes from the layout. No chain holds an
inverter, so a chain inverts its data exactly when its length is odd.

=========================  ======  ==================================  ==========================
chains                     count   flops each                          from
=========================  ======  ==================================  ==========================
partition chains           96      506 or 507                          traced on the partition's
                                                                       final netlist of commit
                                                                       0d41b50 ("Netlist
                                                                       simulation")
top's own chains           18      752                                 the top's 13,535 flops
                                                                       after synthesis with the
                                                                       request queues, shared
                                                                       evenly (plan, Test)
=========================  ======  ==================================  ==========================

The longest chain sets the load time, 752 shifts or about 7.5 us at 10 ns.
The retry macros are not in the chains and are tested by BIST.

**BIST.** BIST tests both retry macros of every partition with March C-. It
destroys the retry store, so it runs only on an idle block.

1. Stop the hosts' traffic to the block and wait for the outstanding
   completions and BIRsps.
2. Read ``STATUS`` of every partition until ``idle`` is 1.
3. Raise ``bist_start``. Its rising edge starts every partition.
   ``host_req_ready`` falls once three pairs wait for a partition, and those
   pairs enter after the run.
4. Wait for ``bist_done``, which falls within 8 cycles of the rising edge of
   ``bist_start`` and shows the previous run's result until then. A run lasts 5,120 cycles plus at most 16 after
   the start (4.37 us).
5. Read ``bist_fail``, then the top's BIST register for each partition's
   done and fail bits, and BIST_RESULT of a failing partition for its first
   failing bank and address.
6. Read ``STATUS.bist_refused`` of every partition and clear it by writing
   one. A partition that was not idle refused the start and kept its
   previous done and fail bits, so ``bist_done`` can rise without it, or
   never rise if it has not run since reset. Read every partition's
   ``STATUS`` after about 5,200 cycles in any case.
7. Lower ``bist_start`` before the next run. The retry pointers are cleared
   at the end of a run, and traffic can resume.

BIST time measured on the final netlists: **to be filled from the BIST run
record.**

Floorplan and power
-------------------

The block uses every layer from M1 to M9. It routes signals up to M7, and
M8 and M9 carry its power mesh, so the chip routes nothing over the block.

**Bumps.** The block is fed from an array of 8 by 8 bumps on a 50 um pitch
with 16 um pads, VDD and VSS alternating in both directions. The array
starts at x = 12.056 um and y = 31.685 um, and a bump is VDD where its
column and row numbers add up to an even number, so the south-west bump is
VDD. Each rail has 32 bumps, 100 um apart along a row and 71 um apart
diagonally.

**Straps.** Each rail has M8 and M9 straps 2 um wide on a 10 um pitch:

=====  ==============  ===========================  ===========================
layer  direction       VDD centre lines             VSS centre lines
=====  ==============  ===========================  ===========================
M9     north-south     x = 9.556 + 10 *k* um        x = 4.556 + 10 *k* um
M8     east-west       y = 9.185 + 10 *k* um        y = 4.185 + 10 *k* um
=====  ==============  ===========================  ===========================

A rail's M9 straps lie 2.5 um west (VDD) or east (VSS) of each bump
column's centre line, so a pad covers two M9 straps of its own rail, the
near one 2.5 um from the bump's centre wholly and the far one 7.5 um away
over 1.5 of its 2 um. The bump's via stack must land on both of them over
the pad's length. The pad also lies over a strap of the other rail, which
the stack must not touch. The IR analysis feeds each bump at 18 points,
every 2 um along the centre lines of its two straps (``make sources-top``
writes them into ``signoff/fch_top_sources.toml`` from the drawn straps). A
bump placed elsewhere, or landing on one strap only, was not analysed.

**IR drop.** The block's static drop is budgeted at 2.4% of the supply at
full-load power, 2.0% from bump to partition pin and 0.4% inside the
partition. The package and bumps are the chip's share. The measured drops
and the power behind them are in "Maribor-FCH power and IR drop".

Partitions inside the top
-------------------------

Each partition expects the following of the top, which its own sign-off
assumes.

**Layers.** The partition routes M1 to M5 over its whole area, and M6
outside the third next to the spine. Over that inner third (46.8 um) the
top may route signals on M6, and the partition keeps only its M6 power
straps there. The top keeps its own wires off M2 to M5 over the partition,
stopping 0.2 um short of the pin edges, and reaches each pin on M5 alone
(no via lands on a partition pin within 0.3 um of the pin edges). It may
route M7 over the partition, and lands M7 straps on the partition's M6
supply pins.

**Pins.** The spine edge (south in the partition's own frame) holds 411 M5
pins: 323 lane, BISnp, BIRsp and credit-return pins, 78 configuration pins,
``port_id``, ``clk``, ``rst_n`` and five test pins. The device edge (north)
holds 280 M5 pins, the 256 device pins and the 24 scan pins. The pins are
0.024 um wide and 0.084 um deep, mostly on a 0.144 um pitch. The south row
of the top is mirrored, so every device edge faces the die's outer edge.

**Connections.**

* ``req_ready`` drives the host ready flop in the west column and the
  enables of the request queue next to the partition. It no longer reaches
  a host pin.
* ``rst_n`` comes from a reset leaf flop in the spine region next to the
  partition.
* ``bisnp_ready`` comes from a flop in the spine stage next to it, which
  holds credits for the partition's places in the BISnp merge.
* ``port_id`` is tied to its instance number.
* The configuration bus gives one-cycle accesses with ``cfg_sel`` naming the
  partition, and the top ORs the read data, which is 0 unless a partition
  answers.
* Its clock pin is balanced with the spine registers to within 50 ps
  (24.1 to 35.0 ps at SS on the released layout, own checks of the release
  run).
* Its scan pins connect straight to the die's outer edge.

**Port budgets.** The partition's budgets are set from the shares that the
routed top takes outside each pin (``make budgets-top`` on top routes 11
and 13) plus a 30 ps margin, as derived in the plan (Port budgets). The device
valids keep only 4 to 7 ps, because they form the root gate's enable ahead of
the clock tree. Each budget counts outside the pin from the mean clock
arrival at the registers, and what is left inside is the 851 ps period
less 25 ps of setup uncertainty less the outside share. The earliest
arrival is the minimum input delay for hold.

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 12

   * - ports
     - outside
     - earliest
     - inside
   * - spine inputs (``req_valid``, ``req_hdr``, ``birsp_*``, ``bisnp_ready``, ``cfg_*`` inputs)
     - 230 ps
     - 0 ps
     - 596 ps
   * - spine outputs (``birsp_ready``, ``bisnp_*``, ``crd_*``, ``cfg_r*``)
     - 390 ps
     - -30 ps
     - 436 ps
   * - ``req_ready``
     - 650 ps
     - 0 ps
     - 176 ps
   * - ``rst_n``
     - 340 ps
     - 0 ps
     - 486 ps
   * - ``scan_in``
     - 550 ps
     - -30 ps
     - 276 ps
   * - ``port_id``, ``scan_en``, ``test_mode``, ``bist_start``
     - 200 ps
     - 0 ps
     - 626 ps
   * - ``scan_out``
     - 630 ps
     - 0 ps
     - 196 ps
   * - ``bist_done``, ``bist_fail``
     - 320 ps
     - 0 ps
     - 506 ps
   * - device valids (``dev_cpl_valid``, ``dev_bisnp_valid``)
     - 410 ps
     - -30 ps
     - 416 ps
   * - device data (``dev_cpl_data``, ``dev_bisnp_data``)
     - 480 ps
     - -30 ps
     - 346 ps
   * - ``dev_grant_rec``
     - 550 ps
     - 0 ps
     - 276 ps
   * - other device outputs
     - 440 ps
     - 0 ps
     - 386 ps

The top's own budgets stay 425 ps at the west edge and 340 ps at the device
edge. The partition is signed off against these budgets (release run).
On the released top, 54 partition pins take more than their hold budget
(``make budgets-top``), by up to 0.9 ps (``bist_fail``), and none more than
its setup budget, while every path across a partition boundary keeps
positive slack flat (+35.1 ps setup at SS, +20.4 ps hold at FF). The top is closed against the partition's timing views, so the
budgets are a contract that the released top does not keep everywhere,
and an integrator who places the partition elsewhere should time it
against its views.

Views and corners
-----------------

Both levels are timed in the functional, BIST and scan-shift modes at SS
(0.63 V, 100 C) for setup and at SS and FF for hold. Power and IR drop are
analysed at TT (0.7 V, 25 C). Each level's timing views are written from its
final database with its extracted parasitics, at the slow, typical and fast
corners, in the functional mode (``make views-port``, ``make views-top``).

``make handoff`` gathers the hand-off views of both levels into
``build/handoff``, one folder a level, and lists every file in
``manifest.tsv`` with its size, its sha256, the make target and script that
wrote it, and the commit of the tree (marked dirty where the tree differs
from it). Every view comes from the final stage, which fills and extracts
the ECO stage's database. The target stops without writing the set when a
file is missing, or older than a stamp of the inputs its stage ran on, or
when such a stamp no longer matches those inputs. ``make handoff-fault``
shows that it does.

==========================================  =============================================
file, for ``fch_port`` and ``fch_top``      content
==========================================  =============================================
``<level>.odb``, ``<level>.def``            routed database with fill
``<level>.gds``                             GDS merged with the kit's cells and fill, at
                                            the top with the partition's GDS
``<level>.lef``                             abstract
``<level>_<corner>.lib``                    timing models at SS (``slow``), TT
                                            (``typical``) and FF (``fast``)
``<level>.v``                               netlist of the final database
``<level>.spef``                            parasitics for all three corners
``<level>_<mode>.sdc``                      constraints of each mode (``func``,
                                            ``scan_shift``, ``mbist``)
==========================================  =============================================

The kit has one set of extraction rules, so one extraction serves every
corner. The manifest lists the one SPEF file against all three corners
rather than three copies of it.

Each mode's SDC holds the committed constraints that the level's sign-off
configuration lists for that mode, read on the final database with its
parasitics and written back by the timing engine. Every ``source`` is
resolved, and the port delays name the register clock pin that the
mean-arrival reference picks on this layout, so the file needs no other.
Clocks are propagated. The driving cell of the inputs is written against
the SS library. At both levels the ``func`` and ``mbist`` files come out the
same, because the two modes' committed constraints differ only in comments.

What is estimated or open
-------------------------

* Both levels are signed off (release run). The items below are open in
  the project's own terms, each with its figure in the README.
* The top's global route leaves 1 gcell edge over the router's adjusted
  capacity after repair, none short of tracks. The partition's leaves
  none.
  The router's check ends with no marker at either level, after detailed
  routing and after fill, and the sign-off routing and DRC checks pass.
* 54 partition pins over their hold budgets on the released top, by at
  most 0.9 ps (Partitions inside the top).
* Each SRAM's 3 mW is an estimate ("Maribor-FCH power and IR drop").
* No scan capture cycle has been simulated. The chains are traced and
  flushed on the final netlists.
* BIST and replay results rest on the project's own model of the macro (an
  overwriting RAM with the LEF's pins).
* Dynamic IR drop, the package and current density were not analysed.
