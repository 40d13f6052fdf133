#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

RULE_LINE = re.compile(r"^Rule (\S+): (\d+) error\(s\)$")
TOTAL_LINE = re.compile(r"^Number of DRC errors for maximum rule set: (\d+)$")
LOG_LINE = re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : ")


def fail(message):
    print(f"FAIL extra rules: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3 * 3600)
args = parser.parse_args()

deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")
for path in (deck, args.gds):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
os.makedirs(args.out, exist_ok=True)
report = os.path.join(args.out, "extra.lyrdb")
output = os.path.join(args.out, "klayout.log")
for path in (report, output):
    if os.path.exists(path):
        os.remove(path)

# the kit's deck in deep mode, which keeps the partitions as cells; flat, it outgrew 35 GB on the top
command = ["klayout", "-b", "-r", deck,
           "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"report={os.path.abspath(report)}",
           "-rd", f"topcell={args.top}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep",
           "-rd", "log=/dev/null", "-rd", "no_recommended=false"]
with open(output, "w") as log:
    try:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the deck ran past {args.timeout} s")
if result.returncode != 0:
    fail(f"the deck exited with {result.returncode}, see {output}")

# every line read
rules = {}
total = None
finished = False
warnings = []
for line in open(output).read().splitlines():
    if match := RULE_LINE.match(line):
        rules[match.group(1)] = rules.get(match.group(1), 0) + int(match.group(2))
    elif match := TOTAL_LINE.match(line):
        total = int(match.group(1))
    elif LOG_LINE.match(line):
        finished = finished or "completed in" in line
    elif line.startswith("Warning: "):
        warnings.append(line)
    elif line.strip():
        fail(f"unread line in {output}: {line}")
if not rules:
    fail("the deck reported no rule")
if total is None or not finished:
    fail("the deck did not report its end")
if total != sum(rules.values()):
    fail(f"the deck's total of {total} differs from its rules' sum of {sum(rules.values())}")
if not os.path.isfile(report):
    fail(f"no report {report}")
items = sum(1 for _ in ElementTree.parse(report).getroot().iter("item"))
if (items == 0) != (total == 0):
    fail(f"{report} holds {items} markers, where the deck counted {total}")

broken = {rule: count for rule, count in sorted(rules.items()) if count}
with open(os.path.join(args.out, "summary.txt"), "w") as summary:
    summary.write(f"{args.gds} ({args.top}): {len(rules)} rules, {total} markers\n")
    for rule, count in broken.items():
        summary.write(f"{rule} {count}\n")
    for line in warnings:
        summary.write(f"{line}\n")
print(f"{args.gds}: {len(rules)} rules of the kit's extra deck, {total} markers, {len(warnings)} reader warnings")
if broken:
    fail(", ".join(f"{rule} {count}" for rule, count in broken.items()))
print("PASS extra rules")
