#!/usr/bin/env python3
# =============================================================================
# layout_digest.py : digests of DEF and GDS files, dates left out
# =============================================================================
"""Prints a SHA-256 digest of each named layout file, or compares them.

A DEF file is digested as it is. A GDS file is digested record by record
with the dates of its library and structure headers set to zero, since the
stream writer stamps the time of each run. With --check FILE the digests
are compared with those in FILE, and the script exits 1 on a difference, a
missing file or a GDS stream that cannot be read.
"""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record at byte {offset}")
        body = data[offset + 4:offset + length]
        if kind in (BGNLIB, BGNSTR):
            body = bytes(len(body))
        digest.update(data[offset:offset + 4] + body)
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no end of library record")
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", help="NAME=PATH of each layout file")
    parser.add_argument("--check", help="file of expected digests")
    arguments = parser.parse_args()

    found = {}
    try:
        for item in arguments.files:
            name, _, path = item.partition("=")
            found[name] = file_digest(path)
    except (OSError, ValueError) as error:
        print(f"FAIL layout_digest: {error}")
        return 1

    if not arguments.check:
        for name, digest in found.items():
            print(f"{digest}  {name}")
        return 0

    expected = {}
    try:
        with open(arguments.check) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    digest, name = line.split()
                    expected[name] = digest
    except (OSError, ValueError) as error:
        print(f"FAIL layout_digest: {arguments.check}: {error}")
        return 1

    failed = 0
    for name, digest in found.items():
        if name not in expected:
            print(f"FAIL {name}: no digest in {arguments.check}")
            failed += 1
        elif expected[name] != digest:
            print(f"FAIL {name}: differs from {arguments.check}")
            failed += 1
        else:
            print(f"PASS {name}: equals {arguments.check}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
