#!/usr/bin/env python3
# =============================================================================
# plan.py : outlines, macro slots and pin regions of both levels
# =============================================================================
"""Floorplan geometry of the slice and the cluster.

  plan.py outline --slice-stat SYNTH_STAT   both levels' outline.mk and the cluster's bump map
  plan.py slice --out FILE.tcl              macro slots and pin regions of l2_slice
  plan.py top --slice-lef FILE --out FILE   slice slots, regions, pins and bumps of nettle_l2
"""

import argparse
import math
import re
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent.parent
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")

# -----------------------------------------------------------------------------
# Kit grid
# -----------------------------------------------------------------------------
ROW       = 0.270
SITE      = 0.054
OUTLINE_X = 0.432            # site and M5 pitch both divide it
OUTLINE_Y = 1.080            # four rows, and a multiple of the M4 pitch

# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------
UTILIZATION = 0.53
CORE_MARGIN = 1.080          # die edge to core, both levels
DATA_MACRO  = (16.720, 84.000)
TAG_MACRO   = (33.250, 46.800)
QUEUE_MACRO = (8.360, 28.000)
MACRO_NAMES = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64")
MACRO_AREA  = 8 * DATA_MACRO[0] * DATA_MACRO[1] + TAG_MACRO[0] * TAG_MACRO[1] + 2 * QUEUE_MACRO[0] * QUEUE_MACRO[1]

HALO            = 2.160      # keep-out on every side of a macro
VERTICAL_MARGIN = 0.540      # rows between a halo and the core edge
# Rows above and below the macros carry the bank crossings on M2 and M4 as
# well as M6. Over an upright macro M6 alone runs east and west, and it could
# not take the traffic over bank pair 1 (design review F1).
CROSSING_BAND   = 5.400
BANK_CHANNEL    = 10.800     # between the pin edges of a pair: two halos and the bank registers
PAIR_GAP        = 6.480      # between two pairs of one half: two halos and a repeater column
TAG_PIPE_ZONE   = 12.960     # between the tag macro's pins and bank 0's halo

# Standard-cell area of each logic region in um2, as the first placement of
# the slice put it: request input, tracker, tag pipe and probe and grant
# receive at the west end, atomic unit, data path and response queue in the
# middle, and little more than the response port's buffers at the east end.
# The bank channels hold the bank registers and read multiplexers.
REGION_SHARE = {"west": 3600, "middle": 2500, "east": 300}

# -----------------------------------------------------------------------------
# Cluster
# -----------------------------------------------------------------------------
SLICES        = 8
SLICE_CHANNEL = 10.000       # between slices, and between a slice and a region
STRIP         = 38.016       # least strip: the eight slices' probe and grant buses (1,424 wires) north and south
REGIONS       = 60.000       # least height of the north and south regions together
BUMP_PITCH    = 50.000
BUMP_PAD      = 16.000
STRAP_WIDTH   = 1.600        # M8 and M9 bump straps, two a rail under each pad (M8's widest is 2.0)
STRAP_SPACE   = 1.000        # M8 and M9 want 1.0 um beside a wire 1 um wide over 1.8 um of run


def snap(value, grid, up=True):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def read_outline(level):
    text = (FLOW / level / "outline.mk").read_text()
    die = [float(v) for v in re.search(r"^export DIE_AREA\s*=\s*(.+)$", text, re.M).group(1).split()]
    core = [float(v) for v in re.search(r"^export CORE_AREA\s*=\s*(.+)$", text, re.M).group(1).split()]
    return die, core


def tcl_list(values):
    return "{" + " ".join(f"{v:.4f}" if isinstance(v, float) else str(v) for v in values) + "}"


# =============================================================================
# Outlines
# =============================================================================
def cell_area(stat_path):
    """Standard-cell area of a Yosys 'stat -liberty' report, macros left out."""
    text = Path(stat_path).read_text()
    total = re.findall(r"Chip area for (?:top )?module '\\?\S+':\s*([\d.]+)", text)
    if not total:
        sys.exit(f"plan.py: no chip area in {stat_path}")
    area = float(total[-1])
    for name in MACRO_NAMES:
        found = re.search(rf"^\s*(\d+)\s+\S+\s+{name}\s*$", text, re.M)
        if not found:
            sys.exit(f"plan.py: {stat_path} does not list {name}")
        liberty = (PLATFORM / "lib" / "NLDM" / f"{name}.lib").read_text()
        area -= int(found.group(1)) * float(re.search(r"area\s*:\s*([\d.]+)", liberty).group(1))
    return area


