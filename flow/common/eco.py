#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "checks"))
import pending  # noqa: E402

KINDS = ("setup", "hold", "slew", "cap", "drc")


def read_violations(path):
    """Setup and hold rows, and each setup endpoint's driving stages."""
    rows, stages = [], defaultdict(list)
    for line in path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[0] in ("setup", "hold"):
            rows.append({"kind": fields[0], "corner": fields[1], "slack": float(fields[2]), "endpoint": fields[3],
                         "start": fields[4], "setup_slack": float(fields[5]) if len(fields) > 5 else None})
        elif fields[0] == "stage":
            stages[fields[3]].append({"delay": float(fields[2]), "instance": fields[4], "cell": fields[5],
                                      "wire": float(fields[6]), "loads": int(fields[7]), "buffer": fields[8] == "1",
                                      "edge": fields[9] == "1"})
    return rows, stages


def read_electrical(path):
    """Slew and capacitance violators from the timer's check report."""
    text = path.read_text() if path.exists() else ""
    found, section = [], None
    for line in text.splitlines():
        lowered = line.lower()
        if "max slew" in lowered:
            section = "slew"
        elif "max capacitance" in lowered:
            section = "cap"
        elif "max fanout" in lowered:
            section = "fanout"
        elif line.rstrip().endswith("(VIOLATED)") and section in ("slew", "cap"):
            words = line.split()
            found.append({"kind": section, "pin": words[0], "slack": float(words[-2])})
    if text.strip() and not found and "VIOLATED" in text:
        raise ValueError(f"{path} names violations that this script cannot read")
    return found


def read_markers(path):
    """Router markers: the nets that each names, and whether it also names an
    instance or an obstruction."""
    text = path.read_text() if path.exists() else ""
    markers = re.split(r"^\s*violation type", text, flags=re.M | re.I)[1:]
    if text.strip() and not markers:
        raise ValueError(f"{path} is not empty but holds no marker that this script can read")
    found = []
    for marker in markers:
        sources = re.search(r"srcs:(.*)", marker)
        words = sources.group(1).split() if sources else []
        found.append((re.findall(r"net:(\S+)", marker), any(not word.startswith("net:") for word in words)))
    return found


def read_trials(path):
    trials = defaultdict(list)
    if path and path.exists():
        for line in path.read_text().splitlines()[1:]:
            endpoint, instance, cell, slack = line.split("\t")
            trials[endpoint].append((instance, cell, float(slack)))
    return trials


def tcl_name(name):
    return "{" + name + "}"


