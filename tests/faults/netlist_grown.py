#!/usr/bin/env python3
# deliberate test bug: the synthesized netlist gains 1,500 cells after the outline was made, as if the RTL had grown
# and the floorplan had not been redone
import re
import sys
from pathlib import Path

ADDED = 1500


def main():
    path = Path(sys.argv[1])
    text = path.read_text()
    masters = re.findall(r"\n  (sg13g2_\w+) \S+\s+\(", text)
    if len(masters) < ADDED or "endmodule" not in text:
        print(f"fewer than {ADDED} cells or no module end in {path}")
        return 1
    added = "".join(f"  {master} grown_{index} ();\n" for index, master in enumerate(masters[:ADDED]))
    end = text.rindex("endmodule")
    path.write_text(text[:end] + added + text[end:])
    print(f"{ADDED} copies of the netlist's first cells added to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
