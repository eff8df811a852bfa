#!/usr/bin/env python3
import argparse
import sys
from collections import Counter, defaultdict

from netlist import CheckError, Connectivity, read_liberty, read_verilog


class ClockTrace:
    """Walks clock nets back to the clock port, through buffers, inverters and clock gates."""

    def __init__(self, module, cells, clock_port):
        self.module = module
        self.cells = cells
        self.clock_port = clock_port
        self.nets = Connectivity(module, cells)
        self.memo = {}

    def cell(self, instance):
        name = self.module.instances[instance][0]
        if name not in self.cells:
            raise CheckError(f"cell {name} of {instance} is in no Liberty file")
        return self.cells[name]

    def constant(self, net):
        if net is None or net.startswith("1'b"):
            return True
        driver = self.nets.drivers.get(net)
        if driver is None or driver[0] == "PORT":
            return driver is None
        function = self.cell(driver[0]).functions.get(driver[1], "")
        return function in ("0", "1")

    def gates(self, net):
        """Returns the clock gates from the port to this net, root first."""
        start = net
        path = []
        while net not in self.memo:
            driver = self.nets.drivers.get(net)
            if driver is None:
                raise CheckError(f"clock net {net} has no driver")
            instance, pin = driver
            if instance == "PORT":
                if pin != self.clock_port:
                    raise CheckError(f"clock net {net} comes from port {pin}, not {self.clock_port}")
                path.append((net, None))
                self.memo[None] = []
                net = None
                break
            cell = self.cell(instance)
            inputs = [p for p, d in cell.directions.items() if d == "input"]
            if cell.clock_gate:
                clock_pins = [p for p in inputs if p in cell.clock_pins]
                enables = sorted(cell.enable_pins) or [p for p in inputs if p not in cell.clock_pins]
                if len(clock_pins) != 1:
                    raise CheckError(f"clock gate {instance} has no single clock input")
                # A gate whose functional enable is constant never stops the clock; the
                # test enable is left out, since it is held at 0 in mission mode.
                live = not all(self.constant(self.nets.pin_net(instance, p)) for p in enables)
                path.append((net, instance if live else None))
                net = self.nets.pin_net(instance, clock_pins[0])
            elif len(inputs) == 1 and not cell.sequential:
                path.append((net, None))
                net = self.nets.pin_net(instance, inputs[0])
            else:
                raise CheckError(f"clock net {net} is driven by {instance} ({cell.name}), "
                                 f"neither a buffer nor a clock gate")
        chain = self.memo[net]
        for visited, gate in reversed(path):
            if gate is not None:
                chain = chain + [gate]
            self.memo[visited] = chain
        return self.memo[start]

    def flops(self):
        """Yields (instance, clock net) of every flop and latch."""
        for instance, (cell_name, pins) in self.module.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None and any(pins.values()):
                raise CheckError(f"cell {cell_name} of {instance} is in no Liberty file")
            if cell is None or not cell.sequential or cell.clock_gate:
                continue
            clocks = [p for p in cell.clock_pins if cell.directions.get(p) == "input"]
            if len(clocks) != 1:
                raise CheckError(f"flop {instance} ({cell_name}) has no single clock pin")
            yield instance, self.nets.pin_net(instance, clocks[0])

    def macro_clocks(self, macro_cells):
        """Yields (instance, cell, clock net) of every instance of the given cells."""
        for instance, (cell_name, pins) in self.module.instances.items():
            if cell_name in macro_cells:
                cell = self.cells[cell_name]
                clocks = [p for p in cell.clock_pins if cell.directions.get(p) == "input"]
                if len(clocks) != 1:
                    raise CheckError(f"{instance} ({cell_name}) has no single clock pin")
                yield instance, cell_name, self.nets.pin_net(instance, clocks[0])


def unit_of(instance):
    """The instance's unit: its path down to the first u_ instance, or the level itself."""
    parts = instance.split(".")[:-1]
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "(level)"


