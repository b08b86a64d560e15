import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import gds_library  # noqa: E402

BLOCKS = (("blk_fast", "fast_core"), ("blk_small", "small_core"))


# VIEWS
def block_gds(path, top, own, change=None, dbu=0.001):
    layout = db.Layout()
    layout.dbu = dbu
    inverter = layout.create_cell("INVx1")
    inverter.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 200, 400))
    inverter.shapes(layout.layer(2, 0)).insert(db.Box(50, 100, 150, 300))
    inverter.shapes(layout.layer(2, 0)).insert(db.Text("A", db.Trans(100, 200)))
    nand = layout.create_cell("NAND2x1")
    nand.shapes(layout.layer(1, 0)).insert(db.Polygon([db.Point(0, 0), db.Point(300, 0), db.Point(300, 400),
                                                       db.Point(100, 400)]))
    nand.shapes(layout.layer(2, 0)).insert(db.Path([db.Point(0, 200), db.Point(300, 200)], 40))
    buffer = layout.create_cell("BUFx2")
    buffer.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    buffer.insert(db.CellInstArray(inverter.cell_index(), db.Trans(200, 0)))
    via = layout.create_cell("VIA_VIA12")
    for layer in (2, 3, 4):
        via.shapes(layout.layer(layer, 0)).insert(db.Box(-20, -20, 20, 20))
    core = layout.create_cell(own)
    core.shapes(layout.layer(5, 0)).insert(db.Box(0, 0, 1000, 1000))
    core.insert(db.CellInstArray(nand.cell_index(), db.Trans(100, 100)))
    block = layout.create_cell(top)
    block.insert(db.CellInstArray(core.cell_index(), db.Trans(0, 0)))
    block.insert(db.CellInstArray(buffer.cell_index(), db.Trans(db.Trans.M90, 2000, 0)))
    block.insert(db.CellInstArray(nand.cell_index(), db.Trans(3000, 0), db.Vector(400, 0), db.Vector(0, 500), 3, 2))
    block.insert(db.CellInstArray(via.cell_index(), db.Trans(2500, 2500)))
    if change:
        change(layout)
    layout.write(str(path))


def block_lef(path, macro, layers=("M1", "M2", "M3"), site=None):
    obstructions = "".join(f"    LAYER {layer} ;\n      RECT 0 0 10 10 ;\n" for layer in layers)
    site_line = f"  SITE {site} ;\n" if site else ""
    path.write_text(f'VERSION 5.8 ;\nPROPERTYDEFINITIONS\n  MACRO note STRING ;\nEND PROPERTYDEFINITIONS\n\n'
                    f'MACRO {macro}\n  FOREIGN {macro} 0 0 ;\n  CLASS BLOCK ;\n{site_line}  SIZE 10 BY 10 ;\n'
                    f'  PROPERTY note "a; END {macro}" ;\n'
                    f'  PIN clk\n    DIRECTION INPUT ;\n    PORT\n      LAYER {layers[0]} ;\n'
                    f'        RECT 0 0 1 1 ;\n    END\n  END clk\n  OBS\n{obstructions}  END\nEND {macro}\n'
                    f'END LIBRARY\n')


def block_liberty(path, library, cell):
    path.write_text(f'/* cell (commented_out) */\nlibrary ({library}) {{\n'
                    f'  lu_table_template (delay) {{ variable_1 : input_net_transition ; }}\n'
                    f'  cell ("{cell}") {{\n    area : 10 ;\n    pin (clk) {{\n      timing () {{\n'
                    f'        cell_rise (delay) {{ values ("1, 2") ; }}\n      }}\n    }}\n  }}\n}}\n')


@pytest.fixture
def folder(tmp_path):
    for top, own in BLOCKS:
        block_gds(tmp_path / f"{top}.gds", top, own)
        block_lef(tmp_path / f"{top}.lef", top)
        for corner in ("slow", "fast"):
            block_liberty(tmp_path / f"{top}_{corner}.lib", f"{top}_{corner}", top)
    return tmp_path


