#!/usr/bin/env python3
# =============================================================================
# scan_flush.py : shift simulation through every scan chain
# =============================================================================
"""Shifts a random pattern through every chain of a gate netlist at once, in
Icarus with the kit's cell models, and checks each scan_out against it.

  scan_flush.py --top l2_slice --netlist 6_final.v --out build/checks/scan_flush
  scan_flush.py --top nettle_l2 --netlist top/6_final.v --netlist slice/6_final.v --out ...
"""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MODELS = netlist.PLATFORM / "verilog" / "stdcell"
MARGIN = 64
PERIOD_NS = 10


def cell_models(out):
    """The kit's RVT models, copied for every threshold voltage.

    Flop outputs get 10 ps in the copy. With zero delay, a flop whose clock
    passes fewer buffers or gates than its neighbour's updates first, and the
    neighbour then shifts in the new bit in the same edge."""
    sources = sorted(MODELS.glob("asap7sc7p5t_*_RVT_*.v")) + [MODELS / "empty.v"]
    if len(sources) < 6:
        raise FileNotFoundError(f"cell models missing in {MODELS}")
    text = "\n".join(path.read_text() for path in sources)
    text, delayed = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
    if not delayed:
        raise ValueError("no flop output found in the cell models to delay")
    primitives = re.compile(r"^primitive .*?^endprimitive", re.S | re.M)
    copies = [text] + [primitives.sub("", text).replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") for vt in ("L", "SL")]
    path = out / "cells.v"
    path.write_text("\n".join(copies))
    return path


def testbench(out, design, clocks, width, cycles):
    inputs = [port for port in design.top.order if design.top.ports[port] == "input"]
    connections = []
    for port in inputs:
        if port in clocks:
            connections.append(f"    .{port}(clock)")
        elif port == "scan_en":
            connections.append(f"    .{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f"    .{port}(scan_in)")
        else:
            connections.append(f"    .{port}('0)")
    connections.append("    .scan_out(scan_out)")
    ports = ",\n".join(connections)
    text = f"""`timescale 1ns/10ps
module scan_flush_tb;
  reg              clock = 1'b0;
  reg  [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg  [{width - 1}:0] pattern [0:{cycles - 1}];
  integer          cycle;

  {design.top.name} dut (
{ports}
  );

  initial begin
    $readmemb("{out / 'pattern.mem'}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{PERIOD_NS / 2 - 1} $display("OUT %b", scan_out);
      #1 clock = 1'b1;
      #{PERIOD_NS / 2} clock = 1'b0;
    end
    $finish;
  end
endmodule
"""
    path = out / "scan_flush_tb.v"
    path.write_text(text)
    return path


def observed(bits, pattern, lag):
    """Parity with which bits repeat the pattern after lag cycles, or None."""
    for parity in (0, 1):
        if all(bits[s] == str(pattern[s - lag] ^ parity) for s in range(lag, len(bits))):
            return parity
    return None


def describe(bits, pattern):
    for lag in range(1, len(bits) - MARGIN // 2):
        parity = observed(bits, pattern, lag)
        if parity is not None:
            return f"scan_out repeats scan_in after {lag} cycles{', inverted' if parity else ''}"
    tail = set(bits[-MARGIN:])
    return f"scan_out holds {tail.pop()}" if len(tail) == 1 else "scan_out does not repeat scan_in"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    label = f"scan-flush {args.top}:"
    try:
        missing = [path for path in args.netlist if not Path(path).is_file()]
        if missing:
            raise FileNotFoundError(f"missing {', '.join(missing)}")
        design = netlist.load(args.netlist, args.top)
        chains, _ = netlist.trace_chains(design)
        if not chains:
            raise ValueError("no scan_in port reaches a scan flop")
        width = len(design.top.port_bits("scan_out"))
        clocks = {design.clock_source(design.net_of(flop, "CLK")) for chain in chains for flop in chain.flops}
        clocks.discard(None)
        longest = max(len(chain.flops) for chain in chains)
        cycles = longest + MARGIN

        # Stimulus
        generator = random.Random(args.seed)
        pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
        (out / "pattern.mem").write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in pattern))

        # Simulation
        models = cell_models(out)
        bench = testbench(out, design, clocks, width, cycles)
        macros = sorted((ROOT / "sim").glob("*.sv"))
        sources = [str(p) for p in [bench, models, *macros]] + [str(Path(p).resolve()) for p in args.netlist]
        build = subprocess.run(["iverilog", "-g2012", "-o", str(out / "flush.vvp"), "-s", "scan_flush_tb", *sources],
                               capture_output=True, text=True)
        (out / "iverilog.log").write_text(build.stdout + build.stderr)
        if build.returncode:
            raise RuntimeError(f"iverilog failed, see {out / 'iverilog.log'}")
        run = subprocess.run(["vvp", "-n", str(out / "flush.vvp")], capture_output=True, text=True, timeout=3600)
        (out / "vvp.log").write_text(run.stdout + run.stderr)
        rows = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("OUT ")]
        if run.returncode or len(rows) != cycles:
            raise RuntimeError(f"simulation gave {len(rows)} of {cycles} cycles, see {out / 'vvp.log'}")
    except (OSError, ValueError, RuntimeError, subprocess.SubprocessError) as error:
        print(f"{label} FAIL, the check could not run: {error}")
        return 1

    # Comparison
    failed = []
    for chain in chains:
        column = width - 1 - chain.index
        bits = [row[column] for row in rows]
        stimulus = [row[chain.index] for row in pattern]
        length = len(chain.flops)
        if chain.fault is None and observed(bits, stimulus, length) == chain.inversions % 2:
            continue
        traced = f"traced {length} flops" + (f", chain {chain.fault}" if chain.fault else "")
        failed.append(f"{chain.name} does not flush: {describe(bits, stimulus)} ({traced})")
    for line in failed:
        print(f"  {line}")
    flushed = len(chains) - len(failed)
    figure = f"{flushed} of {len(chains)} chains flush, longest {longest} flops, {cycles} shift cycles"
    if len(chains) != width:
        failed.append(f"{len(chains)} chains traced for {width} scan_out bits")
        print(f"  {failed[-1]}")
    print(f"{label} {'FAIL' if failed else 'PASS'}, {figure}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
