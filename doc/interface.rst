Maribor-FCH interfaces
======================

Maribor-FCH has two levels. The partition ``fch_port`` serves one device
port for all 16 hosts and is placed eight times. The top ``fch_top`` holds
the eight partitions (``u_port0`` to ``u_port7``), the host spine, the
fabric-manager configuration and the merge of snoops and credit returns.
Everything runs on the rising edge of ``clk``.

Conventions
-----------

* Cycle *n* is the clock period that ends at rising edge *n*. A value
  "seen in cycle *n*" is the value sampled at edge *n*.
* A valid/ready channel transfers in a cycle in which both are 1. The
  sender holds valid and data until the transfer. Every ready listed here
  comes straight from a flip-flop.
* A valid-only channel (grants, credit returns, forwarded responses) is
  never refused.
* Lane 0 is bits ``[111:0]`` of a two-lane bus, lane 1 the bits above.
  Slot 0 of a two-slot bus is its low half.
* Widths are bits. "RO" registers ignore writes, "W1C" bits clear where a
  one is written.

Messages
--------

M2S request header (112 bits):

==============  ===========  ================================================================================
field           bits         use
==============  ===========  ================================================================================
opcode          [3:0]        kept in the record; gives the credit class
snoop type      [6:4]        checked against ``ATTR.snp_mask``
meta field      [8:7]        checked against ``ATTR.meta_field_mask``
meta value      [10:9]       checked against ``ATTR.meta_value_mask``
tag             [26:11]      kept in the record
address 51:6    [72:27]      line = ``[66:27]`` (address 45:6), ``[72:67]`` checked against ``ROUTE.addr_hi``
SPID            [84:73]      host = ``[76:73]``, ``[84:77]`` checked against ``ROUTE.spid_hi``
DPID            [96:85]      checked against ``ROUTE.dpid``
CKID            [109:97]     checked against ``CKID`` when enabled
traffic class   [111:110]    checked against ``ATTR.tc_mask``
==============  ===========  ================================================================================

Opcodes and credit class. Class 0 (read) holds MemRd (1), MemRdData (2) and
MemSpecRd (8). Class 1 (other) holds MemInv (0), MemRdFwd (3), MemWrFwd (4),
MemInvNT (9) and MemClnEvct (10). Opcodes 5, 6, 7 and 11 to 15 are
reserved and fail the opcode check; the credit of such a header is
returned as class 1.

==================  ====  =====================================================
message             bits  layout
==================  ====  =====================================================
grant / record       64   ``[63:24]`` line, ``[23:8]`` tag, ``[7:4]`` opcode,
                          ``[3:0]`` host
completion           20   ``[19:16]`` host, ``[15:0]`` tag
BISnp                60   ``[59:20]`` line, ``[19:8]`` BI tag, ``[7:4]``
                          opcode, ``[3:0]`` host
BIRsp                20   ``[19:8]`` BI tag, ``[7:4]`` opcode, ``[3:0]`` host
==================  ====  =====================================================

