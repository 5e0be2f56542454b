#!/usr/bin/env python3
"""Count the cells that each functional change adds, moves, resizes and removes, against the limit for each."""
import argparse
import csv
import sys

KINDS = ("added", "moved", "resized", "removed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="eco_changes.tsv of the ECO run")
    parser.add_argument("--limit", type=int, default=400, help="cells added or moved by each ECO")
    args = parser.parse_args()

    counts = {eco: dict.fromkeys(KINDS, 0) for eco in ("A", "B")}
    with open(args.changes, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{args.changes}: no changes listed")
    for row in rows:
        ecos = (row.get("eco") or "").split(",")
        if row.get("change") not in KINDS or not ecos or any(eco not in counts for eco in ecos):
            sys.exit(f"{args.changes}: unreadable row {row}")
        for eco in ecos:
            counts[eco][row["change"]] += 1

    failed = False
    for eco, count in counts.items():
        changed = count["added"] + count["moved"]
        verdict = "within" if changed <= args.limit else "OVER"
        failed |= changed > args.limit
        print(f"ECO {eco}: {changed} cells added or moved, {verdict} the limit of {args.limit} "
              f"({count['added']} added, {count['moved']} moved, {count['resized']} resized in place, "
              f"{count['removed']} removed)")
    print("ECO CHANGES FAIL" if failed else "ECO CHANGES PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
