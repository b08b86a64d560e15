import struct
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from handoff_name import compare  # noqa: E402

NAME = "cabac_enc_compact"


def record(kind, form, payload=b""):
    if form == 6 and len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", len(payload) + 4, kind, form) + payload


def small_gds(top=b"cabac_enc", x=100):
    """A library of one leaf cell and a top that places it."""
    return b"".join([
        record(0x00, 2, struct.pack(">h", 600)), record(0x01, 2, bytes(24)), record(0x02, 6, b"LIB"),
        record(0x03, 5, bytes(16)),
        record(0x05, 2, bytes(24)), record(0x06, 6, b"leaf"), record(0x08, 0), record(0x0D, 2, struct.pack(">h", 1)),
        record(0x0E, 2, struct.pack(">h", 0)), record(0x10, 3, struct.pack(">10i", 0, 0, x, 0, x, x, 0, x, 0, 0)),
        record(0x11, 0), record(0x07, 0),
        record(0x05, 2, bytes(24)), record(0x06, 6, top), record(0x0A, 0), record(0x12, 6, b"leaf"),
        record(0x10, 3, struct.pack(">2i", 5, 5)), record(0x11, 0), record(0x07, 0),
        record(0x04, 0),
    ])


def rename(kind, source, out):
    return subprocess.run([sys.executable, str(ROOT / "scripts/handoff_name.py"), kind, str(source), str(out),
                           "--name", NAME], capture_output=True, text=True)


@pytest.fixture
def gds(tmp_path):
    source = tmp_path / "6_final.gds"
    source.write_bytes(small_gds())
    return source


def test_gds_renamed_equals_its_source(gds, tmp_path):
    view = tmp_path / "view.gds"
    assert rename("gds", gds, view).returncode == 0
    assert view.read_bytes() == small_gds(NAME.encode())
    assert compare("gds", gds, view, NAME) == ("cabac_enc", 1, [])


def test_gds_kept_name_is_a_copy(gds, tmp_path):
    view = tmp_path / "view.gds"
    subprocess.run([sys.executable, str(ROOT / "scripts/handoff_name.py"), "gds", str(gds), str(view),
                    "--name", "cabac_enc"], check=True)
    assert view.read_bytes() == gds.read_bytes()


def test_gds_not_renamed_fails(gds):
    old, renamed, faults = compare("gds", gds, gds, NAME)
    assert renamed == 0 and any("was not renamed" in fault for fault in faults)


def test_gds_with_another_shape_fails(gds, tmp_path):
    view = tmp_path / "view.gds"
    view.write_bytes(small_gds(NAME.encode(), x=120))
    assert compare("gds", gds, view, NAME)[2]


def test_gds_rename_refuses_a_name_in_use(tmp_path):
    source = tmp_path / "6_final.gds"
    source.write_bytes(small_gds().replace(record(0x06, 6, b"leaf"), record(0x06, 6, NAME.encode()))
                       .replace(record(0x12, 6, b"leaf"), record(0x12, 6, NAME.encode())))
    result = rename("gds", source, tmp_path / "view.gds")
    assert result.returncode != 0 and "already holds" in result.stderr


TEXTS = {
    "verilog": ("// written\nmodule cabac_enc (a,\n    y);\n input a;\n output y;\n"
                " INVx1_ASAP7_75t_L u_inv (.A(a), .Y(y));\nendmodule\n", 1),
    "spef": ('*SPEF "ieee 1481-1999"\n*DESIGN "cabac_enc"\n*DIVIDER /\n\n*D_NET a 0.001\n*END\n', 1),
    "lef": ("VERSION 5.8 ;\nUNITS\n    DATABASE MICRONS 1000 ;\nEND UNITS\n\nMACRO cabac_enc\n"
            "  FOREIGN cabac_enc 0 0 ;\n  CLASS BLOCK ;\n  PIN a\n  END a\nEND cabac_enc\nEND LIBRARY\n", 3),
    "sdc": ("# mode func\ncurrent_design cabac_enc\n\n# CLOCKS\ncreate_clock -name core_clk -period 1176\n", 1),
    "liberty": ('library (cabac_enc_compact_func_slow) {\n  cell ("cabac_enc") {\n    area : 1;\n  }\n}\n', 1),
}


