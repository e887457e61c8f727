#!/usr/bin/env python3
# Summary of a reset_clk sweep (make reset-clk-sweep)
#
# Reads the CSV that scripts/seed_regression.py writes with --note "reset of|read at hclk edge" and
# prints, for each clk period, the failed runs, and for each ERROR read after rst_n the hclk edge at
# which it was sampled against the edges that the pulse held. It counts the reads after a pulse of
# the shortest length that the run draws (2 cycles) with no hclk edge in it, and fails when the sweep
# holds none, or when a run's notes can't be read.

import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("csv", help="the sweep's CSV")
args = parser.parse_args()

READ = re.compile(r"ERROR (after rst_n in a migration|a command cancelled by rst_n) read at hclk edge (\d+) "
                  r"after rst_n fell, rst_n low ([\d.]+) ns with (\d+) hclk edges")
ROUND = re.compile(r"round \d+, reset of (\d+) cycles")

with open(args.csv, newline="") as handle:
    rows = list(csv.DictReader(handle))
if not rows:
    print("FAIL reset-sweep-summary: the sweep has no runs")
    sys.exit(1)

failed = collections.Counter()
runs = collections.Counter()
reads = collections.Counter()
shortest = 0
shortest_runs = set()
unread = []
for row in rows:
    runs[row["period_ns"]] += 1
    if row["verdict"] != "pass":
        failed[row["period_ns"]] += 1
    length = None
    seen = 0
    for part in row["note"].split(" | "):
        match = ROUND.search(part)
        if match:
            length = int(match.group(1))
            continue
        match = READ.search(part)
        if not match:
            continue
        seen += 1
        where, sampled, held = match.group(1), int(match.group(2)), int(match.group(4))
        reads[(where, min(sampled, 6), min(held, 4))] += 1
        if where == "after rst_n in a migration" and length == 2 and held == 0:
            shortest += 1
            shortest_runs.add((row["seed"], row["period_ns"]))
    if seen == 0 and row["verdict"] == "pass":
        unread.append(f"seed {row['seed']} period {row['period_ns']}")

print("clk period (ns)  runs  failed")
for period in sorted(runs, key=float):
    print(f"{period:>15}  {runs[period]:>4}  {failed[period]:>6}")
print(f"{'all':>15}  {sum(runs.values()):>4}  {sum(failed.values()):>6}")
print()
print("ERROR read after rst_n             sampled at edge  edges in the pulse  reads")
for (where, sampled, held), count in sorted(reads.items()):
    sampled_text = f"{sampled}" if sampled < 6 else "6 or later"
    held_text = f"{held}" if held < 4 else "4 or more"
    print(f"{where:<34} {sampled_text:>15}  {held_text:>18}  {count:>5}")
print()
print(f"reads after a 2-cycle rst_n pulse in a migration with no hclk edge in it: {shortest} "
      f"in {len(shortest_runs)} runs")
if unread:
    print(f"FAIL reset-sweep-summary: passing runs with no ERROR read noted: {', '.join(unread[:5])}")
    sys.exit(1)
if shortest == 0:
    print("FAIL reset-sweep-summary: no read followed a 2-cycle pulse with no hclk edge in it")
    sys.exit(1)
