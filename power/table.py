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
    parser.add_argument("--as-idle-partition", help="a run taken as the idle partition, for the fault run")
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
    if args.as_idle_partition:
        runs["port_idle"] = json.loads(Path(args.as_idle_partition).read_text())
    missing = [name for name in RUNS if name not in runs]
    if missing:
        raise SystemExit(f"no result for {', '.join(missing)}")

    # COMPOSITION
    # Busy partitions count with the full-load run and the others with the idle one.
    full = runs["port_full"]["cells_mw"]
    idle = runs["port_idle"]["cells_mw"]
    count = args.partitions
    busy = {"full": count, "partial": 2, "idle": 0}
    partitions = {load: busy[load] * full + (count - busy[load]) * idle for load in WORKLOADS}
    top = {load: runs[f"top_{load}"]["cells_mw"] for load in WORKLOADS}
    whole = {load: partitions[load] + top[load] for load in WORKLOADS}
    srams = 2 * count
    top_estimate = any(runs[f"top_{load}"]["stage"] != "final" for load in WORKLOADS)
    sram_selected = {name: sorted(key for key, sram in runs[name]["srams"].items() if sram["select_high_pct"] > 0)
                     for name in RUNS}
    full_load_mw = whole["full"] + srams * args.sram_mw
    partition_ir_mw = full + 2 * args.sram_mw

    summary = {
        "commit": args.commit,
        "partition_mw": {"full": full, "idle": idle},
        "partitions_mw": partitions, "top_mw": top, "whole_mw": whole,
        "ratio_pct": {load: round(100.0 * whole[load] / whole["full"], 2) for load in ("partial", "idle")},
        "partition_idle_pct": round(100.0 * idle / full, 2),
        "top_ratio_pct": {load: round(100.0 * top[load] / top["full"], 2) for load in ("partial", "idle")},
        "top_stage": sorted({runs[f"top_{load}"]["stage"] for load in WORKLOADS}),
        "top_estimate": top_estimate,
        "sram_selected": sram_selected,
        "ir": {"full_load_mw": round(full_load_mw, 3), "partition_mw": round(partition_ir_mw, 3),
               "top_cells_mw": round(top["full"], 3), "srams": srams, "sram_mw": args.sram_mw,
               "at_125_pct_mw": round(1.25 * full_load_mw, 3)},
        "runs": {name: {key: runs[name][key] for key in ("stage", "window_ns", "window_cycles", "annotated_pct",
                                                          "netlist", "parasitics", "seconds")} for name in RUNS},
    }
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(summary, indent=1) + "\n")

    # TABLE
    mark = " (estimate)" if top_estimate else ""
    rows = [
        ("one partition", mw(full), "", mw(idle)),
        (f"{count} partitions", *(mw(partitions[load]) for load in WORKLOADS)),
        (f"top's own cells{mark}", *(mw(top[load]) for load in WORKLOADS)),
        (f"whole design{mark}", *(mw(whole[load]) for load in WORKLOADS)),
        ("against full load", "100%", f"{summary['ratio_pct']['partial']:.1f}%", f"{summary['ratio_pct']['idle']:.1f}%"),
    ]
    widths = [max(len(row[index]) for row in rows + [("level", "full", "partial", "idle")]) for index in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(("level", "full", "partial", "idle"), widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines += [rule, "",
              f"Standard-cell power in mW at the typical corner, commit {args.commit}, top from its "
              f"{', '.join(summary['top_stage'])} netlist.",
              f"Full load for IR: {mw(full_load_mw)} mW with {srams} SRAMs at {args.sram_mw:g} mW (estimate), "
              f"{mw(partition_ir_mw)} mW a partition, {mw(1.25 * full_load_mw)} mW at 1.25 times."]
    Path(args.table).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
