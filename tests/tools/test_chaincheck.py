import shutil
import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools" / "chaincheck"))

import chaincheck                                                   # noqa: E402
import firststage                                                   # noqa: E402
import scanspec                                                     # noqa: E402
from judging import (CASE, FLOATING_BEFORE_SEGMENT, LIBERTY, WORK, assert_stamped,   # noqa: E402
                     database, run_tests, segment_case, tool, touching, variant_text)


def check(db, name, sdc=CASE / "test_mode.sdc", spec=CASE / "scan.toml",
          scandef=CASE / "scan.def", func_sdc=None):
    functional = [] if func_sdc is None else ["--func-sdc", func_sdc]
    return tool("chaincheck", "--db", db, "--liberty", *LIBERTY, "--sdc", sdc, "--spec", spec,
                "--scandef", scandef, "--out", WORK / f"chaincheck_{name}", *functional)


def expect_fault(status, output, tag):
    assert status == 1, f"status {status}, expected 1:\n{output}"
    assert output.rstrip().endswith("CHAINCHECK FAIL"), output
    assert f"[{tag}]" in output, f"no [{tag}] fault:\n{output}"


# GOOD BLOCK

def test_hand_stitched_block_passes():
    status, output = check(database(), "good")
    assert status == 0, output
    assert output.rstrip().endswith("CHAINCHECK PASS"), output
    assert "3 between clock source points, 3 latches judged" in output, output
    assert "synchronizer first stages not checked: no functional SDC" in output, output
    assert_stamped(WORK / "chaincheck_good", database=database(), test_sdc=CASE / "test_mode.sdc",
                   spec=CASE / "scan.toml", scandef=CASE / "scan.def")


def test_database_changed_while_read_is_not_a_pass():
    copy = WORK / "judge_touched.odb"
    shutil.copy(database(), copy)
    status, output = tool("chaincheck", "--db", copy, "--liberty", *LIBERTY, "--sdc",
                          CASE / "test_mode.sdc", "--spec", CASE / "scan.toml", "--scandef",
                          CASE / "scan.def", "--out", WORK / "chaincheck_touched",
                          "--openroad", touching("openroad", copy))
    assert status == 2 and output.rstrip().endswith("CHAINCHECK FAIL"), output
    assert "changed while it was read" in output, output
    assert not (WORK / "chaincheck_touched" / "inputs.json").exists()


# PLANTED NETLIST FAULTS

def test_missing_latch():
    status, output = check(database("no_latch"), "no_latch")
    expect_fault(status, output, "missing-latch")
    assert "a3 (mux_a/Y, rise) -> b1 (mux_b/Y, rise)" in output, output


def test_rising_to_falling_hop():
    status, output = check(database("rise_fall"), "rise_fall")
    expect_fault(status, output, "rise-fall")
    assert "a2 (mux_a/Y, rise) -> a3 (mux_a/Y, fall)" in output, output


def test_latch_of_wrong_phase():
    status, output = check(database("latch_phase"), "latch_phase")
    expect_fault(status, output, "latch-phase")


def test_latch_on_the_capturing_clock():
    status, output = check(database("latch_clock"), "latch_clock")
    expect_fault(status, output, "latch-clock")


def test_latch_between_flops_of_one_clock():
    status, output = check(database("extra_latch"), "extra_latch")
    expect_fault(status, output, "latch")


def test_broken_chain():
    status, output = check(database("broken"), "broken")
    expect_fault(status, output, "broken")
    expect_fault(status, output, "coverage")


def test_forked_chain():
    status, output = check(database("fork"), "fork")
    expect_fault(status, output, "fork")


# SPECIFICATION AND SCANDEF

def test_chain_over_maxbits():
    spec = variant_text(CASE / "scan.toml", [('scan_out = "scan_out[1]"\nmaxbits = 5',
                                              'scan_out = "scan_out[1]"\nmaxbits = 3')],
                        "scan_maxbits.toml")
    status, output = check(database(), "maxbits", spec=spec)
    expect_fault(status, output, "maxbits")


