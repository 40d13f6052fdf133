"""A hand-off folder of the top whose shift constraints at the ports, at the slow corner, read better than the
hand-off constraints they were moved from: the maximum output delay of scan_out[0] 1.0 ns smaller. Every other
file is a link to the real one, and the copy that the moving session read (.read) comes along.

Usage: damage_ports.py HANDOFF BUILD_HANDOFF TARGET
"""

import re
import sys
from pathlib import Path

NAME = "tfm_top_shift_slow_ports.sdc"
LINE = re.compile(r"^(set_output_delay )(-?[0-9.]+)( -clock \[get_clocks \{scan_clk_top\}\] -max -add_delay "
                  r"\[get_ports \{scan_out\[0\]\}\])$", re.M)

handoff, build, target = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
target.mkdir(parents=True, exist_ok=True)
for path in handoff.iterdir():
    link = target / path.name
    if path.name != NAME and not link.exists():
        link.symlink_to(path.resolve())
read = target / (NAME + ".read")
if not read.exists():
    read.symlink_to((build / (NAME + ".read")).resolve())

text = (handoff / NAME).read_text()
damaged, count = LINE.subn(lambda match: f"{match.group(1)}{float(match.group(2)) - 1.0:.4f}{match.group(3)}", text)
if count != 1:
    sys.exit(f"damage_ports: {count} maximum output delays of scan_out[0] in {NAME}, where one is expected")
(target / NAME).write_text(damaged)
print(f"damage_ports: {target / NAME} with the maximum output delay of scan_out[0] 1.0 ns smaller")
