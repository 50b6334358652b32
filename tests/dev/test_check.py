import copy
import random

import pytest

from core_blocks import HALF, Block, flop, scatter
from hodden.check import check_plan, check_scandef_runs
from hodden.model import Latch, PinRef
from hodden.scandef import read_scandef, write_scandef


def base():
    rng = random.Random(11)
    elements = scatter("f", 5, rng, edge="fall") + scatter("r", 14, rng) + scatter("h", 7, rng, source=HALF)
    elements[9]["sync_first_stage"] = True                      # r4
    elements.append(flop("x_spare", (100, 100)))
    block = Block(elements, [{"name": "p0", "default": True, "maxbits": [14, 14],
                              "ordered": [("pair", ["r1", "r2"])]}], exclude=["x_*"])
    return block.plan(0.1)


PLAN, SNAPSHOT, SPEC, LIBRARY = base()


def chain_with(predicate):
    return next(chain for chain in PLAN.chains if predicate(chain))


def test_base_is_clean():
    assert check_plan(PLAN, SNAPSHOT, SPEC, LIBRARY) == []
    runs = read_scandef(write_scandef(PLAN, SNAPSHOT, SPEC))
    assert check_scandef_runs(runs, SNAPSHOT, SPEC, LIBRARY) == []
    kinds = {(c.runs[k].domain[0] == c.runs[k + 1].domain[0]) for c in PLAN.chains for k in range(len(c.runs) - 1)}
    assert kinds == {True, False}, "the base case needs a latch and a latch-free boundary"


# PLAN FAULTS

def drop_latch(plan):
    chain_with(lambda c: c.latches)
    next(c for c in plan.chains if c.latches).latches.pop()


def wrong_master(plan):
    next(c for c in plan.chains if c.latches).latches[0].master = "DHLx1_ASAP7_75t_R"


def extra_latch(plan):
    chain = plan.chains[0]
    order = chain.order()
    chain.latches.append(Latch("hodden_lockup_x", "DLLx1_ASAP7_75t_R", order[0], order[1],
                               PinRef(order[0], "CLK"), (1.0, 1.0)))


def rise_to_fall(plan):
    chain = next(c for c in plan.chains if c.runs[0].domain[1] == "fall")
    chain.runs[0], chain.runs[1] = chain.runs[1], chain.runs[0]


def move_element(plan):
    element = plan.chains[0].runs[-1].elements.pop()
    plan.chains[1].runs[-1].elements.append(element)


def duplicate(plan):
    plan.chains[0].runs[0].elements.append(plan.chains[1].runs[0].elements[0])


def lose(plan):
    plan.chains[0].runs[-1].elements.pop(0)


def sync_last(plan):
    chain = plan.chains[0]
    run = chain.runs[-1]
    sync = next(n for c in plan.chains for r in c.runs for n in r.elements if n == "r4")
    for c in plan.chains:
        for r in c.runs:
            if sync in r.elements and r is not run:
                r.elements.remove(sync)
                run.elements.append(sync)
                return
    run.elements.remove(sync)
    run.elements.append(sync)


def break_pair(plan):
    for chain in plan.chains:
        for run in chain.runs:
            if "r1" in run.elements:
                run.elements.remove("r1")
                run.elements.append("r1")
                return


def include_excluded(plan):
    plan.chains[0].runs[0].elements.append("x_spare")


def bad_parity(plan):
    plan.chains[0].parity ^= 1


def bad_run_maxbits(plan):
    plan.chains[0].runs[0].maxbits += 1


def bad_fixed_flags(plan):
    chain = next(c for c in plan.chains if any(r.fixed_start for r in c.runs))
    next(r for r in chain.runs if r.fixed_start).fixed_start = False


def bad_run_name(plan):
    plan.chains[0].runs[0].name = "c0_7"


def latch_clock(plan):
    next(c for c in plan.chains if c.latches).latches[0].clock_driver = PinRef("f0", "CLK")


