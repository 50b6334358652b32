import json
import math
import shutil
import subprocess
import sys
from collections import namedtuple
from functools import cache
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from judging import (ROOT, WORK, assert_stamped, database, openroad, run_tests, tool,   # noqa: E402
                     touching)

CASE = ROOT / "tests" / "cases" / "rule_spacing"
SPACING_WORK = WORK / "rule_spacing"

# The tiny block's placement from 'make -C tests/cases/tiny place', which must
# have run first, is routed by the stock flow in a folder of our own. Its
# clock tree nets carry the flow's NDRs.
TINY = ROOT / "tests" / "cases" / "tiny"
PLACED_WORK = ROOT / "build" / "tiny"
PLACED = PLACED_WORK / "results" / "asap7" / "tiny" / "base"
FLOW = SPACING_WORK / "flow"
ROUTED = FLOW / "results" / "asap7" / "tiny" / "base" / "5_route.odb"

Layer = namedtuple("Layer", "direction width spacing pitch")
Net = namedtuple("Net", "rule signal entries shapes segments")
Pair = namedtuple("Pair", "changed other layer distance spacing")


def base():
    placed = PLACED / "3_3_place_gp.odb"
    if not placed.exists():
        raise AssertionError(f"{placed} is missing; run 'make -C tests/cases/tiny place' first")
    if not ROUTED.exists() or ROUTED.stat().st_mtime < placed.stat().st_mtime:
        route()
    return ROUTED


# The later stages run by name, as the shift-hold repair script does, so
# that the block's own work folder is never written here.
def route():
    shutil.rmtree(FLOW, ignore_errors=True)
    results = ROUTED.parent
    results.mkdir(parents=True)
    for folder in ("logs", "reports"):
        (FLOW / folder / "asap7" / "tiny" / "base").mkdir(parents=True)
    shutil.copytree(PLACED_WORK / "objects", FLOW / "objects")
    for stage in sorted(PLACED.iterdir()):
        if stage.name.startswith(("1_", "2_", "3_1_", "3_2_", "3_3_")):
            shutil.copy2(stage, results)
    log = FLOW / "route.log"
    with log.open("w") as output:
        status = subprocess.run(["make", "-C", str(TINY), f"WORK={FLOW}", "place-from-gp",
                                 "route-from-place"], stdout=output, stderr=subprocess.STDOUT,
                                timeout=1200).returncode
    if status != 0 or not ROUTED.exists():
        raise RuntimeError(f"the tiny block did not route (status {status}); see {log}")


# DATABASE DUMP

class Layout:
    """Every routed shape of a database, in database units."""

    def __init__(self, path):
        self.layers, self.rules, self.nets = {}, {}, {}
        net = None
        for line in Path(path).read_text().splitlines():
            kind, *fields = line.split()
            if kind == "LAYER":
                self.layers[fields[0]] = Layer(fields[1], *map(int, fields[2:5]))
            elif kind == "BLOCK":
                self.block, self.dbu = fields[0], int(fields[1])
            elif kind == "RULE":
                self.rules.setdefault(fields[0], {})[fields[1]] = int(fields[3])
            elif kind == "NET":
                net = Net(None if fields[1] == "-" else fields[1], fields[2], int(fields[3]), [], [])
                self.nets[fields[0]] = net
            elif kind in ("SEG", "VIA", "PATCH"):
                box = tuple(map(int, fields[1:5]))
                net.shapes.append((kind, fields[0], box))
                if kind == "SEG":
                    net.segments.append((fields[0], box, tuple(map(int, fields[5:9]))))
            else:
                raise AssertionError(f"{path}: unknown dump line '{line}'")

    def rule_nets(self):
        return sorted(name for name, net in self.nets.items() if net.rule)

    def signal_nets(self):
        return sorted(name for name, net in self.nets.items()
                      if not net.rule and net.signal == "SIGNAL")

    def axes(self, layer):
        """Index of the coordinate along the layer's direction, and across it."""
        return (0, 1) if self.layers[layer].direction == "HORIZONTAL" else (1, 0)

    def straight(self, layer, ends):
        along, across = self.axes(layer)
        return ends[across] == ends[across + 2] and ends[along] != ends[along + 2]

    def rule_spacing(self, net, layer):
        return self.rules[self.nets[net].rule][layer]

    def boxes(self, layer, patches=True):
        return [(name, box) for name, net in self.nets.items()
                for kind, on, box in net.shapes if on == layer and (patches or kind != "PATCH")]


