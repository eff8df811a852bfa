import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

HASH_LINE = re.compile(r"^([0-9a-f]{64})  (.+)$")

CORNER_LIBRARIES = {"slow": "SS", "typical": "TT", "fast": "FF"}

NOTES = {
    "database": "routed, filled database of the final stage",
    "def": "the same database as DEF",
    "gds": "merged with the kit's cells and fill",
    "lef": "abstract",
    "netlist": "netlist of the final stage, with fill",
    "spef": "one extraction serves every corner, because the kit has one set of extraction rules",
    "lib": "timing model",
    "sdc": "flattened: every source and the mean-arrival reference resolved on this layout, clocks propagated",
}


hashes = {}


def sha256(path):
    path = Path(path)
    if path not in hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
        hashes[path] = digest.hexdigest()
    return hashes[path]


def config_modes(config):
    """Mode names and their SDC files, in the order of the sign-off configuration."""
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    modes = data.get("mode", [])
    if not modes:
        raise SystemExit(f"{config}: no [[mode]] entry")
    return [(mode["name"], mode["sdc"]) for mode in modes]


def stale_reasons(output, stamp):
    """Why OUTPUT is stale against STAMP, a stage's input hash or a file it was made from."""
    if not stamp.is_file():
        return [f"{stamp} is missing"]
    problems = []
    if output.stat().st_mtime_ns < stamp.stat().st_mtime_ns:
        problems.append(f"older than {stamp}")
    if stamp.name != "inputs.sha":
        return problems
    listed = 0
    for line in stamp.read_text().splitlines():
        match = HASH_LINE.match(line)
        if not match:
            continue
        listed += 1
        recorded, path = match.groups()
        if not Path(path).is_file():
            problems.append(f"{path}, listed in {stamp}, is missing")
        elif sha256(path) != recorded:
            problems.append(f"{path} has changed since {stamp} was written")
    if listed == 0:
        problems.append(f"{stamp} lists no input")
    return problems


def parse_entry(text):
    fields = text.split("|")
    if len(fields) != 7:
        raise SystemExit(f"--file '{text}': seven fields expected, level|kind|key|source|target|script|stamps")
    level, kind, key, source, target, script, stamps = fields
    if kind not in NOTES:
        raise SystemExit(f"--file '{text}': unknown kind {kind}")
    return {"level": level, "kind": kind, "key": key, "source": Path(source), "target": target, "script": script,
            "stamps": [Path(stamp) for stamp in stamps.split(",") if stamp]}


def destination(entry):
    level, kind, key = entry["level"], entry["kind"], entry["key"]
    suffix = {"database": ".odb", "def": ".def", "gds": ".gds", "lef": ".lef", "netlist": ".v", "spef": ".spef",
              "lib": ".lib", "sdc": ".sdc"}[kind]
    name = f"{level}_{key}{suffix}" if kind in ("lib", "sdc") else f"{level}{suffix}"
    return Path(level) / name


def git_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = len(status.splitlines())
    return commit, changed


def check(entries, levels, corners, final_inputs):
    problems = []

    # COMPLETE SET
    for level, config in levels.items():
        have = {(entry["kind"], entry["key"]) for entry in entries if entry["level"] == level}
        for kind in ("database", "def", "gds", "lef", "netlist", "spef"):
            if not any(found == kind for found, _ in have):
                problems.append(f"{level}: no {kind} listed")
        for corner in corners:
            if ("lib", corner) not in have:
                problems.append(f"{level}: no Liberty for corner {corner}")
        for mode, _ in config_modes(config):
            if ("sdc", mode) not in have:
                problems.append(f"{level}: no SDC for mode {mode}")

    # FILES AND STAMPS
    for entry in entries:
        label = f"{entry['level']} {entry['kind']}" + (f" {entry['key']}" if entry["key"] else "")
        source = entry["source"]
        if not source.is_file():
            problems.append(f"{label}: {source} is missing")
            continue
        if source.stat().st_size == 0:
            problems.append(f"{label}: {source} is empty")
            continue
        if not entry["stamps"]:
            problems.append(f"{label}: no stamp given for {source}")
        for stamp in entry["stamps"]:
            problems += [f"{label}: {source} is stale, {reason}" for reason in stale_reasons(source, stamp)]
        if entry["kind"] == "sdc" and not re.search(r"^create_clock ", source.read_text(), re.M):
            problems.append(f"{label}: {source} defines no clock")

    # FINAL STAGE INPUT
    # The final stage must have read the ECO stage's database as it is now.
    for level, (stamp, database) in final_inputs.items():
        if not stamp.is_file():
            problems.append(f"{level}: the final stage's stamp {stamp} is missing")
            continue
        listed = dict(reversed(match.groups()) for match in map(HASH_LINE.match, stamp.read_text().splitlines()) if match)
        if str(database) not in listed:
            problems.append(f"{level}: the final stage's stamp {stamp} does not list {database}")
        elif not database.is_file() or listed[str(database)] != sha256(database):
            problems.append(f"{level}: the final stage is stale against {database}")
    return problems


