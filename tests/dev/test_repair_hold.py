import copy
import gzip
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import pytest

from core_blocks import LIBRARY, ROOT
from hodden import repair_hold
from hodden.changes import read_changes, write_changes
from hodden.library import Table, load_library, read_delay_timing
from hodden.model import HoddenError
from hodden.repair_hold import (PinFacts, Repair, StringChoice, Timing, check_changes, choose_string,
                                endpoint_kind, liberty_without_gate_conditions, make_round_changes,
                                merge_windows, merged_repairs, plan_round, read_signoff, read_timing)
from hodden.model import PinRef


def _kit(name: str) -> Path:
    root = os.environ.get("FLOW_HOME")
    assert root, "FLOW_HOME is not set, so the delay cells cannot be read from the kit"
    path = Path(root) / "platforms" / "asap7" / "lib" / "NLDM" / name
    assert path.is_file(), f"{path} is missing"
    return path


FAST = "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz"
SLOW = "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"


@pytest.fixture(scope="module")
def library():
    return load_library(LIBRARY)


@pytest.fixture(scope="module")
def cells(library):
    return read_delay_timing(library, [_kit(FAST)]), read_delay_timing(library, [_kit(SLOW)])


# LIBERTY

def test_table_interpolates_and_extrapolates():
    table = Table((10.0, 20.0), (1.0, 3.0), ((1.0, 3.0), (2.0, 6.0)))
    assert table.at(10.0, 1.0) == pytest.approx(1.0)
    assert table.at(15.0, 2.0) == pytest.approx(3.0)
    assert table.at(20.0, 5.0) == pytest.approx(10.0)
    assert table.at(5.0, 1.0) == pytest.approx(0.5)


def test_delay_cells_from_kit(cells):
    fast, slow = cells
    assert set(fast) == {f"HB{size}xp67_ASAP7_75t_R" for size in (1, 2, 3, 4)}
    ranked = sorted(fast.values(), key=lambda cell: cell.area)
    delays = [cell.delay(10.0, 1.0, False) for cell in ranked]
    assert delays == sorted(delays) and 5.0 < delays[0] < 30.0
    for name in fast:
        assert slow[name].delay(10.0, 1.0, False) > 1.3 * fast[name].delay(10.0, 1.0, False)
        assert fast[name].delay(10.0, 1.0, True) >= fast[name].delay(10.0, 1.0, False)
    assert fast["HB1xp67_ASAP7_75t_R"].area == pytest.approx(0.05832)


def test_delay_cell_errors(library, tmp_path):
    empty = copy.deepcopy(library)
    empty.delay_cells = []
    with pytest.raises(HoddenError) as caught:
        read_delay_timing(empty, [_kit(FAST)])
    assert caught.value.code == "E_LIBRARY"
    with pytest.raises(HoddenError) as caught:
        read_delay_timing(library, [_kit("asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz")])
    assert caught.value.code == "E_LIBRARY" and "HB" in caught.value.message

    broken = tmp_path / "broken.lib"
    with gzip.open(_kit(FAST), "rt") as stream:
        text = stream.read()
    start = text.index("cell (HB1xp67_ASAP7_75t_R)")
    broken.write_text(text[:start] + text[start:].replace("cell_rise", "cell_rize", 1))
    with pytest.raises(HoddenError) as caught:
        read_delay_timing(library, [broken])
    assert caught.value.code == "E_LIBRARY" and "cell_rise" in caught.value.message


def test_gate_conditions_dropped(library, tmp_path):
    source = _kit("asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib")
    copies = liberty_without_gate_conditions([source, _kit(FAST)], library, tmp_path)
    assert copies[1] == str(_kit(FAST))
    original = source.read_text().splitlines()
    edited = Path(copies[0]).read_text().splitlines()
    assert len(original) == len(edited)
    changed = [(old, new) for old, new in zip(original, edited) if old != new]
    assert changed and all("when" in old and new.strip() == "" for old, new in changed)
    gates = sum(1 for line in original if line.strip().startswith("cell (ICG"))
    assert len(changed) == gates


# ENDPOINTS AND STRINGS

