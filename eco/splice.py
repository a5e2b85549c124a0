#!/usr/bin/env python3
"""Final DEF of a metal-only change: the release's final DEF with the routed nets of the change put in.

Every other line stays as the release wrote it, so that only the nets that the change routed differ.

    eco/splice.py --start build/pnr/final.def --routed build/eco/pnr/route.def --plan build/eco/plan.tsv
                  --out build/eco/pnr/final.def
"""

import argparse
import re
import sys
from pathlib import Path


class SpliceError(Exception):
    pass


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        raise SpliceError(f"{path}: no NETS section")
    entries = {}
    order = []
    for entry in re.split(r"(?m)^(?=    - )", match.group(2)):
        if not entry.strip():
            continue
        name = entry.split()[1].replace("\\", "")
        entries[name] = entry
        order.append(name)
    if len(order) != int(match.group(1)):
        raise SpliceError(f"{path}: NETS says {match.group(1)} nets, {len(order)} found")
    return match, entries, order


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        routed_names, new_names = [], []
        for line in Path(args.plan).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "reroute":
                routed_names.append(fields[1])
            elif fields[0] == "net":
                new_names.append(fields[1])
        if not routed_names:
            raise SpliceError(f"{args.plan}: no net to route")

        start = Path(args.start).read_text()
        section, start_entries, order = nets_section(start, args.start)
        _, routed_entries, _ = nets_section(Path(args.routed).read_text(), args.routed)
        for name in routed_names:
            entry = routed_entries.get(name)
            if entry is None or "+ ROUTED" not in entry:
                raise SpliceError(f"{args.routed}: the net {name} is not routed")
            if name not in start_entries and name not in new_names:
                raise SpliceError(f"the net {name} is in neither {args.start} nor the plan")
            start_entries[name] = entry
        order += [name for name in new_names if name not in order]
        # the layout tool writes nets sorted by their written names, and so must the splice
        written = {name: start_entries[name].split()[1] for name in order}
        if [written[name] for name in order[:-len(new_names) or None]] != \
                sorted(written[name] for name in order[:-len(new_names) or None]):
            raise SpliceError(f"{args.start}: its nets are not in the writer's sorted order")
        order.sort(key=lambda name: written[name])

        body = "".join(start_entries[name] for name in order)
        text = (start[:section.start()] + f"NETS {len(order)} ;\n" + body + "END NETS\n"
                + start[section.end():])
        Path(args.out).write_text(text)
    except (OSError, SpliceError) as error:
        print(f"splice: {error}")
        return 1
    print(f"splice: {len(routed_names)} nets routed anew, {len(new_names)} of them new, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
