#!/usr/bin/env python3
"""Plan of the metal-only change of release 1.3 on release 1.2's final layout.

It finds the nets that the change taps by their function, not their names: the layout's netlist is simulated
from the cells' Liberty functions, with the registers that the change reads set to chosen values and every
other register random. It then takes spare gates from the nearest complete groups, writes the connections
for the change script, and simulates the changed netlist against the new behaviour (specification,
Release 1.3).

    eco/plan.py --def build/pnr/final.def --tech build/tech/technology.tcl --out build/eco/plan.tsv
"""

import argparse
import gzip
import re
import sys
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


def output_net(netlist, inst):
    for pin, net in netlist.pins[inst].items():
        if netlist.library[netlist.master(inst)].get(pin):
            return net
    raise PlanError(f"{inst} drives no net")


def bits(value, width, count):
    return [((value >> bit) & 1).astype(bool) for bit in range(width)]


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


def low_route(layers, net):
    return layers.get(net, 0) <= TOP_LAYER


# DROPPED holds at 0xFFFF

def plan_dropped(netlist, layers):
    registers = netlist.register(r"^u_ingest\.dropped_q\[\d+\]")
    registers.sort(key=lambda inst: int(re.search(r"\[(\d+)\]", inst).group(1)))
    if len(registers) != 16:
        raise PlanError(f"DROPPED has {len(registers)} registers")
    qn = [netlist.pins[inst]["QN"] for inst in registers]
    d = [netlist.pins[inst]["D"] for inst in registers]

    random = np.random.default_rng(11)
    count = random.integers(0, 1 << 16, PATTERNS)
    near_full = 0xFFFF ^ (random.integers(0, 2, PATTERNS) << random.integers(0, 16, PATTERNS))
    count = np.where(random.random(PATTERNS) < 0.5, near_full, count)
    # every count with at most two bits clear, and every carry chain under a random upper part
    nearly_full = [0xFFFF] + [0xFFFF ^ (1 << bit) for bit in range(16)]
    nearly_full += [0xFFFF ^ (1 << low) ^ (1 << high) for low in range(16) for high in range(low + 1, 16)]
    chains = [((int(upper) << (bit + 1)) & 0xFFFF) | ((1 << bit) - 1) for bit in range(16)
              for upper in random.integers(0, 1 << 16, 16)]
    count[:len(nearly_full) + len(chains)] = nearly_full + chains
    sources = released_resets(netlist)
    for bit, net in enumerate(qn):
        sources[net] = ~bits(count, 16, PATTERNS)[bit]
    simulation = Simulation(netlist, sources, seed=12)

    # the increment's enable: in the fan-in of every bit, free of the count, and next = count + enable
    cones = [netlist.fan_in(net) for net in d]
    common = set.intersection(*cones)
    enables = []
    for net in sorted(common):
        if net in qn or any(q in netlist.fan_in(net) for q in qn) or net not in netlist.driver:
            continue
        enable = simulation(net)
        if not enable.any() or enable.all():
            continue
        following = count + enable.astype(int)
        if all(np.array_equal(simulation(d[bit]), bits(following, 16, PATTERNS)[bit]) for bit in range(16)):
            enables.append(net)
    if len(enables) != 1:
        raise PlanError(f"DROPPED: {len(enables)} nets act as the count's enable: {enables}")
    enable = enables[0]
    ends = {inst for inst, pin in netlist.fan_out_ends(enable)}
    if ends - set(registers):
        raise PlanError(f"DROPPED: the enable {enable} also reaches {sorted(ends - set(registers))[:5]}")

    # two nets of the count's logic whose AND is the full count
    full = count == 0xFFFF
    candidates = sorted(net for net in netlist.fan_in(d[15], limit=8)
                        if net in netlist.driver and simulation(net)[full].all() and low_route(layers, net))
    pairs = [(a, b) for i, a in enumerate(candidates) for b in candidates[i + 1:]
             if np.array_equal(simulation(a) & simulation(b), full)]
    if not pairs:
        raise PlanError("DROPPED: no two nets of the count give its full state")
    anchor = netlist.components[netlist.loads[enable][0][0]][1:]
    pairs.sort(key=lambda pair: (sum(distance(netlist, net, anchor) for net in pair), pair))
    full_a, full_b = pairs[0]
    return {"enable": enable, "pair": (full_a, full_b), "tap": enable, "registers": registers, "qn": qn, "d": d,
            "count": count, "simulation": simulation, "sources": sources}