def test_endpoint_kinds(library):
    outs = {"scan_out[0]"}
    assert endpoint_kind("u_a/SI", "SDFHx2_ASAP7_75t_L", library, outs) == "scan_in"
    assert endpoint_kind("u_a/D", "SDFHx2_ASAP7_75t_L", library, outs) == "not_scan"
    assert endpoint_kind("u_l/D", "DLLx1_ASAP7_75t_R", library, outs) == "latch"
    assert endpoint_kind("scan_out[0]", None, library, outs) == "scan_out"
    assert endpoint_kind("data_out[0]", None, library, outs) == "not_scan"
    assert endpoint_kind("u_ram/addr_in[0]", "fakeram7_64x21", library, outs) == "not_scan"


def test_string_choice(cells):
    fast, slow = cells
    single = choose_string(5.0, None, fast, slow, 6, 0.05)
    assert single.masters == ["HB1xp67_ASAP7_75t_R"] and single.hold_ps >= 5.0
    wide = choose_string(56.0, None, fast, slow, 6, 0.05)
    assert wide.hold_ps >= 56.0 and len(wide.masters) >= 2
    tighter = choose_string(56.0, wide.setup_ps - 1.0, fast, slow, 6, 0.05)
    assert tighter == "setup" or (tighter.setup_ps <= wide.setup_ps - 1.0 and tighter.hold_ps >= 56.0)
    assert choose_string(56.0, 1.0, fast, slow, 6, 0.05) == "setup"
    assert choose_string(2000.0, None, fast, slow, 6, 0.05) == "length"


# PLANNING AND CHANGE LISTS

def _facts(name, key, xy, driver="u_a/QN", dont_touch=False, driver_dont_touch=False):
    instance = None if key.startswith("port:") else key.rsplit("/", 1)[0]
    return PinFacts(name=name, key=key, mterm=None if instance is None else key.rsplit("/", 1)[1], xy=xy,
                    instance=instance, master=None if instance is None else "SDFHx1_ASAP7_75t_R",
                    origin=None if instance is None else (xy[0] - 0.5, xy[1]), orient=None if instance is None else "R0",
                    dont_touch=dont_touch, net="n1", net_dont_touch=False,
                    driver=PinRef(instance=driver.split("/")[0], pin=driver.split("/")[1]),
                    driver_instance=driver.split("/")[0], driver_master="SDFLx1_ASAP7_75t_R",
                    driver_origin=(1.0, 1.0), driver_orient="MX", driver_dont_touch=driver_dont_touch, loads=2)


def _timings():
    fast = Timing(block="b", instance_count=100, corner="fast", core=(1.0, 1.0, 50.0, 50.0), site=(0.054, 0.27))
    slow = Timing(block="b", instance_count=100, corner="slow", core=fast.core, site=fast.site)
    rows = [("scan_out[3]", "port:scan_out[3]", None, -34.0, 5000.0, (20.0, 50.5)),
            ("u_b/SI", "u_b/SI", "SDFHx1_ASAP7_75t_R", -3.0, 9000.0, (10.0, 10.0)),
            ("u_c/SI", "u_c/SI", "SDFHx1_ASAP7_75t_R", -3.0, 0.5, (30.0, 30.0)),
            ("u_ram/addr_in[0]", "u_ram/addr_in[0]", "fakeram7_64x21", -17.0, 9000.0, (5.0, 5.0)),
            ("u_d/SI", "u_d/SI", "SDFHx1_ASAP7_75t_R", 12.0, 9000.0, (40.0, 40.0))]
    for name, key, master, hold, setup, xy in rows:
        fast.slack[name], slow.slack[name] = hold, setup
        fast.master[name] = slow.master[name] = master
        fast.facts[name] = _facts(name, key, xy, dont_touch=name == "u_b/SI", driver_dont_touch=name == "u_b/SI")
    return fast, slow


