import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[1]

# ASAP7 layer/datatype numbers
ACTIVE, GATE, M1, M1_LABEL, M2, M3, V4, M5 = (11, 0), (7, 0), (19, 0), (19, 2), (20, 0), (30, 0), (45, 0), (50, 0)
DBU = 0.00025


def um(value):
    return round(value / DBU)


def box(x1, y1, x2, y2):
    return db.Box(um(x1), um(y1), um(x2), um(y2))


def block_gds(path, change=None, top="cabac_enc"):
    layout = db.Layout()
    layout.dbu = DBU
    inverter = layout.create_cell("INVx1_ASAP7_75t_R")
    inverter.shapes(layout.layer(*ACTIVE)).insert(box(0, 0, 0.216, 0.270))
    inverter.shapes(layout.layer(*GATE)).insert(box(0.09, 0, 0.11, 0.27))
    inverter.shapes(layout.layer(*M1)).insert(box(0.02, 0.05, 0.2, 0.07))
    inverter.shapes(layout.layer(*M1_LABEL)).insert(db.Text("A", db.Trans(um(0.05), um(0.06))))
    sram = layout.create_cell("fakeram_256x64")
    sram.ghost_cell = True
    block = layout.create_cell(top)
    block.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0), db.Vector(um(0.3), 0),
                                  db.Vector(0, um(0.3)), 20, 10))
    block.insert(db.CellInstArray(sram.cell_index(), db.Trans(um(10), um(10))))
    block.shapes(layout.layer(*M2)).insert(box(0, 1, 5, 1.02))
    block.shapes(layout.layer(*M3)).insert(box(2, 0, 2.02, 3))
    block.shapes(layout.layer(*M3)).insert(box(3, 0, 3.02, 3))
    block.shapes(layout.layer(*V4)).insert(box(4, 4, 4.02, 4.02))
    block.shapes(layout.layer(*M5)).insert(box(3.5, 4, 4.5, 4.02))
    if change:
        change(layout, block)
    layout.write(str(path))
    return path


def masks(tmp_path, base, revised, *extra):
    out = tmp_path / "report.txt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts/gds_masks.py"), "--base", str(base),
                             "--revised", str(revised), "--out", str(out), *map(str, extra)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def row(out, layer):
    """Areas and text counts of one layer/datatype in the report table."""
    for line in out.splitlines():
        if line.startswith("%d/%d " % layer):
            return [float(word) for word in line.split()[-7:]]
    raise AssertionError(f"no row for {layer} in\n{out}")


@pytest.fixture
def base(tmp_path):
    return block_gds(tmp_path / "base.gds")


# PASSING PAIRS
def test_identical_files_pass(tmp_path, base):
    code, out = masks(tmp_path, base, block_gds(tmp_path / "same.gds"))
    assert code == 0, out
    assert "Masks changed: none" in out
    assert "Undrawn cells fakeram_256x64: 1 placements in base, 1 in revised, 0 differing" in out
    assert row(out, GATE) == [pytest.approx(200 * 0.02 * 0.27), pytest.approx(200 * 0.02 * 0.27), 0, 0, 0, 0, 0]
    assert row(out, M1_LABEL)[4:] == [200, 0, 0]
    assert out.splitlines()[-1] == "MASKS PASS"
    assert (tmp_path / "report.txt").read_text().splitlines()[-1] == "Result: PASS"


def test_routing_change_passes_with_areas(tmp_path, base):
    def reroute(layout, block):
        block.shapes(layout.layer(*M2)).insert(box(0, 2, 6, 2.02))
        block.shapes(layout.layer(*M2)).insert(box(1, 2, 2, 2.02))
        block.shapes(layout.layer(*M3)).clear()
        block.shapes(layout.layer(*M3)).insert(box(3, 0, 3.02, 3))

    code, out = masks(tmp_path, base, block_gds(tmp_path / "rev1.gds", reroute), "--tile", 1)
    assert code == 0, out
    assert "Masks changed: M2, M3" in out
    assert row(out, M2)[:4] == [pytest.approx(0.1), pytest.approx(0.22), pytest.approx(0.12), 0]
    assert row(out, M3)[:4] == [pytest.approx(0.12), pytest.approx(0.06), 0, pytest.approx(0.06)]
    assert row(out, M5)[2:4] == [0, 0]
    assert out.splitlines()[-1] == "MASKS PASS"


