#!/usr/bin/env python3
# ============================================================================
# record_figures.py : sign-off figures of a run into runs/signoff.csv
# ============================================================================

import csv
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: record_figures.py NAME build/signoff/NAME/report.json")
name, report_path = sys.argv[1:]
path = "runs/signoff.csv"

report = json.load(open(report_path))
if report["name"] != name:
    sys.exit(f"record_figures: {report_path} is the report of {report['name']}, not {name}")
figures = report["figures"]

with open(path) as handle:
    rows = list(csv.DictReader(handle))

# The figures that a name already records are renewed, and no others added
kept = [row for row in rows if row["name"] == name]
if not kept:
    sys.exit(f"record_figures: {path} holds no figure of {name}")
# A run with --only measures some figures only. The others keep their
# recorded value, and are named, and a full run lacking one stops here.
partial = bool(report.get("not_run"))
kept_old = []
for row in kept:
    if row["figure"] not in figures:
        if not partial:
            sys.exit(f"record_figures: {report_path} has no figure {row['figure']}")
        kept_old.append(row["figure"])
        continue
    value = figures[row["figure"]]
    row["value"] = f"{value:g}" if isinstance(value, float) else str(value)
if kept_old:
    print(f"record_figures: not measured by this partial run, kept as recorded: {', '.join(kept_old)}")

with open(path, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"record_figures: {len(kept) - len(kept_old)} figures of {name} from {report_path}")