def test_plan_and_changes(library, cells):
    fast, slow = _timings()
    repairs, left, next_index = plan_round(fast, slow, library, {"scan_out[3]"}, 1.0, *cells, 6, 0.05, 7, 1)
    assert [repair.endpoint for repair in repairs] == ["scan_out[3]", "u_b/SI"]
    assert {(item.endpoint, item.reason) for item in left} == {("u_ram/addr_in[0]", "not_scan"),
                                                              ("u_c/SI", "setup")}
    assert repairs[0].names[0] == "hodden_hold_7" and next_index == 7 + sum(len(r.names) for r in repairs)
    assert repairs[0].xy[1] <= fast.core[3] - 0.27 and repairs[0].window[3] <= fast.core[3]

    lines = make_round_changes(repairs, fast, library, "sha")
    header = lines[0]
    assert header["command"] == "repair-hold" and header["instance_count"] == 100
    assert header["drivers"] == {"port:scan_out[3]": {"instance": "u_a", "pin": "QN"},
                                 "u_b/SI": {"instance": "u_a", "pin": "QN"}}
    assert set(header["instances"]) == {"u_a", "u_b"}
    ops = [line["op"] for line in lines[1:]]
    assert ops[0] == "lift" and ops[-1] == "restore"
    lifted = {line["name"] for line in lines if line.get("op") == "lift"}
    assert lifted == {"u_b", "u_a"}
    connects = [line for line in lines if line.get("op") == "connect"]
    first = repairs[0]
    assert connects[0] == {"op": "connect", "pin": {"instance": first.names[0], "pin": "A"},
                           "driver": {"instance": "u_a", "pin": "QN"}}
    assert {"op": "connect", "pin": {"port": "scan_out[3]"},
            "driver": {"instance": first.names[-1], "pin": "Y"}} in connects
    legalize = [line for line in lines if line.get("op") == "legalize"]
    assert len(legalize) == 1 and len(legalize[0]["names"]) == sum(len(r.names) for r in repairs)


def test_bad_change_lists_refused(library, cells, tmp_path):
    fast, slow = _timings()
    repairs, _, _ = plan_round(fast, slow, library, {"scan_out[3]"}, 1.0, *cells, 6, 0.05, 0, 1)
    lines = make_round_changes(repairs, fast, library, "sha")
    for breaking in (lambda ls: ls.pop(next(i for i, l in enumerate(ls) if l.get("op") == "restore")),
                     lambda ls: ls.pop(next(i for i, l in enumerate(ls) if l.get("op") == "legalize")),
                     lambda ls: ls.insert(1, ls.pop(next(i for i, l in enumerate(ls) if l.get("op") == "place"))),
                     lambda ls: ls[0]["drivers"].clear()):
        broken = copy.deepcopy(lines)
        breaking(broken)
        with pytest.raises(HoddenError) as caught:
            check_changes(broken)
        assert caught.value.code == "E_REPLAY"
    write_changes(tmp_path / "changes.jsonl", lines)
    assert read_changes(tmp_path / "changes.jsonl") == lines


def test_rounds_merge(library, cells):
    fast, slow = _timings()
    first, _, index = plan_round(fast, slow, library, {"scan_out[3]"}, 1.0, *cells, 6, 0.05, 0, 1)
    second = [Repair("scan_out[3]", fast.facts["scan_out[3]"], "scan_out", -2.0, 3.0,
                     StringChoice(["HB1xp67_ASAP7_75t_R"], 4.0, 8.0, 0.05832), [f"hodden_hold_{index}"],
                     (20.0, 49.0), (18.0, 48.0, 22.0, 49.5), 2)]
    merged = merged_repairs([first, second])
    out = next(repair for repair in merged if repair.endpoint == "scan_out[3]")
    assert out.names == first[0].names + second[0].names
    assert out.facts.driver == PinRef(instance="u_a", pin="QN")
    placed = {name: ((5.0, 5.0), "MX") for repair in merged for name in repair.names}
    lines = make_round_changes(merged, fast, library, "sha", placed,
                               [repair.window for repair in first + second])
    chain = [line for line in lines if line.get("op") == "connect"]
    assert chain[len(first[0].names)]["driver"] == {"instance": first[0].names[-1], "pin": "Y"}
    assert all(line["xy"] == [5.0, 5.0] and line["orient"] == "MX" for line in lines if line.get("op") == "place")


def test_windows_merge():
    assert merge_windows([(0, 0, 2, 2), (1, 1, 3, 3), (10, 10, 11, 11)]) == [(0, 0, 3, 3), (10, 10, 11, 11)]
    assert merge_windows([(0, 0, 1, 1), (2, 2, 3, 3), (0.5, 0.5, 2.5, 2.5)]) == [(0, 0, 3, 3)]
    assert merge_windows([(0, 0, 1, 1), (1.5, 0, 2, 1)]) == [(0, 0, 2, 1)]
    assert merge_windows([(0, 0, 1, 1), (2.5, 0, 3, 1)]) == [(0, 0, 1, 1), (2.5, 0, 3, 1)]


# FILES

