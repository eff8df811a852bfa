#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import read_design, write_text

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB|ASSIGN$)")
INVERTER = re.compile(r"^INV")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


class Chains:
    """Walks each chain backwards from its scan output, through buffers,
    inverters and scan flops (QN = not SI while shifting), and into a
    partition's own chains where it meets one."""

    def __init__(self, design):
        self.design = design
        self.inside = {}

    def trace(self, module_name, out_bit):
        """Length, inversions, flops and the scan input that a chain reaches,
        or the cell at which it leaves the scan path."""
        key = (module_name, out_bit)
        if key in self.inside:
            return self.inside[key]
        module = self.design.modules[module_name]
        drivers = self.design.drivers[module_name]
        length, inverted, flops = 0, 0, []
        net = out_bit
        seen = set()
        while True:
            if net in seen:
                result = (length, inverted, flops, None, f"loop at {net}")
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                result = (length, inverted, flops, None, f"net {net} has no driver")
                break
            if driver[0] == "port":
                result = (length, inverted, flops, driver[2], None)
                break
            name, pin = driver
            master, pins = module.instances[name]
            if master in self.design.modules:
                inner = self.trace(master, pin)
                if inner[4]:
                    result = (length, inverted, flops, None, f"{name}: {inner[4]}")
                    break
                length += inner[0]
                inverted ^= inner[1]
                flops.extend(f"{name}/{flop}" for flop in inner[2])
                net = self.connection(module, name, inner[3])
                continue
            if SCAN_FLOP.match(master) and pin == "QN":
                length += 1
                inverted ^= 1
                flops.append(name)
                net = pins["SI"][0]
                continue
            if BUFFER.match(master):
                net = pins["A"][0]
                continue
            if INVERTER.match(master):
                inverted ^= 1
                net = pins["A"][0]
                continue
            result = (length, inverted, flops, None, f"reaches {master} {name} pin {pin}")
            break
        self.inside[key] = result
        return result

    def connection(self, module, instance, port_bit):
        master, pins = module.instances[instance]
        inner = self.design.modules[master]
        base = port_bit.split("[")[0]
        bits = inner.port_bits(base)
        return pins[base][bits.index(port_bit)]

    def flop_count(self, module_name):
        count = 0
        for master, _ in self.design.modules[module_name].instances.values():
            if master in self.design.modules:
                count += self.flop_count(master)
            elif FLOP.match(master) and not master.startswith("ICG"):
                count += 1
        return count


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist: length and inversion of each, from its ports.")
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then any partition's")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True, help="chain, length, inverted, scan input reached")
    parser.add_argument("--include", required=True, help="the same as SystemVerilog constants for the bench")
    args = parser.parse_args()

    design = read_design(args.netlist, args.lef)
    top = design.modules[args.top]
    chains = Chains(design)
    outputs = top.port_bits("scan_out")
    inputs = top.port_bits("scan_in")
    if len(outputs) != len(inputs):
        raise SystemExit(f"{len(inputs)} scan inputs against {len(outputs)} scan outputs")

    problems = []
    rows = ["chain\tlength\tinverted\tscan_in"]
    lengths, inversions = [], []
    on_chain = {}
    for index in range(len(outputs)):
        out_bit = f"scan_out[{index}]"
        length, inverted, flops, reached, fault = chains.trace(args.top, out_bit)
        expected = f"scan_in[{index}]"
        if fault:
            problems.append(f"chain {index}: {fault} after {length} flops")
        elif reached != expected:
            problems.append(f"chain {index}: scan_out[{index}] traces back to {reached}, not {expected}")
        shared = {}
        for flop in flops:
            if flop in on_chain:
                shared[on_chain[flop]] = shared.get(on_chain[flop], 0) + 1
            on_chain[flop] = index
        for other, count in shared.items():
            problems.append(f"chain {index}: {count} flops are also on chain {other}")
        rows.append(f"{index}\t{length}\t{inverted}\t{reached or '-'}")
        lengths.append(length)
        inversions.append(inverted)

    flops = chains.flop_count(args.top)
    if len(on_chain) != flops:
        problems.append(f"{flops - len(on_chain)} of {flops} flops are on no chain")

    write_text(args.table, "\n".join(rows) + "\n")
    write_text(args.include, "\n".join([
        f"localparam int CHAINS = {len(outputs)};",
        f"localparam int LONGEST = {max(lengths)};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};",
    ]) + "\n")

    print(f"{args.top}: {len(outputs)} chains, {len(on_chain)} of {flops} flops, "
          f"{min(lengths)} to {max(lengths)} flops a chain, "
          f"{sum(inversions)} chains inverting")
    for problem in problems:
        print(f"BROKEN {problem}")
    if problems:
        sys.exit(3)


if __name__ == "__main__":
    main()