def test_ordered_segment_out_of_order():
    spec = variant_text(CASE / "scan.toml", [('["a2", "a3"]', '["a3", "a2"]')],
                        "scan_ordered.toml")
    status, output = check(database(), "ordered", spec=spec)
    expect_fault(status, output, "ordered")


def test_scandef_with_flops_swapped_between_chains():
    scandef = variant_text(CASE / "scan.def", [("af1 ( IN SI )", "TEMP ( IN SI )"),
                                               ("b2 ( IN SI )", "af1 ( IN SI )"),
                                               ("TEMP ( IN SI )", "b2 ( IN SI )")],
                           "scan_swapped.def")
    status, output = check(database(), "scandef_swap", scandef=scandef)
    expect_fault(status, output, "scandef")


def test_scandef_run_mixing_domains():
    scandef = variant_text(CASE / "scan.def", [("PARTITION p0_4_rise", "PARTITION p0_3_rise")],
                           "scan_domains.def")
    status, output = check(database(), "scandef_domains", scandef=scandef)
    expect_fault(status, output, "scandef")
    assert "mixes domains" in output, output


def test_scandef_run_labelled_with_the_other_edge():
    scandef = variant_text(CASE / "scan.def", [("PARTITION p0_4_rise", "PARTITION p0_4_fall")],
                           "scan_edge_label.def")
    status, output = check(database(), "scandef_edge", scandef=scandef)
    expect_fault(status, output, "scandef")
    assert "PARTITION p0_4_fall holds flops that capture on the rise edge" in output, output


# SEGMENT RUNS

def check_segment_case(name, replacements=()):
    spec, scandef = segment_case(f"segment_{name}", replacements)
    return check(database(), f"segment_{name}", spec=spec, scandef=scandef)


def test_segment_run_after_a_fixed_stop_passes():
    status, output = check_segment_case("fixed_stop")
    assert status == 0, output
    assert output.rstrip().endswith("CHAINCHECK PASS"), output


def test_segment_run_after_a_floating_run_passes():
    status, output = check_segment_case("floating", FLOATING_BEFORE_SEGMENT)
    assert status == 0, output


def test_flop_listed_in_two_runs():
    status, output = check_segment_case("twice", FLOATING_BEFORE_SEGMENT + [
        ("  + ORDERED\n      c2_si_inv", "  + ORDERED\n      c1 ( IN SI ) ( OUT QN )\n      c2_si_inv")])
    expect_fault(status, output, "scandef")
    assert "c1 is listed again" in output, output


def test_segment_run_naming_the_wrong_neighbour():
    status, output = check_segment_case("neighbour", [("  + START c1 QN", "  + START af1 QN")])
    expect_fault(status, output, "scandef")
    assert "START af1 is not the flop just before the run" in output, output


def test_latch_listed_ahead_of_its_hop():
    status, output = check_segment_case("latch_place", [
        ("      c2_si_inv ( IN A ) ( BITS 0 )\n      c2 ( OUT QN )\n      l2 ( IN D ) ( OUT Q ) ( BITS 0 )",
         "      l2 ( IN D ) ( OUT Q ) ( BITS 0 )\n      c2_si_inv ( IN A ) ( BITS 0 )\n      c2 ( OUT QN )")])
    expect_fault(status, output, "scandef")
    assert "l2 is not on the netlist's hop" in output, output


def test_latch_listed_with_a_bit():
    status, output = check_segment_case("latch_bits", [("l2 ( IN D ) ( OUT Q ) ( BITS 0 )",
                                                        "l2 ( IN D ) ( OUT Q )")])
    expect_fault(status, output, "scandef")
    assert "l2 holds no bit but is not listed with BITS 0" in output, output


def test_inverter_left_out_of_a_segment_run():
    status, output = check_segment_case("inverter", [
        ("      c2_si_inv ( IN A ) ( BITS 0 )\n      c2 ( OUT QN )", "      c2 ( IN SI ) ( OUT QN )")])
    expect_fault(status, output, "scandef")
    assert "inverter c2_si_inv ahead of c2 is not listed" in output, output


