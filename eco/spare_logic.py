"""Spare logic of a metal-only change: the routed layout's netlist with its cells' Liberty functions, its
simulation, the spare groups, and the plan file that eco/change.tcl, eco/splice.py and the checks read.

A change's plan script (ECO_PLAN_SCRIPT) sits beside this module in eco/ and holds one function a part. A part
finds the nets it taps by simulating them, since every synthesis renames nets, connects spare gates through
gate_net or with rows of its own, simulates the changed netlist against the new behaviour, and returns its
rows and notes. It raises PlanError where it finds no single answer. The script ends with

    if __name__ == "__main__":
        sys.exit(spare_logic.run(__doc__, [first_part, second_part]))

so that the test of its own check (ECO_PLAN_TEST) can import the parts, and run calls each part as
part(netlist, layers, groups, used).
"""

import argparse
import gzip
import re
import zlib
from collections import defaultdict
from pathlib import Path

import numpy as np

PATTERNS = 8192
# the inputs that a spare gate keeps on its group's tie cell
TIE = "tie"
# routes of tapped and moved nets must keep off V4 and the layers above it
TOP_LAYER = 4
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+?)_(\d+)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|ICG|DHL|DLL|fakeram)")


class PlanError(Exception):
    pass


# cell library

def read_liberty(paths):
    """{cell: {pin: function or None}} for every pin, None for inputs"""
    token = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\bpin\s*\(\s*"?(\w+)"?\s*\)'
                       r'|\bdirection\s*:\s*"?(\w+)"?|\bfunction\s*:\s*"([^"]*)"')
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in token.finditer(text):
            if match.group(1):
                cell, pin = match.group(1), None
                cells.setdefault(cell, {})
            elif match.group(2) and cell:
                pin = match.group(2)
                cells[cell].setdefault(pin, None)
            elif match.group(3) and cell and pin and match.group(3) == "output":
                cells[cell][pin] = cells[cell][pin] or "?"
            elif match.group(4) is not None and cell and pin:
                cells[cell][pin] = match.group(4)
    return cells


def technology_libraries(path):
    text = Path(path).read_text()
    match = re.search(r"set tech\(lib_ss\) \{([^}]*)\}", text)
    if not match:
        raise PlanError(f"{path}: no lib_ss")
    return match.group(1).split()


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', text)


# layout

