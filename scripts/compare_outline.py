#!/usr/bin/env python3
"""Compare the outline of two DEF files: die, rows, tracks, pins, macros, blockages, vias and supply wiring."""
import argparse
import re
import sys

LISTED = 5


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    items = {}

    # Statements outside the sections
    header = re.sub(r"\n(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|BLOCKAGES|GROUPS|REGIONS|PINPROPERTIES)\b.*?\nEND \1\b",
                    "\n", text, flags=re.S)
    for statement in header.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            items.setdefault("die", {})["DIEAREA"] = " ".join(words)
        elif words[0] == "ROW":
            items.setdefault("rows", {})[words[1]] = " ".join(words[2:])
        elif words[0] == "TRACKS":
            items.setdefault("tracks", {})[" ".join(words[:3])] = " ".join(words[3:])

    def section(name):
        match = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}\b", text, flags=re.S)
        if not match:
            return []
        return [statement.split() for statement in match.group(1).split(";") if statement.split()]

    for words in section("PINS"):
        items.setdefault("pins", {})[words[1]] = " ".join(words[2:])
    for words in section("COMPONENTS"):
        if words[2].startswith("RM_IHPSG13_"):
            items.setdefault("macros", {})[words[1]] = " ".join(words[2:])
    for index, words in enumerate(section("BLOCKAGES")):
        items.setdefault("blockages", {})[str(index)] = " ".join(words)
    for words in section("VIAS"):
        items.setdefault("vias", {})[words[1]] = " ".join(words[2:])

    # A supply net lists every cell's supply pin ahead of its wiring, so only the wiring is compared, wire by wire.
    for words in section("SPECIALNETS"):
        net = words[1]
        wires = {}
        wire = None
        for word in words[words.index("+") if "+" in words else len(words):]:
            if word in ("ROUTED", "NEW"):
                if wire:
                    wires[" ".join(wire)] = wires.get(" ".join(wire), 0) + 1
                wire = []
            elif wire is not None:
                wire.append(word)
        if wire:
            wires[" ".join(wire)] = wires.get(" ".join(wire), 0) + 1
        for wire, count in wires.items():
            items.setdefault("supply wiring", {})[f"{net} {wire}"] = count
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF of the reference layout")
    parser.add_argument("layout", help="DEF to compare with it")
    args = parser.parse_args()

    try:
        reference = read_def(args.reference)
        layout = read_def(args.layout)
    except (OSError, IndexError, ValueError) as error:
        print(f"FAIL cannot read the DEF files: {error}")
        print("OUTLINE CHECK FAIL")
        return 1

    faults = 0
    for kind in ("die", "rows", "tracks", "pins", "macros", "blockages", "vias", "supply wiring"):
        expected = reference.get(kind, {})
        found = layout.get(kind, {})
        if not expected and kind in ("die", "rows", "tracks", "pins", "macros", "supply wiring"):
            print(f"FAIL the reference has no {kind}")
            faults += 1
            continue
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        changed = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
        if missing or extra or changed:
            faults += 1
            print(f"FAIL {kind}: {len(changed)} differ, {len(missing)} missing, {len(extra)} added of {len(expected)}")
            for name in changed[:LISTED]:
                print(f"  {name[:100]}: ...{str(expected[name])[-70:]} | ...{str(found[name])[-70:]}")
            for name in missing[:LISTED]:
                print(f"  missing {name[:100]}")
            for name in extra[:LISTED]:
                print(f"  added {name[:100]}")
        else:
            print(f"PASS {kind}: {len(expected)} equal")

    if faults:
        print(f"OUTLINE CHECK FAIL: {faults} kinds differ")
        return 1
    print("OUTLINE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
