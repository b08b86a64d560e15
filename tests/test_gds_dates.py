import hashlib
import os
import shutil
import struct
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[1]


def dates(*command):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/gds_dates.py"), *map(str, command)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def small_gds(path, x=100):
    layout = db.Layout()
    layout.dbu = 0.001
    leaf = layout.create_cell("leaf")
    leaf.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, x, 200))
    top = layout.create_cell("top")
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(10, 20)))
    top.shapes(layout.layer(2, 0)).insert(db.Text("pin", db.Trans(5, 5)))
    layout.write(str(path))


def date_fields(data):
    """Byte ranges of the dates in BGNLIB and BGNSTR records, from a walk of the stream."""
    fields, at = [], 0
    while True:
        length, kind = struct.unpack_from(">HB", data, at)
        if kind in (0x01, 0x05):
            fields.append(range(at + 4, at + 28))
        if kind == 0x04:
            return fields
        at += length


def redate(path, year):
    data = bytearray(path.read_bytes())
    for field in date_fields(data):
        data[field.start:field.start + 2] = struct.pack(">h", year)
    path.write_bytes(data)


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


@pytest.fixture
def pair(tmp_path):
    first, second = tmp_path / "first.gds", tmp_path / "second.gds"
    small_gds(first)
    shutil.copy(first, second)
    redate(second, 1999)
    assert first.read_bytes() != second.read_bytes()
    return first, second


# COMPARE AND FIX
def test_rebuild_differs_in_dates_only_and_fix_makes_it_identical(pair):
    first, second = pair
    original = first.read_bytes()
    code, out = dates("compare", first, second)
    assert code == 0, out
    assert "BGNSTR leaf, dates differ" in out and "BGNSTR top, dates differ" in out and "BGNLIB, dates differ" in out
    assert "differ in dates only (3 of" in out
    assert out.splitlines()[-1] == "DATES PASS"

    code, out = dates("fix", first, second)
    assert code == 0, out
    assert out.count("3 of 3 BGNLIB and BGNSTR records rewritten") == 2
    assert sha256(first) == sha256(second)
    fields = set().union(*date_fields(original))
    fixed = first.read_bytes()
    assert len(fixed) == len(original)
    assert all(fixed[index] == 0 for index in fields)
    assert all(before == after for index, (before, after) in enumerate(zip(original, fixed)) if index not in fields)

    for path in pair:
        code, out = dates("check", path)
        assert code == 0, out
        assert "0 of 3 BGNLIB and BGNSTR records carry a date" in out
    code, out = dates("compare", first, second)
    assert code == 0 and "are identical" in out

    layout = db.Layout()
    layout.read(str(first))
    assert sorted(cell.name for cell in layout.each_cell()) == ["leaf", "top"]
    assert layout.top_cell().name == "top"


def test_fix_leaves_a_fixed_file_alone(pair):
    first, _ = pair
    assert dates("fix", first)[0] == 0
    stamp = first.stat().st_mtime_ns
    os.utime(first, ns=(stamp - 10**9, stamp - 10**9))
    code, out = dates("fix", first)
    assert code == 0
    assert "0 of 3 BGNLIB and BGNSTR records rewritten" in out
    assert first.stat().st_mtime_ns == stamp - 10**9


def test_check_fails_on_a_dated_file(pair):
    code, out = dates("check", pair[1])
    assert code == 1
    assert "BGNSTR leaf at byte" in out and "carries 1999-" in out
    assert "3 of 3 BGNLIB and BGNSTR records carry a date other than zero" in out
    assert out.splitlines()[-1] == "DATES FAIL"


def test_compare_fails_on_a_moved_coordinate(tmp_path, pair):
    moved = tmp_path / "moved.gds"
    small_gds(moved, x=101)
    code, out = dates("compare", pair[0], moved)
    assert code == 1
    assert "XY, content differ" in out
    assert "differ beyond dates" in out
    assert out.splitlines()[-1] == "DATES FAIL"


def test_compare_fails_on_a_longer_stream(tmp_path, pair):
    longer = tmp_path / "longer.gds"
    layout = db.Layout()
    layout.read(str(pair[0]))
    layout.cell("leaf").shapes(layout.layer(3, 0)).insert(db.Box(0, 0, 5, 5))
    layout.write(str(longer))
    code, out = dates("compare", pair[0], longer, "--max-lines", "1")
    assert code == 1
    assert "record 11 is ENDSTR at byte 162 in A, BOUNDARY at byte 162 in B, so the sequences part there" in out
    assert "differ beyond dates" in out


# BROKEN STREAMS
@pytest.mark.parametrize("command", ["fix", "check", "compare"])
def test_truncated_stream_exits_2(tmp_path, pair, command):
    truncated = tmp_path / "truncated.gds"
    truncated.write_bytes(pair[1].read_bytes()[:-10])
    before = truncated.read_bytes()
    code, out = dates(command, truncated, *([pair[0]] if command == "compare" else []))
    assert code == 2
    assert "without an ENDLIB record" in out or "does not fit the stream" in out
    assert out.splitlines()[-1] == "DATES FAIL"
    assert truncated.read_bytes() == before


@pytest.mark.parametrize("content", [b"", b"not a stream at all\n", struct.pack(">HBB", 2, 0, 2)])
def test_garbled_stream_exits_2(tmp_path, content):
    path = tmp_path / "garbled.gds"
    path.write_bytes(content)
    code, out = dates("check", path)
    assert code == 2
    assert "DATES ERROR:" in out and "PASS" not in out


def test_missing_file_exits_2(tmp_path):
    code, out = dates("fix", tmp_path / "absent.gds")
    assert code == 2
    assert "DATES ERROR:" in out