def dump(db):
    SPACING_WORK.mkdir(parents=True, exist_ok=True)
    text = SPACING_WORK / (Path(db).stem + ".dump")
    openroad(CASE / "dump.tcl", RULE_DB=str(db), RULE_DUMP=str(text))
    return Layout(text)


def distance(first, second):
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


# EXPECTED MEASUREMENT
# The measurement worked out from the two dumps. Patches (RECT entries) are
# neither a segment nor a via, so every copy must give the same verdict
# with and without them.

def expected(before, after, patches=True):
    def shapes(layout, name):
        net = layout.nets.get(name)
        if net is None:
            return set()
        return {(layer, box) for kind, layer, box in net.shapes if patches or kind != "PATCH"}

    rule_nets = set(before.rule_nets())
    changed = {}
    for name in after.nets:
        new = shapes(after, name) - shapes(before, name)
        if new:
            changed[name] = new
    pairs = []
    for name, new in changed.items():
        for layer, box in new:
            for other, other_box in after.boxes(layer, patches):
                if other == name:
                    continue
                if name in rule_nets:
                    spacing = before.rule_spacing(name, layer)
                    if other in rule_nets:
                        spacing = max(spacing, before.rule_spacing(other, layer))
                elif other in rule_nets:
                    spacing = before.rule_spacing(other, layer)
                else:
                    continue
                pairs.append(Pair(name, other, layer, distance(box, other_box), spacing))
    violations = [pair for pair in pairs if pair.distance < pair.spacing]
    kinds = {name: "rule" if name in rule_nets else "ordinary" for name in changed}
    return kinds, pairs, violations


def worst(violations):
    shortfall = max(pair.spacing - pair.distance for pair in violations)
    return [pair for pair in violations if pair.spacing - pair.distance == shortfall]


def check_copy(before, after, claim):
    """Raise unless the copy is what its case claims, with and without patches."""
    for patches in (True, False):
        claim(*expected(before, after, patches))


# COPIES OF THE BASE

def build(name, edits):
    """A copy of the base with Tcl edits, and its dump."""
    SPACING_WORK.mkdir(parents=True, exist_ok=True)
    out = SPACING_WORK / f"{name}.odb"
    script = SPACING_WORK / f"{name}.tcl"
    script.write_text(f"source {{{CASE / 'edit.tcl'}}}\nread_db {{{base()}}}\n"
                      + "".join(line + "\n" for line in edits)
                      + f"write_db {{{out}}}\n")
    openroad(script)
    return out, dump(out)


def first_copy(name, candidates, claim):
    before = base_layout()
    problems = []
    for edits, facts in candidates:
        out, after = build(name, edits)
        try:
            check_copy(before, after, lambda *found: claim(after, facts, *found))
        except AssertionError as error:
            problems.append(str(error))
        else:
            return out, facts
        if len(problems) == 20:
            break
    raise AssertionError(f"no site in the base gives the {name} case: {problems[:3]}")


@cache
def base_layout():
    layout = dump(base())
    assert layout.rule_nets(), f"{ROUTED} has no net with a non-default rule"
    return layout


def along_range(layout, layer, ends):
    along, _ = layout.axes(layer)
    return sorted((ends[along], ends[along + 2]))


def point(layout, layer, along_value, across_value):
    along, _ = layout.axes(layer)
    return (along_value, across_value) if along == 0 else (across_value, along_value)


def wire_edit(layout, name, layer, across_value, low, high, rule=""):
    x1, y1 = point(layout, layer, low, across_value)
    x2, y2 = point(layout, layer, high, across_value)
    return f"new_net {name} {layer} {x1} {y1} {x2} {y2} {rule}".rstrip()


def shift_edit(layout, name, layer, ends, offset):
    """Every point of the net on one straight segment, moved across the layer."""
    _, across = layout.axes(layer)
    dx, dy = (0, offset) if across == 1 else (offset, 0)
    xl, xh = sorted((ends[0], ends[2]))
    yl, yh = sorted((ends[1], ends[3]))
    return f"shift_points {name} {xl} {yl} {xh} {yh} {dx} {dy}"


