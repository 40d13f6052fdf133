#!/usr/bin/env python3
"""Hold a level's abstract to an earlier release's: the same size, pins and obstructions.

Every pin must keep its direction, use and shapes (layer and rectangle), and the obstructions must keep every
layer and rectangle. The antenna figures of the pins, which follow the wiring behind them, may differ; they are
counted and reported. The earlier abstract is read from a commit, as make compare-views reads it.
"""

import argparse
import re
import sys
from pathlib import Path

from compare_views import earlier


class AbstractError(Exception):
    pass


def statements(body):
    return [" ".join(statement.split()) for statement in body.split(";") if statement.strip()]


def read_abstract(text, source):
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise AbstractError(f"{source}: {len(macros)} macros, where one is expected")
    name, body = macros[0]
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        shape, antenna = [], []
        for statement in statements(pin_body):
            (antenna if statement.startswith("ANTENNA") else shape).append(statement)
        pins[pin] = (shape, sorted(antenna))
    obstructions = re.findall(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    if len(obstructions) != 1:
        raise AbstractError(f"{source}: {len(obstructions)} OBS sections, where one is expected")
    head = body.split("PIN ", 1)[0]
    size = re.search(r"^\s*SIZE (.*?) ;", head, re.M)
    if not pins or size is None:
        raise AbstractError(f"{source}: {len(pins)} pins, size {size}")
    return name, size.group(1), pins, statements(obstructions[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True, help="commit of the earlier release")
    parser.add_argument("--path", required=True, help="the committed abstract, as a path in the checkout")
    parser.add_argument("--after", required=True, type=Path, help="the abstract now")
    args = parser.parse_args()
    before = f"{args.commit}:{args.path}"
    try:
        name_a, size_a, pins_a, obs_a = read_abstract(earlier(args.commit, args.path), before)
        name_b, size_b, pins_b, obs_b = read_abstract(args.after.read_text(), args.after)
    except (AbstractError, OSError) as error:
        sys.exit(f"FAIL abstract: {error}")
    faults = []
    if name_a != name_b:
        faults.append(f"macro {name_a} became {name_b}")
    if size_a != size_b:
        faults.append(f"size {size_a} became {size_b}")
    for pin in sorted(set(pins_a) - set(pins_b)):
        faults.append(f"pin {pin} removed")
    for pin in sorted(set(pins_b) - set(pins_a)):
        faults.append(f"pin {pin} added")
    antenna = []
    for pin in sorted(set(pins_a) & set(pins_b)):
        if pins_a[pin][0] != pins_b[pin][0]:
            faults.append(f"pin {pin}: shapes or attributes differ")
        if pins_a[pin][1] != pins_b[pin][1]:
            antenna.append(pin)
    if obs_a != obs_b:
        removed = len([line for line in obs_a if line not in set(obs_b)])
        added = len([line for line in obs_b if line not in set(obs_a)])
        faults.append(f"obstructions differ: {removed} statements gone, {added} new")
    print(f"abstract {name_b}: {len(pins_b)} pins and {len(obs_b)} obstruction statements against {before}")
    print(f"  antenna figures changed on {len(antenna)} pins" + (f", first {antenna[0]}" if antenna else ""))
    for fault in faults[:20]:
        print(f"FAIL abstract: {fault}")
    if faults:
        sys.exit(1)
    print("PASS abstract: the same size, pins and obstructions")


if __name__ == "__main__":
    main()
