import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from handoff_liberty_pins import moments, near_capacitance  # noqa: E402


def test_capacitance_at_the_port_is_all_near():
    assert near_capacitance({"p": 2.0}, [], "p") == pytest.approx(2.0)


def test_capacitance_behind_a_resistor_is_all_far():
    assert near_capacitance({"p": 0.0, "a": 3.0}, [("p", "a", 500.0)], "p") == pytest.approx(0.0, abs=1e-9)


def test_ladder_moments():
    # Port p, 100 ohm to a (1 fF), 200 ohm to b (2 fF), worked by hand.
    caps = {"p": 0.5, "a": 1.0, "b": 2.0}
    resistors = [("p", "a", 100.0), ("a", "b", 200.0)]
    y1, y2, y3 = moments(caps, resistors, "p")
    assert y1 == pytest.approx(3.5)
    assert y2 == pytest.approx(-(200 * 4 + 100 * 9))
    assert y3 == pytest.approx(200 ** 2 * 8 + 2 * 100 * 3 * 200 * 4 + 100 ** 2 * 27)
    assert 0.5 <= near_capacitance(caps, resistors, "p") < 3.5


def test_a_loop_keeps_the_port_node_alone():
    caps = {"p": 0.2, "a": 1.0, "b": 1.0}
    loop = [("p", "a", 100.0), ("a", "b", 100.0), ("p", "b", 100.0)]
    assert moments(caps, loop, "p") is None
    assert near_capacitance(caps, loop, "p") == pytest.approx(0.2)
