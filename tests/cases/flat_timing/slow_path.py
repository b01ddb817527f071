#!/usr/bin/env python3
# =============================================================================
# slow_path.py : slice netlist copy with a buffer chain before one flop
# =============================================================================
"""Puts a chain of buffers in front of the D pin of one flop, in a copy of a
slice netlist written by OpenROAD, so that the flop misses setup at 1.111 ns.

  slow_path.py GOOD.v OUT.v [--flop '*u_req_in.req_ready*'] [--buffers 100]
"""

import argparse
import fnmatch
import re
from pathlib import Path

BUFFER = "BUFx2_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("good")
    parser.add_argument("out")
    parser.add_argument("--flop", default="*u_req_in.req_ready*")
    parser.add_argument("--buffers", type=int, default=100)
    args = parser.parse_args()

    text = Path(args.good).read_text()
    instance = re.compile(r"\b(SDF\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    found = next((m for m in instance.finditer(text) if fnmatch.fnmatch(m.group(2), args.flop)), None)
    if not found:
        raise SystemExit(f"slow_path.py: no scan flop matches {args.flop}")
    data = re.search(r"\.D\(([^()]*)\)", found.group(3))
    if not data:
        raise SystemExit(f"slow_path.py: {found.group(2)} has no D connection")

    nets = [data.group(1).strip()] + [f"slow_path_{k}" for k in range(args.buffers)]
    wires = "".join(f"\n wire {net};" for net in nets[1:])
    added = [f" {BUFFER} slow_path_buffer_{k} (.A({nets[k]}), .Y({nets[k + 1]}));" for k in range(args.buffers)]
    body = found.group(3).replace(data.group(0), f".D({nets[-1]})")
    text = text[:found.start(3)] + body + text[found.end(3):]
    end = text.index("endmodule")
    head = re.search(r"module\s+\S+\s*\(.*?\);", text, re.S).end()
    text = text[:head] + wires + text[head:end] + "\n".join(added) + "\n" + text[end:]
    header = f"// written by tests/cases/flat_timing/slow_path.py: {args.buffers} buffers before the D pin of {found.group(2)}\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(header + text)
    print(f"slow_path.py: {args.buffers} buffers before {found.group(2)}/D")


if __name__ == "__main__":
    main()
