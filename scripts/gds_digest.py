#!/usr/bin/env python3
"""sha256 of GDSII files with the dates of the library and its cells left out.

The stream writer stamps each library and cell with the time it was written, so two builds of the same
layout differ only there. Every other record is hashed as it stands.
"""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        sha.update(data[offset:offset + 4] if kind in DATED else data[offset:offset + length])
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py FILE.gds ...")
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}")


if __name__ == "__main__":
    main()
