#!/usr/bin/env python3
# Release layouts against their recorded hashes

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rsu_layout as layout
from rsu_layout import CheckError, say

RELEASE_FILES = {
    "a0": ("6_final.def", "6_final.gds", "6_final.v", "6_final.spef"),
    "b0": ("7_b0.def", "7_b0.gds", "7_b0.v", "7_b0.spef"),
}
RECORD_HEADER = "revision,file,sha256"
SHA256 = re.compile(r"[0-9a-f]{64}")
CHUNK_BYTES = 1 << 20

# GDS record types
GDS_HEADER = 0x00
GDS_BGNLIB = 0x01
GDS_ENDLIB = 0x04
GDS_BGNSTR = 0x05
GDS_DATED_LENGTH = 28

SPEF_HEADER_LINES = 20


def read_record(path):
    rows = {}
    header_seen = False
    with layout.open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\r\n")
            if text.startswith("#"):
                continue
            if not header_seen:
                if text != RECORD_HEADER:
                    raise CheckError(f"{path}:{number}: the header must be {RECORD_HEADER}, not {text!r}")
                header_seen = True
                continue
            fields = text.split(",")
            if (len(fields) != 3 or fields[0] not in RELEASE_FILES
                    or fields[1] not in RELEASE_FILES[fields[0]] or not SHA256.fullmatch(fields[2])):
                raise CheckError(f"{path}:{number}: can't read {text!r}")
            if fields[1] in rows:
                raise CheckError(f"{path}:{number}: a second row for {fields[1]}")
            rows[fields[1]] = fields[2]
    if not header_seen:
        raise CheckError(f"{path} has no header line {RECORD_HEADER}")

    # Require a row for every file
    missing = [name for names in RELEASE_FILES.values() for name in names if name not in rows]
    if missing:
        raise CheckError(f"{path} has no row for {', '.join(missing)}")
    return rows


def plain_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(CHUNK_BYTES), b""):
            digest.update(block)
    return digest.hexdigest()


# The SPEF writer stamps the time of its run into the header's *DATE line, so
# that line is left out of the hash and every other byte counts.
def spef_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        first = handle.readline()
        if not first.startswith(b"*SPEF"):
            raise CheckError(f"{path} does not begin with *SPEF")
        digest.update(first)

        # Skip the date line
        for _ in range(SPEF_HEADER_LINES):
            line = handle.readline()
            if line.startswith(b"*DATE"):
                break
            digest.update(line)
        else:
            raise CheckError(f"{path} has no *DATE line in its first {SPEF_HEADER_LINES} lines")

        for block in iter(lambda: handle.read(CHUNK_BYTES), b""):
            digest.update(block)
    return digest.hexdigest()


# The GDS writer stamps the library and every structure with the time of its
# run. The twelve date words of each BGNLIB and BGNSTR record are hashed as
# zeros, and the records themselves are walked so that a broken stream fails.
def gds_digest(path):
    with open(path, "rb") as handle:
        data = memoryview(handle.read())
    digest = hashlib.sha256()
    size = len(data)
    if size < 4 or data[2] != GDS_HEADER:
        raise CheckError(f"{path} does not begin with a GDS HEADER record")

    # Walk the records
    position = 0
    hashed = 0
    libraries = 0
    while True:
        if position + 4 > size:
            raise CheckError(f"{path} ends at byte {size} without an ENDLIB record")
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or length % 2 or position + length > size:
            raise CheckError(f"{path} has a broken record at byte {position}")
        if kind == GDS_BGNLIB or kind == GDS_BGNSTR:
            if length != GDS_DATED_LENGTH:
                raise CheckError(f"{path} has a dated record of {length} bytes at byte {position}")
            digest.update(data[hashed:position + 4])
            digest.update(bytes(GDS_DATED_LENGTH - 4))
            hashed = position + GDS_DATED_LENGTH
            if kind == GDS_BGNLIB:
                libraries += 1
        position += length
        if kind == GDS_ENDLIB:
            break
    if libraries != 1:
        raise CheckError(f"{path} holds {libraries} libraries, not 1")

    # Allow zero padding after ENDLIB
    if data[position:].tobytes().strip(b"\0"):
        raise CheckError(f"{path} has data after its ENDLIB record")
    digest.update(data[hashed:])
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".spef"):
        return spef_digest(path)
    return plain_digest(path)


def main():
    parser = argparse.ArgumentParser(description="Compare the release layouts of A0 and B0 with their recorded hashes")
    parser.add_argument("--flow", default="build/flow", help="flow folder of a fresh build")
    parser.add_argument("--record", default="runs/release_hashes.csv", help="hashes of release 1.0")
    args = parser.parse_args()

    try:
        say(f"hashes: reading {args.record}")
        record = read_record(args.record)
    except CheckError as error:
        say(f"hashes: FAIL, {error}")
        return 1

    # Find the flow folder
    if not os.path.isdir(args.flow):
        say(f"hashes: FAIL, missing flow folder {args.flow}")
        return 1

    # Hash each file of the release
    say(f"hashes: comparing {len(record)} files in {args.flow}, GDS and SPEF without their write dates")
    matched = []
    faults = []
    for revision, names in RELEASE_FILES.items():
        for name in names:
            path = os.path.join(args.flow, name)
            if not os.path.isfile(path):
                say(f"hashes: {revision} {name} is missing")
                faults.append(f"{name} is missing")
                continue
            try:
                found = file_digest(path)
            except CheckError as error:
                say(f"hashes: {revision} {name} can't be hashed, {error}")
                faults.append(f"{name} can't be hashed")
                continue
            if found == record[name]:
                say(f"hashes: {revision} {name} matches {found[:12]}")
                matched.append(name)
            else:
                say(f"hashes: {revision} {name} differs, {found[:12]} against {record[name][:12]} in the record")
                faults.append(f"{name} differs")

    # Report the verdict
    total = len(record)
    if faults:
        say(f"hashes: FAIL, {len(matched)} of {total} files match, {', '.join(faults)}")
        return 1
    say(f"hashes: PASS, {total} of {total} files match the record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
