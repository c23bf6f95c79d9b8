#!/usr/bin/env python3
"""Compare built views with the SHA-256 lines of their release records."""

import argparse
import hashlib
import os
import re
import sys

LINE = re.compile(r"^\s+([0-9a-f]{64})  (\S+)$")


def record_hashes(path):
    hashes = {}
    with open(path) as file:
        for line in file:
            match = LINE.match(line.rstrip("\n"))
            if match:
                name = match.group(2)
                if name in hashes and hashes[name] != match.group(1):
                    raise ValueError(f"{path} gives {name} two different hashes")
                hashes[name] = match.group(1)
    if not hashes:
        raise ValueError(f"{path} has no SHA-256 lines")
    return hashes


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", nargs=3, action="append", required=True, metavar=("RECORD", "FOLDER", "NAMES"),
                        help="release record, folder of the built views, and the comma-separated names to compare "
                             "('all' for every name of the record but the stream)")
    arguments = parser.parse_args()

    failures = 0
    compared = 0
    for record, folder, names in arguments.check:
        try:
            hashes = record_hashes(record)
        except (OSError, ValueError) as error:
            print(f"release hashes FAIL: {error}")
            return 1
        wanted = [name for name in hashes if not name.endswith(".gds")] if names == "all" else names.split(",")
        for name in wanted:
            built = os.path.join(folder, name)
            if name not in hashes:
                print(f"FAIL  {built}: {record} gives no hash for {name}")
                failures += 1
            elif not os.path.isfile(built):
                print(f"FAIL  {built}: not built")
                failures += 1
            elif file_hash(built) != hashes[name]:
                print(f"FAIL  {built}: differs from {record}")
                failures += 1
            else:
                print(f"same  {built}")
            compared += 1
    if failures:
        print(f"release hashes FAIL: {failures} of {compared} views differ from their records or are missing")
        return 1
    print(f"release hashes PASS: {compared} views equal to their release records, byte for byte")
    return 0


if __name__ == "__main__":
    sys.exit(main())
