#!/usr/bin/env python3
"""Compare the results of two build folders of one commit."""

import argparse
import hashlib
import sys
from pathlib import Path

# RESULTS OF EACH LEVEL
BANK = "uoc_bank/results/asap7/uoc_bank/base"
TOP = "uoc_top/results/asap7/uoc_top/base"
TOP_ECO = "uoc_top/results/asap7/uoc_top/eco"
FILES = [
    (BANK, "5_1_grt.odb"),
    (BANK, "5_route.odb"),
    (BANK, "6_final.odb"),
    (BANK, "6_final.def"),
    (BANK, "6_final.v"),
    (BANK, "6_final.spef"),
    (BANK, "6_final.gds"),
    (TOP, "2_floorplan.odb"),
    (TOP, "3_place.odb"),
    (TOP, "4_cts.odb"),
    (TOP, "5_1_grt.odb"),
    (TOP, "5_route.odb"),
    (TOP, "6_final.spef"),
    (TOP_ECO, "6_1_fill.odb"),
    (TOP_ECO, "6_final.odb"),
    (TOP_ECO, "6_final.def"),
    (TOP_ECO, "6_final.v"),
    (TOP_ECO, "6_final.sdc"),
    (TOP_ECO, "6_final.spef"),
    (TOP_ECO, "6_final.gds"),
]

# Release 1.2's ECO stage, with --eco
TOP_BANK_DISABLE = "uoc_top/results/asap7/uoc_top/bank_disable"
ECO_FILES = [
    (TOP_BANK_DISABLE, "6_1_fill.odb"),
    (TOP_BANK_DISABLE, "6_final.odb"),
    (TOP_BANK_DISABLE, "6_final.def"),
    (TOP_BANK_DISABLE, "6_final.v"),
    (TOP_BANK_DISABLE, "6_final.sdc"),
    (TOP_BANK_DISABLE, "6_final.spef"),
    (TOP_BANK_DISABLE, "6_final.gds"),
]

# GDS records whose payload is a date
GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05


def spef_content(path):
    # The writer's date line is the only line that names the time of the run.
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def gds_content(path):
    data = bytearray(Path(path).read_bytes())
    offset = 0
    dates = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if data[offset + 2] in (GDS_BGNLIB, GDS_BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
            dates += 1
        offset += length
    if offset != len(data):
        raise ValueError(f"{path}: {len(data) - offset} bytes after the last record")
    return hashlib.sha1(data).hexdigest(), dates


def file_content(path):
    if path.suffix == ".spef":
        return spef_content(path), "without its *DATE line"
    if path.suffix == ".gds":
        digest, dates = gds_content(path)
        return digest, f"with the dates of {dates} BGNLIB and BGNSTR records cleared"
    return hashlib.sha1(path.read_bytes()).hexdigest(), "byte for byte"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--eco", action="store_true", help="also compare release 1.2's ECO results")
    args = parser.parse_args()

    files = FILES + ECO_FILES if args.eco else FILES
    differ = 0
    for folder, name in files:
        first = args.first / folder / name
        second = args.second / folder / name
        missing = [str(path) for path in (first, second) if not path.is_file()]
        if missing:
            print(f"compare_builds: MISSING {' '.join(missing)}")
            differ += 1
            continue
        try:
            first_digest, how = file_content(first)
            second_digest, _ = file_content(second)
        except ValueError as error:
            print(f"compare_builds: UNREADABLE {error}")
            differ += 1
            continue
        if first_digest == second_digest:
            print(f"compare_builds: same    {folder}/{name} ({how}, sha1 {first_digest[:10]})")
        else:
            print(f"compare_builds: DIFFERS {folder}/{name} ({how}, sha1 {first_digest[:10]} and {second_digest[:10]})")
            differ += 1

    if differ:
        print(f"compare_builds: FAIL, {differ} of {len(files)} results differ or are missing")
        return 1
    print(f"compare_builds: PASS, all {len(files)} results are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