def arguments(folder, **views):
    paths = {"gds_b": folder / "blk_small.gds", "lef_b": folder / "blk_small.lef",
             "liberty_b": [folder / "blk_small_slow.lib", folder / "blk_small_fast.lib"], "extra": []}
    paths.update(views)
    return ["--gds", folder / "blk_fast.gds", paths["gds_b"], "--lef", folder / "blk_fast.lef", paths["lef_b"],
            "--liberty", folder / "blk_fast_slow.lib", folder / "blk_fast_fast.lib",
            "--liberty", *paths["liberty_b"], *paths["extra"]]


def run(monkeypatch, capsys, command):
    monkeypatch.setattr(sys, "argv", ["gds_library.py", *map(str, command)])
    try:
        gds_library.main()
        code = 0
    except SystemExit as exit:
        code = exit.code
    return code, capsys.readouterr().out


def undefine(layout):
    cell = layout.cell("NAND2x1")
    cell.clear()
    cell.ghost_cell = True


def changed_b(folder, change):
    path = folder / "changed.gds"
    block_gds(path, *BLOCKS[1], change=change)
    return path


# GOOD PAIR
def test_good_pair_passes_and_merges(folder):
    merged = folder / "merged.gds"
    result = subprocess.run([sys.executable, str(ROOT / "scripts/gds_library.py"),
                             *map(str, arguments(folder, extra=["--out", merged]))], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "LIBRARY PASS"
    assert "6 cells defined in A, 6 in B, 4 in both (4 equal), 2 in A only, 2 in B only" in result.stdout
    assert "neither macro names a SITE" in result.stdout
    layout = db.Layout()
    layout.read(str(merged))
    assert sorted(cell.name for cell in layout.top_cells()) == ["blk_fast", "blk_small"]
    assert len(list(layout.each_cell())) == 8


# GDS FAULTS
@pytest.mark.parametrize("change, cell, detail", [
    (lambda layout: layout.cell("INVx1").shapes(layout.layer(1, 0)).transform(db.Trans(10, 0)), "INVx1", "1/0"),
    (lambda layout: layout.cell("VIA_VIA12").move(layout.layer(3, 0), layout.layer(6, 0)), "VIA_VIA12", "3/0 6/0"),
    (lambda layout: layout.cell("INVx1").shapes(layout.layer(2, 0)).insert(db.Text("B", db.Trans(0, 0))),
     "INVx1", "2/0 texts"),
    (lambda layout: next(layout.cell("BUFx2").each_inst()).transform(db.Trans(0, 5)), "BUFx2", "instances"),
])
def test_changed_standard_cell_fails(folder, monkeypatch, capsys, change, cell, detail):
    code, out = run(monkeypatch, capsys, arguments(folder, gds_b=changed_b(folder, change)))
    assert code == 1
    assert f"LIBRARY FAULT: cell {cell} differs between A and B: {detail}" in out
    assert out.splitlines()[-1] == "LIBRARY FAIL"


def test_same_top_name_fails(folder, monkeypatch, capsys):
    path = folder / "renamed.gds"
    block_gds(path, BLOCKS[0][0], BLOCKS[1][1])
    code, out = run(monkeypatch, capsys, arguments(folder, gds_b=path))
    assert code == 1
    assert "both files have the top cell blk_fast" in out


def test_cell_defined_in_one_file_only_fails(folder, monkeypatch, capsys):

    code, out = run(monkeypatch, capsys, arguments(folder, gds_b=changed_b(folder, undefine)))
    assert code == 1
    assert "cell NAND2x1 is defined in A only" in out


def test_second_top_cell_fails(folder, monkeypatch, capsys):
    def orphan(layout):
        layout.create_cell("spare").shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 10, 10))

    code, out = run(monkeypatch, capsys, arguments(folder, gds_b=changed_b(folder, orphan)))
    assert code == 1
    assert "has 2 top cells (blk_small spare)" in out
    assert "merged library not checked" in out


def test_top_name_inside_other_block_fails(folder, monkeypatch, capsys):
    def nest(layout):
        inner = layout.create_cell(BLOCKS[0][0])
        inner.shapes(layout.layer(5, 0)).insert(db.Box(0, 0, 10, 10))
        layout.cell(BLOCKS[1][1]).insert(db.CellInstArray(inner.cell_index(), db.Trans(0, 0)))

    code, out = run(monkeypatch, capsys, arguments(folder, gds_b=changed_b(folder, nest)))
    assert code == 1
    assert "cell blk_fast differs between A and B" in out
    assert "merged library has top cells blk_small, expected blk_fast blk_small" in out
    assert "cells of one file only are reachable from blk_small in the merged library: fast_core" in out


