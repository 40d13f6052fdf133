#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')
OUTSIDE = Decimal("Infinity")
PER_EDGE = 3


class LefError(Exception):
    pass


def words_of(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    return [word for word in TOKEN.findall(text) if not word.startswith("#")]


def number(word, where):
    try:
        value = Decimal(word)
    except InvalidOperation:
        value = None
    if value is None or not value.is_finite():
        raise LefError(f"{where}: '{word}' is not a number")
    return value


def microns(value):
    return format(value.normalize(), "f") if value else "0"


def span(rect):
    return " ".join(microns(value) for value in rect)


class Reader:
    def __init__(self, words, source):
        self.words = words
        self.source = source
        self.at = 0

    def next(self):
        if self.at >= len(self.words):
            raise LefError(f"{self.source} ends inside a block")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self):
        fields = []
        while (word := self.next()) != ";":
            fields.append(word)
        return fields


# tech LEF

def layer_spacing(path, layer):
    words = words_of(path)
    start = next((index + 2 for index in range(len(words) - 2)
                  if words[index] == "LAYER" and words[index + 1] == layer and words[index + 2] != ";"), None)
    if start is None:
        raise LefError(f"{path} has no LAYER {layer} block")
    values = []
    for index in range(start, len(words) - 1):
        if words[index] == "END" and words[index + 1] == layer:
            break
        if words[index] == "SPACING" and words[index - 1] in (";", layer):
            values.append(number(words[index + 1], f"{path} LAYER {layer}"))
    else:
        raise LefError(f"{path}: LAYER {layer} has no END")
    if not values:
        raise LefError(f"{path}: LAYER {layer} has no SPACING")
    return min(values)


# abstract

def rectangle(fields, owner, layer):
    if fields[:1] == ["MASK"]:
        fields = fields[2:]
    if len(fields) != 4:
        raise LefError(f"{owner}: RECT {' '.join(fields)} on {layer} cannot be read")
    x1, y1, x2, y2 = (number(field, owner) for field in fields)
    rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if rect[0] == rect[2] or rect[1] == rect[3]:
        raise LefError(f"{owner}: RECT {span(rect)} on {layer} has no area")
    return rect


def read_geometry(reader, layer, owner):
    rects = []
    current = None
    while (word := reader.next()) != "END":
        fields = reader.statement()
        if word == "LAYER":
            if not fields:
                raise LefError(f"{owner}: LAYER without a name")
            current = fields[0]
        elif word == "VIA":
            # a via's layers live in its definition, which an abstract need not carry
            raise LefError(f"{owner}: VIA {' '.join(fields)} cannot be resolved to its layers")
        elif current == layer:
            if word == "RECT":
                rects.append(rectangle(fields, owner, layer))
            elif word != "WIDTH":
                raise LefError(f"{owner}: {word} on {layer} cannot be read")
    return rects


def read_pin(reader, name, layer):
    use = None
    rects = []
    while (word := reader.next()) != "END":
        if word == "PORT":
            rects += read_geometry(reader, layer, f"PIN {name}")
        elif word == "USE":
            fields = reader.statement()
            use = fields[0] if fields else None
        else:
            reader.statement()
    closing = reader.next()
    if closing != name:
        raise LefError(f"PIN {name} closes with END {closing}")
    return use, rects


def read_macro(path, macro, layer):
    reader = Reader(words_of(path), path)
    words = reader.words
    start = next((index + 2 for index in range(len(words) - 1)
                  if words[index] == "MACRO" and words[index + 1] == macro), None)
    if start is None:
        raise LefError(f"{path} has no MACRO {macro}")
    reader.at = start

    size = None
    pins = {}
    obstructions = []
    while (word := reader.next()) != "END":
        if word == "SIZE":
            fields = reader.statement()
            if len(fields) != 3 or fields[1] != "BY":
                raise LefError(f"MACRO {macro}: SIZE {' '.join(fields)} cannot be read")
            size = (number(fields[0], "SIZE"), number(fields[2], "SIZE"))
        elif word == "PIN":
            name = reader.next()
            if name in pins:
                raise LefError(f"MACRO {macro}: PIN {name} appears twice")
            pins[name] = read_pin(reader, name, layer)
        elif word == "OBS":
            obstructions += read_geometry(reader, layer, "OBS")
        elif word == "DENSITY":
            while reader.next() != "END":
                pass
        else:
            reader.statement()
    closing = reader.next()
    if closing != macro:
        raise LefError(f"MACRO {macro} closes with END {closing}")
    if size is None:
        raise LefError(f"MACRO {macro} has no SIZE")
    return size, pins, obstructions


