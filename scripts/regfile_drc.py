#!/usr/bin/env python3
# =============================================================================
# regfile_drc.py : flow deck on the slice's register-file windows
# =============================================================================
"""Cut the slice GDS around each register file and run the flow's KLayout
deck on the cuts, as the cluster sees them: the macros have no layout, so
their pins are absent and every shape of the slice's own grid is judged.

Fails on any M4.W.3 marker, on a GDS without register files, and on a deck
run that does not finish.
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

DECK = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc"
MARGIN_UM = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same database, for the macro places")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rule", default="M4.W.3")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # register-file places from the DEF
    units, places = 1000, []
    size = (8.360, 28.000)
    for line in Path(args.def_file).read_text().splitlines():
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = int(words[3])
        if len(words) > 2 and words[0] == "-" and words[2] == "fakeregfile_64x64":
            at = words.index("(")
            x, y, orient = int(words[at + 1]) / units, int(words[at + 2]) / units, words[at + 4]
            wide, tall = size if orient in ("N", "S", "FN", "FS") else size[::-1]
            places.append((words[1], x, y, x + wide, y + tall))
    if not places:
        print(f"regfile_drc: FAIL no fakeregfile_64x64 in {args.def_file}")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    total = 0
    for index, (name, x1, y1, x2, y2) in enumerate(places):
        box = db.DBox(x1 - MARGIN_UM, y1 - MARGIN_UM, x2 + MARGIN_UM, y2 + MARGIN_UM)
        clip = layout.clip(top.cell_index(), box)
        clip_layout = db.Layout()
        clip_layout.dbu = layout.dbu
        target = clip_layout.create_cell(f"regfile_{index}")
        target.copy_tree(layout.cell(clip))
        gds = out / f"regfile_{index}.gds"
        report = out / f"regfile_{index}.lyrdb"
        clip_layout.write(str(gds))
        run = subprocess.run(["klayout", "-b", "-r", str(DECK), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                             capture_output=True, text=True, timeout=1800)
        (out / f"regfile_{index}.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0 or not report.exists():
            print(f"regfile_drc: FAIL the deck did not finish on {gds} (exit {run.returncode})")
            return 1
        tree = ElementTree.parse(report)
        count = sum(1 for item in tree.iter("item") if (item.findtext("category") or "").strip("'") == args.rule)
        total += count
        print(f"regfile_drc: {name} at ({x1:.3f}, {y1:.3f}) um: {count} {args.rule} markers")

    if total:
        print(f"regfile_drc: FAIL {total} {args.rule} markers on {len(places)} register files")
        return 1
    print(f"regfile_drc: PASS no {args.rule} marker on {len(places)} register files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
