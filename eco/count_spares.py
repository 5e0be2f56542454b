#!/usr/bin/env python3
"""Count the cells that each change of the metal-only revision rewires, against the limit for each."""
import argparse
import csv
import sys

KINDS = ("spare", "dead")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="eco_changes.tsv of the metal-only run")
    parser.add_argument("--limit", type=int, default=400, help="cells changed by each ECO")
    args = parser.parse_args()

    counts = {eco: dict.fromkeys(KINDS, 0) for eco in ("A", "B")}
    flops = dict.fromkeys(counts, 0)
    with open(args.changes, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{args.changes}: no changes listed")
    for row in rows:
        eco = row.get("eco")
        if row.get("change") not in KINDS or eco not in counts or not row.get("cell") or not row.get("master"):
            sys.exit(f"{args.changes}: unreadable row {row}")
        if row["change"] == "spare" and not row["cell"].startswith("spare_"):
            sys.exit(f"{args.changes}: {row['cell']} is not a spare cell")
        counts[eco][row["change"]] += 1
        if row["change"] == "spare" and "dfr" in row["master"]:
            flops[eco] += 1

    failed = False
    for eco, count in counts.items():
        changed = count["spare"] + count["dead"]
        verdict = "within" if changed <= args.limit else "OVER"
        failed |= changed > args.limit
        print(f"ECO {eco}: {changed} cells changed, {verdict} the limit of {args.limit} "
              f"({count['spare']} spares used, {flops[eco]} of them flops, {count['dead']} dead gates tied)")
    print("ECO CHANGES FAIL" if failed else "ECO CHANGES PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
