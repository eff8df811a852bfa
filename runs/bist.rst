BIST on the final netlists
==========================

Every partition carries one March C- controller (``port_mbist``) that tests
its two retry-store macros in turn, and the hand-off asks for a BIST
simulation on each partition's final netlist. We ran it at both levels with
``make bist-port bist-top`` and the fault runs with ``make bist-port-fault
bist-top-fault``, at commit 7a8e28a. The netlists are these:

* the partition's final netlist (routed, filled and extracted) of partition
  run 6, layout of 648531b, which is signed off,
* the top's final netlist of top route 11 (flow of 37292f5), a trial layout
  that is not signed off, with the same partition netlist as the only
  definition of ``fch_port`` under all eight instances ``u_port0`` to
  ``u_port7``.

The RTL has not changed since either layout. The runs are four-state with
the kit's cell models, no delays and every flop, latch and SRAM word
starting unknown, as in "Netlist simulation". The macros are the project's
model of ``fakeram_256x64``, which can hold up to two stuck bits
(``+sram_fault_*`` and ``+sram_fault2_*``). A stuck bit is planted in every
macro whose path holds each part of the instance text (``u_port2.u_bank0``),
and the model prints the path of each macro that takes one.

Runs
----

The benches read what the design reports and compare it with the planted
faults. The partition bench reads ``bist_fail`` and BIST_RESULT. The top
bench reads the pins ``bist_done`` and ``bist_fail``, the top's BIST register
(done and fail of each partition) and every partition's BIST_RESULT over the
fabric-manager port. A partition without a fault must read 0, and a faulty
one must name one of its own planted words (bank and address).

=================  ===========  ============================  ==================================
run                netlist      planted                       reported
=================  ===========  ============================  ==================================
bist_port_clean    partition    none                          ``bist_fail`` 0, BIST_RESULT 0
bist_port_stuck    partition    bit 13 of word 77 of          ``bist_fail`` 1, bank 1, address 77
                                ``u_bank1`` stuck at 1        (0x0001014D), twice
bist_top_clean     top and 8    none                          BIST register 0x000000FF (all
                   partitions                                 done, none failed)
bist_top_stuck     top and 8    bit 9 of word 77 of           BIST register 0x0000FFFF, every
                   partitions   ``u_bank1`` stuck at 1 in     partition bank 1, address 77
                                every partition
bist_top_two       top and 8    bit 5 of word 18 of           BIST register 0x000044FF,
                   partitions   ``u_port2.u_bank0`` stuck at  partition 2 bank 0, address 18,
                                0, bit 58 of word 241 of      partition 6 bank 1, address 241,
                                ``u_port6.u_bank1`` stuck at  the others 0
                                1
=================  ===========  ============================  ==================================

All five end in BENCH PASS. The partition's clean run also refuses a start
with records stored and runs BIST again after quiescing, and the top's clean
run first has partition 3 refuse the start while the others run. Lines from
``bist_top_two``::

    SRAM fault: bit 5 of word 18 stuck at 0 in fch_tb.dut.u_port2.u_bank0.u_macro
    SRAM fault: bit 58 of word 241 stuck at 1 in fch_tb.dut.u_port6.u_bank1.u_macro
    BIST ran 5126 cycles: bist_start first seen at edge 40, bist_done set at edge 5166
    BIST register 000044ff: done ff, failed 44
    partition 2 failed: bank 0, address 18 (BIST_RESULT 00010012)
    partition 6 failed: bank 1, address 241 (BIST_RESULT 000101f1)

and from ``bist_port_stuck``::

    SRAM fault: bit 13 of word 77 stuck at 1 in port_tb.dut.u_bank1.u_macro
    BIST ran 5121 cycles: bist_start taken at edge 376, bist_done set at edge 5497
    BIST result: bist_fail 1, BIST_RESULT 0001014d (bank 1, address 77)

In ``bist_top_stuck`` the model names ``u_bank1.u_macro`` in each of
``u_port0`` to ``u_port7``, so every partition instance runs the partition
netlist with its macros.

Run time
--------

The requirement counts 10 operations a word over 256 words of two macros,
2 x 256 x 10 = 5,120 cycles. Every run measured the same figures:

==========  ======================================================  ======  ========
level       counted                                                 cycles  overhead
==========  ======================================================  ======  ========
fch_port    edge that takes ``bist_start`` to the edge that sets    5,121   1
            ``bist_done``
fch_top     first edge that sees the pin ``bist_start`` at 1 to     5,126   6
            the edge that sets the pin ``bist_done``
