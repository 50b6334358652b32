import re
import time
from pathlib import Path

import pytest

from scanbuild import hodden, hodden_error

# A pin name as the router prints it, with odb's escaped brackets.
SE_PIN = r"lane\[2\].u_lane.acc_q\[163\]$_SDFFE_PN0P_/SE"
D_PIN = r"lane\[0\].u_lane.buf_q\[7\]$_DFF_P_/D"
SI_PIN = r"u_ctrl/status_q\[1\]$_SDFF_PP0_/SI"
STOP_SECONDS = 0.05


def stopped_at(*pins):
    """The end of an ECO log whose detailed route stopped on each pin in turn."""
    lines = ["[INFO DRT-0195] Start 0th optimization iteration.", "    Completing 80% with 0 violations."]
    for pin in pins:
        lines.append(f"[ERROR DRT-1231] Pin {pin} does not have access point")
    lines += ["    Completing 90% with 0 violations.", "Error: repair_hold_eco.tcl, 229 DRT-1231"]
    return "\n".join(lines) + "\n"


OTHER_ROUTER_ERROR = ("[INFO DRT-0195] Start 0th optimization iteration.\n"
                      "[ERROR DRT-0073] No access point for lane\\[2\\].u_lane.acc_q\\[163\\]$_SDFFE_PN0P_/SE.\n"
                      "Error: repair_hold_eco.tcl, 229 DRT-0073\n")


class EcoStep:
    """Stands in for one round's ECO step in openroad.

    Each outcome is None for a try that passes, or the log text of a try
    that fails. The pins file is read at every call, so a test can see what
    each try was given.
    """

    def __init__(self, outcomes, pins_file, error=None):
        self.outcomes = list(outcomes)
        self.pins_file = Path(pins_file)
        self.error = error
        self.logs = []
        self.pins_seen = []
        self.raised = []

    def __call__(self, log):
        log = Path(log)
        self.logs.append(log)
        self.pins_seen.append(self.pins_file.read_text() if self.pins_file.exists() else None)
        if len(self.logs) > len(self.outcomes):
            pytest.fail(f"try {len(self.logs)} was made, the test scripted {len(self.outcomes)}", pytrace=False)
        outcome = self.outcomes[len(self.logs) - 1]
        if outcome is None:
            log.write_text("hodden repair-hold: routing 31000 ms\n")
            return
        time.sleep(STOP_SECONDS)
        log.write_text(outcome)
        tail = "\n".join(outcome.splitlines()[-3:])
        error = self.error or hodden_error()(
            "E_TOOL", f"repair_hold_eco.tcl failed with status 1; last lines of {log}:\n{tail}")
        self.raised.append(error)
        raise error


@pytest.fixture
def retries():
    return hodden("repair_hold")


@pytest.fixture
def files(tmp_path):
    def log_for(number):
        return tmp_path / f"eco_1.try{number}.log"

    return {"log_for": log_for, "pins": tmp_path / "reroute_pins.txt"}


def route(module, step, files, reroute, **options):
    return module.route_with_access_retries(step, files["log_for"], reroute, files["pins"], **options)


def refusal(call):
    try:
        call()
    except hodden_error() as error:
        return error
    pytest.fail("no HoddenError was raised", pytrace=False)


def listed(text):
    return [line for line in text.splitlines() if line.strip()]


# FIRST TRY PASSES

def test_a_route_that_passes_needs_one_try(retries, files):
    step = EcoStep([None], files["pins"])
    reroute = []
    assert route(retries, step, files, reroute) == []
    assert len(step.logs) == 1
    assert step.logs[0] == files["log_for"](0)
    assert reroute == []


def test_default_retry_count_is_three(retries):
    assert retries.ACCESS_RETRIES == 3


# ONE STOP

def test_a_stopped_try_names_its_pin_and_the_next_try_gets_it(retries, files):
    step = EcoStep([stopped_at(SE_PIN), None], files["pins"])
    reroute = []
    stops = route(retries, step, files, reroute)

    assert len(stops) == 1
    pin, seconds = stops[0]
    assert pin == SE_PIN, "the pin must be named exactly as the router printed it"
    assert STOP_SECONDS * 0.8 <= seconds < 60.0
    assert reroute == [SE_PIN]
    assert step.pins_seen[1] is not None, "the pins file was not written before the second try"
    assert listed(step.pins_seen[1]) == [SE_PIN]
    assert listed(files["pins"].read_text()) == [SE_PIN]


def test_each_try_logs_where_log_for_says(retries, files):
    step = EcoStep([stopped_at(SE_PIN), stopped_at(D_PIN), None], files["pins"])
    route(retries, step, files, [])
    assert step.logs == [files["log_for"](number) for number in range(3)]
    assert "[ERROR DRT-1231] Pin " + SE_PIN in step.logs[0].read_text(), "the first try's log was written over"


def test_the_pin_is_taken_from_the_log(retries, files):
    """The error that the step raises carries no pin, so only the log can name it."""
    error = hodden_error()("E_TOOL", "repair_hold_eco.tcl failed with status 1")
    step = EcoStep([stopped_at(D_PIN), None], files["pins"], error=error)
    stops = route(retries, step, files, [])
    assert [pin for pin, _ in stops] == [D_PIN]


