import argparse
import re
import sys
from pathlib import Path

STATES = ("unfilled", "filled")
LEVELS = ("partition", "top", "chip")
PARTITIONS = 4


class Unread(Exception):
    pass


def session_path(folder, level, state, mode, corner):
    if level == "chip":
        return folder / f"flat_{state}" / "flat_timing" / f"{mode}_{corner}.log"
    return folder / "level" / f"{level}_{state}_{mode}_{corner}.log"


def slacks(path, level, mode, corner):
    """(setup, hold) worst slack of one session's log."""
    if not path.is_file():
        raise Unread(f"{path} is missing")
    text = path.read_text(errors="replace").splitlines()
    if level == "chip":
        found = {}
        for check in ("setup", "hold"):
            head = f"{mode} {corner} {check}:"
            lines = [line for line in text if line.startswith(head)]
            if len(lines) != 1:
                raise Unread(f"{path}: {len(lines)} lines start with '{head}', not one")
            match = re.fullmatch(rf"{head} worst slack (\S+) ns, total negative slack (\S+) ns", lines[0])
            if not match:
                raise Unread(f"{path}: can't read '{lines[0]}'")
            found[check] = number(match.group(1), path, lines[0])
        return found["setup"], found["hold"]
    head = f"{mode} {corner} setup "
    lines = [line for line in text if line.startswith(head)]
    if len(lines) != 1:
        raise Unread(f"{path}: {len(lines)} lines start with '{head}', not one")
    match = re.fullmatch(rf"{head}(\S+) (\S+) hold (\S+) (\S+)", lines[0])
    if not match:
        raise Unread(f"{path}: can't read '{lines[0]}'")
    return number(match.group(1), path, lines[0]), number(match.group(3), path, lines[0])


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Unread(f"{path}: can't read '{line}'") from None


def capacitance(path):
    """(sum of the *D_NET totals in pF, net count) of one SPEF."""
    if not path.is_file():
        raise Unread(f"{path} is missing")
    unit, total, nets = None, 0.0, 0
    with path.open() as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                match = re.fullmatch(r"\*C_UNIT (\S+) PF", line.strip())
                if not match:
                    raise Unread(f"{path}: can't read '{line.strip()}'")
                unit = number(match.group(1), path, line.strip())
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise Unread(f"{path}: can't read '{line.strip()}'")
                total += number(words[2], path, line.strip())
                nets += 1
    if unit is None or nets == 0:
        raise Unread(f"{path} has {'no *C_UNIT' if unit is None else 'no *D_NET'}")
    return total * unit, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--capacitance-corner", default="typ", help="the corner of the parasitics given")
    parser.add_argument("--spef", nargs=3, action="append", required=True, metavar=("LEVEL", "STATE", "PATH"),
                        help="a level's parasitics at the corner whose capacitance the table sums")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.unlink(missing_ok=True)

    errors, rows, negative = [], [], []
    for level in LEVELS:
        for mode in args.modes:
            for corner in args.corners:
                found = {}
                for state in STATES:
                    try:
                        found[state] = slacks(session_path(args.folder, level, state, mode, corner), level, mode, corner)
                    except Unread as error:
                        errors.append(str(error))
                        continue
                    for check, slack in zip(("setup", "hold"), found[state]):
                        if slack < 0.0:
                            negative.append(f"{level} {mode} {corner} {state} {check} {slack:.3f} ns")
                if len(found) == len(STATES):
                    rows.append((level, mode, corner, found["unfilled"], found["filled"]))

    spefs = {(level, state): Path(path) for level, state, path in args.spef}
    loads = {}
    for level in ("tfm_partition", "tfm_top"):
        for state in STATES:
            try:
                if (level, state) not in spefs:
                    raise Unread(f"no parasitics given for {level} {state}")
                loads[level, state] = capacitance(spefs[level, state])
            except Unread as error:
                errors.append(str(error))
        if (level, "unfilled") in loads and (level, "filled") in loads:
            if loads[level, "unfilled"][1] != loads[level, "filled"][1]:
                errors.append(f"{level}: {loads[level, 'unfilled'][1]} nets unfilled, {loads[level, 'filled'][1]} filled")

    if errors:
        for error in errors:
            print(f"fill_timing_table: {error}", file=sys.stderr)
        print(f"FAIL fill timing: {len(errors)} sessions or parasitics can't be read", file=sys.stderr)
        return 1

    table = [
        "worst slack in ns, without fill and with the fill grounded, which bounds its load from above",
        "partition and top: each level alone, the top through the partition's Liberty views, which carry no fill;",
        "chip: the flat design with the parasitics of both levels",
        "",
        f"{'':<27}{'setup':^29}   {'hold':^29}".rstrip(),
        f"{'level':<10} {'mode':<8} {'corner':<6} {'unfilled':>9} {'filled':>9} {'change':>9}   "
        f"{'unfilled':>9} {'filled':>9} {'change':>9}",
    ]
    for level, mode, corner, before, after in rows:
        table.append(
            f"{level:<10} {mode:<8} {corner:<6} {before[0]:9.3f} {after[0]:9.3f} {after[0] - before[0]:+9.3f}   "
            f"{before[1]:9.3f} {after[1]:9.3f} {after[1] - before[1]:+9.3f}")

    table += ["", f"capacitance, sum of the *D_NET totals at {args.capacitance_corner}", ""]
    table.append(f"{'':<28} {'unfilled':>13} {'filled':>13} {'change':>13}")
    chip = {state: loads["tfm_top", state][0] + PARTITIONS * loads["tfm_partition", state][0] for state in STATES}
    for name, before, after in (
            ("tfm_partition", loads["tfm_partition", "unfilled"][0], loads["tfm_partition", "filled"][0]),
            ("tfm_top", loads["tfm_top", "unfilled"][0], loads["tfm_top", "filled"][0]),
            (f"chip, top and {PARTITIONS} partitions", chip["unfilled"], chip["filled"])):
        table.append(f"{name:<28} {before:10.3f} pF {after:10.3f} pF {after - before:+10.3f} pF "
                     f"{100 * (after - before) / before:+7.2f}%")

    table.append("")
    if negative:
        table += [f"negative slack: {item}" for item in negative]
        table.append(f"FAIL fill timing: negative slack in {len(negative)} checks")
    else:
        table.append(f"PASS fill timing: no negative slack in {len(rows)} rows, without or with fill")
    args.out.write_text("\n".join(table) + "\n")
    print("\n".join(table))
    return 1 if negative else 0


if __name__ == "__main__":
    sys.exit(main())