def place(netlist, net):
    """where a net's driver is"""
    return netlist.components[netlist.driver[net][0]][1:]


def distance(netlist, net, point):
    x, y = place(netlist, net)
    return abs(x - point[0]) + abs(y - point[1])


def check_dropped(netlist, found, gates):
    simulation = Simulation(netlist, found["sources"], seed=12, extra=gates)
    count, enable = found["count"], found["simulation"](found["enable"])
    following = np.where(count == 0xFFFF, count, count + enable.astype(int))
    for bit in range(16):
        if not np.array_equal(simulation(found["d"][bit]), bits(following, 16, PATTERNS)[bit]):
            raise PlanError(f"DROPPED: bit {bit} of the changed count is not the held count")


# CONFIG reads revision 1 in 7:4

def plan_config(netlist, layers):
    register = netlist.register(r"^u_ctrl_regs\.read_value_q\[4\]")[0]
    address = netlist.register(r"^u_apb_bridge\.core_addr_q\[\d+\]")
    address.sort(key=lambda inst: int(re.search(r"\[(\d+)\]", inst).group(1)))
    if len(address) != 14:
        raise PlanError(f"the access address has {len(address)} registers")
    qn, d = netlist.pins[register]["QN"], netlist.pins[register]["D"]

    random = np.random.default_rng(21)
    word = np.where(random.random(PATTERNS) < 0.6, random.integers(0, 16, PATTERNS),
                    random.integers(0, 1 << 14, PATTERNS))
    # every word of the low registers, alone and with one upper bit set
    words = list(range(16)) + [low | (1 << bit) for low in range(8) for bit in range(3, 14)]
    word[:len(words)] = words
    held = random.integers(0, 2, PATTERNS).astype(bool)
    sources = released_resets(netlist)
    for bit, inst in enumerate(address):
        sources[netlist.pins[inst]["QN"]] = ~bits(word, 14, PATTERNS)[bit]
    ones = Simulation(netlist, dict(sources, **{qn: np.zeros(PATTERNS, bool)}), seed=22)
    zeros = Simulation(netlist, dict(sources, **{qn: np.ones(PATTERNS, bool)}), seed=22)
    simulation = Simulation(netlist, dict(sources, **{qn: ~held}), seed=22)

    # the load enable: where it is low the register keeps its value, where it is high the value is new
    cone = netlist.fan_in(d, limit=6)
    enables = []
    for net in sorted(cone):
        if net == qn or net not in netlist.driver or qn in netlist.fan_in(net):
            continue
        enable = simulation(net)
        if not enable.any() or enable.all():
            continue
        if (np.array_equal(ones(d)[~enable], np.ones((~enable).sum(), bool))
                and not zeros(d)[~enable].any()
                and np.array_equal(ones(d)[enable], zeros(d)[enable])):
            enables.append(net)
    if not enables:
        raise PlanError("CONFIG: no load enable of the read value's bit 4")
    enable = simulation(enables[0])

    # a net of the value's own logic that, held low, makes the loaded bit 1
    wanted = np.where(enable, True, held)
    taps = []
    for net in sorted(cone):
        if net == qn or net not in netlist.driver or not low_route(layers, net):
            continue
        if {inst for inst, _ in netlist.fan_out_ends(net)} != {register}:
            continue
        low = Simulation(netlist, dict(sources, **{qn: ~held}), seed=22, forced={net: np.zeros(PATTERNS, bool)})
        if np.array_equal(low(d), wanted):
            taps.append(net)
    if not taps:
        raise PlanError("CONFIG: no net of bit 4's value can be held low")
    reader = {net: netlist.loads[net][0][0] for net in taps if len(netlist.loads[net]) == 1}
    if not reader:
        raise PlanError("CONFIG: every candidate net has several loads")
    tap = min(reader, key=lambda net: (abs(netlist.components[reader[net]][1] - netlist.components[register][1])
                                       + abs(netlist.components[reader[net]][2] - netlist.components[register][2]),
                                       net))
    anchor = netlist.components[reader[tap]][1:]

    # two decodes of the address whose AND selects CONFIG
    select = word == 1
    decodes = []
    for net, value in address_functions(netlist, address, sources, simulation).items():
        if value[select].all() and low_route(layers, net):
            decodes.append(net)
    pairs = [(a, b) for i, a in enumerate(decodes) for b in decodes[i + 1:]
             if np.array_equal(simulation(a) & simulation(b), select)]
    if not pairs:
        raise PlanError("CONFIG: no two address decodes select CONFIG")
    pairs.sort(key=lambda pair: (sum(distance(netlist, net, anchor) for net in pair), pair))
    return {"register": register, "tap": tap, "pair": pairs[0], "qn": qn, "d": d, "word": word, "held": held,
            "sources": sources, "enable": enable, "simulation": simulation}


