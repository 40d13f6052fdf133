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
"""

import argparse
import json
import os
import re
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


def run(tool, script, log, expected):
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
    figures = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", result.stdout, re.M):
        if value == "none":
            sys.exit(f"read_views: {script} found no {name} path")
        figures[name] = float(value)
    missing = [name for name in expected if name not in figures]
    if missing:
        sys.exit(f"read_views: {script} printed no {', '.join(missing)}")
    return figures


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
    args = parser.parse_args()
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
        views.write_text("\n".join([
            f"read_lef {PLATFORM / 'lef' / 'sg13g2_tech.lef'}",
            f"read_lef {PLATFORM / 'lef' / 'sg13g2_stdcell.lef'}",
            f"read_lef {args.views / f'{level}.lef'}",
            f"read_liberty {cell_lib}",
            f"read_liberty {view_lib}",
            f"read_verilog {out / 'wrapper.v'}",
            f"link_design {level}_wrapper",
            f"read_sdc {args.pins}",
            WORST, REPORT_INPUTS, REPORT_OUTPUTS]))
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

    lines = [f"{level}: {ports} ports read from the views at every corner, without errors or unknown pins",
             f"{'corner':6} {'figure':38} {'ns':>9}  {'against':>18}  {'diff':>8}  verdict"]
    lines += [f"{corner:6} {name:38} {value:9.4f}  {other:>18}  {value - float(other.split()[-1]):+8.4f}  {'agrees' if good else 'DIFFERS'}"
              for corner, name, value, other, good in rows]
    lines += supply_lines
    reasons = ["a figure differs by more than its tolerance"] if failed else []
    if supply_verdict != "PASS":
        reasons.append("the supply taps fail the reach check")
    lines.append(f"FAIL: {' and '.join(reasons)}" if reasons else "PASS")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if reasons else 0)


if __name__ == "__main__":
    main()
