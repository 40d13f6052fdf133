import re
import sys
from decimal import Decimal
from pathlib import Path

LAYER = "TopMetal2"
SETBACK = Decimal("2.24")
RELEASE_INSET = {"VDD": Decimal("2.24"), "VSS": Decimal("17.24")}
RELEASE_SIDE = Decimal("10")
RECT = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;)$", re.M)

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()


def microns(value):
    return format(value.normalize(), "f") if value else "0"


def block(body, start, end):
    match = re.search(rf"^{start}\n(.*?)^{end}\n", body, re.M | re.S)
    if not match:
        sys.exit(f"damage_taps: no {start.strip()} block in {source}")
    return match.start(1), match.end(1)


def layer_rects(body):
    section = re.search(rf"^\s*LAYER {LAYER} ;\n((?:\s*RECT [^\n]*\n)+)", body, re.M)
    if not section:
        sys.exit(f"damage_taps: no {LAYER} rectangles in a block of {source}")
    return section.start(1), section.end(1)


size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
if not size:
    sys.exit(f"damage_taps: no SIZE in {source}")
height = Decimal(size.group(2))


def edge_of(match):
    y1, y2 = Decimal(match.group(3)), Decimal(match.group(5))
    if y2 == height:
        return "north"
    if y1 == 0:
        return "south"
    sys.exit(f"damage_taps: tap {match.group(0).strip()} touches neither edge of {source}")


def written(match, rect):
    return f"{match.group(1)}{' '.join(microns(value) for value in rect)}{match.group(6)}"


def set_back(match):
    x1, y1, x2, y2 = (Decimal(value) for value in match.group(2, 3, 4, 5))
    step = -SETBACK if edge_of(match) == "north" else SETBACK
    return written(match, (x1, y1 + step, x2, y2 + step))


def square(match, inset):
    centre = (Decimal(match.group(2)) + Decimal(match.group(4))) / 2
    low = height - inset - RELEASE_SIDE if edge_of(match) == "north" else inset
    return written(match, (centre - RELEASE_SIDE / 2, low, centre + RELEASE_SIDE / 2, low + RELEASE_SIDE))


def squared(body, net):
    layer_rects(body)

    def section(match):
        rects = match.group(2)
        squares, count = RECT.subn(lambda rect: square(rect, RELEASE_INSET[net]), rects)
        if count != rects.count("RECT"):
            sys.exit(f"damage_taps: a {LAYER} tap of PIN {net} in {source} is not a plain RECT")
        return match.group(1) + squares

    return re.sub(rf"^(\s*LAYER {LAYER} ;\n)((?:\s*RECT [^\n]*\n)+)", section, body, flags=re.M)


# setback: the first VSS tap alone
start, end = block(text, r"  PIN VSS", r"  END VSS")
first = RECT.search(text, start + layer_rects(text[start:end])[0], end)
if not first:
    sys.exit(f"damage_taps: the first VSS tap of {source} is not a plain RECT")
setback = text[:first.start()] + set_back(first) + text[first.end():]

# release 1.0: squares inside the edge, one obstruction over the die
release = text
for net in RELEASE_INSET:
    start, end = block(release, rf"  PIN {net}", rf"  END {net}")
    release = release[:start] + squared(release[start:end], net) + release[end:]
start, end = block(release, r"  OBS", r"  END")
rects_start, rects_end = layer_rects(release[start:end])
indent = re.match(r"\s*", release[start + rects_start:]).group(0)
release = (release[:start + rects_start] + f"{indent}RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
           + release[start + rects_end:])

target.mkdir(parents=True, exist_ok=True)
(target / "setback.lef").write_text(setback)
(target / "release-1.0.lef").write_text(release)
print(f"damage_taps: wrote {target / 'setback.lef'} and {target / 'release-1.0.lef'}")
