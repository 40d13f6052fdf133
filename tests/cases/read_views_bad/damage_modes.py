"""Three damaged copies of the top's views:

  scan_in_removed   the slow shift view without the setup and hold arcs of scan_in[9] (group 1, scan_clk_p0)
  clock_moved       the slow shift view with every arc of group 2 (scan_in[14] to scan_in[19], scan_out[14] to
                    scan_out[19]) moved from scan_clk_p1 to scan_clk_p2
  release_1_1       the func views in place of the shift and capture views, which is what a chip had with
                    release 1.1, whose views were all written in func mode

Usage: damage_modes.py VIEWS TARGET
"""

import re
import shutil
import sys
from pathlib import Path

VIEW = "tfm_top_shift_slow.lib"


def pin_body(text, name):
    """Start and end of the body of pin(NAME) { ... }."""
    match = re.search(r'pin\("' + re.escape(name) + r'"\)\s*\{', text)
    if not match:
        sys.exit(f"damage_modes: no pin {name} in {VIEW}")
    depth, position = 1, match.end()
    while depth:
        next_open, next_close = text.find("{", position), text.find("}", position)
        if next_close < 0:
            sys.exit(f"damage_modes: pin {name} does not close")
        if 0 <= next_open < next_close:
            depth, position = depth + 1, next_open + 1
        else:
            depth, position = depth - 1, next_close + 1
    return match.end(), position - 1


def without_timing(body):
    """The body with every timing() group taken out."""
    out, position = [], 0
    for match in re.finditer(r"timing\(\)\s*\{", body):
        if match.start() < position:
            continue
        out.append(body[position:match.start()])
        depth, cursor = 1, match.end()
        while depth:
            next_open, next_close = body.find("{", cursor), body.find("}", cursor)
            if 0 <= next_open < next_close:
                depth, cursor = depth + 1, next_open + 1
            else:
                depth, cursor = depth - 1, next_close + 1
        position = cursor
    out.append(body[position:])
    return "".join(out)


source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = (source / VIEW).read_text()

removed = target / "scan_in_removed"
shutil.copytree(source, removed, dirs_exist_ok=True)
start, end = pin_body(text, "scan_in[9]")
body = text[start:end]
if "related_pin" not in body:
    sys.exit("damage_modes: scan_in[9] has no arc to remove")
(removed / VIEW).write_text(text[:start] + without_timing(body) + text[end:])

moved = target / "clock_moved"
shutil.copytree(source, moved, dirs_exist_ok=True)
damaged, count = text, 0
for bit in range(14, 20):
    for port in (f"scan_in[{bit}]", f"scan_out[{bit}]"):
        start, end = pin_body(damaged, port)
        body, found = re.subn(r'related_pin : "scan_clk_p1";', 'related_pin : "scan_clk_p2";', damaged[start:end])
        if not found:
            sys.exit(f"damage_modes: {port} has no arc against scan_clk_p1")
        count += found
        damaged = damaged[:start] + body + damaged[end:]
(moved / VIEW).write_text(damaged)
release = target / "release_1_1"
shutil.copytree(source, release, dirs_exist_ok=True)
for mode in ("shift", "capture"):
    for corner in ("slow", "typ", "fast"):
        shutil.copyfile(source / f"tfm_top_{corner}.lib", release / f"tfm_top_{mode}_{corner}.lib")
print(f"damage_modes: the func views as shift and capture views in {release}")
print(f"damage_modes: scan_in[9] without its arcs in {removed}, {count} arcs of group 2 on scan_clk_p2 in {moved}")