def test_segment_split_over_runs():
    spec, _ = segment_case("segment_split")
    status, output = check(database(), "segment_split", spec=spec)
    expect_fault(status, output, "scandef")
    assert "ORDERED segment cross is split over runs c0_2, c0_3" in output, output


def test_lockup_latch_left_out_of_the_scandef():
    scandef = variant_text(CASE / "scan.def", [("  + STOP l3 D ;", "  + STOP b1 SI ;"),
                                               ("  + START l3 Q\n  + FLOATING\n      b1 ( IN SI ) ( OUT QN )\n",
                                                "  + START b1 QN\n  + FLOATING\n")],
                           "scan_no_latch.def")
    status, output = check(database(), "scandef_latch", scandef=scandef)
    expect_fault(status, output, "scandef")
    assert "lockup latch l3 is not in the SCANDEF" in output, output


# RUN ACCOUNTING

def views(*ends):
    """Runs of one tester chain as (start, stop, listed flops, segment)."""
    return [chaincheck.RunView(None, number, segment, start, stop, list(flops))
            for number, (start, stop, flops, segment) in enumerate(ends, 1)]


def domains(table):
    return lambda flop: table.get(flop)


def test_fixed_boundary_counts_each_end_in_its_own_run():
    runs = views((("port", "si"), ("flop", "f3"), ["f1", "f2"], None),
                 (("flop", "r1"), ("port", "so"), ["r2"], None))
    chaincheck.assign_bits(runs, {"f1", "f2", "r2"}, domains({}))
    assert [sorted(r.bits) for r in runs] == [["f1", "f2", "f3"], ["r1", "r2"]]


def test_flop_named_by_two_runs_counts_once_in_its_domain():
    table = {"f1": ("clk", "fall"), "x": ("clk", "fall"), "r1": ("clk", "rise")}
    runs = views((("port", "si"), ("flop", "x"), ["f1"], None),
                 (("flop", "x"), ("port", "so"), ["r1"], None))
    chaincheck.assign_bits(runs, {"f1", "r1"}, domains(table))
    assert [sorted(r.bits) for r in runs] == [["f1", "x"], ["r1"]]
    table["x"] = ("clk", "rise")
    chaincheck.assign_bits(runs, {"f1", "r1"}, domains(table))
    assert [sorted(r.bits) for r in runs] == [["f1"], ["r1", "x"]]


def test_segment_run_ends_only_name_neighbours():
    runs = views((("port", "si"), ("flop", "f2"), ["f1"], None),
                 (("flop", "f2"), ("flop", "r1"), ["s1", "s2"], "seg"),
                 (("flop", "r1"), ("port", "so"), ["r2"], None))
    chaincheck.assign_bits(runs, {"f1", "s1", "s2", "r2"}, domains({}))
    assert [sorted(r.bits) for r in runs] == [["f1", "f2"], ["s1", "s2"], ["r1", "r2"]]


def segment_faults(sections, ends):
    """check_segments on one run holding segment s = [x, s1, s2] after its fixed START x."""
    partition = scanspec.Partition("p0", [], True, ordered=[("s", ["x", "s1", "s2"])])
    design = SimpleNamespace(spec=SimpleNamespace(partitions=[partition]),
                             netlist=SimpleNamespace(instance=lambda name: name),
                             is_scan_flop=lambda name: True)
    run = scanspec.Run("c0_1", "p0_1_rise", 10, (None, "si"), (None, "so"),
                       [(kind, [scanspec.Element(name, "SI", "QN") for name in names])
                        for kind, names in sections])
    listed = [name for _, names in sections for name in names]
    view = chaincheck.RunView(run, 1, None, ("flop", "x"), ("port", "so"), listed)
    view.bits = listed + ends
    faults = chaincheck.Faults()
    traced = SimpleNamespace(chain=SimpleNamespace(name="c0", partition="p0"))
    chaincheck.check_segments(design, [view], traced, faults)
    return faults.items.get("scandef", [])