A BISnp leaves the partition with the BI tag ``{port_id, 5'b0, index}``,
where index (4 bits) is its BISnp-tracker entry. The BIRsp that closes it
carries that tag back, and the partition forwards it to the device with the
device's own tag restored. The top routes a BIRsp by BI tag bits
``[11:9]``.

Partition ports (fch_port)
--------------------------

Clock, reset and identity:

=============  ===  =====  =====================================================
port           dir  width  description
=============  ===  =====  =====================================================
clk            in   1      core clock
rst_n          in   1      synchronous reset, active low
port_id        in   3      partition number, tied at the top
=============  ===  =====  =====================================================

Spine side:

=============  ===  =====  =====================================================
port           dir  width  description
=============  ===  =====  =====================================================
req_valid      in   2      one bit per lane
req_hdr        in   224    two request headers
req_ready      out  1      both lanes move together: a transfer takes both
                           lanes' valid headers in that cycle
birsp_valid    in   1      BIRsp from the top
birsp_data     in   20     BIRsp
birsp_ready    out  1
bisnp_valid    out  1      BISnp to the top, tag rewritten
bisnp_data     out  60     BISnp
bisnp_ready    in   1
crd_valid      out  2      credit return, one per slot (valid-only)
crd_host       out  8      host of each slot
crd_class      out  2      class of each slot (0 read, 1 other)
cfg_valid      in   1      configuration access, one cycle
cfg_write      in   1      1 write, 0 read
cfg_sel        in   3      partition addressed; the others ignore the access
cfg_addr       in   8      register number
cfg_wdata      in   32     write data
cfg_rvalid     out  1      read data valid, two cycles after a read is
                           seen (cycle n read, cycle n+2 data); a write
                           gets none
cfg_rdata      out  32     read data, zero when cfg_rvalid is 0
=============  ===  =====  =====================================================

Device side:

=================  ===  =====  ==================================================
port               dir  width  description
=================  ===  =====  ==================================================
dev_grant_valid    out  2      granted request, one per lane (valid-only)
dev_grant_rec      out  128    grant records, layout as the record
dev_cpl_valid      in   2      S2M completions, up to two a cycle
dev_cpl_data       in   40     completion per slot
dev_cpl_ready      out  1      both slots
dev_bisnp_valid    in   1      BISnp from the device, device's BI tag
dev_bisnp_data     in   60
dev_bisnp_ready    out  1      0 while all 16 BISnp entries are open
dev_birsp_valid    out  1      BIRsp to the device (valid-only)
dev_birsp_data     out  20     BIRsp with the device's BI tag restored
=================  ===  =====  ==================================================

Test:

=============  ===  =====  =====================================================
port           dir  width  description
=============  ===  =====  =====================================================
scan_in        in   12     scan chain inputs
scan_out       out  12     scan chain outputs (0 in the RTL, stitched later)
scan_en        in   1      scan shift enable
test_mode      in   1      forces every clock gate open
bist_start     in   1      one-cycle request to run the memory BIST
bist_done      out  1      1 from the end of a BIST run until the next one
                           is accepted; 0 after reset
bist_fail      out  1      result of the last run, valid with bist_done
=============  ===  =====  =====================================================

Partition registers
-------------------

Every register resets to the value shown. An access to an unlisted number
reads zero and writes nothing, and bits outside a register's listed fields
read zero.

======  ===========  ====  =========================================  ==========
number  name         type  fields                                     reset
======  ===========  ====  =========================================  ==========
0x00    STATUS       RO    [0] idle, [1] bist_busy, [2] bist_done,    0x1 +
                           [3] bist_fail, [4] bist_refused (W1C),     port_id
                           [10:8] port_id                             in [10:8]
0x01    ROUTE        RW    [11:0] dpid, [19:12] spid_hi, [25:20]      0
                           addr_hi
0x02    ATTR         RW    [7:0] snp_mask, [11:8] meta_field_mask,    0x000FFFFF
                           [15:12] meta_value_mask, [19:16] tc_mask
0x03    CKID         RW    [12:0] ckid, [16] ckid_check               0
0x04    CREDIT       RW    [5:0] static_read, [13:8] static_other,    0x00100404
                           [22:16] pool
0x05    ERR_COUNT    RO    headers that failed a check, saturating    0
                           at 0xFFFFFFFF; any write clears it
0x06    ERR_KIND     W1C   [0] dpid, [1] spid, [2] addr, [3] snoop,   0
                           [4] meta, [5] ckid, [6] tc, [7] opcode; a
                           header sets the bit of every check that
                           it fails
0x07    GRANT_COUNT  RO    grants issued, wrapping; any write clears  0
0x08    BIST_RESULT  RO    [8] bank, [7:0] address of the first       0
                           failing word of the last run, [16] valid
======  ===========  ====  =========================================  ==========

``idle`` is 1 when both trackers, every retry FIFO, both write buffers and
the pipeline are empty; it is registered and lags that state by one cycle. A mask bit that is 1 accepts that field value. The
credit counters are loaded from CREDIT at reset and when CREDIT is written;
software writes CREDIT only while the port is idle. Writes to ROUTE, ATTR
and CKID take effect for headers accepted two or more cycles later.

Partition behaviour at the ports
--------------------------------

* A request accepted in cycle *a* with no contention is granted (seen on
  ``dev_grant_valid``) by cycle *a* + 5.
* Each accepted header is either granted exactly once with its own line,
  tag, opcode and host, or fails a check. A failed header is never granted
  and adds one to ERR_COUNT. If its SPID check passed, one credit of its
  class is returned to its host on ``crd_*``; if it failed, none is.
* Each completion frees the tracker entry of its host and tag and returns
  one credit of that entry's class to its host on ``crd_*``. A completion
  with no matching entry is dropped. A host never has two outstanding
  requests with one tag.
* Each host's grants leave in the order in which the host's requests were
  accepted (cycle, then lane 0 before lane 1).
* A grant seen in cycle *m* is never for a line whose BISnp was accepted in
  cycle *m* - 2 or earlier and whose BIRsp was accepted in cycle *m* - 1 or
  later (or not yet). The device's BISnp is registered at the port and
  allocated one cycle after it is accepted, so a grant seen in cycle *m* can
  cross a BISnp accepted in cycle *m* - 1.
* A grant seen in cycle *m* is never for a line of an earlier grant whose
  completion was accepted in cycle *m* - 1 or later (or not yet).
* At any time a host has at most ``static`` plus ``pool`` grants of one
  class outstanding, the grants above ``static`` of all hosts and classes
  together are at most ``pool``, and all outstanding grants are at most
  ``TRACKER_DEPTH``.
* Each accepted BISnp leaves once on ``bisnp_*`` with the rewritten tag,
  and each BIRsp leaves once on ``dev_birsp_*`` with the device's tag. A
  BISnp taken at edge *n* is on ``bisnp_valid`` in cycle *n* + 2 when
  ``bisnp_ready`` is 1 and none is ahead of it, and a BIRsp taken at edge
  *n* is on ``dev_birsp_valid`` in cycle *n* + 1.
* Every ready comes from a flip-flop that ``rst_n`` clears directly. The
  rest of the partition is reset by ``rst_n`` registered once, a cycle
  later. So every ready is 0 in each cycle after an edge at which ``rst_n``
  was seen 0, the logic is reset only at edges at which every ready is
  already 0, and no transfer is taken at an edge at which the logic is
  reset. A transfer taken at the first edge that sees ``rst_n`` at 0 is
  dropped with the rest of the state. Valid outputs are 0 from the second
  cycle after ``rst_n`` is first seen 0 until after the reset ends. The
  first transfer can be offered in the first cycle after reset and is taken
  as soon as its ready rises (the cycle after ``rst_n`` is first seen 1). A
  reset drops every request, record, open BISnp and count, and reloads the
  registers.
* A BIRsp whose BISnp entry is not open (after a reset, say) is dropped.
* ``bist_start`` is accepted only while the port is idle; otherwise
  ``STATUS.bist_refused`` is set and nothing else changes. A start while
  BIST runs is refused. While BIST runs
  ``req_ready`` is 0. A run lasts 5,120 cycles plus at most 16, and ends
  with ``bist_done`` set and the retry pointers cleared.

Where requests meet on one resource
-----------------------------------

==========================================  ====================================
meeting                                     outcome
==========================================  ====================================
both lanes on one line, no grant open       lane 0 is granted, lane 1 becomes a
                                            record (conflict with lane 0)
both lanes of one host, lane 0 rejected     lane 1 becomes a record behind it
BISnp allocated in the cycle in which a     the BISnp is open first; the
request on its line is in P2, or earlier    request becomes a record
BISnp accepted while a grant on its line    the BISnp is accepted and forwarded;
is already decided                          ordering is the device's
replay and new request for one credit       a new request taken at the edge
                                            that takes the completion
                                            returning the credit, or one cycle
                                            later, is granted first and the
                                            record waits for the next return;
                                            from two cycles later the record
                                            goes first
replay and new request of one host          the new request becomes a record
two rejects into one SRAM bank              both enter the bank's write buffer,
                                            lane 0 first
replay read against a buffered write of     the host is not replayed until its
its head                                    head is written
completion and grant on one tracker entry   the completion frees the entry at
in one cycle                                the cycle's end; the grant takes
                                            another entry or becomes a record
BIRsp closing an entry and a request's      the request is rejected as a
hit on it in one cycle                      conflict and its host is eligible
                                            for replay at once
two completions for one host in one cycle   two credit returns, one per slot
==========================================  ====================================

Top ports (fch_top)
-------------------

Hosts are numbered 0 to 15. Lane *l* of partition *p* is request lane
2 *p* + *l*.

West edge, host side:

=================  ===  =====  ==================================================
port               dir  width  description
=================  ===  =====  ==================================================
clk                in   1      core clock
rst_n              in   1      asynchronous reset, active low, synchronized
                               inside
host_req_valid     in   16     request lane valid
host_req_hdr       in   1792   112 bits per lane
host_req_ready     out  16     both lanes of a partition carry one value,
                               from a flop
host_birsp_valid   in   16     BIRsp from each host
host_birsp_data    in   320    20 bits per host
host_birsp_ready   out  16
host_bisnp_valid   out  16     BISnp to each host (valid-only, credited)
host_bisnp_data    out  960    60 bits per host
host_bisnp_credit  in   16     one BISnp credit returned per cycle at 1
host_crd_read      out  80     read credits returned to each host this cycle,
                               5 bits per host
host_crd_other     out  80     other-class credits, 5 bits per host
fm_req_valid       in   1      fabric-manager request
fm_req_data        in   64
fm_req_ready       out  1      0 from acceptance until the response
fm_rsp_valid       out  1      response (valid-only)
fm_rsp_data        out  64
=================  ===  =====  ==================================================

Each host starts with 4 BISnp credits after reset. The top sends a host a
BISnp only while it holds a credit for it.

Outer edge, one set per partition *N* (0 to 7), named ``devN_`` plus the
partition's device port names (``devN_grant_valid``, ``devN_grant_rec``,
``devN_cpl_valid``, ``devN_cpl_data``, ``devN_cpl_ready``,
``devN_bisnp_valid``, ``devN_bisnp_data``, ``devN_bisnp_ready``,
``devN_birsp_valid``, ``devN_birsp_data``), with the partition's widths and
meaning.

