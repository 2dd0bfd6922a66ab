#!/usr/bin/env python3
import hashlib
import struct
import sys
from pathlib import Path

RESULTS = [
    "mcs_unpack/synth/mcs_unpack.v",
    "mcs_unpack/final/mcs_unpack.v",
    "mcs_unpack/final/mcs_unpack.def",
    "mcs_unpack/final/mcs_unpack.lef",
    "mcs_unpack/final/mcs_unpack.gds",
    "mcs_unpack/final/mcs_unpack.SS.spef",
    "mcs_unpack/final/mcs_unpack.TT.spef",
    "mcs_unpack/final/mcs_unpack.FF.spef",
    "mcs_unpack/final/mcs_unpack_SS.lib",
    "mcs_unpack/final/mcs_unpack_TT.lib",
    "mcs_unpack/final/mcs_unpack_FF.lib",
    "mcs_top/synth/mcs_top.v",
    "mcs_top/final/mcs_top.v",
    "mcs_top/final/mcs_top.def",
    "mcs_top/final/mcs_top.gds",
    "mcs_top/final/mcs_top.lef",
    "mcs_top/final/mcs_top.spef",
]

# BGNLIB and BGNSTR carry the time of the stream-out, so only their headers count
DATED = {0x01, 0x05}


def gds_digest(path):
    digest = hashlib.sha256()
    data = path.read_bytes()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record at byte {offset}")
        record = data[offset:offset + length]
        digest.update(record[:4] if kind in DATED else record)
        offset += length
    if offset != len(data):
        raise ValueError(f"{path}: {len(data) - offset} bytes after the last record")
    return digest.hexdigest()


def digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def level_files(grade):
    """The result files of a grade: the levels' build folders carry the grade's suffix, and the files in
    them keep the module names."""
    if not grade:
        return RESULTS
    return [name.replace("mcs_unpack/", f"mcs_unpack_{grade}/", 1).replace("mcs_top/", f"mcs_top_{grade}/", 1)
            for name in RESULTS]


def main(first, second, grade=None):
    differ = 0
    results = level_files(grade)
    for name in results:
        a = Path(first) / name
        b = Path(second) / name
        if not a.is_file() or not b.is_file():
            print(f"missing {name}")
            differ += 1
            continue
        same = digest(a) == digest(b)
        print(f"{'equal' if same else 'differs'} {name}")
        differ += 0 if same else 1
    print(f"layouts: {'EQUAL' if differ == 0 else 'DIFFER'} ({len(results) - differ} of {len(results)} files equal)")
    return 0 if differ == 0 else 1


if __name__ == "__main__":
    args = sys.argv[1:]
    grade = None
    if len(args) == 4 and args[0] == "--grade" and args[1].isdigit():
        grade = args[1]
        args = args[2:]
    if len(args) != 2:
        sys.exit("usage: compare_layouts.py [--grade GRADE] BUILD BUILD")
    sys.exit(main(args[0], args[1], grade))
