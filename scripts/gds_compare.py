"""Compares two GDS files record by record, apart from their time stamps.

usage: python3 scripts/gds_compare.py A.gds B.gds

A GDS stream holds the date of writing in the BGNLIB record and in every
BGNSTR record (twelve 16-bit fields each, and nothing else). Two streams of
the same layout written at different times therefore differ in bytes. This
script walks both streams and counts the records that differ, by record type.
It prints GDS-COMPARE SAME when only BGNLIB and BGNSTR records differ and
exits 0; otherwise it prints GDS-COMPARE DIFFERENT with the first record that
differs and exits 1. A file that cannot be read as a stream of records also
exits 1. The project uses it for the reproducibility record of a run; it is
not part of the sign-off.
"""
import collections
import struct
import sys

NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x05: "BGNSTR", 0x06: "STRNAME",
         0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT",
         0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME",
         0x16: "TEXTTYPE", 0x19: "STRING", 0x21: "PATHTYPE"}
DATED = {0x01, 0x05}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if not data:
        raise ValueError(f"{path} is empty")
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        yield offset, kind >> 8, data[offset + 4:offset + length]
        offset += length
        if kind >> 8 == 0x04:  # ENDLIB
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    path_a, path_b = sys.argv[1:]
    try:
        list_a = list(records(path_a))
        list_b = list(records(path_b))
    except (OSError, ValueError) as error:
        print(f"GDS-COMPARE FAIL {error}")
        return 1
    dated = collections.Counter()
    for (offset, kind_a, body_a), (_, kind_b, body_b) in zip(list_a, list_b):
        if kind_a != kind_b or (body_a != body_b and kind_a not in DATED):
            print(f"GDS-COMPARE DIFFERENT first at byte {offset} of {path_a}: "
                  f"{NAMES.get(kind_a, hex(kind_a))} against {NAMES.get(kind_b, hex(kind_b))}")
            return 1
        if body_a != body_b:
            dated[NAMES[kind_a]] += 1
    if len(list_a) != len(list_b):
        print(f"GDS-COMPARE DIFFERENT {len(list_a)} records against {len(list_b)}")
        return 1
    summary = ", ".join(f"{count} {name}" for name, count in sorted(dated.items())) or "none"
    print(f"GDS-COMPARE SAME {len(list_a)} records; records that differ in their dates alone: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
