#!/usr/bin/env python3
"""Hand-off folder comparison"""

import hashlib
import struct
import sys
from pathlib import Path

# GDSII record types whose first 24 bytes are the stream's dates
DATED_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    """Return the SHA-256 of a GDS stream with its dates cleared, and the dates"""
    data = bytearray(path.read_bytes())
    dates = set()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            sys.exit(f"compare_handoff: {path} has a record of length {length} at byte {offset}")
        if record in DATED_RECORDS:
            dates.add(struct.unpack(">6h", data[offset + 4:offset + 16]))
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
    return hashlib.sha256(data).hexdigest(), dates


def file_digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_handoff.py OLD_FOLDER NEW_FOLDER")
    old, new = Path(sys.argv[1]), Path(sys.argv[2])

    # Compare the view files, leaving out the folder's own README and sums
    skipped = {"README.rst", "SHA256SUMS"}
    old_names = {p.name for p in old.iterdir() if p.is_file()} - skipped
    new_names = {p.name for p in new.iterdir() if p.is_file()} - skipped
    if not old_names:
        sys.exit(f"compare_handoff: no views in {old}")
    differ = []
    for name in sorted(old_names ^ new_names):
        print(f"compare_handoff: {name} is only in {old if name in old_names else new}")
        differ.append(name)

    # Bytes must match, a GDS apart from the dates that the writer stamps
    for name in sorted(old_names & new_names):
        if name.endswith(".gds"):
            old_sum, old_dates = gds_digest(old / name)
            new_sum, new_dates = gds_digest(new / name)
            same = old_sum == new_sum
            how = "without its stream dates" if same and old_dates != new_dates else "byte for byte"
        else:
            same = file_digest(old / name) == file_digest(new / name)
            how = "byte for byte"
        if same:
            print(f"compare_handoff: {name} is equal {how}")
        else:
            print(f"compare_handoff: {name} differs")
            differ.append(name)

    count = len(old_names | new_names)
    if differ:
        print(f"compare_handoff: FAIL, {len(differ)} of {count} views differ")
        sys.exit(1)
    print(f"compare_handoff: PASS, {count} views equal")


if __name__ == "__main__":
    main()
