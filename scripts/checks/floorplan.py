#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from netlist import CheckError, read_def_components, read_lef, read_verilog

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")


def area_of(cells, macros):
    """Standard-cell and macro area in um2, with the physical cells apart."""
    logic = block = physical = 0.0
    for cell, number in cells.items():
        lef = macros.get(cell)
        if lef is None or lef["size"] is None:
            raise CheckError(f"cell {cell} has no size in the LEF files")
        size = lef["size"][0] * lef["size"][1] * number
        if lef["class"].startswith(PHYSICAL_CLASSES):
            physical += size
        elif lef["class"].startswith("BLOCK"):
            block += size
        else:
            logic += size
    return logic, block, physical


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, text):
        print(f"      {text}")

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        self.failures += not ok


def partition(args, macros, report):
    die, components = read_def_components(args.def_file)
    outline = (die[2] - die[0]) * (die[3] - die[1])

    # FREEZE
    # The synthesized netlist with every flop swapped for its scan twin, as the
    # outline was sized at RTL freeze.
    swaps = dict(item.split(":") for item in args.scan_swap)
    modules = read_verilog(args.synthesized)
    if len(modules) != 1:
        raise CheckError(f"{args.synthesized} holds {len(modules)} modules")
    cells = Counter(swaps.get(cell, cell) for cell, _ in next(iter(modules.values())).instances.values())
    logic, block, _ = area_of(cells, macros)
    freeze = 100.0 * (logic + block) / outline
    report.check(freeze <= args.max_freeze,
                 f"utilization at freeze {freeze:.1f}%: {logic:.0f} um2 of cells with scan and {block:.0f} um2 "
                 f"of macros in {outline:.0f} um2 (at most {args.max_freeze}%)")

    # FINAL
    unplaced = [name for name, item in components.items() if item[1] is None]
    report.check(not unplaced, f"every instance of the final database placed ({len(unplaced)} not)")
    logic, block, _ = area_of(Counter(item[0] for item in components.values()), macros)
    taps = sum(macros[item[0]]["size"][0] * macros[item[0]]["size"][1] for item in components.values()
               if macros[item[0]]["class"].startswith("CORE WELLTAP"))
    report.line(f"final utilization {100.0 * (logic + block) / outline:.1f}% of cells and macros "
                f"({logic:.0f} and {block:.0f} um2), {100.0 * (logic + block + taps) / outline:.1f}% with taps")


def top(args, macros, report):
    die, components = read_def_components(args.def_file)
    blocks = {name: item for name, item in components.items() if item[0] == args.partition_cell}
    report.check(len(blocks) == args.partitions,
                 f"{len(blocks)} placed copies of {args.partition_cell} (expected {args.partitions})")
    if not blocks:
        return
    width, height = macros[args.partition_cell]["size"]
    boxes = {}
    for name, (_, x, y, orient, _) in blocks.items():
        if x is None:
            raise CheckError(f"{name} is not placed")
        turned = orient in ("W", "E", "FW", "FE")
        boxes[name] = (x, y, x + (height if turned else width), y + (width if turned else height))

    # CHANNELS
    # Between side-by-side partitions of a row, and from each partition to the
    # die edges named; the gaps between rows and to the west are regions of
    # the top's own logic.
    channels = []
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        east = [other for other in boxes.values() if other[0] >= x1 - 0.001 and other[1] < y1 and other[3] > y0]
        if east:
            neighbour = min(east, key=lambda box: box[0])
            name_east = next(n for n, b in boxes.items() if b == neighbour)
            channels.append((f"{name} to {name_east}", neighbour[0] - x1))
        above = [other for other in boxes.values() if other[1] >= y1 - 0.001 and other[0] < x1 and other[2] > x0]
        below = [other for other in boxes.values() if other[3] <= y0 + 0.001 and other[0] < x1 and other[2] > x0]
        if "north" in args.edges and not above:
            channels.append((f"{name} to the north edge", die[3] - y1))
        if "south" in args.edges and not below:
            channels.append((f"{name} to the south edge", y0 - die[1]))
        if "east" in args.edges and not east:
            channels.append((f"{name} to the east edge", die[2] - x1))
    report.check(bool(channels), f"{len(channels)} channels found")
    for label, gap in channels:
        report.check(0.0 <= gap < args.max_channel, f"channel {label} {gap:.2f} um (under {args.max_channel})")

    # UTILIZATION
    logic, block, _ = area_of(Counter(item[0] for item in components.values()), macros)
    core = (die[2] - die[0]) * (die[3] - die[1])
    report.line(f"top utilization {100.0 * (logic + block) / core:.1f}% of the die: {logic:.0f} um2 of cells, "
                f"{block:.0f} um2 of partitions and macros, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--synthesized", help="the partition's synthesized netlist")
    parser.add_argument("--scan-swap", nargs="*", default=[], metavar="FLOP:SCAN_FLOP")
    parser.add_argument("--max-freeze", type=float, default=63.0, help="utilization at freeze, percent")
    parser.add_argument("--partition-cell", default="fch_port")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--edges", nargs="*", default=[], help="die edges that partitions face across a channel")
    parser.add_argument("--max-channel", type=float, default=12.0, help="um")
    args = parser.parse_args()

    report = Report()
    try:
        macros = read_lef(args.lef)
        if args.level == "partition":
            if not args.synthesized:
                raise CheckError("the partition needs its synthesized netlist")
            partition(args, macros, report)
        else:
            top(args, macros, report)
    except CheckError as error:
        report.check(False, str(error))
    print(f"floorplan: {'FAIL' if report.failures else 'PASS'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
