#!/usr/bin/env python3
"""Compare layout files with a list of checksums, or write the list.

A GDS file is hashed with the dates of its library and structure records set
to zero, since the stream writer stamps the time of the run into them; every
other byte counts. Every other file is hashed as it is.
"""
import argparse
import hashlib
import pathlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_digest(data):
    digest = hashlib.sha256()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def file_digest(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        return gds_digest(data)
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", required=True, help="checksum list, one 'digest name' a line")
    parser.add_argument("--write", action="store_true", help="write the list from the files")
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    for path in args.files:
        if not path.is_file():
            print(f"FAIL {path}: missing")
            return 1
    digests = {path: file_digest(path) for path in args.files}

    expect = pathlib.Path(args.expect)
    if args.write:
        lines = [f"{digests[path]}  {path.name}" for path in args.files]
        header = "# written by scripts/layout_identity.py --write; GDS dates set to zero\n"
        expect.write_text(header + "".join(line + "\n" for line in lines))
        print(f"wrote {expect}: {len(lines)} files")
        return 0

    known = {}
    for number, line in enumerate(expect.read_text().splitlines(), 1):
        fields = line.split()
        if line.startswith("#") or not fields:
            continue
        if len(fields) != 2 or len(fields[0]) != 64:
            print(f"FAIL {expect}:{number}: unreadable line")
            return 1
        known[fields[1]] = fields[0]

    status = 0
    for path, digest in digests.items():
        if path.name not in known:
            print(f"FAIL {path}: no checksum of record")
            status = 1
        elif known[path.name] != digest:
            print(f"FAIL {path}: differs from the record")
            status = 1
        else:
            print(f"same {path}")
    print("PASS layout identity" if status == 0 else "FAIL layout identity")
    return status


if __name__ == "__main__":
    sys.exit(main())
