#!/usr/bin/env python3
"""Wire capacitance and resistance per layer, fitted to an extraction.

Reads a routed DEF (wire length of each net on each layer, and whether the
net has a non-default rule or is a clock) and the SPEF extracted from it
(each net's total capacitance and the sum of its resistors), and fits, for
signal nets, clock nets and clock nets with a non-default rule apart, the
capacitance and resistance per micron of each layer by least squares. Nets
under --min-length are left out. The resistance includes the vias, which
the fit spreads over the layers.

    python3 scripts/rc_fit.py build/fch_top/route/fch_top.def build/fch_top/route/fch_top.spef
"""
import argparse
import collections
import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_def(path):
    nets = {}
    with open(path) as f:
        inside = False
        net = None
        for line in f:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = {"length": collections.Counter(), "ndr": False, "clock": False}
                nets[text.split()[1].replace("\\", "")] = net
                continue
            if net is None:
                continue
            if "NONDEFAULTRULE" in text:
                net["ndr"] = True
            if "+ USE CLOCK" in text:
                net["clock"] = True
            wire = re.match(r"(?:\+ ROUTED|NEW)\s+(M\d)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+)?\s*\)\s*(.*)", text)
            if wire:
                layer, x, y, rest = wire.group(1), int(wire.group(2)), int(wire.group(3)), wire.group(4)
                end = re.match(r"\(\s*(\S+)\s+(\S+)\s*(?:-?\d+)?\s*\)", rest)
                if end:
                    x2 = x if end.group(1) == "*" else int(end.group(1))
                    y2 = y if end.group(2) == "*" else int(end.group(2))
                    net["length"][layer] += abs(x2 - x) + abs(y2 - y)
    return nets


def read_spef(path):
    names, caps, res = {}, {}, {}
    with open(path) as f:
        mode, net = None, None
        for line in f:
            if line.startswith("*NAME_MAP"):
                mode = "map"
                continue
            if mode == "map":
                words = line.split(None, 1)
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].strip().replace("\\", "")
                    continue
                mode = None
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                caps[net] = float(words[2])
                res[net] = 0.0
                mode = "net"
            elif line.startswith("*RES"):
                mode = "res"
            elif line.startswith("*END"):
                mode, net = None, None
            elif mode == "res":
                words = line.split()
                if len(words) == 4:
                    res[net] += float(words[3])
    return caps, res


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net fitted, in um")
    args = parser.parse_args()

    nets = read_def(args.def_file)
    caps, res = read_spef(args.spef_file)
    groups = collections.defaultdict(list)
    for name, net in nets.items():
        if name not in caps or sum(net["length"].values()) < args.min_length * 1000:
            continue
        group = "clock, non-default rule" if net["ndr"] else "clock" if net["clock"] else "signal"
        groups[group].append((net["length"], caps[name], res[name]))
    if not groups:
        sys.exit(f"no net of {args.def_file} found in {args.spef_file}")
    for group, rows in groups.items():
        length = np.array([[row[0][layer] / 1000 for layer in LAYERS] for row in rows])
        cap = np.array([row[1] for row in rows]) * 1000
        ohms = np.array([row[2] for row in rows])
        used = [i for i in range(len(LAYERS)) if length[:, i].sum() > 0.01 * length.sum()]
        cap_fit, *_ = np.linalg.lstsq(length[:, used], cap, rcond=None)
        res_fit, *_ = np.linalg.lstsq(length[:, used], ohms, rcond=None)
        print(f"{group}: {len(rows)} nets; share of length " + " ".join(f"{LAYERS[i]} {length[:, i].sum() / length.sum():.2f}" for i in used))
        print("  fF/um  " + " ".join(f"{LAYERS[i]} {v:.4f}" for i, v in zip(used, cap_fit)))
        print("  ohm/um " + " ".join(f"{LAYERS[i]} {v:.2f}" for i, v in zip(used, res_fit)))


if __name__ == "__main__":
    main()
