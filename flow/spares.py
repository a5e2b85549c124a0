#!/usr/bin/env python3
"""Spare cell groups of prach_analyzer: their plan on the global placement, and the list of the placed spares.

plan  reads the DEF of the global placement and writes the groups' places: so many groups that their cells
      are the planned share of the placed cells, shared among the units in proportion to their placed cells,
      each unit's groups where its registers are, and more groups wherever a register is still too far from
      every group (specification, Spare cells).
list  reads a placed DEF and writes every spare cell with its cell, group, unit and location (the hand-off's
      list of spare cells).

The floorplan check uses the unit rules of this file to count the units' shares again.
"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

SPARE_PREFIX = "spare_"
# cells that the shares leave out: fill, decap and taps have no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
MACRO = re.compile(r"^fakeram")
# half a group's span along its rows (um), kept clear of a row's end when a centre is moved onto the rows
SPARE_MARGIN = 3.0
# nets with more loads than this (clocks, resets, scan enable, wide selects) carry no unit
UNIT_NET_FANOUT = 16

# Units of the specification, in order, each with the register names that belong to it. A lane's readout
# and tracker take the readout module and the profile store's registers; the rest of the lane (FFT engine,
# work sets and twiddles) is its butterfly unit. The root store goes with the correlator that reads it, and
# the reset synchronizers and slot counter of the top with the record merge.
LANES = 3
UNITS = (["ingest", "correlator"]
         + [f"lane{lane}_{part}" for lane in range(LANES) for part in ("butterfly", "readout")]
         + ["control", "record_merge"])


def register_unit(name):
    name = name.replace("\\", "")
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.(\S+)", name)
    if lane:
        rest = lane.group(2)
        part = "readout" if rest.startswith(("u_lane_readout", "profile_")) else "butterfly"
        return f"lane{lane.group(1)}_{part}"
    if name.startswith("u_ingest"):
        return "ingest"
    if name.startswith(("u_correlator", "u_root_store")):
        return "correlator"
    if name.startswith(("u_ctrl_regs", "u_apb_bridge", "u_apb_reset")):
        return "control"
    return "record_merge"


class DefError(Exception):
    pass


def read_def(path):
    """units, components {name: (master, status, x, y)} in um, and nets {name: [(instance, pin)]}"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not section or not nets_section:
        raise DefError(f"{path}: no UNITS, COMPONENTS or NETS")
    scale = float(units.group(1))
    components = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            components[name.replace("\\", "")] = (master, place.group(1), int(place.group(2)) / scale,
                                                  int(place.group(3)) / scale)
        else:
            components[name.replace("\\", "")] = (master, "UNPLACED", None, None)
    nets = {}
    for entry in nets_section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2).split("+ ROUTED")[0]
        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in
                                                  re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    return scale, components, nets


def read_rows(path):
    """the placement rows of a DEF as boxes (x0, y0, x1, y1) in um"""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise DefError(f"{path}: no UNITS")
    scale = float(units.group(1))
    starts = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        starts.append((x, y, x + count * step))
    heights = sorted({y for _, y, _ in starts})
    if len(heights) < 2:
        raise DefError(f"{path}: fewer than two row heights")
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return [(x0 / scale, y / scale, x1 / scale, (y + height) / scale) for x0, y, x1 in starts]


def snap_to_rows(point, rows, margin):
    """the point of the rows nearest to a planned centre, with room for a group's span on either side, so that
    a centre over a macro moves to the nearest rows instead of wherever legalization would push its group"""
    best = None
    for x0, y0, x1, y1 in rows:
        low, high = x0 + margin, x1 - margin
        if low > high:
            low = high = (x0 + x1) / 2
        x = min(max(point[0], low), high)
        y = min(max(point[1], y0), y1)
        distance = abs(x - point[0]) + abs(y - point[1])
        if best is None or distance < best[0]:
            best = (distance, (x, y))
    return best[1]


def logic_cells(components):
    """placed standard cells with logic, spares left out"""
    return {name: value for name, value in components.items()
            if not PHYSICAL.match(value[0]) and not MACRO.match(value[0]) and not name.startswith(SPARE_PREFIX)}


