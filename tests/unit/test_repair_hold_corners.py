import os
import shutil
import subprocess

import pytest

from scanbuild import ROOT, error_code, hodden

SCRIPT = ROOT / "hodden" / "tcl" / "repair_hold.tcl"
BLOCK = "vector_unit"
FAST_CORE = (1.08, 1.08, 98.92, 98.92)
SLOW_CORE = (2.16, 2.16, 97.84, 97.84)


def pin_facts(name, xy=(10.0, 20.0), net="net_si"):
    instance, pin = name.rsplit("/", 1)
    return hodden("repair_hold").PinFacts(
        name=name, key=name, mterm=pin, xy=xy, instance=instance, master="SDFHx1_ASAP7_75t_R",
        origin=(xy[0] - 0.2, xy[1] - 0.1), orient="R0", dont_touch=False, net=net, net_dont_touch=False,
        driver=None, driver_instance="u_drv", driver_master="BUFx2_ASAP7_75t_R", driver_origin=(1.0, 1.0),
        driver_orient="R0", driver_dont_touch=False, loads=2)


def timing(corner, ends, facts=(), cells=None, block=BLOCK, core=FAST_CORE, site=(0.054, 0.27)):
    """ends maps an endpoint to (slack in ps, check role, startpoint, master)."""
    result = hodden("repair_hold").Timing(block=block, instance_count=1200, corner=corner, core=core, site=site)
    for name, (slack, role, start, master) in ends.items():
        result.slack[name] = slack
        result.role[name] = role
        result.start[name] = start
        result.master[name] = master
    for facts_of_pin in facts:
        result.facts[facts_of_pin.name] = facts_of_pin
    result.cells = dict(cells or {})
    return result


def merge(fast, slow):
    return hodden("repair_hold").worst_hold({"fast": fast, "slow": slow})


def picked(merged, name):
    return merged.slack[name], merged.role[name], merged.start[name], merged.master[name], merged.binding[name]


# LOWEST SLACK OF THE TWO CORNERS

def test_each_endpoint_takes_the_lower_slack_with_its_corner():
    fast = timing("fast", {
        "u_b1/SI": (-4.0, "hold", "u_a1/CLK", "SDFHx1_ASAP7_75t_R"),
        "scan_out[3]": (2.5, "output hold", "u_a2/CLK", "SDFHx1_ASAP7_75t_R"),
    })
    slow = timing("slow", {
        "u_b1/SI": (6.0, "hold", "u_a9/CLK", "SDFLx1_ASAP7_75t_R"),
        "scan_out[3]": (-1.1, "output hold", "u_a3/CLK", None),
    })
    merged = merge(fast, slow)
    assert picked(merged, "u_b1/SI") == (pytest.approx(-4.0), "hold", "u_a1/CLK", "SDFHx1_ASAP7_75t_R", "fast")
    assert picked(merged, "scan_out[3]") == (pytest.approx(-1.1), "output hold", "u_a3/CLK", None, "slow")


def test_slow_corner_binds_even_when_both_corners_miss():
    fast = timing("fast", {"u_b1/SI": (-2.0, "hold", "u_a1/CLK", "SDFHx1_ASAP7_75t_R")})
    slow = timing("slow", {"u_b1/SI": (-7.5, "removal", "u_a5/CLK", "SDFLx1_ASAP7_75t_R")})
    merged = merge(fast, slow)
    assert picked(merged, "u_b1/SI") == (pytest.approx(-7.5), "removal", "u_a5/CLK", "SDFLx1_ASAP7_75t_R", "slow")


def test_equal_slacks_go_to_the_fast_corner():
    fast = timing("fast", {"u_b1/SI": (-3.0, "hold", "u_a1/CLK", "SDFHx1_ASAP7_75t_R")})
    slow = timing("slow", {"u_b1/SI": (-3.0, "output hold", "u_a7/CLK", "SDFLx1_ASAP7_75t_R")})
    merged = merge(fast, slow)
    assert picked(merged, "u_b1/SI") == (pytest.approx(-3.0), "hold", "u_a1/CLK", "SDFHx1_ASAP7_75t_R", "fast")


def test_endpoint_timed_at_one_corner_only_is_kept():
    fast = timing("fast", {"u_b1/SI": (1.5, "hold", "u_a1/CLK", "SDFHx1_ASAP7_75t_R")})
    slow = timing("slow", {"scan_out[0]": (-0.8, "output hold", "u_a4/CLK", "SDFLx1_ASAP7_75t_R")})
    merged = merge(fast, slow)
    assert picked(merged, "u_b1/SI") == (pytest.approx(1.5), "hold", "u_a1/CLK", "SDFHx1_ASAP7_75t_R", "fast")
    assert picked(merged, "scan_out[0]") == (pytest.approx(-0.8), "output hold", "u_a4/CLK", "SDFLx1_ASAP7_75t_R",
                                              "slow")
    assert sorted(merged.slack) == ["scan_out[0]", "u_b1/SI"]


# BLOCK AND PIN FACTS

def test_block_core_site_and_cells_come_from_the_fast_corner():
    fast = timing("fast", {"u_b1/SI": (5.0, "hold", "u_a1/CLK", "SDFHx1_ASAP7_75t_R")},
                  cells={"hodden_hold_1_0": ("HB1xp67_ASAP7_75t_R", (12.0, 20.0), "R0")})
    slow = timing("slow", {"u_b1/SI": (-5.0, "hold", "u_a1/CLK", "SDFHx1_ASAP7_75t_R")},
                  cells={"hodden_hold_1_0": ("HB2xp67_ASAP7_75t_R", (30.0, 40.0), "MX"),
                         "hodden_hold_1_1": ("HB1xp67_ASAP7_75t_R", (31.0, 40.0), "R0")},
                  core=SLOW_CORE, site=(0.108, 0.54))
    merged = merge(fast, slow)
    assert merged.binding["u_b1/SI"] == "slow"
    assert merged.block == BLOCK
    assert merged.core == FAST_CORE
    assert merged.site == (0.054, 0.27)
    assert merged.cells == {"hodden_hold_1_0": ("HB1xp67_ASAP7_75t_R", (12.0, 20.0), "R0")}


