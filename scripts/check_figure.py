import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--figure", required=True)
    parser.add_argument("--max", type=int, required=True)
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL {args.figure}: {error}")
        return 1

    values = []
    for line in lines:
        match = re.fullmatch(rf"FIGURE {args.figure} (\S+)", line.strip())
        if match:
            if not re.fullmatch(r"\d+", match.group(1)):
                print(f"FAIL {args.figure}: cannot read '{line.strip()}'")
                return 1
            values.append(int(match.group(1)))
    verdicts = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]

    if len(values) != 1:
        print(f"FAIL {args.figure}: the run printed it {len(values)} times")
        return 1
    if verdicts != ["BENCH PASS"]:
        print(f"FAIL {args.figure}: the run did not end with a single BENCH PASS")
        return 1
    if values[0] > args.max:
        print(f"FAIL {args.figure} {values[0]:,} above {args.max:,}")
        return 1
    print(f"PASS {args.figure} {values[0]:,}, at most {args.max:,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
