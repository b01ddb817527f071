#!/usr/bin/env python3
# =============================================================================
# reset_x.py : four-state check of control outputs after reset
# =============================================================================
"""Simulates a level's RTL in Icarus (four-state) with every input but the
clocks and resets held low, and fails when a listed control output is X or Z
once reset has acted: from 60 core cycles into reset until 200 core cycles
after its release. The RTL is used, since Icarus reads it; macros take their
models in sim/ and the clock gate the kit's ICGx1 model.

  reset_x.py --level nettle_l2 [--rtl-root DIR] --out build/checks/reset_x
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import netlist  # noqa: E402

CORE_NS = 1.111
APB_NS = 10.0
CHECK_FROM_CYCLES = 60
RESET_CYCLES = 150
AFTER_CYCLES = 200

# Control outputs: handshakes, status strobes and the scan outputs. The last
# bits travel with their beat and mean nothing while valid is low, so they are
# not listed.
CONTROLS = {
    "l2_slice": ["req_ready", "rsp_valid", "lnk_req_valid", "lnk_rsp_valid", "lnk_prb_ready", "lnk_gnt_ready",
                 "sweep_done", "evt_request", "evt_stale_grant", "evt_unexpected", "scan_out"],
    "nettle_l2": ["req_ready", "rsp_valid", "lnk_req_valid", "lnk_rsp_valid", "lnk_prb_ready", "lnk_gnt_ready",
                  "apb_pready", "apb_pslverr", "scan_out"],
}
CLOCKS = {"clk": CORE_NS, "apb_clk": APB_NS}
RESETS = ("rst_n", "apb_rst_n")


def ports_of(path, module):
    text = Path(path).read_text()
    header = re.search(rf"module\s+{module}\b.*?\((.*?)\);", text, re.S).group(1)
    return re.findall(r"^\s*(input|output)\s+logic\b[^;\n]*?(\w+)\s*,?\s*(?://.*)?$", header, re.M)


def testbench(out, level, ports):
    names = {name for _, name in ports}
    connections = []
    for direction, name in ports:
        if direction == "output":
            connections.append(f"    .{name}()")
        elif name in CLOCKS or name in RESETS:
            connections.append(f"    .{name}({name})")
        else:
            connections.append(f"    .{name}('0)")
    clocks = "\n".join(f"  reg {name} = 1'b0;\n  always #{period / 2:.4f} {name} = ~{name};"
                       for name, period in CLOCKS.items() if name in names)
    resets = "\n".join(f"  reg {name} = 1'b0;" for name in RESETS if name in names)
    release = "\n".join(f"    {name} = 1'b1;" for name in RESETS if name in names)
    checks = "\n".join(f"      if ((^dut.{name}) === 1'bx) $display(\"XZ %0d {name} %b\", cycle, dut.{name});"
                       for name in CONTROLS[level])
    ports_text = ",\n".join(connections)
    text = f"""`timescale 1ns/1ps
module reset_x_tb;
{clocks}
{resets}
  integer cycle = 0;
  integer checked = 0;

  {level} dut (
{ports_text}
  );

  // Reset is released between core clock edges, a quarter period after a falling edge.
  initial begin
    #({RESET_CYCLES * CORE_NS + CORE_NS / 4:.4f});
{release}
  end

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle >= {CHECK_FROM_CYCLES}) begin
      checked = checked + 1;
{checks}
    end
    if (cycle == {RESET_CYCLES + AFTER_CYCLES}) begin
      $display("CHECKED %0d", checked);
      $finish;
    end
  end
endmodule
"""
    path = out / "reset_x_tb.sv"
    path.write_text(text)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=sorted(CONTROLS))
    parser.add_argument("--rtl-root", default=str(ROOT))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    rtl_root = Path(args.rtl_root).resolve()
    label = f"reset-x {args.level}:"
    try:
        design = json.loads((ROOT / "designs" / "nettle_l2.json").read_text())
        sources = [path for pattern in design["files"] for path in sorted(rtl_root.glob(pattern))]
        if not sources or not (rtl_root / "rtl" / f"{args.level}.sv").is_file():
            raise FileNotFoundError(f"no RTL of {args.level} under {rtl_root}")
        ports = ports_of(rtl_root / "rtl" / f"{args.level}.sv", args.level)
        missing = set(CONTROLS[args.level]) - {name for direction, name in ports if direction == "output"}
        if missing:
            raise ValueError(f"no output {', '.join(sorted(missing))} in the RTL")
        bench = testbench(out, args.level, ports)
        models = sorted((ROOT / "sim").glob("*.sv")) + [netlist.PLATFORM / "verilog" / "stdcell" /
                                                         "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
        build = subprocess.run(["iverilog", "-g2012", "-o", str(out / "reset_x.vvp"), "-s", "reset_x_tb",
                                str(bench), *map(str, sources), *map(str, models)], capture_output=True, text=True)
        (out / "iverilog.log").write_text(build.stdout + build.stderr)
        if build.returncode:
            raise RuntimeError(f"iverilog failed, see {out / 'iverilog.log'}")
        run = subprocess.run(["vvp", "-n", str(out / "reset_x.vvp")], capture_output=True, text=True, timeout=1800)
        (out / "vvp.log").write_text(run.stdout + run.stderr)
        done = re.search(r"^CHECKED (\d+)$", run.stdout, re.M)
        if run.returncode or not done:
            raise RuntimeError(f"the simulation did not finish, see {out / 'vvp.log'}")
    except (OSError, ValueError, RuntimeError, AttributeError, subprocess.SubprocessError) as error:
        print(f"{label} FAIL, the check could not run: {error}")
        return 1

    first = {}
    for cycle, name, value in re.findall(r"^XZ (\d+) (\S+) (\S+)$", run.stdout, re.M):
        first.setdefault(name, (int(cycle), value))
    for name, (cycle, value) in sorted(first.items(), key=lambda item: item[1][0]):
        phase = "in reset" if cycle <= RESET_CYCLES else f"{cycle - RESET_CYCLES} cycles after release"
        print(f"  {name} is {value} at core cycle {cycle} ({phase})")
    figure = (f"{len(CONTROLS[args.level]) - len(first)} of {len(CONTROLS[args.level])} control outputs known "
              f"over {done.group(1)} core cycles, from cycle {CHECK_FROM_CYCLES} of reset to {AFTER_CYCLES} after release")
    print(f"{label} {'FAIL' if first else 'PASS'}, {figure}")
    return 1 if first else 0


if __name__ == "__main__":
    sys.exit(main())