def test_database_unit_mismatch_fails(folder, monkeypatch, capsys):
    path = folder / "coarse.gds"
    block_gds(path, *BLOCKS[1], dbu=0.005)
    code, out = run(monkeypatch, capsys, arguments(folder, gds_b=path))
    assert code == 1
    assert "database units differ" in out


def test_external_cells(folder, monkeypatch, capsys):

    for top, own in BLOCKS:
        block_gds(folder / f"{top}.gds", top, own, change=undefine)
    code, out = run(monkeypatch, capsys, arguments(folder))
    assert code == 1
    assert "cell NAND2x1 is referenced but defined in neither file" in out

    code, out = run(monkeypatch, capsys, arguments(folder, extra=["--external", "NAND2x1"]))
    assert code == 0, out
    assert "defined in neither file, so not compared: NAND2x1" in out

    code, out = run(monkeypatch, capsys, arguments(folder, extra=["--external", "NAND2x1", "INVx1"]))
    assert code == 1
    assert "external cell INVx1 is defined in a file" in out


# LEF AND LIBERTY FAULTS
def test_same_macro_name_fails(folder, monkeypatch, capsys):
    path = folder / "same.lef"
    block_lef(path, BLOCKS[0][0])
    code, out = run(monkeypatch, capsys, arguments(folder, lef_b=path))
    assert code == 1
    assert "both LEF files have the MACRO blk_fast" in out
    assert "MACRO blk_fast differs from the GDS top cell blk_small" in out


def test_two_macros_in_one_lef_fail(folder, monkeypatch, capsys):
    path = folder / "two.lef"
    block_lef(path, BLOCKS[1][0])
    path.write_text(path.read_text() + (folder / "blk_fast.lef").read_text())
    code, out = run(monkeypatch, capsys, arguments(folder, lef_b=path))
    assert code == 1
    assert "two.lef has 2 macros, expected one" in out


def test_lef_layers_and_sites_differ(folder, monkeypatch, capsys):
    path = folder / "other.lef"
    block_lef(path, BLOCKS[1][0], layers=("M1", "M2", "M4"), site="coreSite")
    code, out = run(monkeypatch, capsys, arguments(folder, lef_b=path))
    assert code == 1
    assert "sites differ: none in blk_fast, coreSite in blk_small" in out
    assert "PIN and OBS layers differ: M3 in blk_fast only, M4 in blk_small only" in out


def test_same_liberty_cell_fails(folder, monkeypatch, capsys):
    path = folder / "same_cell.lib"
    block_liberty(path, "blk_small_typ", BLOCKS[0][0])
    code, out = run(monkeypatch, capsys, arguments(folder, liberty_b=[folder / "blk_small_slow.lib", path]))
    assert code == 1
    assert "cells in the Liberty files of both A and B: blk_fast" in out
    assert "commented_out" not in out


def test_same_library_name_fails(folder, monkeypatch, capsys):
    path = folder / "same_library.lib"
    block_liberty(path, "blk_fast_slow", BLOCKS[1][0])
    code, out = run(monkeypatch, capsys, arguments(folder, liberty_b=[folder / "blk_small_slow.lib", path]))
    assert code == 1
    assert "library blk_fast_slow is named by" in out


# READ ERRORS
@pytest.mark.parametrize("view, content", [
    ("gds_b", None),
    ("gds_b", "not a stream"),
    ("lef_b", None),
    ("lef_b", "VERSION 5.8 ;\nEND LIBRARY\n"),
    ("lef_b", "MACRO blk_small\n  PIN clk\n  END clk\n"),
    ("liberty_b", "library (empty) {\n}\n"),
    ("liberty_b", "cell (lost) {\n}\n"),
])
def test_unreadable_view_exits_2(folder, monkeypatch, capsys, view, content):
    path = folder / "broken"
    if content is not None:
        path.write_text(content)
    code, out = run(monkeypatch, capsys, arguments(folder, **{view: [path] if view == "liberty_b" else path}))
    assert code == 2
    assert "LIBRARY ERROR:" in out
    assert out.splitlines()[-1] == "LIBRARY FAIL"
    assert "PASS" not in out


