#!/usr/bin/env python3
"""Writes the technology set-up of the block from the installed ASAP7 platform.

The outputs go to one folder (build/tech): technology.tcl with files, sites, layers
and cell lists, tracks.tcl and parasitics.tcl. Each one is read by the layout
stages and by synthesis, and none of them is committed. Generation stops where a list or layer range
would reach beyond the platform's.
"""

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

VTS = {"LVT": "L", "SLVT": "SL"}

# Layers that carry signals and clocks. M1 holds the cells' pins only.
SIGNAL_LAYERS = ("M2", "M7")
CLOCK_LAYERS = ("M4", "M7")
ROUTED_LAYERS = [f"M{n}" for n in range(1, 8)]

MACROS = ["fakeram_256x64", "fakeram7_256x32"]

# Bars of our own on top of the platform's. Every pattern ends in the Vt suffix.
OWN_DONT_USE = [
    "DFFHQx4_*",        # Q output, no scan twin
    "DFFLQx4_*",        # Q output, no scan twin
    "DHLx*",            # latches: the block has none, scan can't take them
    "DLLx*",
    "BUFx24_*",         # too large for logic, clock tree only
    "CKINVDC*",         # clock inverters stay out of logic
    "ICGx*DC_*",        # no use for the DC gates
]

CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L",
                 "BUFx16f_ASAP7_75t_L"]
# The root and the tree's own buffers above the leaves (clock-tree stage, -root_buf and -tree_buf). In SLVT
# they took the tree's latency from 267-286 to 250-275 ps on one placed database, for about a hundred
# cells; the leaves stay LVT.
CLOCK_ROOT_BUFFER = "BUFx16f_ASAP7_75t_SL"
CLOCK_INVERTERS = ["INVx4_ASAP7_75t_L", "INVx8_ASAP7_75t_L"]
HOLD_BUFFERS = ["BUFx2_ASAP7_75t_L"]
TIE_HIGH = ("TIEHIx1_ASAP7_75t_L", "H")
TIE_LOW = ("TIELOx1_ASAP7_75t_L", "L")
TAP_CELL = "TAPCELL_ASAP7_75t_L"
FILL_ROOTS = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
SITE = "asap7sc7p5t"
PIN_LAYERS = ("M4", "M5")

# Scan flops for each plain flop; the drive strength follows the plain flop.
SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}

# The RTL's clock_gate wrapper instantiates this gate by name.
CLOCK_GATE = "ICGx1_ASAP7_75t_L"

# The clock-tree stage sizes each SRAM's clock gate up to this one, which drives the SRAM's 25 fF clock pin
# straight (about 45 ps of slew at SS, against 290 ps for ICGx1). The DC gates stay barred everywhere else.
SRAM_GATE = "ICGx8DC_ASAP7_75t_L"


def liberty_cells(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M)


def make_assignments(path):
    """Assignments of a make file outside its conditionals, in order, as (name, operator, text)."""
    assignments = []
    depth = 0
    for line in path.read_text().replace("\\\n", " ").splitlines():
        line = line.strip()
        if re.match(r"(ifeq|ifneq|ifdef|ifndef)\b", line):
            depth += 1
        elif line == "endif":
            depth -= 1
        elif depth == 0 and not line.startswith("#"):
            match = re.match(r"(?:export\s+)?(\w+)\s*(\?=|\+=|:=|=)\s*(.*)", line)
            if match:
                assignments.append(match.groups())
    return assignments


