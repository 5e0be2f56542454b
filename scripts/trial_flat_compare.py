#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
ROLES = ("slow", "fast")
WAYS = ("view", "flat")
CHECKS = ("setup", "hold")

STREAM_CLASSES = (
    "fetch_cur_in",
    "fetch_prv_in",
    "fetch_bgi_in",
    "fetch_bgo_ready_in",
    "fetch_ready_out",
    "fetch_bgo_out",
    "cmd_in",
    "cmd_ready_out",
    "dec_out",
    "dec_ready_in",
)

# test_mode is held in both modes and scan_en in func, so those classes have no path there.
EXPECTED = {
    "func": STREAM_CLASSES + ("port_rst_n_in", "port_scan_in", "port_scan_out"),
    "shift": STREAM_CLASSES + ("port_rst_n_in", "port_scan_en_in", "port_scan_in", "port_scan_out"),
}
ALL_CLASSES = STREAM_CLASSES + ("port_rst_n_in", "port_test_mode_in", "port_scan_en_in", "port_scan_in",
                                "port_scan_out")


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_run(path):
    """Classes, pins and whole-design slacks of one run, or the reason it can't be used."""
    if not path.is_file():
        return None, f"{path}: missing"
    run = {"class": {}, "pin": {}, "overall": {}, "unannotated": None, "ended": False}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "class" and len(fields) >= 4:
            slack = number(fields[3])
            ends = fields[4:6] if slack is not None else []
            run["class"][(fields[1], fields[2])] = (slack, ends)
        elif kind == "pin" and len(fields) == 4:
            run["pin"][(fields[1], fields[2])] = number(fields[3])
        elif kind == "overall" and len(fields) >= 3:
            run["overall"][fields[1]] = (number(fields[2]), fields[3:5])
        elif kind == "unannotated" and len(fields) == 2:
            run["unannotated"] = number(fields[1])
        elif kind == "end":
            run["ended"] = True
    missing = [f"{name} {check}" for name in ALL_CLASSES for check in CHECKS if (name, check) not in run["class"]]
    if not run["ended"]:
        return None, f"{path}: cut short, no end line"
    if missing:
        return None, f"{path}: no class section for {', '.join(missing)}"
    if set(run["overall"]) != set(CHECKS):
        return None, f"{path}: no whole-design slacks"
    return run, None


def text_slack(value):
    return "-" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--tolerance", type=float, default=0.08)
    parser.add_argument("--tsv", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    args = parser.parse_args()

    faults = []
    runs = {}
    for mode in MODES:
        for role in ROLES:
            for way in WAYS:
                run, problem = read_run(args.folder / f"{way}_{mode}_{role}.tsv")
                if problem:
                    faults.append(problem)
                else:
                    runs[(way, mode, role)] = run

    rows = []
    largest = None
    for mode in MODES:
        for role in ROLES:
            view = runs.get(("view", mode, role))
            flat = runs.get(("flat", mode, role))
            if view is None or flat is None:
                continue

            for way, run in (("view", view), ("flat", flat)):
                if run["unannotated"] is None:
                    faults.append(f"{mode} {role}: the {way} run counted no parasitic annotation")
                elif run["unannotated"] > 0:
                    faults.append(f"{mode} {role}: {run['unannotated']:.0f} nets without parasitics in the {way} run")

            for check in CHECKS:
                slack, ends = flat["overall"][check]
                if slack is None:
                    faults.append(f"{mode} {role}: flat {check} has no path at all")
                elif slack < 0:
                    faults.append(f"{mode} {role}: flat {check} slack {slack:+.3f} ns ({' to '.join(ends)})")
                view_slack = view["overall"][check][0]
                rows.append((mode, role, "overall", check, view_slack, slack,
                             None if None in (view_slack, slack) else slack - view_slack, "-"))

            for name in ALL_CLASSES:
                for check in CHECKS:
                    view_slack = view["class"][(name, check)][0]
                    flat_slack, flat_ends = flat["class"][(name, check)]
                    difference = None
                    verdict = "ok"
                    if view_slack is None and flat_slack is None:
                        verdict = "no path" if name in EXPECTED[mode] else "held"
                        if name in EXPECTED[mode]:
                            faults.append(f"{mode} {role}: class {name} has no {check} path")
                    elif view_slack is None or flat_slack is None:
                        verdict = "one way only"
                        faults.append(f"{mode} {role}: class {name} has a {check} path only "
                                      f"{'flat' if view_slack is None else 'by the view'}")
                    else:
                        difference = flat_slack - view_slack
                        if abs(difference) > args.tolerance:
                            verdict = "over"
                            faults.append(f"{mode} {role}: class {name} {check} differs by {difference:+.3f} ns "
                                          f"(view {view_slack:+.3f}, flat {flat_slack:+.3f}, flat path "
                                          f"{' to '.join(flat_ends)})")
                    rows.append((mode, role, name, check, view_slack, flat_slack, difference, verdict))

            for key, view_slack in view["pin"].items():
                flat_slack = flat["pin"].get(key)
                if view_slack is None or flat_slack is None:
                    continue
                difference = flat_slack - view_slack
                if largest is None or abs(difference) > abs(largest[0]):
                    largest = (difference, key[0], key[1], mode, role, view_slack, flat_slack)

    with args.tsv.open("w") as table:
        table.write("mode\tcorner\tclass\tcheck\tview_ns\tflat_ns\tdifference_ns\tverdict\n")
        for mode, role, name, check, view_slack, flat_slack, difference, verdict in rows:
            values = ["" if value is None else f"{value:.4f}" for value in (view_slack, flat_slack, difference)]
            table.write("\t".join([mode, role, name, check, *values, verdict]) + "\n")

    lines = []
    for mode in MODES:
        for role in ROLES:
            selected = [row for row in rows if row[0] == mode and row[1] == role]
            if not selected:
                continue
            lines.append(f"{mode} {role}: slack by the view / flat / difference (ns)")
            lines.append(f"  {'class':20} {'setup':>26}   {'hold':>26}")
            for name in ("overall",) + ALL_CLASSES:
                cells = []
                for check in CHECKS:
                    match = [row for row in selected if row[2] == name and row[3] == check]
                    if not match:
                        cells.append(f"{'':>26}")
                        continue
                    _, _, _, _, view_slack, flat_slack, difference, verdict = match[0]
                    cell = f"{text_slack(view_slack)} / {text_slack(flat_slack)} / {text_slack(difference)}"
                    cells.append(f"{cell:>26}")
                lines.append(f"  {name:20} {cells[0]}   {cells[1]}")
            lines.append("")
    if largest:
        difference, pin, check, mode, role, view_slack, flat_slack = largest
        lines.append(f"largest difference at a pin: {pin} {check}, {mode} {role}: view {view_slack:+.3f}, "
                     f"flat {flat_slack:+.3f}, difference {difference:+.3f} ns")
    args.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"TRIAL FLAT TIMING FAIL: {len(faults)} faults")
        return 1
    print("TRIAL FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
