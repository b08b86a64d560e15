import struct
import subprocess
import sys
from pathlib import Path

import klayout.db as db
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


# FOLDER CHECK
LIBERTY = """/* Timing model of the routed cabac_enc in mode func */
library (%s_func_%s) {
  cell ("%s") {
    area : 1;
  }
}
"""


def write_gds(path, top, children=("leaf",)):
    layout = db.Layout()
    layout.dbu = 0.001
    block = layout.create_cell(top)
    for index, child in enumerate(children):
        cell = layout.create_cell(child)
        cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 100, 100))
        block.insert(db.CellInstArray(cell.cell_index(), db.Trans(200 * index, 0)))
    layout.write(str(path))


def write_handoff(folder, name):
    (folder / "lib").mkdir(parents=True)
    for suffix in (".v", "_supply.v"):
        (folder / f"{name}{suffix}").write_text(TEXTS["verilog"][0].replace("cabac_enc", name))
    (folder / f"{name}.lef").write_text(TEXTS["lef"][0].replace("cabac_enc", name))
    for corner in ("slow", "fast"):
        (folder / "lib" / f"{name}_func_{corner}.lib").write_text(LIBERTY % (name, corner, name))
    write_gds(folder / f"{name}.gds", name)
    return folder


def check(folder, name=NAME):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/handoff_name.py"), "check", str(folder),
                             "--name", name], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def handoff(tmp_path):
    return write_handoff(tmp_path / "handoff", NAME)


def test_check_passes_on_renamed_views(handoff):
    code, out = check(handoff)
    assert code == 0, out
    assert out.splitlines()[-1] == f"HANDOFF NAMES PASS {NAME}: netlist, supply netlist, LEF, 2 Liberty files, GDS"


def test_check_passes_on_the_database_name(tmp_path):
    code, out = check(write_handoff(tmp_path / "handoff", "cabac_enc"), "cabac_enc")
    assert code == 0, out
    assert out.splitlines()[-1] == "HANDOFF NAMES PASS cabac_enc: netlist, supply netlist, LEF, 2 Liberty files, GDS"


def test_check_against_another_name_fails(handoff):
    code, out = check(handoff, "cabac_enc_se128")
    assert code == 1
    assert out.count("is missing") == 4
    assert out.count(f"names the cell {NAME}, expected cabac_enc_se128") == 2


@pytest.mark.parametrize("view, old, new, fault", [
    ("lib/cabac_enc_compact_func_fast.lib", f'cell ("{NAME}")', 'cell ("cabac_enc")',
     "func_fast.lib names the cell cabac_enc, expected cabac_enc_compact"),
    ("lib/cabac_enc_compact_func_slow.lib", '    area : 1;\n', '    area : 1;\n  }\n  cell (spare) {\n',
     "func_slow.lib: 2 lines name the cell, expected one"),
    (f"{NAME}.v", f"module {NAME} ", "module cabac_enc ", f"{NAME}.v names the cell cabac_enc"),
    (f"{NAME}_supply.v", f"module {NAME} ", "module cabac_enc ", f"{NAME}_supply.v names the cell cabac_enc"),
    (f"{NAME}.lef", f"MACRO {NAME}\n", "MACRO cabac_enc\n", f"{NAME}.lef names the cell cabac_enc"),
    (f"{NAME}.lef", f"FOREIGN {NAME} ", "FOREIGN cabac_enc ", "line 7 names cabac_enc: FOREIGN cabac_enc 0 0 ;"),
    (f"{NAME}.lef", f"END {NAME}\n", "END cabac_enc\n", "line 11 names cabac_enc: END cabac_enc"),
    (f"{NAME}.lef", f"END {NAME}\n", "END blk\n", f"{NAME}.lef: no END line names {NAME}"),
])
def test_check_text_view_with_another_name_fails(handoff, view, old, new, fault):
    path = handoff / view
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))
    code, out = check(handoff)
    assert code == 1
    assert fault in out
    assert out.splitlines()[-1].startswith(f"HANDOFF NAMES FAIL {NAME} (")


@pytest.mark.parametrize("top, children, faults", [
    ("cabac_enc", ("leaf",), ["has the top cell cabac_enc, expected cabac_enc_compact",
                              "holds a structure cabac_enc, the database's name"]),
    (NAME, ("leaf", "cabac_enc"), ["holds a structure cabac_enc, the database's name"]),
    (NAME, ("CABAC_ENC",), ["holds a structure CABAC_ENC, the database's name"]),
])
def test_check_gds_with_the_database_name_fails(handoff, top, children, faults):
    write_gds(handoff / f"{NAME}.gds", top, children)
    code, out = check(handoff)
    assert code == 1
    assert all(fault in out for fault in faults)


def test_check_gds_with_two_tops_fails(handoff):
    layout = db.Layout()
    layout.read(str(handoff / f"{NAME}.gds"))
    layout.create_cell("spare").shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 10, 10))
    layout.write(str(handoff / f"{NAME}.gds"))
    code, out = check(handoff)
    assert code == 1
    assert "top cells" in out and "spare" in out


def test_check_cut_gds_fails(handoff):
    path = handoff / f"{NAME}.gds"
    path.write_bytes(path.read_bytes()[:-4])
    code, out = check(handoff)
    assert code == 1
    assert "no ENDLIB record at its end" in out


@pytest.mark.parametrize("view, fault", [
    (f"{NAME}_supply.v", "supply netlist"),
    (f"{NAME}.gds", "GDS"),
    (f"{NAME}.lef", "LEF"),
])
def test_check_missing_view_fails(handoff, view, fault):
    (handoff / view).unlink()
    code, out = check(handoff)
    assert code == 1
    assert f"NAMES FAULT: {fault} {handoff / view} is missing" in out


def test_check_without_liberty_fails(handoff):
    for path in (handoff / "lib").iterdir():
        path.unlink()
    code, out = check(handoff)
    assert code == 1
    assert "holds no Liberty file" in out
