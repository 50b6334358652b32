import inspect
import json
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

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
    }
    for branch in BRANCHES:
        files[f"{branch}-chaincheck"] = chaincheck(CHAINS[branch])
        files[f"{branch}-shifttest"] = shift_log(CHAINS[branch], CELLS[branch])
    for (branch, name), text in SHIFT_HOLD_TEXT.items():
        item(files, f"{branch}-signoff", name)["text"] = text
    return files


def bars(files, raw=None, folder=None):
    """Run the checker. None leaves an option out, "missing" names a file that is not
    there, "folder" names a directory, raw writes an option's text as it is, and other
    text is written as a report or log."""
    with tempfile.TemporaryDirectory() as scratch:
        where = Path(folder or scratch)
        where.mkdir(parents=True, exist_ok=True)
        arguments = []
        for option, data in files.items():
            if data is None:
                continue
            path = where / (f"{option}.txt" if isinstance(data, str) else f"{option}.json")
            if raw and option in raw:
                path.write_text(raw[option])
            elif data == "folder":
                path.mkdir()
            elif isinstance(data, str):
                if data != "missing":
                    path.write_text(data)
            else:
                path.write_text(json.dumps(data, indent=1))
            arguments += [f"--{option}", path]
        status, output = tool("bars", *arguments)
    return status, output


BRANCHES = ("tool", "stockspec")
RELEASE_BARS = ("chains", "shift test", "logic equivalence", "shift hold", "legal placement")
RELEASE_LINES = [f"{bar} {branch}" for branch in BRANCHES for bar in RELEASE_BARS]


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
            if not any(text.startswith(f"{name} ") for name in RELEASE_LINES)]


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
    assert lines[-1] == "BARS MET" and len(lines) == len(EXISTING_OUTPUT.splitlines()) + 10, output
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


def with_folder(function):
    """Give a test that takes tmp_path a folder of its own when it runs without pytest."""
    if "tmp_path" not in inspect.signature(function).parameters:
        return function

    def run():
        with tempfile.TemporaryDirectory() as folder:
            function(Path(folder))
    return run


if __name__ == "__main__":
    sys.exit(run_tests({name: with_folder(value) if name.startswith("test_") else value
                        for name, value in globals().items()}))
