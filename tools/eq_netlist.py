#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a layout netlist for the equivalence check.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports",
                        help="an output that the RTL reference lacks")
    parser.add_argument("--change-gate", metavar="FROM=TO[@PREFIX]",
                        help="give the first instance of cell FROM (whose name starts with PREFIX, if given) "
                             "the cell TO, for the fault run")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # TOP MODULE
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S | re.M)
    if not header:
        sys.exit(f"no module {args.top} in {args.netlist}")
    end = text.find("\nendmodule", header.end())
    if end < 0:
        sys.exit(f"module {args.top} has no end in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]

    # REMOVED OUTPUTS
    # They stay as wires, so that their drivers keep their loads.
    for port in args.ports:
        if port not in ports:
            sys.exit(f"{args.top} has no port {port}")
        ports.remove(port)
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, flags=re.M)
        if count != 1:
            sys.exit(f"{port} is not declared once as an output of {args.top}")

    # FAULT
    if args.change_gate:
        old, new = args.change_gate.split("=")
        new, _, prefix = new.partition("@")
        instance = re.search(r"^(\s*)%s(\s+(%s\S*)\s*\()" % (re.escape(old), re.escape(prefix)), body, re.M)
        if not instance:
            sys.exit(f"no instance of {old} named {prefix}* in {args.top}")
        body = body[:instance.start()] + instance.group(1) + new + instance.group(2) + body[instance.end():]
        print(f"{instance.group(3)}: {old} changed to {new}")

    module = "module %s (%s);" % (args.top, ",\n    ".join(ports))
    with open(args.out, "w") as handle:
        handle.write(text[:header.start()] + module + body + text[end:])


if __name__ == "__main__":
    main()