class PlatformConfig:
    """Variables of the platform's config.mk, expanded for a given primary Vt tag."""

    def __init__(self, path, vt_tag):
        self.path = path
        self.assignments = make_assignments(path)
        self.fixed = {"PRIMARY_VT_TAG": vt_tag}

    def raw(self, name):
        text = None
        for variable, operator, value in self.assignments:
            if variable != name:
                continue
            if operator == "+=":
                text = value if text is None else f"{text} {value}"
            elif operator != "?=" or text is None:
                text = value
        return text

    def get(self, name):
        if name in self.fixed:
            return self.fixed[name]
        text = self.raw(name)
        if text is None:
            sys.exit(f"technology: the platform's {self.path.name} sets no {name}")
        while True:
            match = re.search(r"\$\(([^$()]*)\)", text)
            if not match:
                return " ".join(text.split())
            text = text[:match.start()] + self.call(match.group(1)) + text[match.end():]

    def call(self, inner):
        if re.fullmatch(r"\w+", inner):
            return self.get(inner)
        match = re.fullmatch(r"addsuffix\s+([^,]*),(.*)", inner)
        if match:
            return " ".join(word + match.group(1).strip() for word in match.group(2).split())
        sys.exit(f"technology: can't read $({inner}) in the platform's {self.path.name}")

    def words(self, name):
        return self.get(name).split()


def layer_number(name):
    return int(re.fullmatch(r"M(\d+)", name).group(1))


def within(low, high, floor, ceiling):
    return layer_number(floor) <= layer_number(low) <= layer_number(high) <= layer_number(ceiling)


def narrowing_faults(config, cells, lef_cells, setup, platform_rc_layers, platform_track_layers):
    """Every way in which the set-up's lists and layers reach beyond what the platform allows."""
    faults = []
    kept = set(setup["dont_use"]) | set(setup["placed_by_step"])

    # Don't-use narrows where every Liberty cell that the platform's patterns match stays kept from synthesis
    # and repair, on the don't-use list or on the list of cells that only named flow steps place.
    patterns = config.words("DONT_USE_CELLS")
    for cell in cells:
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns) and cell not in kept:
            faults.append(f"{cell} is barred by the platform ({' '.join(patterns)}) but not by the set-up")
    for cell in setup["placed_by_step"]:
        if cell not in cells:
            faults.append(f"{cell}, placed by the {setup['placed_by_step'][cell]} step, is not in the libraries")

    # Clock, hold and tie cells must exist in the libraries and stay clear of the kept cells. The platform
    # names no clock tree cells; where it names one hold buffer or tie cell, the set-up may use only that one.
    roles = [("clock buffer", setup["clock_buffers"], None),
             ("clock root buffer", [setup["clock_root_buffer"]], None),
             ("clock inverter", setup["clock_inverters"], None),
             ("hold buffer", setup["hold_buffers"], config.words("HOLD_BUF_CELL")),
             ("tie-high cell", [" ".join(setup["tie_high"])], [config.get("TIEHI_CELL_AND_PORT")]),
             ("tie-low cell", [" ".join(setup["tie_low"])], [config.get("TIELO_CELL_AND_PORT")])]
    for role, names, allowed in roles:
        for name in names:
            cell = name.split()[0]
            if cell not in cells:
                faults.append(f"{role} {cell} is not in the libraries")
            elif cell in kept:
                faults.append(f"{role} {cell} is barred")
            if allowed is not None and name not in allowed:
                faults.append(f"{role} {name} is not the platform's ({', '.join(allowed)})")

    # Fill cells narrow where each is among the platform's for a loaded Vt and in a loaded LEF. The platform
    # adds the fill cells of each further Vt in a loop, which one expansion a Vt reproduces.
    platform_fill = {cell for tag in setup["vt_tags"]
                     for cell in PlatformConfig(config.path, tag).words("FILL_CELLS")}
    for cell in setup["fill_cells"]:
        if cell not in platform_fill:
            faults.append(f"fill cell {cell} is not among the platform's FILL_CELLS")
        if cell not in lef_cells:
            faults.append(f"fill cell {cell} is not in the cell LEFs")
    if setup["tap_cell"] != config.get("TAP_CELL_NAME") or setup["tap_cell"] not in lef_cells:
        faults.append(f"tap cell {setup['tap_cell']} is not the platform's {config.get('TAP_CELL_NAME')}")
    if setup["site"] != config.get("PLACE_SITE"):
        faults.append(f"site {setup['site']} is not the platform's {config.get('PLACE_SITE')}")

    # Layers narrow where the routing ranges lie inside the platform's and RC and tracks are set only on
    # layers that the platform sets them on.
    top = config.get("MAX_ROUTING_LAYER")
    for kind, (low, high), floor in (("signal", setup["signal_layers"], config.get("MIN_ROUTING_LAYER")),
                                     ("clock", setup["clock_layers"], config.get("MIN_CLK_ROUTING_LAYER"))):
        if not within(low, high, floor, top):
            faults.append(f"{kind} layers {low}-{high} reach beyond the platform's {floor}-{top}")
    for layer in setup["pin_layers"]:
        if not within(layer, layer, *setup["signal_layers"]):
            faults.append(f"pin layer {layer} is outside the signal layers")
    for layer in setup["rc_layers"]:
        if layer not in platform_rc_layers:
            faults.append(f"parasitics set {layer}, which the platform's setRC.tcl does not")
    for layer in setup["track_layers"]:
        if layer not in platform_track_layers:
            faults.append(f"tracks on {layer}, which the platform's make_tracks.tcl has not")
    return faults