# wire from outside the die to each tap

def overlaps(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def check(lef, tech_lef, layer, macro, pins, per_edge=PER_EDGE):
    try:
        spacing = layer_spacing(tech_lef, layer)
        (width, height), found, obstructions = read_macro(lef, macro, layer)
    except LefError as error:
        return [f"supply taps of {macro} on {layer}: read {lef} and {tech_lef}"], f"FAIL: {error}"

    column = max([5] + [len(name) for name in pins])
    lines = [f"supply taps of {macro} on {layer} in {lef}, die {microns(width)} x {microns(height)} um, "
             f"spacing {microns(spacing)} um from {tech_lef}",
             f"{'pin':{column}} {'edge':5}  {'x span (um)':19}  {'wire meets first':44}  verdict"]
    failures = []
    blocked = []
    taps = 0
    for name in pins:
        if name not in found:
            failures.append(f"{macro} has no PIN {name}")
            continue
        use, rects = found[name]
        if use not in ("POWER", "GROUND"):
            failures.append(f"PIN {name} is USE {use or 'unset'}, not a supply")
        shapes = [("OBS", rect) for rect in obstructions]
        shapes += [(f"pin {other}", rect) for other, (_, others) in found.items() for rect in others]

        counts = {"north": 0, "south": 0}
        for tap in rects:
            taps += 1
            x1, y1, x2, y2 = tap
            north_gap, south_gap = height - y2, y1
            edge = "north" if north_gap <= south_gap else "south"
            faults = []
            if x1 < 0 or x2 > width or y1 < 0 or y2 > height:
                faults.append("reaches outside the die")
            elif min(north_gap, south_gap) > 0:
                faults.append(f"set back {microns(min(north_gap, south_gap))} um from the {edge} edge")
            else:
                counts[edge] += 1

            # the wire runs one spacing into the tap, so that metal beside the tap's mouth is held to the
            # spacing as well; a wire stopped at the tap's face would touch it with no area
            depth = min(spacing, y2 - y1)
            if edge == "north":
                corridor = (x1 - spacing, y2 - depth, x2 + spacing, OUTSIDE)
            else:
                corridor = (x1 - spacing, -OUTSIDE, x2 + spacing, y1 + depth)
            met = [(rect[3] if edge == "north" else rect[1], label, rect) for label, rect in shapes
                   if overlaps(rect, corridor)]
            met.sort(key=lambda item: (-item[0] if edge == "north" else item[0], item[1] == f"pin {name}"))
            first = f"{met[0][1]} at y={microns(met[0][0])}" if met else "nothing"
            for at, label, rect in met:
                if label != f"pin {name}":
                    faults.append(f"meets {label} at y={microns(at)} ({span(rect)})")
            for rect in obstructions:
                if overlaps(rect, tap):
                    faults.append(f"OBS {span(rect)} covers the tap")

            where = f"{microns(x1)}..{microns(x2)}"
            verdict = f"FAIL: {', '.join(faults)}" if faults else "pass"
            lines.append(f"{name:{column}} {edge:5}  {where:19}  {first:44}  {verdict}")
            if faults:
                blocked.append(f"{name} {edge} {where} {faults[0]}")

        for edge, count in counts.items():
            if count != per_edge:
                failures.append(f"{name} has {count} taps on the {edge} edge, {per_edge} expected")

    if blocked:
        failures.insert(0, f"{len(blocked)} of {taps} taps cannot be reached (first: {blocked[0]})")
    return lines, f"FAIL: {'; '.join(failures)}" if failures else "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path, help="abstract of the block")
    parser.add_argument("--tech-lef", required=True, type=Path, help="technology LEF with the layer's SPACING")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--macro", default="tfm_top")
    parser.add_argument("--pins", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--per-edge", type=int, default=PER_EDGE, help="taps of each pin on the north and on the south edge")
    args = parser.parse_args()

    lines, verdict = check(args.lef, args.tech_lef, args.layer, args.macro, args.pins, args.per_edge)
    print("\n".join(lines + [verdict]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
