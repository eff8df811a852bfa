#!/usr/bin/env python3
"""Open items that the project's own checks honour, judged by their figures.

A row of signoff/pending that a check honours holds its key, then the miss
that it allows as figures in brackets, then its reason:

    fch_top_port_budgets  [hold_pins=54 hold_worst_ps=-0.9]  54 partition pins ...

A figure whose name holds 'worst' is a slack or room, lower is worse; any
other figure is a count, higher is worse. A measured worst is rounded to the
decimals that the row states. The check fails where what it measures is
worse than the row (a larger count, a lower worst, a figure that the row does
not list), where the row lists a figure that no longer misses, and where the
row can't be read. A measurement better than the row is open, and the report
says to what the row can be narrowed.

Each check prints its measurement as a line 'measured KEY [figures]', so that
a fault run can write a row smaller than the measurement (command 'smaller').
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^([a-z][a-z0-9_]*)=(-?\d+(?:\.\d+)?)$")


def rows(path, key):
    path = Path(path)
    if not path.is_file():
        return []
    return [line for line in path.read_text().splitlines() if line.split(maxsplit=1)[:1] == [key]]


def parse(text):
    """The figures of '[name=value ...]' as {name: string}, or None where the text holds none."""
    match = re.match(r"^\s*\[([^\]]*)\]", text)
    if match is None:
        return None
    figures = {}
    for word in match.group(1).split():
        found = FIGURE.match(word)
        if found is None or found.group(1) in figures:
            return None
        figures[found.group(1)] = found.group(2)
    return figures


def show(figures):
    return "[" + " ".join(f"{name}={value}" for name, value in figures.items()) + "]"


def lower_is_worse(name):
    return "worst" in name


def written(name, value):
    """A measured figure as a check prints it: ps to 0.1, other worsts to 0.001, counts whole."""
    if not lower_is_worse(name):
        return str(int(value))
    return f"{value:.1f}" if name.endswith("_ps") else f"{value:.3f}"


def decimals(text):
    return len(text.split(".")[1]) if "." in text else 0


def judge(path, key, measured):
    """Judges a measurement against the row under KEY.

    measured: {name: number} for each kind that misses; empty where nothing
    misses. Returns (state, lines): state is 'pass', 'open' or 'fail', and
    the lines name the key, the row and each figure that fails.
    """
    text = {name: written(name, value) for name, value in measured.items()}
    lines = [f"measured {key} {show(text)}"]
    found = rows(path, key)
    if len(found) > 1:
        return "fail", lines + [f"FAIL  {key}: {len(found)} rows in {path}, one is allowed"]
    if not found:
        if measured:
            return "fail", lines + [f"FAIL  {key}: {show(text)} misses and no row of {path} lists it"]
        return "pass", lines
    row = found[0]
    listed = parse(row.split(maxsplit=1)[1] if len(row.split(maxsplit=1)) > 1 else "")
    if listed is None:
        return "fail", lines + [f"FAIL  {key}: the row in {path} states no figures as [name=value ...]: {row}"]
    if not measured:
        return "fail", lines + [f"FAIL  {key}: the row lists {show(listed)}, a miss that no longer exists; remove the row"]
    failures, narrower = [], {}
    for name in sorted(set(measured) | set(listed)):
        if name not in listed:
            failures.append(f"FAIL  {key}: {name}={text[name]} misses and the row does not list it")
            continue
        if name not in measured:
            failures.append(f"FAIL  {key}: the row lists {name}={listed[name]}, a miss that no longer exists")
            continue
        limit = float(listed[name])
        if lower_is_worse(name):
            value = round(measured[name], decimals(listed[name]))
            worse, better = value < limit, value > limit
            shown = f"{value:.{decimals(listed[name])}f}"
        else:
            value = int(measured[name])
            worse, better = value > limit, value < limit
            shown = str(value)
        if worse:
            failures.append(f"FAIL  {key}: {name}={shown} is worse than the row's {listed[name]}")
        narrower[name] = shown if better else listed[name]
    if failures:
        return "fail", lines + failures + [f"row: {row}"]
    lines.append(f"open  {key}: within the row {show(listed)}: {row}")
    if narrower != listed:
        lines.append(f"note  {key}: the row can be narrowed to {show(narrower)}")
    return "open", lines


def smaller(report, key, only):
    """A row smaller than the measurement that REPORT prints for KEY: each count
    one less, each worst one step of its decimals higher, or only the figures
    that match a pattern of ONLY; a row that lists a miss where none is
    measured."""
    found = [line for line in Path(report).read_text().splitlines() if line.split()[:2] == ["measured", key]]
    if len(found) != 1:
        raise SystemExit(f"{report}: {len(found)} lines 'measured {key}', one expected")
    figures = parse(found[0].split(maxsplit=2)[2])
    if figures is None:
        raise SystemExit(f"{report}: unreadable figures in: {found[0]}")
    if not figures:
        return {"worst_ps": "-0.1"}
    row = {}
    for name, value in figures.items():
        if only and not any(fnmatch.fnmatchcase(name, pattern) for pattern in only):
            row[name] = value
        elif lower_is_worse(name):
            places = decimals(value)
            row[name] = f"{float(value) + 10 ** -places:.{places}f}"
        else:
            row[name] = str(int(value) - 1)
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    judged = commands.add_parser("judge", help="judge figures against the row under a key; exit 1 on a failure")
    judged.add_argument("--pending", required=True)
    judged.add_argument("--key", required=True)
    judged.add_argument("figures", nargs="*", help="name=value of each kind that misses")
    shrunk = commands.add_parser("smaller", help="write a pending list whose row under KEY is smaller than REPORT's measurement")
    shrunk.add_argument("--report", required=True)
    shrunk.add_argument("--key", required=True)
    shrunk.add_argument("--only", nargs="*", default=[], help="patterns of the figures made smaller; default all")
    shrunk.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "smaller":
        row = smaller(args.report, args.key, args.only)
        Path(args.out).write_text(f"{args.key}  {show(row)}  fault run: a row smaller than the measurement\n")
        print(f"{args.key}  {show(row)}")
        return 0
    measured = {}
    for word in args.figures:
        found = FIGURE.match(word)
        if found is None:
            raise SystemExit(f"unreadable figure {word}")
        measured[found.group(1)] = float(found.group(2))
    state, lines = judge(args.pending, args.key, measured)
    print("\n".join(lines))
    return 1 if state == "fail" else 0


if __name__ == "__main__":
    sys.exit(main())