# FAILING PAIRS
@pytest.mark.parametrize("change, mask", [
    (lambda layout, block: layout.cell("INVx1_ASAP7_75t_R").shapes(layout.layer(*GATE)).transform(
        db.Trans(um(0.01), 0)), "Gate"),
    (lambda layout, block: block.shapes(layout.layer(*M5)).insert(box(6, 6, 7, 6.02)), "M5"),
    (lambda layout, block: block.shapes(layout.layer(*V4)).clear(), "V4"),
])
def test_frozen_layer_change_fails(tmp_path, base, change, mask):
    code, out = masks(tmp_path, base, block_gds(tmp_path / "rev1.gds", change))
    assert code == 1, out
    assert f"MASKS FAULT: {mask} changed, and --may-change does not name it" in out
    assert out.splitlines()[-1] == "MASKS FAIL"


def test_label_change_is_a_mask_change(tmp_path, base):
    def label(layout, block):
        layout.cell("INVx1_ASAP7_75t_R").shapes(layout.layer(*M1_LABEL)).insert(db.Text("Y", db.Trans(0, 0)))

    revised = block_gds(tmp_path / "rev1.gds", label)
    code, out = masks(tmp_path, base, revised)
    assert code == 0, out
    assert row(out, M1_LABEL)[4:] == [200, 200, 0]
    assert "Masks changed: M1" in out

    code, out = masks(tmp_path, base, revised, "--may-change", "M2")
    assert code == 1, out
    assert "MASKS FAULT: M1 changed, and --may-change does not name it" in out


def test_moved_macro_fails(tmp_path, base):
    def move(layout, block):
        for instance in block.each_inst():
            if instance.cell.name == "fakeram_256x64":
                instance.transform(db.Trans(um(1), 0))

    code, out = masks(tmp_path, base, block_gds(tmp_path / "rev1.gds", move))
    assert code == 1, out
    assert "Masks changed: none" in out
    assert "MASKS FAULT: 2 placements of undrawn cells differ" in out


# UNREADABLE INPUTS
def test_missing_file_exits_2(tmp_path, base):
    code, out = masks(tmp_path, base, tmp_path / "missing.gds")
    assert code == 2
    assert "missing.gds: no such file" in out
    assert "PASS" not in out


@pytest.mark.parametrize("change, message", [
    (lambda layout, block: block.shapes(layout.layer(63, 0)).insert(box(0, 0, 1, 1)), "GDS layers 63/0 are not named"),
    (lambda layout, block: layout.create_cell("spare").shapes(layout.layer(*M2)).insert(box(0, 0, 1, 1)),
     "has 2 top cells (cabac_enc spare)"),
])
def test_unknown_layer_or_second_top_exits_2(tmp_path, base, change, message):
    code, out = masks(tmp_path, base, block_gds(tmp_path / "rev1.gds", change))
    assert code == 2
    assert message in out
    assert out.splitlines()[-1] == "MASKS FAIL"


def test_layer_named_on_the_command_line(tmp_path, base):
    def blockage(layout, block):
        block.shapes(layout.layer(31, 0)).insert(box(1, 1, 2, 2))

    revised = block_gds(tmp_path / "rev1.gds", blockage)
    code, out = masks(tmp_path, base, revised, "--name-layer", "31/0=PLACEMENT_BLK")
    assert code == 1, out
    assert row(out, (31, 0))[:4] == [0, pytest.approx(1), pytest.approx(1), 0]
    assert "MASKS FAULT: PLACEMENT_BLK changed, and --may-change does not name it" in out

    code, out = masks(tmp_path, base, revised, "--name-layer", "30/0=PLACEMENT_BLK")
    assert code == 2
    assert "--name-layer names 30/0, which the layer map" in out


def test_other_top_or_layer_name_exits_2(tmp_path, base):
    code, out = masks(tmp_path, base, block_gds(tmp_path / "rev1.gds", top="cabac_other"))
    assert code == 2
    assert "top cells differ: cabac_enc" in out

    code, out = masks(tmp_path, base, base, "--may-change", "M2", "metal2")
    assert code == 2
    assert "--may-change names metal2" in out
