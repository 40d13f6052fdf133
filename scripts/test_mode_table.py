#!/usr/bin/env python3
"""Write the table of the top's test-mode timing at its scan ports, for doc/integration.rst.

Reads what make read-views left for the shift views at the chip's ports: the PORT and OUTPUT lines of
ports_shift_CORNER.txt (slack at each port, clock-to-output of each output) and the constraints that session
read, tfm_top_shift_CORNER_ports.sdc (clock waveforms, input delays). For each scan group, by the clock of its
scan_in bits, and each corner it gives the worst scan_in setup and hold slack, the setup and hold times that
these imply at the pin (setup before the capturing rising edge, hold after the rising edge before it, the
clock uncertainty included), and the latest and earliest scan_out clock-to-output after the rising edge.

Usage: test_mode_table.py --ports DIR --constraints DIR --corners slow fast --run NAME --out FILE
"""

import argparse
import re
import sys
from pathlib import Path

CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+)(?: -waveform \{(\S+) (\S+)\})? ", re.M)
INPUT = re.compile(r"^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\]( -clock_fall)? -(min|max) -add_delay "
                   r"\[get_ports \{(scan_in\[\d+\])\}\]$", re.M)


def fail(message):
    sys.exit(f"test_mode_table: {message}")


def read_ports(path):
    slacks, outputs = {}, {}
    if not path.exists():
        fail(f"{path} is missing")
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "PORT" and len(words) == 4:
            slacks[words[1]] = (None if words[2] == "none" else float(words[2]),
                                None if words[3] == "none" else float(words[3]))
        elif words[0] == "OUTPUT" and len(words) == 6:
            outputs[words[1]] = (words[2], float(words[3]), words[4], float(words[5]))
        else:
            fail(f"{path} has a line that can't be read: {line}")
    return slacks, outputs


def read_constraints(path):
    if not path.exists():
        fail(f"{path} is missing")
    text = path.read_text()
    clocks = {}
    for name, period, rise, fall in CLOCK.findall(text):
        period = float(period)
        clocks[name] = (period, float(rise) if rise else 0.0, float(fall) if fall else period / 2)
    delays = {}
    for value, clock, falling, side, port in INPUT.findall(text):
        if not falling:
            fail(f"{port} is launched by a rising edge in {path}, where the table expects the falling edge")
        delays.setdefault(port, {"clock": clock})[side] = float(value)
    if not clocks or not delays:
        fail(f"{path} has no scan clocks or no scan_in delays")
    return clocks, delays


def bits(port):
    return int(re.search(r"\[(\d+)\]", port).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, type=Path)
    parser.add_argument("--constraints", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    rows = []
    for corner in args.corners:
        slacks, outputs = read_ports(args.ports / f"ports_shift_{corner}.txt")
        clocks, delays = read_constraints(args.constraints / f"tfm_top_shift_{corner}_ports.sdc")
        groups = {}
        for port, delay in delays.items():
            groups.setdefault(delay["clock"], []).append(port)
        for clock in sorted(groups, key=lambda name: clocks[name][1]):
            period, rise, fall = clocks[clock]
            ins = sorted(groups[clock], key=bits)
            outs = sorted((port for port, values in outputs.items() if port.startswith("scan_out[") and values[0] == clock),
                          key=bits)
            if len(outs) != len(ins) or any(outputs[port][2] != clock for port in outs):
                fail(f"the scan_out bits of {clock} at {corner} do not match its {len(ins)} scan_in bits")
            setup, hold, setup_time, hold_time = [], [], [], []
            for port in ins:
                late, early = slacks.get(port, (None, None))
                if late is None or early is None:
                    fail(f"{port} has no setup or hold check at {corner}")
                setup.append(late)
                hold.append(early)
                setup_time.append(rise + period - (fall + delays[port]["max"] + late))
                hold_time.append(fall + delays[port]["min"] - early - rise)
            rows.append((f"{bits(ins[0])} to {bits(ins[-1])}", clock, f"{rise:g}", corner, min(setup), min(hold),
                         max(setup_time), max(hold_time), max(outputs[port][1] for port in outs),
                         min(outputs[port][3] for port in outs)))

    header = ["Bits", "Clock", "Rises at (ns)", "Corner", "scan_in setup slack (ns)", "scan_in hold slack (ns)",
              "scan_in setup time (ns)", "scan_in hold time (ns)", "scan_out clock-to-output, latest (ns)",
              "scan_out clock-to-output, earliest (ns)"]
    lines = [f".. Generated by scripts/test_mode_table.py from the output of make read-views (run {args.run});",
             "   do not edit by hand.", "", ".. list-table::", "   :header-rows: 1", ""]
    for index, row in enumerate([header] + rows):
        cells = [cell if isinstance(cell, str) else f"{cell:.3f}" for cell in row]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"test_mode_table: {len(rows)} rows into {args.out}")


if __name__ == "__main__":
    main()