def parallel_pairs(layout, first_nets, second_nets, tracks):
    """Straight segments of two nets on one layer, the given number of tracks apart
    and side by side over at least a track."""
    for first in first_nets:
        for layer, box, ends in layout.nets[first].segments:
            if layer == "M1" or not layout.straight(layer, ends):
                continue
            along, across = layout.axes(layer)
            pitch = layout.layers[layer].pitch
            for second in second_nets:
                for other_layer, other_box, other_ends in layout.nets[second].segments:
                    if other_layer != layer or not layout.straight(layer, other_ends):
                        continue
                    if abs(ends[across] - other_ends[across]) != tracks * pitch:
                        continue
                    low = max(box[along], other_box[along])
                    high = min(box[along + 2], other_box[along + 2])
                    if high - low >= pitch:
                        side = 1 if other_ends[across] > ends[across] else -1
                        yield first, second, layer, ends, other_ends, side


def one_end_moves_across(layout, name, layer, ends):
    """A segment with only one end in the window must run across the layer, or
    the shift would make it diagonal."""
    along, across = layout.axes(layer)
    low, high = along_range(layout, layer, ends)

    def inside(x, y):
        value = (x, y)
        return value[across] == ends[across] and low <= value[along] <= high

    for _, _, other in layout.nets[name].segments:
        if inside(*other[:2]) != inside(*other[2:]) and other[along] != other[along + 2]:
            return False
    return True


def assert_worst(worst_pairs, nets, layer, distance_dbu, spacing_dbu):
    found = {(frozenset((pair.changed, pair.other)), pair.layer, pair.distance, pair.spacing)
             for pair in worst_pairs}
    assert found == {(frozenset(nets), layer, distance_dbu, spacing_dbu)}, found


# One new net, one track beside a clock wire
@cache
def new_beside_clock():
    layout = base_layout()

    def candidates():
        for clock in layout.rule_nets():
            for layer, _, ends in layout.nets[clock].segments:
                pitch = layout.layers[layer].pitch
                low, high = along_range(layout, layer, ends)
                if layer == "M1" or not layout.straight(layer, ends) or high - low < 4 * pitch:
                    continue
                _, across = layout.axes(layer)
                for side in (1, -1):
                    edit = wire_edit(layout, "rule_spacing_new", layer, ends[across] + side * pitch,
                                     low + pitch, high - pitch)
                    yield [edit], {"net": "rule_spacing_new", "clock": clock, "layer": layer}

    def claim(after, facts, kinds, pairs, violations):
        layer = facts["layer"]
        assert kinds == {facts["net"]: "ordinary"}, kinds
        assert violations and all(pair.other == facts["clock"] for pair in violations), violations
        assert_worst(worst(violations), (facts["net"], facts["clock"]), layer,
                     after.layers[layer].spacing, after.rule_spacing(facts["clock"], layer))
        nearest = min(distance(box, other) for kind, on, box in after.nets[facts["net"]].shapes
                      for name, other in after.boxes(on) if name != facts["net"])
        assert nearest >= after.layers[layer].spacing, "the new wire breaks the LEF spacing"

    return first_copy("new_beside_clock", candidates(), claim)


def new_touching_clock():
    """A new net whose wire runs along a clock wire with their edges touching."""
    layout = base_layout()

    def candidates():
        for clock in layout.rule_nets():
            for layer, _, ends in layout.nets[clock].segments:
                wires = layout.layers[layer]
                low, high = along_range(layout, layer, ends)
                if layer == "M1" or not layout.straight(layer, ends) or high - low < 4 * wires.pitch:
                    continue
                _, across = layout.axes(layer)
                for side in (1, -1):
                    edit = wire_edit(layout, "rule_spacing_touch", layer, ends[across] + side * wires.width,
                                     low + wires.pitch, high - wires.pitch)
                    yield [edit], {"net": "rule_spacing_touch", "clock": clock, "layer": layer}

    def claim(after, facts, kinds, pairs, violations):
        assert kinds == {facts["net"]: "ordinary"}, kinds
        assert any(pair.other == facts["clock"] for pair in violations), violations
        nearest = min(distance(box, other) for kind, on, box in after.nets[facts["net"]].shapes
                      for name, other in after.boxes(on) if name == facts["clock"])
        assert nearest == 0, f"the new wire lies {nearest} dbu from the clock wire, not touching it"

    return first_copy("new_touching_clock", candidates(), claim)