def cell_units(components, nets):
    """The unit of each placed logic cell: registers by name; every other cell takes the unit of the register
    that the fewest cells separate it from, through nets of at most UNIT_NET_FANOUT loads, ties going to the
    earlier unit; a cell that no such net reaches takes the unit of the nearest register on the die."""
    cells = logic_cells(components)
    neighbours = defaultdict(list)
    for pins in nets.values():
        members = [inst for inst, _ in pins if inst in cells]
        if len(members) < 2 or len(members) > UNIT_NET_FANOUT + 1:
            continue
        for inst in members:
            neighbours[inst].extend(member for member in members if member != inst)
    unit = {}
    queue = deque()
    for name in sorted(cells):
        if REGISTER.match(cells[name][0]):
            unit[name] = register_unit(name)
            queue.append(name)
    if not unit:
        raise DefError("no registers among the placed cells")
    order = {name: index for index, name in enumerate(UNITS)}
    distance = {name: 0 for name in unit}
    while queue:
        name = queue.popleft()
        for other in neighbours[name]:
            if other not in distance:
                distance[other] = distance[name] + 1
                unit[other] = unit[name]
                queue.append(other)
            elif distance[other] == distance[name] + 1 and order[unit[name]] < order[unit[other]]:
                unit[other] = unit[name]
    registers = [(cells[name][2], cells[name][3], unit[name]) for name in unit if REGISTER.match(cells[name][0])]
    for name, (master, status, x, y) in cells.items():
        if name not in unit and x is not None:
            unit[name] = min(registers, key=lambda r: abs(r[0] - x) + abs(r[1] - y))[2]
    return unit