def level_figures(trace, report, label, root_gate, ungated=()):
    """Share of gated flops, the root gate if the level needs one, and the gates of each unit."""
    chains = {flop: trace.gates(net) for flop, net in trace.flops()}
    if not chains:
        raise CheckError(f"{label}: no flop found")
    gated = sum(1 for chain in chains.values() if chain)
    report.line(f"{label}: {len(chains)} flops, {gated} behind a clock gate "
                f"({100.0 * gated / len(chains):.2f}%)")

    # ROOT GATE
    depth = 0
    if root_gate:
        roots = Counter(chain[0] for chain in chains.values() if chain)
        report.check(len(roots) == 1, f"{label}: one root gate, the first from the clock port for every "
                     f"gated flop ({', '.join(f'{g} ({n} flops)' for g, n in roots.items()) or 'none'})")
        depth = 1

    # UNIT GATES
    # A unit gate is the first gate below the root; it must serve the flops of one unit only.
    served = defaultdict(set)
    units = defaultdict(lambda: [0, 0, set()])
    for flop, chain in chains.items():
        unit = units[unit_of(flop)]
        unit[0] += 1
        if len(chain) > depth:
            unit[1] += 1
            unit[2].add(chain[depth])
            served[chain[depth]].add(unit_of(flop))
    for name in sorted(units):
        total, behind, gates = units[name]
        shared = sorted(g for g in gates if len(served[g]) > 1)
        text = (f"{label}: unit {name}: {behind} of {total} flops behind "
                f"{len(gates)} gate{'s' if len(gates) != 1 else ''} of its own{' under the root' if root_gate else ''} "
                f"({100.0 * behind / total:.1f}%)")
        if shared:
            text += f", shared gates {', '.join(shared[:3])}"
        if name == "(level)" or name in ungated:
            report.line(text + ", counted only in the level's share")
        else:
            report.check(behind > 0 and not shared, text)
    return len(chains), gated


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, text):
        print(f"      {text}")

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--min-share", type=float, required=True, help="least share of gated flops, percent")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=NETLIST",
                        help="a hardened partition placed in this level, with its final netlist")
    parser.add_argument("--root-gate", action="store_true", help="the level itself must have one root gate")
    parser.add_argument("--ungated-unit", action="append", default=[], help="a unit planned without a clock gate")
    args = parser.parse_args()

    report = Report()
    try:
        cells = read_liberty(args.liberty)
        modules = read_verilog(args.netlist)
        if len(modules) != 1:
            raise CheckError(f"{args.netlist} holds {len(modules)} modules, the check takes a flat level")
        level = next(iter(modules.values()))
        trace = ClockTrace(level, cells, args.clock)

        # PARTITIONS
        partitions = {}
        for item in args.partition:
            cell_name, path = item.split("=", 1)
            inner = read_verilog(path)
            if cell_name not in inner:
                raise CheckError(f"{path} does not define {cell_name}")
            partition_trace = ClockTrace(inner[cell_name], cells, args.clock)
            partitions[cell_name] = level_figures(partition_trace, report, cell_name, True)

        # LEVEL
        total, gated = level_figures(trace, report, level.name, args.root_gate, args.ungated_unit)

        # PARTITION INSTANCES
        # Each copy counts its partition's flops, and its clock pin must come from the clock port.
        copies = Counter()
        for instance, cell_name, net in trace.macro_clocks(set(partitions)):
            copies[cell_name] += 1
            outer = trace.gates(net)
            flops, inner_gated = partitions[cell_name]
            total += flops
            gated += flops if outer else inner_gated
            report.line(f"{instance}: clock pin behind {len(outer)} gates of {level.name}, "
                        f"{flops} flops, {inner_gated} behind the partition's gates")
        for cell_name in partitions:
            report.check(copies[cell_name] > 0, f"{level.name}: {copies[cell_name]} copies of {cell_name}")
        share = 100.0 * gated / total if total else 0.0
        report.check(total > 0 and share >= args.min_share,
                     f"{level.name}: {gated} of {total} flops behind a clock gate, {share:.2f}% "
                     f"(at least {args.min_share}%)")
    except CheckError as error:
        report.check(False, str(error))
    print(f"clock gating: {'FAIL' if report.failures else 'PASS'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
