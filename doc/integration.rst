Maribor-FCH integration notes
=============================

``fch_top`` is placed once in the switch. It holds eight hardened partitions
(``fch_port``), one per device port, and connects to five kinds of
neighbour: the crossbar that delivers the hosts' requests, the hosts' snoop
and credit interfaces, the fabric manager (FM), the eight device links, and
the chip's clock, reset and test control. The ports and registers are
specified in "Maribor-FCH interfaces". These notes say what the block
expects of its neighbours, and what each partition expects of the top.

Clock
-----

Everything runs on the rising edge of one clock, ``clk``, at 1.175 GHz
(0.851 ns), and on a 10 ns clock in scan shift. No port uses another clock.
``clk`` enters on the west edge at the centre line of the spine region. The
block is timed with 25 ps setup and 8 ps hold uncertainty, which must cover
the chip's jitter and the skew between the block and its neighbours.

The budgets at the block's pins count from the mean clock arrival at its
registers:

=========================  ======  ====================================================
pins                       budget  for the neighbour
=========================  ======  ====================================================
``host_*``, ``fm_*``       425 ps  an input arrives at most 425 ps after the edge, and
(west edge)                        an output may use up to 425 ps to reach its register
``devN_*`` (outer edge)    340 ps  the same at 340 ps
=========================  ======  ====================================================

The block is timed for hold with minimum delays of 0 ps at its pins, so a
neighbour's capture register must meet hold on its own side of the pin.

Reset
-----

``rst_n`` is asynchronous and active low at the top's pin. It is captured by
a two-flop synchronizer and reaches every flop of the block through two more
flops, and through one more in each partition and spine lane, so the block
enters reset about five cycles after ``rst_n`` falls and leaves it about five
cycles after it rises. The flops of this path have no reset of their own, so
the pulse must last at least 7 cycles of a running clock. We ask the chip to hold ``rst_n`` low for at least 16 cycles with
``clk`` running, also at power-up. Until the clock has run four cycles with
``rst_n`` low, the block's outputs are unknown and its neighbours must
ignore them.

While the block is in reset, every ready and valid output is 0, and it takes
no transfer. After ``rst_n`` rises, each ready rises one cycle after the
logic behind it leaves reset, and a transfer that is already offered is
taken then. Every partition and every spine stage enters and leaves reset in
the same cycle. A partition is never reset alone.

A reset in mid-traffic drops every request, record, open BISnp and count, and
reloads the registers. It does not drain traffic first. The chip must
therefore reset the link state of the hosts and devices with the block:

* hosts restart their request credits from their initial values, and the top
  restarts every host at 4 BISnp credits,
* hosts send no BIRsp for a BISnp received before the reset, because the
  block's answer to a BIRsp that names no open entry is not defined,
* devices expect no BIRsp for a BISnp sent before the reset,
* a completion for a grant made before the reset is dropped by the block and
  returns no credit.

Crossbar
--------

The crossbar drives the 16 request lanes on the west edge. Lane 2 *p* + *l*
goes to lane *l* of partition *p*, so the crossbar puts each request on a
lane of the partition whose device owns the line.

* It holds ``host_req_valid`` and the header of a lane until the transfer.
* ``host_req_ready`` of lanes 2 *p* and 2 *p* + 1 carries one value. In a
  cycle in which it is 1, the partition takes every valid header of its two
  lanes.
* ``host_req_ready`` comes from a flop inside the partition and crosses the
  spine without a register, so it is late in the cycle. The crossbar must not
  make a valid depend on it in the same cycle.
* The partition may hold ready low for any number of cycles. No header is
  lost.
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
host is unknown. ERR_COUNT is the FM's signal to restore such credits.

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

Device *N* connects at the outer edge next to partition *N*, north for 0 to
3 and south for 4 to 7, through the ``devN_`` ports.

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
* A BISnp is open from the edge at which it is taken, and from then no grant
  is made to its line until its BIRsp has passed.
* A grant that the device has already received and a BISnp that the device
  sends afterwards on the same line are ordered by the device.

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
   configuration bus, and the partition answers two cycles later.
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
ATTR and CKID can be written under traffic, and apply to headers taken two or
more cycles after the write.

**Errors.** ERR_COUNT saturates and clears on any write. ERR_KIND bits clear
where a one is written. GRANT_COUNT wraps.

BIST
----

BIST tests both retry macros of every partition. It destroys the retry store,
so it runs only on an idle block.

1. Stop the hosts' traffic to the block and wait for the outstanding
   completions and BIRsps.
