import pytest

from scanbuild import CASES, error_code, hodden

# The test cells have flat tables, so a cell's delay is the same at every
# input slew and load. Area, fast and slow delay in ps:
#   DLYAx1  1.0  10  25
#   DLYBx1  1.5  18  50
#   DLYCx1  2.5  40  100
#   DLYDx1  2.0  20  30   (slow corner close to the fast one)
LIBRARY = CASES / "delay_library.toml"
FAST = CASES / "delay_cells_fast.lib"
SLOW = CASES / "delay_cells_slow.lib"
DERATE = 0.05
ROOMY = 1.0e6


@pytest.fixture(scope="module")
def cells():
    library = hodden("library").load_library(LIBRARY)
    read = hodden("library").read_delay_timing
    return read(library, [FAST]), read(library, [SLOW])


def choose(cells, deficit, setup_room=ROOMY, max_cells=6):
    fast, slow = cells
    result = hodden("repair_hold").choose_string(deficit, setup_room, fast, slow, max_cells, DERATE)
    if isinstance(result, str):
        return result
    return sorted(result.masters)


# DELAY CELLS FROM LIBERTY

def test_delay_cells_are_read_at_each_corner(cells):
    fast, slow = cells
    assert sorted(fast) == sorted(slow) == ["DLYAx1", "DLYBx1", "DLYCx1", "DLYDx1"]
    assert fast["DLYCx1"].area == pytest.approx(2.5)
    assert fast["DLYAx1"].input_cap == pytest.approx(0.5)
    assert fast["DLYBx1"].delay(20.0, 1.0, False) == pytest.approx(18.0)
    assert slow["DLYBx1"].delay(20.0, 1.0, True) == pytest.approx(50.0)


def test_library_without_delay_cells_is_refused(tmp_path):
    text = LIBRARY.read_text()
    path = tmp_path / "no_delay.toml"
    path.write_text(text[:text.index("[[delay_cell]]")])
    library = hodden("library").load_library(path)
    code, _ = error_code(lambda: hodden("library").read_delay_timing(library, [FAST]))
    assert code == "E_LIBRARY"


def test_delay_cell_missing_from_a_corner_is_refused(tmp_path):
    text = SLOW.read_text()
    start = text.index("  cell (DLYDx1)")
    path = tmp_path / "slow_without_d.lib"
    path.write_text(text[:start] + "}\n")
    library = hodden("library").load_library(LIBRARY)
    code, message = error_code(lambda: hodden("library").read_delay_timing(library, [path]))
    assert code == "E_LIBRARY"
    assert "DLYDx1" in message


# STRING CHOICE

def test_smallest_cell_that_covers_the_deficit(cells):
    assert choose(cells, 9.0) == ["DLYAx1"]


def test_early_derate_is_applied_at_the_fast_corner(cells):
    # DLYAx1 gives 10 ps, but 9.5 ps after the early derate
    assert choose(cells, 9.5) == ["DLYAx1"]
    assert choose(cells, 9.8) == ["DLYBx1"]


def test_one_larger_cell_beats_two_small_ones_on_area(cells):
    # DLYBx1 (1.5) against DLYAx1 twice (2.0)
    assert choose(cells, 10.0) == ["DLYBx1"]


def test_smallest_area_over_mixed_strings(cells):
    # 30 ps: DLYCx1 alone (2.5) against DLYBx1 twice (3.0) or DLYAx1 with DLYDx1 (3.0)
    assert choose(cells, 30.0) == ["DLYCx1"]
    # 39 ps: DLYCx1 gives 38 after derate, so DLYCx1 with DLYAx1 (3.5)
    assert choose(cells, 39.0) == ["DLYAx1", "DLYCx1"]


def test_setup_at_the_slow_corner_picks_a_larger_string(cells):
    # 17 ps: DLYBx1 is smallest but takes 52.5 ps at the slow corner, and
    # DLYAx1 twice takes 52.5 too, so only DLYDx1 (31.5 ps) fits 40 ps of room.
    assert choose(cells, 17.0) == ["DLYBx1"]
    assert choose(cells, 17.0, setup_room=40.0) == ["DLYDx1"]


def test_setup_room_is_met_at_equality(cells):
    # DLYAx1 takes 25 ps at the slow corner, 26.25 ps after the late derate
    assert choose(cells, 9.0, setup_room=26.25) == ["DLYAx1"]


def test_string_that_breaks_setup_is_refused(cells):
    assert choose(cells, 9.0, setup_room=20.0) == "setup"


def test_deficit_beyond_the_string_length_is_refused(cells):
    assert choose(cells, 50.0, max_cells=1) == "length"
    assert choose(cells, 50.0, max_cells=2) == ["DLYBx1", "DLYCx1"]
