#!/usr/bin/env python3
"""Totals of a sign-off power run's instances.tsv: all, leakage, and the spare cells' share."""

import csv
import sys


def main():
    if len(sys.argv) < 2:
        print("usage: power_split.py INSTANCES.tsv [...]")
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            rows = list(csv.DictReader(open(path), delimiter="\t"))
            total = sum(float(row["total_w"]) for row in rows)
            leakage = sum(float(row["leakage_w"]) for row in rows)
            spares = [row for row in rows if row["instance"].startswith("spare_")]
            spare_total = sum(float(row["total_w"]) for row in spares)
            spare_leakage = sum(float(row["leakage_w"]) for row in spares)
        except (OSError, KeyError, ValueError) as error:
            print(f"power_split: {path}: {error!r}")
            status = 1
            continue
        if not rows:
            print(f"power_split: {path} holds no instance")
            status = 1
            continue
        print(f"{path}: {len(rows)} instances, total {total * 1e3:.3f} mW, leakage {leakage * 1e6:.2f} uW; "
              f"{len(spares)} spare instances, total {spare_total * 1e6:.2f} uW, leakage {spare_leakage * 1e6:.3f} uW")
    return status


if __name__ == "__main__":
    sys.exit(main())
