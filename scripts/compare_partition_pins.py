#!/usr/bin/env python3
"""Hold the top's timing through the partition's views to the flat design, pin by pin.

Reads the PIN lines (PIN NAME DIRECTION LATE EARLY) of scripts/partition_pins.tcl for each mode and corner, from
the hierarchical session (the top through the partition's views, as sign-off times it) and from the flat one,
under the same hand-off constraints and parasitics: an input's worst setup and hold slack into the partition,
an output's latest and earliest arrival at its first load outside. Every pin must agree within 0.1 ns, the
record's tolerance, and a pin timed on one side must be timed on the other. A view is optimistic where an input
reads more slack than flat, or an output arrives earlier (latest) or later (earliest). The --exception-pins
carry a bound that no view can carry and are reported, not judged. A missing file, an unread line or a mode
without a judged pin fails.

With --report, each mode and corner also gets the worst setup and hold slack of sign-off (its own extraction),
of the hierarchical session and of the flat one, for the record only. The flat figures take in the paths inside
the partitions, which the partition's own sign-off covers.
"""

import argparse
import json
import sys
from pathlib import Path

from read_views import SIGNOFF_CORNER

# a view with every slow table 10% faster reads an output under 0.1 ns early, so the bound is half that
TOLERANCE_NS = 0.05


def load(path):
    """{pin: (late, early)} and the set of output pins, from PIN lines."""
    if not path.exists():
        sys.exit(f"compare_partition_pins: {path} is missing")
    pins, outputs = {}, set()
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 5 or words[0] != "PIN" or words[2] not in ("input", "output"):
            sys.exit(f"compare_partition_pins: {path} has a line that can't be read: {line}")
        try:
            pins[words[1]] = tuple(None if value == "none" else float(value) for value in words[3:])
        except ValueError:
            sys.exit(f"compare_partition_pins: {path} has a line that can't be read: {line}")
        if words[2] == "output":
            outputs.add(words[1])
    if not pins:
        sys.exit(f"compare_partition_pins: {path} has no pin")
    return pins, outputs


def worst(path):
    """A session's worst setup and hold: over all paths (WORST), and out of the partitions' outputs (OUTPUTS)."""
    if not path.exists():
        sys.exit(f"compare_partition_pins: {path} is missing")
    lines = [line.split() for line in path.read_text().splitlines()]
    if [words[0] for words in lines if words] != ["WORST", "OUTPUTS"] or any(len(words) != 3 for words in lines):
        sys.exit(f"compare_partition_pins: {path} can't be read")
    return float(lines[0][1]), float(lines[0][2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path, help="with hierarchical_MODE_CORNER.txt and flat_MODE_CORNER.txt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--exception-pins", nargs="*", default=[], help="pin names without the instance")
    parser.add_argument("--report", type=Path, help="the top's sign-off report.json, for the record lines")
    args = parser.parse_args()
    figures = json.loads(args.report.read_text())["figures"] if args.report else None

    lines, failed = [], False
    for mode in args.modes:
        for corner in args.corners:
            hierarchical, outputs = load(args.folder / f"hierarchical_{mode}_{corner}.txt")
            flat, flat_outputs = load(args.folder / f"flat_{mode}_{corner}.txt")
            if outputs != flat_outputs:
                sys.exit(f"compare_partition_pins: the two sessions of {mode} {corner} differ in which pins are outputs")
            judged, differing, excepted, optimistic, pessimistic = 0, [], [], None, None
            for pin in sorted(set(hierarchical) | set(flat)):
                if pin not in hierarchical or pin not in flat:
                    differing.append(f"{pin}: only in the {'hierarchical' if pin in hierarchical else 'flat'} session")
                    continue
                for index, check in enumerate(("setup", "hold")):
                    ours, theirs = hierarchical[pin][index], flat[pin][index]
                    # an output's figures are arrivals: optimism is an earlier late or a later early arrival
                    sign = -1 if (index == 0 and pin in outputs) else 1
                    if ours is None and theirs is None:
                        continue
                    if pin.split("/", 1)[1] in args.exception_pins:
                        excepted.append(f"{pin} {check}: hierarchical {ours}, flat {theirs}"
                                        + (f", difference {ours - theirs:+.4f}" if None not in (ours, theirs) else ""))
                        continue
                    judged += 1
                    if ours is None or theirs is None:
                        differing.append(f"{pin} {check}: no timed path in the {'hierarchical' if ours is None else 'flat'} session")
                        continue
                    gap = sign * (ours - theirs)
                    if abs(gap) > TOLERANCE_NS:
                        differing.append(f"{pin} {check}: hierarchical {ours:.4f}, flat {theirs:.4f}, optimism {gap:+.4f}")
                    if optimistic is None or gap > optimistic[0]:
                        optimistic = (gap, pin, check)
                    if pessimistic is None or gap < pessimistic[0]:
                        pessimistic = (gap, pin, check)
            failed |= bool(differing) or judged == 0
            summary = f"{mode:7} {corner:4} {judged:4} checks at {len(hierarchical)} pins, {len(differing)} differ"
            if optimistic:
                summary += (f"; the views' optimism at most {optimistic[0]:+.4f} ns ({optimistic[1]} {optimistic[2]})"
                            f", their pessimism at most {-pessimistic[0]:.4f} ({pessimistic[1]} {pessimistic[2]})")
            lines.append(summary)
            lines += [f"        DIFFERS {entry}" for entry in differing]
            lines += [f"        not judged, bounded by an exception: {entry}" for entry in excepted]
            if figures is not None:
                setup_key = f"setup_slack_{mode}_{SIGNOFF_CORNER[corner]}_ns"
                hold_key = f"hold_slack_{mode}_{SIGNOFF_CORNER[corner]}_ns"
                if setup_key not in figures or hold_key not in figures:
                    sys.exit(f"compare_partition_pins: the sign-off report has no {setup_key} or {hold_key}")
                ours = worst(args.folder / f"hierarchical_{mode}_{corner}.txt.worst")
                theirs = worst(args.folder / f"flat_{mode}_{corner}.txt.worst")
                lines.append(f"        worst setup, hold (record only): sign-off {figures[setup_key]:.4f}, "
                             f"{figures[hold_key]:.4f}; hierarchical {ours[0]:.4f}, {ours[1]:.4f}; "
                             f"flat {theirs[0]:.4f}, {theirs[1]:.4f}")
    lines.append("FAIL: the hierarchical timing differs from the flat timing at a partition pin" if failed else "PASS")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
