import re
import sys
from pathlib import Path

# bit 0's reader takes a constant in place of its tie net, and bit 3's tie-low cell stands 10 um east of its pair
netlist, layout, out_netlist, out_layout = sys.argv[1:5]

text = Path(netlist).read_text()
found = re.search(r"sg13g2_tiehi \\u_reg_core\.u_revision\.g_bit\[0\]\.u_high\s*\(\s*\.L_HI\(([^)]+)\)", text)
if found is None:
    sys.exit("no tie-high cell of bit 0 in the netlist")
net = found.group(1).strip()
damaged, count = re.subn(rf"\.(?!L_HI\b)(\w+)\(\s*{re.escape(net)}\s*\)", r".\1(1'b1)", text)
if count == 0:
    sys.exit(f"nothing reads {net}")
Path(out_netlist).write_text(damaged)

lines = []
moved = 0
for line in Path(layout).read_text().splitlines(keepends=True):
    place = re.match(r"(\s*-\s+u_reg_core\.u_revision\.g_bit\\\[3\\\]\.u_low\s+sg13g2_tielo\s+\+\s+\w+\s+\(\s*)(-?\d+)(.*)", line, re.S)
    if place:
        line = f"{place.group(1)}{int(place.group(2)) + 10000}{place.group(3)}"
        moved += 1
    lines.append(line)
if moved != 1:
    sys.exit("no placed tie-low cell of bit 3 in the layout")
Path(out_layout).write_text("".join(lines))
