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
BLOCK_GROUP = "hardened partitions"
PHYSICAL_GROUP = "physical cells (fill, diodes)"
SPARE_GROUP = "spare cells"

EVERY_CYCLE = 0.99
HOLDING_PCT = 95.0
REGISTER_GROUPS = 20
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
REGISTER_SUFFIX = re.compile(r"(\[\d+\])*(\$\w+)?$")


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
        self.selects = None
        self.register_clock = None


# the data inputs of a two-input multiplexer, such as (!S*A0)+(S*A1)
def mux_inputs(function):
    terms = [term.split("*") for term in function.replace("(", "").replace(")", "").split("+")]
    if len(terms) != 2 or any(len(term) != 2 for term in terms):
        return None
    plain = {literal for term in terms for literal in term if not literal.startswith("!")}
    negated = {literal[1:] for term in terms for literal in term if literal.startswith("!")}
    select = plain & negated
    data = sorted(plain - select)
    return data if len(select) == 1 and len(data) == 2 else None


# pin directions, registers, clock gates and buffers from the libraries
def read_libraries(paths):
    cells = {}
    for path in paths:
        library = liberty_models.parse_liberty(path)
        for group in library.find("cell"):
            cell = Cell(group.arguments[0])
            cell.register = bool(group.find("ff") or group.find("latch"))
            for storage in group.find("ff") + group.find("latch"):
                clock = storage.attributes.get("clocked_on") or storage.attributes.get("enable") or ""
                cell.register_clock = re.sub(r"[!'() ]", "", clock) or None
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
            elif len(inputs) == 3 and len(functions) == 1:
                cell.selects = mux_inputs(next(iter(functions.values())))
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


FIGURES = ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw", "macro_power_mw",
           "clock_power_mw")


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0.0:
            raise BreakdownError(f"{path} has no {name} figure")
    if not figures["power_mw"] > 0.0:
        raise BreakdownError(f"{path} has no power_mw figure")
    if not isinstance(report.get("top"), str):
        raise BreakdownError(f"{path} names no top")
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        raise BreakdownError(f"{path}: sign-off's power check did not pass")
    window = ""
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        if note.startswith("activity is counted"):
            window = note
    return report.get("top"), figures, window


# transitions per second at each pin and port, as sign-off annotated them
def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.fullmatch(line.rstrip("\n"))
            try:
                rate = float(match.group(2))
                float(match.group(3))
            except (AttributeError, ValueError):
                raise BreakdownError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
            if not math.isfinite(rate) or rate < 0.0:
                raise BreakdownError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    if not activity:
        raise BreakdownError(f"{path} gives no activity")
    return activity


def read_blocks(entries):
    blocks = {}
    for entry in entries:
        cell, separator, path = entry.partition("=")
        if not separator or not cell or not path:
            raise BreakdownError(f"--block {entry}: give CELL=REPORT")
        _, figures, window = read_report(path)
        power = [figures[name] for name in FIGURES[:4]]
        if abs(sum(power[:3]) - power[3]) > TOLERANCE_PCT / 100.0 * power[3]:
            raise BreakdownError(f"{path}: power_mw is not the sum of its internal, switching and leakage power")
        blocks[cell] = (path, power, window)
    return blocks


def find_netlist(run):
    found = [path for path in glob.glob(os.path.join(run, "layout", "*.v")) if not path.endswith(".pg.v")]
    if len(found) != 1:
        raise BreakdownError(f"{run}/layout holds {len(found)} netlists; name one with --netlist")
    return found[0]


def unit_of(name, register, level, split):
    parts = name.split(".")
    if len(parts) == 1:
        return f"{level} (own registers)" if register else None
    if parts[0] in split:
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
        self.driver_pins = {}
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
            for pin, nets in outputs.items():
                for net in nets:
                    self.drivers[net] = name
                    self.driver_pins[net] = (name, pin)
            for pin, nets in inputs.items():
                for net in nets:
                    self.loads[net].append((name, pin))

    def input_nets(self, name):
        return [net for nets in self.instances[name][1].values() for net in nets]

    def output_nets(self, name):
        return [net for nets in self.instances[name][2].values() for net in nets]


