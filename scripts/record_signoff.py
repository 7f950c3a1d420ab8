#!/usr/bin/env python3
import csv
import json
import sys

FIGURES = ["cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions",
           "hold_slack_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells",
           "timed_endpoints", "wire_length_um"]


def main():
    level = sys.argv[1]
    with open(f"build/signoff/{level}/report.json") as handle:
        figures = json.load(handle)["figures"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"record_signoff: {level} report has no {', '.join(missing)}")

    with open("runs/signoff.csv") as handle:
        rows = [row for row in csv.reader(handle)][1:]
    rows = [row for row in rows if row[0] != level]
    rows += [[level, name, f"{figures[name]:.6g}"] for name in FIGURES]
    rows.sort(key=lambda row: (row[0], row[1]))

    with open("runs/signoff.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)


if __name__ == "__main__":
    main()