def bad_span(plan):
    run = next(r for c in plan.chains for r in c.runs if any(s[2] == "pair" for s in r.ordered_spans))
    run.ordered_spans = [s for s in run.ordered_spans if s[2] != "pair"]


def bad_guard(plan):
    run = next(r for c in plan.chains for r in c.runs if any(s[2] == "" for s in r.ordered_spans))
    start, end, _ = next(s for s in run.ordered_spans if s[2] == "")
    run.ordered_spans = [s for s in run.ordered_spans if s[2] != ""] + [(start + 1, end, "")]


def unbalance(plan):
    donor = plan.chains[0].runs[-1]
    moved = [n for n in donor.elements if n not in ("r1", "r2", "r4")][:2]
    for name in moved:
        donor.elements.remove(name)
    target = next(r for r in plan.chains[1].runs if r.domain == donor.domain)
    target.elements += moved
    for chain in plan.chains:
        chain.target = chain.bits
        for run in chain.runs:
            run.maxbits = len(run.elements)
        chain.runs[0].maxbits += chain.spec.maxbits - sum(r.maxbits for r in chain.runs)


def over_maxbits(plan):
    plan.chains[0].spec = copy.copy(plan.chains[0].spec)
    plan.chains[0].spec.maxbits = 5


@pytest.mark.parametrize("mutation, words", [
    (drop_latch, "has no lockup latch"),
    (wrong_master, "the hop needs DLLx1"),
    (extra_latch, "same-clock hop"),
    (rise_to_fall, "rising-to-falling"),
    (move_element, "bits against a target"),
    (duplicate, "placed 2 times"),
    (lose, "is in no chain"),
    (sync_last, "synchronizer first stage r4"),
    (break_pair, "ordered segment pair is not whole"),
    (include_excluded, "excluded but placed"),
    (bad_parity, "parity"),
    (bad_run_maxbits, "run MAXBITS sum"),
    (bad_fixed_flags, "latch-free boundaries"),
    (bad_run_name, "should be named"),
    (latch_clock, "is not clocked from"),
    (bad_span, "outside every span"),
    (bad_guard, "guard section"),
    (unbalance, "break the balance"),
    (over_maxbits, "ports or MAXBITS differ"),
])
def test_plan_fault_is_found(mutation, words):
    plan = copy.deepcopy(PLAN)
    mutation(plan)
    faults = check_plan(plan, SNAPSHOT, SPEC, LIBRARY)
    assert faults, f"{mutation.__name__} passed"
    assert any(words in fault for fault in faults), faults


def test_legal_swap_stays_clean():
    plan = copy.deepcopy(PLAN)
    run = next(r for c in plan.chains for r in c.runs if len(r.elements) > 4 and not r.ordered_spans)
    run.elements[1], run.elements[2] = run.elements[2], run.elements[1]
    assert check_plan(plan, SNAPSHOT, SPEC, LIBRARY) == []


# SCANDEF FAULTS

def runs():
    return read_scandef(write_scandef(PLAN, SNAPSHOT, SPEC))


def first_with(items, predicate):
    return next(item for item in items if predicate(item))


def rising_into_falling(r):
    falling = first_with(r, lambda run: run["partition"].endswith("_fall"))
    rising = first_with(r, lambda run: run["partition"].endswith("_rise") and run["floating"])
    falling["floating"].insert(0, rising["floating"].pop())


def half_into_core(r):
    core = first_with(r, lambda run: run["floating"] and run["floating"][0][0].startswith("r"))
    half = first_with(r, lambda run: run["floating"] and run["floating"][0][0].startswith("h"))
    core["floating"].append(half["floating"].pop())


def drop_bit(r):
    first_with(r, lambda run: run["floating"])["floating"].pop()


def twice(r):
    run = first_with(r, lambda run: run["floating"])
    run["floating"].append(run["floating"][0])


def over_run_maxbits(r):
    run = first_with(r, lambda run: run["floating"])
    run["maxbits"] = 1


