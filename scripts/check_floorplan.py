#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed design against the floorplan and scan rules
# =============================================================================
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Checks: outline, utilization, keepouts, pins, macros, chains, layers. Each
prints its findings; the script exits 1 when any check fails or cannot run.
"""

import argparse
import gzip
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
HALO = 2.16
CHAIN_LIMIT = 250
SLICE_CHANNEL_MAX = 12.0
TOLERANCE = 0.002


# =============================================================================
# Inputs
# =============================================================================
def read_lefs(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = dict(re.findall(r"PIN (\S+)\s.*?DIRECTION (\w+)", body, re.S))
            block = "CLASS BLOCK" in body
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "block": block}
    return masters


def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "pins": {}, "components": {}, "nets": {}, "special_layers": set()}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not name:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        special = "+ SPECIAL" in entry
        location = (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None
        design["pins"][name.group(1)] = {"at": location, "layers": layers, "special": special}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", found.group(3))
        design["components"][found.group(1)] = {
            "master": found.group(2),
            "at": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", section.group(1)))
    return design


def read_config(level):
    """Exported variables of the level's config.mk and outline.mk."""
    values = {}
    for name in ("config.mk", "outline.mk"):
        for line in (ROOT / "flow" / level / name).read_text().splitlines():
            found = re.match(r"\s*export\s+(\w+)\s*\??:?=\s*(.*?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def synth_cell_area(path, masters):
    text = Path(path).read_text()
    area = float(re.findall(r"Chip area for (?:top )?module '\\?\S+':\s*([\d.]+)", text)[-1])
    for name, master in masters.items():
        if not master["block"]:
            continue
        found = re.search(rf"^\s*(\d+)\s+\S+\s+{re.escape(name)}\s*$", text, re.M)
        if found:
            lib = (PLATFORM / "lib" / "NLDM" / f"{name}.lib").read_text()
            area -= int(found.group(1)) * float(re.search(r"area\s*:\s*([\d.]+)", lib).group(1))
    return area


# =============================================================================
# Geometry
# =============================================================================
def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(box, other):
    return box[0] < other[2] - TOLERANCE and other[0] < box[2] - TOLERANCE and \
        box[1] < other[3] - TOLERANCE and other[1] < box[3] - TOLERANCE


def edge_of(point, die):
    x, y = point
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


# =============================================================================
# Checks
# =============================================================================
class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {name:12s} {text}")
        if not ok:
            self.failed.append(name)


def check_outline(report, design, config, masters, args):
    die = design["die"]
    expected = [float(v) for v in config["DIE_AREA"].split()]
    same = all(abs(a - b) < TOLERANCE for a, b in zip(die, expected))
    report.check("outline", same, f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, outline.mk {expected[2]:.3f} x {expected[3]:.3f}")


def check_utilization(report, design, config, masters, args):
    core = [float(v) for v in config["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                 for c in design["components"].values() if masters[c["master"]]["block"])
    cells = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                for c in design["components"].values() if not masters[c["master"]]["block"])
    placed = (cells + macros) / core_area
    if args.synth_stat:
        start = (synth_cell_area(args.synth_stat, masters) + macros) / core_area
        ok = abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE
        report.check("utilization", ok, f"{100 * start:.1f}% at synthesis against {100 * UTILIZATION:.0f}% "
                     f"(+-{100 * UTILIZATION_TOLERANCE:.0f}), {100 * placed:.1f}% as placed")
    else:
        report.check("utilization", placed < 1.0, f"{100 * placed:.1f}% as placed")


def check_keepouts(report, design, config, masters, args):
    macros = [(name, footprint(c, masters)) for name, c in design["components"].items()
              if masters[c["master"]]["block"] and c["at"]]
    halo = float(config.get("MACRO_ROWS_HALO_X", HALO))
    grown = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for name, b in macros]
    intruders = []
    for name, component in design["components"].items():
        if masters[component["master"]]["block"] or not component["at"]:
            continue
        box = footprint(component, masters)
        for macro, zone in grown:
            if overlaps(box, zone):
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    clashes = [f"{a} on {b}" for i, (a, box) in enumerate(macros) for b, other in macros[i + 1:] if overlaps(box, other)]
    report.check("keepouts", not intruders and not clashes,
                 f"{len(macros)} macros with {halo} um keep-outs, {len(intruders)} cells inside, {len(clashes)} macro overlaps"
                 + "".join(f"\n      {line}" for line in (intruders + clashes)[:10]))


def pin_rules(level, die):
    middle = (die[0] + die[2]) / 2
    if level == "l2_slice":
        return [
            (r"req_", "west", None),
            (r"rsp_", "east", None),
            (r"(lnk_prb_|lnk_gnt_|lnk_req_|rst_n$|enable$|sweep_done$|evt_)", "north", lambda x: x < middle - 0.5),
            (r"lnk_rsp_", "north", lambda x: x > middle + 0.5),
            (r"clk$", "north", lambda x: abs(x - middle) <= 2.0),
            (r"scan_", "south", None),
        ]
    return [
        (r"req_", "west", None),
        (r"rsp_", "east", None),
        (r"lnk_", "north", None),
        (r"(apb_|scan_)", "south", None),
        (r"(clk|rst_n)$", "west", lambda y: abs(y - (die[1] + die[3]) / 2) <= 50.0),
    ]


def check_pins(report, design, config, masters, args):
    die = design["die"]
    wrong = []
    judged = 0
    rules = pin_rules(args.level, die)
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if pin["at"] is None:
            wrong.append(f"{name} is not placed")
            continue
        for pattern, edge, where in rules:
            if re.match(pattern, name):
                judged += 1
                actual = edge_of(pin["at"], die)
                along = pin["at"][0] if edge in ("north", "south") else pin["at"][1]
                if actual != edge:
                    wrong.append(f"{name} is on the {actual} edge, expected {edge}")
                elif where and not where(along):
                    wrong.append(f"{name} at {along:.1f} um lies outside its group on the {edge} edge")
                break
        else:
            wrong.append(f"{name} has no edge rule")
    report.check("pins", judged > 0 and not wrong, f"{judged} signal pins judged, {len(wrong)} misplaced"
                 + "".join(f"\n      {line}" for line in wrong[:20]))


def check_macros(report, design, config, masters, args):
    core = [float(v) for v in config["CORE_AREA"].split()]
    found = defaultdict(list)
    outside = []
    for name, component in design["components"].items():
        if masters[component["master"]]["block"]:
            found[component["master"]].append((component["at"][0], name, component["orient"]))
            box = footprint(component, masters)
            if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or \
                    box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE:
                outside.append(f"{name} leaves the core")
    faults = list(outside)
    if args.level == "l2_slice":
        data = sorted(found["fakeram_256x128"])
        if len(data) != 8:
            faults.append(f"{len(data)} data macros, 8 expected")
        for west, east in zip(data[0::2], data[1::2]):
            if (west[2], east[2]) != ("FN", "N"):
                faults.append(f"bank pair {west[1]} ({west[2]}), {east[1]} ({east[2]}) is not mirrored to face its channel")
        for _, name, orient in found["fakeram7_64x256"]:
            if orient != "FN":
                faults.append(f"{name} is {orient}, its pins must face east (FN)")
        for _, name, orient in found["fakeregfile_64x64"]:
            if orient != "N":
                faults.append(f"{name} is {orient}, its pins must face west to the data path (N)")
        summary = f"{len(data)} data macros in {len(data) // 2} mirrored pairs, tag facing east, queues facing west"
    else:
        slices = sorted((design["components"][name]["at"][1], name) for _, name, _ in found["l2_slice"])
        orients = {design["components"][name]["orient"] for _, name in slices}
        if len(slices) != 8:
            faults.append(f"{len(slices)} slices, 8 expected")
        if len(orients) > 1:
            faults.append(f"slices in {len(orients)} orientations")
        xs = {round(design["components"][name]["at"][0], 3) for _, name in slices}
        if len(xs) > 1:
            faults.append("slices do not stand in one column")
        for (low_y, low), (high_y, high) in zip(slices, slices[1:]):
            gap = high_y - footprint(design["components"][low], masters)[3]
            if gap > SLICE_CHANNEL_MAX + TOLERANCE or gap < 0:
                faults.append(f"channel between {low} and {high} is {gap:.2f} um")
        summary = f"{len(slices)} slices in one column, orientation {','.join(orients)}"
    report.check("macros", not faults, summary + "".join(f"\n      {line}" for line in faults[:20]))


def check_chains(report, design, config, masters, args):
    components = design["components"]
    driven_by = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            elif masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                driven_by[(instance, pin)] = net

    def reach(net):
        """Scan inputs and ports that a net reaches directly, through buffers or through the scan_out gate."""
        scan_inputs, ports, frontier = [], [], [net]
        for _ in range(64):
            onward = []
            for current in frontier:
                for instance, pin in design["nets"].get(current, []):
                    if instance == "PIN":
                        ports.append(pin)
                    elif masters[components[instance]["master"]]["pins"].get(pin) != "INPUT":
                        continue
                    elif pin == "SI":
                        scan_inputs.append(instance)
                    elif re.match(r"(BUF|HB)", components[instance]["master"]) and (instance, "Y") in driven_by:
                        onward.append(driven_by[(instance, "Y")])
                    elif re.match(r"AND2", components[instance]["master"]) and pin == "A" and (instance, "Y") in driven_by:
                        onward.append(driven_by[(instance, "Y")])
            frontier = onward
        return scan_inputs, ports

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    inputs = sorted((p for p in port_net if re.match(r"scan_in(\[\d+\])?$", p)),
                    key=lambda p: int(re.sub(r"\D", "", p) or 0))
    chains, faults, seen = [], [], set()
    for port in inputs:
        target = port.replace("scan_in", "scan_out")
        scan_inputs, ports = reach(port_net[port])
        if not scan_inputs:
            continue
        length = 0
        while True:
            if len(scan_inputs) != 1 or scan_inputs[0] in seen:
                faults.append(f"{port}: the chain forks or loops after {length} flops")
                break
            flop = scan_inputs[0]
            seen.add(flop)
            length += 1
            scan_inputs, ports = reach(driven_by.get((flop, "QN"), ""))
            if target in ports and not scan_inputs:
                break
            if not scan_inputs:
                faults.append(f"{port}: the chain ends at {flop} without reaching {target}")
                break
        chains.append((port, length))
    longest = max((length for _, length in chains), default=0)
    if longest > CHAIN_LIMIT:
        faults.append(f"longest chain holds {longest} flops, limit {CHAIN_LIMIT}")
    if scan_flops - seen:
        faults.append(f"{len(scan_flops - seen)} scan flops are on no chain")
    if not chains:
        faults.append("no chain found")
    report.check("chains", not faults, f"{len(chains)} chains, {len(seen)} flops, longest {longest}"
                 + "".join(f"\n      {line}" for line in faults[:20]))


def check_layers(report, design, config, masters, args):
    limits = tomllib.loads((ROOT / "signoff" / f"{args.level}.limits.toml").read_text())
    top = limits["routing"]["top_layer"]
    supply_top = limits["routing"]["top_supply_layer"]
    faults = []
    for name in ("MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        if LAYERS.index(config[name]) > LAYERS.index(top):
            faults.append(f"{name} = {config[name]} above {top}")
    for name, pin in design["pins"].items():
        bound = supply_top if pin["special"] else top
        for layer in pin["layers"]:
            if LAYERS.index(layer) > LAYERS.index(bound):
                faults.append(f"pin {name} on {layer} above {bound}")
    for layer in design["special_layers"]:
        if LAYERS.index(layer) > LAYERS.index(supply_top):
            faults.append(f"supply wiring on {layer} above {supply_top}")
    report.check("layers", not faults, f"signals up to {config['MAX_ROUTING_LAYER']} of {top}, "
                 f"supplies on {','.join(sorted(design['special_layers'])) or 'none'} up to {supply_top}"
                 + "".join(f"\n      {line}" for line in faults[:20]))


CHECKS = {
    "outline": check_outline,
    "utilization": check_utilization,
    "keepouts": check_keepouts,
    "pins": check_pins,
    "macros": check_macros,
    "chains": check_chains,
    "layers": check_layers,
}


# =============================================================================
# Command line
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=["l2_slice", "nettle_l2"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--synth-stat")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the slice's abstract")
    parser.add_argument("--only", action="append", choices=sorted(CHECKS))
    args = parser.parse_args()

    report = Report()
    try:
        lefs = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + \
            sorted((PLATFORM / "lef").glob("fake*.lef")) + args.lef
        masters = read_lefs(lefs)
        design = read_def(args.def_path)
        config = read_config(args.level)
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise ValueError(f"no LEF for {', '.join(sorted(unknown))}")
    except (OSError, ValueError, AttributeError, KeyError) as error:
        report.check("inputs", False, f"cannot read the inputs: {error}")
        return 1

    for name in args.only or CHECKS:
        try:
            CHECKS[name](report, design, config, masters, args)
        except (KeyError, ValueError, IndexError, TypeError, AttributeError) as error:
            report.check(name, False, f"could not run: {error!r}")
    print(f"check_floorplan {args.level}: {'FAIL ' + ' '.join(report.failed) if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
