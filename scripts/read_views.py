#!/usr/bin/env python3
"""Read a level's hand-off views as a chip team would, and hold their timing to the layout and to sign-off.

For each corner three timing sessions run:
  views   the abstract and Liberty view in OpenROAD, around a wrapper that instantiates the block
  layout  the hand-off netlist and parasitics in OpenSTA, under the same pin-referenced constraints
  modes   the same netlist and parasitics under the hand-off func constraints, as sign-off timed them
The worst slack of the port paths in the views session must equal the layout session's within 1% or 0.5 ps,
the rule for Liberty figures. The output slacks of the modes session must equal sign-off's output_setup and
output_hold items within 1% of the 10 ns period, since sign-off holds a recorded slack to a share of the period
and extracts its own parasitics, which differ from the layout's by a few picoseconds.
With --supply-layer, the supply taps of the abstract on that layer must also be reachable by a wire drawn from
outside the die (supply_reach.py), and its rows join the summary.

With --port-modes, each named mode's views are also read at the chip's ports: for each mode and each of
--port-corners, the view of that mode and corner is timed around the wrapper under the hand-off constraints of
that mode and corner at the ports (LEVEL_MODE_CORNER_ports.sdc), and the worst setup and hold slack at every
port that is no clock source must equal the flat check's (--flat-ports, MODE_CORNER.txt, the flat design of
both levels under the same constraints) within 0.1 ns, the record's tolerance. A port with a check on one side
and none on the other fails. The ports of --exception-ports are bounded by a constraint exception that a Liberty
view can't carry: their figures are reported and not judged. The worst output slacks are set beside sign-off's
output_setup and output_hold items of the same mode and corner, for the record only.

With --flat-handoff, the constraints at the ports are also held to the hand-off constraints that they were moved
from, in the flat design (MODE_CORNER_handoff.txt). An input must read the same under both within 0.5 ps. An
output may read worse under the constraints at the ports, by at most the late less the early latency of a
reference register (the '# reference' lines of the file), which bounds the credit for a clock tree shared by
the launching and reference registers that only the hand-off constraints can take, and never better. A port
checked under one set must be checked under the other.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import supply_reach

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
SRAM = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
           "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
           "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
SIGNOFF_CORNER = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MACROS = {"tfm_partition": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
          "tfm_top": ["RM_IHPSG13_1P_512x32_c2_bm_bist"]}
PORT_FIGURES = ["input_setup", "input_hold", "output_setup", "output_hold"]

# the worst slack of each kind of port path, printed as FIGURE lines
WORST = """
proc worst {name args} {
    set paths [find_timing_paths {*}$args]
    if {[llength $paths] == 0} {
        puts "FIGURE $name none"
    } else {
        puts [format "FIGURE %s %.6f" $name [get_property [lindex $paths 0] slack]]
    }
}
"""
REPORT_INPUTS = """
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|host_clk|clk|scan_clk.*)$}]
worst input_setup -path_delay max -from [get_ports $inputs]
worst input_hold -path_delay min -from [get_ports $inputs]
"""

# OpenSTA does not end a search from an input that selects the clock ahead of a reference pin, as the test
# controls do under the func constraints, so that session times the outputs alone
REPORT_OUTPUTS = """
worst output_setup -path_delay max -to [all_outputs]
worst output_hold -path_delay min -to [all_outputs]
"""


def wrapper(level, netlist):
    body = netlist.read_text()
    start = body.find(f"module {level}")
    if start < 0:
        sys.exit(f"read_views: no module {level} in {netlist}")
    end = body.find(";\n", body.find(")", start))
    header_end = body.find("\n  wire", start)
    declarations = re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;",
                              body[end:header_end], re.M)
    if not declarations:
        sys.exit(f"read_views: no port declarations for {level} in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module {level}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width} {name};".replace("  ;", ";") for direction, width, name in declarations]
    lines.append(f"  {level} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(names)


def session(tool, script, log):
    command = {"openroad": ["openroad", "-exit", "-no_init", "-no_splash", str(script)],
               "sta": ["sta", "-exit", "-no_splash", str(script)]}[tool]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        sys.exit(f"read_views: {script} timed out")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"read_views: {script} exited {result.returncode}; see {log}")
    faults = [line for line in (result.stdout + result.stderr).splitlines()
              if re.search(r"error|warning|unknown|not found", line, re.I)]
    if faults:
        sys.exit(f"read_views: {script} reported:\n  " + "\n  ".join(faults[:10]))
    return result.stdout


def views_session(views, level, out, cell_lib, view_lib, constraints):
    """Lines of a session that times the block from its abstract and one Liberty view, around the wrapper."""
    return [f"read_lef {PLATFORM / 'lef' / 'sg13g2_tech.lef'}",
            f"read_lef {PLATFORM / 'lef' / 'sg13g2_stdcell.lef'}",
            f"read_lef {views / f'{level}.lef'}",
            f"read_liberty {cell_lib}",
            f"read_liberty {view_lib}",
            f"read_verilog {out / 'wrapper.v'}",
            f"link_design {level}_wrapper",
            f"read_sdc {constraints}"]


def run(tool, script, log, expected):
    stdout = session(tool, script, log)
    figures = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", stdout, re.M):
        if value == "none":
            sys.exit(f"read_views: {script} found no {name} path")
        figures[name] = float(value)
    missing = [name for name in expected if name not in figures]
    if missing:
        sys.exit(f"read_views: {script} printed no {', '.join(missing)}")
    return figures


PORT_TOLERANCE_NS = 0.1
# the constraints at the ports are written to 0.1 ps
MOVED_TOLERANCE_NS = 0.0005


def port_figures(text, source):
    """{port: (setup, hold)} and {output: (late clock, latest, early clock, earliest)} from PORT and OUTPUT lines."""
    slacks, outputs = {}, {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("PORT", "OUTPUT"):
            continue
        try:
            if words[0] == "PORT" and len(words) == 4:
                slacks[words[1]] = tuple(None if value == "none" else float(value) for value in words[2:])
            elif words[0] == "OUTPUT" and len(words) == 6:
                outputs[words[1]] = (words[2], None if words[3] == "none" else float(words[3]),
                                     words[4], None if words[5] == "none" else float(words[5]))
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"read_views: {source} has a line that can't be read: {line}")
    if not slacks:
        sys.exit(f"read_views: {source} has no PORT line")
    return slacks, outputs


def compare_ports(views, flat, exceptions):
    """Rows (port, check, views, flat, verdict) for every port of either side, verdict agrees, DIFFERS or not judged."""
    rows = []
    for port in sorted(set(views) | set(flat)):
        if port not in views or port not in flat:
            rows.append((port, "port", None, None, f"DIFFERS: only in the {'views' if port in views else 'flat check'}"))
            continue
        for index, check in enumerate(("setup", "hold")):
            ours, theirs = views[port][index], flat[port][index]
            if ours is None and theirs is None:
                continue
            if port in exceptions:
                verdict = "not judged"
            elif ours is None or theirs is None:
                verdict = f"DIFFERS: no check in the {'views' if ours is None else 'flat check'}"
            else:
                verdict = "agrees" if abs(ours - theirs) <= PORT_TOLERANCE_NS else "DIFFERS"
            rows.append((port, check, ours, theirs, verdict))
    return rows


def reference_spread(constraints):
    """The largest late less early clock latency of the reference registers named in the constraints at the ports."""
    spreads = []
    for line in constraints.read_text().splitlines():
        if line.startswith("# reference "):
            match = re.match(r"# reference \S+ \S+ (rise|fall) early (-?[0-9.]+) late (-?[0-9.]+)$", line)
            if not match:
                sys.exit(f"read_views: {constraints} has a reference line that can't be read: {line}")
            spreads.append(float(match.group(3)) - float(match.group(2)))
    return max(spreads, default=0.0)


def compare_moved(ports, handoff, outputs, spread, exceptions):
    """Rows (port, check, ports, handoff, verdict): inputs equal, outputs worse by at most the spread."""
    rows = []
    for port in sorted(set(ports) | set(handoff)):
        if port in exceptions:
            continue
        if port not in ports or port not in handoff:
            rows.append((port, "port", None, None, "DIFFERS: in one session only"))
            continue
        for index, check in enumerate(("setup", "hold")):
            ours, theirs = ports[port][index], handoff[port][index]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                verdict = "DIFFERS: checked under one set of constraints only"
            elif ours - theirs > MOVED_TOLERANCE_NS:
                verdict = "DIFFERS: the constraints at the ports read better"
            elif port not in outputs and theirs - ours > MOVED_TOLERANCE_NS:
                verdict = "DIFFERS: the constraints at the ports read an input worse"
            elif theirs - ours > spread + MOVED_TOLERANCE_NS:
                verdict = f"DIFFERS: the constraints at the ports read an output worse than the latency spread {spread:.4f}"
            else:
                verdict = "agrees"
            rows.append((port, check, ours, theirs, verdict))
    return rows


def signoff_item(report, check, name):
    for item in report["checks"][check]["items"]:
        if item["name"] == name:
            match = re.match(r"(-?[0-9.]+) ns", item["text"])
            if not match:
                sys.exit(f"read_views: sign-off item {check}:{name} reads '{item['text']}'")
            return float(match.group(1))
    sys.exit(f"read_views: the sign-off report has no item {check}:{name}")


PERIOD_NS = 10.0


def agrees(value, reference):
    return abs(value - reference) <= max(0.01 * abs(reference), 0.0005)


def agrees_with_signoff(value, reference):
    return abs(value - reference) <= 0.01 * PERIOD_NS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, type=Path, help="folder with LEVEL.lef and LEVEL_CORNER.lib")
    parser.add_argument("--handoff", required=True, type=Path, help="folder with the netlist, SPEF and SDC")
    parser.add_argument("--block-views", type=Path, help="views of the hardened block inside the level")
    parser.add_argument("--report", required=True, type=Path, help="sign-off report.json of the layout")
    parser.add_argument("--pins", required=True, type=Path, help="pin-referenced constraints")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--supply-layer", help="layer of the supply taps in LEVEL.lef")
    parser.add_argument("--supply-pins", nargs="+", default=[], help="supply pins on that layer")
    parser.add_argument("--port-modes", nargs="*", default=[],
                        help="modes whose views are read at the chip's ports; func reads LEVEL_CORNER.lib")
    parser.add_argument("--port-corners", nargs="*", default=["slow", "fast"])
    parser.add_argument("--flat-ports", type=Path, help="folder with the flat check's MODE_CORNER.txt")
    parser.add_argument("--exception-ports", nargs="*", default=[],
                        help="ports bounded by a constraint exception that a Liberty view can't carry")
    parser.add_argument("--flat-handoff", action="store_true",
                        help="also hold the constraints at the ports to the hand-off constraints, MODE_CORNER_handoff.txt")
    args = parser.parse_args()
    if args.port_modes and not args.flat_ports:
        parser.error("--port-modes needs --flat-ports")
    if bool(args.supply_layer) != bool(args.supply_pins):
        parser.error("--supply-layer and --supply-pins go together")

    level, out = args.level, args.out
    out.mkdir(parents=True, exist_ok=True)
    report = json.loads(args.report.read_text())
    netlist = args.handoff / f"{level}.v"
    text, ports = wrapper(level, netlist)
    (out / "wrapper.v").write_text(text)

    supply_lines, supply_verdict = [], "PASS"
    if args.supply_layer:
        supply_lines, supply_verdict = supply_reach.check(args.views / f"{level}.lef", PLATFORM / "lef" / "sg13g2_tech.lef",
                                                          args.supply_layer, level, args.supply_pins)
        supply_lines.append(f"supply reach: {supply_verdict}")

    rows = []
    failed = False
    for corner, (cells, memories) in CORNERS.items():
        cell_lib = PLATFORM / "lib" / f"sg13g2_stdcell_{cells}.lib"
        libs = [cell_lib] + [SRAM / f"{macro}_{memories}.lib" for macro in MACROS[level]]
        if args.block_views:
            libs.append(args.block_views / f"tfm_partition_{corner}.lib")
        view_lib = args.views / f"{level}_{corner}.lib"
        spef = args.handoff / f"{level}_{corner}.spef"
        for path in libs + [view_lib, spef, args.views / f"{level}.lef"]:
            if not path.exists():
                sys.exit(f"read_views: {path} is missing")

        views = out / f"views_{corner}.tcl"
        views.write_text("\n".join(views_session(args.views, level, out, cell_lib, view_lib, args.pins) +
                                    [WORST, REPORT_INPUTS, REPORT_OUTPUTS]))
        layout = out / f"layout_{corner}.tcl"
        layout_lines = [f"read_liberty {lib}" for lib in libs] + [
            f"read_verilog {netlist}",
            f"link_design {level}",
            f"read_spef {spef}"]
        layout.write_text("\n".join(layout_lines + [f"read_sdc {args.pins}", WORST, REPORT_INPUTS, REPORT_OUTPUTS]))
        modes = out / f"modes_{corner}.tcl"
        modes.write_text("\n".join(layout_lines + [f"read_sdc {args.handoff / f'{level}_func.sdc'}", WORST, REPORT_OUTPUTS]))

        from_views = run("openroad", views, out / f"views_{corner}.log", PORT_FIGURES)
        from_layout = run("sta", layout, out / f"layout_{corner}.log", PORT_FIGURES)
        from_modes = run("sta", modes, out / f"modes_{corner}.log", ["output_setup", "output_hold"])

        for name in PORT_FIGURES:
            good = agrees(from_views[name], from_layout[name])
            failed |= not good
            rows.append((corner, f"views {name}", from_views[name], f"layout {from_layout[name]:.4f}", good))
        for name in ("output_setup", "output_hold"):
            signed = signoff_item(report, "slack", f"{name}/func/{SIGNOFF_CORNER[corner]}")
            good = agrees_with_signoff(from_modes[name], signed)
            failed |= not good
            rows.append((corner, f"layout {name}, func constraints", from_modes[name], f"sign-off {signed:.4f}", good))

    port_lines, port_failed = [], False
    for mode in args.port_modes:
        for corner in args.port_corners:
            cells = CORNERS[corner][0]
            view_lib = args.views / (f"{level}_{corner}.lib" if mode == "func" else f"{level}_{mode}_{corner}.lib")
            constraints = args.handoff / f"{level}_{mode}_{corner}_ports.sdc"
            flat_file = args.flat_ports / f"{mode}_{corner}.txt"
            for path in (view_lib, constraints, flat_file):
                if not path.exists():
                    sys.exit(f"read_views: {path} is missing")
            script = out / f"ports_{mode}_{corner}.tcl"
            script.write_text("\n".join(
                views_session(args.views, level, out, PLATFORM / "lib" / f"sg13g2_stdcell_{cells}.lib", view_lib,
                              constraints) +
                [f"source {Path(__file__).parent / 'port_slacks.tcl'}", "port_slacks stdout", ""]))
            shutil.copyfile(constraints, out / f"ports_{mode}_{corner}.sdc")
            log = out / f"ports_{mode}_{corner}.log"
            views_slacks, views_outputs = port_figures(session("openroad", script, log), log)
            flat_slacks, flat_outputs = port_figures(flat_file.read_text(), flat_file)
            (out / f"ports_{mode}_{corner}.txt").write_text(
                "".join(f"PORT {port} {' '.join('none' if v is None else f'{v:.6f}' for v in values)}\n"
                        for port, values in sorted(views_slacks.items())) +
                "".join(f"OUTPUT {port} {' '.join('none' if v is None else str(v) for v in values)}\n"
                        for port, values in sorted(views_outputs.items())))
            port_rows = compare_ports(views_slacks, flat_slacks, set(args.exception_ports))
            judged = [row for row in port_rows if row[4] != "not judged"]
            differing = [row for row in judged if row[4] != "agrees"]
            port_failed |= bool(differing) or not judged
            measured = [row for row in judged if row[2] is not None and row[3] is not None]
            worst = max(measured, key=lambda row: (abs(row[2] - row[3]), row[0], row[1]), default=None)
            port_lines.append(f"{mode:7} {corner:4} {len({row[0] for row in judged}):3} ports, {len(judged):3} checks, "
                              f"{len(differing)} differ" +
                              (f"; worst difference {worst[2] - worst[3]:+.4f} ns at {worst[0]} {worst[1]} "
                               f"(views {worst[2]:.4f}, flat {worst[3]:.4f})" if worst else "; nothing measured"))
            for row in differing:
                port_lines.append(f"        {row[0]} {row[1]}: views {row[2]}, flat {row[3]}: {row[4]}")
            for row in port_rows:
                if row[4] == "not judged":
                    difference = f", difference {row[2] - row[3]:+.4f}" if None not in row[2:4] else ""
                    port_lines.append(f"        {row[0]} {row[1]}: views {row[2]}, flat {row[3]}{difference}: "
                                      "not judged, bounded by an exception")
            if args.flat_handoff:
                moved_file = args.flat_ports / f"{mode}_{corner}_handoff.txt"
                if not moved_file.exists():
                    sys.exit(f"read_views: {moved_file} is missing")
                spread = reference_spread(constraints)
                moved_rows = compare_moved(flat_slacks, port_figures(moved_file.read_text(), moved_file)[0],
                                           set(flat_outputs), spread, set(args.exception_ports))
                moved_bad = [row for row in moved_rows if row[4] != "agrees"]
                port_failed |= bool(moved_bad) or not moved_rows
                measured = [row for row in moved_rows if None not in row[2:4]]
                loss = min(measured, key=lambda row: (row[2] - row[3], row[0], row[1]), default=None)
                port_lines.append(f"        constraints at the ports against the hand-off constraints, flat: "
                                  f"{len(moved_rows)} checks, {len(moved_bad)} differ, latency spread {spread:.4f} ns" +
                                  (f"; at most {loss[3] - loss[2]:.4f} ns worse at {loss[0]} {loss[1]}" if loss else ""))
                for row in moved_bad:
                    port_lines.append(f"        {row[0]} {row[1]}: ports {row[2]}, hand-off {row[3]}: {row[4]}")
            # the worst output slacks beside sign-off's, for the record
            for check, index in (("output_setup", 0), ("output_hold", 1)):
                values = [slacks[index] for port, slacks in views_slacks.items()
                          if port in views_outputs and slacks[index] is not None]
                if not values:
                    continue
                signed = signoff_item(report, "slack", f"{check}/{mode}/{SIGNOFF_CORNER[corner]}")
                port_lines.append(f"        {check}: views {min(values):.4f}, sign-off {signed:.4f}, "
                                  f"difference {min(values) - signed:+.4f} (record only)")

    lines = [f"{level}: {ports} ports read from the views at every corner, without errors or unknown pins",
             f"{'corner':6} {'figure':38} {'ns':>9}  {'against':>18}  {'diff':>8}  verdict"]
    lines += [f"{corner:6} {name:38} {value:9.4f}  {other:>18}  {value - float(other.split()[-1]):+8.4f}  {'agrees' if good else 'DIFFERS'}"
              for corner, name, value, other, good in rows]
    lines += supply_lines
    if args.port_modes:
        lines.append(f"views of each mode at the chip's ports against the flat check, within {PORT_TOLERANCE_NS} ns:")
        lines += port_lines
    reasons = ["a figure differs by more than its tolerance"] if failed else []
    if port_failed:
        reasons.append("a port's slack in a mode's views differs from the flat check's")
    if supply_verdict != "PASS":
        reasons.append("the supply taps fail the reach check")
    lines.append(f"FAIL: {' and '.join(reasons)}" if reasons else "PASS")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if reasons else 0)


if __name__ == "__main__":
    main()
