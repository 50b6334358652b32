from __future__ import annotations

import gzip
import itertools
import json
import re
import shutil
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

from hodden.changes import FORMAT, ORDER, read_changes, write_changes
from hodden.library import DelayTiming, Library, group_end, read_delay_timing
from hodden.model import HoddenError, PinRef
from hodden.spec import match_any

MARGIN_PS = 1.0
ROUNDS = 3
MAX_CELLS = 6
DERATE = 0.05
CELL_PREFIX = "hodden_hold_"
# Hold is timed at the fast and the slow corner, as sign-off judges both, and
# each endpoint is repaired against the worse of the two. The fast corner
# binds register hops. The slow corner can bind a scan input port: its input
# delay is a budget at the capture tree's arrival, which grows with the
# corner, while the port's own path grows less (1.1 ps of hold missed at the
# slow corner and 1.2 ps met at the fast on the netlist drop's tool branch).
# Each entry is (corner, side of the timer, label of its files).
HOLD_VIEWS = [("fast", "min", "fast"), ("slow", "min", "slow_hold")]
# The detailed router keeps routed nets through its first three iterations
# (0 to 2) and stops as soon as it has no marker left, so a clean ECO route
# ends there. One that still has markers goes on into the router's repair
# iterations, which rip up the nets of each marker and price the fixed
# shapes (the power grid) above wires: in the first three a net routed
# afresh after DRT-1231 kept two shorts to VDD on M3 (the netlist drop's
# stock specification branch). 16 is the flow's own cap.
ROUTE_ITERATIONS = 16
ECO_TIMEOUT_S = 4 * 3600                        # detailed routing visits the whole die
# A pin that loses its access point in the ECO route (DRT-1231) has its net
# routed afresh in a new try of the round, at most this many times a round.
ACCESS_RETRIES = 3
# The ECO step's refusal when its route with the rules in force leaves
# violations on the pass's nets, so the round is routed again with a rule of
# the pass's own.
RULE_ROUTE_ERROR = "E_RULE_ROUTE"
ACCESS_ERROR = re.compile(r"^\[ERROR DRT-1231\] Pin (\S+) does not have access point", re.M)
ROUTER_ITERATION = re.compile(r"^\[INFO DRT-0195\] Start (\d+)(?:st|nd|rd|th) .*iteration", re.M)
WINDOW_HALF_WIDTH_UM = 1.5
# Replay refills each window with the placer's own filler command, which does
# not see the fillers that an earlier window's refill added in the same
# session, so windows closer than the widest filler are merged into one.
WINDOW_GAP_UM = 1.0

# String estimates. Hold takes the fastest case a string can see (a sharp
# input edge, the lightest load, no wire), setup the slowest.
HOLD_INPUT_SLEW_PS = 5.0
SETUP_INPUT_SLEW_PS = 80.0
SETUP_WIRE_FF = 1.0
SETUP_END_LOAD_FF = 4.0


# TIMER OUTPUT

@dataclass
class PinFacts:
    name: str                                   # the timer's name
    key: str                                    # instance/pin or port:NAME, as odb spells it
    mterm: str | None
    xy: tuple[float, float]
    instance: str | None
    master: str | None
    origin: tuple[float, float] | None
    orient: str | None
    dont_touch: bool
    net: str | None
    net_dont_touch: bool
    driver: PinRef | None
    driver_instance: str | None
    driver_master: str | None
    driver_origin: tuple[float, float] | None
    driver_orient: str | None
    driver_dont_touch: bool
    loads: int

    @property
    def pin(self) -> PinRef:
        if self.key.startswith("port:"):
            return PinRef(port=self.key[5:])
        instance, pin = self.key.rsplit("/", 1)
        return PinRef(instance=instance, pin=pin)


@dataclass
class Timing:
    block: str = ""
    instance_count: int = 0
    corner: str = ""
    core: tuple[float, float, float, float] = (0.0, 0.0, 0.0, 0.0)
    site: tuple[float, float] = (0.0, 0.0)
    slack: dict[str, float] = field(default_factory=dict)          # endpoint name -> ps
    role: dict[str, str] = field(default_factory=dict)
    start: dict[str, str] = field(default_factory=dict)
    master: dict[str, str | None] = field(default_factory=dict)
    facts: dict[str, PinFacts] = field(default_factory=dict)
    cells: dict[str, tuple[str, tuple[float, float], str]] = field(default_factory=dict)
    # For a hold view merged from several corners: the corner whose slack each
    # endpoint takes, and each corner's own timing.
    binding: dict[str, str] = field(default_factory=dict)
    parts: dict[str, "Timing"] = field(default_factory=dict)


def _pin_ref(key: str) -> PinRef | None:
    if key in ("null", "-", ""):
        return None
    if key.startswith("port:"):
        return PinRef(port=key[5:])
    instance, pin = key.rsplit("/", 1)
    return PinRef(instance=instance, pin=pin)


def _optional(value: str) -> str | None:
    return None if value == "-" else value


def read_timing(path) -> Timing:
    timing = Timing()
    complete = False
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            fields = text.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "block":
                    timing.block, timing.instance_count, timing.corner = fields[1], int(fields[2]), fields[3]
                elif kind == "core":
                    timing.core = tuple(float(value) for value in fields[1:5])
                elif kind == "site":
                    timing.site = (float(fields[1]), float(fields[2]))
                elif kind == "end":
                    name = fields[5]
                    slack = float(fields[4]) * 1000.0
                    if name not in timing.slack or slack < timing.slack[name]:
                        timing.slack[name] = slack
                        timing.role[name] = fields[2]
                        timing.start[name] = fields[6]
                        timing.master[name] = _optional(fields[7])
                elif kind == "pin":
                    (name, key, mterm, x, y, instance, master, ox, oy, orient, dont_touch, net,
                     net_dont_touch, driver, driver_instance, driver_master, dx, dy, driver_orient,
                     driver_dont_touch, loads) = fields[1:22]
                    timing.facts[name] = PinFacts(
                        name=name, key=key, mterm=_optional(mterm), xy=(float(x), float(y)),
                        instance=_optional(instance), master=_optional(master),
                        origin=None if ox == "-" else (float(ox), float(oy)), orient=_optional(orient),
                        dont_touch=dont_touch == "1", net=_optional(net), net_dont_touch=net_dont_touch == "1",
                        driver=_pin_ref(driver), driver_instance=_optional(driver_instance),
                        driver_master=_optional(driver_master),
                        driver_origin=None if dx == "-" else (float(dx), float(dy)),
                        driver_orient=_optional(driver_orient), driver_dont_touch=driver_dont_touch == "1",
                        loads=int(loads))
                elif kind == "cell":
                    timing.cells[fields[1]] = (fields[2], (float(fields[3]), float(fields[4])), fields[5])
                elif kind == "done":
                    complete = True
                else:
                    raise ValueError(f"unknown record {kind!r}")
            except (ValueError, IndexError) as error:
                raise HoddenError("E_TOOL", f"{path} line {number} does not parse: {error}") from None
    if not complete:
        raise HoddenError("E_TOOL", f"{path} ends early")
    return timing


