import inspect
import json
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools" / "stamp"))

import stamp                          # noqa: E402
from judging import run_tests, tool   # noqa: E402

# BRANCH FIGURES
# The stock figures are those of the reduced stockspec sign-off, whose only
# functional miss at SS or FF is hold at FF. The comparative bars must ignore
# the shift-mode and TT items. The tool and stockspec branches meet shift hold
# at FF, which the release bars judge.
STOCK_TIMING = {
    "setup/func/SS": (0.030618, 0, 0),
    "setup/func/FF": (0.464769, 0, 0),
    "hold/func/SS": (0.009533, 0, 0),
    "hold/func/FF": (-0.035827, 1, 0.03583),
    "hold/func/TT": (-0.019101, 1, 0.0191),
    "hold/shift/FF": (-0.035827, 1, 0.03583),
}
TOOL_TIMING = {
    "setup/func/SS": (0.041200, 0, 0),
    "setup/func/FF": (0.471000, 0, 0),
    "hold/func/SS": (0.012000, 0, 0),
    "hold/func/FF": (-0.035827, 1, 0.03583),
    "hold/func/TT": (-0.300000, 40, 2.5),
    "hold/shift/FF": (0.002100, 0, 0),
    "output_hold/shift/FF": (0.001200, 0, 0),
}
STOCKSPEC_TIMING = {
    "setup/func/SS": (0.028000, 0, 0),
    "hold/func/FF": (-0.035827, 1, 0.03583),
    "hold/shift/SS": (0.009600, 0, 0),
    "hold/shift/FF": (0.000300, 0, 0),
    "output_hold/shift/FF": (0.004400, 0, 0),
}
SHIFT_HOLD_TEXT = {
    ("tool", "hold/shift/FF"): "0.0021 ns (at least 0), scan_in[1] to u_b.q[3]$_SDFFE_PN0P_/SI",
    ("tool", "output_hold/shift/FF"): "0.0012 ns (at least 0), u_c.q[7]$_SDFFE_PN0P_/QN to scan_out[2]",
    ("stockspec", "hold/shift/FF"): "0.0003 ns (at least 0), scan_in[0] to u_d.q[0]$_SDFFE_PN0P_/SI",
    ("stockspec", "output_hold/shift/FF"): "0.0044 ns (at least 0), u_e.q[1]$_SDFFE_PN0P_/QN to scan_out[3]",
}
EQUIV_ITEMS = {
    "ports": "the same port bits as the synthesised netlist",
    "outputs": "21 of 21 outputs proved equal to the synthesised netlist",
    "registers": "440 of 440 registers' next states proved equal to the synthesised netlist",
    "clocks": "440 of 440 registers' clocks and edges proved equal to the synthesised netlist",
    "resets": "440 of 440 registers' resets and sets proved equal to the synthesised netlist",
    "macros": "36 of 36 macro inputs proved equal to the synthesised netlist",
}
PLACEMENT_ITEMS = {
    "placed": "0 instances are not placed",
    "inside": "0 cells lie outside the die",
    "legal": "check_placement: clean",
    "taps": "11.9 um (at most 30), from _0412_ at (20.1, 31.4) to a tap; 0 cells are too far",
}


def length(routed_um, routed=True, complete=True):
    return {"format": "scanlength-1", "block": "vector_unit", "routed": routed,
            "complete": complete, "routed_scan_um": routed_um if routed else None,
            "manhattan_scan_um": 18035.924, "counts": {}, "nets": []}


