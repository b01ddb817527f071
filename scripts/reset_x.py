#!/usr/bin/env python3
# =============================================================================
# reset_x.py : four-state check of control outputs after reset
# =============================================================================
"""Simulates a level's RTL in Icarus (four-state) from unknown state through
its reset handshake and a short run of reads, writes, atomics, grants and a
probe, and fails when a listed control output is X or Z once reset has acted,
or when the run does not finish its handshake, grants and requests.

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

CHECK_FROM_CYCLES = 60
RESET_CYCLES = 150
AFTER_CYCLES = 1500
BENCH = ROOT / "tests" / "cases" / "reset_x" / "reset_x_tb.sv"

# Control outputs: handshakes, status strobes and the scan outputs. The last
# bits travel with their beat and mean nothing while valid is low, so they are
# not listed.
CONTROLS = {
    "l2_slice": ["req_ready", "rsp_valid", "lnk_req_valid", "lnk_rsp_valid", "lnk_prb_ready", "lnk_gnt_ready",
                 "sweep_done", "evt_request", "evt_stale_grant", "evt_unexpected", "scan_out"],
    "nettle_l2": ["req_ready", "rsp_valid", "lnk_req_valid", "lnk_rsp_valid", "lnk_prb_ready", "lnk_gnt_ready",
                  "apb_pready", "apb_pslverr", "scan_out"],
}

# At the top the slices' own pins are checked as well, because Icarus takes
# the else branch of an if on X, and the top's registers can hide an unknown
# slice output that way.
SLICES = 8
PINS = {
    "l2_slice": CONTROLS["l2_slice"],
    "nettle_l2": CONTROLS["nettle_l2"] + [f"gen_slice[{k}].u_slice.{name}" for k in range(SLICES)
                                          for name in CONTROLS["l2_slice"]],
}

# Grant channel kinds that the run must deliver
GRANTS = {
    "l2_slice": {0: "S_DATA", 1: "O_DATA", 2: "O_NODATA", 3: "WB_ACK"},
    "nettle_l2": {0: "S_DATA", 1: "O_DATA", 2: "O_NODATA", 3: "WB_ACK", 4: "RESET_ACK"},
}
REQUESTS = 7
LANES = {"l2_slice": 1, "nettle_l2": SLICES}


def output_ports(path, module):
    text = Path(path).read_text()
    header = re.search(rf"module\s+{module}\b.*?\((.*?)\);", text, re.S).group(1)
    return set(re.findall(r"^\s*output\s+logic\b[^;\n]*?(\w+)\s*,?\s*(?://.*)?$", header, re.M))


def controls_include(out, level):
    lines = [f"      if ((^dut.{name}) === 1'bx) $display(\"XZ %0d {name} %b %.3f\", cycle, dut.{name}, $realtime);"
             for name in PINS[level]]
    (out / "reset_x_controls.svh").write_text("\n".join(lines) + "\n")


def shortfalls(level, log):
    missing = []
    if not re.search(r"^HANDSHAKE ", log, re.M):
        missing.append("the reset handshake never completed")
    delivered = {int(kind) for kind in re.findall(r"^GRANT \d+ kind (\d+) ", log, re.M)}
    absent = [name for kind, name in GRANTS[level].items() if kind not in delivered]
    if absent:
        missing.append(f"no {', '.join(absent)} was delivered")
    answered = {int(slice_) for slice_ in re.findall(r"^PROBE_ANSWER \d+ slice (\d+) ", log, re.M)}
    if len(answered) < LANES[level]:
        missing.append(f"{len(answered)} of {LANES[level]} probes were answered")
    responses = re.findall(r"^RESPONSE \d+ lane (\d+) opcode (\d+) ", log, re.M)
    errors = sum(1 for _, opcode in responses if opcode == "3")
    if errors:
        missing.append(f"{errors} requests were answered with RSP_ERROR")
    if not re.search(r"^COMPLETE ", log, re.M):
        missing.append(f"{len(responses)} of {REQUESTS * LANES[level]} requests were answered "
                       f"by core cycle {RESET_CYCLES + AFTER_CYCLES}")
    return missing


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
        missing = set(CONTROLS[args.level]) - output_ports(rtl_root / "rtl" / f"{args.level}.sv", args.level)
        if missing:
            raise ValueError(f"no output {', '.join(sorted(missing))} in the RTL")
        controls_include(out, args.level)
        models = sorted((ROOT / "sim").glob("*.sv")) + [netlist.PLATFORM / "verilog" / "stdcell" /
                                                         "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
        defines = [f"-DRESET_CYCLES={RESET_CYCLES}", f"-DCHECK_FROM={CHECK_FROM_CYCLES}",
                   f"-DAFTER_CYCLES={AFTER_CYCLES}"] + (["-DLEVEL_SLICE"] if args.level == "l2_slice" else [])
        build = subprocess.run(["iverilog", "-g2012", *defines, "-I", str(out), "-o", str(out / "reset_x.vvp"),
                                "-s", "reset_x_tb", *map(str, sources), *map(str, models), str(BENCH)],
                               capture_output=True, text=True)
        (out / "iverilog.log").write_text(build.stdout + build.stderr)
        if build.returncode:
            raise RuntimeError(f"iverilog failed, see {out / 'iverilog.log'}")
        run = subprocess.run(["vvp", "-n", str(out / "reset_x.vvp")], capture_output=True, text=True, timeout=600)
        (out / "vvp.log").write_text(run.stdout + run.stderr)
        done = re.search(r"^CHECKED (\d+)$", run.stdout, re.M)
        if run.returncode or not done:
            raise RuntimeError(f"the simulation did not finish, see {out / 'vvp.log'}")
    except (OSError, ValueError, RuntimeError, AttributeError, subprocess.SubprocessError) as error:
        print(f"{label} FAIL, the check could not run: {error}")
        return 1

    first = {}
    for cycle, name, value, time in re.findall(r"^XZ (\d+) (\S+) (\S+) (\S+)$", run.stdout, re.M):
        first.setdefault(name, (int(cycle), value, float(time)))
    for name, (cycle, value, time) in sorted(first.items(), key=lambda item: item[1][0]):
        phase = "in reset" if cycle <= RESET_CYCLES else f"{cycle - RESET_CYCLES} cycles after release"
        print(f"  {name} is {value} at core cycle {cycle} ({phase}, {time:.1f} ns)")
    incomplete = shortfalls(args.level, run.stdout)
    for line in incomplete:
        print(f"  stimulus: {line}")
    figure = (f"{len(PINS[args.level]) - len(first)} of {len(PINS[args.level])} control outputs known "
              f"over {done.group(1)} core cycles from cycle {CHECK_FROM_CYCLES} of reset")
    if incomplete:
        figure += ", traffic incomplete"
    failed = bool(first or incomplete)
    print(f"{label} {'FAIL' if failed else 'PASS'}, {figure}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