def test_segment_into_a_fixed_start_is_kept_whole():
    assert segment_faults([("ORDERED", ["s1", "s2"])], ["x"]) == []


def test_segment_into_a_fixed_start_beside_a_floating_flop():
    # A reorder may put f between x and s1.
    found = segment_faults([("FLOATING", ["f"]), ("ORDERED", ["s1", "s2"])], ["x"])
    assert len(found) == 1 and "goes on into the run's fixed x" in found[0], found


# FAILURES TO RUN

def test_missing_file_is_not_a_pass():
    status, output = check(database(), "missing", scandef=WORK / "no_such.def")
    assert status == 2 and output.rstrip().endswith("CHAINCHECK FAIL"), output


def test_malformed_scandef_is_not_a_pass():
    scandef = variant_text(CASE / "scan.def", [("+ STOP PIN scan_out[1] ;", "+ STOP")],
                           "scan_truncated.def")
    status, output = check(database(), "truncated", scandef=scandef)
    assert status == 2 and "error:" in output, output


def test_sdc_without_shift_clock_is_not_a_pass():
    sdc = variant_text(CASE / "test_mode.sdc", [("[get_ports scan_clk]", "[get_ports clk]")],
                       "no_shift_clock.sdc")
    status, output = check(database(), "no_clock", sdc=sdc)
    assert status == 2 and "no clock is defined on the shift clock port" in output, output


def test_forwarded_clock_on_an_output_port_passes():
    # A generated clock whose source is a port, as the vector unit's
    # clk_half_out in shift mode, belongs to no clock gate.
    db = database()
    sdc = variant_text(CASE / "test_mode.sdc", [(
        "create_clock -name scan_clk -period 10000 [get_ports scan_clk]\n",
        "create_clock -name scan_clk -period 10000 [get_ports scan_clk]\n"
        "create_generated_clock -name dout_clk -source [get_ports scan_clk] -master_clock scan_clk "
        "-divide_by 1 [get_ports dout]\n")], "forwarded_clock.sdc")
    status, output = check(db, "forwarded_clock", sdc=sdc)
    assert status == 0, output
    assert output.rstrip().endswith("CHAINCHECK PASS"), output


# SYNCHRONIZER FIRST STAGES
# In functional mode all three clock muxes of the hand-stitched block pass
# clk, so its own SDC has no first stage. A clock of its own on mux_c makes
# c1 (D from af1) and a1 (D from c2) first stages, and a1 ends chain c0. An
# asynchronous din makes af1 and a2 first stages, and af1 launches into the
# lockup latch l1.
FUNCTIONAL_SDC = """\
# CORE CLOCK
create_clock -name clk -period 1000 [get_ports clk]

# INPUTS AND OUTPUTS
set_input_delay 100 -clock clk [get_ports {din test_mode scan_en scan_in[*]}]
set_output_delay 100 -clock clk [get_ports {dout scan_out[*]}]
"""
CORE_CLOCK = "create_clock -name clk -period 1000 [get_ports clk]\n"
TIMED_INPUTS = "set_input_delay 100 -clock clk [get_ports {din test_mode scan_en scan_in[*]}]\n"
OWN_CLOCK = CORE_CLOCK + "create_clock -name clk_c -period 1000 [get_pins mux_c/Y]\n"


def functional_sdc(name, replacements=()):
    WORK.mkdir(parents=True, exist_ok=True)
    (WORK / "functional.sdc").write_text(FUNCTIONAL_SDC)
    return variant_text(WORK / "functional.sdc", replacements, f"functional_{name}.sdc")


def first_stages(name):
    rows = [line.split("\t") for line in
            (WORK / f"chaincheck_{name}" / "first_stages.tsv").read_text().splitlines()]
    return {row[1] for row in rows if row[0] == "first"}


