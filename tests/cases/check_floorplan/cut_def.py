#!/usr/bin/env python3
# =============================================================================
# cut_def.py : small bad-input DEF from a placed slice DEF
# =============================================================================
"""Keep a placed DEF's outline, pins and macros, and move one pin to another edge.

  cut_def.py PLACED.def OUT.def --pin req_valid --edge north
"""

import argparse
import re
from pathlib import Path

MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("placed")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--edge", required=True, choices=["north", "south", "east", "west"])
    args = parser.parse_args()

    text = Path(args.placed).read_text()
    head = text[:text.index("\nCOMPONENTS")]
    head = re.sub(r"\nROW .*?;", "", head)
    head = re.sub(r"\nTRACKS .*?;", "", head)
    head = re.sub(r"\nGCELLGRID .*?;", "", head)
    head = re.sub(r"\nVIAS \d+ ;.*?END VIAS", "", head, flags=re.S)
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", head).groups()]

    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    macros = [line for line in components.splitlines() if any(f" {name} " in line for name in MACROS)]

    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M).group(1)
    entries = [entry + ";" for entry in pins.split(";") if entry.strip()]
    moved = []
    for entry in entries:
        if re.match(rf"\s*- {re.escape(args.pin)} ", entry):
            x, y = {"north": ((die[0] + die[2]) // 2, die[3]), "south": ((die[0] + die[2]) // 2, die[1]),
                    "west": (die[0], (die[1] + die[3]) // 2), "east": (die[2], (die[1] + die[3]) // 2)}[args.edge]
            entry = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \) (\S+)", f"+ PLACED ( {x} {y} ) S", entry)
            moved.append(args.pin)
        moved.append(entry)
    if args.pin not in moved:
        raise SystemExit(f"cut_def.py: no pin {args.pin}")
    moved.remove(args.pin)

    header = f"# written by tests/cases/check_floorplan/cut_def.py from a placed l2_slice DEF: {args.pin} moved to the {args.edge} edge\n"
    body = [head, f"COMPONENTS {len(macros)} ;", *macros, "END COMPONENTS",
            f"PINS {len(moved)} ;", *[entry.strip("\n") for entry in moved], "END PINS", "END DESIGN", ""]
    Path(args.out).write_text(header + "\n".join(body))


if __name__ == "__main__":
    main()