def outline(args):
    cells = cell_area(args.slice_stat) if args.slice_stat else args.cell_area

    # slice: height from the upright data macros, width from the utilization
    core_height = snap(DATA_MACRO[1] + 2 * (HALO + VERTICAL_MARGIN + CROSSING_BAND), OUTLINE_Y)
    die_height = core_height + 2 * CORE_MARGIN
    core_width = (cells + MACRO_AREA) / UTILIZATION / core_height
    die_width = snap(core_width + 2 * CORE_MARGIN, OUTLINE_X)
    core_width = die_width - 2 * CORE_MARGIN
    slice_box = (die_width, die_height)

    # cluster: slices between two strips, twice as tall as wide; the taller
    # of the slice column and the strips' width sets the outline
    column = SLICES * die_height + (SLICES - 1) * SLICE_CHANNEL
    least_height = column + 2 * SLICE_CHANNEL + REGIONS + 2 * CORE_MARGIN
    top_width = snap(max(die_width + 2 * STRIP + 2 * CORE_MARGIN, least_height / 2), 2 * OUTLINE_X)
    top_height = snap(2 * top_width, OUTLINE_Y)
    regions = top_height - 2 * CORE_MARGIN - column - 2 * SLICE_CHANNEL
    strip = (top_width - 2 * CORE_MARGIN - die_width) / 2

    utilization = (cells + MACRO_AREA) / (core_width * core_height)
    header = [
        "# " + "=" * 77,
        "# outline.mk : {} outline, written by flow/floorplan/plan.py outline",
        "# " + "=" * 77,
        f"# Slice standard cells at synthesis {cells:10.1f} um2",
        f"# Slice macros                      {MACRO_AREA:10.1f} um2",
    ]
    slice_text = header[:] + [
        f"# Core utilization                  {100 * utilization:10.1f} %",
        "",
        f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
        f"{die_width - CORE_MARGIN:.3f} {die_height - CORE_MARGIN:.3f}",
        "",
    ]
    top_text = header[:] + [
        f"# Slice outline                     {slice_box[0]:.3f} x {slice_box[1]:.3f} um",
        f"# North and south regions together  {regions:10.1f} um",
        f"# Strips                            {strip:10.1f} um each",
        "",
        f"export DIE_AREA  = 0 0 {top_width:.3f} {top_height:.3f}",
        f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
        f"{top_width - CORE_MARGIN:.3f} {top_height - CORE_MARGIN:.3f}",
        "",
    ]
    slice_text[1] = slice_text[1].format("l2_slice")
    top_text[1] = top_text[1].format("nettle_l2")
    (FLOW / "l2_slice" / "outline.mk").write_text("\n".join(slice_text))
    (FLOW / "nettle_l2" / "outline.mk").write_text("\n".join(top_text))
    write_bumps((0.0, 0.0, top_width, top_height))
    print(f"slice {slice_box[0]:.3f} x {slice_box[1]:.3f} um at {100 * utilization:.1f}%, "
          f"cluster {top_width:.3f} x {top_height:.3f} um")


