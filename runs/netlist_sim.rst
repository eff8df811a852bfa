Netlist simulation
==================

We simulate the partition ``fch_port`` and the top ``fch_top`` as gate
netlists in four states, with the kit's Verilog cell models, no delays and
the project's own model of ``fakeram_256x64`` (an overwriting RAM with the
LEF's pins). The partition runs use its final netlist (routed, filled and
extracted) built at commit 0d41b50. The top had not been routed yet, so its
runs use its placed netlist (``make place-top``), built with the RTL and flow
of the same commit, with the partition's final netlist under each of the
eight instances. The top runs hold all 58,567
flops and 16 SRAMs of both levels.

The kit has Verilog models of its RVT cells only. The netlists use LVT
cells, which have the same functions, so the models are copied at run time
under the LVT names. The clock gates are RVT cells and use the kit's own
model. Every flop, latch and SRAM word starts unknown unless a run says
otherwise.

Each check is a make target, and each has a fault run that must fail on a
planted fault. ``TOP_SIM_STAGE`` names the top's stage (``final`` by default,
``place`` for the runs below).

Scan shift
----------

The chains are first traced in the netlist, backwards from each
``scan_out`` through buffers, inverters and scan flops, and at the top into
the partition's chains. The trace gives each chain's length and inversion,
and fails if a scan output reaches another scan input, leaves the scan path,
or if a flop lies on no chain or on two. The testbench then asserts
``scan_en`` and ``test_mode``, leaves every functional input unknown, and
shifts a random pattern through all chains at once for the longest chain
plus 128 cycles. Because every flop starts unknown, the first known bit at
a scan output gives the chain's length and polarity as the simulation sees
them. These must equal the traced ones, and every later bit must match.

=========  ======  =================  ========  ===========  =========  ======
level      chains  flops              length    inverting    cycles     result
=========  ======  =================  ========  ===========  =========  ======
fch_port   12      6,082              506, 507  10 (length   635        pass
                                                odd)
fch_top    114     58,567 (9,911 of   506 to    91           679        pass
                   its own)           551
=========  ======  =================  ========  ===========  =========  ======

No chain holds an inverter, so each inverts exactly when its length is odd.
At the top, chain 12 *p* + *c* runs through chain *c* of partition *p* as the
interface specifies, and the top's own 18 chains have 550 or 551 flops.

Reset from X
------------

From an all-unknown start, ``rst_n`` is held low for the shortest time that
the plan allows with the clock running (2 cycles at the partition, 7 at the
top's pin), and every control output is then read in each of the 200 cycles
after it. No transfer is offered. Valids are 0, readys towards the block
are 1, and the data inputs change randomly every cycle. The control outputs are
listed in the testbench with the reason for each output left out:

* at the partition, the four readys, ``dev_grant_valid``, ``crd_valid``,
  ``bisnp_valid``, ``dev_birsp_valid``, ``cfg_rvalid``, ``bist_done``,
  ``bist_fail``, and ``cfg_rdata``, which must be 0 while ``cfg_rvalid`` is
  0 because the top ORs the eight partitions' read data,
* at the top, ``host_req_ready``, ``host_birsp_ready``, ``host_bisnp_valid``,
  ``host_crd_read`` and ``host_crd_other`` (counts, 0 when nothing returns),
  ``fm_req_ready``, ``fm_rsp_valid``, each partition's ``grant_valid``,
  ``cpl_ready``, ``bisnp_ready`` and ``birsp_valid``, ``bist_done`` and
  ``bist_fail``,
* left out are the grant records, BISnp and BIRsp data, credit host and
  class and FM response data, which are read only with their valid, and
  ``scan_out``.

Both levels pass, with no control output unknown in any of the 200 cycles.

BIST
----

The partition testbench's own BIST runs on the final netlist: ``bist``
(clean macros, a start refused with records stored, a run after quiescing)
and ``bist_fault`` with bit 13 of address 77 of ``u_bank1`` stuck at 1. The
top testbench runs BIST in all eight partitions at once, clean and with the
same stuck bit in every ``u_bank1``.

===================  ==========  ======  ================================
run                  netlist     result  figures
===================  ==========  ======  ================================
port_tb bist         fch_port    pass    6,020 cycles, 0 mismatches
port_tb bist_fault   fch_port    pass    BIST_RESULT 0x0001014D (bank 1,
                                         address 77), 0 mismatches
fch_tb bist          top, 8      pass    every partition done after
                     partitions          5,126 cycles
fch_tb bist_fault    top, 8      pass    BIST_RESULT 0x0001014D in each
                     partitions          partition
===================  ==========  ======  ================================

These results rest on the project's model of the macro.

The hand-off runs of BIST on the final netlists, with faults in two
partitions at once, the run time against 5,120 cycles and a fault run on
the reported bank, are in "BIST on the final netlists".

Random start
------------

Finding R8 of the design review asks for gate simulation from random start
states. Every flop and latch of the kit's cells (the clock gates' latches
among them) starts from one of five states, three random seeds, all
registers 1 and all registers 0. SRAM words and nets still start unknown,
so a reset that leaves any state unknown shows as well. From each start both
testbenches make their ``reset`` runs (resets in mid-traffic and accesses in
the first cycle after each, and at the partition the static credit used
first after a reset) and their ``workload`` runs. All 20 runs pass, and
every workload run reaches 2,000 grants per 1,000 cycles at the partition
and in every partition at the top.

