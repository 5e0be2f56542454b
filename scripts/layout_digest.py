#!/usr/bin/env python3
"""Print a SHA-256 digest of each layout file, with the GDS dates left out."""
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        # The dates of the library and of each cell change with every write.
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        records += 1
        if kind == 0x04:  # ENDLIB
            break
    if records == 0 or kind != 0x04:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def file_digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.files:
        try:
            value = gds_digest(path) if path.endswith(".gds") else file_digest(path)
        except (OSError, ValueError) as error:
            print(f"LAYOUT DIGEST FAIL: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{value}  {path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
