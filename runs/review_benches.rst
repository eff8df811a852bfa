Bench runs behind the review table
==================================

The review table ("Maribor-FCH design review") names a bench run for most
cases. Its figures were first taken at commit 578c967, before the request
queue next to each partition and the partition's hold of P0 in the cycle of
a BIST start. We ran both benches again on the current RTL so that every
case is covered on the design as it now stands.

The runs were made at commit c8ac12a. The RTL and the benches there are
those of commit 077d3ca (the top's bench check after the registered host
ready) and of the partition's whole run 6 (648531b). Only the netlist
simulations' make include changed since.

Runs
----

=======================================================  =======================  ========
command                                                  result                   time
=======================================================  =======================  ========
``signoff run signoff/fch_port.toml --only bench -j 2``  PASS, 15 of 15 items,    65 s
                                                         12 runs
``signoff run signoff/fch_top.toml --only bench -j 2``   PASS, 15 of 15 items,    281 s
                                                         12 runs
``make ready-toggle THREADS=2``                          BENCH PASS               2 s
=======================================================  =======================  ========

The top's time is mostly the compile of the whole design. Every run of
both benches ended in BENCH PASS with no mismatch.

Figures
-------

The lines that the review table quotes, from the runs' logs:

=================  ===================================================================
run                printed
=================  ===================================================================
port ``workload``  ``FIGURE grants_per_kcycle 2000``
port ``latency``   ``FIGURE grant_latency_cycles 4``
port ``bisnp``     ``MEASURE open_bisnp_grants_per_kcycle 2000``
port ``fifo``      ``MEASURE saturated_host_backlog_grants_per_kcycle 837``,
                   ``MEASURE saturated_host_grants_per_kcycle 2000``
port ``bank``      ``MEASURE bank0_reject_grants_per_kcycle 479``,
                   ``MEASURE bank1_reject_grants_per_kcycle 484``
port ``slowdev``   ``MEASURE slow_device_grants_per_kcycle 511``
port ``errors``    ``MEASURE headers_failed 507``
port ``reset``     ``MEASURE reset_to_accept_cycles 1`` after each of five resets
port ``review``    ``case1_cycles_to_drain 42``, ``case3_worst_cycles_after_close 7``,
                   ``case5_grants_per_kcycle before 2000 resumed 1930 recovered
                   2000``, ``wake_worst_cycles 6``
top ``workload``   2,000 grants per 1,000 cycles in every partition, 425 BISnps each
top ``stall``      partition 2 stalled 1,092 cycles with 28 grants and 250 BISnps in
                   the last 1,000; 2,000 per 1,000 cycles after the stall; full
                   FIFOs of every host drained within 51 cycles of the BIRsp
top ``reset``      2 resets, first requests granted within 6 cycles, 30 answers to
                   dropped BISnps; host ready rose 6 cycles after the reset ended
top ``bist``       BIST of all partitions took 5,126 cycles; 1, 1, 1, 2 and 3 pairs
                   taken after the ready fell in partitions 1, 4, 6, 0 and 7
top ``bitag``      104 to 120 BISnps a partition, 136 to 155 requests on open
                   BISnp lines
ready_toggle       500 pairs in 1,000 cycles in every partition with its ready
                   toggling
=================  ===================================================================

Against the table's earlier figures, one moved: case 5 of the review run
resumes at 1,930 grants per 1,000 cycles just after the device pause, where
578c967 gave 1,920. The others are unchanged. The BIST cycle counts are
those of the RTL and say nothing of the final netlists.

Not run
-------

Coverage, mutants and the sign-off command's gate-level runs were not run
here. Their figures on this RTL are those of whole run 6 at the partition
and of the bench check at 077d3ca and partial run 4 at the top. The netlist
simulations (scan flush, reset from unknown states, BIST, random starts)
and the protocol models were not run, since this build folder holds no
netlist and the models do not read the RTL.