def test_pin_facts_come_from_the_fast_corner_where_it_has_them():
    ends = {"u_b1/SI": (-1.0, "hold", "u_a1/CLK", "SDFHx1_ASAP7_75t_R"),
            "u_b2/SI": (3.0, "hold", "u_b1/CLK", "SDFHx1_ASAP7_75t_R")}
    fast = timing("fast", ends, facts=[pin_facts("u_b1/SI", xy=(10.0, 20.0), net="net_fast")])
    slow_ends = {"u_b1/SI": (-9.0, "hold", "u_a1/CLK", "SDFHx1_ASAP7_75t_R"),
                 "u_b2/SI": (-2.0, "hold", "u_b1/CLK", "SDFHx1_ASAP7_75t_R")}
    slow = timing("slow", slow_ends, facts=[pin_facts("u_b1/SI", xy=(50.0, 60.0), net="net_slow"),
                                            pin_facts("u_b2/SI", xy=(70.0, 80.0), net="net_b2")])
    merged = merge(fast, slow)

    # slow binds both, yet the first pin's facts stay the fast corner's
    assert merged.binding == {"u_b1/SI": "slow", "u_b2/SI": "slow"}
    assert merged.facts["u_b1/SI"].net == "net_fast"
    assert merged.facts["u_b1/SI"].xy == (10.0, 20.0)
    assert merged.facts["u_b2/SI"].net == "net_b2"
    assert merged.facts["u_b2/SI"].xy == (70.0, 80.0)
    assert sorted(merged.facts) == ["u_b1/SI", "u_b2/SI"]


# EACH CORNER'S OWN TIMING

def test_merged_view_keeps_each_corner_own_timing():
    fast = timing("fast", {"u_b1/SI": (4.0, "hold", "u_a1/CLK", "SDFHx1_ASAP7_75t_R"),
                           "u_b2/SI": (-6.0, "hold", "u_b1/CLK", "SDFHx1_ASAP7_75t_R")})
    slow = timing("slow", {"u_b1/SI": (-2.0, "hold", "u_a8/CLK", "SDFLx1_ASAP7_75t_R"),
                           "u_b2/SI": (1.0, "hold", "u_b1/CLK", "SDFHx1_ASAP7_75t_R")})
    merged = merge(fast, slow)
    assert merged.slack == {"u_b1/SI": pytest.approx(-2.0), "u_b2/SI": pytest.approx(-6.0)}
    assert sorted(merged.parts) == ["fast", "slow"]

    # the sign-off comparison reads these, so the merge must not touch them
    own_fast = merged.parts["fast"]
    assert own_fast.corner == "fast"
    assert own_fast.slack == {"u_b1/SI": pytest.approx(4.0), "u_b2/SI": pytest.approx(-6.0)}
    assert own_fast.start["u_b1/SI"] == "u_a1/CLK"
    own_slow = merged.parts["slow"]
    assert own_slow.corner == "slow"
    assert own_slow.slack == {"u_b1/SI": pytest.approx(-2.0), "u_b2/SI": pytest.approx(1.0)}
    assert own_slow.start["u_b1/SI"] == "u_a8/CLK"
    assert fast.slack == {"u_b1/SI": pytest.approx(4.0), "u_b2/SI": pytest.approx(-6.0)}


# REFUSALS

def test_timings_of_different_blocks_are_refused():
    fast = timing("fast", {"u_b1/SI": (1.0, "hold", "u_a1/CLK", "SDFHx1_ASAP7_75t_R")})
    slow = timing("slow", {"u_b1/SI": (1.0, "hold", "u_a1/CLK", "SDFHx1_ASAP7_75t_R")}, block="load_store_unit")
    error_code(lambda: merge(fast, slow))


def test_no_timing_at_all_is_refused():
    error_code(lambda: hodden("repair_hold").worst_hold({}))


# SIDE OF THE TIMER IN TCL
# The side is checked before any file is read, so every other input can be a
# path that does not exist.

def run_timing_script(tmp_path, side):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH", pytrace=False)
    missing = tmp_path / "missing"
    environment = dict(os.environ, HODDEN_CORNER="slow", HODDEN_SIDE=side)
    for name in ("HODDEN_DB", "HODDEN_LIBERTY", "HODDEN_SDC", "HODDEN_SPEF", "HODDEN_OUT",
                 "HODDEN_LIBRARY_JSON", "HODDEN_SPEC_JSON"):
        environment[name] = str(missing / name.lower())
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPT)], cwd=tmp_path,
                            env=environment, stdin=subprocess.DEVNULL, capture_output=True, text=True,
                            timeout=120)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("side", ["typical", "hold", "MIN", "min max"])
def test_tcl_refuses_a_side_other_than_min_or_max(tmp_path, side):
    status, log = run_timing_script(tmp_path, side)
    assert status != 0, log
    assert f"E_INPUT: HODDEN_SIDE is {side}, not min or max" in log, log


@pytest.mark.parametrize("side", ["min", "max"])
def test_tcl_accepts_min_and_max(tmp_path, side):
    # it then stops on the first missing file instead
    status, log = run_timing_script(tmp_path, side)
    assert status != 0, log
    assert "HODDEN_SIDE is" not in log, log
    assert "missing" in log, log
