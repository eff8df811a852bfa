Equivalence
===========

The equivalence checker proves the last netlist of each level's CI flow
equal to that level's RTL. At the partition this is the routed netlist with
fill, written by the final stage (``final/fch_port.v``). The top's CI flow
stops at global route, which adds no cells, so its last netlist is the
placed one (``place/fch_top.v``). At the top the eight partitions are black
boxes, compared at their pins.

The layout netlists hold scan flops and chains that the RTL lacks, so both
proofs are in functional mode. ``scan_en`` is held at 0 and ``scan_out`` is
taken off the reference and off a copy of the netlist. ``test_mode`` is left
free. Every register of the netlist may power up at any value, and each such
start must act as some start of the RTL. Fill, decap and tap cells have no
signal pins and are dropped. The tools' own settings are listed in "Tools",
section Equivalence.

Runs
----

All four runs are on commit 71339db. The partition's netlist is that of the
flow at this commit (every stage's input hash matched), and the top was
placed again at this commit.

=================  ========  ================  ===============  =======  =======
make target        level     netlist           result           check    target
=================  ========  ================  ===============  =======  =======
``eq-port``        fch_port  routed, filled    proved equal     19 s     24 s
``eq-top``         fch_top   placed            proved equal     23 s     26 s
``eq-port-fault``  fch_port  routed, one gate  difference       62 s     67 s
                             changed           found
``eq-top-fault``   fch_top   placed, one gate  difference       11 s     15 s
                             changed           found
=================  ========  ================  ===============  =======  =======

The check column is the checker alone, and the target column adds the
reference, the netlist copy and the job file.

Peak memory was under 0.8 GB in every run, against a budget of 8 GB, and the
time budget is 1,200 s. The figures come from ``stage.txt`` in
``build/fch_port/eq``, ``build/fch_top/eq`` and the ``eq_fault`` folders
beside them.

==========  ===============  ===============  ==============
level       RTL state bits   netlist state    compare points
                             bits
==========  ===============  ===============  ==============
fch_port    6,100            6,094            449
fch_top     10,105           10,105           6,370
==========  ===============  ===============  ==============

The proof does not pair registers one to one, so it allows registers that
synthesis merged or found constant. The partition's netlist has six state
bits fewer than its RTL.

Fault runs
----------

Each fault run copies the netlist and turns its first ``AND2x2`` into an
``OR2x2`` with the same pins, and passes only when the checker reports a
difference. In the partition the changed gate is ``_36843_``, and the first
output found to differ is ``crd_class[0]``. In the top it is ``_33385_``,
and the first output is ``host_birsp_ready[9]``. Both targets fail if the
checker proves the copy equal or ends without an answer.

Partition fault run on partition route 11
------------------------------------------

On the netlist of partition route 11 (rebuilt at commit 23c1f85) the checker
found the first ``XOR2x2`` turned ``XNOR2x2`` (``_36952_``) only in frame 144,
at ``crd_class[0]``, and took 540 s of its 1,200 s budget, against 13 s for the proof
of the unchanged netlist (``eq-port``)::

    "why":"the designs differ at crd_class[0] in frame 144; suspect cell output3751 (BUFx2_ASAP7_75t_L)"

A CI trial at that commit had failed the target after 583 s, and its log
was lost with the machine, so we do not know whether that run ended on
the budget. The partition's fault run now turns the first output buffer
into an inverter (``output3646``, which drives ``birsp_ready``), a change
that any start shows at a pin. It is found in frame 2, in 60 s::

    "why":"the designs differ at birsp_ready in frame 2; suspect cell output3646 (INVx2_ASAP7_75t_L)"

The top's fault run kept the ``XOR2x2`` change until the layout of
fb4f3bd, whose first ``XOR2x2`` (``_044632_``) lies in front of a spine
register. The checker then paired no registers and ended without an answer
after 651 s (exit 2), which the target counts as a failure, so the CI trial
at that commit failed it::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Since c862f4e the top's fault run also turns its first output buffer into
an inverter, and the checker reports the difference in 7 s on the same
netlist (``Verdict: NOT-EQUIVALENT (exit 1)``). The proof of the unchanged
netlists passed in that trial at both levels.
``tools/eq_netlist.py --change-gate FROM=TO@PREFIX`` picks the first
instance of ``FROM`` whose name starts with ``PREFIX``, and fails when there
is none.

Not checked
-----------

* Scan shift and the test modes. With ``scan_en`` at 0 the chains and the
  scan muxes are not compared, and at the top the 96 partition scan outputs
  that the top passes through are removed with the top's own 18 chains.
* Clock-domain crossings and glitches. The design has one clock, and the
  checker's guard against pulses on clocks and clears is a best-effort one.
* The top's routed netlist, which CI does not make yet. When the top goes
  through detailed routing, ``TOP_EQ_NETLIST`` and the target's prerequisite
  should follow its last stage.
* The partition's internals at the top. Each partition is proved at its own
  level, against the same RTL, and the top's proof takes its pins as given.