def worst_hold(corners: dict[str, Timing]) -> Timing:
    """One hold view of several corners' hold timings: each endpoint takes its
    lowest slack, with that corner's role, startpoint and master; ties go to the
    corner named first. Block, core, site and cells come from the first corner,
    and a pin's facts from the first corner that has them."""
    if not corners:
        raise HoddenError("E_TOOL", "no hold timing to merge")
    names = list(corners)
    first = corners[names[0]]
    merged = Timing(block=first.block, instance_count=first.instance_count, corner=first.corner,
                    core=first.core, site=first.site, cells=dict(first.cells), parts=dict(corners))
    for corner in names:
        timing = corners[corner]
        if timing.block != first.block:
            raise HoddenError("E_TOOL", f"the {corner} hold timing is of block {timing.block}, "
                                        f"the {names[0]} timing of {first.block}")
        for name, slack in timing.slack.items():
            if name not in merged.slack or slack < merged.slack[name]:
                merged.slack[name] = slack
                merged.role[name] = timing.role.get(name, "")
                merged.start[name] = timing.start.get(name, "")
                merged.master[name] = timing.master.get(name)
                merged.binding[name] = corner
        for name, facts in timing.facts.items():
            merged.facts.setdefault(name, facts)
    return merged


def read_signoff(path) -> dict[tuple[str, str], float]:
    """Slacks (ps) from sign-off's timing facts, keyed by (min or max, endpoint)."""
    slacks = {}
    try:
        with open(path) as stream:
            for text in stream:
                fields = text.rstrip("\n").split("\t")
                if fields[0] == "slack" and len(fields) >= 6:
                    key = (fields[1], fields[5])
                    value = float(fields[4]) * 1000.0
                    slacks[key] = min(value, slacks.get(key, value))
    except (OSError, ValueError) as error:
        raise HoddenError("E_INPUT", f"cannot read sign-off timing {path}: {error}") from None
    if not slacks:
        raise HoddenError("E_INPUT", f"{path} holds no slack records")
    return slacks


# ENDPOINTS

def endpoint_kind(name: str, master: str | None, library: Library, scan_outs: set[str]) -> str:
    if master is None:
        return "scan_out" if name in scan_outs else "not_scan"
    pin = name.rsplit("/", 1)[-1]
    cell = library.find_scan_cell(master)
    if cell is not None and pin == cell.scan_in:
        return "scan_in"
    for latch in library.lockups.values():
        if (latch.master == master or match_any(latch.masters, master)) and pin == latch.data:
            return "latch"
    return "not_scan"


# DELAY STRINGS

@dataclass
class StringChoice:
    masters: list[str]
    hold_ps: float
    setup_ps: float
    area: float


def string_delay(masters, timing: dict[str, DelayTiming], worst: bool, input_slew: float,
                 wire: float, end_load: float) -> float:
    total = 0.0
    slew = input_slew
    for index, master in enumerate(masters):
        cell = timing[master]
        load = (timing[masters[index + 1]].input_cap if index + 1 < len(masters) else end_load) + wire
        total += cell.delay(slew, load, worst)
        slew = cell.slew(slew, load, worst)
    return total


def choose_string(deficit_ps: float, setup_room_ps: float | None, fast: dict[str, DelayTiming],
                  slow: dict[str, DelayTiming], max_cells: int, derate: float):
    """The smallest string by area that covers the deficit; or the reason there is none."""
    masters = sorted(fast, key=lambda name: fast[name].area)
    lightest = min(cell.input_cap for cell in fast.values())
    best = None
    long_enough = False
    for count in range(1, max_cells + 1):
        for combination in itertools.combinations_with_replacement(masters, count):
            ordered = list(combination)
            hold = (1.0 - derate) * string_delay(ordered, fast, False, HOLD_INPUT_SLEW_PS, 0.0, lightest)
            if hold < deficit_ps:
                continue
            long_enough = True
            setup = (1.0 + derate) * string_delay(ordered, slow, True, SETUP_INPUT_SLEW_PS,
                                                  SETUP_WIRE_FF, SETUP_END_LOAD_FF)
            if setup_room_ps is not None and setup > setup_room_ps:
                continue
            area = sum(fast[name].area for name in ordered)
            key = (round(area, 6), count, -hold)
            if best is None or key < best[0]:
                best = (key, StringChoice(ordered, hold, setup, area))
    if best is not None:
        return best[1]
    return "setup" if long_enough else "length"


# PLANNING

@dataclass
class Repair:
    endpoint: str                               # the timer's name
    facts: PinFacts
    kind: str
    slack_ps: float
    deficit_ps: float
    choice: StringChoice
    names: list[str] = field(default_factory=list)
    xy: tuple[float, float] = (0.0, 0.0)
    window: tuple[float, float, float, float] = (0.0, 0.0, 0.0, 0.0)
    round: int = 0


@dataclass
class Left:
    endpoint: str
    kind: str
    slack_ps: float
    reason: str