def read_layout(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    nets = {}
    layers = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        head, _, route = match.group(2).partition("+ ROUTED")
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        metals = [int(layer) for layer in re.findall(r"\bM(\d)\b", route)]
        vias = [int(cut) for cut in re.findall(r"\bVIA(\d)\d", route)]
        layers[name] = max(metals + [cut + 1 for cut in vias] + [0])
    return components, nets, layers


class Netlist:
    def __init__(self, components, nets, library):
        self.components = components
        self.library = library
        self.pins = defaultdict(dict)      # instance -> pin -> net
        self.driver = {}                   # net -> (instance, pin)
        self.loads = defaultdict(list)     # net -> [(instance, pin)]
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    continue
                master = components[inst][0]
                self.pins[inst][pin] = net
                if library.get(master, {}).get(pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.components[inst][0]

    def sequential(self, inst):
        return bool(SEQUENTIAL.match(self.master(inst)))

    def fan_in(self, net, limit=64):
        """combinational nets behind a net, up to registers, ports and SRAMs"""
        seen, stack = set(), [(net, 0)]
        while stack:
            current, depth = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if not driver or self.sequential(driver[0]) or depth >= limit:
                continue
            for pin, other in self.pins[driver[0]].items():
                if other != current:
                    stack.append((other, depth + 1))
        return seen

    def fan_out_ends(self, net):
        """register and port pins that a net reaches through logic"""
        ends, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                if self.sequential(inst):
                    ends.add((inst, pin))
                    continue
                for out, other in self.pins[inst].items():
                    if self.library[self.master(inst)].get(out):
                        stack.append(other)
        return ends

    def register(self, pattern):
        found = sorted(inst for inst in self.components if re.match(pattern, inst))
        if not found:
            raise PlanError(f"no register matches {pattern}")
        return found


class Simulation:
    """values of nets over a set of patterns; sources are set or random, logic follows the Liberty functions"""

    def __init__(self, netlist, sources, seed, count=PATTERNS, forced=None, extra=None):
        self.netlist = netlist
        self.values = dict(sources)
        self.forced = forced or {}
        self.extra = extra or {}           # net -> (function, {pin: net}) of gates that the change adds
        self.count = count
        self.seed = seed

    def random(self, net):
        """a register's or port's values, the same for a net in every simulation of one seed"""
        generator = np.random.default_rng([self.seed, zlib.crc32(net.encode())])
        return generator.integers(0, 2, self.count).astype(bool)

    def __call__(self, net):
        if net == TIE:
            return np.zeros(self.count, bool)
        if net in self.forced:
            return self.forced[net]
        if net in self.values:
            return self.values[net]
        if net in self.extra:
            function, inputs = self.extra[net]
            v = {pin: self(other) for pin, other in inputs.items()}
            value = eval(python_expression(function))
        else:
            driver = self.netlist.driver.get(net)
            if driver is None or self.netlist.sequential(driver[0]):
                value = self.random(net)
            else:
                inst, out = driver
                function = self.netlist.library[self.netlist.master(inst)][out]
                v = {pin: self(other) for pin, other in self.netlist.pins[inst].items() if pin != out}
                value = eval(python_expression(function))
        self.values[net] = value
        return value


def released_resets(netlist):
    """sources that hold every reset released and test mode off"""
    sources = {}
    for inst in netlist.components:
        if re.match(r"^u_(core|apb)_reset[./]", inst):
            qn = netlist.pins[inst].get("QN")
            if qn:
                sources[qn] = np.zeros(PATTERNS, bool)
    for port, level in (("core_rst_n", True), ("presetn", True), ("test_mode", False), ("scan_en", False)):
        sources[port] = np.full(PATTERNS, level)
    return sources


# spare groups

def spare_groups(netlist):
    groups = defaultdict(dict)
    for inst, (master, x, y) in netlist.components.items():
        match = SPARE.match(inst)
        if match:
            groups[int(match.group(1))][inst] = (master, x, y)
        elif inst.startswith("spare_") and inst.endswith("_tie"):
            groups[int(inst.split("_")[1])][inst] = (master, x, y)
    return groups


def group_is_complete(netlist, members):
    """every input of every member still on its tie net, every output unconnected"""
    for inst in members:
        if inst.endswith("_tie"):
            continue
        for pin, net in netlist.pins[inst].items():
            if netlist.library[netlist.master(inst)].get(pin):
                if netlist.loads.get(net):
                    return False
            elif pin not in ("CLK", "SE") and not net.endswith("_tie_low"):
                return False
    return True


def nearest_group(netlist, groups, ends, kinds, used):
    """the complete group with the gates whose centre is nearest to the part's ends in sum, the least wire"""
    best = None
    for group, members in groups.items():
        if not group_is_complete(netlist, members) or any(inst in used for inst in members):
            continue
        free = {}
        for kind in kinds:
            name = next((inst for inst in sorted(members) if SPARE.match(inst) and SPARE.match(inst).group(2) == kind
                         and inst not in free.values()), None)
            if name is None:
                break
            free[kind] = name
        if len(free) < len(set(kinds)):
            continue
        xs = [x for _, x, _ in members.values()]
        ys = [y for _, _, y in members.values()]
        cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
        distance = sum(abs(cx - x) + abs(cy - y) for x, y in ends)
        if best is None or distance < best[0]:
            best = (distance, group, free)
    if best is None:
        raise PlanError("no complete spare group has the gates")
    return best


# where a tap may be made

def low_route(layers, net):
    return layers.get(net, 0) <= TOP_LAYER


def place(netlist, net):
    """where a net's driver is (um)"""
    return netlist.components[netlist.driver[net][0]][1:]


def gate_net(netlist, groups, used, part, pair, tap, names, texts, check):
    """rows and notes that AND a net with the NAND of two others, from one spare group's NAND2 and AO22"""
    ends = [place(netlist, net) for net in pair + (tap,)]
    ends += [netlist.components[inst][1:] for inst, _ in netlist.loads[tap]]
    _, group, gates = nearest_group(netlist, groups, ends, ["nand2", "ao22"], used)
    used.update(groups[group])
    tie = f"spare_{group}_tie_low"
    nand_net, gated = names
    nand, ao22 = gates["nand2"], gates["ao22"]
    extra = {nand_net: ("(!A) + (!B)", {"A": pair[0], "B": pair[1]}),
             gated: ("(A1 * A2) + (B1 * B2)", {"A1": tap, "A2": nand_net, "B1": TIE, "B2": TIE})}
    loads = list(netlist.loads[tap])
    rewired = Netlist.__new__(Netlist)
    rewired.__dict__ = dict(netlist.__dict__)
    rewired.pins = defaultdict(dict, {inst: dict(pins) for inst, pins in netlist.pins.items()})
    for inst, pin in loads:
        rewired.pins[inst][pin] = gated
    check(rewired, extra)
    rows = [("net", nand_net), ("net", gated),
            ("connect", nand, "A", pair[0]), ("connect", nand, "B", pair[1]), ("connect", nand, "Y", nand_net),
            ("connect", ao22, "A1", tap), ("connect", ao22, "A2", nand_net), ("connect", ao22, "Y", gated)]
    rows += [("connect", inst, pin, gated) for inst, pin in loads]
    rows += [("reroute", net) for net in (pair[0], pair[1], tap, nand_net, gated, tie)]
    notes = [(part, group, nand, "NAND2", f"{texts[0]} = NAND({pair[0]}, {pair[1]})"),
             (part, group, ao22, "AO22", texts[1].format(tap=tap) + ", B1 and B2 kept on the tie")]
    return rows, notes


# plan file

def write_plan(path, rows, notes, start):
    with open(path, "w") as out:
        out.write(f"# Connections of the metal-only change on {start}, generated by its plan script and "
                  "eco/spare_logic.py.\n")
        for part, group, inst, cell, function in notes:
            out.write(f"# {part}: {inst} ({cell}, group {group}): {function}\n")
        for row in rows:
            out.write("\t".join(row) + "\n")


def load(def_file, tech):
    """the netlist of a routed layout, the top metal of each net's route and the spare groups"""
    library = read_liberty(technology_libraries(tech))
    components, nets, layers = read_layout(def_file)
    netlist = Netlist(components, nets, library)
    return netlist, layers, spare_groups(netlist)


def run(description, parts):
    parser = argparse.ArgumentParser(description=description.strip().splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist, layers, groups = load(args.def_file, args.tech)
        used = set()
        rows, notes = [], []
        for part in parts:
            part_rows, part_notes = part(netlist, layers, groups, used)
            rows += part_rows
            notes += part_notes
    except PlanError as error:
        print(f"plan: {error}")
        return 1
    if not rows:
        print("plan: the parts connect nothing")
        return 1

    write_plan(args.out, rows, notes, args.def_file)
    print(f"plan: {len(notes)} spare gates, {sum(1 for row in rows if row[0] == 'reroute')} nets to route, "
          f"written to {args.out}")
    return 0