def plan(args):
    rows, stages = read_violations(args.violations)
    electrical = read_electrical(args.electrical)
    markers = read_markers(args.drc)
    trials = read_trials(args.trials)

    edits, notes, resized, removed = [], [], {}, set()

    # SETUP
    # Per endpoint, worst first: the best size of each cell on its path, as
    # timed in the report session, then buffers that drive a single load right
    # beside them, whose own delay buys nothing. Edits chosen for one endpoint
    # count for every other endpoint whose path shares the cell.
    setup = [row for row in rows if row["kind"] == "setup"]
    setup.sort(key=lambda row: row["slack"])
    for row in setup:
        endpoint, need = row["endpoint"], args.setup_margin - row["slack"]
        base = row["slack"]
        gained, chosen = 0.0, []
        best = {}
        for instance, cell, slack in trials.get(endpoint, []):
            if slack - base > best.get(instance, (None, args.least_gain))[1]:
                best[instance] = (cell, slack - base)
        for stage in stages.get(endpoint, []):
            instance = stage["instance"]
            if instance in removed:
                gained += stage["delay"] * args.unbuffer_share
                continue
            if instance in resized:
                gained += resized[instance][1]
                continue
            if instance in best and gained < need:
                resized[instance] = best[instance]
                gained += best[instance][1]
                chosen.append(f"replace_cell [get_cells {tcl_name(instance)}] {best[instance][0]}")
        for stage in stages.get(endpoint, []):
            if gained >= need:
                break
            if (stage["buffer"] and stage["loads"] == 1 and not stage["edge"] and stage["wire"] < args.adjacent_ps
                    and stage["instance"] not in removed and stage["instance"] not in resized):
                removed.add(stage["instance"])
                gained += stage["delay"] * args.unbuffer_share
                chosen.append(f"eco_unbuffer {tcl_name(stage['instance'])}")
        verdict = "covered" if gained >= need else "NOT covered"
        notes.append(f"setup {endpoint} {row['slack']:.2f} ps at {row['corner']}: needs {need:.1f} ps, "
                     f"edits gain about {gained:.1f} ps ({verdict})")
        if chosen:
            edits.append(f"# {endpoint}")
            edits += chosen

    # HOLD
    # Delay cells go in front of the load pin, as many as the miss needs at
    # the hold corner's delay of one cell, while the pin's setup slack allows.
    for row in (row for row in rows if row["kind"] == "hold"):
        need = args.hold_margin - row["slack"]
        count = max(1, math.ceil(need / args.hold_cell_ps))
        setup_cost = count * args.hold_cell_ps * args.hold_setup_ratio
        if row["setup_slack"] is not None and row["setup_slack"] - setup_cost < args.setup_margin:
            notes.append(f"hold {row['endpoint']} {row['slack']:.2f} ps: {count} delay cells would break setup "
                         f"({row['setup_slack']:.1f} ps), left as it is")
            continue
        notes.append(f"hold {row['endpoint']} {row['slack']:.2f} ps: {count} x {args.hold_cell}")
        edits.append(f"# {row['endpoint']}")
        for _ in range(count):
            edits.append(f"insert_buffer -buffer_cell {args.hold_cell} -load_pins [get_pins {tcl_name(row['endpoint'])}] "
                         "-buffer_name eco_hold -net_name eco_hold")

    # SLEW AND CAPACITANCE
    # The driver goes up one size in its family, or gets a buffer after it
    # when it is the largest; the layout session chooses the cell.
    for violation in electrical:
        notes.append(f"{violation['kind']} {violation['pin']} {violation['slack']:.3f}")
        edits.append(f"# {violation['kind']} at {violation['pin']}")
        edits.append(f"eco_upsize {tcl_name(violation['pin'])} {args.repair_buffer}")

    # ROUTER MARKERS
    # The nets of a marker between nets lose their wires and are routed again.
    # A marker against an instance or an obstruction is left: on the top's
    # partition edges rerouting its nets gave 243 markers for 96.
    nets = sorted({net for names, fixed in markers if not fixed for net in names})
    held = sum(1 for _, fixed in markers if fixed)
    if held:
        notes.append(f"router markers against an instance or obstruction, left as they are: {held}")
    if nets:
        edits.append("# router markers")
        edits += [f"eco_reroute {tcl_name(net)}" for net in nets]

    args.edits.write_text("\n".join(edits) + ("\n" if edits else ""))
    lines = [f"violations after detailed route: {sum(r['kind'] == 'setup' for r in rows)} setup, "
             f"{sum(r['kind'] == 'hold' for r in rows)} hold, {sum(v['kind'] == 'slew' for v in electrical)} slew, "
             f"{sum(v['kind'] == 'cap' for v in electrical)} capacitance, {len(markers)} router markers"]
    lines += notes
    edit_count = sum(1 for line in edits if not line.startswith("#"))
    lines.append(f"edits: {edit_count}" if edit_count else "edits: none, nothing to fix")
    args.report.write_text("\n".join(lines) + "\n")
    print(args.report.read_text(), end="")


def summary(violations, electrical, drc):
    rows, _ = read_violations(violations)
    found = read_electrical(electrical)
    markers = read_markers(drc)
    result = {}
    for kind in ("setup", "hold"):
        slacks = [row["slack"] for row in rows if row["kind"] == kind]
        result[kind] = (len(slacks), min(slacks) if slacks else None, sum(slacks))
    for kind in ("slew", "cap"):
        slacks = [item["slack"] for item in found if item["kind"] == kind]
        result[kind] = (len(slacks), min(slacks) if slacks else None, None)
    result["drc"] = (len(markers), None, None)
    return result


