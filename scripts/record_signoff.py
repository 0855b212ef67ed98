#!/usr/bin/env python3
"""Write a level's figures from its last sign-off run into runs/signoff.csv."""
import argparse
import csv
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--report", help="default: build/signoff/LEVEL/report.json")
    parser.add_argument("--table", default="runs/signoff.csv")
    args = parser.parse_args()

    report = json.loads(Path(args.report or f"build/signoff/{args.level}/report.json").read_text())
    if report.get("name") != args.level:
        raise SystemExit(f"report is for {report.get('name')}, not {args.level}")
    if report.get("not_run"):
        raise SystemExit(f"the run left checks out ({report['not_run']}), so it is not a whole run")
    figures = report["figures"]
    if not figures:
        raise SystemExit("the report has no figures")

    # Only the figures already recorded for the level are rewritten, since the
    # record check compares the run's main figures and not every one it reports.
    table = Path(args.table)
    rows = list(csv.DictReader(table.open()))
    recorded = [row for row in rows if row["name"] == args.level]
    if not recorded:
        raise SystemExit(f"{table} records no figure of {args.level}")
    for row in recorded:
        if row["figure"] not in figures:
            raise SystemExit(f"the report has no figure {row['figure']}")
        row["value"] = figures[row["figure"]]
    rows.sort(key=lambda row: (row["name"], row["figure"]))
    with table.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{args.level}: {len(recorded)} figures written to {table}")


if __name__ == "__main__":
    main()