# Clock buffers and inverters, and the gates and multiplexers with the trees behind them, from the clock ports in
# the order given. A tree reached again from a later port keeps its first row.
def trace_clock(design, cells, clocks):
    tree = {}
    for clock in clocks:
        if clock not in design.loads:
            raise BreakdownError(f"no clock net {clock} in the netlist")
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
                elif cell.selects and pin in cell.selects:
                    tree[name] = None
                    owner = name.split(".")[-2] if "." in name else name
                    muxed = f"clock tree (after {owner})"
                    pending.extend((out, muxed) for out in design.output_nets(name))
    return tree


# the pin or port whose rate a register's clock pin is compared with: up through buffers and clock gates to a port
# or to the first other driver, such as a clock multiplexer
def clock_source(design, cells, name, pin):
    nets = design.instances[name][1].get(pin)
    if not nets:
        raise BreakdownError(f"{name} has no net on its clock pin {pin}")
    net = nets[0]
    seen = set()
    while net in design.driver_pins and net not in seen:
        seen.add(net)
        driver, output = design.driver_pins[net]
        cell = cells[design.instances[driver][0]]
        following = None
        if cell.passes:
            following = design.instances[driver][1].get(cell.passes[0])
        elif cell.clock_gate:
            following = design.instances[driver][1].get(cell.clock_pin)
        if not following:
            return f"{driver}.{output}"
        net = following[0]
    return net


class Register:
    def __init__(self, name, power, every_cycle, changes):
        self.name = name
        self.group = REGISTER_SUFFIX.sub("", name)
        self.power = power
        self.every_cycle = every_cycle
        self.changes = changes

    def holding(self):
        return self.every_cycle and 100.0 * (1.0 - self.changes) >= HOLDING_PCT


# Output changes per clocked cycle: each change of the output is one transition, and each cycle two at the clock pin.
def read_register(design, cells, activity, name, power):
    cell = cells[design.instances[name][0]]
    if not cell.register_clock:
        raise BreakdownError(f"the library gives no clock pin of {cell.name} ({name})")
    clock_pin = f"{name}.{cell.register_clock}"
    source = clock_source(design, cells, name, cell.register_clock)
    outputs = [f"{name}.{pin}" for pin in sorted(cell.outputs) if design.instances[name][2].get(pin)]
    for pin in [clock_pin, source] + outputs:
        if pin not in activity:
            raise BreakdownError(f"the activity file gives no rate for {pin}")
    if not outputs:
        raise BreakdownError(f"{name} drives no net")
    rate = activity[clock_pin]
    every_cycle = activity[source] > 0.0 and rate >= EVERY_CYCLE * activity[source]
    changes = max(activity[pin] for pin in outputs) / (rate / 2.0) if rate > 0.0 else 0.0
    return Register(name, power, every_cycle, min(changes, 1.0))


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
        units[name] = forward.get(name) or backward.get(name)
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


def share(part, whole):
    return figure_text(100.0 * part / whole, 1) if whole > 0.0 else "-"


def check_sum(what, total, figure, name):
    difference = 100.0 * (total - figure) / figure if figure > 0.0 else math.inf
    if not abs(difference) <= TOLERANCE_PCT:
        raise BreakdownError(f"{what} add up to {total:.3f} mW, {difference:+.1f}% from sign-off's {name} "
                             f"of {figure:.3f} mW, beyond {TOLERANCE_PCT:.0f}%")
    return difference


