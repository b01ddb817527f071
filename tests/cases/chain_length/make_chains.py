#!/usr/bin/env python3
# =============================================================================
# make_chains.py : small scan netlist with one bad chain
# =============================================================================
"""Writes a netlist of three scan chains of 10 flops, one of which is made bad:

  long   chain 0 holds 251 flops
  mixed  chain 1 takes its last flop from apb_clk
  sync   chain 2 ends on a flop named u_sync.sync_stage1

  make_chains.py {long,mixed,sync} OUT.v
"""

import argparse
from pathlib import Path

FLOP = "SDFHx1_ASAP7_75t_R"
GATE = "AND2x2_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=["long", "mixed", "sync"])
    parser.add_argument("out")
    args = parser.parse_args()

    lengths = [251 if args.fault == "long" else 10, 10, 10]
    lines = [f"// written by tests/cases/chain_length/make_chains.py {args.fault}",
             "module chain_test (clk, apb_clk, scan_en, scan_in, scan_out);",
             "  input clk;", "  input apb_clk;", "  input scan_en;",
             "  input [2:0] scan_in;", "  output [2:0] scan_out;"]
    for chain, length in enumerate(lengths):
        previous = f"scan_in[{chain}]"
        for position in range(length):
            last = position == length - 1
            name = f"chain{chain}_flop{position}"
            clock = "clk"
            if last and chain == 1 and args.fault == "mixed":
                clock = "apb_clk"
            if last and chain == 2 and args.fault == "sync":
                name = "\\u_sync.sync_stage1 "
            output = f"chain{chain}_q{position}"
            lines.append(f"  wire {output};")
            lines.append(f"  {FLOP} {name} (.CLK({clock}), .D(1'b0), .SE(scan_en), .SI({previous}), .QN({output}));")
            previous = output
        lines.append(f"  {GATE} scan_out_gate_{chain} (.A({previous}), .B(scan_en), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
