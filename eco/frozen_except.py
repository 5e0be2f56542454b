#!/usr/bin/env python3
"""Write the ECO's removed and moved base cells into the [frozen] except list of the ECO's sign-off configuration."""
import argparse
import csv
import re
import sys

START = "  # REMOVED AND MOVED BASE CELLS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="eco_changes.tsv of the ECO run")
    parser.add_argument("config", help="the ECO's sign-off configuration")
    parser.add_argument("--check", action="store_true", help="fail if the configuration's list differs")
    args = parser.parse_args()

    names = []
    with open(args.changes, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{args.changes}: no changes listed")
    for row in rows:
        if row.get("change") not in ("added", "moved", "resized", "removed"):
            sys.exit(f"{args.changes}: unknown change in {row}")
        if row["change"] in ("removed", "moved"):
            names.append(row["cell"].replace("\\", ""))

    text = open(args.config).read()
    match = re.search(r"^except = \[\n(.*?)^\]\n", text, re.S | re.M)
    if not match or START not in match.group(1):
        sys.exit(f"{args.config}: no except list with the line '{START.strip()}'")
    head = match.group(1).split(START)[0]
    body = head + START + " (written by eco/frozen_except.py)\n"
    body += "".join(f'  "{name}",\n' for name in sorted(names))
    updated = text[:match.start(1)] + body + text[match.end(1):]

    if args.check:
        if updated != text:
            sys.exit(f"{args.config}: the except list differs from the ECO run's {len(names)} removed and moved cells")
        print(f"frozen except: {len(names)} removed and moved cells, as listed")
        return
    open(args.config, "w").write(updated)
    print(f"frozen except: {len(names)} removed and moved cells written to {args.config}")


if __name__ == "__main__":
    main()
