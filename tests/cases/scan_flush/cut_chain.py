#!/usr/bin/env python3
# =============================================================================
# cut_chain.py : copy of a scan netlist with one chain cut
# =============================================================================
"""Ties the scan-in pin of the middle flop of one chain low, in a copy of a
level's own netlist.

  cut_chain.py --top l2_slice --chain 7 GOOD.v OUT.v
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("good")
    parser.add_argument("out")
    args = parser.parse_args()

    design = netlist.load([args.good], args.top)
    chains, _ = netlist.trace_chains(design)
    chain = next(chain for chain in chains if chain.index == args.chain)
    flop = chain.flops[len(chain.flops) // 2]

    text = Path(args.good).read_text()
    written = re.escape(flop) + (r"\s" if flop.startswith("\\") else r"\b")
    instance = re.compile(r"(\b\w+_ASAP7_75t_\w+\s+" + written + r".*?\);)", re.S)
    found = instance.search(text)
    if not found:
        raise SystemExit(f"cut_chain.py: {flop} not found in {args.good}")
    cut, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", found.group(1))
    if count != 1:
        raise SystemExit(f"cut_chain.py: {flop} has {count} SI connections")
    header = f"// written by tests/cases/scan_flush/cut_chain.py: chain {args.chain} cut at the SI pin of {flop}\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(header + text[:found.start()] + cut + text[found.end():])
    print(f"cut_chain.py: chain {args.chain} cut at {flop}, flop {len(chain.flops) // 2 + 1} of {len(chain.flops)}")


if __name__ == "__main__":
    main()
