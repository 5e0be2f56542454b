#!/usr/bin/env python3
# deliberate test bug: the routing of one net that reaches a pin of the named instance is taken out of the DEF
import re
import sys
from pathlib import Path


def main():
    path = Path(sys.argv[1])
    instance = sys.argv[2]
    text = path.read_text()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entry = re.compile(r"\n    - (\S+) ((?:\( [^)]* \)\s*)+)(.*?);", re.S)
    for match in entry.finditer(text, start, end):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        if not any(name == instance for name, _ in pins):
            continue
        rest = match.group(3)
        routed = rest.find("+ ROUTED")
        if routed < 0:
            continue
        cut = rest[:routed].rstrip() + "\n      "
        path.write_text(text[:match.start(3)] + cut + text[match.end(3):])
        pin = next(pin for name, pin in pins if name == instance)
        print(f"routing of net {match.group(1)} to {instance}/{pin} removed from {path}")
        return 0
    print(f"no routed net reaches {instance} in {path}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