def sum_maxbits(r):
    r[0]["maxbits"] += 1


def float_sync(r):
    for run in r:
        for section in run["ordered"]:
            if section[0][0] == "r4":
                run["ordered"].remove(section)
                run["floating"] += section
                return


def split_pair(r):
    for run in r:
        for section in run["ordered"]:
            if section[0][0] == "r1":
                run["ordered"].remove(section)
                run["floating"] += section
                return


def bad_partition_name(r):
    r[0]["partition"] = "p0_fall"


def bad_edge_name(r):
    run = first_with(r, lambda run: run["partition"].endswith("_fall"))
    run["partition"] = run["partition"].replace("_fall", "_rise")


def wrong_out_pin(r):
    run = first_with(r, lambda run: run["floating"])
    name, pin_in, _ = run["floating"][0]
    run["floating"][0] = (name, pin_in, "Q")


def unknown(r):
    first_with(r, lambda run: run["floating"])["floating"].append(("nothing", "SI", "QN"))


def renumber(r):
    r[-1]["name"] = r[-1]["name"].rsplit("_", 1)[0] + "_9"


def no_scan_in(r):
    r[0]["start"] = {"port": "so[0]"}


def latch_free_clock_hop(r):
    # a latch boundary rewritten as a fixed STOP and START
    for first, second in zip(r, r[1:]):
        if first["stop"].get("pin") == "D":
            first["stop"] = {"instance": first["floating"][-1][0], "pin": "SI"}
            first["floating"].pop()
            second["start"] = {"instance": second["floating"][0][0], "pin": "QN"}
            second["floating"].pop(0)
            return
    raise AssertionError("no latch boundary")


@pytest.mark.parametrize("mutation, words", [
    (rising_into_falling, "holds domains"),
    (half_into_core, "holds domains"),
    (drop_bit, "in no SCANDEF run"),
    (twice, "listed 2 times"),
    (over_run_maxbits, "against MAXBITS 1"),
    (sum_maxbits, "run MAXBITS sum"),
    (float_sync, "FLOATING synchronizer first stage r4"),
    (split_pair, "can separate r1 and r2"),
    (bad_partition_name, "is not p0_<domain>_<edge>"),
    (bad_edge_name, "says rise"),
    (wrong_out_pin, "not its tap"),
    (unknown, "no scan element"),
    (renumber, "not numbered"),
    (no_scan_in, "does not start at PIN si[0]"),
    (latch_free_clock_hop, "clock hop without a latch"),
])
def test_scandef_fault_is_found(mutation, words):
    read = runs()
    mutation(read)
    faults = check_scandef_runs(read, SNAPSHOT, SPEC, LIBRARY)
    assert any(words in fault for fault in faults), faults



# A BUFFER IN FRONT OF A FIXED STOP
# The flow's repair can put a buffer in front of a scan input after the
# restitch. The export then enters the element at the buffer, while the
# SCANDEF still stops at the flop's SI.

def buffered_stop_case():
    scandef = runs()
    stop = first_with(scandef, lambda run: "instance" in run["stop"])["stop"]["instance"]
    snapshot = copy.deepcopy(SNAPSHOT)
    element = snapshot.elements[stop]
    element.entry = PinRef("rebuffer_stop", "A")
    element.path_cells = ["rebuffer_stop"]
    return scandef, snapshot, stop


def test_buffer_in_front_of_a_fixed_stop_is_no_fault():
    scandef, snapshot, _ = buffered_stop_case()
    assert check_scandef_runs(scandef, snapshot, SPEC, LIBRARY) == []


def test_stop_at_another_pin_of_a_buffered_element_is_a_fault():
    scandef, snapshot, stop = buffered_stop_case()
    run = first_with(scandef, lambda run: run["stop"].get("instance") == stop)
    run["stop"] = {"instance": stop, "pin": "D"}
    assert check_scandef_runs(scandef, snapshot, SPEC, LIBRARY) != []
