#!/usr/bin/env python3
# deliberate test bug: every TopVia2 of the top's supply grid is taken out of the DEF, so TopMetal2 meets no strap
import re
import sys
from pathlib import Path


def main():
    path = Path(sys.argv[1])
    text = path.read_text()
    vias = set(re.findall(r"^\s*- (\S+) .*\+ LAYERS TopMetal1 TopVia2 TopMetal2", text, re.M))
    if not vias:
        print(f"no TopVia2 via is defined in {path}")
        return 1
    start = text.index("\nSPECIALNETS")
    end = text.index("\nEND SPECIALNETS", start)
    kept = []
    removed = 0
    promote = False
    for line in text[start:end].split("\n"):
        words = line.split()
        if words and words[-1].rstrip(";") in vias and ("NEW" in words[:1] or "+ ROUTED" in line):
            removed += 1
            promote = promote or "+ ROUTED" in line
            if line.rstrip().endswith(";"):
                kept.append("      ;")
            continue
        if promote and line.lstrip().startswith("NEW "):
            line = line.replace("NEW ", "+ ROUTED ", 1)
            promote = False
        kept.append(line)
    path.write_text(text[:start] + "\n".join(kept) + text[end:])
    print(f"{removed} TopVia2 vias ({', '.join(sorted(vias))}) removed from {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
