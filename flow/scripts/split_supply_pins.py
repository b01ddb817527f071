#!/usr/bin/env python3
# =============================================================================
# split_supply_pins.py : the slice abstract's supply straps as one piece a crossing
# =============================================================================
"""Rewrites the slice's abstract LEF in place so that each supply pin rectangle
on the strap layer is given as abutting pieces, cut at a fixed pitch.

The metal is the same: the pieces abut and cover each strap exactly. The
cluster's static drop analysis (OpenROAD's PSM, which sign-off runs) joins a
block's supply current to the centre of each pin rectangle, so a strap given
as one rectangle takes the whole slice's current at the slice's middle; given
as one piece for each crossing of the cluster's M7 straps, the current enters
where it enters the slice in the layout, through the via at each crossing.
The cuts lie halfway between the cluster's strap pairs, so that no via
straddles a cut.

  split_supply_pins.py LEF --layer M6 --pitch 10.8 --first-cut 2.424 [--pins VDD VSS]

A file that the script split already with the same arguments is left as it
is, since ORFS does not write the abstract again while it is up to date.
Exits with an error if it was split with other arguments, if a named pin has
no rectangle on the layer, or if a line inside a named pin cannot be read.
"""

import argparse
import re
import sys

MARK = "# supply pins split by flow/scripts/split_supply_pins.py"
RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def cuts(x0, x1, pitch, first):
    """Cut positions strictly inside (x0, x1)."""
    k = -((first - x0) // pitch)
    out = []
    x = first + k * pitch
    while x <= x0 + 1e-9:
        x += pitch
    while x < x1 - 1e-9:
        out.append(round(x, 4))
        x += pitch
    return out


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("lef")
    ap.add_argument("--layer", required=True)
    ap.add_argument("--pitch", type=float, required=True)
    ap.add_argument("--first-cut", type=float, required=True)
    ap.add_argument("--pins", nargs="+", default=["VDD", "VSS"])
    args = ap.parse_args()
    if args.pitch <= 0:
        sys.exit("split_supply_pins: pitch must be positive")

    mark = f"{MARK}: {args.layer} {args.pitch} {args.first_cut} {' '.join(args.pins)}"
    with open(args.lef) as f:
        lines = f.read().split("\n")
    marks = [line.strip() for line in lines if line.strip().startswith(MARK)]
    if marks == [mark]:
        print(f"split_supply_pins: {args.lef} was split already with these arguments")
        return
    if marks:
        sys.exit(f"split_supply_pins: {args.lef} was split with other arguments: '{marks[0]}'")

    out = []
    pin = None
    layer = None
    found = {name: 0 for name in args.pins}
    pieces = {name: 0 for name in args.pins}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1] if words[1] in found else None
            layer = None
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"] and layer == args.layer:
            m = RECT.match(line)
            if not m:
                sys.exit(f"split_supply_pins: {args.lef}:{number}: cannot read '{line.strip()}'")
            indent = m.group(1)
            x0, y0, x1, y1 = (float(v) for v in m.groups()[1:])
            found[pin] += 1
            edges = [x0] + cuts(x0, x1, args.pitch, args.first_cut) + [x1]
            for a, b in zip(edges, edges[1:]):
                out.append(f"{indent}RECT  {a:.4f} {y0:.4f} {b:.4f} {y1:.4f} ;")
                pieces[pin] += 1
            continue
        out.append(line)

    missing = [name for name, count in found.items() if count == 0]
    if missing:
        sys.exit(f"split_supply_pins: no {args.layer} rectangle on pin(s) {' '.join(missing)} in {args.lef}")
    out.insert(0, mark)
    with open(args.lef, "w") as f:
        f.write("\n".join(out))
    for name in args.pins:
        print(f"split_supply_pins: {name}: {found[name]} rectangles on {args.layer} into {pieces[name]} pieces")


if __name__ == "__main__":
    main()
