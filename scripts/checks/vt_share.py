#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from collections import Counter

from netlist import CheckError, read_lef, read_verilog

# Cells without a signal pin (fill, decap, taps) and the LEF's block macros
# are left out of the count. Fill and decap are laid into every gap after
# routing and outnumber the logic, so counting them would hide a Vt shift.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")


def classify(module, macros, classes):
    instances = Counter(cell for cell, _ in module.instances.values())
    counts = Counter()
    left_out = Counter()
    unknown = []
    for cell, number in sorted(instances.items()):
        lef = macros.get(cell)
        if lef is None:
            unknown.append(cell)
        elif lef["class"].startswith(PHYSICAL_CLASSES) or not lef["signal_pins"]:
            left_out["physical"] += number
        elif lef["class"].startswith("BLOCK"):
            left_out["macro"] += number
        else:
            matches = [label for label, pattern in classes if fnmatch.fnmatchcase(cell, pattern)]
            if len(matches) != 1:
                raise CheckError(f"cell {cell} matches {len(matches)} Vt classes")
            counts[matches[0]] += number
    return counts, left_out, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--vt", action="append", required=True, metavar="CLASS=PATTERN",
                        help="a threshold class and the cell names that belong to it")
    parser.add_argument("--max", action="append", default=[], metavar="CLASS=PERCENT")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=NETLIST",
                        help="a hardened partition placed in this level, counted once for each copy")
    args = parser.parse_args()

    classes = [item.split("=", 1) for item in args.vt]
    limits = {label: float(value) for label, value in (item.split("=", 1) for item in args.max)}
    failures = 0
    try:
        macros = read_lef(args.lef)
        modules = read_verilog(args.netlist)
        if len(modules) != 1:
            raise CheckError(f"{args.netlist} holds {len(modules)} modules, the check takes a flat level")
        level = next(iter(modules.values()))
        results = []
        counts, left_out, unknown = classify(level, macros, classes)
        partitions = {}
        for item in args.partition:
            cell, path = item.split("=", 1)
            inner = read_verilog(path)
            if cell not in inner:
                raise CheckError(f"{path} does not define {cell}")
            partitions[cell] = classify(inner[cell], macros, classes)
            unknown = [name for name in unknown if name != cell]
        if unknown:
            raise CheckError(f"cells in no LEF: {', '.join(unknown[:5])}")
        results.append((level.name, counts, left_out))
        if partitions:
            whole = Counter(counts)
            whole_left = Counter(left_out)
            copies = Counter(cell for cell, _ in level.instances.values() if cell in partitions)
            for cell, (inner_counts, inner_left, _) in partitions.items():
                if copies[cell] == 0:
                    raise CheckError(f"no copy of {cell} in {level.name}")
                for label, number in inner_counts.items():
                    whole[label] += copies[cell] * number
                for label, number in inner_left.items():
                    whole_left[label] += copies[cell] * number
            results.append((f"{level.name} with {sum(copies.values())} partitions", whole, whole_left))

        for name, counts, left_out in results:
            total = sum(counts.values())
            if total == 0:
                raise CheckError(f"{name}: no logic cell counted")
            shares = ", ".join(f"{label} {counts[label]} ({100.0 * counts[label] / total:.2f}%)"
                               for label, _ in classes)
            print(f"      {name}: {total} cells counted: {shares}; left out: "
                  f"{left_out['physical']} physical, {left_out['macro']} macros")
            for label, limit in limits.items():
                share = 100.0 * counts[label] / total
                ok = share <= limit
                failures += not ok
                print(f"{'pass' if ok else 'FAIL'}  {name}: {label} {share:.2f}% of cells (at most {limit}%)")
    except CheckError as error:
        print(f"FAIL  {error}")
        failures += 1
    print(f"vt share: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