def test_block_clock_gives_no_first_stage():
    status, output = check(database(), "func_block", func_sdc=functional_sdc("block"))
    assert status == 0 and output.rstrip().endswith("CHAINCHECK PASS"), output
    assert "0 synchronizer first stages among 8 scan flops, 0 undecided, functional master " \
           "clocks clk" in output, output
    assert_stamped(WORK / "chaincheck_func_block", database=database(), test_sdc=CASE / "test_mode.sdc",
                   spec=CASE / "scan.toml", scandef=CASE / "scan.def", func_sdc=functional_sdc("block"))


def test_chain_ending_on_a_first_stage():
    sdc = functional_sdc("own_clock", [(CORE_CLOCK, OWN_CLOCK)])
    status, output = check(database(), "func_own_clock", func_sdc=sdc)
    expect_fault(status, output, "first-stage")
    assert "FAULTS (1)\n" in output, output
    assert "chain c0: ends on synchronizer first stage a1 (D from c2 of clk_c)" in output, output
    assert "2 synchronizer first stages among 8 scan flops" in output, output
    assert first_stages("func_own_clock") == {"a1", "c1"}


ASYNCHRONOUS_DIN = {
    "no_delay": [(TIMED_INPUTS, TIMED_INPUTS.replace("din ", ""))],
    "false_path": [(TIMED_INPUTS, TIMED_INPUTS + "set_false_path -setup -from [get_ports din]\n")],
    "max_delay": [(TIMED_INPUTS, TIMED_INPUTS + "set_max_delay 400 -from [get_ports din] "
                                                "-to [get_pins af1/D]\n")],
}


def test_first_stage_into_a_lockup_latch():
    for name, replacements in ASYNCHRONOUS_DIN.items():
        status, output = check(database(), f"func_{name}",
                               func_sdc=functional_sdc(name, replacements))
        expect_fault(status, output, "first-stage")
        assert "FAULTS (1)\n" in output, f"{name}:\n{output}"
        assert "chain c0: synchronizer first stage af1 (D from asynchronous input din) launches " \
               "into lockup latch l1" in output, f"{name}:\n{output}"
        assert first_stages(f"func_{name}") == {"af1", "a2"}, name


def test_hold_false_path_leaves_the_input_timed():
    sdc = functional_sdc("hold_path", [(TIMED_INPUTS, TIMED_INPUTS
                                        + "set_false_path -hold -from [get_ports din]\n"
                                        + "set_multicycle_path 2 -from [get_ports din]\n")])
    status, output = check(database(), "func_hold_path", func_sdc=sdc)
    assert status == 0 and "0 synchronizer first stages" in output, output


def test_bounds_between_clocks_flag_no_input():
    # OpenSTA starts a path from a clock at every input that the clock times,
    # din among them.
    bounds = ("set_max_delay 500 -from [get_clocks clk] -to [get_clocks clk_c]\n"
              "set_max_delay 500 -from [get_clocks clk_c] -to [get_clocks clk]\n"
              "set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_c]\n"
              "set_clock_groups -asynchronous -allow_paths -group clk -group clk_c\n")
    sdc = functional_sdc("clock_bounds", [(CORE_CLOCK, OWN_CLOCK), (TIMED_INPUTS, TIMED_INPUTS + bounds)])
    status, output = check(database(), "func_clock_bounds", func_sdc=sdc)
    expect_fault(status, output, "first-stage")
    assert "FAULTS (1)\n" in output and "ends on synchronizer first stage a1" in output, output
    assert first_stages("func_clock_bounds") == {"a1", "c1"}


GENERATED = {
    "from_port": "create_generated_clock -name clk_c -source [get_ports clk] -divide_by 2 "
                 "[get_pins mux_c/Y]\n",
    "inferred_master": "create_generated_clock -name clk_a -source [get_ports clk] -divide_by 1 "
                       "[get_pins mux_a_inv/Y]\n"
                       "create_generated_clock -name clk_c -source [get_pins mux_a_inv/Y] "
                       "-divide_by 2 [get_pins mux_c/Y]\n",
    "named_master": "create_generated_clock -name clk_a -source [get_ports clk] -divide_by 1 "
                    "[get_pins mux_a_inv/Y]\n"
                    "create_generated_clock -name clk_c -source [get_pins mux_a_inv/Y] "
                    "-master_clock clk_a -divide_by 2 [get_pins mux_c/Y]\n",
}


