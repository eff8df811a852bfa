import argparse
import json
from pathlib import Path

RUNS = ("port_full", "port_idle", "top_full", "top_partial", "top_idle")
WORKLOADS = ("full", "partial", "idle")


def mw(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", nargs="+", required=True)
    parser.add_argument("--substitute", action="append", default=[], help="RUN=FILE: take FILE as that run, for fault runs")
    parser.add_argument("--partitions", type=int, required=True)
    parser.add_argument("--sram-mw", type=float, required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    runs = {}
    for name in args.results:
        record = json.loads(Path(name).read_text())
        runs[record["name"]] = record
    for item in args.substitute:
        name, path = item.split("=", 1)
        runs[name] = json.loads(Path(path).read_text())
    missing = [name for name in RUNS if name not in runs]
    if missing:
        raise SystemExit(f"no result for {', '.join(missing)}")

    # LEVELS
    # The whole design is measured in the top's runs, every partition with its own activity.
    top = {load: runs[f"top_{load}"]["cells_mw"] for load in WORKLOADS}
    partitions = {}
    for load in WORKLOADS:
        blocks = runs[f"top_{load}"]["blocks"]
        if len(blocks) != args.partitions:
            raise SystemExit(f"the {load} run measured {len(blocks)} partitions, not {args.partitions}")
        partitions[load] = sum(block["cells_mw"] for block in blocks.values())
    whole = {load: partitions[load] + top[load] for load in WORKLOADS}
    bench = {"full": runs["port_full"]["cells_mw"], "idle": runs["port_idle"]["cells_mw"]}
    top_estimate = any(runs[f"top_{load}"]["stage"] != "final" for load in WORKLOADS)
    srams = 2 * args.partitions
    sram_selected = {name: sorted(key for key, sram in runs[name]["srams"].items()
                                  if sram["select_high_pct"] > 0 or sram["select_unknown_pct"] > 0) for name in RUNS}
    busiest = max(runs["top_full"]["blocks"].values(), key=lambda block: block["cells_mw"])["cells_mw"]
    full_load_mw = whole["full"] + srams * args.sram_mw

    summary = {
        "commit": args.commit,
        "partition_bench_mw": bench,
        "partitions_mw": partitions, "top_mw": top, "whole_mw": whole,
        "partition_in_top_mw": {load: {name: block["cells_mw"] for name, block in runs[f"top_{load}"]["blocks"].items()}
                                for load in WORKLOADS},
        "ratio_pct": {load: round(100.0 * whole[load] / whole["full"], 2) for load in ("partial", "idle")},
        "top_ratio_pct": {load: round(100.0 * top[load] / top["full"], 2) for load in ("partial", "idle")},
        "top_stage": sorted({runs[f"top_{load}"]["stage"] for load in WORKLOADS}),
        "top_estimate": top_estimate,
        "sram_selected": sram_selected,
        "ir": {"full_load_mw": round(full_load_mw, 3), "top_cells_mw": round(top["full"], 3),
               "partition_mw": round(busiest + 2 * args.sram_mw, 3), "srams": srams, "sram_mw": args.sram_mw,
               "at_125_pct_mw": round(1.25 * full_load_mw, 3)},
        "runs": {name: {key: runs[name][key] for key in ("stage", "window_ns", "window_cycles", "annotated_pct",
                                                          "netlist", "parasitics", "seconds")} for name in RUNS},
    }
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(summary, indent=1) + "\n")

    # TABLE
    mark = " (estimate)" if top_estimate else ""
    rows = [
        ("one partition, own testbench", mw(bench["full"]), "", mw(bench["idle"])),
        (f"{args.partitions} partitions in the top's runs", *(mw(partitions[load]) for load in WORKLOADS)),
        (f"top's own cells{mark}", *(mw(top[load]) for load in WORKLOADS)),
        (f"whole design{mark}", *(mw(whole[load]) for load in WORKLOADS)),
        ("against full load", "100%", f"{summary['ratio_pct']['partial']:.1f}%", f"{summary['ratio_pct']['idle']:.1f}%"),
    ]
    heading = ("level", "full", "partial", "idle")
    widths = [max(len(row[index]) for row in rows + [heading]) for index in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(heading, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines += [rule, "",
              f"Standard-cell power in mW at the typical corner, commit {args.commit}, top from its "
              f"{', '.join(summary['top_stage'])} netlist.",
              f"Full load for IR: {mw(full_load_mw)} mW with {srams} SRAMs at {args.sram_mw:g} mW (estimate), "
              f"at most {mw(busiest + 2 * args.sram_mw)} mW a partition, {mw(1.25 * full_load_mw)} mW at 1.25 times."]
    Path(args.table).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
