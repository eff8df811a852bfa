import argparse
import json
import math
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--pad", type=float, required=True)
    parser.add_argument("--mesh-pitch", type=float, required=True, help="pitch of each rail's M8 and M9 straps")
    parser.add_argument("--mesh-width", type=float, required=True)
    parser.add_argument("--voltage", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.pitch % args.mesh_pitch > 1e-6:
        raise SystemExit("the mesh pitch must divide the bump pitch, so that every bump sits alike on the mesh")
    if 3 * args.mesh_pitch / 4 > args.pad / 2:
        raise SystemExit("at this mesh pitch a pad covers the centre line of only one strap of its own rail")

    plan = json.loads(Path(args.plan).read_text())
    die_width, die_height = plan["die"][2], plan["die"][3]
    core_x, core_y = plan["core"][0], plan["core"][1]

    # BUMP ARRAY
    # VDD and VSS alternate in both directions, so each rail's bumps are one pitch apart diagonally.
    columns = math.floor((die_width - args.pad) / args.pitch) + 1
    rows = math.floor((die_height - args.pad) / args.pitch) + 1
    first_x = (die_width - (columns - 1) * args.pitch) / 2
    first_y = (die_height - (rows - 1) * args.pitch) / 2
    bumps = []
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps.append((net, round(first_x + column * args.pitch, 3), round(first_y + row * args.pitch, 3)))

    # MESH
    # Each rail's straps stand a quarter of the mesh pitch either side of a bump's centre line, VDD's west and south,
    # VSS's east and north, so that every pad covers two straps of its own rail on M8 and on M9. The grid generator
    # takes an offset as the first strap's centre line, counted from the core's corner, and draws the rails in turn
    # from there, so each layer starts with whichever rail comes first past the core's edge.
    quarter = args.mesh_pitch / 4
    spacing = args.mesh_pitch / 2 - args.mesh_width
    mesh = []
    for layer, bump_line, core_edge in (("m9", first_x, core_x), ("m8", first_y, core_y)):
        vdd = (bump_line - quarter - core_edge) % args.mesh_pitch
        vss = (bump_line + quarter - core_edge) % args.mesh_pitch
        offset, first = min((value, name) for value, name in ((vdd, "POWER"), (vss, "GROUND"))
                            if value >= args.mesh_width / 2)
        mesh += [f"set {layer}_offset {offset:.3f}", f"set {layer}_starts_with {first}"]

    # SUPPLY SOURCES OF THE FLOW'S IR STAGE
    # Each bump as a pad-sized source. The sign-off feed points are taken from the drawn straps by feed_points.py.
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for net in ("VDD", "VSS"):
        volts = args.voltage if net == "VDD" else 0.0
        lines = [f"{x:.3f}, {y:.3f}, {args.pad:.3f}, {volts:.3f}" for name, x, y in bumps if name == net]
        (out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")

    tcl = [f"set mesh_width {args.mesh_width:.3f}",
           f"set mesh_spacing {spacing:.3f}",
           f"set mesh_pitch {args.mesh_pitch:.3f}"] + mesh
    (out / "mesh.tcl").write_text("\n".join(tcl) + "\n")
    (out / "bumps.json").write_text(json.dumps({"pad": args.pad, "bumps": bumps}, indent=1) + "\n")
    print(f"{columns} x {rows} bumps, {sum(1 for b in bumps if b[0] == 'VDD')} VDD and {sum(1 for b in bumps if b[0] == 'VSS')} VSS")


if __name__ == "__main__":
    main()
