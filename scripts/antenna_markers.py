#!/usr/bin/env python3
"""Counts the markers of a KLayout antenna report by rule; any marker, or a report without rules, fails."""
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    path = sys.argv[1]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA no report read from {path}: {error}")
        print("TRIAL ANTENNA FAIL")
        return 1
    rules = [category.findtext("name") for category in root.iter("category") if category.find("name") is not None]
    if not rules:
        print(f"ANTENNA the report {path} names no rule")
        print("TRIAL ANTENNA FAIL")
        return 1
    markers = Counter(item.findtext("category", "").strip("'") for item in root.iter("item"))
    print(f"ANTENNA {len(rules)} rules read, {sum(markers.values())} markers")
    for rule, count in sorted(markers.items()):
        print(f"ANTENNA {rule}: {count} markers")
    if markers:
        print("TRIAL ANTENNA FAIL")
        return 1
    print("TRIAL ANTENNA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