def rerouted_signal(name, offset_of, claim_geometry):
    """An existing signal net moved across its layer toward a clock wire two tracks
    away, keeping its wire entry count."""
    layout = base_layout()

    def candidates():
        for signal, clock, layer, ends, _, side in parallel_pairs(
                layout, layout.signal_nets(), layout.rule_nets(), 2):
            if not one_end_moves_across(layout, signal, layer, ends):
                continue
            offset = side * offset_of(layout, clock, layer)
            yield [shift_edit(layout, signal, layer, ends, offset)], {
                "net": signal, "clock": clock, "layer": layer, "offset": offset}

    def claim(after, facts, kinds, pairs, violations):
        assert kinds == {facts["net"]: "ordinary"}, kinds
        assert after.nets[facts["net"]].entries == layout.nets[facts["net"]].entries
        claim_geometry(after, facts, pairs, violations)

    return first_copy(name, candidates(), claim)


# One track over, to the LEF spacing
@cache
def reroute():
    def offset(layout, clock, layer):
        return layout.layers[layer].pitch

    def claim(after, facts, pairs, violations):
        layer = facts["layer"]
        assert violations and all(pair.other == facts["clock"] for pair in violations), violations
        assert_worst(worst(violations), (facts["net"], facts["clock"]), layer,
                     after.layers[layer].spacing, after.rule_spacing(facts["clock"], layer))

    return rerouted_signal("reroute", offset, claim)


# From two tracks (pitch and LEF spacing) to exactly the rule spacing
@cache
def boundary():
    def offset(layout, clock, layer):
        wires = layout.layers[layer]
        return 2 * wires.pitch - wires.width - layout.rule_spacing(clock, layer)

    def claim(after, facts, pairs, violations):
        layer = facts["layer"]
        assert not violations, violations
        spacing = after.rule_spacing(facts["clock"], layer)
        assert any(pair.other == facts["clock"] and pair.layer == layer
                   and pair.distance == spacing for pair in pairs), \
            "no changed wire lies exactly at the rule spacing"

    return rerouted_signal("boundary", offset, claim)


# One clock segment moved a track across, to the LEF spacing of a signal wire
@cache
def clock_reroute():
    layout = base_layout()

    def candidates():
        for clock, signal, layer, ends, _, side in parallel_pairs(
                layout, layout.rule_nets(), layout.signal_nets(), 2):
            if not one_end_moves_across(layout, clock, layer, ends):
                continue
            offset = side * layout.layers[layer].pitch
            yield [shift_edit(layout, clock, layer, ends, offset)], {
                "net": clock, "signal": signal, "layer": layer}

    def claim(after, facts, kinds, pairs, violations):
        layer = facts["layer"]
        assert kinds == {facts["net"]: "rule"}, kinds
        assert after.nets[facts["net"]].rule == layout.nets[facts["net"]].rule
        assert violations and all(pair.other == facts["signal"] for pair in violations), violations
        assert_worst(worst(violations), (facts["net"], facts["signal"]), layer,
                     after.layers[layer].spacing, after.rule_spacing(facts["net"], layer))

    return first_copy("clock_reroute", candidates(), claim)


# A new net with a rule of its own (three times the LEF spacing), two tracks
# from a clock wire and one track from a signal wire. Judged as a rule net
# it would fail beside the signal wire.
@cache
def own_rule():
    layout = base_layout()

    def candidates():
        for clock, signal, layer, ends, signal_ends, side in parallel_pairs(
                layout, layout.rule_nets(), layout.signal_nets(), 3):
            along, across = layout.axes(layer)
            pitch = layout.layers[layer].pitch
            low = max(along_range(layout, layer, ends)[0],
                      along_range(layout, layer, signal_ends)[0]) + pitch
            high = min(along_range(layout, layer, ends)[1],
                       along_range(layout, layer, signal_ends)[1]) - pitch
            if high - low < 2 * pitch:
                continue
            edits = ["own_rule rule_spacing_own 3",
                     wire_edit(layout, "rule_spacing_own", layer, ends[across] + 2 * side * pitch,
                               low, high, "rule_spacing_own")]
            yield edits, {"net": "rule_spacing_own", "clock": clock, "signal": signal,
                          "layer": layer}

    def claim(after, facts, kinds, pairs, violations):
        layer = facts["layer"]
        wires = after.layers[layer]
        assert kinds == {facts["net"]: "ordinary"}, kinds
        assert after.nets[facts["net"]].rule == "rule_spacing_own"
        assert not violations, violations
        to_clock = min(pair.distance for pair in pairs
                       if pair.other == facts["clock"] and pair.layer == layer)
        assert to_clock == 2 * wires.pitch - wires.width, to_clock
        to_signal = min(distance(box, other) for _, _, box in after.nets[facts["net"]].shapes
                        for name, other in after.boxes(layer) if name == facts["signal"])
        assert to_signal == wires.spacing < after.rules["rule_spacing_own"][layer], to_signal

    return first_copy("own_rule", candidates(), claim)


