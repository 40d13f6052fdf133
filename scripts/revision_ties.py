import argparse
import re
import sys
from pathlib import Path

import verilog_netlist

PAIR = "u_reg_core.u_revision.g_bit[{bit}].u_{kind}"
OUTPUT = {"high": "L_HI", "low": "L_LO"}
CELL = {"high": "sg13g2_tiehi", "low": "sg13g2_tielo"}


def layout_revision(package):
    match = re.search(r"LAYOUT_REVISION\s*=\s*8'h([0-9A-Fa-f]{1,2})\s*;", Path(package).read_text())
    if match is None:
        raise ValueError(f"no LAYOUT_REVISION in {package}")
    return int(match.group(1), 16)


# loads of every net bit in the top module: instance pins that read it
def loads(module):
    found = {}
    for name, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            if pin in OUTPUT.values() and cell in CELL.values():
                continue
            for bit in bits:
                found.setdefault(bit, []).append(f"{name}/{pin}")
    for left, right in module.assigns:
        found.setdefault(right, []).append(f"assign {left}")
    return found


def cell_widths(lef):
    widths = {}
    text = Path(lef).read_text()
    for cell in CELL.values():
        found = re.search(rf"MACRO\s+{cell}\b.*?SIZE\s+([\d.]+)\s+BY", text, re.S)
        if found is None:
            raise ValueError(f"{lef} has no size for {cell}")
        widths[cell] = float(found.group(1))
    return widths


def check_netlist(path, top, value, problems):
    modules = verilog_netlist.read([path])
    if top not in modules:
        problems.append(f"{path}: no module {top}")
        return
    module = modules[top]
    readers = loads(module)
    for bit in range(8):
        wanted = "high" if (value >> bit) & 1 else "low"
        for kind in ("high", "low"):
            name = PAIR.format(bit=bit, kind=kind)
            if name not in module.instances:
                problems.append(f"{path}: bit {bit} has no {name}")
                continue
            cell, pins = module.instances[name]
            if cell != CELL[kind]:
                problems.append(f"{path}: {name} is {cell}, not {CELL[kind]}")
                continue
            net = pins.get(OUTPUT[kind], [])
            count = len(readers.get(net[0], [])) if len(net) == 1 and not net[0].startswith("1'b") else 0
            if kind == wanted and count == 0:
                problems.append(f"{path}: bit {bit} reads no net of {name}")
            if kind != wanted and count != 0:
                problems.append(f"{path}: bit {bit} also reads {name}, which should be open")


# each pair abuts in one row: same y and orientation, the low cell one tie-cell width east of the high cell
def check_layout(path, widths, problems):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(sg13g2_tie(?:hi|lo))\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = None
    for line in Path(path).read_text().splitlines():
        if units is None:
            found = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
        found = pattern.match(line)
        if found:
            name = found.group(1).replace("\\", "")
            places[name] = (found.group(2), int(found.group(3)), int(found.group(4)), found.group(5), " FIXED " in line)
    if units is None:
        problems.append(f"{path}: no UNITS line")
        return
    for bit in range(8):
        high = places.get(PAIR.format(bit=bit, kind="high"))
        low = places.get(PAIR.format(bit=bit, kind="low"))
        if high is None or low is None:
            problems.append(f"{path}: bit {bit} has no placed pair")
            continue
        width = round(widths[high[0]] * units)
        if high[2] != low[2] or high[3] != low[3] or abs(low[1] - high[1]) != width:
            problems.append(f"{path}: bit {bit} pair does not abut ({high[1]} {high[2]} and {low[1]} {low[2]})")
        if not (high[4] and low[4]):
            problems.append(f"{path}: bit {bit} pair is not fixed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--def", dest="layout", nargs="*", default=[])
    parser.add_argument("--top", default="tfm_top")
    parser.add_argument("--lef", required=True, help="the cell library's LEF, for the tie cells' width")
    args = parser.parse_args()

    problems = []
    try:
        value = layout_revision(args.package)
        for path in args.netlist:
            check_netlist(path, args.top, value, problems)
        for path in args.layout:
            check_layout(path, cell_widths(args.lef), problems)
    except (OSError, ValueError, verilog_netlist.NetlistError) as error:
        problems.append(str(error))
    for problem in problems:
        print(f"FAIL revision: {problem}")
    if problems:
        return 1
    print(f"PASS revision: 0x{value:02x} read from its tie cells in {len(args.netlist)} netlists, "
          f"pairs abut in {len(args.layout)} layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