Test:

=============  ===  =====  =====================================================
port           dir  width  description
=============  ===  =====  =====================================================
scan_in        in   114    chain 12 *p* + *c* is chain *c* of partition *p*;
                           96 to 113 are the top's own
scan_out       out  114
scan_en        in   1
test_mode      in   1
bist_start     in   1      level; a rising edge starts BIST in every partition
bist_done      out  1      every partition done; falls within 8 cycles
                           of the rising edge of ``bist_start`` and shows
                           the previous run's result until then
bist_fail      out  1      any partition failed
=============  ===  =====  =====================================================

Fabric-manager packets
----------------------

Request (``fm_req_data``):

=========  ========================================================
bits       field
=========  ========================================================
[63:62]    opcode: 0 read, 1 write, 2 and 3 reserved
[61]       target: 1 the top's registers, 0 a partition
[60:58]    partition
[47:40]    register number
[39:32]    sequence number, echoed
[31:0]     write data
=========  ========================================================

Response (``fm_rsp_data``): [63:62] opcode echoed, [61] error (reserved
opcode or unlisted top register), [60:58] and [47:40] echo the request,
also for the top's registers, [39:32] sequence number, [31:0] read data (0
for a write). Other bits are 0. Each request gets exactly one response,
within 8 cycles. A reserved opcode accesses no register, and its response
carries data 0. A reset drops an FM request that has not been answered,
without a response.

Top registers: 0x00 ID (RO, 0x46434801), 0x01 BIST (RO, [7:0] done and
[15:8] fail of each partition).

Top behaviour at the ports
--------------------------

* A request taken on lane 2 *p* + *l* reaches partition *p*'s lane *l*
  after two spine stages, and leaves on ``devp_grant_*`` under the
  partition's rules, by cycle *a* + 7 without contention.
* ``host_req_ready`` of both lanes of partition *p* comes from a flop at
  the west edge, so a pair offered while it is 1 is always taken. While the
  partition's own ready is 1 in every cycle it stays 1 (two headers a cycle
  at full load). Up to three pairs wait in the spine next to a partition
  whose ready is 0, and the host ready is 0 while they and the pairs on
  their way would fill those places. No header is lost, duplicated or
  reordered however long the partition stalls.
* The host readys of a partition are 0 in every cycle after an edge that
  sees the synchronized reset of that partition or of its spine stages at 0,
  and no valid output rises while it is asserted.