# Every rule taken off after the pass, with no wire touched
@cache
def lost_rules():
    out, after = build("lost_rules", ["clear_rules"])
    assert not after.rule_nets()
    assert expected(base_layout(), after)[0] == {}, "clearing the rules changed a wire"
    return out


# One rule net given another of the clock rules
@cache
def other_rule():
    layout = base_layout()
    name = layout.rule_nets()[0]
    rule = min(set(layout.rules) - {layout.nets[name].rule})
    out, after = build("other_rule", [f"set_rule {name} {rule}"])
    assert after.nets[name].rule == rule and expected(layout, after)[0] == {}
    return out, [name]


# One clock rule's M2 spacing lowered to the LEF's
@cache
def narrowed_rule():
    layout = base_layout()
    rule = layout.nets[layout.rule_nets()[0]].rule
    spacing = layout.layers["M2"].spacing
    out, after = build("narrowed_rule", [f"set_rule_spacing {rule} M2 {spacing}"])
    assert after.rules[rule]["M2"] == spacing < layout.rules[rule]["M2"]
    assert expected(layout, after)[0] == {}
    return out, [name for name in layout.rule_nets() if layout.nets[name].rule == rule]


@cache
def round_trip():
    out, after = build("round_trip", [])
    assert expected(base_layout(), after)[0] == {}, "read_db and write_db changed a wire"
    return out


# THE MEASUREMENT

def rule_spacing(name, before, after, *extra):
    out = SPACING_WORK / "out" / name
    shutil.rmtree(out, ignore_errors=True)
    status, output = tool("rule_spacing", "--before", before, "--after", after, "--out", out,
                          *extra, timeout=600)
    result_path = out / "rule_spacing.json"
    result = json.loads(result_path.read_text()) if result_path.exists() else None
    return status, output, result, out


def assert_verdict(status, output, expected_status, verdict):
    assert status == expected_status, output
    assert output.rstrip().splitlines()[-1] == verdict, output


def um(layout, dbu):
    return dbu / layout.dbu


def close(value, target):
    return isinstance(value, (int, float)) and abs(value - target) < 1e-6


def by_name(value, key="net"):
    """Entries of a result list keyed by their net (or layer) name; a dict keyed
    by name is taken as it is."""
    if isinstance(value, dict):
        return value
    assert isinstance(value, list), value
    entries = {}
    for entry in value:
        name = entry.get(key, entry.get("name"))
        assert isinstance(name, str), entry
        entries[name] = entry
    return entries


def strings(value):
    if isinstance(value, str):
        return {value}
    if isinstance(value, dict):
        return set(value) | set().union(*map(strings, value.values()))
    if isinstance(value, list):
        return set().union(*map(strings, value))
    return set()


def numbers(value):
    if isinstance(value, bool):
        return []
    if isinstance(value, (int, float)):
        return [value]
    if isinstance(value, dict):
        return [n for item in value.values() for n in numbers(item)]
    if isinstance(value, list):
        return [n for item in value for n in numbers(item)]
    return []


def assert_result(result, before, after, verdict):
    assert result["format"] == "rule-spacing-1", result
    assert result["verdict"] == verdict, result
    assert Path(result["before"]).resolve() == Path(before).resolve(), result["before"]
    assert Path(result["after"]).resolve() == Path(after).resolve(), result["after"]
    layout = base_layout()
    rules = by_name(result["rules"], key="rule")
    assert set(rules) == set(layout.rules), sorted(rules)
    for rule, spacings in layout.rules.items():
        per_layer = rules[rule]
        if isinstance(per_layer, dict) and "spacing" in per_layer:
            per_layer = per_layer["spacing"]
        for layer, spacing in spacings.items():
            assert close(per_layer[layer], um(layout, spacing)), (rule, layer, per_layer)