2. Read ``STATUS`` of every partition until ``idle`` is 1.
3. Raise ``bist_start``. Its rising edge starts every partition, and
   ``host_req_ready`` is 0 while BIST runs.
4. ``bist_done`` rises when every partition has finished, 5,120 cycles plus
   at most 16 after the start (4.37 us). ``bist_fail`` is 1 if any
   partition failed.
5. Read the top's BIST register for each partition's done and fail bits, and
   BIST_RESULT of a failing partition for its first failing bank and
   address.
6. Read ``STATUS.bist_refused`` of every partition and clear it by writing
   one. A partition that was not idle refused the start and kept its
   previous done and fail bits, so ``bist_done`` can rise without it, or
   never rise if it has not run since reset. Read every partition's
   ``STATUS`` after about 5,200 cycles in any case.
7. Lower ``bist_start`` before the next run. The retry pointers are cleared
   at the end of a run, and traffic can resume.

Scan
----

===================  ==========================================================
port                 use
===================  ==========================================================
``scan_in[113:0]``   chain 12 *p* + *c* is chain *c* of partition *p*, and 96
                     to 113 are the top's own
``scan_out[113:0]``  outputs of the same chains
``scan_en``          shift enable
``test_mode``        1 forces every clock gate open, 0 in functional mode
===================  ==========================================================

All 114 chains shift in parallel at up to 100 MHz. Chains hold 506 or 507
flops in a partition and up to 552 at the top, so one load takes about
6 us. Chains are stitched by location after placement, so their order
comes from the layout. The pins of a partition's chains are on the die's
outer edge next to that partition, and the top's own are on the west edge.
The retry macros are not in the chains and are tested by BIST.

Physical
--------

* The die is 374.1 x 413.4 um, with a 41.04 um west column and a 120 um
  spine region (the first cut was 372.4 x 352.8 um).
* On the west edge, the 1,824 request-lane pins are in the middle third, and
  the return, FM, clock, reset and test pins in the outer thirds, on M4 and
  M6.
* Each partition's 280 device and scan pins are on M5 on the outer edge, right
  over the partition's own pins.
* The block routes signals up to M7. M8 and M9 carry power from bumps on a
  50 um pitch with VDD and VSS alternating, and the chip's bump array over
  the block must follow that pattern. M9 straps run north to south, 2 um
  wide on a 10 um pitch a rail, VDD's 2.5 um west and VSS's 2.5 um east of
  each bump column's centre line. Under each 16 um bump pad lie two straps
  of its rail, one whole and 1.5 um of the other's 2 um, and the bump's via
  stack must land on both (the feed points of
  ``signoff/fch_top_sources.toml``).
* The static drop inside the block is budgeted at 2.4% of the supply at
  full-load power, 2.0% from bump to partition pin and 0.4% inside the
  partition. The package and bumps are the chip's share. Fed at those
  straps, the top's static drop was 0.95% on VDD and 0.93% on VSS in the
  top's partial sign-off run 4 on top route 11 ("Top sign-off runs"). At
  1.25 times full-load power the two levels' drops add up to 1.54% on VDD
  and 1.72% on VSS against the 3% of the requirement, in our own analysis
  (``make ir-scaled`` on partition run 6 and top partial run 4).
* Standard-cell power at the typical corner is 174.4 mW at full load,
  47.2 mW with two partitions busy and 3.4 mW idle, from gate-level
  activity on the final netlists (the runs' "Power of the three
  workloads"). With each SRAM at 3 mW (an estimate) full load is 222.4 mW.

Partitions inside the top
-------------------------

Each partition expects the following of the top, which its own sign-off
assumes:

* Spine registers for all its spine-side ports sit in the spine region
  within about 40 um of its south edge, so an input arrives within 200 ps and
  an output has 200 ps to reach its register.
* ``req_ready`` drives ``host_req_ready`` of its two lanes and the enables
  of every spine stage of that partition, within 600 ps of wire outside the
  partition.
* ``rst_n`` comes from a reset flop in the spine region next to the
  partition, so it arrives within 200 ps.
* ``bisnp_ready`` comes from a flop in the spine stage next to it, which
  holds credits for the partition's places in the BISnp merge.
* ``port_id`` is tied to its instance number.
* The configuration bus gives one-cycle accesses with ``cfg_sel`` naming the
  partition, and the top ORs the read data, which is 0 unless a partition
  answers.
* Its clock pin is balanced with the spine registers to within 50 ps.
* The top routes over the inner third of the partition on M6 only, keeps
  its own wires off M2 to M5 over the partition, lands M7
  straps on its M6 supply pins, and connects its scan pins straight to the
  die's outer edge.

Views and corners
-----------------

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