def plan_round(fast: Timing, slow: Timing, library: Library, scan_outs: set[str], margin: float,
               fast_cells: dict[str, DelayTiming], slow_cells: dict[str, DelayTiming],
               max_cells: int, derate: float, next_index: int, round_number: int):
    repairs: list[Repair] = []
    left: list[Left] = []
    for name in sorted(fast.slack, key=lambda item: (fast.slack[item], item)):
        slack = fast.slack[name]
        if slack >= margin:
            break
        kind = endpoint_kind(name, fast.master.get(name), library, scan_outs)
        if kind == "not_scan":
            left.append(Left(name, kind, slack, "not_scan"))
            continue
        facts = fast.facts.get(name)
        if facts is None or facts.driver is None:
            raise HoddenError("E_TOOL", f"the timer gave no netlist facts for endpoint {name}")
        setup = slow.slack.get(name)
        room = None if setup is None else setup - margin
        choice = choose_string(margin - slack, room, fast_cells, slow_cells, max_cells, derate)
        if isinstance(choice, str):
            left.append(Left(name, kind, slack, choice))
            continue
        names = [f"{CELL_PREFIX}{next_index + index}" for index in range(len(choice.masters))]
        next_index += len(names)
        xy = _inside(facts.xy, fast.core, fast.site)
        repairs.append(Repair(name, facts, kind, slack, margin - slack, choice, names, xy,
                              _window(xy, choice.area, fast), round_number))
    return repairs, left, next_index


def _inside(xy, core, site) -> tuple[float, float]:
    """The point clamped into the core, one row in from its edge, so a port's cell is placed beside it."""
    row = site[1] or 0.27
    x = min(max(xy[0], core[0] + row), core[2] - 2 * row)
    y = min(max(xy[1], core[1] + row), core[3] - 2 * row)
    return (round(x, 4), round(y, 4))


def _window(xy, area, timing: Timing) -> tuple[float, float, float, float]:
    row = timing.site[1] or 0.27
    half_width = WINDOW_HALF_WIDTH_UM + 2.0 * area / row
    core = timing.core
    return (round(max(core[0], xy[0] - half_width), 4), round(max(core[1], xy[1] - row), 4),
            round(min(core[2], xy[0] + half_width), 4), round(min(core[3], xy[1] + 2 * row), 4))


def merge_windows(boxes, gap: float = WINDOW_GAP_UM):
    """Boxes closer than gap merged into their bounding box."""
    merged = [list(box) for box in boxes]
    changed = True
    while changed:
        changed = False
        for first, second in itertools.combinations(range(len(merged)), 2):
            a, b = merged[first], merged[second]
            if a[0] <= b[2] + gap and b[0] <= a[2] + gap and a[1] <= b[3] + gap and b[1] <= a[3] + gap:
                merged[first] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                del merged[second]
                changed = True
                break
    return [tuple(box) for box in sorted(merged)]


# CHANGE LISTS

def _lifts(repair: Repair) -> list[str]:
    """Instances lifted for the edit: the endpoint's owner and the driver whose net the first cell joins."""
    facts = repair.facts
    names = []
    if facts.instance is not None and facts.dont_touch:
        names.append(facts.instance)
    if facts.driver_instance is not None and (facts.driver_dont_touch or facts.net_dont_touch):
        names.append(facts.driver_instance)
    elif facts.net_dont_touch and facts.instance is not None and facts.instance not in names:
        names.append(facts.instance)
    return names


def make_round_changes(repairs: list[Repair], timing: Timing, library: Library, spec_sha256: str,
                       placed: dict[str, tuple[tuple[float, float], str]] | None = None,
                       windows=None) -> list[dict]:
    """One change list for the repairs, against the database that the timing came from.

    placed gives a cell's legal origin and orientation where it is known
    already, which is how the merged list of several rounds is written.
    """
    cells = {cell.master: cell for cell in library.delay_cells}
    instances = {}
    drivers = {}
    lifts, disconnects, additions, connects, places = [], [], [], [], []
    for repair in repairs:
        facts = repair.facts
        for name in _lifts(repair):
            if name not in lifts:
                lifts.append(name)
        for instance, master, origin, orient in (
                (facts.instance, facts.master, facts.origin, facts.orient),
                (facts.driver_instance, facts.driver_master, facts.driver_origin, facts.driver_orient)):
            if instance is not None and instance not in instances:
                instances[instance] = [master, origin[0], origin[1], orient]
        pin = facts.pin
        drivers[pin.key()] = facts.driver.to_json()
        disconnects.append({"op": "disconnect", "pin": pin.to_json()})

        driver = facts.driver
        for name, master in zip(repair.names, repair.choice.masters):
            cell = cells[master]
            additions.append({"op": "add_instance", "name": name, "master": master})
            connects.append({"op": "connect", "pin": {"instance": name, "pin": cell.input},
                             "driver": driver.to_json()})
            driver = PinRef(instance=name, pin=cell.output)
            origin, orient = (placed or {}).get(name, (repair.xy, "R0"))
            places.append({"op": "place", "name": name, "xy": [round(origin[0], 4), round(origin[1], 4)],
                           "orient": orient})
        connects.append({"op": "connect", "pin": pin.to_json(), "driver": driver.to_json()})

    windows = merge_windows(windows if windows is not None else [repair.window for repair in repairs])
    header = {"format": FORMAT, "block": timing.block, "instance_count": timing.instance_count,
              "command": "repair-hold", "spec_sha256": spec_sha256,
              "instances": instances, "drivers": drivers}
    lines = ([header]
             + [{"op": "lift", "name": name} for name in lifts]
             + disconnects
             + [{"op": "remove_filler", "box": list(box)} for box in windows]
             + additions + connects + places
             + ([{"op": "legalize", "names": [line["name"] for line in places]}] if places else [])
             + [{"op": "add_filler", "box": list(box)} for box in windows]
             + [{"op": "restore", "name": name} for name in lifts])
    check_changes(lines)
    return lines


def check_changes(lines: list[dict]) -> None:
    """The change list's own rules: edit order, every new cell placed and legalized, every lift restored."""
    header = lines[0]
    rank = 0
    created, placed, legalized, lifted, loads = set(), set(), set(), set(), set()
    for number, line in enumerate(lines[1:], start=2):
        op = line["op"]
        if ORDER.index(op) < rank:
            raise HoddenError("E_REPLAY", f"repair-hold change list line {number}: {op} out of order")
        rank = ORDER.index(op)
        if op == "lift":
            lifted.add(line["name"])
        elif op == "restore":
            lifted.discard(line["name"])
        elif op == "add_instance":
            if line["name"] in created:
                raise HoddenError("E_REPLAY", f"repair-hold change list adds {line['name']} twice")
            created.add(line["name"])
        elif op == "connect":
            key = PinRef.from_json(line["pin"]).key()
            if key in loads:
                raise HoddenError("E_REPLAY", f"repair-hold change list connects {key} twice")
            loads.add(key)
            if line["pin"].get("instance") not in created and key not in header["drivers"]:
                raise HoddenError("E_REPLAY", f"repair-hold change list connects {key}, "
                                              f"whose present driver is not in the header")
        elif op == "place":
            placed.add(line["name"])
        elif op == "legalize":
            legalized.update(line["names"])
    if lifted:
        raise HoddenError("E_REPLAY", f"repair-hold change list leaves {sorted(lifted)[0]} lifted")
    for name in sorted(created):
        if name not in placed or name not in legalized:
            raise HoddenError("E_REPLAY", f"repair-hold change list adds {name} but never places and legalizes it")


