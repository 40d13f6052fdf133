"""Two hand-off folders of the top whose shift constraints at the ports, at the slow corner, no longer match the
hand-off constraints they were moved from:

  better   the maximum output delay of scan_out[0] 1.0 ns smaller, so that the port reads better
  worse    the maximum input delay of scan_in[0] 1.0 ns larger, so that an input reads worse

Every other file is a link to the real one, and the copy that the moving session read (.read) comes along.

Usage: damage_ports.py HANDOFF BUILD_HANDOFF TARGET
"""

import re
import sys
from pathlib import Path

NAME = "tfm_top_shift_slow_ports.sdc"
DAMAGES = {
    "better": (r"^(set_output_delay )(-?[0-9.]+)( -clock \[get_clocks \{scan_clk_top\}\] -max -add_delay "
               r"\[get_ports \{scan_out\[0\]\}\])$", -1.0),
    "worse": (r"^(set_input_delay )(-?[0-9.]+)( -clock \[get_clocks \{scan_clk_top\}\] -clock_fall -max -add_delay "
              r"\[get_ports \{scan_in\[0\]\}\])$", 1.0),
}

handoff, build, target = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
text = (handoff / NAME).read_text()
for damage, (pattern, change) in DAMAGES.items():
    folder = target / damage / "handoff"
    folder.mkdir(parents=True, exist_ok=True)
    for path in handoff.iterdir():
        link = folder / path.name
        if path.name != NAME and not link.exists():
            link.symlink_to(path.resolve())
    read = folder / (NAME + ".read")
    if not read.exists():
        read.symlink_to((build / (NAME + ".read")).resolve())
    damaged, count = re.subn(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + change:.4f}{match.group(3)}",
                             text, flags=re.M)
    if count != 1:
        sys.exit(f"damage_ports: {count} lines for the {damage} damage in {NAME}, where one is expected")
    (folder / NAME).write_text(damaged)
    print(f"damage_ports: {folder / NAME} changed by {change:+.1f} ns")
