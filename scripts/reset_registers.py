#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.dont_write_bytecode = True

from scan_chains import NetlistError, read_netlist  # noqa: E402

FLOP = re.compile(r"sg13g2_s?df\w*_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*gcp\w*_\d+$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
REGISTER_CELLS = {"$adff", "$adffe", "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
                  "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
RESET_CELLS = {"$adff", "$adffe"}


class RegisterError(Exception):
    pass


# RTL
def rtl_registers(files, top, libraries):
    """Each register of the elaborated RTL as (path, width, reset value or None), with the kit cells and macros."""
    with tempfile.TemporaryDirectory() as folder:
        design = Path(folder) / "design.json"
        script = [f"read_liberty -lib {library}" for library in libraries]
        script += [f"read_slang --ignore-assertions --top {top} {' '.join(files)}", "proc", "flatten", "opt_expr",
                   "opt_clean", "opt_dff -nodffe -nosdff", "opt_clean", f"write_json {design}"]
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
        if result.returncode != 0 or not design.exists():
            raise RegisterError(f"the RTL was not read: {(result.stderr or result.stdout).strip()[-400:]}")
        module = json.loads(design.read_text())["modules"][top]

    registers = []
    kit_cells = {"clock gate": 0, "macro": 0}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if CLOCK_GATE.match(kind):
            kit_cells["clock gate"] += 1
            continue
        if MACRO.match(kind):
            kit_cells["macro"] += 1
            continue
        if kind not in REGISTER_CELLS:
            continue
        if "$driver$" not in name:
            raise RegisterError(f"register cell {name} ({kind}) has no name of its variable")
        path = name.split("$driver$", 1)[1]
        width = int(cell["parameters"]["WIDTH"], 2)
        value = None
        if kind in RESET_CELLS:
            value = cell["parameters"]["ARST_VALUE"][-width:]
            if not set(value) <= {"0", "1"}:
                raise RegisterError(f"register {path} resets to {value}, not a constant")
        registers.append((path, width, value))
    return sorted(registers), kit_cells


# NETLIST
def netlist_registers(netlist, top):
    """Each flop of the netlist as (path of its Q pin, 1, reset value or None)."""
    registers = []
    kit_cells = {"clock gate": 0, "macro": 0}
    for name, (cell, pins) in read_netlist(netlist, top).items():
        if CLOCK_GATE.match(cell):
            kit_cells["clock gate"] += 1
        elif MACRO.match(cell):
            kit_cells["macro"] += 1
        elif FLOP.match(cell):
            if "Q" not in pins:
                raise RegisterError(f"flop {name} ({cell}) has no Q pin connected")
            if "RESET_B" in pins and not pins["RESET_B"].startswith("1'b"):
                value = "0"
            elif "SET_B" in pins and not pins["SET_B"].startswith("1'b"):
                value = "1"
            else:
                value = None
            registers.append((f"\\{name} .Q", 1, value))
    return sorted(registers), kit_cells


# CHECK FILE
def check_file(registers, kit_cells, source):
    reset = [register for register in registers if register[2] is not None]
    lines = [f"// Written by scripts/reset_registers.py from {source}, for tb/reset_xcheck_tb.sv; not committed",
             f"localparam int RESET_REGISTERS = {len(reset)};",
             f"localparam int RESET_BITS = {sum(width for _, width, _ in reset)};",
             f"localparam int UNRESET_REGISTERS = {len(registers) - len(reset)};",
             f"localparam int CLOCK_GATES = {kit_cells['clock gate']};",
             f"localparam int MACROS = {kit_cells['macro']};",
             "",
             "task automatic check_reset_registers(string when);"]
    for path, width, value in registers:
        label = path.replace("\\", "").replace(" .Q", "")
        if value is None:
            lines.append(f'  unreset_register(when, "{label}", $sformatf("%h", dut.{path}));')
        else:
            expected = f"{int(value, 2):x}"
            lines.append(f"  if (dut.{path} !== {width}'h{expected}) begin")
            lines.append(f'    wrong_register(when, "{label}", $sformatf("%h", dut.{path}), "{expected}");')
            lines.append("  end")
    lines.append("endtask")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="List every register and its reset value for the reset check.")
    parser.add_argument("level", choices=["rtl", "netlist"])
    parser.add_argument("files", nargs="+", help="RTL files, or one netlist")
    parser.add_argument("--top", default="sultana_mdu")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the kit cells and macros")
    parser.add_argument("-o", "--output", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        if arguments.level == "rtl":
            registers, kit_cells = rtl_registers(arguments.files, arguments.top, arguments.lib)
            source = "the RTL"
        else:
            registers, kit_cells = netlist_registers(arguments.files[0], arguments.top)
            source = arguments.files[0]
        if not registers:
            raise RegisterError("no register found")
    except (OSError, RegisterError, NetlistError, KeyError, ValueError) as error:
        print(f"RESET REGISTERS FAIL: {error}")
        return 1

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(check_file(registers, kit_cells, source))
    reset = [register for register in registers if register[2] is not None]
    print(f"{len(reset)} registers of {sum(width for _, width, _ in reset)} bits with a reset and "
          f"{len(registers) - len(reset)} without, in {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