Fault runs
----------

==================  ===============================================  ===========================================
target              planted fault                                    seen
==================  ===============================================  ===========================================
scan-port-fault     SI of ``u_cfg.ckid_setting[0]`` (middle of       trace: ``scan_out[5]`` reaches
                    chain 5) from a flop in the middle of chain 6    ``scan_in[6]``, 253 flops on no chain;
                                                                     flush: chain 5 has 62 of 129 bits wrong
scan-top-fault      the same in the middle of the top's chain 100,   trace: ``scan_out[100]`` reaches
                    from chain 101                                   ``scan_in[101]``, 275 flops on no chain;
                                                                     flush: chain 100 has 66 of 129 bits wrong
reset-x-port-fault  ``u_mbist.bist_done`` cut off from reset (its    ``bist_done`` unknown from the first cycle
                    own copy of the three cells between its D pin    after the reset
                    and the reset, with the reset input tied off)
reset-x-top-fault   the top's host 0 BIRsp write pointer bit 0       ``host_birsp_ready`` unknown from cycle 4
                    cut off from reset the same way
bist-port-fault     bit 40 of address 200 of ``u_bank0`` stuck at    ``bist_fail`` set, BIST_RESULT 0x000100C8
                    0 in the clean run
bist-top-fault      bit 62 of address 3 stuck at 1 in both macros    the top's ``bist_fail`` and partition 5's
                    of partition 5, in the clean run                 status and result, 9 errors
start-port-fault    ``bist_done`` cut off, start with all            ``bist_done`` high in reset, 486
                    registers 1                                      mismatches
start-top-fault     the same partition netlist under the top         every partition's STATUS wrong, 8 errors
==================  ===============================================  ===========================================

Every fault run ends on the check's own fail line. A run that crashes,
times out or ends on neither line counts as an error in both kinds of run.

Run times
---------

Wall time of each target with 4 simulator threads, on the shared machine
while other jobs ran, including the netlist reading for the trace and the
fault copies:

==================  ========  ==================  ========
target              seconds   fault target        seconds
==================  ========  ==================  ========
scan-port           6         scan-port-fault     10
scan-top            18        scan-top-fault      18
reset-x-port        2         reset-x-port-fault  7
reset-x-top         8         reset-x-top-fault   15
bist-port           4         bist-port-fault     3
bist-top            27        bist-top-fault      6
start-port          21        start-port-fault    6
start-top           66        start-top-fault     11
==================  ========  ==================  ========

The times vary by a factor of up to three with the machine's load (12 to
22 on 15 cores during these runs). ``make netlist-sim netlist-sim-fault``
took 2 min 32 s for all 28 passing and 8 failing runs at a load of 12.

What is not covered
-------------------

* The top ran on its placed netlist, without clock tree, repair buffers or
  routing. The runs must be made again on ``build/fch_top/final`` once the
  top is routed.
* No run has delays. Scan shift timing and BIST timing are the sign-off
  command's timing checks in the ``scan_shift`` and ``mbist`` modes.
* The scan runs shift only. No capture cycle is simulated, so the functional
  path into each flop in test mode is not checked here.
* The reset check finds unknown outputs, not wrong known values, and only
  while idle after the reset. It does not catch a flop cut off from reset
  whose next state the idle inputs decide. The top's ``u_cfg.fm_req_ready``,
  cut off as in the fault runs, still passed it. The random-start runs check
  the values, but the top's ``reset`` run also passed from all ones and all
  zeros with the cut write pointer of host 0's BIRsp buffer.
* The random starts set the kit's flops and latches only. They run the
  testbench's own checks, so they cover what its ``reset`` and ``workload``
  runs cover. The sign-off command's gate simulation also runs the
  testbenches on netlists from random starts, in two states with cells
  from Liberty. These runs are four-state with the kit's models and are not a
  substitute for it.
* BIST results rest on the project's overwriting model of the macro, and
  only one stuck bit per macro was planted.

Top route 2
-----------

The RTL change of f94d81b moved host 0's BIRsp write pointer into its own
gate's block, so the reset fault now cuts
``u_birsp_route.g_buffer[0].write_pointer[0]``. On the routed top of commit
26368ea (partition of 85920bb under every instance) every top run passes
(``scan-top``, ``reset-x-top``, ``bist-top``, ``start-top``) and every top
fault run fails as it must, with the same messages as above
(``host_birsp_ready`` unknown from cycle 4 in ``reset-x-top-fault``).
