"""Feed points of the top's supplies for the sign-off IR check, read from the layout.

Each bump feeds its rail where its pad covers that rail's M9 straps. The
points are taken from the straps that the grid generator drew (the
SPECIALNETS of the floorplan's DEF), not from where the mesh settings meant
them to be: in the top's second whole sign-off run, points placed by the
settings lay on no wire of their rail. A pad covers a strap when the
strap's centre line lies under it, since the bump's vias can then land on at
least half the strap's width. A bump whose pad covers fewer straps of its own
rail than the plan gives stops the script.
"""
import argparse
import json
import re
from pathlib import Path

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_straps(def_path, layer):
    """Upright straps of each net on the layer: {net: [(centre_x, y_low, y_high, width)]} in um."""
    units = None
    net = None
    straps = {}
    in_special = False
    for line in Path(def_path).read_text().splitlines():
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        elif text.startswith("SPECIALNETS"):
            in_special = True
        elif text.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special and text.startswith("- "):
            net = text.split()[1]
        elif in_special and net is not None:
            match = STRIPE.search(text)
            if not match or match.group(1) != layer:
                continue
            width, x1, y1, x2, y2 = match.group(2), match.group(3), match.group(4), match.group(5), match.group(6)
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            straps.setdefault(net, []).append((int(x1) / units, min(int(y1), int(y2)) / units,
                                               max(int(y1), int(y2)) / units, int(width) / units))
    if units is None:
        raise SystemExit(f"{def_path}: no UNITS DISTANCE MICRONS line")
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", required=True, help="bumps.json of the floorplan")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the power grid")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--feed-step", type=float, required=True, help="spacing of the points along a strap")
    parser.add_argument("--straps", type=int, default=1, help="straps of its own rail that every pad must cover")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.bumps).read_text())
    pad = plan["pad"]
    straps = read_straps(args.def_path, args.layer)
    toml = ["[power]"]
    for rail in ("VDD", "VSS"):
        if not straps.get(rail):
            raise SystemExit(f"no {args.layer} strap of {rail} in {args.def_path}")
        points = []
        for name, x, y in plan["bumps"]:
            if name != rail:
                continue
            found = 0
            covered = 0
            for centre, low, high, width in straps[rail]:
                if abs(centre - x) > pad / 2:
                    continue
                covered += 1
                steps = int(round(pad / args.feed_step))
                for index in range(steps + 1):
                    along = y - pad / 2 + index * args.feed_step
                    if low <= along <= high:
                        points.append(f'["{args.layer}", {centre:.3f}, {along:.3f}]')
                        found += 1
            if not found:
                raise SystemExit(f"the {rail} bump at ({x}, {y}) covers no {args.layer} strap of {rail}")
            if covered < args.straps:
                raise SystemExit(f"the {rail} bump at ({x}, {y}) covers {covered} of the {args.straps} {args.layer} "
                                 f"straps of {rail} planned under a pad")
        toml.append(f"sources.{rail} = [\n  " + ",\n  ".join(points) + ",\n]")
    Path(args.out).write_text("\n".join(toml) + "\n")
    print(f"{args.out}: " + ", ".join(f"{rail} {sum(1 for _ in t.splitlines()) - 2} points"
                                       for rail, t in zip(("VDD", "VSS"), toml[1:])))


if __name__ == "__main__":
    main()
