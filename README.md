# Maribor-FCH

Maribor-FCH is the credit-granting home of a 16-host CXL 3 pooled-memory
switch, built on ASAP7 for 1.175 GHz (0.851 ns at SS, 0.63 V, 100 C). Eight
device-port partitions (`fch_port`, hardened once and placed eight times as
`u_port0` to `u_port7`) each grant two M2S requests a cycle against per-host
credits and a shared pool, order them with a BISnp tracker and a request
tracker, and keep what cannot be granted yet as retry records in two SRAMs.
The top (`fch_top`) carries the host spine with a request queue next to
each partition, the fabric-manager configuration, and the merge of snoops
and credit returns. The design is full size: 333,450 synthesized cells (8 x 36,574 in the partitions and 40,858 at the top) and 16 SRAMs.

![Routed top level of release 1.3: eight partitions in two rows of four, the south row mirrored, with the spine's buses between the rows and the host pins on the west edge](doc/images/fch_top_final.png)

The routed partition, with its two SRAMs on the west side and its M6 band (south third) free of signal wires:

![Routed partition of release 1.3](doc/images/fch_port_final.png)

## Release 1.3

Release 1.3 is commit fb4f3bd (tag `v1.3`). Against release 1.2 (dbb9efe)
it changes the layout of both levels to clear the global-route overflow:
hold repair pads with the kit's delay cells, which give about twice a
buffer's delay for their area and stay barred for every other repair; the
top's clock tree keeps its double-spacing rule on the root alone; and the
partition holds its M6 band at 90% of the target density in global
placement, keeps its root clock gate in the channel between the macros and
keeps two rows along its spine pin edge free of cells. The top has 10,454
fewer instances (103,069), the partition's global route ends with no edge
over the router's adjusted capacity, and the top's with one (13 and 5 in
release 1.2). `make signoff` was run once from a clean clone of fb4f3bd
into an empty build folder, from 06:49 to 08:25 UTC ("Release 1.3 sign-off
run" in runs/). It rebuilt both levels from their sources to GDS, signed
each off and ran the project's own checks. Both levels gave **SIGNOFF
PASS**, the partition with 27 checks passed and the top with 28, and every
project step passed. The sign-off command's lock check reads N/A in the
clone, which has no locked limits beside it, and passes at both levels in
the project's checkout. Later commits change the top's equivalence fault
run (c862f4e), the way the project's own checks judge open items
(8262d0e), records, documents, `signoff/pending` and the layout pictures,
none of the flow, so every figure below belongs to the layout of fb4f3bd. The CI trial at b7e547b gave 39 passed, 0 failed.

Signing off both levels does not close everything. The top's global route
leaves one gcell edge over the adjusted capacity, and 54 partition pins
take more than their hold budget on the routed top, by at most 0.9 ps
(What is open). In the table, the release run is the release 1.3 run.

| target | required | measured | from |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS at both levels | release 1.3 run (fb4f3bd) |
| grants per 1,000 cycles, full load | at least 2,000 | 2,000 (partition), 2,000 in every partition (top) | release run, bench checks |
| request to grant, no contention | at most 5 cycles | 4 at the partition's ports | release run, partition bench check |
| partition setup and hold, routed | no negative slack | +3.0 ps at SS, +9.3 ps at FF (three modes); the flow +3.7 ps and +9.2 ps after the ECO stage | release run, partition sign-off |
| top setup and hold, routed | no negative slack | +33.9 ps at SS, +8.1 ps at FF (three modes); the flow +9.6 ps at SS after global route, +29.8 ps at SS and +8.7 ps at FF after detailed routing | release run, top sign-off and top route 18 |
| crossing paths, flat across the hierarchy | no negative slack | setup +35.1 ps at SS, hold +20.4 ps at FF (also in scan shift); the top's worst path flat +20.4 ps at SS | release run, own checks |
| router markers | none | 0 at both levels, after detailed routing and after fill | release run |
| global-route overflow | none | partition none (first route and after repair); top 1 gcell edge after repair (21 after the first route), none short of tracks | release run (top open) |
| clock slew | at most 60 ps at TT | partition 24.6 ps, top 28.4 ps | release run, sign-off clocks checks |
| skew between the levels | at most 50 ps (plan) | 24.1 to 35.0 ps at SS | release run, own checks |
| static IR drop at the workload | 0.4% partition, 2.0% top | partition 0.27% (VDD) and 0.28% (VSS), top 0.89% and 0.92% | release run, sign-off IR checks |
| IR at 1.25 times full load, levels added | at most 3% per rail | 1.48% on VDD (10.38 mV) and 1.66% on VSS (11.59 mV) | release run, `make ir-scaled` |
| partition die area | at most 10,615 um2 | 10,614 um2 | release run, partition sign-off |
| SLVT share of cells | at most 28% | 0% at both levels | release run, own checks |
| flops behind clock gates | at least 95%, root and unit gates | partition 99.98%, whole design 99.90% | release run, own checks |
| top channels | under 12 um | 8.21 um between partitions, 6.05 to 6.21 um at the edges | release run, own checks |
| idle power against full load | at most 15%, no SRAM selected | 2.2% of 174.6 mW, no SRAM selected | release run, `make power` |
| partial power against full load | at most 38% | 27.4% | release run, `make power` |
| coverage | 90% of lines and branches | partition 99.8% and 99.3%, top 99.9% and 99.2% | release run, coverage checks |
| mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% and 70%, top 86.7% and 80% | release run, mutant checks |
| equivalence | final netlists proved equal to the RTL | proved at both levels | release run, equivalence checks; CI |
| BIST on the final netlists | 5,120 cycles (plus at most 16 at the partition), faults reported | 5,121 cycles at the partition, 5,126 at the top's pins; stuck bits in two partitions at once reported with partition, bank and address | release run, netlist simulations |

## What is open

The routing and timing items stand in `signoff/pending` with their figures
and causes. None of them is a check of the sign-off command. A row that one
of the project's checks honours states its figures in brackets after the
key; the check fails on a miss worse than them, of a kind that the row does
not list, or on a row whose miss is gone ("Open items judged by their
figures" in runs/).

- Global-route overflow at the top. One gcell edge stays one track over
  the adjusted capacity after repair (x 0.6 um, y 124.8 um, at the west
  edge), on the south hosts' BIRsp inputs, BISnp outputs and credit
  outputs, whose repeater chains run up the west column beside their pins
  while the column's east half has room. No edge is short of tracks, and
  detailed routing ends with no marker. The first global route has 21
  edges. The attempts are recorded ("Top router findings"): the delay cells
  and the tree's rule on the root alone took 13 edges to 1; upper layers
  for the BIRsp chains, routing without timing weights, clock layers M2 to
  M6 and a strip kept free of cells beside the pins did not help.
- Partition port budgets. On the released top 54 partition pins take more
  than their hold budget, and the row `fch_top_port_budgets` states
  `[hold_pins=54 hold_worst_ps=-0.9]` (`make budgets-top` on a rebuild of
  0da63d0, the release 1.3 layout: open within the row; `bist_fail` of
  `u_port6` by 0.9 ps, `dev_grant_rec` by up to 0.5 ps, `dev_birsp_data` and
  `dev_grant_valid` by 0.1 ps), none more than a setup budget (446 pins in
  release 1.2). The top is closed against the partition's timing views, so
  the shares move with each layout; every crossing path keeps positive
  slack flat. Four attempts are recorded ("Partition port budgets measured
  on the routed top"), the last a budget model of the partition at the
  top, whose device valids missed by 17 ps because the model counts the
  top's derates that the budgets leave out.
- Mutant top 11 (host 8's BIRsp granted to a partition without a free
  place) survives. No sequence at the top's ports takes every place next to
  a partition, and `make birsp-credit` shows the route's credit at 1 or more
  in every bench run ("Mutants").
- The SRAMs' 3 mW each in the IR power is an estimate, because the macro
  model is abstract. No scan capture cycle is simulated, and dynamic IR
  drop was not analysed.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs, at full size: the sign-off command's lock, design, bench,
coverage and mutant checks at both levels; the partition flow through
detailed routing, the ECO stage, GDS and views, and the top flow through
detailed routing, the ECO stage, fill, GDS and views; both levels' hand-off set and
its fault run (`make handoff`, `make handoff-fault`); equivalence of each
level's final netlist with its RTL and a fault run of it; the sign-off
command's early check on each placed DEF; each stage's setup and hold slack
against `signoff/pending`; the partition port budgets on the routed top
(`make budgets-top`); the project's floorplan and scan plan check
(`scripts/check_plan.py`); the project's own checks (`scripts/checks`: SLVT
share, clock gating, utilization and channels, clock tree figures, flat
timing); the netlist simulations (`tb/netlist.mk`: scan flush through every
chain, reset from unknown states, BIST, random starts); the bench run that
toggles every partition's ready (`make ready-toggle`); the watch on the
BIRsp route's credit over the top's bench runs (`make birsp-credit`) and the
copy of the IR feed points that the top's sign-off configuration reads
(`make sources-top`). Every project check has a fault run that must fail.
It ends with a line `N passed, N failed`. The partition's checks run
beside the top's flow, and the top's checks in three groups. A trial from a
clean clone with an empty HOME at commit b7e547b gave 39 passed, 0 failed
in 1,095 s, 18 minutes ("Stage run times", section CI at full size).

`make signoff` rebuilds both levels from their sources through the ECO
stage to GDS and views, runs the sign-off command at both levels (partition
first, `SIGNOFF_RECORD=--record` adds the figures to `runs/signoff.csv`),
then the project's own scripts (netlist simulations, own checks, port
budgets, power of the three workloads, the hand-off set, and IR at 1.25
times), and fails on any failure. It took 1 hour 35 minutes in the release 1.3 run.

Other targets: `make synth-port place-port views-port` and
`make synth-top place-top route-top final-top gds-top views-top` for the
stages and hand-off views, `make handoff` for the hand-off set of both
levels in build/handoff (integration notes, Views and corners), `make power`
for the power of the three workloads, `make ir-scaled` for both levels'
static drop at 1.25 times the power of their sign-off runs,
`make budgets-top` for the partition pins' outside shares on the routed
top, `make ready-toggle` for the bench run that toggles every partition's
ready, `make model` for the protocol models (outside CI), and
`make pictures` for the layout pictures in doc/images (generated from the
routed DEFs and committed).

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
- "Maribor-FCH power and IR drop": power of the three workloads and static
  IR drop per rail, with the run behind each figure.

In runs/: "Runs", the table of runs, the sign-off runs of releases 1.3,
1.2, 1.1 and 1.0, and a
record of each run that decided something.