# ELECTRICAL ITEMS
# sign-off's wording: the count over, then the worst pin, its value and its
# limit. The stock branch has one SI pin over the slew limit at SS.
ELECTRICAL_SESSIONS = [f"{mode}/{corner}" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
STOCK_SLEW_MISS = "1 pins over; worst u_c.q[2]$_SDFFE_PN0P_/SI 0.328 ns (at most 0.32)"


def electrical_text(kind, over=0, value=None, pin=None):
    unit, value, limit = ("ns", value or 0.2105, 0.32) if kind == "slew" else ("fF", value or 11.27, 46.08)
    pin = pin or ("u_d.q[0]$_SDFFE_PN0P_/CLK" if kind == "slew" else "_0412_/Y")
    return f"{over} pins over; worst {pin} {value:.4g} {unit} (at most {limit:.4g})"


def electrical(stock=False):
    items = [{"name": f"{kind}/{session}", "status": "pass", "text": electrical_text(kind)}
             for session in ELECTRICAL_SESSIONS for kind in ("slew", "capacitance")]
    items.append({"name": "port_buffers", "status": "pass",
                  "text": "0 ports meet logic with no buffer or pad between"})
    if stock:
        items[0] = {"name": "slew/func/SS", "status": "fail", "text": STOCK_SLEW_MISS}
    return {"status": "fail" if stock else "pass", "seconds": 233, "items": items, "figures": {},
            "notes": ["neither Liberty nor the SDC limits fanout"]}


def set_electrical(files, option, name, over, value, pin=None):
    entry = next(i for i in files[option]["checks"]["electrical"]["items"] if i["name"] == name)
    entry["status"] = "fail" if over else "pass"
    entry["text"] = electrical_text(name.split("/")[0], over, value, pin)


# BORROW RESULTS
def borrow(worst, setup=None, borrow_ns=0.0, latch=None, borrowing=0):
    return {"format": "borrow-1", "block": "vector_unit", "mode": "func", "corner": "SS",
            "endpoints": 15520, "worst_slack_ns": worst,
            "setup_slack_ns": worst if setup is None else setup,
            "setup_endpoint": "lane[2].u_lane.acc_q[7]$_SDFFE_PN0P_/D",
            "borrowing_endpoints": borrowing, "borrow_ns": borrow_ns, "borrow_latch": latch,
            "borrow_max_ns": 0.8 if latch else None, "latches": []}


def report(timing, violations, area):
    figures = {"cell_area_um2": area, "router_violations": violations}
    items = []
    for name, (worst, count, total) in timing.items():
        check, mode, corner = name.split("/")
        figures[f"{check}_slack_{mode}_{corner}_ns"] = worst
        text = f"{worst:.5g} ns (at least 0), a_q$_SDFF_PN0_/QN to b_q$_SDFFE_PN0P_/SI"
        if worst < 0:
            text += f"; {count} of 6667 endpoints miss, by {total:.4g} ns in all"
        items.append({"name": name, "status": "pass" if worst >= 0 else "fail", "text": text})
    return {"verdict": "FAIL", "top": "vector_unit", "not_run": [], "figures": figures,
            "checks": {"equiv": signoff_check(EQUIV_ITEMS), "placement": signoff_check(PLACEMENT_ITEMS),
                       "electrical": electrical(),
                       "slack": {"status": "fail", "items": items}}}


def signoff_check(texts, failing=()):
    items = [{"name": name, "status": "fail" if name in failing else "pass", "text": text}
             for name, text in texts.items()]
    return {"status": "fail" if failing else "pass", "seconds": 4.2, "items": items,
            "figures": {}, "notes": []}


def chaincheck(chains, faults=0, verdict=None):
    """A chain checker report. The verdict follows the fault count unless one is given."""
    if verdict is None:
        verdict = "CHAINCHECK FAIL" if faults else "CHAINCHECK PASS"
    rows = [f"{f'c{i}':<16}{'p0':<12}{40:>6}{42:>9}{i % 2:>9}{1:>8}  to scan-out"
            for i in range(chains)]
    messages = [f"  [latch] chain c{i}: no lockup latch on the hop u_a.q[{i}] -> u_b.q[{i}]"
                for i in range(faults)]
    lines = [f"chaincheck: block vector_unit, {chains} chains in 1 partitions, {40 * chains} scan flops",
             "shift clock scan_clk, period 10 ns, 1 clock gates given a generated clock", "",
             f"{'chain':<16}{'partition':<12}{'bits':>6}{'maxbits':>9}{'latches':>9}{'parity':>8}  traced",
             *rows, "",
             f"{39 * chains} flop-to-flop hops, 2 between clock source points, 2 latches judged; 3.8 s",
             "", f"FAULTS ({faults})", *messages, "", verdict]
    return "\n".join(lines) + "\n"


def shift_log(chains, cells, mismatches=0, verdict=None):
    """A shift test log. The verdict follows the mismatches unless one is given."""
    if verdict is None:
        verdict = "SHIFT FAIL" if mismatches else "SHIFT PASS"
    rows = [f"{f'c{i}':<16}{40:>6}{1:>8}{71:>10}{mismatches if i == 0 else 0:>12}"
            for i in range(chains)]
    lines = ["held during shift: rst_n=1, every other input at 0",
             "toggled on every shift cycle: data_valid data_in (9 bits)",
             f"{'chain':<16}{'bits':>6}{'parity':>8}{'compared':>10}{'mismatches':>12}", *rows,
             *[f"MISMATCH chain 0 cycle {50 + k} got 1 expected 0" for k in range(mismatches)],
             f"{cells} cells, 82 shift cycles; Verilator build 3.1 s, simulation 0.01 s", verdict]
    return "\n".join(lines) + "\n"


def frozen(moved=0, orientation=0, protected=515, start="ab12"):
    changed = max(moved, orientation)
    differences = [{"instance": f"u_ram_q[{i}]",
                    "changes": (["moved"] if i < moved else []) + (["orientation"] if i < orientation else []),
                    "start": {}, "final": {}} for i in range(changed)]
    return {"format": "frozen-1", "block": "vector_unit", "verdict": "fail" if changed else "pass",
            "protected_sha256": start * 16,
            "counts": {"protected": protected, "changed": changed, "unchanged": protected - changed,
                       "moved": moved, "master": 0, "orientation": orientation, "missing": 0},
            "differences": differences, "protected": []}


def rule_spacing():
    return {"format": "rule-spacing-1", "block": "vector_unit", "verdict": "pass",
            "rules": {"CTS_NDR_0": {"M4": 0.048}}, "rule_nets": {"before": 37, "kept": 37},
            "lost_rules": [], "changed_nets": [{"net": "net9", "kind": "ordinary", "changed_wires": 4}],
            "layers": {}, "violations": 0, "worst": None}


CHAINS = {"tool": 3, "stockspec": 4}
CELLS = {"tool": 1210, "stockspec": 1187}


def inputs():
    files = {
        "stock-length": length(5865.0),
        "stockspec-length": length(4990.0),
        "tool-length": length(5020.0),
        "stock-signoff": report(STOCK_TIMING, 2, 3541.45284),
        "tool-signoff": report(TOOL_TIMING, 2, 3580.0),
        "frozen-stock": frozen(),
        "frozen-tool": frozen(),
        "frozen-stockspec": frozen(),
        "stockspec-signoff": report(STOCKSPEC_TIMING, 1, 3566.0),
        "stock-borrow": borrow(0.030618),
        "tool-borrow": borrow(0.0412),
        "stockspec-borrow": borrow(0.028),
    }
    files["stock-signoff"]["checks"]["electrical"] = electrical(stock=True)
    for branch in BRANCHES:
        files[f"{branch}-chaincheck"] = chaincheck(CHAINS[branch])
        files[f"{branch}-shifttest"] = shift_log(CHAINS[branch], CELLS[branch])
        files[f"{branch}-rule-spacing"] = rule_spacing()
    for (branch, name), text in SHIFT_HOLD_TEXT.items():
        item(files, f"{branch}-signoff", name)["text"] = text
    return files


# RESULT FOLDERS
# Each result lies where make puts it, with the inputs.json that its tool
# writes, and the final databases and netlists are small stand-in files.
RESULT_NAMES = {"length": "scanlength.json", "signoff": "report.json", "frozen": "frozen.json",
                "chaincheck": "report.txt", "shifttest": "shifttest.log", "borrow": "borrow.json",
                "rule-spacing": "rule_spacing.json"}
ALL_BRANCHES = ("stock", "tool", "stockspec")


def option_parts(option):
    if option.startswith("frozen-"):
        return option.removeprefix("frozen-"), "frozen"
    if option.endswith("-rule-spacing"):
        return option.removesuffix("-rule-spacing"), "rule-spacing"
    branch, _, kind = option.rpartition("-")
    return branch, kind


def stand_ins(where):
    """Final databases of the three branches, their start and a netlist of each."""
    (where / "final").mkdir(parents=True, exist_ok=True)
    finals = {}
    for branch in ALL_BRANCHES:
        finals[branch] = where / "final" / f"{branch}.odb"
        finals[branch].write_text(f"{branch} final database\n")
        netlist = where / "final" / f"{branch}.v"
        netlist.write_text(f"module vector_unit (); // {branch}\nendmodule\n")
        stamp.write(Path(f"{netlist}.inputs.json"),
                    stamp.take([("database", finals[branch]), ("netlist", netlist)]))
    (where / "final" / "start.odb").write_text("start database\n")
    for branch in BRANCHES:
        (where / "final" / f"{branch}.unrepaired.odb").write_text(f"{branch} routed database\n")
    return finals


def stamp_result(where, path, option, finals):
    branch, kind = option_parts(option)
    if kind == "shifttest":
        stamp.write(path.with_suffix("") / "inputs.json",
                    stamp.take([("netlist", where / "final" / f"{branch}.v")]))
        return
    if kind == "rule-spacing":
        stamp.write(path.parent / "inputs.json",
                    stamp.take([("before", where / "final" / f"{branch}.unrepaired.odb"),
                                ("after", finals[branch])]))
        return
    roles = [("database", finals[branch])]
    if kind == "frozen":
        roles.insert(0, ("start", where / "final" / "start.odb"))
    stamp.write(path.parent / "inputs.json", stamp.take(roles))


def bars(files, raw=None, folder=None, finals=None, tamper=None):
    """Run the checker. None leaves an option out, "missing" names a file that is not
    there, "folder" names a directory, raw writes an option's text as it is, and other
    text is written as a report or log. finals maps branches to --final databases (all
    three stand-ins unless given), and tamper(folder) changes files once all are written."""
    with tempfile.TemporaryDirectory() as scratch:
        where = Path(folder or scratch)
        where.mkdir(parents=True, exist_ok=True)
        databases = stand_ins(where)
        arguments = []
        for option, data in files.items():
            if data is None:
                continue
            path = where / option / RESULT_NAMES[option_parts(option)[1]]
            path.parent.mkdir(parents=True, exist_ok=True)
            if raw and option in raw:
                path.write_text(raw[option])
            elif data == "folder":
                path.mkdir()
            elif isinstance(data, str):
                if data != "missing":
                    path.write_text(data)
            else:
                path.write_text(json.dumps(data, indent=1))
            stamp_result(where, path, option, databases)
            arguments += [f"--{option}", path]
        for branch, database in (databases if finals is None else finals).items():
            arguments += ["--final", f"{branch}={database}"]
        if tamper:
            tamper(where)
        status, output = tool("bars", *arguments)
    return status, output


BRANCHES = ("tool", "stockspec")
RELEASE_BARS = ("chains", "shift test", "logic equivalence", "shift hold", "legal placement")
RELEASE_LINES = [f"{bar} {branch}" for branch in BRANCHES for bar in RELEASE_BARS]
NEW_BARS = ("setup without borrow", "max slew", "max capacitance",
            "no wire changed by the pass inside a clock net's rule spacing")
NEW_LINES = [f"{bar} {branch}" for bar in NEW_BARS for branch in BRANCHES]


def line(output, name):
    found = [text for text in output.splitlines() if text.startswith(f"{name} ")]
    assert len(found) == 1, f"no single line for {name}:\n{output}"
    return found[0]


def item(files, option, name):
    return next(i for i in files[option]["checks"]["slack"]["items"] if i["name"] == name)


def set_timing(files, option, name, worst, count, total):
    check, mode, corner = name.split("/")
    files[option]["figures"][f"{check}_slack_{mode}_{corner}_ns"] = worst
    entry = item(files, option, name)
    entry["status"] = "pass" if worst >= 0 else "fail"
    entry["text"] = f"{worst:.5g} ns (at least 0), a to b"
    if worst < 0:
        entry["text"] += f"; {count} of 6667 endpoints miss, by {total:.4g} ns in all"

    # The borrow run times the same session, so it sees the same worst slack.
    borrow_option = option.replace("-signoff", "-borrow")
    if name == "setup/func/SS" and isinstance(files.get(borrow_option), dict):
        files[borrow_option]["worst_slack_ns"] = worst
        files[borrow_option]["setup_slack_ns"] = worst


FROZEN_BAR = "dont-touch cells and SRAM boundary registers unmoved"


def assert_verdict(status, output, expected):
    codes = {"BARS MET": 0, "BARS MISSED": 1, "BARS NOT JUDGED": 2}
    assert status == codes[expected] and output.rstrip().endswith(expected), output


# MET

def test_every_bar_met():
    status, output = bars(inputs())
    assert_verdict(status, output, "BARS MET")
    for name in ("scan length", "setup/func/SS", "setup/func/FF", "hold/func/SS", "hold/func/FF",
                 "DRC", "cell area", FROZEN_BAR):
        assert line(output, name).endswith("  met"), output
    assert "stock 0 of 515 changed, tool 0 of 515 changed, stockspec 0 of 515 changed" in \
        line(output, FROZEN_BAR), output
    assert "cut 14.92%" in line(output, "scan length"), output
    assert "tool 5020.000 um" in line(output, "tool length"), output


def test_exact_limits_are_met():
    files = inputs()
    files["stock-length"]["routed_scan_um"] = 1000.0
    files["stockspec-length"]["routed_scan_um"] = 900.0
    files["stock-signoff"]["figures"]["cell_area_um2"] = 1000.0
    files["tool-signoff"]["figures"]["cell_area_um2"] = 1020.0
    status, output = bars(files)
    assert_verdict(status, output, "BARS MET")
    assert "margin +0.00%" in line(output, "scan length"), output
    assert "margin +0.00%" in line(output, "cell area"), output


def test_tied_timing_counts_as_equal():
    # Both branches meet setup at SS, so the tool's smaller slack is no loss.
    files = inputs()
    set_timing(files, "tool-signoff", "setup/func/SS", 0.001, 0, 0)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MET")
    assert line(output, "setup/func/SS").endswith("  met"), output


def test_negative_but_better_timing_is_met():
    files = inputs()
    set_timing(files, "tool-signoff", "hold/func/FF", -0.021, 1, 0.021)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MET")
    assert "margin +0.014827 ns" in line(output, "hold/func/FF"), output


def test_tool_length_is_for_information_only():
    files = inputs()
    files["tool-length"]["routed_scan_um"] = 7000.0
    status, output = bars(files)
    assert_verdict(status, output, "BARS MET")
    assert "cut -19.35% (for information)" in line(output, "tool length"), output


# MISSED

def test_short_length_cut_is_missed():
    files = inputs()
    files["stockspec-length"]["routed_scan_um"] = 5300.0
    status, output = bars(files)
    assert_verdict(status, output, "BARS MISSED")
    assert line(output, "scan length").endswith("  MISSED"), output


def test_worse_setup_is_missed():
    files = inputs()
    set_timing(files, "tool-signoff", "setup/func/SS", -0.004, 2, 0.0061)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MISSED")
    assert line(output, "setup/func/SS").endswith("  MISSED"), output
    assert line(output, "setup/func/FF").endswith("  met"), output


def test_worse_hold_is_missed():
    files = inputs()
    set_timing(files, "tool-signoff", "hold/func/FF", -0.05, 1, 0.05)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MISSED")
    assert line(output, "hold/func/FF").endswith("  MISSED"), output


def test_more_failing_endpoints_are_missed():
    # The worst slack and the total are better, but more endpoints fail.
    files = inputs()
    set_timing(files, "tool-signoff", "hold/func/FF", -0.01, 3, 0.025)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MISSED")
    assert "-2 endpoints" in line(output, "hold/func/FF"), output


def test_larger_total_miss_is_missed():
    files = inputs()
    set_timing(files, "stock-signoff", "hold/func/FF", -0.035827, 3, 0.05)
    set_timing(files, "tool-signoff", "hold/func/FF", -0.03, 3, 0.07)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MISSED")
    assert line(output, "hold/func/FF").endswith("  MISSED"), output


def test_more_router_violations_are_missed():
    files = inputs()
    files["tool-signoff"]["figures"]["router_violations"] = 3
    status, output = bars(files)
    assert_verdict(status, output, "BARS MISSED")
    assert line(output, "DRC").endswith("  MISSED"), output


def test_area_growth_is_missed():
    files = inputs()
    files["tool-signoff"]["figures"]["cell_area_um2"] = 3541.45284 * 1.021
    status, output = bars(files)
    assert_verdict(status, output, "BARS MISSED")
    assert "added +2.10%" in line(output, "cell area"), output


def test_moved_frozen_cell_is_missed():
    files = inputs()
    files["frozen-tool"] = frozen(moved=1, orientation=3)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MISSED")
    assert line(output, FROZEN_BAR).endswith("  MISSED"), output
    assert "tool 3 of 515 changed (1 moved, 3 orientation)" in line(output, FROZEN_BAR), output


def test_one_changed_orientation_is_missed():
    files = inputs()
    files["frozen-stockspec"] = frozen(orientation=1)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MISSED")
    assert line(output, FROZEN_BAR).endswith("  MISSED"), output


# NOT JUDGED

def test_missing_file_is_not_judged():
    files = inputs()
    files["stock-signoff"] = "missing"
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert line(output, "scan length").endswith("  met"), output
    assert "is missing" in line(output, "DRC") and "not judged" in line(output, "hold/func/SS"), output


def test_unreadable_file_is_not_judged():
    status, output = bars(inputs(), raw={"tool-signoff": '{"figures": {'})
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "is not JSON" in line(output, "cell area"), output


def test_missing_option_is_not_judged():
    files = inputs()
    files["stock-signoff"] = files["tool-signoff"] = None
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "--stock-signoff was not given" in line(output, "DRC"), output
    assert "MISSED" not in output, output


def test_missing_figure_is_not_judged():
    files = inputs()
    del files["tool-signoff"]["figures"]["router_violations"]
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "no figure router_violations" in line(output, "DRC"), output
    assert line(output, "cell area").endswith("  met"), output


def test_missing_slack_item_is_not_judged():
    files = inputs()
    items = files["tool-signoff"]["checks"]["slack"]["items"]
    items.remove(item(files, "tool-signoff", "setup/func/FF"))
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "not judged" in line(output, "setup/func/FF"), output


def test_report_without_slack_check_is_not_judged():
    files = inputs()
    del files["stock-signoff"]["checks"]["slack"]
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "has no slack check" in line(output, "hold/func/SS"), output
    assert line(output, "DRC").endswith("  met"), output


def test_unparsed_slack_text_is_not_judged():
    files = inputs()
    item(files, "tool-signoff", "hold/func/FF")["text"] = "-0.035827 ns (at least 0), a to b"
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "cannot read the misses of hold/func/FF" in line(output, "hold/func/FF"), output


def test_slack_item_in_error_is_not_judged():
    files = inputs()
    item(files, "stock-signoff", "setup/func/SS")["status"] = "error"
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "has status error" in line(output, "setup/func/SS"), output


def test_unrouted_length_is_not_judged():
    files = inputs()
    files["stockspec-length"] = length(None, routed=False)
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "unrouted database" in line(output, "scan length"), output


def test_incomplete_length_is_not_judged():
    files = inputs()
    files["stock-length"]["complete"] = False
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "is incomplete" in line(output, "scan length"), output


def test_other_block_is_not_judged():
    files = inputs()
    files["tool-signoff"]["top"] = "load_store_unit"
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "different blocks" in line(output, "cell area"), output


def test_missed_and_not_judged_is_not_judged():
    files = inputs()
    files["stockspec-length"]["routed_scan_um"] = 5800.0
    files["tool-signoff"] = None
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert line(output, "scan length").endswith("  MISSED"), output


def test_missing_frozen_result_is_not_judged():
    files = inputs()
    files["frozen-stockspec"] = "missing"
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "--frozen-stockspec" in line(output, FROZEN_BAR), output
    assert "is missing" in line(output, FROZEN_BAR), output
    assert line(output, "cell area").endswith("  met"), output


def test_frozen_option_not_given_is_not_judged():
    files = inputs()
    files["frozen-stock"] = None
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "--frozen-stock was not given" in line(output, FROZEN_BAR), output


def test_unreadable_frozen_result_is_not_judged():
    status, output = bars(inputs(), raw={"frozen-tool": '{"format": "frozen-1", '})
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "is not JSON" in line(output, FROZEN_BAR), output


def test_other_result_as_frozen_is_not_judged():
    files = inputs()
    files["frozen-tool"] = length(5020.0)
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "is not a frozen result" in line(output, FROZEN_BAR), output


def test_frozen_counts_without_differences_are_not_judged():
    files = inputs()
    files["frozen-tool"]["counts"]["changed"] = 2
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "counts 2 changed cells" in line(output, FROZEN_BAR), output


def test_frozen_pass_with_differences_is_not_judged():
    files = inputs()
    files["frozen-stock"] = frozen(moved=2)
    files["frozen-stock"]["verdict"] = "pass"
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "has verdict pass with 2 changed cells" in line(output, FROZEN_BAR), output


def test_nothing_protected_is_not_judged():
    files = inputs()
    for branch in ("stock", "tool", "stockspec"):
        files[f"frozen-{branch}"] = frozen(protected=0)
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "protects no cell" in line(output, FROZEN_BAR), output


def test_frozen_results_of_different_starts_are_not_judged():
    files = inputs()
    files["frozen-tool"] = frozen(start="cd34")
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "not taken from one start" in line(output, FROZEN_BAR), output


def test_frozen_results_of_different_blocks_are_not_judged():
    files = inputs()
    files["frozen-stockspec"]["block"] = "load_store_unit"
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "different blocks" in line(output, FROZEN_BAR), output


# RELEASE BARS

NEW_OPTIONS = ("tool-chaincheck", "stockspec-chaincheck", "tool-shifttest", "stockspec-shifttest",
               "stockspec-signoff")
EXISTING_BARS = ("scan length", "setup/func/SS", "setup/func/FF", "hold/func/SS", "hold/func/FF",
                 "DRC", "cell area", FROZEN_BAR)

# The comparative bars on inputs(), as printed before the release bars existed
EXISTING_OUTPUT = """\
scan length        stock 5865.000 um, stockspec 4990.000 um, cut 14.92% (at least 10%), margin +4.92%  met
setup/func/SS      stock 0.030618 ns with 0 failing by 0 ns, tool 0.041200 ns with 0 failing by 0 ns, margin +0.041200 ns, +0 endpoints, +0 ns  met
setup/func/FF      stock 0.464769 ns with 0 failing by 0 ns, tool 0.471000 ns with 0 failing by 0 ns, margin +0.471000 ns, +0 endpoints, +0 ns  met
hold/func/SS       stock 0.009533 ns with 0 failing by 0 ns, tool 0.012000 ns with 0 failing by 0 ns, margin +0.012000 ns, +0 endpoints, +0 ns  met
hold/func/FF       stock -0.035827 ns with 1 failing by 0.03583 ns, tool -0.035827 ns with 1 failing by 0.03583 ns, margin +0.000000 ns, +0 endpoints, +0 ns  met
DRC                stock 2, tool 2 router violations, margin +0  met
cell area          stock 3541.453 um2, tool 3580.000 um2, added +1.09% (at most 2%), margin +0.91%  met
dont-touch cells and SRAM boundary registers unmoved stock 0 of 515 changed, tool 0 of 515 changed, stockspec 0 of 515 changed  met
tool length        stock 5865.000 um, tool 5020.000 um, cut 14.41% (for information)
BARS MET
"""


def release(tmp_path, files, raw=None):
    folder = tmp_path / f"run{len(list(tmp_path.iterdir()))}"
    return bars(files, raw, folder)


def result(output, name):
    text = line(output, name)
    if text[len(name):].lstrip().startswith("not judged, "):
        return "not judged"
    if text.endswith("  met"):
        return "met"
    if text.endswith("  MISSED"):
        return "MISSED"
    raise AssertionError(f"{name} has no result:\n{output}")


def expect(output, changed):
    found = {name: result(output, name) for name in RELEASE_LINES}
    assert found == {name: changed.get(name, "met") for name in RELEASE_LINES}, output


def existing(output):
    return [text for text in output.rstrip().splitlines()
            if not any(text.startswith(f"{name} ") for name in RELEASE_LINES + NEW_LINES)]


def assert_items(text, status, passed, total):
    assert status in text and re.search(rf"\b{passed} of {total}\b", text), text


def judge(tmp_path, change, expected, verdict, raw=None):
    """Judge each branch with one change to its own inputs. expected maps a release bar
    to its result on that branch, and every other release bar must be met."""
    outputs = {}
    for branch in BRANCHES:
        files = inputs()
        change(files, branch)
        options = raw and {f"{branch}-{option}": text for option, text in raw.items()}
        status, output = release(tmp_path, files, options)
        assert_verdict(status, output, verdict)
        expect(output, {f"{bar} {branch}": value for bar, value in expected.items()})
        outputs[branch] = output
    return outputs


def set_option(option, value):
    def change(files, branch):
        files[f"{branch}-{option}"] = value(branch) if callable(value) else value
    return change


def set_check(name, value):
    def change(files, branch):
        report_json = files[f"{branch}-signoff"]
        if value is None:
            del report_json["checks"][name]
            report_json["not_run"].append(name)
            report_json["verdict"] = "PARTIAL"
        else:
            report_json["checks"][name] = value
    return change


def set_status(name, status):
    def change(files, branch):
        files[f"{branch}-signoff"]["checks"][name]["status"] = status
    return change


def set_shift_item(name, status=None, text=None, remove=False):
    def change(files, branch):
        entry = item(files, f"{branch}-signoff", name)
        if remove:
            files[f"{branch}-signoff"]["checks"]["slack"]["items"].remove(entry)
            return
        entry["status"] = status
        if text:
            entry["text"] = text
    return change


def cut_off(text, lines):
    return "\n".join(text.rstrip("\n").splitlines()[:-lines]) + "\n"


# RELEASE BARS MET

def test_release_bars_met(tmp_path):
    status, output = release(tmp_path, inputs())
    assert_verdict(status, output, "BARS MET")
    expect(output, {})
    for branch in BRANCHES:
        chains = line(output, f"chains {branch}")
        assert re.search(rf"\b{CHAINS[branch]} chains\b", chains) and "0 faults" in chains, output
        assert f"{CELLS[branch]} cells, 82 shift cycles" in line(output, f"shift test {branch}"), output
        for name in ("hold/shift/FF", "output_hold/shift/FF"):
            assert SHIFT_HOLD_TEXT[branch, name] in line(output, f"shift hold {branch}"), output
        assert_items(line(output, f"logic equivalence {branch}"), "pass", 6, 6)
        assert_items(line(output, f"legal placement {branch}"), "pass", 4, 4)


def test_release_lines_follow_the_existing_bars_in_order(tmp_path):
    status, output = release(tmp_path, inputs())
    lines = output.rstrip().splitlines()
    assert lines[-1] == "BARS MET" and len(lines) == len(EXISTING_OUTPUT.splitlines()) + 18, output
    position = {}
    for name in RELEASE_LINES:
        text = line(output, name)
        assert text.startswith(f"{name:<18} "), text
        position[name] = lines.index(text)
    last_bar = max(index for index, text in enumerate(lines)
                   if any(text.startswith(f"{bar} ") for bar in EXISTING_BARS))
    assert min(position.values()) > last_bar, output
    for branch in BRANCHES:
        order = [position[f"{bar} {branch}"] for bar in RELEASE_BARS]
        assert order == sorted(order), output
    for bar in RELEASE_BARS:
        assert position[f"{bar} tool"] < position[f"{bar} stockspec"], output


def test_existing_output_is_unchanged(tmp_path):
    golden = EXISTING_OUTPUT.splitlines()
    status, output = release(tmp_path, inputs())
    assert existing(output) == golden, output

    # Release bars missed, among them a shift hold miss that the timing bars must ignore
    files = inputs()
    files["tool-chaincheck"] = chaincheck(CHAINS["tool"], faults=1)
    files["stockspec-shifttest"] = shift_log(CHAINS["stockspec"], CELLS["stockspec"], mismatches=1)
    files["tool-signoff"]["checks"]["equiv"] = signoff_check(EQUIV_ITEMS, failing=("outputs",))
    set_timing(files, "tool-signoff", "hold/shift/FF", -0.4, 90, 6.1)
    files["stockspec-signoff"]["checks"]["placement"] = signoff_check(PLACEMENT_ITEMS, ("legal",))
    status, output = release(tmp_path, files)
    assert_verdict(status, output, "BARS MISSED")
    assert existing(output) == golden[:-1] + ["BARS MISSED"], output

    files = inputs()
    for option in NEW_OPTIONS:
        files[option] = None
    status, output = release(tmp_path, files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert existing(output) == golden[:-1] + ["BARS NOT JUDGED"], output


def test_blank_lines_after_the_verdicts_are_met(tmp_path):
    def change(files, branch):
        files[f"{branch}-chaincheck"] += "\n\n"
        files[f"{branch}-shifttest"] += "\n \n"
    judge(tmp_path, change, {}, "BARS MET")


def test_other_shift_items_do_not_count(tmp_path):
    def change(files, branch):
        items = files[f"{branch}-signoff"]["checks"]["slack"]["items"]
        items.append({"name": "output_hold/shift/SS", "status": "fail",
                      "text": "-0.055484 ns (at least 0), u_r.q[1]$_SDFFE_NN0P_/QN to scan_out[1]; "
                              "1 of 8 endpoints miss, by 0.05548 ns in all"})
        items.append({"name": "hold/shift/TT", "status": "error", "text": "no report"})
    judge(tmp_path, change, {}, "BARS MET")


# RELEASE BARS MISSED

def test_chain_faults_are_missed(tmp_path):
    outputs = judge(tmp_path, set_option("chaincheck", lambda branch: chaincheck(CHAINS[branch], faults=2)),
                    {"chains": "MISSED"}, "BARS MISSED")
    for branch, output in outputs.items():
        chains = line(output, f"chains {branch}")
        assert re.search(rf"\b{CHAINS[branch]} chains\b", chains) and "2 faults" in chains, output


def test_shift_mismatch_is_missed(tmp_path):
    outputs = judge(tmp_path, set_option("shifttest", lambda branch: shift_log(
        CHAINS[branch], CELLS[branch], mismatches=2)), {"shift test": "MISSED"}, "BARS MISSED")
    for branch, output in outputs.items():
        assert f"{CELLS[branch]} cells, 82 shift cycles" in line(output, f"shift test {branch}"), output


def test_shift_failure_without_figures_is_missed(tmp_path):
    scandef_fault = "SCANDEF fault: run c1_2 of chain c1 has no bits\nSHIFT FAIL\n"
    for log in (scandef_fault, lambda branch: cut_off(shift_log(CHAINS[branch], CELLS[branch]), 1)
                + "error: the simulation ended before its last check\nSHIFT FAIL\n"):
        outputs = judge(tmp_path, set_option("shifttest", log), {"shift test": "MISSED"},
                        "BARS MISSED")
        for branch, output in outputs.items():
            text = line(output, f"shift test {branch}")
            assert "simulation ended" not in text and "SCANDEF" not in text, output
            assert f"{CELLS[branch]} cells" not in text, output


def test_equivalence_failure_is_missed(tmp_path):
    outputs = judge(tmp_path, set_check("equiv", signoff_check(EQUIV_ITEMS, failing=("registers",))),
                    {"logic equivalence": "MISSED"}, "BARS MISSED")
    for branch, output in outputs.items():
        assert_items(line(output, f"logic equivalence {branch}"), "fail", 5, 6)


def test_shift_hold_miss_is_missed(tmp_path):
    register = ("-0.004191 ns (at least 0), scan_in[17] to xfer_data_q[425]$_SDFFE_PN0P_/SI; "
                "2 of 15520 endpoints miss, by 0.007203 ns in all")
    output_port = ("-0.061384 ns (at least 0), u_result.capture_q[128]$_SDFFE_NN0P_/QN to "
                   "scan_out[17]; 3 of 78 endpoints miss, by 0.1703 ns in all")
    for name, text in (("hold/shift/FF", register), ("output_hold/shift/FF", output_port)):
        outputs = judge(tmp_path, set_shift_item(name, "fail", text), {"shift hold": "MISSED"},
                        "BARS MISSED")
        for branch, output in outputs.items():
            assert text in line(output, f"shift hold {branch}"), output


def test_illegal_placement_is_missed(tmp_path):
    outputs = judge(tmp_path, set_check("placement", signoff_check(PLACEMENT_ITEMS, failing=("legal",))),
                    {"legal placement": "MISSED"}, "BARS MISSED")
    for branch, output in outputs.items():
        assert_items(line(output, f"legal placement {branch}"), "fail", 3, 4)


# RELEASE BARS NOT JUDGED

def test_chaincheck_not_given_or_unreadable_is_not_judged(tmp_path):
    for value in (None, "missing", "folder", ""):
        judge(tmp_path, set_option("chaincheck", value), {"chains": "not judged"}, "BARS NOT JUDGED")


def test_chaincheck_pass_with_faults_is_not_judged(tmp_path):
    judge(tmp_path, set_option("chaincheck", lambda branch: chaincheck(
        CHAINS[branch], faults=2, verdict="CHAINCHECK PASS")), {"chains": "not judged"},
        "BARS NOT JUDGED")


def test_chaincheck_without_fault_count_is_not_judged(tmp_path):
    judge(tmp_path, set_option("chaincheck", lambda branch: chaincheck(CHAINS[branch]).replace(
        "FAULTS (0)\n", "")), {"chains": "not judged"}, "BARS NOT JUDGED")


def test_chaincheck_without_verdict_is_not_judged(tmp_path):
    for report_text in (lambda branch: chaincheck(CHAINS[branch], verdict=""),
                        lambda branch: cut_off(chaincheck(CHAINS[branch]), 6)):
        judge(tmp_path, set_option("chaincheck", report_text), {"chains": "not judged"},
              "BARS NOT JUDGED")


def test_shift_log_without_verdict_is_not_judged(tmp_path):
    def rerun_killed(branch):
        log = shift_log(CHAINS[branch], CELLS[branch])
        return log + cut_off(log, 2)
    for value in (None, "missing", "", "\n\n", rerun_killed,
                  lambda branch: cut_off(shift_log(CHAINS[branch], CELLS[branch]), 2)):
        judge(tmp_path, set_option("shifttest", value), {"shift test": "not judged"},
              "BARS NOT JUDGED")


def test_signoff_report_not_given_or_unreadable_is_not_judged(tmp_path):
    signoff_bars = {"logic equivalence": "not judged", "shift hold": "not judged",
                    "legal placement": "not judged"}
    for value in (None, "missing"):
        judge(tmp_path, set_option("signoff", value), signoff_bars, "BARS NOT JUDGED")
    judge(tmp_path, lambda files, branch: None, signoff_bars, "BARS NOT JUDGED",
          raw={"signoff": '{"verdict": "PASS", "checks": {'})


def test_equivalence_left_out_or_not_passed_is_not_judged(tmp_path):
    for change in (set_check("equiv", None), set_status("equiv", "error"), set_status("equiv", "n/a")):
        judge(tmp_path, change, {"logic equivalence": "not judged"}, "BARS NOT JUDGED")


def test_shift_hold_without_both_items_is_not_judged(tmp_path):
    for change in (set_check("slack", None),
                   set_shift_item("hold/shift/FF", remove=True),
                   set_shift_item("output_hold/shift/FF", remove=True),
                   set_shift_item("hold/shift/FF", "error"),
                   set_shift_item("output_hold/shift/FF", "n/a")):
        judge(tmp_path, change, {"shift hold": "not judged"}, "BARS NOT JUDGED")


def test_placement_left_out_or_not_passed_is_not_judged(tmp_path):
    for change in (set_check("placement", None), set_status("placement", "error"),
                   set_status("placement", "n/a")):
        judge(tmp_path, change, {"legal placement": "not judged"}, "BARS NOT JUDGED")


def test_branch_without_options_is_not_judged(tmp_path):
    golden = EXISTING_OUTPUT.splitlines()
    for branch in BRANCHES:
        files = inputs()
        for option in ("chaincheck", "shifttest", "signoff"):
            files[f"{branch}-{option}"] = None
        status, output = release(tmp_path, files)
        assert_verdict(status, output, "BARS NOT JUDGED")
        expect(output, {f"{bar} {branch}": "not judged" for bar in RELEASE_BARS})
        if branch == "stockspec":
            assert existing(output) == golden[:-1] + ["BARS NOT JUDGED"], output


def test_missed_and_not_judged_release_bars_are_not_judged(tmp_path):
    files = inputs()
    files["tool-chaincheck"] = chaincheck(CHAINS["tool"], faults=3)
    files["stockspec-shifttest"] = "missing"
    status, output = release(tmp_path, files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    expect(output, {"chains tool": "MISSED", "shift test stockspec": "not judged"})


def test_malformed_signoff_report_is_not_judged(tmp_path):
    def equiv_text(files, branch):
        files[f"{branch}-signoff"]["checks"]["equiv"] = "pass"

    def items_by_name(files, branch):
        slack = files[f"{branch}-signoff"]["checks"]["slack"]
        slack["items"] = {entry["name"]: entry for entry in slack["items"]}

    def placement_list(files, branch):
        files[f"{branch}-signoff"]["checks"]["placement"] = ["pass"]

    for change in (equiv_text, items_by_name, placement_list):
        for branch in BRANCHES:
            files = inputs()
            change(files, branch)
            status, output = release(tmp_path, files)
            assert_verdict(status, output, "BARS NOT JUDGED")


# PROVENANCE

PROVENANCE_OPTIONS = {"tool": ("tool-length", "tool-signoff", "frozen-tool", "tool-chaincheck",
                               "tool-shifttest", "tool-borrow"),
                      "stockspec": ("stockspec-length", "stockspec-signoff", "frozen-stockspec",
                                    "stockspec-chaincheck", "stockspec-shifttest", "stockspec-borrow")}


def test_rebuilt_final_database_is_not_judged():
    # The tool branch's final database changed after every result was taken from it.
    def rebuild(where):
        (where / "final" / "tool.odb").write_text("tool final database, routed again\n")
    status, output = bars(inputs(), tamper=rebuild)
    assert_verdict(status, output, "BARS NOT JUDGED")
    for name in ("setup/func/SS", "DRC", "cell area", FROZEN_BAR, "tool length", "chains tool",
                 "shift test tool", "logic equivalence tool", "setup without borrow tool",
                 "max slew tool"):
        assert "not judged" in line(output, name) and "is stale" in line(output, name), output
    assert re.search(r"sha256 [0-9a-f]{64}, present sha256 [0-9a-f]{64}", line(output, "DRC")), output
    assert line(output, "scan length").endswith("  met"), output
    assert line(output, "chains stockspec").endswith("  met"), output


def test_result_of_another_database_is_not_judged():
    # The stamp names a database that is not the branch's final one, as when a
    # result is left over from an earlier run.
    def other(where):
        old = where / "final" / "old_stockspec.odb"
        old.write_text("stockspec final database of an earlier run\n")
        stamp.write(where / "stockspec-length" / "inputs.json", stamp.take([("database", old)]))
    status, output = bars(inputs(), tamper=other)
    assert_verdict(status, output, "BARS NOT JUDGED")
    text = line(output, "scan length")
    assert "was not made from the final database" in text and "stockspec.odb sha256" in text, output
    assert line(output, "DRC").endswith("  met"), output


def test_result_without_stamp_is_not_judged():
    for option in PROVENANCE_OPTIONS["tool"] + ("stock-signoff",):
        def remove(where, option=option):
            folder = where / option
            stamps = list(folder.rglob("inputs.json"))
            assert len(stamps) == 1, stamps
            stamps[0].unlink()
        status, output = bars(inputs(), tamper=remove)
        assert_verdict(status, output, "BARS NOT JUDGED")
        assert "has no inputs.json" in output, (option, output)


def test_malformed_stamp_is_not_judged():
    def garble(where):
        (where / "tool-chaincheck" / "inputs.json").write_text('{"inputs": [{"role": "database"}]}')
        (where / "stock-length" / "inputs.json").write_text("not json")
    status, output = bars(inputs(), tamper=garble)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "malformed entry" in line(output, "chains tool"), output
    assert "is not JSON" in line(output, "scan length"), output


def test_stamp_without_database_is_not_judged():
    def netlist_only(where):
        stamp.write(where / "tool-signoff" / "inputs.json",
                    stamp.take([("synth", where / "final" / "start.odb")]))
    status, output = bars(inputs(), tamper=netlist_only)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "records no database" in line(output, "DRC"), output


def test_missing_final_option_is_not_judged():
    with tempfile.TemporaryDirectory() as folder:
        finals = {branch: Path(folder) / "final" / f"{branch}.odb" for branch in ("stock", "tool")}
        status, output = bars(inputs(), folder=folder, finals=finals)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "--final stockspec=DB was not given" in line(output, "chains stockspec"), output
    assert line(output, "chains tool").endswith("  met"), output


def test_missing_final_database_is_not_judged():
    def remove(where):
        (where / "final" / "stock.odb").unlink()
    status, output = bars(inputs(), tamper=remove)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "the stock final database" in line(output, "DRC") and "is missing" in line(output, "DRC")


def test_bad_final_option_is_not_judged():
    status, output = bars(inputs(), finals={"tool": "a.odb", "stock": "b.odb", "other": "c.odb"})
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "--final other=c.odb: expected one BRANCH=DB" in output, output


def test_recorded_input_gone_is_not_judged():
    def remove(where):
        (where / "final" / "start.odb").unlink()
    status, output = bars(inputs(), tamper=remove)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "its start is gone" in line(output, FROZEN_BAR), output


def test_frozen_results_of_different_start_databases_are_not_judged():
    def other_start(where):
        start = where / "final" / "start_again.odb"
        start.write_text("start database, rebuilt\n")
        stamp.write(where / "frozen-tool" / "inputs.json",
                    stamp.take([("start", start), ("database", where / "final" / "tool.odb")]))
    status, output = bars(inputs(), tamper=other_start)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "read different start databases" in line(output, FROZEN_BAR), output


def test_shift_test_of_another_netlist_is_not_judged():
    # The netlist was written again from another database after the shift test.
    def rewrite(where):
        netlist = where / "final" / "tool.v"
        netlist.write_text("module vector_unit (); // tool, rewritten\nendmodule\n")
        stamp.write(Path(f"{netlist}.inputs.json"),
                    stamp.take([("database", where / "final" / "tool.odb"), ("netlist", netlist)]))
    status, output = bars(inputs(), tamper=rewrite)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "is stale: inputs.json records netlist" in line(output, "shift test tool"), output
    assert line(output, "shift test stockspec").endswith("  met"), output


def test_netlist_from_another_database_is_not_judged():
    def other(where):
        netlist = where / "final" / "stockspec.v"
        stamp.write(Path(f"{netlist}.inputs.json"),
                    stamp.take([("database", where / "final" / "stock.odb"), ("netlist", netlist)]))
    status, output = bars(inputs(), tamper=other)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "was not made from the final database" in line(output, "shift test stockspec"), output


def test_netlist_without_stamp_is_not_judged():
    def remove(where):
        Path(f"{where / 'final' / 'tool.v'}.inputs.json").unlink()
    status, output = bars(inputs(), tamper=remove)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "so its database is unknown" in line(output, "shift test tool"), output


def test_netlist_stamp_named_without_suffix_is_read():
    def rename(where):
        netlist = where / "final" / "tool.v"
        Path(f"{netlist}.inputs.json").rename(netlist.with_suffix(".inputs.json"))
    status, output = bars(inputs(), tamper=rename)
    assert_verdict(status, output, "BARS MET")


# ELECTRICAL

def test_electrical_bars_met():
    status, output = bars(inputs())
    assert_verdict(status, output, "BARS MET")
    for branch in BRANCHES:
        text = line(output, f"max slew {branch}")
        assert text.endswith("  met") and "stock 1 pins over" in text and "6 items" in text, output
        assert "u_c.q[2]$_SDFFE_PN0P_/SI 0.328 ns (at most 0.32) in slew/func/SS" in text, output
        assert line(output, f"max capacitance {branch}").endswith("  met"), output


def test_more_slew_misses_than_stock_are_missed():
    files = inputs()
    set_electrical(files, "tool-signoff", "slew/func/SS", 2, 0.325)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MISSED")
    assert line(output, "max slew tool").endswith("worse in slew/func/SS  MISSED"), output
    assert line(output, "max slew stockspec").endswith("  met"), output


def test_worse_slew_than_stock_is_missed():
    # One pin over in both, but further over its limit
    files = inputs()
    set_electrical(files, "stockspec-signoff", "slew/func/SS", 1, 0.35)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MISSED")
    assert line(output, "max slew stockspec").endswith("  MISSED"), output


def test_slew_miss_where_stock_meets_is_missed():
    files = inputs()
    set_electrical(files, "tool-signoff", "slew/shift/FF", 1, 0.321)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MISSED")
    assert "worse in slew/shift/FF" in line(output, "max slew tool"), output


def test_capacitance_miss_is_missed():
    files = inputs()
    set_electrical(files, "tool-signoff", "capacitance/func/TT", 3, 52.1)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MISSED")
    assert line(output, "max capacitance tool").endswith("  MISSED"), output
    assert "3 pins over" in line(output, "max capacitance tool"), output
    assert line(output, "max slew tool").endswith("  met"), output


def test_smaller_margin_within_the_limit_is_met():
    files = inputs()
    set_electrical(files, "tool-signoff", "capacitance/func/SS", 0, 45.9)
    set_electrical(files, "tool-signoff", "slew/func/SS", 1, 0.328)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MET")


def test_electrical_check_left_out_is_not_judged():
    files = inputs()
    del files["tool-signoff"]["checks"]["electrical"]
    status, output = bars(files)
    assert_verdict(status, output, "BARS NOT JUDGED")
    assert "has no electrical check" in line(output, "max slew tool"), output
    assert line(output, "max slew stockspec").endswith("  met"), output


def test_electrical_items_that_cannot_be_judged_are_not_judged():
    def without_slew(files):
        items = files["stockspec-signoff"]["checks"]["electrical"]["items"]
        items[:] = [entry for entry in items if not entry["name"].startswith("slew/")]

    def one_session_less(files):
        items = files["tool-signoff"]["checks"]["electrical"]["items"]
        items[:] = [entry for entry in items if entry["name"] != "capacitance/shift/TT"]

    def in_error(files):
        files["tool-signoff"]["checks"]["electrical"]["items"][0]["status"] = "error"

    def unread(files):
        files["stock-signoff"]["checks"]["electrical"]["items"][1]["text"] = "no report"

    def status_against_count(files):
        files["tool-signoff"]["checks"]["electrical"]["items"][2]["status"] = "fail"

    cases = ((without_slew, "max slew stockspec", "has no slew items"),
             (one_session_less, "max capacitance tool", "other modes or corners"),
             (in_error, "max slew tool", "has status error"),
             (unread, "max capacitance tool", "cannot read electrical item"),
             (status_against_count, "max slew tool", "is fail with 0 pins over"))
    for change, name, message in cases:
        files = inputs()
        change(files)
        status, output = bars(files)
        assert_verdict(status, output, "BARS NOT JUDGED")
        assert "not judged" in line(output, name) and message in line(output, name), output


# SETUP WITHOUT BORROWING

def test_borrowing_branch_is_judged_without_its_borrow():
    # The tool's latches borrow, so sign-off's worst setup slack is 0. Without
    # them its worst endpoint has 18.5 ps.
    files = inputs()
    set_timing(files, "tool-signoff", "setup/func/SS", 0.0, 0, 0)
    files["tool-borrow"] = borrow(0.0, 0.0185, 0.0455, "u_lockup_p0_c3", 7)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MET")
    text = line(output, "setup without borrow tool")
    assert "tool 0.018500 ns at" in text and "0.045500 ns at u_lockup_p0_c3, 7 pins" in text, output
    assert "stock 0.030618 ns" in text and "margin +0.018500 ns" in text, output


def test_worse_setup_without_borrow_is_missed():
    files = inputs()
    set_timing(files, "tool-signoff", "setup/func/SS", 0.0, 0, 0)
    files["tool-borrow"] = borrow(0.0, -0.0021, 0.12, "u_lockup_p0_c3", 7)
    status, output = bars(files)
    assert_verdict(status, output, "BARS MISSED")
    assert line(output, "setup without borrow tool").endswith("  MISSED"), output
    assert line(output, "setup/func/SS").endswith("  met"), output


def test_negative_setup_no_worse_than_stock_is_met():
    files = inputs()
    set_timing(files, "stock-signoff", "setup/func/SS", -0.01, 3, 0.02)
    set_timing(files, "stockspec-signoff", "setup/func/SS", -0.004, 1, 0.004)
    status, output = bars(files)
    assert line(output, "setup without borrow stockspec").endswith("  met"), output
    assert "margin +0.006000 ns" in line(output, "setup without borrow stockspec"), output


def test_missing_borrow_result_is_not_judged():
    for value in ("missing", None):
        files = inputs()
        files["stockspec-borrow"] = value
        status, output = bars(files)
        assert_verdict(status, output, "BARS NOT JUDGED")
        assert "not judged" in line(output, "setup without borrow stockspec"), output
        assert line(output, "setup without borrow tool").endswith("  met"), output
    files = inputs()
    files["stock-borrow"] = "missing"
    status, output = bars(files)
    for branch in BRANCHES:
        assert "--stock-borrow" in line(output, f"setup without borrow {branch}"), output


def test_borrow_result_that_cannot_be_judged_is_not_judged():
    def other_corner(files):
        files["tool-borrow"]["corner"] = "FF"

    def other_format(files):
        files["tool-borrow"] = length(5020.0)

    def disagrees_with_signoff(files):
        files["tool-borrow"]["worst_slack_ns"] = 0.0402

    def latch_without_count(files):
        files["tool-borrow"]["borrow_latch"] = "u_lockup_p0_c3"

    def no_figure(files):
        del files["tool-borrow"]["setup_slack_ns"]

    cases = ((other_corner, "times mode func at FF"), (other_format, "is not a borrow result"),
             (disagrees_with_signoff, "setup_slack_func_SS_ns 0.0412 ns"),
             (latch_without_count, "counts 0 borrowing pins"), (no_figure, "no figure setup_slack_ns"))
    for change, message in cases:
        files = inputs()
        change(files)
        status, output = bars(files)
        assert_verdict(status, output, "BARS NOT JUDGED")
        assert message in line(output, "setup without borrow tool"), output


def with_folder(function):
    """Give a test that takes tmp_path a folder of its own when it runs without pytest."""
    if "tmp_path" not in inspect.signature(function).parameters:
        return function

    def run():
        with tempfile.TemporaryDirectory() as folder:
            function(Path(folder))
    return run


if __name__ == "__main__":
    # make's bars target also runs the tests of the two tools whose files bars
    # reads besides the judging outputs: the stamps and the borrow results.
    import test_borrow
    import test_stamp
    failed = [run_tests({name: with_folder(value) for name, value in vars(module).items()
                         if name.startswith("test_") and callable(value)})
              for module in (test_stamp, test_borrow, sys.modules[__name__])]
    sys.exit(max(failed))