def apportion(total, weights):
    """total seats by largest remainder, at least one each"""
    whole = sum(weights.values())
    quotas = {key: total * weight / whole for key, weight in weights.items()}
    seats = {key: max(1, int(quota)) for key, quota in quotas.items()}
    for key in sorted(quotas, key=lambda k: (-(quotas[k] - int(quotas[k])), UNITS.index(k))):
        if sum(seats.values()) >= total:
            break
        seats[key] += 1
    return seats


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centers_for(points, count):
    """count centers over the points: farthest first from the median point, then each center moved to the
    middle of the points nearest to it in the Manhattan metric, so that the farthest of them comes closest"""
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    centers = [(xs[len(xs) // 2], ys[len(ys) // 2])]
    nearest = [manhattan(p, centers[0]) for p in points]
    while len(centers) < count:
        far = max(range(len(points)), key=lambda i: (nearest[i], -i))
        centers.append(points[far])
        nearest = [min(d, manhattan(p, points[far])) for d, p in zip(nearest, points)]
    for _ in range(20):
        members = defaultdict(list)
        for p in points:
            members[min(range(len(centers)), key=lambda j: (manhattan(p, centers[j]), j))].append(p)
        moved = []
        for j, center in enumerate(centers):
            group = members.get(j)
            if not group:
                moved.append(center)
                continue
            u = [p[0] + p[1] for p in group]
            v = [p[0] - p[1] for p in group]
            cu, cv = (min(u) + max(u)) / 2, (min(v) + max(v)) / 2
            moved.append(((cu + cv) / 2, (cu - cv) / 2))
        if moved == centers:
            break
        centers = moved
    return centers


def plan(args):
    settings = read_settings(args.settings)
    group_size = sum(count for _, count in spare_group(settings))
    share = float(settings["spare_plan_share"])
    reach = float(settings["spare_plan_reach"])
    _, components, nets = read_def(args.def_file)
    rows = read_rows(args.def_file)
    unit = cell_units(components, nets)
    cells = logic_cells(components)
    counts = Counter(unit.values())
    total = math.ceil(share * len(cells) / group_size)
    registers = sorted((cells[c][2], cells[c][3], unit[c]) for c in unit if REGISTER.match(cells[c][0]))
    points = [(x, y) for x, y, _ in registers]
    # centres over all registers, as many as the share asks for, or more until every register is within reach
    count = total
    while True:
        centers = [snap_to_rows(center, rows, SPARE_MARGIN) for center in centers_for(points, count)]
        worst = max(min(manhattan(p, c) for c in centers) for p in points)
        if worst <= reach:
            break
        count += 1
    # Each unit takes its seats by share among the centres where most of its registers are nearest. A centre
    # left over serves the reach, for the unit with most registers nearest to it; a unit with seats left over
    # gets groups of its own, among its registers where the other groups are farthest.
    seats = apportion(total, {name: counts.get(name, 0) for name in UNITS if counts.get(name, 0)})
    near = Counter()
    for x, y, name in registers:
        near[(min(range(count), key=lambda j: (manhattan((x, y), centers[j]), j)), name)] += 1
    owner = {}
    left = dict(seats)
    for (index, name), _ in sorted(near.items(), key=lambda item: (-item[1], item[0][0], UNITS.index(item[0][1]))):
        if index not in owner and left.get(name, 0) > 0:
            owner[index] = (name, "share")
            left[name] -= 1
    for index in range(count):
        if index not in owner:
            owner[index] = (max(UNITS, key=lambda n: (near.get((index, n), 0), -UNITS.index(n))), "reach")
    groups = [[owner[j][0], centers[j][0], centers[j][1], owner[j][1]] for j in range(count)]
    for name in UNITS:
        if left.get(name, 0) <= 0:
            continue
        own = [(x, y) for x, y, n in registers if n == name]
        candidates = [snap_to_rows(center, rows, SPARE_MARGIN) for center in centers_for(own, seats[name])]
        candidates.sort(key=lambda c: -min(manhattan(c, g[1:3]) for g in groups))
        for center in candidates[:left[name]]:
            groups.append([name, center[0], center[1], "share"])
    worst = max(min(manhattan(r, g[1:3]) for g in groups) for r in registers)
    with open(args.out, "w") as out:
        out.write(f"# generated by flow/spares.py plan from {args.def_file}; do not edit\n")
        out.write(f"# placed logic cells {len(cells)}, group of {group_size} cells, planned share {share}, "
                  f"{total} groups by share, {len(groups) - total} more for a reach of {reach} um\n")
        out.write(f"# farthest register from a group centre {worst:.1f} um\n")
        out.write("# unit cells groups\n")
        for name in UNITS:
            out.write(f"# {name} {counts.get(name, 0)} {sum(1 for g in groups if g[0] == name)}\n")
        out.write("group unit x y reason\n")
        for index, (name, x, y, reason) in enumerate(groups):
            out.write(f"{index} {name} {x:.3f} {y:.3f} {reason}\n")
    print(f"spares: {len(groups)} groups ({total} by share, {len(groups) - total} for reach), farthest register "
          f"{worst:.1f} um from a group centre")
    return 0


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+flow\((\w+)\)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def spare_group(settings):
    """the group's cells as (master, count), from flow(spare_group)"""
    entries = []
    for item in settings["spare_group"].split(","):
        master, count = item.split(":")
        entries.append((master, int(count)))
    return entries


SPARE_NAME = re.compile(r"spare_(\d+)_(\w+?)_?(\d*)$")


def read_plan(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("group "):
            continue
        index, unit, x, y, reason = line.split()
        groups[int(index)] = (unit, float(x), float(y), reason)
    return groups


def write_list(args):
    _, components, _ = read_def(args.def_file)
    groups = read_plan(args.plan)
    rows = []
    for name, (master, status, x, y) in sorted(components.items()):
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match or int(match.group(1)) not in groups:
            print(f"spares: {name} belongs to no planned group")
            return 1
        group = int(match.group(1))
        rows.append((group, name, master, groups[group][0], x, y, status))
    rows.sort()
    with open(args.out, "w") as out:
        out.write(f"# Spare cells of prach_analyzer, generated by flow/spares.py list from the final layout.\n")
        out.write("# Location is the cell's lower left corner in um. Every input is tied low, but the flops' clock\n")
        out.write("# (on the nearest leaf of the tree) and scan enable (on scan_en); no output is connected.\n")
        out.write("# instance cell group unit x y status\n")
        for group, name, master, unit, x, y, status in rows:
            out.write(f"{name} {master} {group} {unit} {x:.3f} {y:.3f} {status}\n")
    print(f"spares: {len(rows)} spare cells in {len({r[0] for r in rows})} groups listed in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    planning = commands.add_parser("plan")
    planning.add_argument("--def", dest="def_file", required=True)
    planning.add_argument("--settings", default="flow/settings.tcl")
    planning.add_argument("--out", required=True)
    listing = commands.add_parser("list")
    listing.add_argument("--def", dest="def_file", required=True)
    listing.add_argument("--plan", required=True)
    listing.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return plan(args) if args.command == "plan" else write_list(args)
    except (DefError, OSError, KeyError, ValueError) as error:
        print(f"spares: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
