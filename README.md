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

![Routed top level: eight partitions in two rows of four, the south row mirrored, with the spine's buses between the rows and the host pins on the west edge](doc/images/fch_top_final.png)

The routed partition, with its two SRAMs on the west side and its M6 band (south third) free of signal wires:

![Routed partition](doc/images/fch_port_final.png)

## Status

Both levels reach GDS at full size with the change after freeze that
registers the hosts' request ready at the west edge (commit 898a173,
"Top ready registered at the west edge"). Each partition's ready used to
run unregistered across about 300 um of spine to `host_req_ready`, which
missed its outside budget by about 25 ps at SS counted from the mean clock
arrival. Now a host ready flop per partition counts the places of a
three-pair queue next to the partition, so the partition's ready ends in
the spine's own flops. The change was reviewed twice before its RTL (Q1 to
Q9 in the review record), and the review also found a pre-existing loss in
the partition, a pair entering in the cycle before a BIST start, mended in
`port_ingress`. Both levels now have an ECO stage after detailed routing,
the partition's timing views carry its own derates, its abstract draws M5
as laid out along the pin edges (0 router markers at the top after detailed
routing), and the top's M8 and M9 straps lie where the plan puts them.

The partition is signed off on this design: whole run 6 (commit 648531b)
gave SIGNOFF PASS, 28 checks. The top was not run whole in this round:
a run of every check but DRC and the three timing audits (sdc, constrained,
exceptions) and the bench, coverage and mutant checks ran on top route 11
(commit 37292f5) and gave 18 checks passed and routing failed, on M5 end-of-line keep-outs between the top's wires and the joined partition abstract (8,464 markers at the pin edges); the bench, coverage and mutant
checks passed on the same RTL and benches at commit 077d3ca. The top's
last whole run, run 3 (SIGNOFF PASS), was on the design before the change.
A whole top run, then `make signoff` from a clean clone, are the next runs.

| target | required | measured | from |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | partition PASS; top: no whole run on this design, 18 of the 19 with a verdict of the checks run passed | partition run 6 (648531b); top partial run 4 on top route 11 |
| grants per 1,000 cycles, full load | at least 2,000 | 2,000 (partition), 2,000 (top, every partition) | partition run 6; top bench check at 077d3ca |
| request to grant, no contention | at most 5 cycles | 4 at the partition's ports | partition run 6 |
| partition setup and hold, routed | no negative slack | +29.8 ps at SS, +9.1 ps at FF | partition run 6 |
| top setup and hold, routed | no negative slack | sign-off slack check passed in all three modes at SS and FF (54 of 54 items); the flow after the ECO stage +2.0 ps at SS and +4.7 ps at FF | top partial run 4; top route 11 |
| crossing paths, flat across the hierarchy | no negative slack | setup +11.8 ps at SS, hold +14.1 ps at FF (also in shift mode) | own checks on top route 11 |
| router markers | none | partition 0; top 0 after detailed route, 29 in the check after fill (VDD against an obstruction at two partitions' east edges) | partition run 6; top route 11 |
| global-route overflow | none | partition none; top 46 gcell edges one track over the adjusted capacity, none short of tracks | top route 11 |
| clock slew | at most 60 ps at TT | partition 24.2 ps, top not judged in this run (clocks had no verdict); 35.3 ps worst in the flow's final report of top route 8 | partition run 6, top partial run 4 |
| skew between the levels | at most 50 ps (plan) | 29.4 to 40.9 ps at SS | own checks on top route 11 |
| static IR drop at the workload | 0.4% partition, 2.0% top | partition 0.28%; top 0.95% (VDD) and 0.93% (VSS), read from the command's voltage files | partition run 6; top partial run 4 |
| IR at 1.25 times full load, levels added | at most 3% per rail | 1.54% (VDD) and 1.72% (VSS), the project's own analysis | make ir-scaled on partition run 6 and top partial run 4 |
| partition die area | at most 10,615 um2 | 10,614 um2 | partition run 6 |
| SLVT share of cells | at most 28% | 0% at both levels | own checks on top route 11 |
| flops behind clock gates | at least 95%, root and unit gates | partition 99.98%, whole design 99.90% | own checks on top route 11 |
| top channels | under 12 um | 8.21 um between partitions, 6.05 to 6.21 um at the edges | own checks on top route 11 |
| idle power against full load | at most 15%, no SRAM selected | 1.9% of 174.4 mW, no SRAM selected | power final 1 (before the change; not run again) |
| partial power against full load | at most 38% | 27.0% | power final 1 (before the change; not run again) |
| coverage | 90% of lines and branches | partition 99.8% and 99.3% | partition run 6; the top's figures are in its bench check at 077d3ca |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 and 14, top 26 and 16 | partition run 6; top bench and mutant checks at d119e3d |
| equivalence | final netlists proved equal to the RTL | proved at both levels | CI trial at 37292f5 |
| BIST on the final netlists | 5,120 cycles (plus at most 16 at the partition), faults reported | 5,121 cycles at the partition, 5,126 at the top's pins; stuck bits in two partitions at once reported with partition, bank and address | BIST on the final netlists (7a8e28a), partition run 6 and top route 11 |

## What is open

Each miss stands in `signoff/pending` with its figure. In short:

- The top's whole sign-off run on this design, its DRC and timing audits
  included, and `make signoff` from a clean clone (the target exists; it has
  not been run).
- Partition port budgets: measured on the routed top (`make budgets-top`,
  "Partition port budgets measured on the routed top"), the top takes more
  than the partition's budget on six port groups (for example 447 ps on
  the device inputs against 370) while every crossing path keeps positive
  slack flat. The budgets have not been set again.
