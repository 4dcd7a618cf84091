#!/usr/bin/env python3
# ==============================================================================
# record_figures.py    Main figures of a sign-off run into runs/signoff.csv
# ==============================================================================
"""Writes runs/signoff.csv from the report.json of a sign-off run.

The figures kept are the ones the file already lists, in its order; each
takes the run's value. A figure that the report lacks stops the script, so
that the record never keeps a stale value.

    scripts/record_figures.py build/signoff/joliet_cix/report.json runs/signoff.csv
"""

import csv
import json
import sys


def main(report_path, record_path):
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not figures:
        sys.exit(f"FAIL {report_path} holds no figures")

    with open(record_path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        sys.exit(f"FAIL {record_path} does not start with name,figure,value")

    out = [rows[0]]
    for row in rows[1:]:
        if len(row) != 3:
            sys.exit(f"FAIL unparsed line in {record_path}: {','.join(row)}")
        name, figure, _ = row
        if figure not in figures:
            sys.exit(f"FAIL {report_path} has no figure {figure}")
        value = figures[figure]
        text = f"{value:.6g}" if isinstance(value, float) else str(value)
        out.append([name, figure, text])

    with open(record_path, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(out)
    print(f"Wrote {len(out) - 1} figures of {report.get('verdict', '?')} run to {record_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
