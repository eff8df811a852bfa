"""Partition port budgets measured on the routed top, flat."""
import argparse
import fnmatch
import re
import sys

import pending

GROUPS = [
    ("req_ready", "output", ["req_ready"]),
    ("rst_n", "input", ["rst_n"]),
    ("spine inputs", "input", ["req_valid*", "req_hdr*", "birsp_valid", "birsp_data*", "bisnp_ready", "cfg_*"]),
    ("spine outputs", "output", ["birsp_ready", "bisnp_valid", "bisnp_data*", "crd_*", "cfg_*"]),
    ("scan inputs", "input", ["scan_in*"]),
    ("test inputs", "input", ["scan_en", "test_mode", "bist_start"]),
    ("scan outputs", "output", ["scan_out*"]),
    ("BIST outputs", "output", ["bist_done", "bist_fail"]),
    ("dev valids", "input", ["dev_cpl_valid*", "dev_bisnp_valid"]),
    ("dev data", "input", ["dev_cpl_data*", "dev_bisnp_data*"]),
    ("dev records", "output", ["dev_grant_rec*"]),
    ("dev outputs", "output", ["dev_*"]),
]


def read(path):
    ports = []
    references = 0
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] == "reference":
                references += 1
            elif words[0] == "port":
                _, instance, name, direction, arrival, slack, period = words
                ports.append((instance, name, direction, float(arrival), float(slack), float(period)))
    if not references or not ports:
        sys.exit(f"FAIL  {path}: no reference or port lines")
    return ports


def group_of(name, direction):
    for label, kind, patterns in GROUPS:
        if kind == direction and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return None


def read_budgets(path):
    """The partition's port delays, -max and -min, by port, from its written SDC."""
    budgets = {}
    pattern = re.compile(r"^set_(input|output)_delay (\S+) .*-(min|max) .*\[get_ports \{(\S+)\}\]\s*$")
    with open(path) as sdc:
        for line in sdc:
            match = pattern.match(line)
            if match:
                _, value, kind, name = match.groups()
                budgets.setdefault(name, {})[kind] = float(value)
    if not budgets:
        sys.exit(f"FAIL  {path}: no port delays")
    return budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="flat report at the slow corner, max")
    parser.add_argument("--hold", required=True, help="flat report at the fast corner, min")
    parser.add_argument("--setup-uncertainty", type=float, default=25.0)
    parser.add_argument("--hold-uncertainty", type=float, default=8.0)
    parser.add_argument("--partition-sdc", required=True, help="the partition's SDC as written by its final stage")
    parser.add_argument("--tighten", type=float, default=0.0, help="ps taken off every budget, for the fault run")
    parser.add_argument("--pending", help="list of open items, a row each: KEY [name=value ...] reason")
    parser.add_argument("--key", help="the key under which misses stand as open")
    args = parser.parse_args()
    budgets = read_budgets(args.partition_sdc)

    # Outside share that each pin needs: for an input its arrival, for an
    # output the period less the uncertainty less the time required at it.
    worst = {}
    where = {}
    least = {}
    limit = {}
    misses = []
    over = {"setup": [], "hold": []}
    for instance, name, direction, arrival, slack, period in read(args.setup):
        label = group_of(name, direction)
        if label is None:
            sys.exit(f"FAIL  {instance}/{name} ({direction}) is in no port group")
        if direction == "input":
            need = arrival
        else:
            need = period - args.setup_uncertainty - (arrival + slack)
        budget = budgets.get(name, {}).get("max")
        if budget is None:
            sys.exit(f"FAIL  {name} has no -max delay in {args.partition_sdc}")
        left = budget - args.tighten - need
        if left < 0:
            misses.append(f"setup {instance}/{name} takes {need:.1f} ps outside against {budget - args.tighten:.1f}")
            over["setup"].append(left)
        key = (label, "max")
        if key not in least or left < least[key]:
            least[key], limit[key] = left, budget - args.tighten
        if key not in worst or need > worst[key]:
            worst[key], where[key] = need, f"{instance}/{name}"
    for instance, name, direction, arrival, slack, period in read(args.hold):
        label = group_of(name, direction)
        if label is None:
            sys.exit(f"FAIL  {instance}/{name} ({direction}) is in no port group")
        if direction == "input":
            need = arrival
        else:
            need = args.hold_uncertainty - (arrival - slack)
        earliest = budgets.get(name, {}).get("min")
        if earliest is None:
            sys.exit(f"FAIL  {name} has no -min delay in {args.partition_sdc}")
        earliest += args.tighten
        left = need - earliest
        if left < 0:
            misses.append(f"hold {instance}/{name} gives {need:.1f} ps against {earliest:.1f}")
            over["hold"].append(left)
        key = (label, "min")
        if key not in least or left < least[key]:
            least[key], limit[key] = left, earliest
        better = need < worst[key] if direction == "input" and key in worst else key in worst and need > worst[key]
        if key not in worst or better:
            worst[key], where[key] = need, f"{instance}/{name}"

    print(f"{'group':<15} {'setup outside':>13} {'budget':>7} {'left':>6} {'at':<30} "
          f"{'hold outside':>12} {'earliest':>8} {'left':>6} {'at':<30}")
    for label, _, _ in GROUPS:
        row = [label]
        for kind in ("max", "min"):
            key = (label, kind)
            if key in worst:
                row += [f"{worst[key]:.1f}", f"{limit[key]:.0f}", f"{least[key]:.1f}", where[key]]
            else:
                row += ["-", "-", "-", "-"]
        print(f"{row[0]:<15} {row[1]:>13} {row[2]:>7} {row[3]:>6} {row[4]:<30} {row[5]:>12} {row[6]:>8} {row[7]:>6} {row[8]:<30}")
    print("Outside shares count from each copy's reference register. An input's hold figure is its earliest arrival, "
          "an output's the latest minimum delay that the top allows; left is the room to the partition's budget.")
    for miss in misses[:20]:
        print(f"miss  {miss}")
    for kind, lefts in over.items():
        if lefts:
            print(f"{len(lefts)} partition pins take more than their {kind} budgets on the routed top, "
                  f"worst by {-min(lefts):.1f} ps")
        else:
            print(f"every partition pin is within its {kind} budgets on the routed top")

    # A miss is open only within the figures of the row under the key.
    measured = {}
    for kind, lefts in over.items():
        if lefts:
            measured[f"{kind}_pins"] = len(lefts)
            measured[f"{kind}_worst_ps"] = min(lefts)
    key = args.key or "port_budgets"
    state, lines = pending.judge(args.pending or "", key, measured)
    print("\n".join(lines))
    if state == "fail":
        sys.exit(f"FAIL  partition pins take more than their budgets, beyond what {args.pending or 'the open items'} lists")
    print(f"budgets: {state.upper()}")


if __name__ == "__main__":
    main()
