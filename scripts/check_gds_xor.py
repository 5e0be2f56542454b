import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# The metal stack in the layer names of the kit's KLayout layer properties (sg13g2.lyp). Every datatype of these
# layer numbers is taken as back end, and every other layer as base.
BACK_END_NAMES = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                  "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
DEFAULT_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class CheckError(Exception):
    pass


def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        try:
            names[(int(layer), int(datatype))] = name.strip()
        except ValueError:
            raise CheckError(f"cannot parse layer source '{source}' of {name} in {path}")
    if not names:
        raise CheckError(f"no layers in the layer properties {path}")
    return names


def back_end_numbers(names):
    numbers = {}
    for (layer, datatype), name in names.items():
        base_name = name.split(".")[0]
        if base_name in BACK_END_NAMES:
            numbers.setdefault(base_name, set()).add(layer)
    missing = [name for name in BACK_END_NAMES if name not in numbers]
    if missing:
        raise CheckError(f"the layer properties name no layer for {', '.join(missing)}")
    ambiguous = [name for name, layers in numbers.items() if len(layers) != 1]
    if ambiguous:
        raise CheckError(f"the layer properties give more than one layer number for {', '.join(ambiguous)}")
    return {layers.pop() for layers in numbers.values()}


def read_top(path, top_name):
    if not Path(path).is_file():
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"no cell {top_name} in {path}")
    return layout, top


def present_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


# Labels are compared as small squares at their origins, so a moved label counts and a renamed one does not.
def deep_shapes(layout, top, index, store):
    if index is None:
        return db.Region(), db.Region(), 0
    shapes = top.begin_shapes_rec(index)
    texts = db.Texts(shapes, store)
    region = db.Region(shapes, store)
    return region, texts.polygons(1), region.count() + texts.count()


def compare(arguments, lines):
    start = time.time()
    names = read_layer_names(arguments.layer_properties)
    back_end = back_end_numbers(names)

    reference, reference_top = read_top(arguments.reference, arguments.top)
    revision, revision_top = read_top(arguments.revision, arguments.top)
    if abs(reference.dbu - revision.dbu) > 1e-12:
        raise CheckError(f"database units differ: {reference.dbu} um against {revision.dbu} um")
    dbu = reference.dbu
    lines.append(f"reference {arguments.reference}")
    lines.append(f"revision  {arguments.revision}")
    lines.append(f"top {arguments.top}, database unit {dbu} um, read in {time.time() - start:.1f} s")
    lines.append("")

    reference_layers = present_layers(reference, reference_top)
    revision_layers = present_layers(revision, revision_top)

    # Both layouts go into one deep store, so the XOR works cell by cell on their hierarchies. A flat XOR took
    # over a minute for each large base layer.
    store = db.DeepShapeStore()
    store.threads = arguments.threads

    header = f"{'layer':<22}{'number':>8}  {'side':<9}{'reference':>10}{'revision':>10}{'xor':>8}{'xor um2':>14}" \
             f"{'texts':>7}{'s':>7}  result"
    lines.append(header)
    lines.append("-" * len(header))

    base_compared = []
    base_failures = []
    changed_masks = []
    for number in sorted(set(reference_layers) | set(revision_layers)):
        layer_start = time.time()
        name = names.get(number, "unnamed")
        side = "back end" if number[0] in back_end else "base"
        reference_region, reference_marks, reference_count = deep_shapes(reference, reference_top,
                                                                         reference_layers.get(number), store)
        revision_region, revision_marks, revision_count = deep_shapes(revision, revision_top,
                                                                      revision_layers.get(number), store)
        difference = reference_region ^ revision_region
        text_difference = reference_marks ^ revision_marks
        polygons = difference.count()
        area = difference.area() * dbu * dbu
        texts = text_difference.count()

        # Labels are no mask, so a layer whose labels alone differ stays off the list of changed masks.
        result = "same"
        if number not in reference_layers:
            result = "revision only"
        elif number not in revision_layers:
            result = "reference only"
        elif polygons:
            result = "differs"
        elif texts:
            result = "texts differ"
        label = f"{name} {number[0]}/{number[1]}"
        if result in ("revision only", "reference only", "differs"):
            changed_masks.append(label)
        if side == "base":
            base_compared.append(number)
            if result != "same":
                base_failures.append((label, result))
                result = f"{result}, FAIL"
        lines.append(f"{name:<22}{number[0]:>4}/{number[1]:<3}  {side:<9}{reference_count:>10}{revision_count:>10}"
                     f"{polygons:>8}{area:>14.3f}{texts:>7}{time.time() - layer_start:>7.1f}  {result}")

    lines.append("")
    for label, result in base_failures:
        lines.append(f"base layer {label}: {result}")
    lines.append(f"run time {time.time() - start:.1f} s with {arguments.threads} threads")

    differing = ", ".join(label for label, _ in base_failures) or "none"
    masks = ", ".join(changed_masks) or "none"
    status = "FAIL" if base_failures else "PASS"
    summary = f"GDS XOR: {status}, {len(base_compared)} base layers compared, {len(base_failures)} differ ({differing})," \
              f" changed masks: {masks} ({time.time() - start:.1f} s)"
    return summary, not base_failures


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files of one block, which may differ only in "
                                                 "metal and via layers.")
    parser.add_argument("reference")
    parser.add_argument("revision")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-properties")
    arguments = parser.parse_args()

    lines = []
    try:
        if arguments.layer_properties is None:
            if "PDK_ROOT" not in os.environ:
                raise CheckError("PDK_ROOT is not set and no --layer-properties given")
            arguments.layer_properties = os.path.join(os.environ["PDK_ROOT"], DEFAULT_PROPERTIES)
        summary, passed = compare(arguments, lines)
    except CheckError as error:
        summary, passed = f"GDS XOR: FAIL, {error}", False
    except Exception as error:
        summary, passed = f"GDS XOR: FAIL, {type(error).__name__}: {error}", False

    # A report that cannot be written fails the check.
    lines.append(summary)
    try:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    except OSError as error:
        print(f"GDS XOR: FAIL, cannot write the report {arguments.report}: {error}")
        return 1
    for line in lines[:-1]:
        if line.startswith("base layer "):
            print(line)
    print(summary)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
