#!/usr/bin/env python3
"""Which hand-off views of a metal-only change or a new spin differ from the release's, and which must not.

A metal-only change keeps the abstract, the pins and the scan chain order: those must be equal, and the
comparison fails where they are not. A full-mask spin (--spin) keeps the abstract and the chains' ports and
clocks, while its chain order may change. The netlist, parasitics, timing views, GDS and spare list are
listed as equal or changed; for a spin, each changed timing view is summarized (its tables, how many moved by
more than 7 ps and the largest moves), and each changed constraint file is compared with its reference pins
left out and its lines sorted.

    eco/compare_views.py --release build/handoff --change build/handoff_eco --out FILE
    eco/compare_views.py --spin --release OLD_HANDOFF --change build/handoff --out FILE
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

KEPT = ("prach_analyzer.lef", "prach_analyzer.scan_chains.txt")
CHAINS = "prach_analyzer.scan_chains.txt"
# reports of this comparison, which either folder may hold from an earlier run
REPORT = re.compile(r"^views_against_\w+\.txt$")


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def abstract(path):
    """an abstract's text with its PIN blocks sorted, since the writer lists pins in the database's order"""
    text = path.read_text()
    pin = re.compile(r"(?ms)^  PIN (\S+)\n.*?^  END \1\n")
    blocks = sorted(match.group(0) for match in pin.finditer(text))
    return len(blocks), pin.sub("", text) + "".join(blocks)


def chains(path):
    """{chain: (clock, flops)} of a scan chain listing"""
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: unread line: {line}")
        clock, count = found.get(fields[0], (fields[3], 0))
        if clock != fields[3]:
            raise ValueError(f"{path}:{number}: chain {fields[0]} on two clocks")
        found[fields[0]] = (clock, count + 1)
    return found


TABLE = re.compile(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(")


def timing_tables(path):
    """{(pin, related pin, timing type, table, n): largest entry} of a Liberty view's delay and constraint tables"""
    tables, seen = {}, {}
    pin = related = kind = current = None
    for line in path.read_text().splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*timing\(\)", line):
            related = kind = None
            continue
        match = re.match(r'\s*related_pin : "([^"]+)"', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type : (\w+)", line)
        if match:
            kind = match.group(1)
            continue
        match = TABLE.match(line)
        if match:
            key = (pin, related, kind, match.group(1))
            seen[key] = seen.get(key, 0) + 1
            current = key + (seen[key],)
            tables[current] = []
            continue
        if current is not None:
            if '"' in line:
                tables[current] += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line.split("values")[-1])]
            if "}" in line:
                current = None
    if not tables or any(not values for values in tables.values()):
        raise ValueError(f"{path}: no timing tables read")
    return {key: max(values) for key, values in tables.items()}


def table_moves(old, new, bound=7.0):
    before, after = timing_tables(old), timing_tables(new)
    if set(before) != set(after):
        return f"tables differ: {len(set(before) - set(after))} only in the release, {len(set(after) - set(before))} only in the change"
    moves = sorted(((after[key] - before[key], key) for key in before), key=lambda item: -abs(item[0]))
    largest = "; ".join(f"{key[0]} from {key[1]} {key[2]} {key[3]} {move:+.1f}" for move, key in moves[:4])
    over = sum(1 for move, _ in moves if abs(move) > bound)
    return f"same {len(moves)} tables, {over} moved by over {bound:.0f} ps, largest: {largest}"


def constraint_moves(old, new):
    reference = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")
    texts = [path.read_text() for path in (old, new)]
    pins = [sorted(set(reference.findall(text))) for text in texts]
    lines = [sorted(reference.sub("", text).splitlines()) for text in texts]
    if lines[0] == lines[1]:
        if pins[0] == pins[1]:
            return "equal but for the order of its lines"
        return f"equal but for the reference pins ({', '.join(pins[0])} to {', '.join(pins[1])}) and line order"
    return f"{len(set(lines[0]) ^ set(lines[1]))} lines differ beside the reference pins"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spin", action="store_true", help="a full-mask spin: chain order may change")
    args = parser.parse_args()
    kept = ("prach_analyzer.lef",) if args.spin else KEPT

    release, change = Path(args.release), Path(args.change)
    names = sorted({path.name for folder in (release, change) if folder.is_dir()
                    for path in folder.iterdir() if path.is_file() and not REPORT.match(path.name)}
                   - {Path(args.out).name})
    if not names:
        print(f"compare_views: no views in {release} or {change}")
        return 1
    lines, failures = [], []
    for name in names:
        old, new = release / name, change / name
        if not old.is_file() or not new.is_file():
            state = "only in the release" if old.is_file() else "only in the change"
            failures.append(f"{name}: {state}")
        else:
            state = "equal" if digest(old) == digest(new) else "changed"
            if state == "changed" and name.endswith(".lef"):
                (count, old_text), (_, new_text) = abstract(old), abstract(new)
                if count and old_text == new_text:
                    state = "equal but for the order of its pins"
            if state == "changed" and name == CHAINS and args.spin:
                try:
                    old_chains, new_chains = chains(old), chains(new)
                except ValueError as error:
                    failures.append(str(error))
                else:
                    if {k: v[0] for k, v in old_chains.items()} != {k: v[0] for k, v in new_chains.items()}:
                        failures.append(f"{name}: the chains or their clocks changed")
                    else:
                        counts = ", ".join(f"{k} {old_chains[k][1]}/{new_chains[k][1]}" for k in sorted(new_chains))
                        state = f"same chains and clocks, order changed (flops {counts})"
            if state == "changed" and args.spin and name.endswith(".lib"):
                try:
                    state = f"changed: {table_moves(old, new)}"
                except ValueError as error:
                    failures.append(str(error))
            if state == "changed" and args.spin and name.endswith(".sdc"):
                state = f"changed: {constraint_moves(old, new)}"
            if name in kept and not state.startswith("equal"):
                failures.append(f"{name}: changed, but {'a new spin' if args.spin else 'a metal-only change'} must keep it")
        lines.append(f"{name:40s} {state}")
    Path(args.out).write_text(f"# Hand-off views of the change ({change}) against the release ({release}), by SHA-256\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"compare_views: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
