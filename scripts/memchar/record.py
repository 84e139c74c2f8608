#!/usr/bin/env python3
"""Standard-cell harness check held to its committed record."""

import argparse
import csv
import sys

KEY = ("corner", "cell", "arc", "kind", "point")


def read(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows[tuple(row[name] for name in KEY)] = row
    if not rows:
        sys.exit(f"record: {path} holds no figures")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("record")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent")
    arguments = parser.parse_args()

    measured = read(arguments.summary)
    recorded = read(arguments.record)
    faults = 0

    # every recorded figure must come back, measured and within the tolerance of its record
    for key, old in recorded.items():
        new = measured.get(key)
        if new is None:
            print(f"record: missing {' '.join(key)}")
            faults += 1
            continue
        try:
            now, before = float(new["measured_ps"]), float(old["measured_ps"])
        except ValueError:
            print(f"record: no figure for {' '.join(key)} ({new['measured_ps']})")
            faults += 1
            continue
        change = 100.0 * (now - before) / abs(before)
        if abs(change) > arguments.tolerance or new["result"] != old["result"]:
            print(f"record: {' '.join(key)} {before:.1f} -> {now:.1f} ps ({change:+.1f}%), {old['result']} -> {new['result']}")
            faults += 1
    for key in measured:
        if key not in recorded:
            print(f"record: not in the record {' '.join(key)}")
            faults += 1

    misses = sum(1 for row in measured.values() if row["result"].lower() != "pass")
    print(f"record: {len(measured)} figures, {misses} outside the specification's tolerance, {faults} off the record")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
