#!/usr/bin/env python3
"""Writes the technology set-up of the block from the installed ASAP7 platform.

The outputs go to one folder (build/tech): technology.tcl with files, sites, layers
and cell lists, tracks.tcl and parasitics.tcl. Each one is read by the layout
stages and by synthesis, and none of them is committed.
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
CLOCK_ROOT_BUFFER = "BUFx16f_ASAP7_75t_L"
CLOCK_INVERTERS = ["INVx4_ASAP7_75t_L", "INVx8_ASAP7_75t_L"]
HOLD_BUFFERS = ["BUFx2_ASAP7_75t_L"]
TIE_HIGH = ("TIEHIx1_ASAP7_75t_L", "H")
TIE_LOW = ("TIELOx1_ASAP7_75t_L", "L")
TAP_CELL = "TAPCELL_ASAP7_75t_L"
FILL_ROOTS = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]

# Scan flops for each plain flop; the drive strength follows the plain flop.
SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def liberty_cells(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M)


def config_dont_use(config):
    patterns = []
    for line in config.read_text().splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)", line)
        if match:
            patterns += match.group(1).split()
    return patterns


def set_rc_lines(path):
    lines = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("set_layer_rc"):
            layer = re.search(r"-(?:layer|via)\s+(\S+)", line).group(1)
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
    lines.append(f"set_wire_rc -signal -resistance {rows['signal'][1]} -capacitance {rows['signal'][2]}")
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
    patterns = config_dont_use(platform / "config.mk")
    if not patterns:
        sys.exit("technology: no DONT_USE_CELLS in the platform's config.mk")
    own = [pattern.replace("_*", "_ASAP7_75t_*") if pattern.endswith("_*") else pattern + "_ASAP7_75t_*"
           for pattern in OWN_DONT_USE]
    barred = sorted(cell for cell in cells if any(fnmatch.fnmatchcase(cell, p) for p in patterns + own))

    # clock cells must stay free of the bars
    for cell in CLOCK_BUFFERS + CLOCK_INVERTERS + HOLD_BUFFERS + [CLOCK_ROOT_BUFFER, TIE_HIGH[0], TIE_LOW[0]]:
        if cell not in cells:
            sys.exit(f"technology: {cell} is not in the libraries")
        if cell in barred:
            sys.exit(f"technology: {cell} is barred")

    # scan twins of every plain flop that synthesis may use
    twins = {}
    for cell in cells:
        match = re.match(r"(DFFHQN|DFFLQN)(x\d+)_ASAP7_75t_(\w+)$", cell)
        if match and cell not in barred:
            twin = f"{SCAN_TWINS[match.group(1)]}{match.group(2)}_ASAP7_75t_{match.group(3)}"
            if twin not in cells:
                sys.exit(f"technology: {cell} has no scan twin {twin}")
            twins[cell] = twin

    fillers = [f"{root}_ASAP7_75t_L" for root in FILL_ROOTS]
    lef_cells = (lef_dir / "asap7sc7p5t_28_L_1x_220121a.lef").read_text()
    for cell in fillers + [TAP_CELL]:
        if f"MACRO {cell}\n" not in lef_cells:
            sys.exit(f"technology: {cell} is not in the LVT LEF")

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
        "set tech(site) asap7sc7p5t",
        "set tech(row_height) 0.270",
        "set tech(site_width) 0.054",
        f"set tech(signal_layers) {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}",
        f"set tech(clock_layers) {CLOCK_LAYERS[0]}-{CLOCK_LAYERS[1]}",
        "set tech(pin_layer_horizontal) M4",
        "set tech(pin_layer_vertical) M5",
        f"set tech(dont_use) {tcl_list(barred)}",
        f"set tech(clock_buffers) {tcl_list(CLOCK_BUFFERS)}",
        f"set tech(clock_root_buffer) {CLOCK_ROOT_BUFFER}",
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

    # tracks.tcl
    tracks = track_lines(platform / "openRoad" / "make_tracks.tcl")
    if not tracks:
        sys.exit("technology: no tracks in the platform")
    (out / "tracks.tcl").write_text(
        "# Generated by flow/technology.py from the installed ASAP7 platform; do not edit\n"
        + "\n".join(tracks) + "\n")

    # parasitics.tcl: the table fitted against the sign-off extraction, over the platform's values
    rc = set_rc_lines(platform / "setRC.tcl")
    if not any(line.startswith("set_wire_rc") for line in rc):
        sys.exit("technology: no signal wire values in the platform's setRC.tcl")
    rc = fitted_rc_lines(args.layer_rc, rc)
    (out / "parasitics.tcl").write_text(
        f"# Generated by flow/technology.py from the installed ASAP7 platform and {args.layer_rc}; do not edit\n"
        + "\n".join(rc) + "\n")
    print(f"technology: {len(cells)} cells, {len(barred)} barred, {len(twins)} scan twins, written to {out}")


if __name__ == "__main__":
    main()
