#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path


def swap_cells(args):
    """Renames every second logic cell of one class to the other class's name."""
    count = 0
    lines = []
    for line in Path(args.input).read_text().splitlines(keepends=True):
        match = re.match(rf"^(\s*)(\S+){re.escape(args.suffix)}(\s+\S+\s*\()", line)
        if match and not re.match(args.skip, match.group(2)):
            count += 1
            if count % 2 == 0:
                line = f"{match.group(1)}{match.group(2)}{args.to}{match.group(3)}" + line[match.end():]
        lines.append(line)
    Path(args.output).write_text("".join(lines))
    print(f"renamed {count // 2} of {count} cells to {args.to}")


def tie_enable(args):
    """Ties one input pin of one instance to a constant."""
    text = Path(args.input).read_text()
    name = re.escape(args.instance)
    pattern = re.compile(rf"(\\?{name}\s*\((?:[^;]*?))\.{args.pin}\s*\(\s*[^)]*\)", re.S)
    text, count = pattern.subn(rf"\1.{args.pin}({args.value})", text, count=1)
    if count != 1:
        raise SystemExit(f"no pin {args.pin} of {args.instance} in {args.input}")
    Path(args.output).write_text(text)
    print(f"tied {args.instance}/{args.pin} to {args.value}")


def move_component(args):
    """Moves one placed component of a DEF by a distance in um along x."""
    text = Path(args.input).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    pattern = re.compile(rf"(-\s+{re.escape(args.instance)}\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)")
    text, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + round(args.dx * units)), text, count=1)
    if count != 1:
        raise SystemExit(f"no placed component {args.instance} in {args.input}")
    Path(args.output).write_text(text)
    print(f"moved {args.instance} by {args.dx} um")


def edit_spef(args):
    """Scales the resistances of the matching nets, or drops those nets."""
    text = Path(args.input).read_text()
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)", text.split("*D_NET", 1)[0].split("*NAME_MAP")[-1], re.M))
    blocks = re.split(r"(?m)^(?=\*D_NET )", text)
    kept = [blocks[0]]
    matched = 0
    for block in blocks[1:]:
        name = block.split()[1]
        name = names.get(name, name).replace("\\", "")
        if not fnmatch.fnmatchcase(name, args.nets):
            kept.append(block)
            continue
        matched += 1
        if args.drop:
            tail = re.search(r"(?m)^\*END\s*$(.*)", block, re.S)
            kept.append(tail.group(1) if tail else "")
            continue
        head, _, rest = block.partition("*RES")
        rest = re.sub(r"(?m)^(\d+\s+\S+\s+\S+\s+)(\S+)",
                      lambda m: m.group(1) + f"{float(m.group(2)) * args.factor:.6g}", rest)
        kept.append(head + "*RES" + rest)
    if not matched:
        raise SystemExit(f"no net matches {args.nets} in {args.input}")
    Path(args.output).write_text("".join(kept))
    print(f"{'dropped' if args.drop else 'scaled'} {matched} nets matching {args.nets}")


def shift_slack(args):
    """Lowers the slack of every path and worst line of a flat timing session by --by ps."""
    lines, count = [], 0
    for line in Path(args.input).read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] in (["path"], ["worst"]) and len(words) >= 2:
            words[1] = f"{float(words[1]) + args.by:.3f}"
            line = " ".join(words) + "\n"
            count += 1
        lines.append(line)
    if not count:
        raise SystemExit(f"no path or worst line in {args.input}")
    Path(args.output).write_text("".join(lines))
    print(f"moved the slack of {count} lines by {args.by} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("swap-cells")
    command.add_argument("--suffix", required=True)
    command.add_argument("--to", required=True)
    command.add_argument("--skip", default=r"(FILLER|DECAP|TAPCELL)")
    command.set_defaults(run=swap_cells)
    command = commands.add_parser("tie")
    command.add_argument("--instance", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--value", default="1'b1")
    command.set_defaults(run=tie_enable)
    command = commands.add_parser("move")
    command.add_argument("--instance", required=True)
    command.add_argument("--dx", type=float, required=True)
    command.set_defaults(run=move_component)
    command = commands.add_parser("spef")
    command.add_argument("--nets", required=True)
    command.add_argument("--factor", type=float, default=1.0)
    command.add_argument("--drop", action="store_true")
    command.set_defaults(run=edit_spef)
    command = commands.add_parser("slack")
    command.add_argument("--by", type=float, required=True)
    command.set_defaults(run=shift_slack)
    for sub in commands.choices.values():
        sub.add_argument("input")
        sub.add_argument("output")
    args = parser.parse_args()
    args.run(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
