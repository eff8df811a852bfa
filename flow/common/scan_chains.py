#!/usr/bin/env python3
import argparse
import csv
from pathlib import Path


def read_places(path):
    flops, pins = [], {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            x, y = float(row["x"]), float(row["y"])
            if row["kind"] == "flop":
                flops.append((row["name"], x, y, row["first_stage"] == "1"))
            else:
                pins[row["name"]] = (x, y)
    return flops, pins


def strips(flops, count):
    """Cuts the flops, west to east, into strips of equal count."""
    ordered = sorted(flops, key=lambda flop: (flop[1], flop[2]))
    size, extra = divmod(len(ordered), count)
    start = 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        yield ordered[start:end]
        start = end


def route(strip, from_north):
    """Away from the pins' edge along the west half of a strip and back along
    its east half, so that both ends of the chain lie near that edge."""
    by_x = sorted(strip, key=lambda flop: flop[1])
    half = len(by_x) // 2
    away = -1 if from_north else 1
    west = sorted(by_x[:half], key=lambda flop: away * flop[2])
    east = sorted(by_x[half:], key=lambda flop: -away * flop[2])
    chain = west + east
    # Never end a chain on a synchronizer's first stage.
    while chain and chain[-1][3]:
        last = next((i for i in range(len(chain) - 1, -1, -1) if not chain[i][3]), None)
        if last is None:
            raise SystemExit("a chain holds only synchronizer first stages")
        chain.append(chain.pop(last))
    return chain


def length(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def main():
    parser = argparse.ArgumentParser(description="Scan chains ordered by the flops' places after global placement.")
    parser.add_argument("--flops", required=True, help="places of the scan flops and the scan pins")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True, help="chain, scan input, scan output and flop, a line each")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flops, pins = read_places(args.flops)
    if not flops:
        raise SystemExit(f"{args.flops}: no scan flops")
    middle = (min(flop[2] for flop in flops) + max(flop[2] for flop in flops)) / 2
    rows = ["chain\tscan_in\tscan_out\tflop"]
    report = ["chain  flops  wire_um"]
    for index, strip in enumerate(strips(flops, args.chains)):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if scan_in not in pins or scan_out not in pins:
            raise SystemExit(f"{scan_in} or {scan_out} has no place")
        chain = route(strip, pins[scan_in][1] > middle)
        rows.extend(f"{index}\t{scan_in}\t{scan_out}\t{flop[0]}" for flop in chain)
        points = [pins[scan_in]] + [(flop[1], flop[2]) for flop in chain] + [pins[scan_out]]
        report.append(f"{index:5d}  {len(chain):5d}  {length(points):7.0f}")
    Path(args.out).write_text("\n".join(rows) + "\n")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
