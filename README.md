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

Both levels reach GDS at full size. The RTL is frozen at commit f94d81b,
with the partition outline kept at 75.6 x 140.4 um (62.7% of cells and
macros after synthesis and scan). The partition is signed off: its whole
sign-off runs 3 (commit 85920bb) and 4 (commit d6902d1, rebuilt from a
clean build folder) gave SIGNOFF PASS with the same figures. The top is
signed off by the sign-off command: its whole run 3 on top route 3 (commit
41ee391, run at e312320) gave SIGNOFF PASS, 29 checks passed. Run 2, on
top route 2, had failed on one input without a port buffer and on IR feed
points that lay on no wire of their rail; both were mended in top route 3
("Top sign-off runs"). One item stays open against the top, below.

The sign-off command reads the top's slowest partition readys positive
(+11.7 ps in run 2, +10.4 ps in run 3), but it counts an output budget from
the late clock arrival of its reference register, 36 ps after the mean
arrival from which its timing topic says budgets count. Counted from the
mean, `u_port7` ready to `host_req_ready[15]` misses by 24.6 ps at SS on
the command's own parasitics of run 2, as the flow's timing (-23.7 ps) and
the flat check also show.
This stands open in `signoff/pending` as a `tool:` row, with the flow's and
the flat check's figures standing in for it. The figures below name the run
that made them, and each run record gives its commit.

| target | required | measured | from |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS at both levels; one `tool:` row open at the top | partition sign-off runs 3 and 4; top sign-off run 3 |
| grants per 1,000 cycles, full load | at least 2,000 | 2,000 (partition), 2,000 (top, every partition) | workload runs of both benches |
| request to grant, no contention | at most 5 cycles | 4 at the partition's ports | partition bench `latency` |
| partition setup and hold, routed | no negative slack | +24.6 ps at SS, +8.8 ps at FF | partition sign-off runs 3 and 4 |
| top setup and hold, routed | no negative slack | sign-off: +10.4 ps at SS, +6.0 ps at FF in every mode, but about -25 ps at SS on `u_port7` ready to `host_req_ready[15]` counted from the mean clock arrival (-24.6 ps on top route 2); the flow: -23.7 ps at SS on that path; flat across the hierarchy -40.5 ps and -1.1 ps | top sign-off run 3; budget trace (top route 2, run 2's parasitics); top route 3; own checks run 3 |
| trial placement slack | within about 42 ps of 851 ps | partition 0.0 ps, top -19.2 ps | partition trial 2, top routes 2 and 3 |
| router markers | none | partition 0; top 0 in the sign-off command's check and 0 in the router's own report | partition sign-off run 4; top sign-off run 3, top route 9 |
| clock slew | at most 60 ps at TT | partition 24.4 ps, top 29.6 ps | partition sign-off run 4, top sign-off run 3 |
| skew between the levels | at most 50 ps (plan) | 25.4 to 34.9 ps at SS | own checks run 3 |
| static IR drop at the workload | 0.4% partition, 2.0% top | partition 0.25%; top 1.11% (VDD) and 0.99% (VSS) | partition sign-off run 4; top sign-off run 3 |
| SLVT share of cells | at most 28% | 0% at both levels | own checks run 3 |
| flops behind clock gates | at least 95%, root and unit gates | partition 99.98%, whole design 99.91% | own checks run 3 |
| top channels | under 12 um | 8.21 um between partitions, 6.05 to 6.21 um at the edges | own checks run 2 |
| idle power against full load | at most 15%, no SRAM selected | 1.9% of 174.4 mW, no SRAM selected | power final 1 |
| partial power against full load | at most 38% | 27.0% | power final 1 |
| coverage | 90% of lines and branches | partition 99.8% and 99.3%, top 99.9% and 99.2% | sign-off coverage check |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 and 14, top 26 and 16 | partition sign-off run 4; top sign-off run 3 |
| equivalence | final netlists proved equal to the RTL | proved at both levels | CI's `eq-port` and `eq-top` |

## What is open

Each miss stands in `signoff/pending` with its figure. In short:

- The top's three slowest partition readys miss their output budget by
  about 25 ps at SS counted from the mean clock arrival: -23.7 ps in the
  flow (top route 3), -40.5 ps in the flat check (own checks run 3), and -24.6
  ps in the sign-off command's own timing counted from the mean (budget
  trace, "Top sign-off runs"). The command itself reads +11.7 ps, since it
  takes the reference register's late arrival (+10.4 ps in run 3); that is a `tool:` row. Each
  ready leaves its partition about 430 ps after the partition's clock pin
  and runs unregistered across the spine ("Top clock tree and route"). No
  ECO has been written.
- The top's global route leaves 31 gcell edges one track over the adjusted
  capacity, none short of tracks (top route 9, "Top router findings"). The
  router's pin-edge markers are gone since the partition abstract draws its
  M5 as laid out along the pin edges.
- Flat hold at FF is -1.1 ps on one scan input into `u_port0` (own checks run 3).
- The SRAMs' 3 mW each in the IR power is an estimate, because the macro
  model is abstract.
- The top at HEAD does not route: detailed routing leaves 2,487 violations
  at the west edge near y = 138 um, where the west-column ready registers
  meet the request pins (runs, "Top power grid and IR at 1.25 times"). The M8 and M9 straps are
  now drawn where the plan puts them, two under every pad.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs, at full size: the sign-off command's lock, design, bench,
coverage and mutant checks at both levels; the partition flow through
detailed routing, GDS and views, and the top flow through detailed routing,
fill and GDS; equivalence of each level's final netlist with its RTL and a
fault run of it; the sign-off command's early check on each placed DEF;
each stage's setup and hold slack against `signoff/pending`; the project's
floorplan and scan plan check (`scripts/check_plan.py`); the project's own
checks (`scripts/checks`: SLVT share, clock gating, utilization and
channels, clock tree figures, flat timing); the netlist simulations
(`tb/netlist.mk`: scan flush through every chain, reset from unknown
states, BIST, random starts) and the copy of the IR feed points that the
top's sign-off configuration reads (`make sources-top` writes it from the
drawn M9 straps under each bump). Every project check has a fault run that
must fail. It ends with a line `N passed, N failed`. A trial from a clean
clone with an empty HOME at commit 41ee391 gave 27 passed, 0 failed, in
about 70 minutes beside a whole sign-off run.

Other targets: `make synth-port place-port views-port` and
`make synth-top place-top route-top final-top gds-top views-top` for the
stages and hand-off views, `make power` for the power of the three
workloads, `make ir-scaled` for both levels' static drop at 1.25 times the
power of their sign-off runs (`PORT_IR_RUN` and `TOP_IR_RUN` name the runs'
folders), `make trace-budget-top` for the port budget reference trace,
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

In runs/: "Runs", the table of runs, and a record of each run that decided
something.
