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
    parser.add_argument("--feed-step", type=float, required=True, help="spacing of the sign-off feed points along a strap")
    parser.add_argument("--voltage", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.pitch % args.mesh_pitch > 1e-6:
        raise SystemExit("the mesh pitch must divide the bump pitch, so that every bump sits alike on the mesh")
    if args.mesh_pitch / 4 > args.pad / 2:
        raise SystemExit("at this mesh pitch a pad can miss every strap of its own rail")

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
    # Each rail's straps stand a quarter of the mesh pitch either side of a bump's centre line, so that every pad
    # covers straps of its own rail on M8 and M9.
    quarter = args.mesh_pitch / 4
    half_width = args.mesh_width / 2
    m9_vdd = (first_x - quarter - half_width - core_x) % args.mesh_pitch
    m8_vdd = (first_y - quarter - half_width - core_y) % args.mesh_pitch
    spacing = args.mesh_pitch / 2 - args.mesh_width

    # The grid generator puts a strap's centre line, not its edge, at the offset, so the straps stand half a
    # width west and south of the quarter-pitch places above: at a 10 um mesh pitch a bump's straps lie 3.5 and
    # 6.5 um either side of it, still inside its pad. The feed points lie on those centre lines. (In the top's second
    # whole sign-off run, points put half a width further on lay on the straps' edges and the IR check read them
    # as on no wire.)
    def strap_centres(net, axis_first, core_origin, limit):
        offset = (m9_vdd if axis_first == "x" else m8_vdd) + (0 if net == "VDD" else args.mesh_pitch / 2)
        centre = core_origin + offset
        while centre < limit:
            yield centre
            centre += args.mesh_pitch

    # SOURCES
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    toml = ["[power]"]
    for net in ("VDD", "VSS"):
        volts = args.voltage if net == "VDD" else 0.0
        lines = [f"{x:.3f}, {y:.3f}, {args.pad:.3f}, {volts:.3f}" for name, x, y in bumps if name == net]
        (out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
        points = []
        for name, x, y in bumps:
            if name != net:
                continue
            for strap in strap_centres(net, "x", core_x, die_width):
                if abs(strap - x) <= args.pad / 2:
                    steps = int(args.pad / args.feed_step)
                    for index in range(steps + 1):
                        points.append(f'["M9", {strap:.3f}, {y - args.pad / 2 + index * args.feed_step:.3f}]')
        toml.append(f"sources.{net} = [\n  " + ",\n  ".join(points) + ",\n]")
    (out / "power_sources.toml").write_text("\n".join(toml) + "\n")

    tcl = [f"set mesh_width {args.mesh_width:.3f}",
           f"set mesh_spacing {spacing:.3f}",
           f"set mesh_pitch {args.mesh_pitch:.3f}",
           f"set m9_offset {m9_vdd:.3f}",
           f"set m8_offset {m8_vdd:.3f}"]
    (out / "mesh.tcl").write_text("\n".join(tcl) + "\n")
    (out / "bumps.json").write_text(json.dumps({"pad": args.pad, "bumps": bumps}, indent=1) + "\n")
    print(f"{columns} x {rows} bumps, {sum(1 for b in bumps if b[0] == 'VDD')} VDD and {sum(1 for b in bumps if b[0] == 'VSS')} VSS")


if __name__ == "__main__":
    main()
