#!/usr/bin/env python3
import argparse
import itertools
import os
import shutil
import struct
import sys
import tempfile
from pathlib import Path

RECORD_NAMES = (
    "HEADER BGNLIB LIBNAME UNITS ENDLIB BGNSTR STRNAME ENDSTR BOUNDARY PATH SREF AREF TEXT LAYER DATATYPE WIDTH "
    "XY ENDEL SNAME COLROW TEXTNODE NODE TEXTTYPE PRESENTATION SPACING STRING STRANS MAG ANGLE UINTEGER USTRING "
    "REFLIBS FONTS PATHTYPE GENERATIONS ATTRTABLE STYPTABLE STRTYPE ELFLAGS ELKEY LINKTYPE LINKKEYS NODETYPE "
    "PROPATTR PROPVALUE BOX BOXTYPE PLEX BGNEXTN ENDEXTN TAPENUM TAPECODE STRCLASS RESERVED FORMAT MASK "
    "ENDMASKS LIBDIRSIZE SRFNAME LIBSECUR").split()
HEADER, BGNLIB, ENDLIB, BGNSTR, STRNAME = 0x00, 0x01, 0x04, 0x05, 0x06
DATED = (BGNLIB, BGNSTR)

# Every date field (year, month, day, hour, minute, second, for modification and then access) is set to
# zero. KLayout reads such a file, and a zero date cannot be mistaken for the time of a build.
FIXED_DATES = bytes(24)


class StreamError(Exception):
    pass


def record_name(kind):
    return RECORD_NAMES[kind] if kind < len(RECORD_NAMES) else "0x%02X" % kind


def read(path):
    try:
        return Path(path).read_bytes()
    except OSError as error:
        raise StreamError(f"{path}: {error.strerror}")


def records(data, path):
    """Offset, length and type of every record from the HEADER to the ENDLIB."""
    at = 0
    while True:
        if at + 4 > len(data):
            raise StreamError(f"{path}: the stream ends at byte {len(data)} without an ENDLIB record")
        length, kind, form = struct.unpack_from(">HBB", data, at)
        if length < 4 or length % 2 or at + length > len(data):
            raise StreamError(f"{path}: record of {length} bytes at byte {at} does not fit the stream")
        if at == 0 and kind != HEADER:
            raise StreamError(f"{path}: starts with a {record_name(kind)} record, not a GDSII HEADER")
        if kind in DATED and (length != 28 or form != 2):
            raise StreamError(f"{path}: {record_name(kind)} record at byte {at} has {length} bytes and data type "
                              f"{form}, expected 28 bytes of two-byte integers")
        yield at, length, kind
        if kind == ENDLIB:
            return
        at += length


def structure_name(data, at):
    if at + 4 <= len(data) and data[at + 2] == STRNAME:
        length = struct.unpack_from(">H", data, at)[0]
        return data[at + 4:at + length].rstrip(b"\0").decode(errors="replace")
    return "?"


def finish(passed):
    print("DATES PASS" if passed else "DATES FAIL")
    sys.exit(0 if passed else 1)


# FIX
def fix(paths):
    for path in paths:
        data = read(path)
        fixed = bytearray(data)
        dated = changed = 0
        for at, length, kind in records(data, path):
            if kind in DATED:
                dated += 1
                if data[at + 4:at + 28] != FIXED_DATES:
                    fixed[at + 4:at + 28] = FIXED_DATES
                    changed += 1
        if changed:
            folder = os.path.dirname(os.path.abspath(path))
            with tempfile.NamedTemporaryFile(dir=folder, prefix=".gds_dates.", delete=False) as handle:
                handle.write(fixed)
            try:
                shutil.copymode(path, handle.name)
                os.replace(handle.name, path)
            except OSError:
                os.unlink(handle.name)
                raise
        print(f"DATES: {path}: {changed} of {dated} BGNLIB and BGNSTR records rewritten")
    finish(True)