def breakdown(args):
    run = args.run
    top, figures, window = read_report(os.path.join(run, "report.json"))
    figure = figures["power_mw"]
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    blocks = read_blocks(args.block)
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

    for cell in blocks:
        if not any(row[0] == cell for row in rows.values()):
            raise BreakdownError(f"instances.tsv holds no {cell}")

    # cells that reach a hardened block first are the top's own, not the block's
    glue = f"{args.level} glue (to the partitions)"
    clock_tree = trace_clock(design, cells, args.clock)
    group = {}
    named = {}
    candidates = set()
    for name, (cell, _) in rows.items():
        if PHYSICAL.fullmatch(cell):
            group[name] = PHYSICAL_GROUP
            continue
        # spare cells have tied inputs and open outputs: they draw leakage only and belong to no unit
        if args.spare_prefix and name.startswith(args.spare_prefix):
            if name in clock_tree:
                raise BreakdownError(f"the spare cell {name} is on the clock tree")
            group[name] = SPARE_GROUP
            continue
        if cell in blocks:
            group[name] = BLOCK_GROUP
            named[name] = glue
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
        unit = unit_of(name, library.register or bool(SRAM.fullmatch(cell)), args.level, args.split)
        if name in clock_tree and clock_tree[name]:
            continue
        if unit:
            named[name] = unit
        else:
            candidates.add(name)
    units = attribute(design, named, candidates)
    unattributed = f"{args.level} (unattributed)"
    for name, unit in units.items():
        if unit is None:
            units[name] = unattributed
    units.update(named)
    for name, (cell, _) in rows.items():
        if cell in blocks:
            units[name] = name
    for name, row in clock_tree.items():
        if row:
            units[name] = row
    for name in rows:
        if group[name] in (PHYSICAL_GROUP, SPARE_GROUP):
            units[name] = group[name]

    by_group = collections.defaultdict(lambda: [0, [0.0] * 4])
    by_unit = collections.defaultdict(lambda: [0, [0.0] * 4])
    registers = collections.defaultdict(list)
    own = [0.0] * 4
    total = [0.0] * 4
    for name, (cell, power) in rows.items():
        power = milliwatts(power)
        own = [a + b for a, b in zip(own, power)]
        if cell in blocks:
            power = [a + b for a, b in zip(power, blocks[cell][1])]
        for entry in (by_group[group[name]], by_unit[units[name]]):
            entry[0] += 1
            entry[1] = [a + b for a, b in zip(entry[1], power)]
        if group[name] == "registers":
            registers[units[name]].append(read_register(design, cells, activity, name, power[3]))
        total = [a + b for a, b in zip(total, power)]

    # the whole against power_mw, the instances' own rows against the sum of sign-off's three parts, which leaves
    # out the hardened blocks, and the macros against macro_power_mw
    if not total[3] > 0.0:
        raise BreakdownError("the instances add up to no power")
    difference = check_sum("the instances", total[3], figure, "power_mw")
    own_figure = sum(figures[name] for name in FIGURES[:3])
    own_difference = check_sum(f"{top}'s own instances", own[3], own_figure, "internal, switching and leakage power")
    macros = by_group["SRAM macros"][1][3] + by_group[BLOCK_GROUP][1][3]
    if macros > 0.0 or figures["macro_power_mw"] > 0.0:
        check_sum("the SRAM macros and hardened partitions", macros, figures["macro_power_mw"], "macro_power_mw")

    header = ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    names = list(GROUPS) + ([BLOCK_GROUP] if blocks else []) + [PHYSICAL_GROUP] \
        + ([SPARE_GROUP] if args.spare_prefix else [])
    group_rows = [power_row(name, str(by_group[name][0]), by_group[name][1], total[3]) for name in names]
    group_rows.append(power_row("total", str(len(rows)), total, total[3]))
    leakage = [0.0, 0.0, total[2], total[2]]
    group_rows.append(power_row("leakage, all groups", "-", leakage, total[3]))

    unattributed = f"{args.level} (unattributed)"
    last = [row for row in by_unit if row.startswith("clock tree")] + [glue, unattributed, PHYSICAL_GROUP, SPARE_GROUP]
    order = sorted((row for row in by_unit if row not in last), key=lambda row: -by_unit[row][1][3])
    order += [row for row in last if row in by_unit or row == unattributed]
    unit_header = ["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)",
                   "Registers", "Per register (uW)"]
    register_header = ["Unit", "Registers", "Power (mW)", "Of the unit (%)", "Clocked every cycle", "Holding",
                       "Holding (mW)"]
    unit_rows = []
    register_rows = []

    def register_columns(found):
        power = sum(register.power for register in found)
        mean = f"{1e3 * power / len(found):.2f}" if found else "-"
        holding = [register for register in found if register.holding()]
        every = sum(1 for register in found if register.every_cycle)
        return power, mean, [str(len(found)), f"{power:.3f}", None, str(every), str(len(holding)),
                             f"{sum(register.power for register in holding):.3f}"]

    for row in order:
        count, power = by_unit[row]
        register_power, mean, columns = register_columns(registers[row])
        unit_rows.append(power_row(row, str(count), power, total[3]) + [str(len(registers[row])), mean])
        if registers[row]:
            columns[2] = share(register_power, power[3])
            register_rows.append([row] + columns)
    every_register = [register for found in registers.values() for register in found]
    register_power, mean, columns = register_columns(every_register)
    unit_rows.append(power_row("total", str(len(rows)), total, total[3]) + [str(len(every_register)), mean])
    columns[2] = share(register_power, total[3])
    register_rows.append(["total"] + columns)

    by_name = collections.defaultdict(list)
    for register in every_register:
        by_name[register.group].append(register)

    def name_row(name, found):
        power = sum(register.power for register in found)
        changes = sum(register.changes for register in found) / len(found)
        every = sum(1 for register in found if register.every_cycle)
        return [name, str(len(found)), f"{power:.3f}", f"{1e3 * power / len(found):.2f}", str(every),
                figure_text(100.0 * changes, 2)]

    name_header = ["Registers", "Bits", "Power (mW)", "Per bit (uW)", "Clocked every cycle", "Output changes (%)"]
    costliest = sorted(by_name, key=lambda name: -sum(register.power for register in by_name[name]))
    name_rows = [name_row(name, by_name[name]) for name in costliest[:REGISTER_GROUPS]]

    title = args.title or f"Power of {top}"
    text = [f".. written by scripts/power_breakdown.py from {run}", "", title, "=" * len(title), ""]
    text.append(f"Sign-off gives {figure:.3f} mW (power_mw); the instances add up to {total[3]:.3f} mW, "
                f"{figure_text(difference, 2)}% from it, within the {TOLERANCE_PCT:.0f}% allowed.")
    if window:
        text.append(f"In sign-off's words, {window}.")
    for cell, (path, power, block_window) in sorted(blocks.items()):
        count = sum(1 for row in rows.values() if row[0] == cell)
        text += ["", f"Sign-off lists the {count} instances of {cell} without power of their own and adds to each "
                 f"the power_mw of the block's own run, {power[3]:.3f} mW ({path}). It does so in every workload "
                 f"of the top, so each instance stands at its power in the window of that run "
                 f"({block_window or 'which the report does not name'}). The top's own instances add up to "
                 f"{own[3]:.3f} mW, {figure_text(own_difference, 2)}% from the {own_figure:.3f} mW of sign-off's "
                 f"internal, switching and leakage power. Unnamed cells that reach a partition first are tabled "
                 f"as the top's glue."]
    text.append(f"Sign-off's clock_power_mw is {figures['clock_power_mw']:.3f} mW; the clock network below "
                f"is {by_group['clock network'][1][3]:.3f} mW.")
    text += ["", "By group", "--------", "", table(header, group_rows), "",
             "By unit", "-------", "",
             "Registers, macros and clock gates are named by their unit. Each unnamed cell goes to the unit of the "
             "named cells its outputs reach first, else to the unit of the registers that drive it, else to the "
             "unattributed row. Clock buffers and inverters go to the tree of their clock, or of the clock gate or "
             "clock multiplexer that they follow.",
             "", table(unit_header, unit_rows), "",
             "Registers by unit", "-----------------", "",
             f"A register is clocked in every cycle when its clock pin toggles at {100 * EVERY_CYCLE:.0f}% or more of "
             f"the rate of its clock's source (a port or a clock multiplexer, through buffers and clock gates). It is "
             f"holding when it is clocked in every cycle and its output changes in no more than "
             f"{100 - HOLDING_PCT:.0f}% of the cycles, so that nearly all of its power is spent at its clock pin.",
             "", table(register_header, register_rows), "",
             "Costliest registers", "-------------------", "",
             f"The {REGISTER_GROUPS} register names, each with its bits, that draw the most power.",
             "", table(name_header, name_rows), ""]
    if args.registers:
        pattern = re.compile(args.registers)
        chosen = [name for name in sorted(by_name) if pattern.fullmatch(name)]
        if not chosen:
            raise BreakdownError(f"no register matches {args.registers}")
        chosen_rows = [name_row(name, by_name[name]) for name in chosen]
        chosen_rows.append(name_row("total", [register for name in chosen for register in by_name[name]]))
        text += ["Registers asked for", "-------------------", "", f"Register names that match {args.registers}.",
                 "", table(name_header, chosen_rows), ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a sign-off output folder with its power check")
    parser.add_argument("--netlist", help="default: the layout's netlist in the run's folder")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries of every cell and macro")
    parser.add_argument("--clock", nargs="+", default=["clk"], help="clock ports, the main one first")
    parser.add_argument("--level", default="partition", help="the name of the level's own rows")
    parser.add_argument("--split", nargs="*", default=[], help="units that are tabled by their own units")
    parser.add_argument("--block", nargs="*", default=[], help="CELL=REPORT: a hardened block and its own run")
    parser.add_argument("--registers", help="a pattern of register names to table together")
    parser.add_argument("--spare-prefix", help="instances whose names begin so are spare cells, tabled apart")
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