def test_timing_file(tmp_path):
    path = tmp_path / "t.tsv"
    path.write_text("block\tb\t10\tfast\tscan_clk\ncore\t1\t1\t9\t9\nsite\t0.054\t0.27\n"
                    "end\tmin\thold\t0\t-0.002500\tu_a/SI\tu_b/QN\tSDFHx1_ASAP7_75t_R\n"
                    "end\tmin\toutput hold\t1\t0.010000\tscan_out[0]\tu_a/QN\t-\n"
                    "pin\tu_a/SI\tu_a/SI\tSI\t1\t2\tu_a\tSDFHx1_ASAP7_75t_R\t0.5\t2\tR0\t0\tn\t0\tu_b/QN\tu_b\t"
                    "SDFHx1_ASAP7_75t_R\t3\t2\tMX\t1\t2\n"
                    "cell\thodden_hold_4\tHB1xp67_ASAP7_75t_R\t1\t2\tR0\tPLACED\ndone\n")
    timing = read_timing(path)
    assert timing.slack == {"u_a/SI": pytest.approx(-2.5), "scan_out[0]": pytest.approx(10.0)}
    assert timing.master["scan_out[0]"] is None and timing.role["scan_out[0]"] == "output hold"
    assert timing.facts["u_a/SI"].driver == PinRef(instance="u_b", pin="QN")
    assert timing.facts["u_a/SI"].driver_dont_touch
    assert repair_hold._cell_index(timing.cells) == 5
    path.write_text(path.read_text().replace("done\n", ""))
    with pytest.raises(HoddenError) as caught:
        read_timing(path)
    assert caught.value.code == "E_TOOL"
    path.write_text("end\tmin\thold\t0\tnot-a-number\tu\tv\tw\ndone\n")
    with pytest.raises(HoddenError):
        read_timing(path)


def test_signoff_file(tmp_path):
    path = tmp_path / "sta.tsv"
    path.write_text("slack\tmin\thold\t0\t0.005829\tu_a/D\tx\nslack\tmin\toutput hold\t1\t-0.056078\tscan_out[17]\ty\n"
                    "worst\tmin\t-0.056078\n")
    assert read_signoff(path) == {("min", "u_a/D"): pytest.approx(5.829), ("min", "scan_out[17]"): pytest.approx(-56.078)}
    path.write_text("worst\tmin\t0\n")
    with pytest.raises(HoddenError):
        read_signoff(path)


# COMMAND LINE
# These inputs are refused before openroad starts, so they need no database.

def _cli(*args):
    return subprocess.run([sys.executable, "-m", "hodden", "repair-hold", *map(str, args)], cwd=ROOT,
                          capture_output=True, text=True, env=dict(os.environ, PYTHONPATH=str(ROOT)), timeout=120)


def _arguments(tmp_path, library=LIBRARY, rules=None):
    database = tmp_path / "in.odb"
    database.write_bytes(b"not a database")
    sdc = tmp_path / "test.sdc"
    sdc.write_text("create_clock -name scan_clk -period 10 [get_ports scan_clk]\n")
    if rules is None:
        rules = tmp_path / "rules"
        rules.write_text("Extraction Rules for OpenRCX\n")
    return ["--db", database, "--spec", ROOT / "tests" / "cases" / "tiny" / "scan.toml", "--library", library,
            "--liberty-fast", _kit(FAST), "--liberty-slow", _kit(SLOW), "--sdc", sdc, "--rcx-rules", rules,
            "--out", tmp_path / "out"]


def test_library_without_delay_cells_refused(tmp_path):
    library = tmp_path / "library.toml"
    library.write_text(re.sub(r"\[\[delay_cell\]\][^\[]*", "", LIBRARY.read_text()))
    assert "delay_cell" not in tomllib.loads(library.read_text())
    result = _cli(*_arguments(tmp_path, library=library))
    assert result.returncode == 2, result.stderr
    assert "E_LIBRARY" in result.stderr and "no delay cell" in result.stderr
    assert not (tmp_path / "out" / "repaired.odb").exists()


def test_missing_rules_refused(tmp_path):
    result = _cli(*_arguments(tmp_path, rules=tmp_path / "none.rules"))
    assert result.returncode == 2 and "E_PARASITICS" in result.stderr
    assert (tmp_path / "in.odb").read_bytes() == b"not a database"


def test_output_over_input_refused(tmp_path):
    arguments = _arguments(tmp_path)
    (tmp_path / "out").mkdir()
    database = tmp_path / "out" / "repaired.odb"
    database.write_bytes(b"x")
    arguments[1] = database
    result = _cli(*arguments)
    assert result.returncode == 2 and "E_INPUT" in result.stderr
