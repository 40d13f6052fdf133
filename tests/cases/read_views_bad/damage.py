"""Copy a level's views with every table of its slow Liberty view 5% slower, or scaled by FACTOR.

Usage: damage.py SOURCE TARGET LEVEL [FACTOR]
"""

import re
import shutil
import sys
from pathlib import Path

source, target, level = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
factor = float(sys.argv[4]) if len(sys.argv) > 4 else 1.05
shutil.copytree(source, target, dirs_exist_ok=True)
view = target / f"{level}_slow.lib"


def slower(match):
    numbers = [float(number) * factor for number in match.group(1).split(",")]
    return 'values("' + ",".join(f"{number:.5f}" for number in numbers) + '"'


text = view.read_text()
damaged = re.sub(r'values\("([-0-9.,e]+)"', slower, text)
if damaged == text:
    sys.exit("damage: no table found")
view.write_text(damaged)