==========  ======================================================  ======  ========

At the partition, the edge that takes ``bist_start`` sets ``bist_busy``, and
one operation is made in each of the next 5,120 cycles. The last one is the
read of element 5 at address 0 of bank 1, whose word the macro registers, so
``port_mbist`` spends one more cycle (``finishing``) to compare it before it
sets ``bist_done`` and ``bist_fail``. This is within the 5,120 cycles plus
at most 16 of "Maribor-FCH interfaces" (Partition behaviour at the ports),
which the partition bench checks.

At the top, ``bist_start`` is a level. ``top_test`` samples it, and the edge
after that registers the rising edge as the start pulse, the spine's
register next to the partition passes it on, and the partition takes it at
the third edge after the first sample. On the way back the spine registers
the partition's ``bist_done`` and ``top_test`` registers the AND of the
eight into the pin, so 3 + 5,121 + 2 = 5,126. The top bench allows 5,120 to
5,144.

Fault runs
----------

Each fault run must end on BENCH FAIL, and a run that ends on neither line
fails the target.

=====================  ===================================================  ===========================================
run                    planted fault                                        seen
=====================  ===================================================  ===========================================
bist_port_fault        bit 40 of word 200 of ``u_bank0`` stuck at 0 in the  ``bist_fail is 1 at the end of the run,
                       clean run                                            expected 0``, BIST_RESULT 0x000100C8
bist_port_bank_fault   the stuck bit of ``bist_port_stuck``, on a copy of   ``register 8 (BIST_RESULT) reads 0001004d,
                       the netlist whose ``u_mbist.result_bank`` flop has   expected 0001014d``, in both runs
                       its D pin tied to 0
bist_top_fault         bit 62 of word 3 stuck at 1 in both macros of        top BIST register, partition 5's STATUS and
                       partition 5, in the clean run                        BIST_RESULT, 10 errors
bist_top_bank_fault    the two faults of ``bist_top_two``, with that        ``partition 6 BIST_RESULT 000100f1 names
                       partition copy under all eight instances             none of its 1 planted words``
=====================  ===================================================  ===========================================

The tied flop reports every failing word in bank 0. In the top's run,
partition 2's fault lies in bank 0 and is still reported right, so only
partition 6 fails, which shows that each partition is held to its own
planted word. The copy is written by ``scripts/netlist_fault.py --tie``.

Wall time of each target with 4 simulator threads, with the fault runs'
netlist copy already made (writing it takes about 5 s more):

==================  ========  ==================  ========
target              seconds   fault target        seconds
==================  ========  ==================  ========
bist-port           3.5       bist-port-fault     4.0
bist-top            11.9      bist-top-fault      9.7
==================  ========  ==================  ========

CI runs all four in its ``sim-port``, ``sim-port-fault``, ``sim-top`` and
``sim-top-fault`` steps, as before. The third top run and the two new fault
runs add about 13 s with the copy.

What was not run
----------------

* No run has delays. BIST timing is the sign-off command's timing check in
  the ``mbist`` mode, which was not rerun here.
* The results rest on the project's model of the macro, with one stuck bit
  per faulty macro. When both banks of a partition fail, the bench accepts
  either bank's word, because "Maribor-FCH interfaces" leaves the order of
  the banks open.
* The top layout is a trial that is not signed off. The runs must be made
  again on the released top.
* The sign-off command's gate simulation was not rerun after the change to
  the macro model and the benches. Its bench check passed at both levels
  with the new benches on the RTL (``--only bench`` at the partition,
  ``--only bench,mutants`` at the top, see "Mutants").

Release run
-----------

The release run (``make signoff`` from a clean clone of commit 23c1f85,
"Release 1.0 sign-off run") made the five runs again with ``make bist-port
bist-top`` on the signed-off final netlists: the partition of partition
route 11 and the top of top route 14, both rebuilt from the clean clone.
All five ended in BENCH PASS with the faults reported as in the table
above, and with the same run times, 5,121 cycles at the partition and 5,126
at the top's pins::

    BIST ran 5126 cycles: bist_start first seen at edge 40, bist_done set at edge 5166
    BIST register 000044ff: done ff, failed 44
    partition 2 failed: bank 0, address 18 (BIST_RESULT 00010012)
    partition 6 failed: bank 1, address 241 (BIST_RESULT 000101f1)

The fault targets were not part of the release run. CI runs them on its own
build of the same layouts (``sim-port-fault``, ``sim-top-fault``).
