import argparse
import re
from pathlib import Path

BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-dir", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules that the project models itself")
    parser.add_argument("--own-models", nargs="*", default=[], help="the project's models of the skipped cells, whose LVT twins are written here")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit ships RVT models alone, and the LVT cells are the same logic under
    # another suffix. Every file repeats the UDPs, so each is kept once.
    primitives = {}
    modules = {}
    for name in args.files:
        text = Path(args.kit_dir, name).read_text()
        blocks = list(BLOCK.finditer(text))
        if not blocks:
            raise SystemExit(f"no module or primitive found in {name}")
        for block in blocks:
            kind, cell = block.group(1), block.group(2)
            body = block.group(0)
            if kind == "primitive":
                primitives.setdefault(cell, body)
            elif cell not in args.skip:
                modules.setdefault(cell, body)

    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    count = 0
    for cell, body in modules.items():
        lines.append("`celldefine\n" + body + "\n`endcelldefine")
        count += 1
        if cell.endswith("_ASAP7_75t_R"):
            lvt = cell[:-1] + "L"
            if lvt not in modules:
                lines.append("`celldefine\n" + re.sub(rf"\b{cell}\b", lvt, body, count=1) + "\n`endcelldefine")
                count += 1
    # The project's own models are compiled as they are, so only their LVT
    # twins are added.
    for name in args.own_models:
        for block in BLOCK.finditer(Path(name).read_text()):
            cell = block.group(2)
            if block.group(1) == "module" and cell in args.skip and cell.endswith("_ASAP7_75t_R"):
                lines.append(re.sub(rf"\b{cell}\b", cell[:-1] + "L", block.group(0), count=1))
                count += 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n\n".join(lines) + "\n")
    print(f"{count} cell models and {len(primitives)} primitives in {args.out}")


if __name__ == "__main__":
    main()