# =============================================================================
# Slice plan
# =============================================================================
def slice_plan(args):
    die, core = read_outline("l2_slice")
    x0, y0, x1, y1 = core
    width = x1 - x0

    # data macros centred in the core's height
    macro_y = snap(y0 + (y1 - y0 - DATA_MACRO[1]) / 2, ROW, up=False)
    pair = 2 * DATA_MACRO[0] + BANK_CHANNEL
    half = 2 * pair + PAIR_GAP
    tag_zone = TAG_MACRO[0] + 2 * HALO + TAG_PIPE_ZONE
    queue_zone = QUEUE_MACRO[0] + 2 * HALO
    free = width - 2 * half - tag_zone - queue_zone - 2 * HALO
    if free <= 0:
        sys.exit(f"plan.py: the slice core is {-free:.1f} um too narrow for its macros")
    total = sum(REGION_SHARE.values())
    west = free * REGION_SHARE["west"] / total + tag_zone
    middle = free * REGION_SHARE["middle"] / total + queue_zone
    east = free * REGION_SHARE["east"] / total

    # bank pairs: the west macro mirrored so that both pin edges face the channel
    halves = [x0 + west + HALO, x0 + west + HALO + half + middle]
    slots = {}
    for number, start in enumerate([halves[0], halves[0] + pair + PAIR_GAP,
                                    halves[1], halves[1] + pair + PAIR_GAP]):
        slots[f"bank{number}_west"] = (snap(start, SITE), macro_y, "MY")
        slots[f"bank{number}_east"] = (snap(start + DATA_MACRO[0] + BANK_CHANNEL, SITE), macro_y, "R0")

    # tag macro at the south-west, pins east towards the tag pipe
    tag_x = halves[0] - HALO - TAG_PIPE_ZONE - HALO - TAG_MACRO[0]
    slots["tag"] = (snap(tag_x, SITE, up=False), snap(y0 + VERTICAL_MARGIN + HALO, ROW), "MY")

    # operand queues stacked at the east side of the middle region, pins
    # west towards the data path; at the west side they walled off the
    # traffic from the west end (design review F1)
    queue_x = snap(halves[1] - 2 * HALO - QUEUE_MACRO[0], SITE, up=False)
    middle_y = (y0 + y1) / 2
    slots["queue_north"] = (queue_x, snap(middle_y + HALO, ROW), "R0")
    slots["queue_south"] = (queue_x, snap(middle_y - HALO - QUEUE_MACRO[1], ROW, up=False), "R0")

    # pin regions along the die edges, in um from the edge's low end. The
    # link pins spread along the whole north edge, west and east of the
    # clock pin: at the top, the outgoing buses of the seven lower slices
    # and the shared grant and probe buses cross the slices above them on
    # M7, and a 52.5 um window between bank pairs 1 and 2 held about 715
    # tracks for about 1,934 wires (design review F3). The inputs and the
    # request channel take the west half, above the tag pipe and the
    # tracker; the response channel the east half, above bank pairs 2 and 3.
    east_start = halves[1] + half
    clock_x = (die[0] + die[2]) / 2
    regions = {
        "request":  ("left", die[1] + CORE_MARGIN, die[3] - CORE_MARGIN),
        "response": ("right", die[1] + CORE_MARGIN, die[3] - CORE_MARGIN),
        "link_west": ("top", x0, clock_x - 1.5),
        "link_east": ("top", clock_x + 1.5, x1),
        "scan":     ("bottom", x0, x1),
        "clock":    ("top", clock_x - 0.5, clock_x + 0.5),
    }

    lines = [
        "# l2_slice floorplan plan, written by flow/floorplan/plan.py slice",
        f"set ::plan_halo {HALO:.3f}",
        "set ::plan_slots [dict create]",
    ]
    for name, (x, y, orientation) in slots.items():
        lines.append(f"dict set ::plan_slots {name} {tcl_list([x, y, orientation])}")
    lines.append("set ::plan_pins [dict create]")
    for name, (edge, low, high) in regions.items():
        lines.append(f"dict set ::plan_pins {name} {tcl_list([edge, low, high])}")
    lines.append(f"set ::plan_logic {tcl_list([x0 + west, east_start, west, middle, east])}")
    Path(args.out).write_text("\n".join(lines) + "\n")