# Placement estimates (set_wire_rc -signal: placement, the clock-tree stage and their checks) price a net by
# its Steiner length, which the routed wire exceeds, and the routed wires of dense areas carry more coupling
# than the fitted table's mean. On release 1.5's third layout the estimate read the data paths of the 500
# worst setup paths up to 67 ps (9.6%) faster than extraction at the same placement, with a mean of 3 ps;
# with the signal capacitance 15% higher the worst was 42 ps (6%) and the mean 5 ps slower than extraction.
# Global-route estimates use the layer values and are left as fitted.
PLACEMENT_CAPACITANCE_SCALE = 1.15


def rc_layer(line):
    return re.search(r"-(?:layer|via)\s+(\S+)", line).group(1)


def set_rc_lines(path):
    lines = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("set_layer_rc"):
            layer = rc_layer(line)
            if layer in ROUTED_LAYERS or re.fullmatch(r"V[1-6]", layer):
                lines.append(line)
        elif line.startswith("set_wire_rc -signal"):
            lines.append(line)
    return lines


def fitted_rc_lines(path, platform_lines):
    """Layer and wire values of the fitted table in place of the platform's; vias and M1 stay the platform's."""
    rows = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or line.startswith("name"):
            continue
        fields = line.split("\t")
        rows[fields[0]] = fields
    for name in list(ROUTED_LAYERS) + ["signal", "clock"]:
        if name in ("M1",):
            continue
        if name not in rows or not rows[name][2]:
            sys.exit(f"technology: {path} has no value for {name}")
    lines = []
    for line in platform_lines:
        layer = re.search(r"-layer\s+(\S+)", line)
        if line.startswith("set_wire_rc -signal") or (layer and layer.group(1) in rows):
            continue
        lines.append(line)
    for layer in ROUTED_LAYERS:
        if layer in rows:
            resistance, capacitance = rows[layer][1], rows[layer][2]
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistance} -capacitance {capacitance}")
    signal_capacitance = float(rows["signal"][2]) * PLACEMENT_CAPACITANCE_SCALE
    lines.append(f"set_wire_rc -signal -resistance {rows['signal'][1]} -capacitance {signal_capacitance:.5e}")
    lines.append(f"set_wire_rc -clock -resistance {rows['clock'][1]} -capacitance {rows['clock'][2]}")
    return lines


