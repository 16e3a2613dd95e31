#!/usr/bin/env python3
"""Multiplies every current of a drop-analysis current table in place, for a
planted fault of the current-density check.

  scale_currents.py TABLE FACTOR
"""
import csv
import sys


def main():
    path, factor = sys.argv[1], float(sys.argv[2])
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2 or rows[0][-1].strip().lower() != "current":
        sys.exit(f"scale_currents: {path} is not a current table")
    for row in rows[1:]:
        row[-1] = f"{float(row[-1]) * factor:.4e}"
    with open(path, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)
    print(f"scale_currents: {len(rows) - 1} rows of {path} times {factor:g}")


if __name__ == "__main__":
    main()