@pytest.mark.parametrize("kind", sorted(TEXTS))
def test_text_renamed_equals_its_source(kind, tmp_path):
    text, sites = TEXTS[kind]
    source, view = tmp_path / "source", tmp_path / "view"
    source.write_text(text)
    assert rename(kind, source, view).returncode == 0
    pairs = list(zip(text.split("\n"), view.read_text().split("\n")))
    changed = [(before, after) for before, after in pairs if before != after]
    assert len(pairs) == len(text.split("\n")) and len(changed) == sites
    assert all(after == before.replace("cabac_enc", NAME) for before, after in changed)
    assert compare(kind, source, view, NAME) == ("cabac_enc", sites, [])


@pytest.mark.parametrize("kind", sorted(TEXTS))
def test_text_not_renamed_fails(kind, tmp_path):
    source = tmp_path / "source"
    source.write_text(TEXTS[kind][0])
    assert compare(kind, source, source, NAME)[2]


@pytest.mark.parametrize("kind", sorted(TEXTS))
def test_text_with_another_line_fails(kind, tmp_path):
    text = TEXTS[kind][0]
    source, view = tmp_path / "source", tmp_path / "view"
    source.write_text(text)
    view.write_text(text.replace("cabac_enc", NAME).replace("\n", "\n// added\n", 1))
    assert compare(kind, source, view, NAME)[2]


@pytest.mark.parametrize("kind", sorted(TEXTS))
def test_text_with_a_line_changed_fails(kind, tmp_path):
    text = TEXTS[kind][0]
    lines = text.replace("cabac_enc", NAME).split("\n")
    edited = next(index for index, line in enumerate(lines) if line.strip() and NAME not in line)
    lines[edited] += " "
    source, view = tmp_path / "source", tmp_path / "view"
    source.write_text(text)
    view.write_text("\n".join(lines))
    assert compare(kind, source, view, NAME)[2]


def test_lef_with_its_foreign_left_fails(tmp_path):
    text = TEXTS["lef"][0]
    source, view = tmp_path / "source", tmp_path / "view"
    source.write_text(text)
    view.write_text(text.replace("MACRO cabac_enc", "MACRO " + NAME).replace("END cabac_enc", "END " + NAME))
    assert any("FOREIGN" in fault for fault in compare("lef", source, view, NAME)[2])


MODEL = """library (%s) {
  cell ("%s") {
    pin (a) {
      direction : input;
      capacitance : %s;
    }
  }
}
"""


def liberty_diff(tmp_path, first, second, *extra):
    before, after = tmp_path / "before.lib", tmp_path / "after.lib"
    before.write_text(MODEL % first)
    after.write_text(MODEL % second)
    return subprocess.run([sys.executable, str(ROOT / "scripts/liberty_diff.py"), str(before), str(after),
                           "--unbounded", *extra], capture_output=True, text=True)


def test_liberty_diff_pairs_the_derivative_by_name(tmp_path):
    result = liberty_diff(tmp_path, ("lib_a", "cabac_enc", "1.0"), ("lib_b", NAME, "1.5"), "--cells", "cabac_enc", NAME)
    assert result.returncode == 0 and "moved a capacitance" in result.stdout


def test_liberty_diff_fails_on_cells_of_other_names(tmp_path):
    assert liberty_diff(tmp_path, ("lib_a", "cabac_enc", "1.0"), ("lib_b", NAME, "1.0")).returncode == 1
    assert liberty_diff(tmp_path, ("lib_a", "cabac_enc", "1.0"), ("lib_b", "cabac_enc", "1.0"),
                        "--cells", "cabac_enc", NAME).returncode == 1
