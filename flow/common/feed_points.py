#!/usr/bin/env python3
# ============================================================================
# feed_points.py : partition supply feeds where the top's M7 crosses M6
# ============================================================================

import argparse
import re
from pathlib import Path

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """Units, die size, placed components and supply stripes by net and layer."""
    units, die, components, stripes = 1000, None, {}, {}
    net, section = None, None
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
        elif re.match(r"^(COMPONENTS|SPECIALNETS)\b", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS" and (match := COMPONENT.match(line)):
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
        elif section == "SPECIALNETS":
            if match := re.match(r"^\s*-\s+(\S+)", line):
                net = match.group(1)
            for match in STRIPE.finditer(line):
                layer, width, x0, y0, x1, y1 = match.groups()
                stripes.setdefault((net, layer), []).append((int(width), int(x0), int(y0), int(x1), int(y1)))
    return units, die, components, stripes


def strap_centres(top_stripes, net, placement, width, scale):
    """Centres of the top's M7 straps of a net in a partition's own frame; FN mirrors about the y axis."""
    _, origin_x, _, orient = placement
    centres = []
    for _, x0, _, x1, _ in top_stripes.get((net, "M7"), []):
        x = (x0 + x1) / 2 * scale - origin_x * scale
        centres.append(width - x if orient == "FN" else x)
    return sorted(centres)


def main():
    parser = argparse.ArgumentParser(description="Feed points of a partition where the top's M7 straps cross its M6 straps.")
    parser.add_argument("--top", required=True, help="the top's DEF with its grid and placed partitions")
    parser.add_argument("--instance", required=True, help="the partition's instance in the top")
    parser.add_argument("--partition", required=True, help="the partition's DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_units, _, components, top_stripes = read_def(args.top)
    units, (width, _), _, stripes = read_def(args.partition)
    scale = units / top_units
    master, _, _, orient = components[args.instance]
    name = Path(args.out).name

    lines = ["# " + "=" * 76,
             f"# {name} : supply feed points of the {master} partition",
             "# " + "=" * 76,
             "",
             f"# Where the top's M7 straps cross the M6 straps of {args.instance} ({orient}), in the",
             "# partition's own frame."]
    for net in ("VDD", "VSS"):
        centres = strap_centres(top_stripes, net, components[args.instance], width, scale)
        for other, placement in sorted(components.items()):
            if placement[0] != master or other == args.instance:
                continue
            shift = max(abs(a - b) for a, b in zip(centres, strap_centres(top_stripes, net, placement, width, scale)))
            if shift > 0:
                lines.append(f"# {other} ({placement[3]}) meets the {net} straps up to {shift / units:.3f} um from these.")
    lines.append("[power]")
    for net in ("VDD", "VSS"):
        centres = strap_centres(top_stripes, net, components[args.instance], width, scale)
        points = []
        for _, x0, y0, x1, _ in sorted(stripes.get((net, "M6"), []), key=lambda stripe: stripe[2]):
            points += [(x / units, y0 / units) for x in centres if min(x0, x1) <= x <= max(x0, x1)]
        rows = [", ".join(f'["M6", {x:.3f}, {y:.3f}]' for x, y in points[i:i + 4]) for i in range(0, len(points), 4)]
        lines.append(f"sources.{net} = [\n    " + ",\n    ".join(rows) + ",\n]")
        print(f"{args.instance} {net}: {len(points)} feed points")
    text = "\n".join(lines) + "\n"
    out = Path(args.out)
    if not out.exists() or out.read_text() != text:
        out.write_text(text)


if __name__ == "__main__":
    main()
