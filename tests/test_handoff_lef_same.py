import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
NAME = "blk_se"

BASE = """# abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.5 BY 10 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 4.5 0.084 4.524 ;
    END
  END clk
  PIN data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.416 2 20.5 2.024 ;
    END
  END data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2 2 4 8 ;
    END
    PORT
      LAYER M9 ;
        RECT 12 2 14 8 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 20.5 10 ;
    LAYER M4 ;
      RECT 0.1 0 20.5 10 ;
  END
END blk
END LIBRARY
"""

EXTRA_PIN = """  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 6 0.084 6.024 ;
    END
  END scan_in
"""


def renamed(text, name=NAME):
    return re.sub(r"\bblk\b", name, text)


def run(tmp_path, derived, base=BASE, name=NAME):
    base_path, derived_path = tmp_path / "base.lef", tmp_path / "derived.lef"
    base_path.write_text(base)
    derived_path.write_text(derived)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/handoff_lef_same.py"), "--base", str(base_path),
                             "--derived", str(derived_path), "--name", name], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def replaced(old, new, text=None):
    text = renamed(BASE) if text is None else text
    assert old in text
    return text.replace(old, new, 1)


def test_renamed_copy_passes(tmp_path):
    code, out = run(tmp_path, renamed(BASE))
    assert code == 0, out
    assert out.splitlines()[-1] == ("HANDOFF LEF SAME PASS blk_se: 3 pins and 4 port shapes as in blk, "
                                    "OBS 2 shapes against 2")


def test_other_obstructions_and_number_forms_pass(tmp_path):
    derived = replaced("      RECT 0.1 0 20.5 10 ;\n", "      RECT 0.1 0 20.5 9 ;\n    LAYER M5 ;\n"
                       "      RECT 1 1 19 9 ;\n")
    derived = derived.replace("SIZE 20.5 BY 10", "SIZE 20.50 BY 10.000")
    derived = derived.replace("RECT 20.416 2 20.5 2.024", "RECT 20.5 2.024 20.4160 2")
    port = "    PORT\n      LAYER M9 ;\n        RECT %s ;\n    END\n"
    first, second = port % "2 2 4 8", port % "12 2 14 8"
    derived = replaced(first + second, second + first, derived).replace("SYMMETRY X Y", "SYMMETRY Y X")
    code, out = run(tmp_path, derived)
    assert code == 0, out
    assert "OBS 2 shapes in blk, 3 in blk_se" in out
    assert out.splitlines()[-1].endswith("OBS 3 shapes against 2")


# DIFFERENCES
@pytest.mark.parametrize("old, new, fault", [
    ("RECT 20.416 2 20.5 2.024", "RECT 20.416 3 20.5 3.024",
     "pin data[0]: port shapes differ, 1 only in the base (first M5 RECT 20.416 2 20.5 2.024), "
     "1 only in the derived LEF (first M5 RECT 20.416 3 20.5 3.024)"),
    ("      LAYER M5 ;\n        RECT 20.416", "      LAYER M6 ;\n        RECT 20.416",
     "pin data[0]: port shapes differ"),
    ("SIZE 20.5 BY 10", "SIZE 20.5 BY 12", "SIZE 20.5 BY 12 in blk_se, SIZE 20.5 BY 10 in blk"),
    ("ORIGIN 0 0", "ORIGIN 0 -1", "ORIGIN 0 -1 in blk_se, ORIGIN 0 0 in blk"),
    ("CLASS BLOCK", "CLASS CORE", "CLASS CORE in blk_se, CLASS BLOCK in blk"),
    ("SYMMETRY X Y", "SYMMETRY X Y R90", "SYMMETRY R90 X Y in blk_se"),
    ("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  SITE coreSite ;\n", "SITE coreSite in blk_se, no SITE in blk"),
    ("FOREIGN blk_se 0 0", "FOREIGN blk_se 1 0", "FOREIGN 1 0 in blk_se, FOREIGN 0 0 in blk"),
    ("FOREIGN blk_se", "FOREIGN blk", "MACRO blk_se has FOREIGN blk"),
    ("DIRECTION INPUT", "DIRECTION OUTPUT", "pin clk: DIRECTION OUTPUT against DIRECTION INPUT in the base"),
    ("USE CLOCK", "USE SIGNAL", "pin clk: USE SIGNAL against USE CLOCK in the base"),
    ("    USE CLOCK ;\n", "    USE CLOCK ;\n    SHAPE ABUTMENT ;\n", "pin clk: SHAPE ABUTMENT against no SHAPE"),
    ("    PORT\n      LAYER M9 ;\n        RECT 12 2 14 8 ;\n    END\n", "",
     "pin VDD: port shapes differ (1 ports against 2), 1 only in the base (first M9 RECT 12 2 14 8)"),
    ("        RECT 2 2 4 8 ;\n    END\n    PORT\n      LAYER M9 ;\n", "        RECT 2 2 4 8 ;\n",
     "pin VDD: port shapes differ (1 ports against 2), the same shapes grouped into other ports"),
    ("  PIN clk\n", EXTRA_PIN + "  PIN clk\n", "pin scan_in of blk_se is not in blk"),
    ("DATABASE MICRONS 1000", "DATABASE MICRONS 2000", "header statements differ"),
])
def test_difference_fails(tmp_path, old, new, fault):
    code, out = run(tmp_path, replaced(old, new))
    assert code == 1, out
    assert f"LEF SAME FAULT: {fault}" in out
    assert out.splitlines()[-1].startswith("HANDOFF LEF SAME FAIL blk_se (")
    assert "PASS" not in out


