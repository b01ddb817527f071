#!/usr/bin/env python3
# =============================================================================
# chain_length.py : scan chain length, clock domain and ends
# =============================================================================
"""Traces every scan chain of a gate netlist from scan_in to scan_out and holds
it to the chain limit, to one clock domain, and to an end that is not a
synchronizer's first stage. Every flop must lie on a chain.

  chain_length.py --top l2_slice --netlist 6_final.v
  chain_length.py --top nettle_l2 --netlist top/6_final.v --netlist slice/6_final.v
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

CHAIN_LIMIT = 250


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--limit", type=int, default=CHAIN_LIMIT)
    args = parser.parse_args()

    label = f"chain-length {args.top}:"
    try:
        missing = [path for path in args.netlist if not Path(path).is_file()]
        if missing:
            raise FileNotFoundError(f"missing {', '.join(missing)}")
        design = netlist.load(args.netlist, args.top)
        chains, orphans = netlist.trace_chains(design)
    except (OSError, ValueError) as error:
        print(f"{label} FAIL, the check could not run: {error}")
        return 1

    faults = []
    for chain in chains:
        length = len(chain.flops)
        domains = sorted({str(design.clock_source(design.net_of(flop, "CLK"))) for flop in chain.flops})
        if chain.fault:
            faults.append(f"{chain.name} {chain.fault}")
        if length > args.limit:
            faults.append(f"{chain.name} holds {length} flops, limit {args.limit}")
        if len(domains) > 1 or "None" in domains:
            faults.append(f"{chain.name} is clocked from {', '.join(domains)}")
        if chain.flops and netlist.is_sync_first_stage(chain.flops[-1]):
            faults.append(f"{chain.name} ends on synchronizer first stage {chain.flops[-1]}")
        print(f"  chain {chain.index:3d}  {length:4d} flops  clock {','.join(domains):8s}  "
              f"last {chain.flops[-1] if chain.flops else '-'}")
    if orphans:
        faults.append(f"{len(orphans)} flops on no chain, such as {orphans[0]}")
    if not chains:
        faults.append("no scan_in port reaches a scan flop")

    for line in faults:
        print(f"  {line}")
    longest = max((len(chain.flops) for chain in chains), default=0)
    flops = sum(len(chain.flops) for chain in chains)
    figure = f"{len(chains)} chains, {flops} flops, longest {longest} (limit {args.limit})"
    print(f"{label} {'FAIL' if faults else 'PASS'}, {figure}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
