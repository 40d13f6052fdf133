import argparse
import collections
import glob
import json
import math
import os
import re
import sys

import liberty_models
import verilog_netlist

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_PCT = 2.0
ROW_TOLERANCE_W = 1e-9

SRAM = re.compile(r"RM_IHPSG13_\w+")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|tap|antenna)\w*")

GROUPS = ("clock network", "registers", "combinational logic", "SRAM macros")
PHYSICAL_GROUP = "physical cells (fill, diodes)"
PARTITION_UNIT = "partition (own registers)"
UNATTRIBUTED = "partition (unattributed)"
SPLIT_UNITS = ("u_solver",)


class BreakdownError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.register = False
        self.clock_gate = False
        self.clock_pin = None
        self.passes = None


# pin directions, registers, clock gates and buffers from the libraries
def read_libraries(paths):
    cells = {}
    for path in paths:
        library = liberty_models.parse_liberty(path)
        for group in library.find("cell"):
            cell = Cell(group.arguments[0])
            cell.register = bool(group.find("ff") or group.find("latch"))
            cell.clock_gate = "clock_gating_integrated_cell" in group.attributes
            inputs = []
            functions = {}
            for pin in group.find("pin") + group.find("bus"):
                direction = pin.attributes.get("direction")
                if direction == "output":
                    cell.outputs.add(pin.arguments[0])
                    functions[pin.arguments[0]] = pin.attributes.get("function", "").replace(" ", "")
                elif direction == "input":
                    inputs.append(pin.arguments[0])
                    if pin.attributes.get("clock_gate_clock_pin") == "true":
                        cell.clock_pin = pin.arguments[0]
            if len(inputs) == 1 and len(functions) == 1:
                function = next(iter(functions.values())).replace("(", "").replace(")", "")
                if function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                    cell.passes = (inputs[0], next(iter(functions)))
            cells[cell.name] = cell
    return cells


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                power = [float(fields[column]) for column in index[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
            if not name or not cell or not all(math.isfinite(value) for value in power):
                raise BreakdownError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
            if abs(power[0] + power[1] + power[2] - power[3]) > ROW_TOLERANCE_W:
                raise BreakdownError(f"{path}:{number}: {name}'s total is not the sum of its parts")
            if name in rows:
                raise BreakdownError(f"{path}:{number}: {name} listed twice")
            rows[name] = (cell, power)
    if not rows:
        raise BreakdownError(f"{path} lists no instances")
    return rows


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or not power > 0.0:
        raise BreakdownError(f"{path} has no power_mw figure")
    if not isinstance(report.get("top"), str):
        raise BreakdownError(f"{path} names no top")
    window = ""
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        if note.startswith("activity is counted"):
            window = note
    return report.get("top"), power, window


def find_netlist(run):
    found = [path for path in glob.glob(os.path.join(run, "layout", "*.v")) if not path.endswith(".pg.v")]
    if len(found) != 1:
        raise BreakdownError(f"{run}/layout holds {len(found)} netlists; name one with --netlist")
    return found[0]


def unit_of(name, register):
    parts = name.split(".")
    if len(parts) == 1:
        return PARTITION_UNIT if register else None
    if parts[0] in SPLIT_UNITS:
        if len(parts) > 2 and parts[1].startswith("u_"):
            return f"{parts[0]}.{parts[1]}"
        return f"{parts[0]} (own registers)"
    return parts[0]


def most_common(counter):
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]


class Design:
    def __init__(self, module, cells):
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        alias = dict(module.assigns)

        def root(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        for name, (cell, pins) in module.instances.items():
            if cell not in cells:
                raise BreakdownError(f"no library gives the pins of {cell} ({name})")
            inputs = {}
            outputs = {}
            for pin, bits in pins.items():
                nets = [root(bit) for bit in bits if not bit.startswith("1'b")]
                (outputs if pin in cells[cell].outputs else inputs)[pin] = nets
            self.instances[name] = (cell, inputs, outputs)
            for nets in outputs.values():
                for net in nets:
                    self.drivers[net] = name
            for pin, nets in inputs.items():
                for net in nets:
                    self.loads[net].append((name, pin))

    def input_nets(self, name):
        return [net for nets in self.instances[name][1].values() for net in nets]

    def output_nets(self, name):
        return [net for nets in self.instances[name][2].values() for net in nets]


# clock buffers and inverters, and the gates with the trees behind them, from the clock port
def trace_clock(design, cells, clock):
    if clock not in design.loads:
        raise BreakdownError(f"no clock net {clock} in the netlist")
    tree = {}
    pending = [(clock, f"clock tree ({clock})")]
    while pending:
        net, row = pending.pop()
        for name, pin in design.loads[net]:
            if name in tree:
                continue
            cell = cells[design.instances[name][0]]
            if cell.passes and pin == cell.passes[0]:
                tree[name] = row
                pending.extend((out, row) for out in design.output_nets(name))
            elif cell.clock_gate and pin == cell.clock_pin:
                tree[name] = None
                gated = f"clock tree (gated by {name.split('.')[0]})"
                pending.extend((out, gated) for out in design.output_nets(name))
    return tree


# Registers, macros and the clock gate carry their unit in their names; synthesis and repair cells do not. Each of
# these goes to the unit of the named cells that its outputs reach in the fewest steps (the majority, if several),
# else to the unit of the named cells that drive it in the fewest steps, else to the unattributed row. Clock buffers
# go to their tree's row and take no part in the search.
def attribute(design, named, candidates):
    def search(step_nets, neighbours):
        found = {}
        frontier = collections.defaultdict(collections.Counter)
        for name, unit in named.items():
            for net in step_nets(name):
                for other in neighbours(net):
                    if other in candidates:
                        frontier[other][unit] += 1
        while frontier:
            for name, counter in frontier.items():
                found[name] = most_common(counter)
            following = collections.defaultdict(collections.Counter)
            for name in frontier:
                for net in step_nets(name):
                    for other in neighbours(net):
                        if other in candidates and other not in found and other not in frontier:
                            following[other][found[name]] += 1
            frontier = following
        return found

    def drivers_of(net):
        return [design.drivers[net]] if net in design.drivers else []

    def loads_of(net):
        return [name for name, _ in design.loads.get(net, [])]

    forward = search(design.input_nets, drivers_of)
    backward = search(design.output_nets, loads_of)
    units = {}
    for name in candidates:
        units[name] = forward.get(name) or backward.get(name) or UNATTRIBUTED
    return units


def milliwatts(power):
    return [value * 1e3 for value in power]


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                         for column, (text, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# sums of a few picowatts below zero print as zero
def figure_text(value, digits):
    return f"{value:.{digits}f}" if round(value, digits) != 0.0 else f"{0.0:.{digits}f}"


def power_row(label, count, power, whole):
    return [label, count] + [figure_text(value, 3) for value in power] + [figure_text(100.0 * power[3] / whole, 1)]


def breakdown(args):
    run = args.run
    top, figure, window = read_report(os.path.join(run, "report.json"))
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    netlist = args.netlist or find_netlist(run)
    cells = read_libraries(args.liberty)
    modules = verilog_netlist.read([netlist])
    if top not in modules:
        raise BreakdownError(f"{netlist} holds no module {top}")
    design = Design(modules[top], cells)

    for name, (cell, _) in rows.items():
        if name not in design.instances and not PHYSICAL.fullmatch(cell):
            raise BreakdownError(f"{name} ({cell}) of instances.tsv is not in {netlist}")
    absent = [name for name in design.instances if name not in rows]
    if absent:
        raise BreakdownError(f"{len(absent)} instances of {netlist} are not in instances.tsv, {absent[0]} first")

    clock_tree = trace_clock(design, cells, args.clock)
    group = {}
    named = {}
    candidates = set()
    for name, (cell, _) in rows.items():
        if PHYSICAL.fullmatch(cell):
            group[name] = PHYSICAL_GROUP
            continue
        library = cells[cell]
        if library.clock_gate or name in clock_tree:
            group[name] = "clock network"
        elif SRAM.fullmatch(cell):
            group[name] = "SRAM macros"
        elif library.register:
            group[name] = "registers"
        else:
            group[name] = "combinational logic"
        unit = unit_of(name, library.register or bool(SRAM.fullmatch(cell)))
        if name in clock_tree and clock_tree[name]:
            continue
        if unit:
            named[name] = unit
        else:
            candidates.add(name)
    units = attribute(design, named, candidates)
    units.update(named)
    for name, row in clock_tree.items():
        if row:
            units[name] = row
    for name in rows:
        if group[name] == PHYSICAL_GROUP:
            units[name] = PHYSICAL_GROUP

    by_group = collections.defaultdict(lambda: [0, [0.0] * 4])
    by_unit = collections.defaultdict(lambda: [0, 0, [0.0] * 4, 0.0])
    total = [0.0] * 4
    for name, (cell, power) in rows.items():
        power = milliwatts(power)
        entry = by_group[group[name]]
        entry[0] += 1
        entry[1] = [a + b for a, b in zip(entry[1], power)]
        entry = by_unit[units[name]]
        entry[0] += 1
        entry[2] = [a + b for a, b in zip(entry[2], power)]
        if group[name] == "registers":
            entry[1] += 1
            entry[3] += power[3]
        total = [a + b for a, b in zip(total, power)]

    if not total[3] > 0.0:
        raise BreakdownError("the instances add up to no power")
    difference = 100.0 * (total[3] - figure) / figure
    if abs(difference) > TOLERANCE_PCT:
        raise BreakdownError(f"the instances add up to {total[3]:.3f} mW, {difference:+.1f}% from sign-off's power_mw "
                             f"of {figure:.3f} mW, beyond {TOLERANCE_PCT:.0f}%")

    header = ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    group_rows = [power_row(name, str(by_group[name][0]), by_group[name][1], total[3]) for name in GROUPS]
    group_rows.append(power_row(PHYSICAL_GROUP, str(by_group[PHYSICAL_GROUP][0]), by_group[PHYSICAL_GROUP][1], total[3]))
    group_rows.append(power_row("total", str(len(rows)), total, total[3]))
    leakage = [0.0, 0.0, total[2], total[2]]
    group_rows.append(power_row("leakage, all groups", "-", leakage, total[3]))

    last = [row for row in by_unit if row.startswith("clock tree")] + [UNATTRIBUTED, PHYSICAL_GROUP]
    order = sorted((row for row in by_unit if row not in last), key=lambda row: -by_unit[row][2][3])
    order += [row for row in last if row in by_unit or row == UNATTRIBUTED]
    unit_header = ["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)",
                   "Registers", "Per register (uW)"]
    unit_rows = []
    for row in order:
        count, registers, power, register_power = by_unit[row]
        mean = f"{1e3 * register_power / registers:.2f}" if registers else "-"
        unit_rows.append(power_row(row, str(count), power, total[3]) + [str(registers), mean])
    registers = sum(entry[1] for entry in by_unit.values())
    register_power = sum(entry[3] for entry in by_unit.values())
    unit_rows.append(power_row("total", str(len(rows)), total, total[3]) +
                     [str(registers), f"{1e3 * register_power / registers:.2f}" if registers else "-"])

    title = args.title or f"Power of {top}"
    text = [f".. written by scripts/power_breakdown.py from {run}", "", title, "=" * len(title), ""]
    text.append(f"Sign-off gives {figure:.3f} mW (power_mw); the instances add up to {total[3]:.3f} mW, "
                f"{figure_text(difference, 2)}% from it, within the {TOLERANCE_PCT:.0f}% allowed.")
    if window:
        text.append(f"In sign-off's words, {window}.")
    text += ["", "By group", "--------", "", table(header, group_rows), "",
             "By unit", "-------", "",
             "Registers, macros and the clock gate are named by their unit. Each unnamed cell goes to the unit of the "
             "named cells its outputs reach first, else to the unit of the registers that drive it, else to the "
             "unattributed row; clock buffers and inverters go to the tree of their clock.",
             "", table(unit_header, unit_rows), ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a sign-off output folder with its power check")
    parser.add_argument("--netlist", help="default: the layout's netlist in the run's folder")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries of every cell and macro")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--title")
    parser.add_argument("--out", help="default: standard output")
    args = parser.parse_args()

    if args.out and os.path.exists(args.out):
        os.remove(args.out)
    try:
        text = breakdown(args)
    except (BreakdownError, liberty_models.LibertyError, verilog_netlist.NetlistError, OSError, ValueError,
            KeyError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"power breakdown written to {args.out}")
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