def check(args):
    before = summary(args.before, args.before_electrical, args.before_drc)
    after = summary(args.after, args.after_electrical, args.after_drc)
    edits = [line for line in args.edits.read_text().splitlines() if line and not line.startswith("#")]

    def cell(figures):
        count, worst, total = figures
        text = str(count)
        if worst is not None:
            text += f", worst {worst:.2f}"
        if total:
            text += f", total {total:.1f}"
        return text

    lines = [f"{args.level} ECO", f"{'kind':<8} {'after detailed route':<36} after ECO"]
    lines += [f"{kind:<8} {cell(before[kind]):<36} {cell(after[kind])}" for kind in KINDS]
    if edits:
        lines.append(f"edits applied: {len(edits)}")
    else:
        lines.append("no edits: nothing to fix, the database is the routed one, written unchanged")
    # What remains is open only within the figures of the row under
    # LEVEL_eco_KIND: count, and for setup and hold worst_ps, for slew and
    # cap worst (the timer's slack in its own unit).
    failed = opened = False
    for kind in KINDS:
        count, worst, _ = after[kind]
        measured = {}
        if count:
            measured["count"] = count
            if worst is not None:
                measured["worst_ps" if kind in ("setup", "hold") else "worst"] = worst
        state, judged = pending.judge(args.pending, f"{args.level}_eco_{kind}", measured)
        if state != "pass" or measured:
            lines += judged
        failed |= state == "fail"
        opened |= state == "open"
    if not failed:
        lines.append("open" if opened else "pass")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if failed:
        sys.exit(1)
    args.out.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Plan the ECO edits after detailed route, and check what remains.")
    commands = parser.add_subparsers(dest="command", required=True)

    planner = commands.add_parser("plan", help="write the edit list from the violations after detailed route")
    planner.add_argument("--violations", required=True, type=Path)
    planner.add_argument("--electrical", required=True, type=Path)
    planner.add_argument("--drc", required=True, type=Path, help="the router's violation report")
    planner.add_argument("--trials", type=Path, help="endpoint slack of each cell at each size")
    planner.add_argument("--setup-margin", type=float, default=0.0)
    planner.add_argument("--hold-margin", type=float, default=0.0)
    planner.add_argument("--least-gain", type=float, default=0.5, help="ps that a size change must gain")
    planner.add_argument("--adjacent-ps", type=float, default=1.0,
                         help="wire delay below which a buffer's single load counts as beside it")
    planner.add_argument("--unbuffer-share", type=float, default=0.8,
                         help="share of a removed buffer's delay counted as gained")
    planner.add_argument("--hold-cell", required=True)
    planner.add_argument("--hold-cell-ps", required=True, type=float, help="delay of one hold cell at the hold corner")
    planner.add_argument("--hold-setup-ratio", type=float, default=3.0,
                         help="delay of a hold cell at the setup corner over that at the hold corner")
    planner.add_argument("--repair-buffer", required=True)
    planner.add_argument("--edits", required=True, type=Path)
    planner.add_argument("--report", required=True, type=Path)

    checker = commands.add_parser("check", help="fail on violations after the ECO beyond the figures that signoff/pending lists")
    checker.add_argument("--level", required=True)
    for when in ("before", "after"):
        checker.add_argument(f"--{when}", required=True, type=Path)
        checker.add_argument(f"--{when}-electrical", required=True, type=Path)
        checker.add_argument(f"--{when}-drc", required=True, type=Path)
    checker.add_argument("--edits", required=True, type=Path)
    checker.add_argument("--pending", required=True, type=Path)
    checker.add_argument("--out", required=True, type=Path)

    args = parser.parse_args()
    plan(args) if args.command == "plan" else check(args)


if __name__ == "__main__":
    main()
