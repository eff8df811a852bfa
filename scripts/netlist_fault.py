#!/usr/bin/env python3
import argparse
import re
from collections import deque

from netlist import ASSIGN, read_design, write_text
from scan_trace import Chains

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def token_of(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def net_text(bit):
    if bit.startswith("1'b"):
        return bit
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", bit):
        return bit
    return "\\" + bit + " "


def reconnect(text, instance, pin, bit):
    """Connects one pin of one instance to another net, in the netlist's text."""
    start = re.search(r"\s" + re.escape(token_of(instance)) + r"\s*\(", text)
    if not start:
        raise SystemExit(f"instance {instance} not found in the text")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\((?:[^()]*)\)")
    if len(connection.findall(statement)) != 1:
        raise SystemExit(f"{instance} has no single pin {pin}")
    statement = connection.sub(lambda match: f".{pin}({net_text(bit)})", statement)
    return text[:start.start()] + statement + text[end:]


class ResetNets:
    """The value out of reset of every net that rst_n alone decides, through
    buffers, inverters, simple gates and flops, found forwards from the port."""

    GATES = {
        "AND": lambda values: int(all(values)),
        "OR": lambda values: int(any(values)),
        "NAND": lambda values: int(not all(values)),
        "NOR": lambda values: int(not any(values)),
    }

    def __init__(self, design, module_name, reset_port):
        module = design.modules[module_name]
        loads = design.loads[module_name]
        self.values = {bit: 1 for bit in module.port_bits(reset_port)}
        work = list(self.values)
        while work:
            net = work.pop()
            for name, _ in loads.get(net, []):
                master, pins = module.instances[name]
                output = self.output(master, pins)
                if output and output[0] not in self.values:
                    self.values[output[0]] = output[1]
                    work.append(output[0])

    def output(self, master, pins):
        def known(pin):
            return self.values.get(pins[pin][0]) if pin in pins else None
        if re.match(r"^(SDFH|DFFHQN)", master):
            d = known("D")
            return None if d is None else (pins["QN"][0], 1 - d)
        if re.match(r"^(BUF|HB|ASSIGN$)", master) and known("A") is not None:
            return pins["Y"][0], known("A")
        if re.match(r"^INV", master) and known("A") is not None:
            return pins["Y"][0], 1 - known("A")
        kind = re.match(r"^(NAND|NOR|AND|OR)\d", master)
        if kind and "Y" in pins:
            values = [known(pin) for pin in pins if pin != "Y"]
            if None not in values:
                return pins["Y"][0], self.GATES[kind.group(1)](values)
        return None

    def value(self, net):
        return self.values.get(net)


def cut_reset(design, module_name, flop, reset_port):
    """Finds the reset input nearest to the flop in its data cone, and the
    cells between that input and the flop's D pin, output pin and input pin
    of each, from the reset end."""
    module = design.modules[module_name]
    if flop not in module.instances:
        raise SystemExit(f"no flop {flop} in {module_name}")
    resets = ResetNets(design, module_name, reset_port)
    print(f"{len(resets.values)} nets are decided by {reset_port} alone")
    drivers = design.drivers[module_name]
    start = module.instances[flop][1]["D"][0]
    queue = deque([start])
    towards_flop = {start: None}        # net -> (cell it feeds, pin) on the way to the flop
    while queue:
        net = queue.popleft()
        driver = drivers.get(net)
        if not driver or driver[0] == "port":
            continue
        name, pin = driver
        cell, cell_pins = module.instances[name]
        if FLOP.match(cell):
            continue
        for input_pin, bits in sorted(cell_pins.items()):
            if input_pin == pin:
                continue
            value = resets.value(bits[0])
            if value is not None:
                path = [(name, pin, input_pin)]
                while towards_flop[net] is not None:
                    following, following_pin = towards_flop[net]
                    following_master, following_pins = module.instances[following]
                    output = next(key for key in following_pins
                                  if design.direction(following_master, key, key) == "output")
                    path.append((following, output, following_pin))
                    net = following_pins[output][0]
                return path, bits[0], value
            if bits[0] not in towards_flop:
                towards_flop[bits[0]] = (name, input_pin)
                queue.append(bits[0])
    raise SystemExit(f"no input derived from {reset_port} in the data cone of {flop}")


def clone_path(text, module, flop, path, value):
    """Gives the flop its own copy of the cells on the path, with the reset
    input of the first tied to its value out of reset, so no other flop changes."""
    clones = []
    previous = None
    for number, (name, output_pin, input_pin) in enumerate(path):
        master, pins = module.instances[name]
        if master == ASSIGN:
            raise SystemExit(f"the path to {flop} runs through an assignment, which is not copied")
        connections = []
        for pin, bits in pins.items():
            if pin == output_pin:
                net = f"fault_cut_net_{number}"
            elif pin == input_pin:
                net = f"1'b{value}" if previous is None else previous
            else:
                if len(bits) != 1:
                    raise SystemExit(f"{name}.{pin} is a bus")
                net = net_text(bits[0])
            connections.append(f".{pin}({net})")
        clones.append(f" {master} fault_cut_{number} ({', '.join(connections)});")
        previous = f"fault_cut_net_{number}"
    wires = "".join(f" wire fault_cut_net_{number};\n" for number in range(len(path)))
    text = reconnect(text, flop, "D", previous)
    end = text.rindex("endmodule")
    return text[:end] + wires + "\n".join(clones) + "\n" + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with one planted fault, for the checks' fault runs.")
    parser.add_argument("--netlist", required=True, help="the netlist to copy")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--rewire-scan", type=int, metavar="CHAIN",
                       help="the middle flop of this chain takes its scan input from the next chain")
    fault.add_argument("--cut-reset", metavar="FLOP", help="this flop is cut off from reset")
    fault.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"),
                       help="this input pin of this cell is tied to 0 or 1")
    parser.add_argument("--reset-port", default="rst_n")
    args = parser.parse_args()

    design = read_design([args.netlist], args.lef)
    text = open(args.netlist).read()

    if args.rewire_scan is not None:
        chains = Chains(design)
        count = len(design.modules[args.top].port_bits("scan_out"))
        victim_chain = chains.trace(args.top, f"scan_out[{args.rewire_scan}]")[2]
        donor_chain = chains.trace(args.top, f"scan_out[{(args.rewire_scan + 1) % count}]")[2]
        victim = victim_chain[len(victim_chain) // 2]
        donor = donor_chain[len(donor_chain) // 2]
        donor_net = design.modules[args.top].instances[donor][1]["QN"][0]
        text = reconnect(text, victim, "SI", donor_net)
        print(f"fault: {victim} (chain {args.rewire_scan}) takes SI from {donor_net}, the output of {donor}")
    elif args.tie:
        instance, pin, value = args.tie
        module = design.modules[args.top]
        if instance not in module.instances:
            raise SystemExit(f"no cell {instance} in {args.top}")
        master, pins = module.instances[instance]
        if pin not in pins or design.direction(master, pin, pin) != "input" or value not in ("0", "1"):
            raise SystemExit(f"{instance} ({master}) has no input pin {pin} to tie to {value}")
        text = reconnect(text, instance, pin, f"1'b{value}")
        print(f"fault: pin {pin} of {instance} ({master}) tied to {value}, in place of {pins[pin][0]}")
    else:
        path, net, value = cut_reset(design, args.top, args.cut_reset, args.reset_port)
        text = clone_path(text, design.modules[args.top], args.cut_reset, path, value)
        cells = ", ".join(f"{name} ({design.modules[args.top].instances[name][0]})" for name, _, _ in path)
        print(f"fault: {args.cut_reset} gets its own copy of {cells}, with pin {path[0][2]} of the first "
              f"tied to {value}, the value of {net} out of reset")
    write_text(args.out, text)


if __name__ == "__main__":
    main()
