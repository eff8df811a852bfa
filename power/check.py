import argparse
import json
import math
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--partial-limit", type=float, required=True)
    args = parser.parse_args()

    summary = json.loads(Path(args.summary).read_text())
    whole = summary["whole_mw"]
    for load in ("full", "partial", "idle"):
        value = whole.get(load)
        if not isinstance(value, (int, float)) or math.isnan(value) or value <= 0:
            raise SystemExit(f"FAIL no usable {load} power in {args.summary}")

    failed = 0
    for load, limit in (("idle", args.idle_limit), ("partial", args.partial_limit)):
        ratio = 100.0 * whole[load] / whole["full"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {load} {whole[load]:.2f} mW is {ratio:.1f}% of full load {whole['full']:.2f} mW (limit {limit:g}%)")
    for name in ("port_idle", "top_idle"):
        if summary["sram_selected"][name]:
            failed += 1
            print(f"FAIL idle SRAM selected in {name}: {', '.join(summary['sram_selected'][name])}")
    if summary["top_estimate"]:
        print(f"note: the top's figures rest on its {', '.join(summary['top_stage'])} netlist with estimated wires")
    raise SystemExit(1 if failed else 0)


if __name__ == "__main__":
    main()
