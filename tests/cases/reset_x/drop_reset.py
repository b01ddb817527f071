#!/usr/bin/env python3
# =============================================================================
# drop_reset.py : RTL copy with one flop's reset removed
# =============================================================================
"""Copies rtl/ and removes the reset assignment of one register, by default
req_ready in the slice's request input.

  drop_reset.py OUT_ROOT [--file rtl/slice/req_in.sv --signal req_ready]
"""

import argparse
import re
import shutil
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out")
    parser.add_argument("--file", default="rtl/slice/req_in.sv")
    parser.add_argument("--signal", default="req_ready")
    args = parser.parse_args()

    out = Path(args.out)
    shutil.rmtree(out / "rtl", ignore_errors=True)
    shutil.copytree(ROOT / "rtl", out / "rtl")
    path = out / args.file
    lines = path.read_text().splitlines(keepends=True)
    assignment = re.compile(rf"^\s*{re.escape(args.signal)}\s*<=")
    for number, line in enumerate(lines):
        if assignment.match(line):
            reset = next(previous for previous in reversed(lines[:number]) if previous.strip())
            if "rst_n" not in reset:
                raise SystemExit(f"drop_reset.py: the first assignment of {args.signal} is not under a reset")
            del lines[number]
            break
    else:
        raise SystemExit(f"drop_reset.py: no assignment of {args.signal} in {args.file}")
    path.write_text("".join(lines))
    print(f"drop_reset.py: reset of {args.signal} removed from {args.file} (line {number + 1}) in {out}")


if __name__ == "__main__":
    main()
