Cell count and tracker depth
============================

We counted cells at the first synthesis of each level (slow corner, LVT,
registers kept, clock gates as instantiated) and sized ``TRACKER_DEPTH`` from
the partition's count.

===============================  ==============  ==========  ============
netlist                          TRACKER_DEPTH   cells       flops
===============================  ==============  ==========  ============
fch_port, first RTL (461b59c)    24              34,197      5,744
fch_port, BISnp input register   24              34,437      5,806
(a3bfc87)
fch_port, same RTL               28              36,437      (not kept)
fch_top, partitions as boxes     24              29,759      9,959
(a3bfc87)
===============================  ==============  ==========  ============

The cells include the two SRAM macros and the clock gates, and leave out
the taps, the scan flops' swap and the repair buffers of placement.

Each tracker entry costs about 560 cells (40-bit line compares on both
lanes and the replay candidates, and the host and tag match of two
completions). The plan asks for the depth within 8 to 28 that comes nearest
37,000 cells, so we take 28: 36,437 cells, 563 under the estimate. A depth of
28 also leaves room above the 2 x (4 + 6) = 20 entries that two grants a
cycle need at the workload's device latency of 6 cycles, and allows a device
latency of up to 10 cycles at full rate.

With eight partitions at 36,437 cells the whole design is about 321,000
cells, against about 325,000 in the requirements, and each level stays
under its locked ceiling (74,000 for the partition, 56,000 for the top).

The depth-28 count was made from a copy of the RTL with the parameter's
default changed and synthesized with the partition's synthesis script in a
scratch build folder.
