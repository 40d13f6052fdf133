#!/usr/bin/env python3
"""Report how a level's hand-off views differ from those of an earlier release.

The earlier views are read from a commit with git show (the committed abstract and Liberty views), the present ones
from a hand-off folder. For each Liberty view the timing arcs are matched by pin, related pin, timing type and table,
and the largest difference of their values is reported. This is a report for a change notice, with no verdict.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", "")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return items
            if tokens[position] == ":":
                items.append((name, tokens[position + 1].strip('"')))
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                sys.exit(f"compare_views: unexpected '{tokens[position]}' after '{name}'")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                items.append((name, tuple(arguments), group()))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append((name, tuple(arguments)))
        return items

    return group()


def liberty_arcs(text):
    library = parse_liberty(text)[0][2]
    cells = [item for item in library if len(item) == 3 and item[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"compare_views: {len(cells)} cells in a view, where one is expected")
    arcs, supplies = {}, []
    for item in cells[0][2]:
        if len(item) == 3 and item[0] == "pg_pin":
            supplies.append(item[1][0])
        if len(item) != 3 or item[0] not in ("pin", "bus"):
            continue
        pins = [item] if item[0] == "pin" else [pin for pin in item[2] if len(pin) == 3 and pin[0] == "pin"]
        for pin in pins:
            for timing in pin[2]:
                if len(timing) != 3 or timing[0] != "timing":
                    continue
                attributes = {entry[0]: entry[1] for entry in timing[2] if len(entry) == 2 and isinstance(entry[1], str)}
                for table in timing[2]:
                    if len(table) != 3:
                        continue
                    fields = {entry[0]: entry[1] for entry in table[2]}
                    values = [float(value) for row in fields.get("values", ()) for value in row.split(",")]
                    arcs[(pin[1][0], attributes.get("related_pin"), attributes.get("timing_type"), table[0])] = values
    return arcs, supplies


def lef_pins(text):
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        pins[name] = sorted(re.findall(r"LAYER (\S+) ;\s*RECT\s+([-0-9. ]+) ;", body))
    return pins


def earlier(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"compare_views: cannot read {path} at {commit}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--commit", required=True, help="commit of the earlier release")
    parser.add_argument("--views", required=True, help="folder of the committed views, as a path in the checkout")
    parser.add_argument("--handoff", required=True, type=Path, help="present hand-off folder")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    args = parser.parse_args()
    level = args.level
    lines = []

    before = lef_pins(earlier(args.commit, f"{args.views}/{level}.lef"))
    after = lef_pins((args.handoff / f"{level}.lef").read_text())
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    moved = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    lines.append(f"abstract: {len(before)} pins at {args.commit}, {len(after)} now")
    lines.append(f"  pins removed: {' '.join(removed) or 'none'}")
    lines.append(f"  pins added: {' '.join(added) or 'none'}")
    lines.append(f"  pins with other shapes: {' '.join(moved) or 'none'}")
    for name in added:
        for layer, rect in after[name]:
            lines.append(f"  {name} {layer} {rect.strip()}")

    for corner in args.corners:
        old_arcs, old_supplies = liberty_arcs(earlier(args.commit, f"{args.views}/{level}_{corner}.lib"))
        new_arcs, new_supplies = liberty_arcs((args.handoff / f"{level}_{corner}.lib").read_text())
        common = set(old_arcs) & set(new_arcs)
        resampled = [key for key in common if len(old_arcs[key]) != len(new_arcs[key])]
        largest, where = 0.0, None
        for key in common:
            if len(old_arcs[key]) != len(new_arcs[key]):
                continue
            for old, new in zip(old_arcs[key], new_arcs[key]):
                if abs(old - new) > largest:
                    largest, where = abs(old - new), key
        lines.append(f"timing view {corner}: {len(old_arcs)} tables at {args.commit}, {len(new_arcs)} now, "
                     f"{len(set(old_arcs) - set(new_arcs))} gone, {len(set(new_arcs) - set(old_arcs))} new, "
                     f"{len(resampled)} with other index points")
        lines.append(f"  largest difference {largest * 1000:.3f} ps"
                     + (f" ({where[0]} from {where[1]}, {where[2]}, {where[3]})" if where else ""))
        lines.append(f"  supply pins: {' '.join(old_supplies)} -> {' '.join(new_supplies)}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
