#!/usr/bin/env python3
# ==============================================================================
#  release_hashes.py           Hashes of a build's layout files, dates left out
# ==============================================================================
"""Print the SHA-256 of each file named, with the dates that make two builds of
one layout differ left out: the two time stamps of every BGNLIB and BGNSTR
record of a GDS file, and the *DATE line of a SPEF file. Other files are
hashed whole."""

import hashlib
import struct
import sys

DATED_RECORDS = (0x01, 0x05)


def gds_digest(data, digest):
    offset = 0
    while offset + 4 <= len(data):
        size, kind = struct.unpack(">HB", data[offset:offset + 3])
        if size < 4 or offset + size > len(data):
            raise ValueError(f"record of {size} bytes at offset {offset}")
        record = bytearray(data[offset:offset + size])
        if kind in DATED_RECORDS:
            record[4:] = bytes(size - 4)
        digest.update(record)
        offset += size
        if kind == 0x04:
            break


def main():
    status = 0
    for path in sys.argv[1:]:
        digest = hashlib.sha256()
        try:
            data = open(path, "rb").read()
            if path.endswith(".gds"):
                gds_digest(data, digest)
            elif path.endswith(".spef"):
                digest.update(b"".join(line for line in data.splitlines(True) if not line.startswith(b"*DATE")))
            else:
                digest.update(data)
        except (OSError, ValueError) as error:
            print(f"release_hashes: FAIL {path}: {error}")
            status = 1
            continue
        print(f"{digest.hexdigest()}  {path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
