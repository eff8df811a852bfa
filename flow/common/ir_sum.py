import argparse
import csv
from pathlib import Path


def worst_drop(path, rail, supply):
    """Largest drop on the rail in volts, and the instance where it lies."""
    worst = None
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        raise SystemExit(f"{path}: no pin voltage")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DIR",
                        help="a level's IR results, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--limit", type=float, required=True, help="limit on the sum of the levels' drops, in percent")
    parser.add_argument("--scale", type=float, required=True, help="power scale at which the levels ran")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"static drop at {args.scale:.2f} times full-load power, {args.supply:.3f} V supply",
             f"{'rail':6} {'level':10} {'drop_mV':>8} {'drop_pct':>9}  worst at"]
    failed = False
    for rail in ("VDD", "VSS"):
        total = 0.0
        for level in args.level:
            name, folder = level.split("=", 1)
            path = Path(folder) / f"{rail}.voltage.csv"
            if not path.is_file():
                raise SystemExit(f"{path} is missing: run the level's IR analysis first")
            drop, instance, x, y = worst_drop(path, rail, args.supply)
            total += drop
            lines.append(f"{rail:6} {name:10} {drop * 1e3:8.2f} {100 * drop / args.supply:8.3f}%  {instance} ({x}, {y})")
        percent = 100 * total / args.supply
        verdict = "PASS" if percent <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{verdict}  {rail} sum of the levels {total * 1e3:.2f} mV, {percent:.3f}% (limit {args.limit}%)")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    if failed:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