def merged_repairs(rounds: list[list[Repair]]) -> list[Repair]:
    """One repair per endpoint, its cells from every round in order, its facts from the first."""
    by_endpoint: dict[str, Repair] = {}
    for repairs in rounds:
        for repair in repairs:
            first = by_endpoint.get(repair.endpoint)
            if first is None:
                by_endpoint[repair.endpoint] = Repair(
                    repair.endpoint, repair.facts, repair.kind, repair.slack_ps, repair.deficit_ps,
                    StringChoice(list(repair.choice.masters), repair.choice.hold_ps, repair.choice.setup_ps,
                                 repair.choice.area),
                    list(repair.names), repair.xy, repair.window, repair.round)
            else:
                first.choice.masters += repair.choice.masters
                first.choice.area += repair.choice.area
                first.names += repair.names
    return list(by_endpoint.values())


# LIBERTY WITH CLOCK GATES PASSED

def _holds_when_open(condition: str) -> bool:
    """Whether a Liberty condition holds with every input of the gate high, that is with the gate open."""
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", "True", condition)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    if not re.fullmatch(r"[\sTrue()notandor]*", expression):
        raise HoddenError("E_INPUT", f"Liberty condition {condition!r} is not a plain Boolean expression")
    return bool(eval(expression, {"__builtins__": {}}))


