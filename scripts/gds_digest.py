#!/usr/bin/env python3
# Digest of a GDS file without its dates
# A GDS stream carries the time at which it was written in its library and structure headers, so two writes of
# the same layout differ in those bytes alone. This digest zeroes those dates and hashes every record.

import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB and BGNSTR


def digest(path):
    data = open(path, "rb").read()
    hasher = hashlib.sha256()
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: a record of {length} bytes at byte {offset} doesn't fit the file")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
            dated += 1
        hasher.update(record)
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return hasher.hexdigest(), dated


def main():
    if len(sys.argv) < 2:
        print("usage: gds_digest.py FILE.gds ...")
        sys.exit(2)
    status = 0
    for path in sys.argv[1:]:
        try:
            value, dated = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds digest: FAIL: {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({dated} dated headers zeroed)")
    sys.exit(status)


if __name__ == "__main__":
    main()
