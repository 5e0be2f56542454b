#!/usr/bin/env python3
"""Check the RTL units copied from the base into a revision's folder against the base units they were taken from."""
import argparse
import difflib
import hashlib
import re
import sys
from pathlib import Path

RTL = Path("rtl")
MANIFEST = "base.sha256"
DIFF_SUFFIX = ".diff"
NO_NEWLINE = "\\ No newline at end of file\n"
HUNK = re.compile(r"@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
MANIFEST_LINE = re.compile(r"([0-9a-f]{64})  (\S+)")


class RecordError(Exception):
    pass


class Mismatch(Exception):
    pass


# Files are read and written byte for byte, so that a rebuilt file has the hash of the original. str.splitlines
# would also break lines at form feeds and carriage returns, which the hash would then not see.
def read_lines(path):
    with open(path, encoding="utf-8", errors="surrogateescape", newline="") as stream:
        parts = stream.read().split("\n")
    return [part + "\n" for part in parts[:-1]] + ([parts[-1]] if parts[-1] else [])


def write_text(path, text):
    with open(path, "w", encoding="utf-8", errors="surrogateescape", newline="") as stream:
        stream.write(text)


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def text_sha256(lines):
    return hashlib.sha256("".join(lines).encode("utf-8", errors="surrogateescape")).hexdigest()


# UNIFIED DIFFS
def write_diff(old_lines, new_lines, old_name, new_name, title=None):
    text = [f"{title}\n\n"] if title else []
    text += [f"--- {old_name}\n", f"+++ {new_name}\n"]
    for line in list(difflib.unified_diff(old_lines, new_lines, n=3))[2:]:
        text.append(line if line.endswith("\n") else line + "\n" + NO_NEWLINE)
    return "".join(text)


def parse_diff(path):
    lines = read_lines(path)
    index = next((index for index, line in enumerate(lines) if line.startswith("--- ")), len(lines))
    if index + 1 >= len(lines) or not lines[index + 1].startswith("+++ "):
        raise RecordError(f"{path}: no --- and +++ lines")
    old_name = lines[index][4:].split("\t")[0].strip()
    new_name = lines[index + 1][4:].split("\t")[0].strip()
    hunks = []
    index += 2
    while index < len(lines):
        match = HUNK.match(lines[index])
        if not match:
            raise RecordError(f"{path} line {index + 1}: expected a hunk header, found {lines[index][:80].rstrip()!r}")
        old_start, old_count, new_start, new_count = (
            int(value) if value is not None else 1 for value in match.groups())
        header_line = index + 1
        index += 1
        body = []
        old_seen = new_seen = 0
        while index < len(lines) and (old_seen < old_count or new_seen < new_count):
            # An editor that strips trailing blanks leaves an empty context line as a bare newline.
            line = " \n" if lines[index] == "\n" else lines[index]
            tag = line[:1]
            if tag not in (" ", "-", "+"):
                raise RecordError(f"{path} line {index + 1}: hunk of line {header_line} ends early")
            text = line[1:]
            index += 1
            if index < len(lines) and lines[index] == NO_NEWLINE:
                text = text[:-1]
                index += 1
            body.append((tag, text))
            old_seen += tag != "+"
            new_seen += tag != "-"
        if (old_seen, new_seen) != (old_count, new_count):
            raise RecordError(f"{path} line {header_line}: hunk counts {old_count},{new_count} against "
                              f"{old_seen},{new_seen} lines")
        hunks.append((old_start, old_count, new_start, new_count, body))
    return old_name, new_name, hunks


def apply_diff(lines, hunks, reverse=False):
    """Applies the hunks exactly where they were recorded, with no fuzz and no offset."""
    result = []
    position = 0
    for old_start, old_count, new_start, new_count, body in hunks:
        start, count = (new_start, new_count) if reverse else (old_start, old_count)
        dropped, added = ("+", "-") if reverse else ("-", "+")
        begin = start - 1 if count else start
        expected = [text for tag, text in body if tag != added]
        if begin < position or lines[begin:begin + count] != expected:
            found = lines[begin:begin + count]
            line = next((begin + offset + 1 for offset, (want, have) in enumerate(zip(expected, found))
                         if want != have), begin + min(len(found), len(expected)) + 1)
            raise Mismatch(f"the hunk recorded at line {start} does not match at line {line}")
        result.extend(lines[position:begin])
        result.extend(text for tag, text in body if tag != dropped)
        position = begin + count
    result.extend(lines[position:])
    return result


def changes(old_lines, new_lines, name, before, copy_lines=None, copy_name=None):
    """Names the lines of the new file that differ, with where they were in the old one and, given a copy of the old
    one, whether the copy still holds them."""
    kept = {}
    if copy_lines is not None:
        for block in difflib.SequenceMatcher(None, old_lines, copy_lines, autojunk=False).get_matching_blocks():
            kept.update((block.a + offset, block.b + offset) for offset in range(block.size))
    summary = []
    matcher = difflib.SequenceMatcher(None, old_lines, new_lines, autojunk=False)
    for kind, old_begin, old_end, new_begin, new_end in matcher.get_opcodes():
        if kind == "equal":
            continue
        new_span = f"line {new_begin + 1}" if new_end - new_begin == 1 else f"lines {new_begin + 1}-{new_end}"
        old_span = f"line {old_begin + 1}" if old_end - old_begin == 1 else f"lines {old_begin + 1}-{old_end}"
        if kind == "replace":
            text = f"{name} {new_span} changed ({old_span} {before})"
        elif kind == "insert":
            text = f"{name} {new_span} added (after line {old_begin} {before})"
        else:
            text = f"{name} {old_span} removed (numbered {before})"

        # An insertion is judged by the lines on either side of it
        if copy_lines is not None:
            span = range(old_begin, old_end) if old_end > old_begin else range(max(old_begin - 1, 0), old_begin + 1)
            span = [index for index in span if index < len(old_lines)]
            if span and all(index in kept for index in span):
                text += f", which {copy_name} holds unchanged at line {kept[span[0]] + 1}"
            else:
                text += f", where {copy_name} has changes of its own"
        summary.append(text)
    return summary


# RECORDS
def read_manifest(path):
    entries = {}
    for number, line in enumerate((line.rstrip("\n") for line in read_lines(path)), 1):
        if line.startswith("#"):
            continue
        match = MANIFEST_LINE.fullmatch(line)
        if not match:
            raise RecordError(f"{path} line {number}: expected a SHA-256 and a base unit, found {line[:80]!r}")
        digest, base = match.groups()
        copy = path.parent / Path(base).name
        if copy in entries:
            raise RecordError(f"{path} line {number}: {copy} is listed twice")
        entries[copy] = (Path(base), digest)
    return entries


def revision_folders():
    return sorted(folder for folder in RTL.iterdir() if folder.is_dir())


def check_copy(copy, base, digest):
    record = copy.with_name(copy.name + DIFF_SUFFIX)
    for path in (copy, base, record):
        if not path.is_file():
            report(f"FAIL {copy}: {path} is missing")
            return False
    try:
        old_name, new_name, hunks = parse_diff(record)
    except RecordError as error:
        report(f"FAIL {copy}: the record cannot be read: {error}")
        return False
    if (old_name, new_name) != (str(base), str(copy)):
        report(f"FAIL {copy}: {record} is a diff from {old_name} to {new_name}, not from {base} to {copy}")
        return False

    copy_lines = read_lines(copy)
    base_lines = read_lines(base)
    base_digest = sha256(base)

    # Base unchanged: the copy must be the base with the recorded diff
    if base_digest == digest:
        try:
            recorded = apply_diff(base_lines, hunks)
        except Mismatch as error:
            report(f"FAIL {copy}: {record} does not fit {base}, whose SHA-256 is the recorded one: {error}")
            return False
        if recorded == copy_lines:
            report(f"{copy}: pass, {base} unchanged and the copy matches its record")
            return True
        report(f"FAIL {copy}: the copy was changed without its record")
        for line in changes(recorded, copy_lines, str(copy), "as recorded"):
            report(f"  {line}")
        report(write_diff(recorded, copy_lines, f"{copy} (base and record)", f"{copy} (now)"))
        report(f"  If the change is meant, record it with make copy-record COPY={copy}")
        return False

    # Base changed: rebuild the base that the copy was taken from
    report(f"FAIL {copy}: {base} has changed since the copy was taken "
           f"(SHA-256 {digest[:12]} then, {base_digest[:12]} now)")
    try:
        old_base = apply_diff(copy_lines, hunks, reverse=True)
    except Mismatch as error:
        old_base = None
        reason = f"the copy does not fit its record either, as {error}"
    if old_base is not None and text_sha256(old_base) != digest:
        old_base = None
        reason = "the copy was changed outside its record too, or the recorded SHA-256 is wrong"
    if old_base is None:
        report(f"  The base at copy time cannot be rebuilt, because {reason}")
        return False
    for line in changes(old_base, base_lines, str(base), "when copied", copy_lines, str(copy)):
        report(f"  {line}")
    report(write_diff(old_base, base_lines, f"{base} (when copied)", f"{base} (now)"))
    report(f"  Carry the change into {copy}, or judge that it does not apply there, "
           f"then make copy-record COPY={copy}")
    return False


def report(text):
    print(text.rstrip("\n"))


def check():
    failed = 0
    checked = 0
    for folder in revision_folders():
        manifest = folder / MANIFEST
        try:
            entries = read_manifest(manifest) if manifest.exists() else {}
        except RecordError as error:
            report(f"FAIL {error}")
            failed += 1
            continue

        # Units named as in the base are copies, and every copy needs its record
        for copy in sorted(folder.glob("*.sv")):
            if (RTL / copy.name).is_file() and copy not in entries:
                report(f"FAIL {copy}: copy of {RTL / copy.name} with no record in {manifest}, "
                       f"make copy-record COPY={copy} writes it")
                failed += 1
        for record in sorted(folder.glob("*" + DIFF_SUFFIX)):
            if record.with_suffix("") not in entries:
                report(f"FAIL {record}: not listed in {manifest}")
                failed += 1

        for copy, (base, digest) in sorted(entries.items()):
            checked += 1
            failed += not check_copy(copy, base, digest)

    if checked == 0:
        report(f"FAIL no copies recorded in {RTL}/*/{MANIFEST}")
        failed += 1
    print(f"copies checked: {checked}, failures: {failed}")
    return failed == 0


def record(arguments):
    copy = Path(arguments.copy)
    if copy.is_absolute() or len(copy.parts) != 3 or copy.parts[0] != str(RTL) or copy.suffix != ".sv":
        raise RecordError(f"{copy}: a copy is named as {RTL}/REVISION/UNIT.sv, from the project's root")
    base = RTL / copy.name
    for path in (copy, base):
        if not path.is_file():
            raise RecordError(f"{path} is missing")

    manifest = copy.parent / MANIFEST
    entries = read_manifest(manifest) if manifest.exists() else {}
    digest = sha256(base)
    previous = entries.get(copy)
    entries[copy] = (base, digest)

    diff = copy.with_name(copy.name + DIFF_SUFFIX)
    title = f"Written by make copy-record: the changes of {copy} to its base unit {base}"
    write_text(diff, write_diff(read_lines(base), read_lines(copy), str(base), str(copy), title))
    listed = "".join(f"{digest}  {base}\n" for _, (base, digest) in sorted(entries.items()))
    write_text(manifest, f"# Written by make copy-record: the SHA-256 of each base unit when its copy here was taken\n"
                         f"{listed}")

    if previous is None:
        print(f"{copy}: recorded against {base} {digest[:12]} in {diff} and {manifest}")
    elif previous[1] == digest:
        print(f"{copy}: record refreshed, {base} unchanged at {digest[:12]}")
    else:
        print(f"{copy}: re-based from {base} {previous[1][:12]} to {digest[:12]}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("check", help="check every recorded copy")
    recorder = commands.add_parser("record", help="record one copy against the current base unit")
    recorder.add_argument("copy", help="the copy, such as rtl/lp/mdu_quadtree.sv")
    arguments = parser.parse_args()

    # A crash must end as a failure, with the verdict as the last line.
    try:
        if arguments.command == "check":
            passed = check()
            print("COPY CHECK PASS" if passed else "COPY CHECK FAIL")
            return 0 if passed else 1
        return 0 if record(arguments) else 1
    except (RecordError, OSError) as error:
        print(f"FAIL {error}")
    except Exception as error:
        print(f"FAIL {type(error).__name__}: {error}")
    if arguments.command == "check":
        print("COPY CHECK FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
