#!/usr/bin/env python3
"""Which hand-off views of a metal-only change or a new spin differ from the release's, and which must not.

A metal-only change keeps the abstract, the pins and the scan chain order: those must be equal, and the
comparison fails where they are not. A full-mask spin (--spin) keeps the abstract and the chains' ports and
clocks, while its chain order may change. The netlist, parasitics, timing views, GDS and spare list are
listed as equal or changed.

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