def track_lines(path):
    lines = []
    for line in path.read_text().splitlines():
        line = line.strip()
        match = re.match(r"make_tracks\s+(\S+)", line)
        if match and match.group(1) in ROUTED_LAYERS + ["M8", "M9"]:
            lines.append(line)
    return lines


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer-rc", type=Path, default=Path(__file__).resolve().parent / "layer_rc.tsv")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lib_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"

    # Liberty by corner, LVT before SLVT, macros last
    libs = {}
    for corner in ("SS", "TT", "FF"):
        files = []
        for vt in VTS:
            for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
                found = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*"))
                # the SIMPLE RVT set has two dates at FF; only the LVT and SLVT sets are read here
                if len(found) != 1:
                    sys.exit(f"technology: expected one {family} {vt} {corner} library, found {len(found)}")
                files.append(found[0])
        libs[corner] = files
    macro_libs = [lib_dir / f"{name}.lib" for name in MACROS]
    macro_lefs = [lef_dir / f"{name}.lef" for name in MACROS]
    tech_lef = lef_dir / "asap7_tech_1x_201209.lef"
    cell_lefs = [lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in VTS.values()]
    for path in [*libs["SS"], *libs["TT"], *libs["FF"], *macro_libs, *macro_lefs, tech_lef, *cell_lefs]:
        if not path.is_file():
            sys.exit(f"technology: missing {path}")

    # cells and bars
    cells = sorted({cell for path in libs["SS"] for cell in liberty_cells(path)})
    config = PlatformConfig(platform / "config.mk", list(VTS.values())[0])
    patterns = config.words("DONT_USE_CELLS")
    own = [pattern.replace("_*", "_ASAP7_75t_*") if pattern.endswith("_*") else pattern + "_ASAP7_75t_*"
           for pattern in OWN_DONT_USE]
    barred = sorted(cell for cell in cells if any(fnmatch.fnmatchcase(cell, p) for p in patterns + own))

    # scan twins of every plain flop that synthesis may use
    twins = {}
    for cell in cells:
        match = re.match(r"(DFFHQN|DFFLQN)(x\d+)_ASAP7_75t_(\w+)$", cell)
        if match and cell not in barred:
            twin = f"{SCAN_TWINS[match.group(1)]}{match.group(2)}_ASAP7_75t_{match.group(3)}"
            if twin not in cells:
                sys.exit(f"technology: {cell} has no scan twin {twin}")
            twins[cell] = twin

    # Scan flops and the clock gate are barred from synthesis and repair like the rest, but the scan stage
    # and the RTL place them, so they go in a list of their own, each with the step that may place it.
    placed_by_step = {twin: "scan" for twin in twins.values()}
    placed_by_step[CLOCK_GATE] = "clock_gate"
    placed_by_step[SRAM_GATE] = "sram_gate"
    dont_use = [cell for cell in barred if cell not in placed_by_step]

    fillers = [f"{root}_ASAP7_75t_{tag}" for tag in VTS.values() for root in FILL_ROOTS]
    lef_cells = {name for path in cell_lefs for name in re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)}

    tracks = track_lines(platform / "openRoad" / "make_tracks.tcl")
    if not tracks:
        sys.exit("technology: no tracks in the platform")

    # the table fitted against the sign-off extraction, over the platform's values
    platform_rc = set_rc_lines(platform / "setRC.tcl")
    if not any(line.startswith("set_wire_rc") for line in platform_rc):
        sys.exit("technology: no signal wire values in the platform's setRC.tcl")
    rc = fitted_rc_lines(args.layer_rc, platform_rc)

    # the set-up only narrows the platform's lists and layers
    setup = {
        "dont_use": dont_use, "placed_by_step": placed_by_step, "clock_buffers": CLOCK_BUFFERS,
        "clock_root_buffer": CLOCK_ROOT_BUFFER, "clock_inverters": CLOCK_INVERTERS, "hold_buffers": HOLD_BUFFERS,
        "tie_high": TIE_HIGH, "tie_low": TIE_LOW, "fill_cells": fillers, "tap_cell": TAP_CELL, "site": SITE,
        "vt_tags": list(VTS.values()), "signal_layers": SIGNAL_LAYERS, "clock_layers": CLOCK_LAYERS,
        "pin_layers": PIN_LAYERS, "rc_layers": {rc_layer(line) for line in rc if line.startswith("set_layer_rc")},
        "track_layers": {line.split()[1] for line in tracks},
    }
    platform_rc_layers = {rc_layer(line) for line in (platform / "setRC.tcl").read_text().splitlines()
                          if line.startswith("set_layer_rc")}
    platform_track_layers = {line.split()[1] for line in
                             (platform / "openRoad" / "make_tracks.tcl").read_text().splitlines()
                             if line.strip().startswith("make_tracks")}
    faults = narrowing_faults(config, cells, lef_cells, setup, platform_rc_layers, platform_track_layers)
    if faults:
        sys.exit("technology: the set-up widens the platform's:\n  " + "\n  ".join(faults))

    # technology.tcl
    lines = [
        "# Generated by flow/technology.py from the installed ASAP7 platform; do not edit",
        f"set tech(platform) {platform}",
        f"set tech(lef_tech) {tech_lef}",
        f"set tech(lef_cells) {tcl_list(map(str, cell_lefs))}",
        f"set tech(lef_macros) {tcl_list(map(str, macro_lefs))}",
    ]
    for corner, files in libs.items():
        lines.append(f"set tech(lib_{corner.lower()}) {tcl_list(map(str, files))}")
    lines += [
        f"set tech(lib_macros) {tcl_list(map(str, macro_libs))}",
        f"set tech(macros) {tcl_list(MACROS)}",
        f"set tech(site) {SITE}",
        "set tech(row_height) 0.270",
        "set tech(site_width) 0.054",
        f"set tech(signal_layers) {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}",
        f"set tech(clock_layers) {CLOCK_LAYERS[0]}-{CLOCK_LAYERS[1]}",
        f"set tech(pin_layer_horizontal) {PIN_LAYERS[0]}",
        f"set tech(pin_layer_vertical) {PIN_LAYERS[1]}",
        "# never in a netlist",
        f"set tech(dont_use) {tcl_list(dont_use)}",
        "# kept from synthesis and repair, placed only by the step named",
        f"set tech(placed_by_step) {tcl_list(f'{cell} {step}' for cell, step in sorted(placed_by_step.items()))}",
        f"set tech(clock_buffers) {tcl_list(CLOCK_BUFFERS)}",
        f"set tech(clock_root_buffer) {CLOCK_ROOT_BUFFER}",
        f"set tech(sram_gate) {SRAM_GATE}",
        f"set tech(clock_inverters) {tcl_list(CLOCK_INVERTERS)}",
        f"set tech(hold_buffers) {tcl_list(HOLD_BUFFERS)}",
        f"set tech(tie_high) {tcl_list(TIE_HIGH)}",
        f"set tech(tie_low) {tcl_list(TIE_LOW)}",
        f"set tech(tap_cell) {TAP_CELL}",
        f"set tech(fill_cells) {tcl_list(fillers)}",
        "set tech(tap_distance) 25",
        f"set tech(scan_twins) {tcl_list(f'{k} {v}' for k, v in sorted(twins.items()))}",
    ]
    (out / "technology.tcl").write_text("\n".join(lines) + "\n")

    (out / "tracks.tcl").write_text(
        "# Generated by flow/technology.py from the installed ASAP7 platform; do not edit\n"
        + "\n".join(tracks) + "\n")
    (out / "parasitics.tcl").write_text(
        f"# Generated by flow/technology.py from the installed ASAP7 platform and {args.layer_rc}; do not edit\n"
        + "\n".join(rc) + "\n")
    print(f"technology: {len(cells)} cells, {len(dont_use)} barred, {len(placed_by_step)} placed by flow steps, "
          f"{len(twins)} scan twins, written to {out}")


if __name__ == "__main__":
    main()
