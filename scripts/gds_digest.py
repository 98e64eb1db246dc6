#!/usr/bin/env python3
# GDS digest without modification times

import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the write time, which differs on every run
DATED_RECORDS = (0x0102, 0x0502)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        offset += length
    if offset != len(data) and data[offset:].strip(b"\0"):
        raise SystemExit(f"gds_digest: {path} ends in an unparsed record at byte {offset}")
    return sha.hexdigest()


for path in sys.argv[1:]:
    print(f"{digest(path)}  {path}")
