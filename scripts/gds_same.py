#!/usr/bin/env python3
"""Two GDS streams hold the same records, the dates of the library and of each structure apart."""

import argparse
import hashlib
import sys

# BGNLIB and BGNSTR carry modification and access dates
DATED = {0x0102, 0x0502}


def records(path):
    digest = hashlib.sha256()
    count = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        body = data[position + 4:position + length]
        if kind in DATED:
            body = bytes(len(body))
        digest.update(kind.to_bytes(2, "big") + body)
        count += 1
        position += length
        if kind == 0x0400:
            break
    return digest.hexdigest(), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        first, second = records(args.first), records(args.second)
    except (OSError, ValueError) as error:
        print(f"gds_same: FAIL: {error}")
        return 1
    if first != second:
        print(f"gds_same: FAIL: {args.first} ({first[1]} records) and {args.second} ({second[1]} records) differ")
        return 1
    print(f"gds_same: {first[1]} records equal, dates apart ({first[0][:16]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