- The top's global route leaves 46 gcell edges one track over the adjusted
  capacity (clock nets on M4 along the M6 straps, return chains in the west
  column, one partition corner; "Top router findings").
- The router's check after fill finds 29 markers, VDD against an
  obstruction at the east edges of partitions 2 and 6 (0 after detailed
  route).
- Setup after detailed routing misses by up to 20.1 ps on host inputs into
  the west stage before the ECO stage meets it; the top's port paths read
  up to -0.7 ps flat (own checks), where the flat session takes a partition
  register as the budgets' reference.
- The sign-off routing check fails on the joined partition abstract: 8,464
  M5 end-of-line keep-outs between top wires ending on partition pins and
  the partition's own shapes just inside (top partial run 4). The merged
  abstract passed that check but left the router's own 104 markers.
- Mutant top 11 (host 8's BIRsp granted to a partition without a free
  place) survives: no sequence at the top's ports takes every place next to
  a partition, and `make birsp-credit` shows the route's credit at 1 or more
  in every bench run ("Mutants"). Power was not run again on the new
  netlists.
- The SRAMs' 3 mW each in the IR power is an estimate, because the macro
  model is abstract.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs, at full size: the sign-off command's lock, design, bench,
coverage and mutant checks at both levels; the partition flow through
detailed routing, GDS and views, and the top flow through detailed routing,
fill and GDS; both levels' hand-off set and its fault run (`make handoff`,
`make handoff-fault`); equivalence of each level's final netlist with its
RTL and a fault run of it; the sign-off command's early check on each placed DEF;
each stage's setup and hold slack against `signoff/pending`; the project's
floorplan and scan plan check (`scripts/check_plan.py`); the project's own
checks (`scripts/checks`: SLVT share, clock gating, utilization and
channels, clock tree figures, flat timing); the netlist simulations
(`tb/netlist.mk`: scan flush through every chain, reset from unknown
states, BIST, random starts), the watch on the BIRsp route's credit over
the top's bench runs (`make birsp-credit`) and the copy of the IR feed points that the
top's sign-off configuration reads (`make sources-top` writes it from the
drawn M9 straps under each bump). Every project check has a fault run that
must fail. It ends with a line `N passed, N failed`. A trial from a clean
clone with an empty HOME at commit 37292f5 gave 30 passed, 2 failed in
about 70 minutes beside sign-off runs: the plan check still held the top's
chains to the partition's 600 flops, and the top's reset fault run named a
flop that synthesis had renamed. Both are mended (commits e8202cf and
21ab60b) and pass on their own; the whole CI has not been run again since.

Other targets: `make synth-port place-port views-port` and
`make synth-top place-top route-top final-top gds-top views-top` for the
stages and hand-off views, `make handoff` for the hand-off set of both
levels in build/handoff (integration notes, Views and corners), `make power`
for the power of the three workloads, `make ir-scaled` for both levels' static drop at 1.25 times the
power of their sign-off runs (`PORT_IR_RUN` and `TOP_IR_RUN` name the runs'
folders), `make trace-budget-top` for the port budget reference trace,
`make budgets-top` for the partition pins' outside shares on the routed
top, `make ready-toggle` for the bench run that toggles every partition's
ready, `make signoff` for both levels from their sources through sign-off
and the project's own checks (not yet run),
`make model` for the protocol models (outside CI), and
`make pictures` for the layout pictures in doc/images (generated from the
routed DEFs and committed). The whole sign-off runs are
`signoff run signoff/fch_port.toml` and then `signoff run signoff/fch_top.toml`.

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
- "Maribor-FCH power and IR drop": power of the three workloads and static IR drop per rail, with the run behind each figure.

In runs/: "Runs", the table of runs, and a record of each run that decided
something.