def test_a_hierarchical_instance_keeps_its_dividers(retries, files):
    step = EcoStep([stopped_at(SI_PIN), None], files["pins"])
    reroute = []
    route(retries, step, files, reroute)
    assert reroute == [SI_PIN]
    assert listed(step.pins_seen[1]) == [SI_PIN]


def test_the_last_of_several_lines_is_the_pin_named(retries, files):
    step = EcoStep([stopped_at(D_PIN, SE_PIN), None], files["pins"])
    reroute = []
    stops = route(retries, step, files, reroute)
    assert [pin for pin, _ in stops] == [SE_PIN]
    assert reroute == [SE_PIN]
    assert listed(step.pins_seen[1]) == [SE_PIN]


# SEVERAL STOPS

def test_the_pins_file_holds_every_pin_named_so_far(retries, files):
    step = EcoStep([stopped_at(SE_PIN), stopped_at(D_PIN), None], files["pins"])
    reroute = []
    stops = route(retries, step, files, reroute)
    assert [pin for pin, _ in stops] == [SE_PIN, D_PIN]
    assert all(STOP_SECONDS * 0.8 <= seconds < 60.0 for _, seconds in stops)
    assert reroute == [SE_PIN, D_PIN]
    assert listed(step.pins_seen[1]) == [SE_PIN]
    assert listed(step.pins_seen[2]) == [SE_PIN, D_PIN]
    assert listed(files["pins"].read_text()) == [SE_PIN, D_PIN]


def test_pins_of_an_earlier_round_stay_in_the_file(retries, files):
    files["pins"].write_text(SE_PIN + "\n")
    step = EcoStep([stopped_at(D_PIN), None], files["pins"])
    reroute = [SE_PIN]
    stops = route(retries, step, files, reroute)
    assert [pin for pin, _ in stops] == [D_PIN]
    assert reroute == [SE_PIN, D_PIN]
    assert listed(step.pins_seen[1]) == [SE_PIN, D_PIN]


def test_retries_stops_then_a_pass_is_accepted(retries, files):
    pins = [SE_PIN, D_PIN, SI_PIN]
    step = EcoStep([stopped_at(pin) for pin in pins] + [None], files["pins"])
    reroute = []
    stops = route(retries, step, files, reroute, retries=3)
    assert [pin for pin, _ in stops] == pins
    assert len(step.logs) == 4
    assert reroute == pins


# REFUSALS

@pytest.mark.parametrize("count", [1, 3])
def test_one_stop_more_than_retries_is_refused(retries, files, count):
    pins = [f"u_flop_{index}\\[0\\]$_DFF_P_/SE" for index in range(count + 1)]
    step = EcoStep([stopped_at(pin) for pin in pins], files["pins"])
    error = refusal(lambda: route(retries, step, files, [], retries=count))
    assert error.code == "E_TOOL"
    assert len(step.logs) == count + 1
    assert re.search(rf"\b{count + 1}\b", error.message), f"the stop count is not given: {error.message}"


def test_the_default_allows_three_stops(retries, files):
    pins = [f"u_flop_{index}/D" for index in range(4)]
    step = EcoStep([stopped_at(pin) for pin in pins], files["pins"])
    error = refusal(lambda: route(retries, step, files, []))
    assert error.code == "E_TOOL"
    assert len(step.logs) == 4


def test_the_same_pin_twice_in_one_round_is_refused(retries, files):
    step = EcoStep([stopped_at(SE_PIN), stopped_at(SE_PIN)], files["pins"])
    error = refusal(lambda: route(retries, step, files, []))
    assert error.code == "E_TOOL"
    assert SE_PIN in error.message and "again" in error.message, error.message
    assert len(step.logs) == 2


def test_a_pin_named_in_an_earlier_round_is_refused(retries, files):
    step = EcoStep([stopped_at(SE_PIN)], files["pins"])
    error = refusal(lambda: route(retries, step, files, [SE_PIN]))
    assert error.code == "E_TOOL"
    assert SE_PIN in error.message and "again" in error.message, error.message
    assert len(step.logs) == 1


def test_another_router_error_is_raised_as_it_was(retries, files):
    step = EcoStep([OTHER_ROUTER_ERROR], files["pins"])
    reroute = []
    error = refusal(lambda: route(retries, step, files, reroute))
    assert error is step.raised[0]
    assert len(step.logs) == 1
    assert reroute == []


def test_a_refusal_of_the_script_is_raised_as_it_was(retries, files):
    placement = hodden_error()("E_PLACEMENT", "check_placement failed after the edits: overlap")
    step = EcoStep(["E_PLACEMENT: check_placement failed after the edits: overlap\n"], files["pins"],
                   error=placement)
    error = refusal(lambda: route(retries, step, files, []))
    assert error is placement
    assert len(step.logs) == 1


def test_a_step_that_wrote_no_log_is_raised_as_it_was(retries, files):
    """run_openroad raises before it opens the log when openroad is not on PATH."""
    missing = hodden_error()("E_TOOL", "openroad is not on PATH")
    calls = []

    def step(log):
        calls.append(log)
        raise missing

    error = refusal(lambda: retries.route_with_access_retries(step, files["log_for"], [], files["pins"]))
    assert error is missing
    assert len(calls) == 1