def test_generated_clocks_count_as_their_master():
    for name, lines in GENERATED.items():
        sdc = functional_sdc(f"generated_{name}", [(CORE_CLOCK, CORE_CLOCK + lines)])
        status, output = check(database(), f"func_generated_{name}", func_sdc=sdc)
        assert status == 0, f"{name}:\n{output}"
        assert "0 synchronizer first stages among 8 scan flops, 0 undecided, functional master " \
               "clocks clk from" in output, f"{name}:\n{output}"


# problem: (replacements, status, part of the output)
BAD_FUNCTIONAL_SDC = {
    "unreadable": ([(CORE_CLOCK, CORE_CLOCK.rstrip("]\n") + "\n")], 2,
                   "cannot read the functional SDC"),
    "dangling": ([(TIMED_INPUTS, TIMED_INPUTS + "set_false_path -setup -from [get_ports no_such]\n")],
                 2, "complained while reading the functional SDC"),
    "clockless": ([(CORE_CLOCK, "create_clock -name clk -period 1000\n")], 1,
                  "[untimed] first stage undecided for a1: no clock of the functional SDC reaches"),
}


def test_missing_functional_sdc_is_not_a_pass():
    status, output = check(database(), "func_missing", func_sdc=WORK / "no_such.sdc")
    assert status == 2 and output.rstrip().endswith("CHAINCHECK FAIL"), output
    assert "missing input file" in output, output


def test_bad_functional_sdc_is_not_a_pass():
    for name, (replacements, expected, message) in BAD_FUNCTIONAL_SDC.items():
        status, output = check(database(), f"func_{name}",
                               func_sdc=functional_sdc(name, replacements))
        assert status == expected and output.rstrip().endswith("CHAINCHECK FAIL"), \
            f"{name}:\n{output}"
        assert message in output, f"{name}:\n{output}"


def test_written_sdc_commands():
    found = firststage.read_written(
        "current_design judge\n"
        "create_clock -name clk -period 1000.0000 [get_ports {clk}]\n"
        "set_input_delay 100.0000 -clock [get_clocks {clk}] -add_delay [get_ports {a}]\n"
        "set_input_delay 100.0000 -clock [get_clocks {clk}] -add_delay [get_ports {b}]\n"
        "set_false_path -hold -from [get_ports {b}]\n"
        "set_max_delay -from [get_clocks {clk}] 500.0000\n"
        "set_max_delay -ignore_clock_latency -from [list [get_ports {a}]\\\n"
        "    [get_clocks {clk}]] 500.0000\n")
    assert [found.asynchronous(port) for port in ("a", "b", "c")] == [True, False, True]
    for text in ("set_false_path -setup -from [get_ports {a}] 5\n", "set_input_delay 1\n",
                 "set_clock_delay 1 [get_ports {a}]\n"):
        try:
            firststage.read_written(text)
        except firststage.SdcError:
            continue
        raise AssertionError(f"'{text.strip()}' was read")


# BALANCE RULE

def test_balance_is_feasible_without_segments():
    assert chaincheck.water_level_feasible([(6, 10), (4, 10)], []) is True


def test_balance_forced_by_ordered_segments():
    # A segment of 7 among 10 bits in two chains keeps them 7 and 3.
    assert chaincheck.water_level_feasible([(7, 10), (3, 10)], [7]) is False
    assert chaincheck.water_level_feasible([(6, 10), (4, 10)], [5, 3]) is True


def test_capped_chain_is_not_a_balance_fault():
    # MAXBITS 4 caps the first chain; 4 and 9 with MAXBITS 4 and 20 are balanced.
    assert chaincheck.water_level_feasible([(4, 4), (9, 20)], [4]) is True


if __name__ == "__main__":
    sys.exit(run_tests(globals()))