def liberty_without_gate_conditions(paths, library: Library, directory: Path) -> list[str]:
    """Copies of the Liberty files that hold a clock gate, with the gate's output arcs unconditional.

    OpenSTA carries no edge through a clock gate whose arc condition it
    cannot prove, so gated registers would drop out of shift timing.
    Sign-off times them through the gate by dropping the condition of the
    arc that passes the clock while the gate is open, and the copies do the
    same, so both timers see one design.
    """
    directory.mkdir(parents=True, exist_ok=True)
    result = []
    for path in map(Path, paths):
        opener = gzip.open if path.suffix == ".gz" else open
        try:
            with opener(path, "rt", errors="replace") as stream:
                text = stream.read()
        except OSError as error:
            raise HoddenError("E_INPUT", f"cannot read Liberty file {path}: {error}") from None
        edits = []
        for found in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*{", text):
            if not library.is_clock_gate(found.group(1)):
                continue
            body_start, body_end = found.end(), group_end(text, found.end() - 1)
            pin = re.search(rf"\bpin\s*\(\s*\"?{re.escape(library.clock_gate_output)}\"?\s*\)\s*{{",
                            text[body_start:body_end])
            if pin is None:
                continue
            pin_start = body_start + pin.start()
            pin_end = group_end(text, body_start + pin.end() - 1)
            for timing in re.finditer(r"\btiming\s*\(\s*\)\s*{", text[pin_start:pin_end]):
                group_start = pin_start + timing.start()
                timing_end = group_end(text, group_start + len(timing.group(0)) - 1)
                for condition in re.finditer(r"(?<=^)([ \t]*)when\s*:\s*\"([^\"]*)\"\s*;", text[group_start:timing_end],
                                             re.M):
                    if _holds_when_open(condition.group(2)):
                        start = group_start + condition.start() + len(condition.group(1))
                        edits.append((start, group_start + condition.end()))
        if not edits:
            result.append(str(path))
            continue
        for start, end in reversed(edits):
            text = text[:start] + text[end:]
        target = directory / (path.name[:-3] if path.suffix == ".gz" else path.name)
        target.write_text(text)
        result.append(str(target))
    return result


# THE PASS

def _leftovers(fast: Timing, slow: Timing, library: Library, scan_outs: set[str], margin: float,
               fast_cells, slow_cells, max_cells: int, derate: float) -> list[Left]:
    """Every endpoint still under the margin, with the reason that it stays there."""
    left = []
    for name in sorted(fast.slack, key=lambda item: (fast.slack[item], item)):
        slack = fast.slack[name]
        if slack >= margin:
            break
        kind = endpoint_kind(name, fast.master.get(name), library, scan_outs)
        if kind == "not_scan":
            left.append(Left(name, kind, slack, "not_scan"))
            continue
        setup = slow.slack.get(name)
        choice = choose_string(margin - slack, None if setup is None else setup - margin,
                               fast_cells, slow_cells, max_cells, derate)
        left.append(Left(name, kind, slack, choice if isinstance(choice, str) else "rounds"))
    return left


def _compare(ours: Timing, theirs: dict, side: str) -> dict:
    differences = []
    missing = []
    for name, slack in ours.slack.items():
        other = theirs.get((side, name))
        if other is None:
            missing.append(name)
        else:
            differences.append((slack - other, name))
    extra = sorted(name for (kind, name) in theirs if kind == side and name not in ours.slack)
    differences.sort()
    return {"compared": len(differences),
            "largest_above_ps": round(differences[-1][0], 3) if differences else None,
            "largest_below_ps": round(differences[0][0], 3) if differences else None,
            "differing": [[name, round(value, 3)] for value, name in differences if abs(value) >= 0.0005][:50],
            "only_ours": sorted(missing)[:20], "only_ours_count": len(missing),
            "only_signoff": extra[:20], "only_signoff_count": len(extra)}


def _cell_index(names) -> int:
    found = [int(name[len(CELL_PREFIX):]) for name in names
             if name.startswith(CELL_PREFIX) and name[len(CELL_PREFIX):].isdigit()]
    return max(found, default=-1) + 1


def route_with_access_retries(attempt, log_for, reroute: list[str], pins_file: Path,
                              retries: int = ACCESS_RETRIES) -> list[tuple[str, float]]:
    """Run attempt(log) until it passes; after each DRT-1231 stop, name its pin in pins_file and try again.

    reroute holds the pins named so far in the pass (later rounds keep them).
    Returns the stopped tries as (pin, seconds). A stop for any other cause,
    a pin named before, or more than `retries` stops raise.
    """
    stopped: list[tuple[str, float]] = []
    while True:
        log = log_for(len(stopped))
        begin = time.monotonic()
        try:
            attempt(log)
            return stopped
        except HoddenError as error:
            text = log.read_text(errors="replace") if log.is_file() else ""
            pins = ACCESS_ERROR.findall(text)
            if not pins:
                raise
            pin = pins[-1]
            if pin in reroute:
                raise HoddenError("E_TOOL", f"the ECO route stopped with DRT-1231 at {pin} again after its net "
                                            f"was routed afresh; log {log}") from error
            if len(stopped) >= retries:
                raise HoddenError("E_TOOL", f"the ECO route stopped with DRT-1231 {len(stopped) + 1} times, "
                                            f"last at {pin}; log {log}") from error
            stopped.append((pin, time.monotonic() - begin))
            reroute.append(pin)
            pins_file.write_text("".join(line + "\n" for line in reroute))


def route_with_rule_fallback(attempt, log_for, reroute: list[str], pins_file: Path):
    """Route a round with the rules in force, and again with the pass's own rule if that leaves violations.

    attempt(log, mode) runs the ECO step and log_for(tries, mode) names its
    log, mode being "keep" or "own". Returns the mode of the route that was
    kept, its stopped tries as (pin, seconds), and the seconds of the route
    with the rules in force when it was given up, as a list of none or one.
    """
    begin = time.monotonic()
    try:
        return "keep", route_with_access_retries(lambda log: attempt(log, "keep"),
                                                 lambda tries: log_for(tries, "keep"), reroute, pins_file), []
    except HoddenError as error:
        if error.code != RULE_ROUTE_ERROR:
            raise
    abandoned = [time.monotonic() - begin]
    stopped = route_with_access_retries(lambda log: attempt(log, "own"), lambda tries: log_for(tries, "own"),
                                        reroute, pins_file)
    return "own", stopped, abandoned


def read_eco_log(text: str) -> dict:
    """The ECO step's own report lines; the counts are missing when the step routed nothing."""
    facts: dict = {}
    routing = re.findall(r"^hodden repair-hold: routing (\d+) ms", text, re.M)
    if routing:
        facts["routing_s"] = int(routing[0]) / 1000.0
    drc = re.findall(r"^hodden repair-hold: (\d+) routing violations after the ECO route, (\d+) on", text, re.M)
    others = re.findall(r"^hodden repair-hold: (\d+) other nets rerouted", text, re.M)
    if drc and others:
        iterations = [int(value) for value in ROUTER_ITERATION.findall(text)]
        facts.update({"all": int(drc[0][0]), "edited": int(drc[0][1]), "rerouted": int(others[0]),
                      "rerouted_nets": re.findall(r"^hodden repair-hold: other net rerouted (\S+)$", text, re.M),
                      "router_iterations": max(iterations) + 1 if iterations else 0})
    recheck = re.findall(r"^hodden repair-hold: (\d+) Recheck markers in (\d+) areas", text, re.M)
    if recheck:
        facts["recheck_markers"] = int(recheck[0][0])
    on_rules = re.findall(r"^hodden repair-hold: (\d+) routing violations on rule nets, supply nets and cells alone",
                          text, re.M)
    if on_rules:
        facts["on_rule_nets"] = int(on_rules[0])
    kept = re.findall(r"^hodden repair-hold: rules kept in force on (\d+) nets for the route, (\d+) router steps",
                      text, re.M)
    taken = re.findall(r"^hodden repair-hold: rules taken off (\d+) nets for the route, "
                       r"hodden_hold_spacing on (\d+) nets of the pass", text, re.M)
    if kept:
        facts["rule_nets"], facts["router_steps"] = int(kept[0][0]), int(kept[0][1])
    if taken:
        facts["rules_taken_off"], facts["own_rule_nets"] = int(taken[0][0]), int(taken[0][1])
    moved = re.findall(r"^hodden repair-hold: rule net rerouted (\S+), spacing check (passed|failed)(.*)$", text, re.M)
    if drc and others:
        facts["rule_nets_rerouted"] = [{"net": name, "passed": verdict == "passed", "check": f"{verdict}{rest}"}
                                       for name, verdict, rest in moved]
    return facts


def repair_hold_pass(args) -> int:
    from hodden.cli import TCL_DIR, _input_file, _same_file, _toml_as_json, publish, run_openroad, staging
    from hodden.library import load_library
    from hodden.spec import load_spec

    started = time.monotonic()
    spec_path = _input_file(args.spec, "scan specification")
    spec = load_spec(spec_path)
    library_path = _input_file(args.library, "library description")
    library = load_library(library_path)
    database = _input_file(args.db, "database")
    _input_file(args.sdc, "test-mode SDC")
    sdc = Path(args.sdc).resolve()
    try:
        with open(args.rcx_rules, errors="replace") as stream:
            first = stream.readline()
    except OSError:
        first = None
    if first is None or not first.startswith("Extraction Rules"):
        raise HoddenError("E_PARASITICS", f"{args.rcx_rules} cannot be read as OpenRCX rules")
    rules = Path(args.rcx_rules).resolve()
    platform_tcl = [_input_file(path, "platform script") for path in args.platform_tcl]
    if any(re.search(r"\s", str(path)) for path in platform_tcl):
        raise HoddenError("E_INPUT", "a platform script path holds a space, which the Tcl layer cannot split")
    corners = {}
    for corner, paths in (("fast", args.liberty_fast), ("slow", args.liberty_slow)):
        if not paths:
            raise HoddenError("E_INPUT", f"no Liberty files for the {corner} corner")
        corners[corner] = [_input_file(path, "Liberty file") for path in paths]
        if any(re.search(r"\s", str(path)) for path in corners[corner]):
            raise HoddenError("E_INPUT", "a Liberty path holds a space, which the Tcl layer cannot split")
    signoff = {}
    for side, path in (("min", args.signoff_fast), ("max", args.signoff_slow)):
        if path:
            signoff[side] = read_signoff(_input_file(path, "sign-off timing"))
    if not 1 <= args.rounds <= ROUNDS:
        raise HoddenError("E_INPUT", f"--rounds must be 1 to {ROUNDS}")
    if args.max_cells < 1 or args.route_iterations < 1 or args.threads < 1:
        raise HoddenError("E_INPUT", "--max-cells, --route-iterations and --threads must be positive")
    out = Path(args.out)
    if _same_file(out / "repaired.odb", database):
        raise HoddenError("E_INPUT", f"{database} would be written over by the pass")

    fast_cells = read_delay_timing(library, corners["fast"])
    slow_cells = read_delay_timing(library, corners["slow"])
    scan_outs = {chain.scan_out for partition in spec.partitions for chain in partition.chains}
    margin = args.margin
    steps: list[tuple[str, float]] = []
    violations: dict[int, dict] = {}
    reroute: list[str] = []
    route_seconds: list[float] = []

    with staging(out) as stage:
        _toml_as_json(library_path, stage / "library.json")
        _toml_as_json(spec_path, stage / "spec.json")
        liberty = {corner: liberty_without_gate_conditions(paths, library, stage / f"liberty_{corner}")
                   for corner, paths in corners.items()}

        def eco(number: int, source: Path, changes: Path | None) -> tuple[Path | None, Path]:
            spef = stage / f"round_{number}.spef"
            target = stage / f"round_{number}.odb" if changes else None
            variables = {"HODDEN_DB": str(source), "HODDEN_RCX_RULES": str(rules), "HODDEN_SPEF": str(spef),
                         "HODDEN_CHANGES": str(changes) if changes else "",
                         "HODDEN_OUT_DB": str(target) if target else "", "HODDEN_THREADS": str(args.threads),
                         "HODDEN_ROUTE_ITERATIONS": str(args.route_iterations), "HODDEN_CELL_PREFIX": CELL_PREFIX,
                         "HODDEN_PLATFORM_TCL": " ".join(map(str, platform_tcl)),
                         "HODDEN_LIBERTY": " ".join(liberty["fast"]),
                         "HODDEN_REROUTE_PINS": str(stage / "reroute_pins.txt") if reroute else ""}

            def attempt(log: Path, mode: str) -> None:
                if reroute:
                    variables["HODDEN_REROUTE_PINS"] = str(stage / "reroute_pins.txt")
                variables["HODDEN_RULE_MODE"] = mode
                run_openroad(TCL_DIR / "repair_hold_eco.tcl", variables, log, expect=spef, timeout=ECO_TIMEOUT_S)

            def log_for(tries: int, mode: str) -> Path:
                name = f"eco_{number}" + ("_own_rule" if mode == "own" else "")
                return stage / (f"{name}.log" if tries == 0 else f"{name}_try_{tries + 1}.log")

            begin = time.monotonic()
            abandoned = []
            mode = "keep"
            if changes:
                mode, stopped, abandoned = route_with_rule_fallback(attempt, log_for, reroute,
                                                                    stage / "reroute_pins.txt")
                abandoned = [(f"round {number} ECO route with the rules in force left violations on the "
                              f"pass's nets, routed again with a rule of the pass's own", seconds)
                             for seconds in abandoned]
            else:
                attempt(log_for(0, mode), mode)
                stopped = []
            for pin, seconds in stopped:
                steps.append((f"round {number} ECO route stopped with DRT-1231 at {pin}", seconds))
            steps.extend(abandoned)
            log = log_for(len(stopped), mode)
            seconds = time.monotonic() - begin
            seconds -= sum(value for _, value in stopped) + sum(value for _, value in abandoned)
            facts = read_eco_log(log.read_text())
            if changes and "all" in facts:
                violations[number] = dict(facts, rule_mode=mode)
            if "routing_s" in facts:
                steps.append((f"round {number} edits and ECO route", facts["routing_s"]))
                seconds -= facts["routing_s"]
                route_seconds.append(facts["routing_s"] + sum(value for _, value in stopped)
                                     + sum(value for _, value in abandoned))
            steps.append((f"round {number} {'checks and ' if not changes else ''}extraction", seconds))
            return target, spef

        def time_corners(number: int, source: Path, spef: Path) -> tuple[Timing, Timing]:
            """(hold at the fast and slow corners merged, setup at the slow corner)."""
            def one(corner: str, side: str, label: str) -> Timing:
                target = stage / f"timing_{number}_{label}.tsv"
                variables = {"HODDEN_DB": str(source), "HODDEN_LIBERTY": " ".join(liberty[corner]),
                             "HODDEN_SDC": str(sdc), "HODDEN_SPEF": str(spef), "HODDEN_CORNER": corner,
                             "HODDEN_SIDE": side,
                             "HODDEN_OUT": str(target), "HODDEN_LIBRARY_JSON": str(stage / "library.json"),
                             "HODDEN_SPEC_JSON": str(stage / "spec.json"), "HODDEN_CELL_PREFIX": CELL_PREFIX,
                             "HODDEN_FACTS_BELOW": str(margin / 1000.0 if side == "min" else -1e9)}
                run_openroad(TCL_DIR / "repair_hold.tcl", variables, stage / f"timing_{number}_{label}.log",
                             expect=target)
                return read_timing(target)

            begin = time.monotonic()
            with ThreadPoolExecutor(max_workers=3) as pool:
                futures = {label: pool.submit(one, corner, side, label)
                           for corner, side, label in HOLD_VIEWS + [("slow", "max", "slow")]}
                timings = {label: future.result() for label, future in futures.items()}
            hold = worst_hold({label: timings[label] for _, _, label in HOLD_VIEWS})
            steps.append((f"round {number} timing, hold at both corners and setup at the slow", time.monotonic() - begin))
            return hold, timings["slow"]

        # FIRST TIMING
        _, spef = eco(0, database, None)
        fast, slow = time_corners(0, database, spef)
        if fast.block != spec.block:
            raise HoddenError("E_SPEC", f"the specification is for block {spec.block}, the database holds {fast.block}")
        history = [(fast, slow)]
        rounds: list[list[Repair]] = []
        current = database
        next_index = _cell_index(fast.cells)

        # ROUNDS
        for number in range(1, args.rounds + 1):
            begin = time.monotonic()
            repairs, _, next_index = plan_round(fast, slow, library, scan_outs, margin, fast_cells, slow_cells,
                                                args.max_cells, args.derate, next_index, number)
            if not repairs:
                break
            lines = make_round_changes(repairs, fast, library, spec.sha256)
            changes = stage / f"changes_{number}.jsonl"
            write_changes(changes, lines)
            read_changes(changes)
            steps.append((f"round {number} plan", time.monotonic() - begin))
            target, spef = eco(number, current, changes)
            if current != database:
                current.unlink()
            current = target
            fast, slow = time_corners(number, current, spef)
            history.append((fast, slow))
            rounds.append(repairs)

        # OUTPUTS
        left = _leftovers(fast, slow, library, scan_outs, margin, fast_cells, slow_cells,
                          args.max_cells, args.derate)
        placed = {name: (origin, orient) for name, (master, origin, orient) in fast.cells.items()}
        merged = merged_repairs(rounds)
        windows = [repair.window for repairs in rounds for repair in repairs]
        lines = make_round_changes(merged, history[0][0], library, spec.sha256, placed, windows)
        write_changes(stage / "changes.jsonl", lines)
        if current == database:
            shutil.copyfile(database, stage / "repaired.odb")
        else:
            current.rename(stage / "repaired.odb")

        seconds = time.monotonic() - started
        steps.append(("whole pass", seconds))
        data = _report_data(history, rounds, merged, left, library, scan_outs, margin, signoff, steps,
                            fast_cells, args)
        data["routing"] = {str(number): counts for number, counts in violations.items()}
        data["eco_route_s"] = round(sum(route_seconds), 1)
        data["pass_s"] = round(seconds, 1)
        data["access_pins"] = list(reroute)
        (stage / "report.json").write_text(json.dumps(data, indent=1) + "\n")
        (stage / "report.txt").write_text(_report_text(data))
        (stage / "endpoints.tsv").write_text(_endpoint_table(history, library, scan_outs))
        names = ["repaired.odb", "changes.jsonl", "report.txt", "report.json", "endpoints.tsv"]
        names += sorted(path.name for path in stage.iterdir()
                        if (path.suffix in (".log", ".tsv") and path.name != "endpoints.tsv")
                        or path.name.endswith(".drc.rpt") or ".recheck_" in path.name)
        names += sorted(path.name for path in stage.glob("changes_*.jsonl"))
        if reroute:
            names.append("reroute_pins.txt")
        publish(stage, out, names)

    scan_left = [item for item in left if item.kind != "not_scan"]
    added = sum(len(repair.names) for repair in merged)
    harm = (len(data["created_setup_misses"]) + len(data["created_hold_misses"])
            + sum(counts["edited"] for counts in violations.values())
            + sum(1 for counts in violations.values() for moved in counts.get("rule_nets_rerouted", [])
                  if not moved["passed"]))
    print(f"hodden repair-hold: {len(merged)} endpoints repaired with {added} cells in {len(rounds)} rounds, "
          f"{len(scan_left)} scan endpoints under the {margin:g} ps margin, {harm} misses or "
          f"violations created, {seconds:.0f} s, written to {out}")
    print(f"hodden repair-hold: ECO route {data['eco_route_s']:.0f} s of the pass's {data['pass_s']:.0f} s")
    return 1 if scan_left or harm else 0


# REPORT

def _scan_slacks(timing: Timing, library: Library, scan_outs: set[str]) -> dict[str, float]:
    return {name: slack for name, slack in timing.slack.items()
            if endpoint_kind(name, timing.master.get(name), library, scan_outs) != "not_scan"}


def _worst(slacks: dict[str, float]):
    if not slacks:
        return None
    name = min(slacks, key=lambda item: (slacks[item], item))
    return {"endpoint": name, "slack_ps": round(slacks[name], 3)}


def _report_data(history, rounds, merged, left, library, scan_outs, margin, signoff, steps, fast_cells,
                 args) -> dict:
    first_fast, first_slow = history[0]
    last_fast, last_slow = history[-1]
    scan_hold = [_scan_slacks(fast, library, scan_outs) for fast, _ in history]
    scan_setup = [_scan_slacks(slow, library, scan_outs) for _, slow in history]
    created_setup = sorted(name for name, slack in last_slow.slack.items()
                           if slack < 0 and first_slow.slack.get(name, 0.0) >= 0)
    created_hold = sorted(name for name, slack in last_fast.slack.items()
                          if slack < 0 and first_fast.slack.get(name, 0.0) >= 0)
    repaired = {repair.endpoint: repair for repair in merged}
    reasons = {item.endpoint: item.reason for item in left}
    under = []
    for name in sorted(first_fast.slack, key=lambda item: (first_fast.slack[item], item)):
        if first_fast.slack[name] >= margin:
            break
        repair = repaired.get(name)
        under.append({
            "endpoint": name,
            "kind": endpoint_kind(name, first_fast.master.get(name), library, scan_outs),
            "start": first_fast.start.get(name),
            "hold_before_ps": round(first_fast.slack[name], 3),
            "hold_after_ps": round(last_fast.slack[name], 3) if name in last_fast.slack else None,
            "setup_before_ps": round(first_slow.slack[name], 3) if name in first_slow.slack else None,
            "setup_after_ps": round(last_slow.slack[name], 3) if name in last_slow.slack else None,
            "cells": [[cell, master] for cell, master in zip(repair.names, repair.choice.masters)] if repair else [],
            "reason": reasons.get(name)})
    for item in left:
        if item.endpoint not in {row["endpoint"] for row in under}:
            under.append({"endpoint": item.endpoint, "kind": item.kind, "start": last_fast.start.get(item.endpoint),
                          "hold_before_ps": round(first_fast.slack.get(item.endpoint, item.slack_ps), 3),
                          "hold_after_ps": round(item.slack_ps, 3), "setup_before_ps": None,
                          "setup_after_ps": None, "cells": [], "reason": item.reason})
    masters: dict[str, int] = {}
    for repair in merged:
        for master in repair.choice.masters:
            masters[master] = masters.get(master, 0) + 1
    comparison = {}
    if "min" in signoff:
        comparison["hold_fast"] = _compare(first_fast.parts.get("fast", first_fast), signoff["min"], "min")
    if "max" in signoff:
        comparison["setup_slow"] = _compare(first_slow, signoff["max"], "max")
    return {
        "block": first_fast.block,
        "margin_ps": margin,
        "rounds": len(rounds),
        "cells": {"count": sum(masters.values()), "masters": masters,
                  "area_um2": round(sum(fast_cells[master].area * count for master, count in masters.items()), 5)},
        "scan_endpoints": len(scan_hold[0]),
        "hold_fast": [{"round": index, "worst_scan": _worst(slacks),
                       "scan_under_margin": sum(1 for value in slacks.values() if value < margin),
                       "scan_under_zero": sum(1 for value in slacks.values() if value < 0)}
                      for index, slacks in enumerate(scan_hold)],
        "setup_slow": [{"round": index, "worst_scan": _worst(slacks),
                        "worst_all": _worst(history[index][1].slack),
                        "under_zero": sum(1 for value in history[index][1].slack.values() if value < 0)}
                       for index, slacks in enumerate(scan_setup)],
        "created_setup_misses": created_setup,
        "created_hold_misses": created_hold,
        "endpoints": under,
        "signoff_comparison": comparison,
        "steps": [[name, round(seconds, 1)] for name, seconds in steps],
        "options": {"rounds": args.rounds, "max_cells": args.max_cells, "derate": args.derate,
                    "threads": args.threads, "route_iterations": args.route_iterations},
    }


def _report_text(data: dict) -> str:
    lines = [f"hodden repair-hold report for block {data['block']}", "",
             f"Hold margin {data['margin_ps']:g} ps, {data['rounds']} rounds, {data['cells']['count']} cells added "
             f"({data['cells']['area_um2']} um2): "
             + ", ".join(f"{count} {master}" for master, count in sorted(data["cells"]["masters"].items())), ""]
    lines.append(f"Scan endpoints: {data['scan_endpoints']}")
    lines.append("round  worst scan hold (ps)  under margin  under 0  worst scan setup (ps)  setup under 0 (all)")
    for hold, setup in zip(data["hold_fast"], data["setup_slow"]):
        worst_hold = hold["worst_scan"]["slack_ps"] if hold["worst_scan"] else "-"
        worst_setup = setup["worst_scan"]["slack_ps"] if setup["worst_scan"] else "-"
        lines.append(f"{hold['round']:<6} {worst_hold!s:<21} {hold['scan_under_margin']:<13} "
                     f"{hold['scan_under_zero']:<8} {worst_setup!s:<22} {setup['under_zero']}")
    lines.append("")
    lines.append(f"Setup misses created at the slow corner: {len(data['created_setup_misses'])}"
                 + "".join(f"\n  {name}" for name in data["created_setup_misses"]))
    lines.append(f"Hold misses created at the fast or slow corner: {len(data['created_hold_misses'])}"
                 + "".join(f"\n  {name}" for name in data["created_hold_misses"]))
    lines.append("")
    lines.append("Endpoints under the margin in the first round")
    lines.append("endpoint | kind | hold before | hold after | setup before | setup after | cells | reason left")
    for row in data["endpoints"]:
        cells = " ".join(master for _, master in row["cells"]) or "-"
        lines.append(f"{row['endpoint']} | {row['kind']} | {row['hold_before_ps']} | {row['hold_after_ps']} | "
                     f"{row['setup_before_ps']} | {row['setup_after_ps']} | {cells} | {row['reason'] or '-'}")
    for side, result in data["signoff_comparison"].items():
        lines.append("")
        lines.append(f"Against sign-off ({side}, first round, this pass's slack minus sign-off's): "
                     f"{result['compared']} endpoints, from {result['largest_below_ps']} to "
                     f"{result['largest_above_ps']} ps; {len(result['differing'])} differ; "
                     f"{result['only_ours_count']} only here, {result['only_signoff_count']} only in sign-off")
        for name, value in result["differing"][:20]:
            lines.append(f"  {name} {value:+.3f} ps")
    lines.append("")
    for number, counts in data.get("routing", {}).items():
        if counts.get("rule_mode") == "own":
            rules = (f"rules taken off {counts.get('rules_taken_off', 0)} nets, hodden_hold_spacing on "
                     f"{counts.get('own_rule_nets', 0)} nets of the pass")
        else:
            rules = (f"rules in force on {counts.get('rule_nets', 0)} nets, "
                     f"{counts.get('router_steps', 0)} router steps")
        moved = counts.get("rule_nets_rerouted", [])
        lines.append(f"ECO route of round {number} ({rules}): {counts['all']} routing violations, {counts['edited']} "
                     f"of them on edited or rerouted nets or cells; {counts.get('router_iterations', 0)} router "
                     f"iterations; {counts['rerouted']} other nets rerouted"
                     + (f" ({', '.join(counts['rerouted_nets'])})" if counts.get("rerouted_nets") else "")
                     + f"; {len(moved)} rule nets rerouted, {sum(1 for item in moved if not item['passed'])} of "
                       f"them inside their rule's spacing"
                     + (f"; {counts['on_rule_nets']} violations on rule nets, supply nets and cells alone"
                        if "on_rule_nets" in counts else "")
                     + (f"; {counts['recheck_markers']} Recheck markers checked again"
                        if counts.get("recheck_markers") else ""))
        for item in moved:
            lines.append(f"  rule net rerouted {item['net']}, spacing check {item['check']}")
    if "eco_route_s" in data:
        lines.append(f"ECO route {data['eco_route_s']:.0f} s of the pass's {data['pass_s']:.0f} s")
    if data.get("access_pins"):
        lines.append("Pins whose nets were routed afresh after the ECO route stopped with DRT-1231 "
                     "(no access point): " + ", ".join(data["access_pins"]))
    lines.append("Steps")
    for name, seconds in data["steps"]:
        lines.append(f"  {name}: {seconds} s")
    return "\n".join(lines) + "\n"


def _endpoint_table(history, library, scan_outs) -> str:
    first_fast = history[0][0]
    header = ["endpoint", "kind"] + [f"hold_{index}" for index in range(len(history))] + \
        [f"setup_{index}" for index in range(len(history))]
    rows = ["\t".join(header)]
    for name in sorted(first_fast.slack):
        kind = endpoint_kind(name, first_fast.master.get(name), library, scan_outs)
        if kind == "not_scan":
            continue
        values = [fast.slack.get(name) for fast, _ in history] + [slow.slack.get(name) for _, slow in history]
        rows.append("\t".join([name, kind] + ["-" if value is None else f"{value:.3f}" for value in values]))
    return "\n".join(rows) + "\n"