# CHECK
def check(path, max_lines):
    data = read(path)
    dated, stale = 0, []
    for at, length, kind in records(data, path):
        if kind in DATED:
            dated += 1
            if data[at + 4:at + 28] != FIXED_DATES:
                stale.append((at, kind))
    for at, kind in stale[:max_lines]:
        date = struct.unpack_from(">6h", data, at + 4)
        name = f" {structure_name(data, at + 28)}" if kind == BGNSTR else ""
        print(f"DATES: {record_name(kind)}{name} at byte {at} carries %04d-%02d-%02d %02d:%02d:%02d" % date)
    if len(stale) > max_lines:
        print(f"DATES: and {len(stale) - max_lines} more")
    print(f"DATES: {path}: {len(stale)} of {dated} BGNLIB and BGNSTR records carry a date other than zero")
    finish(not stale)


# COMPARE
def compare(path_a, path_b, max_lines):
    data_a, data_b = read(path_a), read(path_b)
    walk_a, walk_b = records(data_a, path_a), records(data_b, path_b)
    listed = dates = content = 0
    count_a = count_b = 0
    end_a = end_b = 0
    for index, (record_a, record_b) in enumerate(itertools.zip_longest(walk_a, walk_b)):
        if record_a is None or record_b is None:
            count_a = index + (record_a is not None) + sum(1 for _ in walk_a)
            count_b = index + (record_b is not None) + sum(1 for _ in walk_b)
            print(f"DATES: {count_a} records in A, {count_b} in B")
            content += 1
            break
        at_a, length_a, kind_a = record_a
        at_b, length_b, kind_b = record_b
        end_a, end_b = at_a + length_a, at_b + length_b
        if length_a == length_b and data_a[at_a:end_a] == data_b[at_b:end_b]:
            continue
        if kind_a != kind_b:
            print(f"DATES: record {index} is {record_name(kind_a)} at byte {at_a} in A, {record_name(kind_b)} "
                  f"at byte {at_b} in B, so the sequences part there")
            content += 1
            break
        only_dates = kind_a in DATED and data_a[at_a:at_a + 4] == data_b[at_b:at_b + 4]
        if only_dates:
            dates += 1
        else:
            content += 1
        if listed < max_lines:
            place = f"byte {at_a}" if at_a == at_b else f"byte {at_a} in A, {at_b} in B"
            name = f" {structure_name(data_a, end_a)}" if kind_a == BGNSTR else ""
            print(f"DATES: record {index} at {place}: {record_name(kind_a)}{name}, "
                  f"{'dates' if only_dates else 'content'} differ")
        listed += 1
    else:
        count_a = count_b = index + 1
        if data_a[end_a:] != data_b[end_b:]:
            print(f"DATES: the bytes after ENDLIB differ ({len(data_a) - end_a} in A, {len(data_b) - end_b} in B)")
            content += 1
    if listed > max_lines:
        print(f"DATES: and {listed - max_lines} more differing records")

    if content:
        print(f"DATES: {path_a} and {path_b} differ beyond dates (differences outside date fields: {content}, "
              f"records differing in dates only: {dates})")
    elif dates:
        print(f"DATES: {path_a} and {path_b} differ in dates only ({dates} of {count_a} records)")
    else:
        print(f"DATES: {path_a} and {path_b} are identical ({count_a} records)")
    finish(not content)


def main():
    parser = argparse.ArgumentParser(description="Set the dates of GDSII library and structure records to zero, "
                                                 "so that a rebuild writes the same bytes, and compare two files.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("fix", help="set every BGNLIB and BGNSTR date to zero, in place")
    command.add_argument("files", nargs="+")
    command = commands.add_parser("check", help="fail if a BGNLIB or BGNSTR date is not zero")
    command.add_argument("file")
    command.add_argument("--max-lines", type=int, default=10)
    command = commands.add_parser("compare", help="compare two files record by record")
    command.add_argument("file_a")
    command.add_argument("file_b")
    command.add_argument("--max-lines", type=int, default=20)
    args = parser.parse_args()

    try:
        if args.command == "fix":
            fix(args.files)
        elif args.command == "check":
            check(args.file, args.max_lines)
        else:
            compare(args.file_a, args.file_b, args.max_lines)
    except (StreamError, OSError) as error:
        print(f"DATES ERROR: {error}")
        print("DATES FAIL")
        sys.exit(2)


if __name__ == "__main__":
    main()