# =============================================================================
# Cluster plan
# =============================================================================
def lef_size(path, macro):
    text = Path(path).read_text()
    found = re.search(rf"MACRO {macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"plan.py: no size of {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def top_plan(args):
    die, core = read_outline("nettle_l2")
    x0, y0, x1, y1 = core
    slice_width, slice_height = lef_size(args.slice_lef, "l2_slice")

    # slice column between the strips, slice 0 at the south
    column = SLICES * slice_height + (SLICES - 1) * SLICE_CHANNEL
    regions = (y1 - y0) - column - 2 * SLICE_CHANNEL
    south_height = snap(regions * 0.4, ROW, up=False)
    column_y = y0 + south_height + SLICE_CHANNEL
    slice_x = snap((die[0] + die[2] - slice_width) / 2, OUTLINE_X, up=False)
    slots = {}
    for number in range(SLICES):
        slots[f"slice{number}"] = (slice_x, snap(column_y + number * (slice_height + SLICE_CHANNEL), ROW), "R0")

    # strips beside each slice, regions north and south of the column
    areas = {}
    for number in range(SLICES):
        low = slots[f"slice{number}"][1] - SLICE_CHANNEL / 2
        high = low + slice_height + SLICE_CHANNEL
        areas[f"west{number}"] = (x0, low, slice_x - HALO, high)
        areas[f"east{number}"] = (slice_x + slice_width + HALO, low, x1, high)
    column_top = slots[f"slice{SLICES - 1}"][1] + slice_height
    areas["north"] = (x0, column_top + SLICE_CHANNEL, x1, y1)
    areas["south"] = (x0, y0, x1, column_y - SLICE_CHANNEL)

    # pins: crossbar ports beside their slice, clock and reset in the middle
    # channel of the west edge, link north, APB and scan south
    pins = {}
    for number in range(SLICES):
        low = slots[f"slice{number}"][1]
        pins[f"request{number}"] = ("left", low, low + slice_height)
        pins[f"response{number}"] = ("right", low, low + slice_height)
    middle = slots[f"slice{SLICES // 2}"][1] - SLICE_CHANNEL / 2
    pins["clock"] = ("left", middle - 2.0, middle + 2.0)
    pins["link"] = ("top", x0, x1)
    pins["apb"] = ("bottom", x0, (x0 + x1) / 2)
    pins["scan"] = ("bottom", (x0 + x1) / 2, x1)

    columns, rows, offset_x, offset_y, bumps = bump_array(die)

    lines = [
        "# nettle_l2 floorplan plan, written by flow/floorplan/plan.py top",
        f"set ::plan_halo {HALO:.3f}",
        "set ::plan_slots [dict create]",
    ]
    for name, (x, y, orientation) in slots.items():
        lines.append(f"dict set ::plan_slots {name} {tcl_list([x, y, orientation])}")
    lines.append("set ::plan_regions [dict create]")
    for name, box in areas.items():
        lines.append(f"dict set ::plan_regions {name} {tcl_list(list(box))}")
    lines.append("set ::plan_pins [dict create]")
    for name, (edge, low, high) in pins.items():
        lines.append(f"dict set ::plan_pins {name} {tcl_list([edge, low, high])}")
    lines.append(f"set ::plan_bump_pitch {BUMP_PITCH:.3f}")
    lines.append(f"set ::plan_strap_width {STRAP_WIDTH:.3f}")
    lines.append(f"set ::plan_strap_space {STRAP_SPACE:.3f}")
    # One entry a rail and layer: the first strap's centre, from the core's
    # corner, as pdngen takes it; the grid script asks for both straps in one
    # call, since pdngen keeps only the first of two calls on one layer and net.
    lines.append("set ::plan_straps {")
    for net in ("VDD", "VSS"):
        first = strap_offsets(net)[0]
        vertical = (offset_x + first - x0) % BUMP_PITCH
        horizontal = (offset_y + first - y0) % BUMP_PITCH
        lines.append(f"    {{{net} M9 {vertical:.3f}}}")
        lines.append(f"    {{{net} M8 {horizontal:.3f}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")


def bump_array(die):
    """VDD and VSS bumps in a checkerboard, VDD where column and row add to an even number."""
    columns = int((die[2] - die[0] - BUMP_PAD) // BUMP_PITCH) + 1
    rows = int((die[3] - die[1] - BUMP_PAD) // BUMP_PITCH) + 1
    offset_x = (die[2] - die[0] - (columns - 1) * BUMP_PITCH) / 2
    offset_y = (die[3] - die[1] - (rows - 1) * BUMP_PITCH) / 2
    bumps = []
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps.append((net, column, row, offset_x + column * BUMP_PITCH, offset_y + row * BUMP_PITCH))
    return columns, rows, offset_x, offset_y, bumps


def write_bumps(die):
    """The bump map, and the feed points on each bump's own M9 straps that IR analysis takes as sources."""
    _, _, _, _, bumps = bump_array(die)
    ruler = "# " + "=" * 77
    table = [ruler, "# bump_map.csv : nettle_l2 bumps, written by flow/floorplan/plan.py outline", ruler,
             "net,column,row,x_um,y_um"]
    table += [f"{net},{column},{row},{x:.3f},{y:.3f}" for net, column, row, x, y in bumps]
    (FLOW / "nettle_l2" / "bump_map.csv").write_text("\n".join(table) + "\n")

    points = {"VDD": [], "VSS": []}
    for net, column, row, x, y in bumps:
        for offset in strap_offsets(net):
            for along in (-6.0, -2.0, 2.0, 6.0):
                points[net].append(f'["M9", {x + offset:.3f}, {y + along:.3f}]')
    text = [ruler, "# power_sources.toml : bump feed points, written by flow/floorplan/plan.py outline", ruler,
            "[power]"]
    for net, values in points.items():
        text.append(f"sources.{net} = [")
        text += [f"    {value}," for value in values]
        text.append("]")
    (FLOW / "nettle_l2" / "power_sources.toml").write_text("\n".join(text) + "\n")


def strap_offsets(net):
    """Centre offsets of a rail's two bump straps from the bump's centre."""
    first = -BUMP_PAD / 2 + STRAP_WIDTH / 2 + STRAP_SPACE if net == "VDD" else STRAP_WIDTH / 2 + STRAP_SPACE
    return (first, first + STRAP_WIDTH + STRAP_SPACE)


# =============================================================================
# Command line
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("outline")
    source = command.add_mutually_exclusive_group(required=True)
    source.add_argument("--slice-stat")
    source.add_argument("--cell-area", type=float)
    command.set_defaults(run=outline)

    command = commands.add_parser("slice")
    command.add_argument("--out", required=True)
    command.set_defaults(run=slice_plan)

    command = commands.add_parser("top")
    command.add_argument("--slice-lef", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=top_plan)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
