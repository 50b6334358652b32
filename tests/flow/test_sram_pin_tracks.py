"""The vector unit's detailed-routing hook, sram_pin_tracks.tcl, on a small
floorplan built from the kit's views at run time: one fakeram7 and one buffer.

The expected moves are worked out here from the asap7 track grids (M3 x =
9 + 36k nm, M5 x = 12 + 48k nm) and the pin rule of the hook's header, not
read from the hook.
"""
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
HOOK = ROOT / "tests" / "cases" / "vector_unit" / "flow" / "sram_pin_tracks.tcl"
SITE = 54
PIN_WIDTH = 24
RAM_WIDTH = 8360          # fakeram7_256x32
ROW_X = 2052              # first row of the floorplan below


def crossed(low, high):
    """True if an M3 or M5 track lies in [low, high] (nm)."""
    for origin, pitch in ((9, 36), (12, 48)):
        first = origin + -(-(low - origin) // pitch) * pitch
        if first <= high:
            return True
    return False


def pin_range(x, orient):
    # every signal pin sits on the left edge as drawn, on the right one mirrored
    if orient == "R0":
        return x, x + PIN_WIDTH
    return x + RAM_WIDTH - PIN_WIDTH, x + RAM_WIDTH


def expected_shift(x, orient):
    direction = -1 if orient == "R0" else 1
    for k in range(17):
        low, high = pin_range(x + direction * k * SITE, orient)
        if not crossed(low, high):
            return direction * k * SITE
    raise AssertionError("no clear place within 16 sites")


def run_hook(tmp_path, x, orient, buffer_x=None):
    openroad = shutil.which("openroad")
    assert openroad, "openroad is not on PATH"
    flow_home = os.environ.get("FLOW_HOME")
    assert flow_home, "FLOW_HOME is not set"
    (tmp_path / "top.v").write_text(
        "module top ();\n  fakeram7_256x32 ram ();\n  BUFx2_ASAP7_75t_R b0 ();\nendmodule\n")
    place_buffer = ""
    if buffer_x is not None:
        place_buffer = (f"[$block findInst b0] setLocation {buffer_x} 2160\n"
                        "[$block findInst b0] setPlacementStatus PLACED\n")
    script = f"""
set P $::env(FLOW_HOME)/platforms/asap7
read_lef $P/lef/asap7_tech_1x_201209.lef
read_lef $P/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $P/lef/fakeram7_256x32.lef
read_verilog top.v
link_design top
initialize_floorplan -die_area {{0 0 40 60}} -core_area {{2 2 38 58}} -site asap7sc7p5t
source $P/openRoad/make_tracks.tcl
set block [ord::get_db_block]
puts "row [[lindex [$block getRows] 0] getOrigin]"
set ram [$block findInst ram]
$ram setOrient {orient}
$ram setLocation {x} 2160
$ram setPlacementStatus FIRM
{place_buffer}
source {HOOK}
puts "after [$ram getLocation] [$ram getPlacementStatus]"
"""
    (tmp_path / "case.tcl").write_text(script)
    result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "case.tcl"],
                            cwd=tmp_path, capture_output=True, text=True, timeout=300)
    return result, result.stdout + result.stderr


def site_x(residue_ok):
    """A row position at least 10 sites in whose R0 pins pass the test."""
    for k in range(10, 40):
        x = ROW_X + k * SITE
        if residue_ok(x):
            return x
    raise AssertionError("no such position")


def test_r0_sram_with_a_track_through_its_pins_moves_left_by_the_fewest_sites(tmp_path):
    x = site_x(lambda x: crossed(*pin_range(x, "R0")) and expected_shift(x, "R0") <= -2 * SITE)
    result, log = run_hook(tmp_path, x, "R0")
    assert result.returncode == 0, log
    assert re.search(r"^row 2052 2160$", log, re.M), log
    shift = expected_shift(x, "R0")
    moved = re.search(r"^after (\d+) (\d+) FIRM$", log, re.M)
    assert moved, log
    assert int(moved.group(1)) == x + shift and moved.group(2) == "2160"
    assert not crossed(*pin_range(x + shift, "R0"))
    assert f"moves {shift / 1000}" in log


def test_mirrored_sram_whose_pins_no_track_crosses_stays(tmp_path):
    x = site_x(lambda x: not crossed(*pin_range(x, "MY")))
    result, log = run_hook(tmp_path, x, "MY")
    assert result.returncode == 0, log
    assert re.search(rf"^after {x} 2160 FIRM$", log, re.M), log
    assert "ram MY stays" in log


def test_mirrored_sram_with_a_track_through_its_pins_moves_right(tmp_path):
    x = site_x(lambda x: crossed(*pin_range(x, "MY")) and expected_shift(x, "MY") >= 2 * SITE)
    result, log = run_hook(tmp_path, x, "MY")
    assert result.returncode == 0, log
    shift = expected_shift(x, "MY")
    assert shift > 0
    assert re.search(rf"^after {x + shift} 2160 FIRM$", log, re.M), log


def test_move_onto_a_cell_is_an_error_and_leaves_the_sram(tmp_path):
    x = site_x(lambda x: expected_shift(x, "R0") <= -2 * SITE)
    # a buffer (6 sites wide) just left of the SRAM, where the move would put it
    result, log = run_hook(tmp_path, x, "R0", buffer_x=x - 6 * SITE)
    assert result.returncode != 0 or "after" not in log, log
    assert "would cover b0" in log, log
    assert "after" not in log
