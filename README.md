# Maribor-FCH

Maribor-FCH is the credit-granting home of a 16-host CXL 3 pooled-memory
switch, built on ASAP7 for 1.175 GHz (0.851 ns at SS, 0.63 V, 100 C). Eight
device-port partitions (`fch_port`, hardened once and placed eight times as
`u_port0` to `u_port7`) each grant two M2S requests a cycle against per-host
credits and a shared pool, order them with a BISnp tracker and a request
tracker, and keep what cannot be granted yet as retry records in two SRAMs.
The top (`fch_top`) carries the host spine, the fabric-manager configuration,
and the merge of snoops and credit returns. The design is full size: about
321,000 cells and 16 SRAMs.

![Placed top level: eight partitions in two rows of four, the south row mirrored, with the SRAMs on each partition's west side, the M6 band next to the spine and the pins on the west and outer edges; the top's own cells are too small to be drawn at this scale](doc/images/fch_top_place.png)

The routed partition, with its M6 band (south third) free of signal wires:

![Routed partition](doc/images/fch_port_final.png)

## Status

The trial netlist is complete: specification, protocol models, the whole
RTL at full size with both testbenches, constraints by mode, and the flow at
both levels. The partition goes through clock tree, detailed routing and GDS
with views at three corners; the top goes through placement, global route
and a trial IR run on the partition's views. Nothing is signed off: the
sign-off command has run its RTL, bench, coverage, mutant and early
constraint checks at both levels, and its slack, electrical, clock and
routing checks on the routed partition. The figures below come from the
runs recorded under runs/ ("Runs"), at commit ae2668f for the partition and
a3bfc87 for the top.

| target | required | measured | from |
|---|---|---|---|
| grants per 1,000 cycles, full load | at least 2,000 | 2,000 (partition), 2,000 (top, every partition) | workload runs of both benches |
| request to grant, no contention | at most 5 cycles | 4 (partition), 6 at the top pins | partition bench `latency`, top bench `config` |
| setup slack after placement, SS | within about 42 ps of 851 ps | partition 0.0 ps, top -4.7 ps | partition trial 2, top trial 2 |
| partition after routing (sign-off's slack check) | no negative slack | setup +30.8 ps at SS, hold +9.4 ps at FF, 0 router markers | port route 1 |
| top global-route overflow | none | 302 tracks | top trial 2 |
| static IR drop at the workload (top share) | 2.0% | 1.52% VDD, 1.94% VSS (trial, estimated power) | top trial 2 |
| SLVT share of cells | at most 28% | 0% (LVT only) | synthesis at both levels |
| flops behind clock gates | at least 95% | 100% partition, 99.86% top, counted on the synthesized netlists (no project script yet) | synthesis |
| idle and partial power against full load | at most 15% and 38% | not measured | needs routed netlists |
| mutants caught (sign-off's draw) | 85% of 30, 70% of 20 in control | partition 28 of 30 and 14 of 20, top 27 of 30 and 16 of 20 | runs' "Mutants" record |
| sign-off | SIGNOFF PASS at both levels | not run | |

## What is open

Each miss stands in `signoff/pending` with its figure. In short:

- The top's global route still overflows (R14), and the top's ready path
  across the spine is the worst setup path after global route (-32.4 ps).
- The top's clock tree, routing and GDS, and a whole sign-off run at either
  level (DRC, LVS, IR, power and equivalence have not run).
- Power of the three workloads, the four-state reset check, scan shift
  simulation, flat timing across the hierarchy and equivalence in CI.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, the partition flow through detailed routing and GDS and the top flow
through global route at full size (about five minutes), the early
constraint check on each placed DEF, each stage's setup and hold slack
against `signoff/pending`, and the project's floorplan and scan plan check
(`scripts/check_plan.py`), which is also run once on a partition with one
SRAM turned round and must fail there. It ends with a line
`N passed, N failed`, and takes about 40 minutes, most of it the top's
mutants.

Other targets: `make synth-port place-port views-port` and
`make synth-top place-top groute-top ir-top` for the stages, `make model`
for the protocol models (outside CI), and `make pictures` for the layout
pictures in doc/images (generated from the placed DEFs and committed).

`build/` is a link to a folder under /var/cache on the build machine and is
not committed; every result rebuilds from the committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. Synthesis, placement and routing, simulation and
equivalence checking run on the tools described in `tools/README.rst`, which
holds every tool-specific command and option. OpenROAD draws the layout
pictures, and rumur (a Debian package) checks the protocol models.

## Documents

In doc/:

- "Maribor-FCH plan": the specification, with the floorplan, clocking,
  power and test plan and the derived sizes and margins.
- "Maribor-FCH interfaces": every port and register of both levels.
- "Maribor-FCH design review": the review findings and the run that covers
  each.
- "Protocol models": the two models and what they leave out.
- "Maribor-FCH integration notes": what the block expects of its neighbours.

In runs/: "Runs", the table of runs, and a record of each run that decided
something.
