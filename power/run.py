import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
import activity  # noqa: E402

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def fail(text):
    raise SystemExit(f"power run failed: {text}")


def simulate(command, log, timeout):
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past {timeout} s, see {log}")
    return result.returncode, Path(log).read_text(), time.time() - start


def figure(text, name, log):
    values = re.findall(rf"^FIGURE {name} (\d+)\s*$", text, re.M)
    if len(values) != 1:
        fail(f"{log} prints FIGURE {name} {len(values)} times, not once")
    return int(values[0])


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def analyse(args, netlist, spef, scope, extra, log_path):
    env = dict(os.environ, POWER_NETLIST=netlist, POWER_SPEF=spef, POWER_SAIF=str(Path(args.out) / "pins.saif"),
               POWER_SCOPE=scope, **extra)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(args.pnr) + ["power/power.tcl"], stdout=log, stderr=subprocess.STDOUT,
                                    env=env, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the power analysis ran past {args.timeout} s, see {log_path}")
    seconds = time.time() - start
    text = Path(log_path).read_text()
    if result.returncode != 0:
        fail(f"the power analysis ended with exit {result.returncode}, see {log_path}")
    sections = {}
    for section in ("ACTIVITY", "POWER"):
        match = re.search(rf"^{section} BEGIN\n(.*?)^{section} END$", text, re.M | re.S)
        if not match:
            fail(f"no {section.lower()} report in {log_path}")
        sections[section] = match.group(1).splitlines()

    annotation = {}
    for line in sections["ACTIVITY"]:
        match = re.match(r"^(?:Annotated \d+ pin activities\.|(\w[\w ]*?)\s+(\d+))$", line.strip())
        if not match:
            fail(f"unparsed activity annotation line in {log_path}: {line}")
        if match.group(1):
            annotation[match.group(1)] = int(match.group(2))
    if "unannotated" not in annotation:
        fail(f"the annotation report in {log_path} has no unannotated count")
    total_pins = sum(annotation.values())
    annotated_pct = 100.0 * (total_pins - annotation["unannotated"]) / total_pins
    if annotated_pct < args.min_annotated:
        fail(f"only {annotated_pct:.1f}% of pins have simulated activity in {scope}")

    groups = {}
    warnings = []
    for line in sections["POWER"]:
        words = line.split()
        if re.match(r"^\[(WARNING|INFO) [A-Z]+-\d+\]", line):
            warnings.append(line.strip())
            continue
        if not words or set(line.strip()) <= {"-"} or words[0] in ("Group", "Power"):
            continue
        if words[0] in GROUPS and len(words) == 6:
            groups[words[0]] = {key: float(value) * 1e3 for key, value in
                                zip(("internal", "switching", "leakage", "total"), words[1:5])}
        elif re.match(r"^[\d.]+%(\s+[\d.]+%)*$", line.strip()):
            continue
        else:
            fail(f"unparsed power line in {log_path}: {line}")
    if set(groups) != set(GROUPS):
        fail(f"the power report in {log_path} lacks {', '.join(sorted(set(GROUPS) - set(groups)))}")
    cells_mw = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    return {"cells_mw": round(cells_mw, 4), "macro_mw": round(groups["Macro"]["total"], 4), "groups_mw": groups,
            "annotated_pct": round(annotated_pct, 2), "warnings": warnings, "seconds": round(seconds, 1),
            "netlist": netlist, "parasitics": spef or "estimated from placement"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--level", required=True, choices=["partition", "top"])
    parser.add_argument("--workload", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--files", required=True, help="file list of the simulation, one path a line")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--scope", required=True, help="the netlist's instance in the activity file, with /")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", required=True, help="layout stage of the netlist: final, or an earlier one")
    parser.add_argument("--spef", default="")
    parser.add_argument("--srams", type=int, required=True, help="SRAMs that the activity file must show")
    parser.add_argument("--sram-idle", action="store_true", help="no SRAM may be selected in the window")
    parser.add_argument("--rtl-blocks", default="", help="instances simulated as RTL, for the record")
    parser.add_argument("--blocks", default="", help="instances simulated as their own netlist, measured each")
    parser.add_argument("--block-netlist", default="")
    parser.add_argument("--block-spef", default="")
    parser.add_argument("--block-env", default="", help="KEY=VALUE settings of the blocks' power analysis")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--activity", required=True, help="its activity options, with {saif} and {from_ps}")
    parser.add_argument("--pnr", required=True, help="command that runs power/power.tcl")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--min-annotated", type=float, default=95.0)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = [line.strip() for line in Path(args.files).read_text().splitlines() if line.strip()]
    for name in files + [args.netlist] + ([args.spef] if args.spef else []):
        if not Path(name).is_file():
            fail(f"{name} is missing")
    base = shlex.split(args.sim) + files + ["--top", args.bench_top] + shlex.split(args.plusargs)

    # WHOLE RUN
    # The bench runs to its end on the netlist and must pass, and it gives the window.
    code, text, bench_seconds = simulate(base, out / "bench.log", args.timeout)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.M)
    if code != 0 or verdicts != ["PASS"]:
        fail(f"the bench did not pass on the netlist (exit {code}, {verdicts or 'no verdict'}), see {out / 'bench.log'}")
    from_ns = figure(text, "steady_from_ns", out / "bench.log")
    to_ns = figure(text, "steady_to_ns", out / "bench.log")
    if to_ns <= from_ns:
        fail(f"the window {from_ns} to {to_ns} ns is empty")

    # WINDOW RUN
    # The same run again, recording activity from the window's start and stopped at its end.
    saif = out / "activity.saif"
    options = [word.format(saif=saif, from_ps=from_ns * 1000) for word in shlex.split(args.activity)]
    command = base + options + [f"+power_to_ns={to_ns}"]
    code, text, window_seconds = simulate(command, out / "window.log", args.timeout)
    if not re.search(rf"^POWER WINDOW END {to_ns}\s*$", text, re.M):
        fail(f"the window run did not reach {to_ns} ns, see {out / 'window.log'}")
    if re.search(r"^(BENCH FAIL|MISMATCH)", text, re.M) or code != 0:
        fail(f"the window run reported an error (exit {code}), see {out / 'window.log'}")

    header, unit_ps, duration, root = activity.read(saif)
    window_ps = (to_ns - from_ns) * 1000
    if abs(duration * unit_ps - window_ps) > unit_ps:
        fail(f"the activity file covers {duration * unit_ps:.0f} ps, not the window's {window_ps} ps")
    scope = activity.find(root, args.scope.split("/"))

    # SRAM SELECTS
    srams = {}
    for name, child in activity.walk(scope):
        if {"ce_in", "we_in", "clk"} <= child.nets.keys():
            select = activity.fields(child.nets["ce_in"])
            clock = activity.fields(child.nets["clk"])
            srams[name] = {"select_high_pct": round(100.0 * select["T1"] / duration, 3),
                           "select_unknown_pct": round(100.0 * select["TX"] / duration, 3),
                           "select_toggles": select.get("TC", 0), "clock_toggles": clock.get("TC", 0)}
    if len(srams) != args.srams:
        fail(f"the activity file shows {len(srams)} SRAMs, not {args.srams}")
    selected = [name for name, sram in srams.items() if sram["select_high_pct"] > 0 or sram["select_unknown_pct"] > 0]
    if args.sram_idle and selected:
        fail(f"SRAM selected or unknown in the idle window: {', '.join(selected)}")

    # PIN ACTIVITY
    # The simulator lists the nets of a flat netlist but not the pins of its kit cells.
    kit_cells = re.compile(r".*_ASAP7_75t_[LR]$")
    pins, missing = activity.annotate_cells(scope, args.netlist, kit_cells)
    for block in args.blocks.split():
        block_pins, block_missing = activity.annotate_cells(activity.find(scope, [block]), args.block_netlist, kit_cells)
        pins += block_pins
        missing += [f"{block}/{pin}" for pin in block_missing]
    if missing:
        fail(f"{len(missing)} cell pins are on nets that the activity file lacks, first {missing[0]}")
    activity.write(out / "pins.saif", header, root)

    # POWER
    # The netlist's own cells, and each block instance with its own netlist and parasitics.
    own = analyse(args, args.netlist, args.spef, args.scope, {}, out / "power.log")
    blocks = {}
    for block in args.blocks.split():
        env = dict(pair.split("=", 1) for pair in shlex.split(args.block_env))
        blocks[block] = analyse(args, args.block_netlist, args.block_spef, f"{args.scope}/{block}", env,
                                out / f"power_{block}.log")

    record = dict(own, name=args.name, level=args.level, workload=args.workload, stage=args.stage,
                  netlist_sha256=sha256(args.netlist), rtl_blocks=args.rtl_blocks, window_ns=[from_ns, to_ns],
                  window_cycles=round(window_ps / (args.period_ns * 1000)), cell_pins_from_nets=pins, srams=srams,
                  blocks=blocks, seconds={"bench": round(bench_seconds, 1), "window": round(window_seconds, 1),
                                          "power": round(own["seconds"] + sum(block["seconds"] for block in blocks.values()), 1)})
    (out / "power.json").write_text(json.dumps(record, indent=1) + "\n")
    print(f"{args.name}: {own['cells_mw']:.3f} mW in the netlist's own cells and "
          f"{sum(block['cells_mw'] for block in blocks.values()):.3f} mW in {len(blocks)} blocks over {from_ns} to {to_ns} ns, "
          f"{len(srams)} SRAMs, {len(selected)} selected")


if __name__ == "__main__":
    main()