def test_missing_pin_fails(tmp_path):
    text = renamed(BASE)
    clock = text[text.index("  PIN clk\n"):text.index("  END clk\n") + len("  END clk\n")]
    code, out = run(tmp_path, text.replace(clock, ""))
    assert code == 1
    assert "LEF SAME FAULT: pin clk is missing from blk_se" in out


def test_other_macro_name_fails(tmp_path):
    code, out = run(tmp_path, renamed(BASE, "blk_other"))
    assert code == 1
    assert "LEF SAME FAULT: the derived LEF's MACRO is blk_other, expected blk_se" in out


def test_two_macros_fail(tmp_path):
    text = renamed(BASE)
    second = renamed(BASE[BASE.index("MACRO"):BASE.index("END LIBRARY")], "blk_more")
    code, out = run(tmp_path, text.replace("END LIBRARY", second + "END LIBRARY"))
    assert code == 1
    assert "LEF SAME FAULT: the derived LEF has 2 macros (blk_se blk_more), expected one" in out


def test_no_pins_fail(tmp_path):
    text = BASE
    while "  PIN " in text:
        text = text[:text.index("  PIN ")] + text[text.index("  OBS"):]
    code, out = run(tmp_path, renamed(text), base=text)
    assert code == 1
    assert "LEF SAME FAULT: the base macro blk has no pin" in out


@pytest.mark.parametrize("old, new, fault", [
    ("  OBS\n    LAYER M1 ;\n      RECT 0 0 20.5 10 ;\n    LAYER M4 ;\n      RECT 0.1 0 20.5 10 ;\n  END\n", "",
     "MACRO blk_se has no OBS"),
    ("  OBS\n    LAYER M1 ;\n      RECT 0 0 20.5 10 ;\n    LAYER M4 ;\n      RECT 0.1 0 20.5 10 ;\n  END\n",
     "  OBS\n  END\n", "MACRO blk_se has an empty OBS"),
])
def test_missing_obstructions_fail(tmp_path, old, new, fault):
    code, out = run(tmp_path, replaced(old, new))
    assert code == 1
    assert f"LEF SAME FAULT: {fault}" in out


# READ ERRORS
@pytest.mark.parametrize("old, new, error", [
    ("    DIRECTION INPUT ;", "    DIRECTON INPUT ;", "derived.lef line 16: unknown statement DIRECTON in PIN clk"),
    ("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  FIXEDMASK ;", "unknown statement FIXEDMASK in MACRO blk_se"),
    ("  SIZE 20.5 BY 10 ;", "  SIZE 20.5 BY 10", "SIZE is not 'SIZE width BY height'"),
    ("RECT 0 4.5 0.084 4.524", "RECT 0 4.5 0.084", "RECT has 3 numbers, expected 4"),
    ("RECT 0 4.5 0.084 4.524", "RECT 0 4.5 0.084 4,524", "'4,524' is not a number"),
    ("RECT 0 4.5 0.084 4.524 ;", "RECT 0 4.5 0.084 4.524 DO 2 BY 1 STEP 1 1 ;", "is not a number"),
    ("RECT 0 4.5 0.084 4.524 ;", "RECT ITERATE 0 4.5 0.084 4.524 DO 2 BY 1 STEP 1 1 ;", "ITERATE is not read"),
    ("      LAYER M4 ;\n        RECT 0 4.5", "        RECT 0 4.5", "RECT before any LAYER"),
    ("  END clk\n", "", "line 22: unknown statement PIN in PIN clk"),
    ("  END clk\n", "  END clock\n", "END clock where END clk was expected"),
    ("END LIBRARY\n", "", "no END LIBRARY"),
    ("END LIBRARY\n", "END LIBRARY\nMACRO spare\n", "'MACRO' after END LIBRARY"),
    ("UNITS\n", "SITE coreSite\n  SIZE 1 BY 1 ;\nEND coreSite\nUNITS\n", "unknown statement SITE outside a macro"),
    ('BUSBITCHARS "[]" ;', 'BUSBITCHARS "[] ;', "string not closed on its line"),
])
def test_unreadable_lef_fails(tmp_path, old, new, error):
    code, out = run(tmp_path, replaced(old, new))
    assert code == 2, out
    assert "LEF SAME ERROR: " in out and error in out
    assert out.splitlines()[-1] == "HANDOFF LEF SAME FAIL blk_se: a file could not be read"


def test_missing_file_fails(tmp_path):
    (tmp_path / "base.lef").write_text(BASE)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/handoff_lef_same.py"), "--base",
                             str(tmp_path / "base.lef"), "--derived", str(tmp_path / "none.lef"), "--name", NAME],
                            capture_output=True, text=True)
    assert result.returncode == 2
    assert "none.lef: No such file or directory" in result.stdout
