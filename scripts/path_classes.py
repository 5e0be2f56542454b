#!/usr/bin/env python3
"""Setup slack by path class, from sign-off's sta.tsv or the endpoint tables of scripts/endpoint_slacks.tcl."""
import argparse
import fnmatch
import sys

# CLASSES
# The first rule whose start and end patterns both match names the class of a path.
CLASSES = [
    ("reset recovery", "*", "*/RESET_B"),
    ("north outputs", "*", "bgo_*"),
    ("north outputs", "*", "cur_ready"),
    ("north outputs", "*", "prv_ready"),
    ("north outputs", "*", "bgi_ready"),
    ("north inputs", "cur_*", "*"),
    ("north inputs", "prv_*", "*"),
    ("north inputs", "bgi_*", "*"),
    ("north inputs", "bgo_ready", "*"),
    ("command port", "cmd_*", "*"),
    ("command port", "*", "cmd_ready"),
    ("decision outputs", "*", "dec_data*"),
    ("decision outputs", "*", "dec_valid"),
    ("dec_ready input", "dec_ready", "*"),
    ("reset and test inputs", "rst_n", "*"),
    ("reset and test inputs", "scan_*", "*"),
    ("reset and test inputs", "test_mode", "*"),
    ("scan outputs", "*", "scan_out*"),
    ("neighbor SRAM read", "*neighbor_store.memory.memory/A_DOUT*", "*"),
    ("bank reads", "*u_macro/A_DOUT*", "*"),
    ("neighbor SRAM inputs", "*", "*neighbor_store.memory.memory/*"),
    ("bank inputs", "*", "*u_macro/*"),
    ("quadtree walk", "u_quadtree.*", "u_quadtree.*"),
    ("command decoder", "*", "u_command.*"),
    ("classifier", "*", "u_classifier.*"),
    ("difference array", "*", "u_diff_array.*"),
    ("background update", "*", "u_bg_update.*"),
    ("ingest", "*", "u_ingest.*"),
    ("quadtree walk", "*", "u_quadtree.*"),
]


class InputError(Exception):
    pass


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if fnmatch.fnmatchcase(start, start_pattern) and fnmatch.fnmatchcase(end, end_pattern):
            return name
    return "other"


def read_paths(path):
    """Setup and recovery ends as (slack, end, start, detail or None)."""
    paths = []
    with open(path) as file:
        first = file.readline().rstrip("\n").split("\t")
        own = first[:3] == ["side", "slack", "endpoint"]
        if not own:
            file.seek(0)
        for number, line in enumerate(file, 2 if own else 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if own:
                    if fields[0] != "max":
                        continue
                    detail = [float(value) for value in fields[4:9]] if fields[4] else None
                    paths.append((float(fields[1]), fields[2], fields[3], detail))
                elif fields[0] == "slack" and fields[1] == "max":
                    paths.append((float(fields[4]), fields[5], fields[6], None))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unreadable line")
    if not paths:
        raise InputError(f"{path}: no setup or recovery ends")
    return paths


def table(paths, threshold):
    classes = {}
    for slack, end, start, detail in paths:
        entry = classes.setdefault(classify(start, end), {"worst": None, "failing": 0, "total": 0.0, "ends": 0})
        entry["ends"] += 1
        if slack < threshold:
            entry["failing"] += 1
            entry["total"] += slack - threshold
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, end, start, detail)
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="LABEL=FILE")
    parser.add_argument("--threshold", type=float, default=0.0, help="slack under which an end fails, ns")
    args = parser.parse_args()
    try:
        runs = []
        for argument in args.tables:
            label, _, path = argument.partition("=")
            if not path:
                raise InputError(f"{argument}: give LABEL=FILE")
            runs.append((label, table(read_paths(path), args.threshold)))
    except (OSError, InputError) as error:
        print(f"path_classes: {error}", file=sys.stderr)
        return 1

    names = sorted({name for _, classes in runs for name in classes},
                   key=lambda name: min(classes[name]["worst"][0] for _, classes in runs if name in classes))
    print(".. list-table::\n   :header-rows: 1\n")
    header = ["Class"] + [f"{label} {item}" for label, _ in runs for item in ("worst ns", "failing", "TNS ns")]
    print("   * - " + "\n     - ".join(header))
    for name in names:
        cells = [name]
        for _, classes in runs:
            entry = classes.get(name)
            if entry is None:
                cells += ["", "", ""]
            else:
                cells += [f"{entry['worst'][0]:+.3f}", f"{entry['failing']} of {entry['ends']}", f"{entry['total']:.2f}"]
        print("   * - " + "\n     - ".join(cells))

    print()
    for label, classes in runs:
        print(f"Worst path of each class, {label}: launch clock, start delay, cells, wires, capture side (ns)\n")
        for name in names:
            if name not in classes:
                continue
            slack, end, start, detail = classes[name]["worst"]
            shares = "  ".join(f"{value:+.3f}" for value in detail) if detail else "no detail"
            print(f"- {name}: {slack:+.3f}, {start} to {end}; {shares}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