def assert_changed(result, kinds):
    changed = by_name(result["changed_nets"])
    assert {name: entry["kind"] for name, entry in changed.items()} == kinds, changed
    for entry in changed.values():
        counts = [n for n in numbers(entry) if n >= 1]
        assert counts, f"no count of changed wires in {entry}"


def assert_rule_nets(result, before_count, kept):
    assert sorted(numbers(result["rule_nets"])) == sorted((before_count, kept)), result["rule_nets"]


def assert_worst_result(result, layout, nets, layer, distance_dbu, spacing_dbu):
    found = result["worst"]
    assert set(nets) <= strings(found), found
    assert found["layer"] == layer, found
    assert close(found["distance"], um(layout, distance_dbu)), found
    assert close(found["spacing"], um(layout, spacing_dbu)), found


# PASS

def test_same_database_passes():
    layout = base_layout()
    status, output, result, out = rule_spacing("same", base(), base())
    assert_verdict(status, output, 0, "RULE SPACING PASS")
    assert_result(result, base(), base(), "pass")
    assert_changed(result, {})
    assert result["violations"] == 0 and by_name(result["lost_rules"]) == {}, result
    assert_rule_nets(result, len(layout.rule_nets()), len(layout.rule_nets()))
    assert_stamped(out, before=base(), after=base())


def test_rewritten_copy_passes():
    copy = round_trip()
    status, output, result, out = rule_spacing("round_trip", base(), copy)
    assert_verdict(status, output, 0, "RULE SPACING PASS")
    assert_result(result, base(), copy, "pass")
    assert_changed(result, {})
    assert_stamped(out, before=base(), after=copy)


def test_own_rule_net_is_ordinary():
    layout = base_layout()
    copy, facts = own_rule()
    status, output, result, out = rule_spacing("own_rule", base(), copy)
    assert_verdict(status, output, 0, "RULE SPACING PASS")
    assert_result(result, base(), copy, "pass")
    assert_changed(result, {facts["net"]: "ordinary"})
    assert result["violations"] == 0, result
    assert_rule_nets(result, len(layout.rule_nets()), len(layout.rule_nets()))
    assert by_name(result["lost_rules"]) == {}, result["lost_rules"]


def test_exactly_rule_spacing_passes():
    layout = base_layout()
    copy, facts = boundary()
    status, output, result, out = rule_spacing("boundary", base(), copy)
    assert_verdict(status, output, 0, "RULE SPACING PASS")
    assert_result(result, base(), copy, "pass")
    assert_changed(result, {facts["net"]: "ordinary"})
    assert result["violations"] == 0, result
    # The layer's smallest distance and its spacing are both the rule spacing.
    layers = by_name(result["layers"], key="layer")
    spacing = um(layout, layout.rule_spacing(facts["clock"], facts["layer"]))
    figures = layers[facts["layer"]]
    assert sum(close(n, spacing) for n in numbers(figures)) >= 2, \
        f"{facts['layer']} does not show the wire at exactly {spacing} um: {figures}"


# FAIL

def test_new_wire_beside_clock_fails():
    layout = base_layout()
    copy, facts = new_beside_clock()
    layer = facts["layer"]
    status, output, result, out = rule_spacing("new_wire", base(), copy)
    assert_verdict(status, output, 1, "RULE SPACING FAIL")
    assert_result(result, base(), copy, "fail")
    assert_changed(result, {facts["net"]: "ordinary"})
    assert result["violations"] >= 1, result
    assert_worst_result(result, layout, (facts["net"], facts["clock"]), layer,
                        layout.layers[layer].spacing, layout.rule_spacing(facts["clock"], layer))
    assert layer in by_name(result["layers"], key="layer"), result["layers"]
    assert_stamped(out, before=base(), after=copy)


def test_touching_wire_reads_zero():
    # Edges that touch are 0 um apart, not a grid step.
    layout = base_layout()
    copy, facts = new_touching_clock()
    status, output, result, out = rule_spacing("touching", base(), copy)
    assert_verdict(status, output, 1, "RULE SPACING FAIL")
    assert_result(result, base(), copy, "fail")
    assert_worst_result(result, layout, (facts["net"], facts["clock"]), facts["layer"], 0,
                        layout.rule_spacing(facts["clock"], facts["layer"]))