def test_one_liberty_set_is_a_usage_error(folder, monkeypatch, capsys):
    command = arguments(folder)
    code, _ = run(monkeypatch, capsys, command[:command.index("--liberty", command.index("--liberty") + 1)])
    assert code == 2


# THREE BLOCKS
THIRD = ("blk_wide", "wide_core")


@pytest.fixture
def three(folder):
    top, own = THIRD
    block_gds(folder / f"{top}.gds", top, own)
    block_lef(folder / f"{top}.lef", top)
    for corner in ("slow", "fast"):
        block_liberty(folder / f"{top}_{corner}.lib", f"{top}_{corner}", top)
    return folder


def three_arguments(folder, **views):
    paths = {"gds_c": folder / "blk_wide.gds", "lef_c": folder / "blk_wide.lef",
             "liberty_c": [folder / "blk_wide_slow.lib", folder / "blk_wide_fast.lib"], "extra": []}
    paths.update(views)
    return ["--gds", folder / "blk_fast.gds", folder / "blk_small.gds", paths["gds_c"],
            "--lef", folder / "blk_fast.lef", folder / "blk_small.lef", paths["lef_c"],
            "--liberty", folder / "blk_fast_slow.lib", folder / "blk_fast_fast.lib",
            "--liberty", folder / "blk_small_slow.lib", folder / "blk_small_fast.lib",
            "--liberty", *paths["liberty_c"], *paths["extra"]]


def changed_c(folder, change, top=THIRD[0], own=THIRD[1], dbu=0.001):
    path = folder / "changed_c.gds"
    block_gds(path, top, own, change=change, dbu=dbu)
    return path


def test_good_three_pass_and_merge(three):
    merged = three / "merged.gds"
    command = three_arguments(three, extra=["--out", merged])
    result = subprocess.run([sys.executable, str(ROOT / "scripts/gds_library.py"), *map(str, command)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "LIBRARY PASS"
    assert ("6 cells defined in A, 6 in B, 6 in C, 4 in two or more (4 equal), 2 in A only, 2 in B only, "
            "2 in C only") in result.stdout
    assert "no macro names a SITE" in result.stdout
    assert "cells blk_fast in A, blk_small in B and blk_wide in C" in result.stdout
    layout = db.Layout()
    layout.read(str(merged))
    assert sorted(cell.name for cell in layout.top_cells()) == ["blk_fast", "blk_small", "blk_wide"]
    assert len(list(layout.each_cell())) == 10


@pytest.mark.parametrize("top, faults", [
    ("blk_fast", ["files A and C have the top cell blk_fast",
                  "MACRO blk_wide differs from the GDS top cell blk_fast"]),
    ("blk_small", ["files B and C have the top cell blk_small"]),
])
def test_two_of_three_with_one_top_name_fail(three, monkeypatch, capsys, top, faults):
    code, out = run(monkeypatch, capsys, three_arguments(three, gds_c=changed_c(three, None, top=top)))
    assert code == 1
    assert all(fault in out for fault in faults)
    assert "merged library not checked" in out
    assert out.splitlines()[-1] == "LIBRARY FAIL"


def test_common_cell_changed_in_the_third_fails(three, monkeypatch, capsys):
    def shift(layout):
        layout.cell("INVx1").shapes(layout.layer(1, 0)).transform(db.Trans(10, 0))

    code, out = run(monkeypatch, capsys, three_arguments(three, gds_c=changed_c(three, shift)))
    assert code == 1
    assert "LIBRARY FAULT: cell INVx1 differs between A and C: 1/0" in out
    assert "between A and B" not in out
    assert "4 in two or more (3 equal)" in out


def test_cell_of_the_second_and_third_only_compared(three, monkeypatch, capsys):
    def tap(width):
        def change(layout):
            cell = layout.create_cell("TAPx1")
            cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, width, 100))
            layout.top_cells()[0].insert(db.CellInstArray(cell.cell_index(), db.Trans(5000, 0)))
        return change

    gds_b = three / "tap_b.gds"
    block_gds(gds_b, *BLOCKS[1], change=tap(50))
    command = three_arguments(three, gds_c=changed_c(three, tap(50)))
    command[command.index("--gds") + 2] = gds_b
    code, out = run(monkeypatch, capsys, command)
    assert code == 0, out
    assert "5 in two or more (5 equal)" in out

    command[command.index("--gds") + 3] = changed_c(three, tap(60))
    code, out = run(monkeypatch, capsys, command)
    assert code == 1
    assert "LIBRARY FAULT: cell TAPx1 differs between B and C: 1/0" in out