def collect(args):
    entries = [parse_entry(text) for text in args.file]
    levels = dict(item.split("=", 1) for item in args.config)
    final_inputs = {}
    for item in args.final_input:
        level, paths = item.split("=", 1)
        stamp, database = paths.split(",")
        final_inputs[level] = (Path(stamp), Path(database))

    out = Path(args.out)
    manifest = out / "manifest.tsv"
    problems = check(entries, levels, args.corners, final_inputs)
    if problems:
        if manifest.is_file():
            manifest.unlink()
        for problem in problems:
            print(f"FAIL  {problem}", file=sys.stderr)
        raise SystemExit(f"hand-off set not written, {len(problems)} of its files or stamps failed")

    # COPIES
    # Written into a new folder that then takes the old one's place, so that a
    # set is never half old and half new.
    staging = out.with_name(out.name + ".next")
    shutil.rmtree(staging, ignore_errors=True)
    rows = []
    for entry in entries:
        target = staging / destination(entry)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(entry["source"], target)
        digest = sha256(target)
        if digest != sha256(entry["source"]):
            raise SystemExit(f"{entry['source']} changed while it was copied")
        kind, key = entry["kind"], entry["key"]
        if kind == "spef":
            key = " ".join(args.corners)
        note = NOTES[kind]
        if kind == "lib":
            note = f"{note} at {CORNER_LIBRARIES.get(key, key)}"
        rows.append([str(destination(entry)), str(target.stat().st_size), digest, key or "-", f"make {entry['target']}",
                     entry["script"], str(entry["source"]), note])

    # MANIFEST
    commit, changed = git_state()
    state = f"{commit}+dirty ({changed} paths differ from the commit)" if changed else commit
    lines = [f"# hand-off set of {' and '.join(levels)}, written by make handoff (scripts/handoff.py)",
             f"# commit {state}"]
    for level, (stamp, database) in final_inputs.items():
        lines.append(f"# {level}: the final stage read {database} (sha256 {sha256(database)}), as {stamp} lists")
    lines.append(f"# corners: {', '.join(f'{corner} ({CORNER_LIBRARIES.get(corner, corner)})' for corner in args.corners)}")
    for level, config in levels.items():
        modes = "; ".join(f"{mode} from {' '.join(files)}" for mode, files in config_modes(config))
        lines.append(f"# {level} modes, as {config} lists them: {modes}")
    lines.append("\t".join(["file", "bytes", "sha256", "corner_or_mode", "generator", "script", "source", "note"]))
    lines += ["\t".join(row) for row in rows]
    (staging / "manifest.tsv").write_text("\n".join(lines) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    os.replace(staging, out)
    print("\n".join(lines[:2]))
    print(f"{len(rows)} files in {out}, listed in {manifest}")


def main():
    parser = argparse.ArgumentParser(description="Check and gather the hand-off views of every level, with a manifest.")
    commands = parser.add_subparsers(dest="command", required=True)

    modes = commands.add_parser("modes", help="print each mode of a sign-off configuration as NAME:FILE,FILE")
    modes.add_argument("config")

    gather = commands.add_parser("collect", help="check every file against its stamp, copy the set and write its manifest")
    gather.add_argument("--out", required=True)
    gather.add_argument("--corners", nargs="+", required=True, help="corners that every level must have a Liberty for")
    gather.add_argument("--config", action="append", required=True, metavar="LEVEL=TOML",
                        help="a level and its sign-off configuration, whose modes each need an SDC")
    gather.add_argument("--final-input", action="append", default=[], metavar="LEVEL=STAMP,DATABASE",
                        help="the final stage's stamp and the ECO database that it must list")
    gather.add_argument("--file", action="append", required=True, metavar="LEVEL|KIND|KEY|SOURCE|TARGET|SCRIPT|STAMPS")
    args = parser.parse_args()

    if args.command == "modes":
        print(" ".join(f"{name}:{','.join(files)}" for name, files in config_modes(args.config)))
    else:
        collect(args)


if __name__ == "__main__":
    main()
