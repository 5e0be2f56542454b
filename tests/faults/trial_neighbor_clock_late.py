#!/usr/bin/env python3
# deliberate test bug: one register of the cur fetch stage takes its clock through a delay cell, about 0.6 ns late
import re
import sys
from pathlib import Path


def main():
    path = Path(sys.argv[1])
    text = path.read_text()
    flop = re.compile(r"\n\s*sg13g2_s?df\w+\s+(\\u_fetch_cur\.out_data\S*)\s*\((.*?)\);", re.S)
    match = flop.search(text)
    if match is None:
        print(f"no register of u_fetch_cur in {path}")
        return 1
    clock = re.search(r"\.CLK\(([^)]+)\)", match.group(2))
    if clock is None:
        print(f"{match.group(1)} has no clock connection")
        return 1
    connections = match.group(2).replace(clock.group(0), ".CLK(trial_late_clock)", 1)
    text = text[:match.start(2)] + connections + text[match.end(2):]
    delay = f" sg13g2_dlygate4sd3_1 trial_late_delay (.A({clock.group(1).strip()}), .X(trial_late_clock));\n"
    end = text.rindex("endmodule")
    text = text[:end] + delay + text[end:]
    declaration = re.search(r"\n\s*wire ", text)
    text = text[:declaration.start()] + "\n wire trial_late_clock;" + text[declaration.start():]
    path.write_text(text)
    print(f"{match.group(1)} clocked through trial_late_delay in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