def test_unnamed_reroute_fails():
    layout = base_layout()
    copy, facts = reroute()
    layer = facts["layer"]
    status, output, result, out = rule_spacing("reroute", base(), copy)
    assert_verdict(status, output, 1, "RULE SPACING FAIL")
    assert_result(result, base(), copy, "fail")
    assert_changed(result, {facts["net"]: "ordinary"})
    assert result["violations"] >= 1, result
    assert_worst_result(result, layout, (facts["net"], facts["clock"]), layer,
                        layout.layers[layer].spacing, layout.rule_spacing(facts["clock"], layer))


def test_rules_left_off_fail():
    layout = base_layout()
    copy = lost_rules()
    status, output, result, out = rule_spacing("lost_rules", base(), copy)
    assert_verdict(status, output, 1, "RULE SPACING FAIL")
    assert_result(result, base(), copy, "fail")
    assert_changed(result, {})
    assert result["violations"] == 0, result
    assert_rule_nets(result, len(layout.rule_nets()), 0)
    lost = by_name(result["lost_rules"])
    assert sorted(lost) == layout.rule_nets(), sorted(lost)
    for name, entry in lost.items():
        assert layout.nets[name].rule in strings(entry), entry


def assert_lost(name, copy, lost_nets):
    layout = base_layout()
    status, output, result, out = rule_spacing(name, base(), copy)
    assert_verdict(status, output, 1, "RULE SPACING FAIL")
    assert_result(result, base(), copy, "fail")
    assert_changed(result, {})
    assert result["violations"] == 0, result
    count = len(layout.rule_nets())
    assert_rule_nets(result, count, count - len(lost_nets))
    lost = by_name(result["lost_rules"])
    assert sorted(lost) == sorted(lost_nets), sorted(lost)


def test_other_rule_fails():
    assert_lost("other_rule", *other_rule())


def test_narrowed_rule_fails():
    assert_lost("narrowed_rule", *narrowed_rule())


def test_clock_net_at_lef_spacing_fails():
    layout = base_layout()
    copy, facts = clock_reroute()
    layer = facts["layer"]
    status, output, result, out = rule_spacing("clock_reroute", base(), copy)
    assert_verdict(status, output, 1, "RULE SPACING FAIL")
    assert_result(result, base(), copy, "fail")
    assert_changed(result, {facts["net"]: "rule"})
    assert result["violations"] >= 1, result
    assert_rule_nets(result, len(layout.rule_nets()), len(layout.rule_nets()))
    assert_worst_result(result, layout, (facts["net"], facts["signal"]), layer,
                        layout.layers[layer].spacing, layout.rule_spacing(facts["net"], layer))


# ERRORS

def assert_error(status, output, result, named):
    assert_verdict(status, output, 2, "RULE SPACING FAIL")
    assert result is None, result
    assert str(named) in output, f"the error does not name {named}: {output}"


def test_missing_before_is_an_error():
    absent = SPACING_WORK / "absent.odb"
    status, output, result, out = rule_spacing("absent", absent, base())
    assert_error(status, output, result, absent)


def test_before_without_rule_net_is_an_error():
    status, output, result, out = rule_spacing("no_rule_net", lost_rules(), base())
    assert_error(status, output, result, lost_rules())


def test_other_block_is_an_error():
    # The chain checker's hand-stitched block, named judge
    status, output, result, out = rule_spacing("other_block", base(), database())
    assert_error(status, output, result, "judge")


def test_unreadable_database_is_an_error():
    SPACING_WORK.mkdir(parents=True, exist_ok=True)
    broken = SPACING_WORK / "broken.odb"
    broken.write_text("not a database\n")
    status, output, result, out = rule_spacing("broken", base(), broken)
    assert_error(status, output, result, broken)


def test_database_changed_while_read_is_an_error():
    SPACING_WORK.mkdir(parents=True, exist_ok=True)
    copy = SPACING_WORK / "touched.odb"
    shutil.copy(base(), copy)
    status, output, result, out = rule_spacing("touched", base(), copy, "--openroad",
                                               touching("openroad", copy))
    assert_error(status, output, result, copy)
    assert not (out / "inputs.json").exists()


if __name__ == "__main__":
    sys.exit(run_tests(globals()))
