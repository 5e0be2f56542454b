#!/usr/bin/env python3
# deliberate test bug: the flop in the middle of scan chain 3 loses its scan enable, so that chain breaks in shift
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
sys.dont_write_bytecode = True

from scan_chains import read_netlist, trace  # noqa: E402


def main():
    netlist = Path(sys.argv[1])
    instances = read_netlist(netlist, "sultana_mdu")
    scan_flops = {name for name, (_, pins) in instances.items() if "SCD" in pins and "SCE" in pins}
    flops, _ = trace(instances, scan_flops)[3]
    victim = flops[len(flops) // 2]

    text = netlist.read_text()
    start = text.index("\\" + victim + " ")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", text[start:end])
    if count != 1:
        print(f"no scan enable pin found on {victim}")
        return 1
    netlist.write_text(text[:start] + statement + text[end:])
    print(f"scan enable of {victim}, flop {len(flops) // 2 + 1} of {len(flops)} on chain 3, tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
