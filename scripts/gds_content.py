#!/usr/bin/env python3
"""MD5 of a GDS stream with the dates of its library and structure records (BGNLIB, BGNSTR) set to zero, so that two
builds of one layout written at different times compare equal. Used for route_14 against route_13. Fails on a
file that is not a complete GDS stream (a record shorter than its header, no ENDLIB).

    python3 scripts/gds_content.py A.gds [B.gds ...]
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400


def content_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    records = 0
    ended = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_content: {path}: bad record of {length} bytes at {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit(f"gds_content: {path}: no ENDLIB record after {records} records")
    return digest.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        try:
            md5, records = content_md5(path)
        except OSError as error:
            sys.exit(f"gds_content: cannot read {path}: {error}")
        print(f"{md5}  {records} records  {path}")


if __name__ == "__main__":
    main()
