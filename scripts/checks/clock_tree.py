#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_report(path):
    """Returns the corner, {group: (pins, min, mean, max)}, macro arrivals and problems of one session."""
    text = Path(path).read_text() if Path(path).is_file() else None
    if text is None:
        return None, {}, {}, [f"missing report {path}"]
    corner = re.search(r"^(?:session \S+ )?corner (\S+)", text, re.M)
    groups = {match.group(1): tuple(float(v) for v in match.groups()[1:])
              for match in re.finditer(r"^clock (\S+) pins (\d+) min (\S+) mean (\S+) max (\S+)", text, re.M)}
    macros = dict((m.group(1), float(m.group(2))) for m in re.finditer(r"^macro (\S+) (\S+)", text, re.M))
    problems = []
    annotation = re.search(r"^parasitics unannotated_loaded (\d+)", text, re.M)
    if annotation is None:
        problems.append(f"{path}: no parasitic annotation line")
    elif int(annotation.group(1)):
        problems.append(f"{path}: {annotation.group(1)} loaded drivers without parasitics")
    problems += [f"{path}: no clock arrival at {line.split()[1]}" for line in text.splitlines()
                 if line.startswith("no_arrival ")]
    if corner is None or not groups:
        problems.append(f"{path}: no corner or clock figures")
    return corner.group(1) if corner else None, groups, macros, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="one report of clock_figures.tcl for each corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--max-spread", type=float, help="spread of the level's own sinks, ps")
    parser.add_argument("--max-between", type=float, help="skew between the level's sinks and each partition's, ps")
    parser.add_argument("--partitions", type=int, default=0, help="partition copies expected in the reports")
    args = parser.parse_args()

    failures = 0

    def check(ok, text):
        nonlocal failures
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  {text}")

    seen = set()
    for path in args.reports:
        corner, groups, macros, problems = read_report(path)
        for problem in problems:
            check(False, problem)
        if not groups:
            continue
        seen.add(corner)
        for name, (pins, low, mean, high) in sorted(groups.items()):
            print(f"      {corner}: {name}: {int(pins)} flops, insertion delay {low:.1f} to {high:.1f} ps "
                  f"(mean {mean:.1f}), spread {high - low:.1f} ps")
        for name, arrival in sorted(macros.items()):
            print(f"      {corner}: macro {name} at {arrival:.1f} ps")
        own = groups.get("own")
        if args.max_spread is not None:
            check(own is not None and own[3] - own[1] <= args.max_spread,
                  f"{corner}: spread of the level's own flops "
                  f"{own[3] - own[1] if own else float('nan'):.1f} ps (at most {args.max_spread} ps)")
        if args.max_between is not None:
            partitions = {name: figures for name, figures in groups.items() if name != "own"}
            check(own is not None and len(partitions) == args.partitions,
                  f"{corner}: the level's flops and {len(partitions)} partition copies "
                  f"(expected {args.partitions})")
            for name, (_, low, mean, high) in sorted(partitions.items()):
                if own is None:
                    continue
                skew = max(high - own[1], own[3] - low)
                check(skew <= args.max_between,
                      f"{corner}: skew between the level's flops and {name} {skew:.1f} ps, means "
                      f"{own[2]:.1f} and {mean:.1f} ps (at most {args.max_between} ps)")
    for corner in args.corners:
        check(corner in seen, f"clock figures at the {corner} corner")
    print(f"clock tree: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
