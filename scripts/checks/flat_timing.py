#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import pending

KINDS = ("top to partition", "partition to top", "partition to partition", "partition through top")


def read_session(path):
    text = Path(path).read_text() if Path(path).is_file() else ""
    header = re.search(r"^session (\S+) corner (\S+) side (\S+)", text, re.M)
    annotation = re.search(r"^parasitics unannotated_loaded (\d+)", text, re.M)
    worst = re.search(r"^worst (\S+) (\S+) (\S+)", text, re.M)
    paths = [(float(m.group(1)), m.group(2), m.group(3))
             for m in re.finditer(r"^path (\S+) (\S+) (\S+)", text, re.M)]
    problems = []
    if header is None or annotation is None or worst is None:
        problems.append(f"{path}: the session did not finish (no header, annotation or worst path)")
    elif int(annotation.group(1)):
        problems.append(f"{path}: {annotation.group(1)} loaded drivers without parasitics")
    if re.search(r"^Error", text, re.M):
        problems.append(f"{path}: the session reported an error")
    return {
        "label": f"{header.group(1)} {header.group(2)}" if header else path,
        "worst": (float(worst.group(1)), worst.group(2), worst.group(3)) if worst else None,
        "paths": paths,
        "problems": problems,
    }


def owner(pin, partitions):
    head = pin.split("/")[0]
    return head if "/" in pin and head in partitions else "top"


def kind_of(start, end, partitions):
    first, last = owner(start, partitions), owner(end, partitions)
    if first == "top":
        return "top to partition", last
    if last == "top":
        return "partition to top", first
    return ("partition through top" if first == last else "partition to partition"), first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", nargs=2, required=True, metavar=("FLAT", "VIEWS"),
                        help="reports of the setup sessions, flat and on the views")
    parser.add_argument("--hold", nargs=2, metavar=("FLAT", "VIEWS"))
    parser.add_argument("--shift-hold", nargs=2, metavar=("FLAT", "VIEWS"), help="hold in the shift mode")
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--show", type=int, default=5, help="worst crossing paths listed for each kind")
    parser.add_argument("--pending", help="list of open items, a row each: KEY [name=value ...] reason")
    parser.add_argument("--key", help="negative slack is open within the worst slack that KEY_SIDE lists, "
                        "[worst_ps=VALUE]; SIDE is setup, hold or shift_hold")
    args = parser.parse_args()

    failures = 0
    open_items = 0

    def check(ok, text):
        nonlocal failures
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  {text}")

    sides = [("setup", args.setup)] + ([("hold", args.hold)] if args.hold else []) \
        + ([("shift_hold", args.shift_hold)] if args.shift_hold else [])
    for side, (flat_path, views_path) in sides:
        flat, views = read_session(flat_path), read_session(views_path)
        for problem in flat["problems"] + views["problems"]:
            check(False, problem)
        if flat["worst"] is None or views["worst"] is None:
            continue
        print(f"      {side}: worst path of the level {flat['worst'][0]:.1f} ps flat ({flat['label']}), "
              f"{views['worst'][0]:.1f} ps on the views ({views['label']})")

        # CROSSING PATHS
        found = defaultdict(list)
        seen = defaultdict(set)
        for slack, start, end in flat["paths"]:
            kind, instance = kind_of(start, end, args.partitions)
            found[kind].append((slack, start, end))
            seen[kind].add(instance)
        on_views = defaultdict(list)
        for slack, start, end in views["paths"]:
            kind, _ = kind_of(start, end, args.partitions)
            on_views[kind].append((slack, start, end))
        for kind in KINDS:
            paths = sorted(found[kind])
            if not paths and not on_views[kind]:
                continue
            negative = sum(1 for slack, _, _ in paths if slack < 0)
            views_worst = min(on_views[kind])[0] if on_views[kind] else None
            print(f"      {side}: {kind}: {len(paths)} endpoints, worst {paths[0][0] if paths else float('nan'):.1f} ps "
                  f"flat, {views_worst if views_worst is not None else float('nan'):.1f} ps on the views, "
                  f"{negative} negative")
            for slack, start, end in paths[:args.show]:
                print(f"        {slack:8.1f}  {start} -> {end}")
        for kind in ("top to partition", "partition to top"):
            check(seen[kind] == set(args.partitions),
                  f"{side}: {kind} paths found at {len(seen[kind])} of {len(args.partitions)} partition copies")

        # FLAT AGAINST VIEWS
        # Paths into the top's registers and outputs end at the same pin in both sessions.
        flat_ends = {}
        for slack, start, end in found["partition to top"]:
            flat_ends[end] = min(slack, flat_ends.get(end, slack))
        views_ends = {}
        for slack, start, end in on_views["partition to top"]:
            views_ends[end] = min(slack, views_ends.get(end, slack))
        common = sorted(set(flat_ends) & set(views_ends), key=lambda end: flat_ends[end] - views_ends[end])
        if common:
            gaps = [flat_ends[end] - views_ends[end] for end in common]
            print(f"      {side}: partition to top at {len(common)} common endpoints, flat minus views "
                  f"{min(gaps):+.1f} to {max(gaps):+.1f} ps (worst {common[0]})")

        crossing = [path for kind in KINDS for path in found[kind]]
        worst = min(crossing) if crossing else None
        if worst is None:
            check(False, f"{side}: no crossing path was found")
            continue
        where = f"worst {worst[0]:.1f} ps, {worst[1]} -> {worst[2]}"
        measured = {"worst_ps": worst[0]} if worst[0] < 0 else {}
        state, lines = pending.judge(args.pending or "", f"{args.key or 'flat'}_{side}", measured)
        for line in lines:
            print(line if line.startswith(("FAIL", "open", "note")) else f"      {line}")
        if state == "open":
            open_items += 1
            print(f"open  {side}: negative slack across a partition boundary, within its row ({where})")
        elif state == "fail":
            check(False, f"{side}: slack across a partition boundary beyond what {args.pending} lists ({where})")
        else:
            check(True, f"{side}: no negative slack across a partition boundary ({where})")
    print(f"flat timing: {'FAIL' if failures else 'OPEN' if open_items else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
