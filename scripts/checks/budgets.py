"""Partition port budgets measured on the routed top, flat."""
import argparse
import fnmatch
import sys

GROUPS = [
    ("req_ready", "output", ["req_ready"]),
    ("rst_n", "input", ["rst_n"]),
    ("spine inputs", "input", ["req_valid*", "req_hdr*", "birsp_valid", "birsp_data*", "bisnp_ready", "cfg_*"]),
    ("spine outputs", "output", ["birsp_ready", "bisnp_valid", "bisnp_data*", "crd_*", "cfg_*"]),
    ("test inputs", "input", ["scan_in*", "scan_en", "test_mode", "bist_start"]),
    ("test outputs", "output", ["scan_out*", "bist_done", "bist_fail"]),
    ("dev inputs", "input", ["dev_*"]),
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="flat report at the slow corner, max")
    parser.add_argument("--hold", required=True, help="flat report at the fast corner, min")
    parser.add_argument("--setup-uncertainty", type=float, default=25.0)
    parser.add_argument("--hold-uncertainty", type=float, default=8.0)
    args = parser.parse_args()

    # Outside share that each pin needs: for an input its arrival, for an
    # output the period less the uncertainty less the time required at it.
    worst = {}
    where = {}
    for instance, name, direction, arrival, slack, period in read(args.setup):
        label = group_of(name, direction)
        if label is None:
            sys.exit(f"FAIL  {instance}/{name} ({direction}) is in no port group")
        if direction == "input":
            need = arrival
        else:
            need = period - args.setup_uncertainty - (arrival + slack)
        key = (label, "max")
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
        key = (label, "min")
        better = need < worst[key] if direction == "input" and key in worst else key in worst and need > worst[key]
        if key not in worst or better:
            worst[key], where[key] = need, f"{instance}/{name}"

    print(f"{'group':<15} {'setup outside ps':>17} {'at':<32} {'hold outside ps':>16} {'at':<32}")
    for label, _, _ in GROUPS:
        setup = worst.get((label, "max"))
        hold = worst.get((label, "min"))
        print(f"{label:<15} {setup if setup is None else round(setup, 1)!s:>17} {where.get((label, 'max'), '-'):<32} "
              f"{hold if hold is None else round(hold, 1)!s:>16} {where.get((label, 'min'), '-'):<32}")


if __name__ == "__main__":
    main()
