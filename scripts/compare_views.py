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

from liberty_models import parse_liberty_text


def liberty_arcs(text, source):
    cells = parse_liberty_text(text, source).find("cell")
    if len(cells) != 1:
        sys.exit(f"compare_views: {len(cells)} cells in {source}, where one is expected")
    arcs = {}
    supplies = [pin.arguments[0] for pin in cells[0].find("pg_pin")]
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in pins:
        for timing in pin.find("timing"):
            for table in timing.groups:
                values = [float(value) for row in table.attributes.get("values", []) for value in row.split(",")]
                key = (pin.arguments[0], timing.attributes.get("related_pin"), timing.attributes.get("timing_type"),
                       table.kind)
                arcs[key] = values
    return arcs, supplies


def lef_pins(text):
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        shapes, layer = [], None
        for statement in body.split(";"):
            words = statement.split()
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            elif "RECT" in words:
                shapes.append((layer, " ".join(words[words.index("RECT") + 1:])))
        pins[name] = sorted(shapes)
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
        old_arcs, old_supplies = liberty_arcs(earlier(args.commit, f"{args.views}/{level}_{corner}.lib"),
                                                 f"{args.views}/{level}_{corner}.lib at {args.commit}")
        new_arcs, new_supplies = liberty_arcs((args.handoff / f"{level}_{corner}.lib").read_text(),
                                                 args.handoff / f"{level}_{corner}.lib")
        common = set(old_arcs) & set(new_arcs)
        resampled = [key for key in common if len(old_arcs[key]) != len(new_arcs[key])]
        largest, where = 0.0, None
        for key in sorted(common, key=str):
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
