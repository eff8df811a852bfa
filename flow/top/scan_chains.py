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


def bands(flops, count):
    """Cuts the flops, north to south, into bands of equal count."""
    ordered = sorted(flops, key=lambda flop: (-flop[2], flop[1]))
    size, extra = divmod(len(ordered), count)
    start = 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        yield ordered[start:end]
        start = end


def route(band):
    """East along the north half of a band and back west along its south half,
    so that both ends of the chain lie near the west edge and its scan pins."""
    by_y = sorted(band, key=lambda flop: -flop[2])
    half = len(by_y) // 2
    north = sorted(by_y[:half], key=lambda flop: flop[1])
    south = sorted(by_y[half:], key=lambda flop: -flop[1])
    chain = north + south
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
    parser = argparse.ArgumentParser(description="Scan chains of the top's own flops, ordered by their places after global placement.")
    parser.add_argument("--flops", required=True, help="places of the scan flops and the scan pins")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--first", type=int, required=True, help="number of the first chain's scan ports")
    parser.add_argument("--out", required=True, help="chain, scan input, scan output and flop, a line each")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flops, pins = read_places(args.flops)
    if len(flops) < args.chains:
        raise SystemExit(f"{args.flops}: {len(flops)} scan flops for {args.chains} chains")
    rows = ["chain\tscan_in\tscan_out\tflop"]
    report = ["chain  flops  wire_um"]
    for index, band in enumerate(bands(flops, args.chains)):
        number = args.first + index
        scan_in, scan_out = f"scan_in[{number}]", f"scan_out[{number}]"
        if scan_in not in pins or scan_out not in pins:
            raise SystemExit(f"{scan_in} or {scan_out} has no place")
        chain = route(band)
        rows.extend(f"{number}\t{scan_in}\t{scan_out}\t{flop[0]}" for flop in chain)
        points = [pins[scan_in]] + [(flop[1], flop[2]) for flop in chain] + [pins[scan_out]]
        report.append(f"{number:5d}  {len(chain):5d}  {length(points):7.0f}")
    Path(args.out).write_text("\n".join(rows) + "\n")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
