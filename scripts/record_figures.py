#!/usr/bin/env python3
# ============================================================================
# record_figures.py : refresh runs/signoff.csv from sign-off reports
# ============================================================================

import argparse
import csv
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--record", type=pathlib.Path, default=pathlib.Path("runs/signoff.csv"))
parser.add_argument("--signoff", type=pathlib.Path, default=pathlib.Path("build/signoff"))
args = parser.parse_args()

# The record keeps its rows and takes each value from its level's report,
# so a figure that a report lacks stops the script.
rows = list(csv.DictReader(args.record.open()))
reports = {}
for row in rows:
    level = row["name"]
    if level not in reports:
        reports[level] = json.loads((args.signoff / level / "report.json").read_text())["figures"]
    if row["figure"] not in reports[level]:
        sys.exit(f"record_figures: {level} report has no figure {row['figure']}")
    row["value"] = f"{reports[level][row['figure']]:.6g}"

with args.record.open("w", newline="") as out:
    writer = csv.DictWriter(out, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"record_figures: {len(rows)} figures of {len(reports)} levels written to {args.record}")