def test_cell_undefined_in_one_of_three_fails(three, monkeypatch, capsys):
    code, out = run(monkeypatch, capsys, three_arguments(three, gds_c=changed_c(three, undefine)))
    assert code == 1
    assert "cell NAND2x1 is defined in A and B, C references it without defining it" in out


def test_external_cells_of_three(three, monkeypatch, capsys):
    for top, own in BLOCKS + (THIRD,):
        block_gds(three / f"{top}.gds", top, own, change=undefine)
    code, out = run(monkeypatch, capsys, three_arguments(three))
    assert code == 1
    assert "cell NAND2x1 is referenced but defined in no file" in out

    code, out = run(monkeypatch, capsys, three_arguments(three, extra=["--external", "NAND2x1"]))
    assert code == 0, out
    assert "defined in no file, so not compared: NAND2x1" in out


def test_third_block_nesting_another_top_fails(three, monkeypatch, capsys):
    def nest(layout):
        inner = layout.create_cell(BLOCKS[0][0])
        inner.shapes(layout.layer(5, 0)).insert(db.Box(0, 0, 10, 10))
        layout.cell(THIRD[1]).insert(db.CellInstArray(inner.cell_index(), db.Trans(0, 0)))

    code, out = run(monkeypatch, capsys, three_arguments(three, gds_c=changed_c(three, nest)))
    assert code == 1
    assert "cell blk_fast differs between A and C" in out
    assert "merged library has top cells blk_small blk_wide, expected blk_fast blk_small blk_wide" in out
    assert "cells of other files only are reachable from blk_wide in the merged library: fast_core" in out


def test_third_database_unit_fails(three, monkeypatch, capsys):
    code, out = run(monkeypatch, capsys, three_arguments(three, gds_c=changed_c(three, None, dbu=0.005)))
    assert code == 1
    assert "database units differ: 0.001 um in A, 0.001 um in B, 0.005 um in C" in out


def test_lef_and_liberty_names_shared_by_two_of_three_fail(three, monkeypatch, capsys):
    lef = three / "same.lef"
    block_lef(lef, BLOCKS[1][0], layers=("M1", "M2", "M4"))
    liberty = three / "same_cell.lib"
    block_liberty(liberty, "blk_wide_typ", BLOCKS[0][0])
    code, out = run(monkeypatch, capsys, three_arguments(three, lef_c=lef,
                                                         liberty_c=[three / "blk_wide_slow.lib", liberty]))
    assert code == 1
    assert "LEF files B and C have the MACRO blk_small" in out
    assert "PIN and OBS layers differ: M3 in blk_fast only, M4 in blk_small only" in out
    assert "cells in the Liberty files of both A and C: blk_fast" in out
    assert "of both A and B" not in out


def usage_error(command):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/gds_library.py"), *map(str, command)],
                            capture_output=True, text=True)
    return result.returncode, result.stderr


@pytest.mark.parametrize("drop, error", [
    ("--lef", "--lef must name one file for each block"),
    ("--liberty", "--liberty must be given once for each block"),
])
def test_three_blocks_with_a_view_short_is_a_usage_error(three, drop, error):
    command = three_arguments(three)
    if drop == "--lef":
        del command[command.index("--lef") + 3]
    else:
        last = len(command) - 1 - command[::-1].index("--liberty")
        del command[last:]
    code, errors = usage_error(command)
    assert code == 2 and error in errors


def test_one_block_is_a_usage_error(folder):
    code, errors = usage_error(["--gds", folder / "blk_fast.gds", "--lef", folder / "blk_fast.lef",
                                "--liberty", folder / "blk_fast_slow.lib"])
    assert code == 2 and "--gds must name from 2 to 26 blocks" in errors