def address_functions(netlist, address, sources, simulation):
    """nets of the access address's decode: driven by logic, and depending on the address alone"""
    other = Simulation(netlist, dict(sources), seed=99)
    for net in list(sources):
        other.values[net] = simulation(net)
    found, frontier, seen = {}, [netlist.pins[inst]["QN"] for inst in address], set()
    for depth in range(8):
        following = []
        for net in frontier:
            for inst, _ in netlist.loads[net]:
                if netlist.sequential(inst) or inst in seen:
                    continue
                seen.add(inst)
                out = output_net(netlist, inst)
                if np.array_equal(simulation(out), other(out)):
                    found[out] = simulation(out)
                    following.append(out)
        frontier = following
    return found


def check_config(netlist, found, gates):
    simulation = Simulation(netlist, dict(found["sources"], **{found["qn"]: ~found["held"]}), seed=22, extra=gates)
    loaded = found["simulation"](found["d"]) | (found["word"] == 1)
    wanted = np.where(found["enable"], loaded, found["held"])
    if not np.array_equal(simulation(found["d"]), wanted):
        raise PlanError("CONFIG: the changed bit 4 is not the old value with the revision")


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


def technology_libraries(path):
    text = Path(path).read_text()
    match = re.search(r"set tech\(lib_ss\) \{([^}]*)\}", text)
    if not match:
        raise PlanError(f"{path}: no lib_ss")
    return match.group(1).split()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        library = read_liberty(technology_libraries(args.tech))
        components, nets, layers = read_layout(args.def_file)
        netlist = Netlist(components, nets, library)
        groups = spare_groups(netlist)
        used = set()
        rows, notes = [], []

        # DROPPED: the count's enable gated by the full count; CONFIG: bit 4 of the read value set where the
        # access selects CONFIG
        parts = (("DROPPED", plan_dropped, check_dropped, ("eco_dropped_not_full", "eco_dropped_enable"),
                  ("not full", "enable = {tap} AND not full")),
                 ("CONFIG", plan_config, check_config, ("eco_config_not_selected", "eco_config_value4"),
                  ("not CONFIG", "{tap} AND not CONFIG")))
        for part, find, check, names, texts in parts:
            found = find(netlist, layers)
            part_rows, part_notes = gate_net(netlist, groups, used, part, found["pair"], found["tap"], names, texts,
                                             lambda rewired, gates: check(rewired, found, gates))
            rows += part_rows
            notes += part_notes
    except PlanError as error:
        print(f"plan: {error}")
        return 1

    with open(args.out, "w") as out:
        out.write("# Connections of the metal-only change, generated by eco/plan.py from release 1.2's final layout.\n")
        for part, group, inst, cell, function in notes:
            out.write(f"# {part}: {inst} ({cell}, group {group}): {function}\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"plan: {len(notes)} spare gates, {sum(1 for row in rows if row[0] == 'reroute')} nets to route, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
