#!/usr/bin/env python3
# =============================================================================
# slvt_share.py : share of SLVT cells in a gate netlist
# =============================================================================
"""Counts the standard cells of a netlist by threshold voltage and holds the
SLVT share (cells named *_ASAP7_75t_SL) to the limit.

Counted: every standard-cell instance under the top module, over the modules
that the given netlists define, tie cells and clock buffers included. Not
counted: tap, filler and decap cells, and macros (SRAMs, and a slice that is
given only as an instance of a module no netlist defines).

  slvt_share.py --top l2_slice --netlist 6_final.v
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

LIMIT = 0.25
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(modules, name, counts, macros):
    for master, _, _ in modules[name].instances:
        if master in modules:
            count(modules, master, counts, macros)
            continue
        found = CELL.search(master)
        if not found:
            macros[master] += 1
        elif master.startswith(PHYSICAL):
            macros[master.split("_")[0]] += 1
        else:
            counts[found.group(1)] += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    label = f"slvt-share {args.top}:"
    counts, macros = Counter(), Counter()
    try:
        missing = [path for path in args.netlist if not Path(path).is_file()]
        if missing:
            raise FileNotFoundError(f"missing {', '.join(missing)}")
        modules = netlist.read_verilog(args.netlist)
        if args.top not in modules:
            raise ValueError(f"no module {args.top}")
        count(modules, args.top, counts, macros)
        total = sum(counts.values())
        if not total:
            raise ValueError("no standard cell found")
    except (OSError, ValueError) as error:
        print(f"{label} FAIL, the check could not run: {error}")
        return 1

    print("  " + ", ".join(f"{vt} {counts[vt]}" for vt in ("R", "L", "SL", "SRAM")) +
          f"; not counted: {', '.join(f'{n} {m}' for m, n in sorted(macros.items())) or 'nothing'}")
    share = counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{label} {verdict}, {counts['SL']} of {total} standard cells are SLVT "
          f"({100 * share:.1f}%, limit {100 * args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
