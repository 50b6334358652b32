import json
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path
from types import SimpleNamespace

import pytest

from test_repair_hold_tiny import MARGIN, SHIFT_SDC, TOLERANCE, library, normal, pass_command, routed_block, \
    time_corner
from tinyflow import ROOT, WORK, openroad_rows, require

pytestmark = pytest.mark.openroad

RULES_WORK = WORK / "repair_hold_rules"
EDIT = ROOT / "tests" / "cases" / "rule_spacing" / "edit.tcl"
PASS_RULE = "hodden_hold_spacing"
PREFIX = "hodden repair-hold: "

# Two passes run side by side, each on two router threads.
SLOTS = 2
THREADS = 2
TIMEOUT = 900

# Margin of the case that falls back to the pass's own rule, in ps. Few
# endpoints are padded at the default margin, so the route with the wide
# rule stays short.
FALLBACK_MARGIN = 1.0

# Distance below which a printed distance in um equals ours
PRINTED = 0.00051

CASES = ("clean", "rule_kept", "crowded")
IN_FORCE = ("clean", "rule_kept")


# DATABASE DUMP, IN A FRESH OPENROAD
# Every wire segment, every box of every via (cut boxes included) and every
# patch of each net that is not special. The path iterator leaves the
# patches out, and the decoder cannot return their corners to Tcl, so they
# are read from the wire's own data.

DUMP = r"""read_db {%(db)s}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "ROW\tdbu\t[$block getDbUnitsPerMicron]"
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing $layer
    puts "ROW\tlayer\t[$layer getName]\t[$layer getWidth]\t[$layer getSpacing]"
  }
}
foreach rule [$block getNonDefaultRules] {
  puts "ROW\tdefined\t[$rule getName]"
  foreach layer $routing {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      puts "ROW\trule\t[$rule getName]\t[$layer getName]\t[$layer_rule getWidth]\t[$layer_rule getSpacing]"
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    puts "ROW\tspecial\t$name\t[$net getSigType]"
    continue
  }
  set rule [$net getNonDefaultRule]
  puts "ROW\tnet\t$name\t[expr {$rule eq "NULL" ? "" : [$rule getName]}]\t[$net getSigType]"
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 - 6 - 7 {
        set layer [[$decoder getLayer] getName]
      }
      4 {
        lassign [$decoder getPoint] x y
      }
      5 {
        lassign [$decoder getPoint_ext] x y
      }
      8 {
        set index [$decoder getJunctionId]
        set corners {}
        for {set i 0} {$i < 4} {incr i} {
          lappend corners [$wire getData [expr {$index + $i}]]
        }
        lassign $corners x1 y1 x2 y2
        puts "ROW\tpatch\t$name\t$layer\t[expr {$x + $x1}]\t[expr {$y + $y1}]\t[expr {$x + $x2}]\t[expr {$y + $y2}]"
      }
    }
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set end [$path_shape cget -point]
      if {![$shape isVia]} {
        puts "ROW\tshape\t$name\t[[$shape getTechLayer] getName]\t[$shape xMin]\t[$shape yMin]\t[$shape xMax]\t[$shape yMax]"
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set x [$end getX]
        set y [$end getY]
        puts "ROW\tshape\t$name\t[$layer getName]\t[expr {$x + [$box xMin]}]\t[expr {$y + [$box yMin]}]\t[expr {$x + [$box xMax]}]\t[expr {$y + [$box yMax]}]"
      }
    }
  }
}
"""


class Layout:
    def __init__(self, rows, path):
        self.layers, self.rules, self.defined = {}, {}, set()
        self.rule_of, self.signal, self.shapes, self.supply = {}, {}, {}, set()
        self.dbu = None
        for row in rows:
            kind, fields = row[0], row[1:]
            if kind == "dbu":
                self.dbu = int(fields[0])
            elif kind == "layer":
                self.layers[fields[0]] = (int(fields[1]), int(fields[2]))
            elif kind == "defined":
                self.defined.add(fields[0])
            elif kind == "rule":
                self.rules.setdefault(fields[0], {})[fields[1]] = (int(fields[2]), int(fields[3]))
            elif kind == "special":
                if fields[1] in ("POWER", "GROUND"):
                    self.supply.add(fields[0])
            elif kind == "net":
                self.rule_of[fields[0]] = fields[1] or None
                self.signal[fields[0]] = fields[2]
                self.shapes[fields[0]] = set()
            elif kind in ("shape", "patch"):
                self.shapes[fields[0]].add((fields[1], *map(int, fields[2:6])))
            else:
                pytest.fail(f"{path}: unknown dump row {row}", pytrace=False)
        if self.dbu is None or not self.layers or not self.shapes:
            pytest.fail(f"the dump of {path} holds no units, layers or nets", pytrace=False)
        self.by_normal = {normal(name): name for name in self.rule_of}

    def rule_nets(self):
        return {name for name, rule in self.rule_of.items() if rule}

    def find(self, name):
        """Our own name of a net that a log line or the router names."""
        if name in self.rule_of:
            return name
        return self.by_normal.get(normal(name))

    def on_layer(self, layer, leave_out):
        return [(name, shape) for name, shapes in self.shapes.items() if name != leave_out
                for shape in shapes if shape[0] == layer]


def dump(database, directory):
    directory.mkdir(parents=True, exist_ok=True)
    return Layout(openroad_rows(DUMP % {"db": database}, directory, "dump.tcl"), database)


def distance(first, second):
    dx = max(0, first[1] - second[3], second[1] - first[3])
    dy = max(0, first[2] - second[4], second[2] - first[4])
    return math.hypot(dx, dy)


def changed_nets(before, after):
    names = set(before.shapes) | set(after.shapes)
    return {name for name in names if before.shapes.get(name, set()) != after.shapes.get(name, set())}


# PINS AND THEIR NETS, IN A FRESH OPENROAD

PIN_NETS = r"""read_db {%(db)s}
set block [ord::get_db_block]
set stream [open {%(pins)s}]
set lines [split [read $stream] "\n"]
close $stream
foreach line $lines {
  if {$line eq ""} continue
  lassign [split $line "\t"] kind owner pin
  set net NULL
  if {$kind eq "port"} {
    set bterm [$block findBTerm $owner]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    }
  } else {
    set inst [$block findInst $owner]
    if {$inst ne "NULL" && [set iterm [$inst findITerm $pin]] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  puts "ROW\t$kind\t$owner\t$pin\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
}
"""


def pin_nets(database, pins, directory):
    """{(kind, owner, pin): net name or ''} for pins given as (kind, owner, pin)."""
    directory.mkdir(parents=True, exist_ok=True)
    listing = directory / "pins.txt"
    listing.write_text("".join("\t".join(pin) + "\n" for pin in sorted(pins)))
    rows = openroad_rows(PIN_NETS % {"db": database, "pins": listing}, directory, "pin_nets.tcl")
    return {(row[0], row[1], row[2]): row[3] if len(row) > 3 else "" for row in rows}


def pin_key(pin):
    if "port" in pin:
        return ("port", pin["port"], "")
    return ("instance", pin["instance"], pin["pin"])


# SCAN-IN PINS OF THE ROUTED BLOCK

SCAN_PINS = r"""read_db {%(db)s}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {%(pins)s}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [$iterm getBBox]
    puts "ROW\tpin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
}
"""


def scan_pins(database, directory):
    """normal pin name -> (instance, pin, net, box) of every connected scan-in pin."""
    names = sorted({cell["scan_in"] for cell in library()["scan_cell"]})
    rows = openroad_rows(SCAN_PINS % {"db": database, "pins": " ".join(names)}, directory, "scan_pins.tcl")
    return {normal(f"{row[1]}/{row[2]}"): (row[1], row[2], row[3], tuple(map(int, row[4:8]))) for row in rows}


# INPUTS OF THE CASES

def edited_copy(source, target, edits, directory):
    """A copy of the routed block with Tcl edits, the rule-spacing case's procs at hand."""
    script = "".join([f"source {{{require(EDIT, 'rule spacing case procs')}}}\n", f"read_db {{{source}}}\n",
                      *(line + "\n" for line in edits), f"write_db {{{target}}}\n", 'puts "ROW\\twritten"\n'])
    rows = openroad_rows(script, directory, f"{Path(target).stem}.tcl")
    if rows != [["written"]] or not Path(target).is_file():
        pytest.fail(f"no {target} written: {rows}", pytrace=False)
    return target


def padded(timing, pins, limit):
    """Scan-in pins that the pass must pad, worst first: slack under the margin by more than our tolerance."""
    found = sorted((slack, name) for name, slack in timing.scan.items() if name in pins and slack < limit - TOLERANCE)
    return [name for _, name in found]


def crowded_input(routed, layout, pins, timing, directory):
    """Two nets at padded scan-in pins get a rule whose M2 spacing is wider than any route there can keep.

    One is an ordinary net beside a padded pin, and the rule's spacing covers
    that whole pin, so every wire of the pass that reaches the pin lies inside
    it. The other is the tap of a padded pin, which the pass routes afresh
    with its rule. The route with the rules in force cannot finish, and the
    tap's new wires lie inside its rule's spacing after any route. The rule
    goes on these two short nets rather than on the clock nets, because a
    spacing this wide on the clock nets leaves hundreds of markers, and each
    router step then takes minutes.
    """
    targets = padded(timing, pins, FALLBACK_MARGIN)
    if not targets:
        pytest.fail(f"no scan-in pin under {FALLBACK_MARGIN} ps by more than {TOLERANCE} ps", pytrace=False)
    possible = {pins[name][2] for name in padded(timing, pins, MARGIN + 2 * TOLERANCE)}
    best = None
    for name in targets:
        _, _, net, box = pins[name]
        for other, shapes in layout.shapes.items():
            if other == net or other in possible or layout.rule_of[other] or layout.signal[other] != "SIGNAL":
                continue
            near = [distance(("M2", *box), shape) for shape in shapes if shape[0] == "M2"]
            if near and (best is None or (min(near), len(shapes)) < best[:2]):
                best = (min(near), len(shapes), name, other, box)
    if best is None:
        pytest.fail(f"no ordinary net on M2 near the pins {targets}", pytrace=False)
    gap, _, endpoint, neighbour, box = best
    tap = pins[targets[0]][2]
    _, spacing = layout.layers["M2"]
    wide = math.ceil(gap + math.hypot(box[2] - box[0], box[3] - box[1])) + 2 * spacing
    target = edited_copy(routed, directory / "crowded.odb",
                         ["own_rule wide_m2 1", f"set_rule_spacing wide_m2 M2 {wide}",
                          f"set_rule {{{neighbour}}} wide_m2", f"set_rule {{{tap}}} wide_m2"], directory)
    return target, {"endpoint": endpoint, "neighbour": neighbour, "gap": gap, "net": tap, "tap_of": targets[0],
                    "spacing": wide}


def rule_kept_input(routed, pins, endpoint, directory):
    """The tap of a padded scan-in pin gets a rule with the LEF width and spacing."""
    net = pins[endpoint][2]
    target = edited_copy(routed, directory / "rule_kept.odb",
                         ["own_rule lef_spacing 1", f"set_rule {{{net}}} lef_spacing"], directory)
    return target, {"endpoint": endpoint, "net": net, "rule": "lef_spacing"}


# PASSES SIDE BY SIDE

def run_passes(jobs):
    """Run (name, database, out, margin, extra) jobs, SLOTS at a time; returns name -> namespace."""
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH", pytrace=False)
    environment = dict(os.environ, PYTHONPATH=str(ROOT))
    waiting, running, done = list(jobs), {}, {}
    while waiting or running:
        while waiting and len(running) < SLOTS:
            name, database, out, margin, extra = waiting.pop(0)
            if out.exists():
                shutil.rmtree(out)
            command = [sys.executable, "-m", "hodden",
                       *map(str, pass_command(database, out, margin=margin, extra=("--threads", str(THREADS), *extra)))]
            stdout = open(out.parent / f"{out.name}.stdout", "w")
            stderr = open(out.parent / f"{out.name}.stderr", "w")
            process = subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=stdout, stderr=stderr, text=True,
                                       start_new_session=True, cwd=ROOT, env=environment)
            running[name] = SimpleNamespace(name=name, input=database, out=out, margin=margin, extra=extra,
                                            process=process, files=(stdout, stderr), start=time.monotonic())
        time.sleep(2)
        for name, run in list(running.items()):
            if run.process.poll() is None and time.monotonic() - run.start < TIMEOUT:
                continue
            if run.process.poll() is None:
                os.killpg(run.process.pid, signal.SIGKILL)
                run.process.wait()
                run.timeout = True
            run.seconds = time.monotonic() - run.start
            for stream in run.files:
                stream.close()
            run.status = run.process.returncode
            run.stdout = (run.out.parent / f"{run.out.name}.stdout").read_text()
            run.stderr = (run.out.parent / f"{run.out.name}.stderr").read_text()
            print(f"hodden repair-hold {name}: status {run.status}, {run.seconds:.0f} s")
            done[name] = running.pop(name)
    return done


@pytest.fixture(scope="module")
def cases():
    routed = routed_block()
    if RULES_WORK.exists():
        shutil.rmtree(RULES_WORK)
    RULES_WORK.mkdir(parents=True)
    timing = time_corner(routed, "fast", SHIFT_SDC, RULES_WORK / "timing")
    layout = dump(routed, RULES_WORK / "dump_routed")
    pins = scan_pins(routed, RULES_WORK)
    targets = padded(timing, pins, MARGIN)
    if not targets:
        pytest.fail(f"no scan-in pin under {MARGIN} ps by more than {TOLERANCE} ps", pytrace=False)

    built = {"clean": (routed, {})}
    failures = {}
    for name, build in (("crowded", lambda: crowded_input(routed, layout, pins, timing, RULES_WORK)),
                        ("rule_kept", lambda: rule_kept_input(routed, pins, targets[0], RULES_WORK))):
        try:
            built[name] = build()
        except pytest.fail.Exception as error:
            failures[name] = f"the input of case {name} was not built: {error}"

    # The slowest case starts first.
    options = {"clean": (MARGIN, ()), "rule_kept": (MARGIN, ()),
               "crowded": (FALLBACK_MARGIN, ("--route-iterations", "1", "--rounds", "1"))}
    order = [name for name in ("crowded", "clean", "rule_kept") if name in built]
    runs = run_passes([(name, built[name][0], RULES_WORK / name, *options[name]) for name in order])
    for name, run in runs.items():
        run.facts = built[name][1]
        run.before = layout if name == "clean" else dump(built[name][0], RULES_WORK / f"dump_{name}_input")
    for name, message in failures.items():
        runs[name] = SimpleNamespace(name=name, failure=message)
    return runs


# OUTPUTS OF ONE RUN

def case(cases, name):
    run = cases[name]
    if getattr(run, "failure", None):
        pytest.fail(run.failure, pytrace=False)
    if getattr(run, "timeout", False):
        pytest.fail(f"case {name}: the pass ran past {TIMEOUT} s", pytrace=False)
    if run.status not in (0, 1) or not (run.out / "repaired.odb").is_file():
        written = sorted(path.name for path in run.out.glob("*")) if run.out.exists() else []
        pytest.fail(f"case {name}: the pass returned {run.status} and wrote {written}:\n"
                    f"{(run.stdout + run.stderr)[-3000:]}", pytrace=False)
    return run


def after(run):
    if not hasattr(run, "after"):
        run.after = dump(run.out / "repaired.odb", RULES_WORK / f"dump_{run.name}")
    return run.after


def report(run):
    path = run.out / "report.txt"
    if not path.is_file():
        pytest.fail(f"case {run.name}: no report.txt", pytrace=False)
    return [line.strip() for line in path.read_text().splitlines()]


def rule_mode(run, number):
    """How the report says round N treated the rules: ('in force', line) or ('own', line)."""
    lines = [line for line in report(run) if re.search(rf"\bround {number}\b", line)]
    in_force = [line for line in lines if "rules in force" in line and "router steps" in line]
    own = [line for line in lines if PASS_RULE in line]
    if len(in_force) + len(own) != 1:
        pytest.fail(f"case {run.name}, round {number}: expected one report line with the rule mode of its route, "
                    f"found {in_force + own}", pytrace=False)
    return ("in force", in_force[0]) if in_force else ("own", own[0])


def rounds(run):
    found = sorted(int(match.group(1)) for path in run.out.glob("changes_*.jsonl")
                   if (match := re.fullmatch(r"changes_(\d+)\.jsonl", path.name)))
    if not found or found != list(range(1, len(found) + 1)):
        pytest.fail(f"case {run.name}: round change lists {found}", pytrace=False)
    return found


def session_logs(run, number):
    """The openroad logs of one round in the order the sessions ran: first try, DRT-1231 tries, own rule."""
    def order(path):
        tries = re.search(r"_try_(\d+)", path.name)
        return ("_own_rule" in path.name, int(tries.group(1)) if tries else 0)

    logs = sorted((path for path in run.out.glob(f"eco_{number}*.log")
                   if re.fullmatch(rf"eco_{number}(_.+)?\.log", path.name)), key=order)
    if not logs:
        pytest.fail(f"case {run.name}: no openroad log of round {number}", pytrace=False)
    return logs


def log_lines(path):
    return [line.rstrip() for line in path.read_text().splitlines()]


def edits(run):
    lines = []
    for number in rounds(run):
        for line in (run.out / f"changes_{number}.jsonl").read_text().splitlines()[1:]:
            if line.strip():
                lines.append(json.loads(line))
    return lines


def pass_nets(run):
    """Nets that the edits change and nets of pins routed afresh, in the input or the output; and the added cells."""
    if hasattr(run, "own"):
        return run.own
    pins = set()
    added = set()
    for edit in edits(run):
        if edit.get("op") == "add_instance":
            added.add(edit["name"])
        if edit.get("op") in ("connect", "disconnect"):
            pins.update(pin_key(edit[key]) for key in ("pin", "driver") if edit.get(key))
    afresh = run.out / "reroute_pins.txt"
    if afresh.is_file():
        for line in afresh.read_text().splitlines():
            if line.strip():
                owner, _, pin = line.strip().rpartition("/")
                pins.add(("instance", owner, pin))
    if not pins:
        pytest.fail(f"case {run.name}: the change lists connect no pin", pytrace=False)
    nets = set()
    for database, label in ((run.input, "input"), (run.out / "repaired.odb", "output")):
        found = pin_nets(database, pins, RULES_WORK / f"pins_{run.name}_{label}")
        if set(found) != pins:
            pytest.fail(f"case {run.name}: the pin query of the {label} answered {len(found)} of {len(pins)} pins",
                        pytrace=False)
        nets.update(net for net in found.values() if net)
    run.own = SimpleNamespace(nets=nets, cells=added)
    return run.own


# LINES OF THE LOG

RULE_LINE = "rule net rerouted "
PASSED_CLOSE = re.compile(r"rule net rerouted (\S+), spacing check passed, (\d+) new rectangles, "
                          r"closest (\S+) at (\d+\.\d+) um on (\S+) against (\d+\.\d+) um")
PASSED_NONE = re.compile(r"rule net rerouted (\S+), spacing check passed, (\d+) new rectangles, "
                         r"no other wire within twice the rule's spacing")
FAILED = re.compile(r"rule net rerouted (\S+), spacing check failed, (\S+) at (\d+\.\d+) um on (\S+) "
                    r"against (\d+\.\d+) um")
SUMMARY = re.compile(r"(\d+) rule nets rerouted, (\d+) of them inside their rule's spacing")
ALONE = re.compile(r"(\d+) routing violations on rule nets, supply nets and cells alone")
OTHER = re.compile(r"other net rerouted (\S+)")
ROUTE_TIME = re.compile(r"ECO route (\d+(?:\.\d+)?) s of the pass's (\d+(?:\.\d+)?) s")


def pass_lines(path):
    """Our lines of one session log, with the prefix taken off."""
    return [line[len(PREFIX):] for line in log_lines(path) if line.startswith(PREFIX)]


def rule_lines(lines, source):
    found = []
    for index, line in enumerate(lines):
        if not line.startswith(RULE_LINE):
            continue
        for kind, pattern in (("close", PASSED_CLOSE), ("none", PASSED_NONE), ("failed", FAILED)):
            match = pattern.fullmatch(line)
            if match:
                found.append(SimpleNamespace(kind=kind, fields=match.groups(), line=line, index=index))
                break
        else:
            pytest.fail(f"{source}: a rule net line in none of the specified forms: {line}", pytrace=False)
    return found


def one(pattern, lines, source):
    matches = [(index, pattern.fullmatch(line)) for index, line in enumerate(lines)]
    matches = [(index, match) for index, match in matches if match]
    if len(matches) != 1:
        pytest.fail(f"{source}: {len(matches)} lines '{pattern.pattern}', expected one", pytrace=False)
    return matches[0]


def final_session(run, number):
    """Lines of the session that routed round N last, the one whose database the round keeps."""
    path = session_logs(run, number)[-1]
    return path, pass_lines(path)


def named(run):
    """Rule nets and other nets that the final sessions of every round name, with their lines."""
    rule, other = {}, set()
    for number in rounds(run):
        path, lines = final_session(run, number)
        for entry in rule_lines(lines, path):
            rule[entry.fields[0]] = entry
        other.update(match.group(1) for line in lines if (match := OTHER.fullmatch(line)))
    return rule, other


# OUR SPACING CHECK

def readings(run, net):
    """(label, rectangles) that the check may take as the new ones of a rerouted rule net.

    New rectangles are those not in the net's set before the route. For a
    net that the edits strip and the pass routes afresh, that set can be
    read as its wiring in the input or as the empty wiring left after the
    edits, so both readings are tried.
    """
    before, now = run.before, after(run)
    found = [("not in the input", now.shapes.get(net, set()) - before.shapes.get(net, set()))]
    if normal(net) in {normal(name) for name in pass_nets(run).nets}:
        found.append(("every rectangle of a net routed afresh", set(now.shapes.get(net, set()))))
    return found


def spacing_check(run, net, new):
    """(pairs under the spacing, pairs within twice it) of a rerouted rule net's new rectangles, in dbu."""
    before, now = run.before, after(run)
    rule = before.rules[before.rule_of[net]]
    under, near = [], []
    for layer, (_, spacing) in rule.items():
        mine = [shape for shape in new if shape[0] == layer]
        if not mine:
            continue
        for other, shape in now.on_layer(layer, net):
            for box in mine:
                gap = distance(box, shape)
                if gap < 2 * spacing:
                    near.append((gap, other, layer, spacing))
                    if gap < spacing:
                        under.append((gap, other, layer, spacing))
    return under, near


def check_named_pair(run, net, new, other, gap_um, layer, spacing_um):
    """The pair that a line names must exist at the distance it gives, against the rule's spacing on that layer."""
    before, now = run.before, after(run)
    dbu = before.dbu
    own = before.find(other) or now.find(other)
    assert own is not None, f"{net}: the line names {other}, which is no net of the input or the output"
    rule = before.rules[before.rule_of[net]]
    assert layer in rule, f"{net}: the line names layer {layer}, which its rule {before.rule_of[net]} does not name"
    assert abs(rule[layer][1] / dbu - spacing_um) < PRINTED, \
        f"{net}: spacing {spacing_um} um on {layer}, the rule gives {rule[layer][1] / dbu} um"
    gaps = [distance(box, shape) / dbu for box in new if box[0] == layer
            for shape in now.shapes.get(own, ()) if shape[0] == layer]
    assert any(abs(gap - gap_um) < PRINTED for gap in gaps), \
        f"{net}: no new rectangle on {layer} lies {gap_um} um from {other} (closest {min(gaps, default=None)})"


# ROUTER MARKERS

def markers(path):
    lines = require(path, "the router's violations of a round").read_text().splitlines()
    found = []
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        if not line:
            index += 1
            continue
        kind = re.fullmatch(r"violation type: (.+)", line)
        sources = re.fullmatch(r"srcs:(.*)", lines[index + 1].strip()) if index + 1 < len(lines) else None
        box = re.fullmatch(r"bbox = \(.*\) - \(.*\) on Layer (\S+)", lines[index + 2].strip()) \
            if index + 2 < len(lines) else None
        if not (kind and sources and box):
            pytest.fail(f"{path}: unparsed marker at line {index + 1}: {line}", pytrace=False)
        tokens = sources.group(1).split()
        found.append(SimpleNamespace(kind=kind.group(1),
                                     nets={token[4:] for token in tokens if token.startswith("net:")},
                                     cells={token[5:] for token in tokens if token.startswith("inst:")}))
        index += 3
    return found


def round_markers(run, number):
    """The router's markers after the round, with the checker's markers in place of the Recheck ones."""
    report_path = run.out / f"round_{number}.drc.rpt"
    found = [marker for marker in markers(report_path) if marker.kind != "Recheck"]
    rechecked = [marker for marker in markers(report_path) if marker.kind == "Recheck"]
    areas = sorted(run.out.glob(f"round_{number}.recheck_*.rpt"))
    if rechecked and not areas:
        pytest.fail(f"case {run.name}: {len(rechecked)} Recheck markers in round {number} and no checker report",
                    pytrace=False)
    for area in areas:
        found.extend(markers(area))
    return found


def own_marker(run, marker):
    """A marker is the pass's own when a net of the pass, a rerouted other net or an added cell is among its sources."""
    own = pass_nets(run)
    nets = {normal(net) for net in own.nets | rerouted_others(run)}
    cells = {normal(cell) for cell in own.cells}
    return bool({normal(net) for net in marker.nets} & nets or {normal(cell) for cell in marker.cells} & cells)


def classify(run, number):
    """Markers of the pass's own, and the counts alone on rule and supply nets without and with sourceless ones."""
    allowed = {normal(net) for net in run.before.rule_nets() | run.before.supply | after(run).supply}
    mine, alone, sourceless = [], 0, 0
    for marker in round_markers(run, number):
        nets = {normal(net) for net in marker.nets}
        if own_marker(run, marker):
            mine.append(marker)
        elif nets and nets <= allowed:
            alone += 1
        elif not nets:
            sourceless += 1
    return mine, alone, alone + sourceless


def rerouted_others(run):
    if not hasattr(run, "others"):
        run.others = changed_nets(run.before, after(run)) - pass_nets(run).nets - run.before.rule_nets()
    return run.others


# EVERY CASE

@pytest.mark.parametrize("name", CASES)
def test_every_rule_net_keeps_its_rule(cases, name):
    run = case(cases, name)
    before, now = run.before, after(run)
    lost = {net: (rule, now.rule_of.get(net)) for net, rule in before.rule_of.items()
            if rule and now.rule_of.get(net) != rule}
    assert lost == {}, f"rule nets with another rule after the pass (before, after): {lost}"
    changed = {rule: (layers, now.rules.get(rule)) for rule, layers in before.rules.items()
               if now.rules.get(rule) != layers}
    assert changed == {}, f"rules whose widths or spacings changed: {changed}"


@pytest.mark.parametrize("name", CASES)
def test_no_net_has_the_pass_rule_after_the_pass(cases, name):
    run = case(cases, name)
    holding = sorted(net for net, rule in after(run).rule_of.items() if rule == PASS_RULE)
    assert holding == [], f"nets with {PASS_RULE} after the pass: {holding[:10]}"


@pytest.mark.parametrize("name", CASES)
def test_each_round_says_how_it_treated_the_rules(cases, name):
    run = case(cases, name)
    iterations = dict(zip(run.extra[::2], run.extra[1::2])).get("--route-iterations", "16")
    for number in rounds(run):
        mode, line = rule_mode(run, number)
        logs = session_logs(run, number)
        if mode == "own":
            assert any(path.name == f"eco_{number}_own_rule.log" for path in logs), \
                f"round {number} was routed with the pass's own rule, and no eco_{number}_own_rule.log is kept"
            continue
        steps = re.search(r"\b(\d+) router steps\b", line)
        assert steps, f"round {number}: the rule mode gives no router steps: {line}"
        text = logs[-1].read_text()
        started = re.findall(r"\[INFO DRT-0195\] Start \d+\w* optimization iteration", text)
        assert int(steps.group(1)) == len(started), \
            f"round {number}: {steps.group(1)} router steps reported, {len(started)} started in {logs[-1].name}"
        assert 1 <= len(started) <= int(iterations) + 1, f"round {number}: {len(started)} steps"
        counts = [int(count) for count in re.findall(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)", text)]
        if len(started) == 1:
            assert counts[:1] == [0] or int(iterations) == 0, \
                f"round {number}: the steps ended after step 0 with {counts[:1]} markers"
        else:
            assert counts and counts[0] > 0, f"round {number}: step 0 left no marker, yet {len(started)} steps ran"
        last = [marker for marker in markers(run.out / f"round_{number}.drc.rpt") if marker.kind != "Recheck"]
        stuck = [marker for marker in last if own_marker(run, marker)]
        assert stuck == [], \
            f"round {number} kept the rules in force and left {len(stuck)} markers on the pass's nets or cells"


@pytest.mark.parametrize("name", CASES)
def test_rule_net_lines_agree_with_the_geometry(cases, name):
    run = case(cases, name)
    before, now = run.before, after(run)
    entries, _ = named(run)
    names = {before.find(net) or net for net in entries}
    changed = {net for net in changed_nets(before, now) if before.rule_of.get(net)}
    assert names == changed, f"rule nets named {sorted(names)}, rule nets whose rectangles changed {sorted(changed)}"

    lines = report(run)
    for net, entry in entries.items():
        own = before.find(net)
        assert entry.line in lines, f"the report does not give the line '{entry.line}'"
        found = [(label, new, *spacing_check(run, own, new)) for label, new in readings(run, own)]
        if entry.kind == "failed":
            _, other, gap, layer, spacing = entry.fields
            assert float(gap) < float(spacing), entry.line
            problems = []
            for label, new, under, _ in found:
                try:
                    assert under, "every new rectangle keeps the spacing"
                    check_named_pair(run, own, new, other, float(gap), layer, float(spacing))
                except AssertionError as error:
                    problems.append(f"{label}: {error}")
                else:
                    break
            else:
                pytest.fail(f"{entry.line}: {problems}", pytrace=False)
            continue

        count = int(entry.fields[1])
        fitting = [reading for reading in found if len(reading[1]) == count]
        assert fitting, f"{net}: {count} new rectangles reported, we count " \
                        f"{[(label, len(new)) for label, new, _, _ in found]}"
        label, new, under, near = fitting[0]
        assert under == [], f"{net} passed, and {len(under)} pairs lie inside its spacing ({label}), the closest " \
                            f"{min(under)} (dbu, net, layer, spacing)"
        if entry.kind == "none":
            assert near == [], f"{net}: no wire within twice the spacing is reported, we find {min(near)}"
            continue
        _, _, other, gap, layer, spacing = entry.fields
        assert float(spacing) <= float(gap) + PRINTED < 2 * float(spacing) + 2 * PRINTED, entry.line
        check_named_pair(run, own, new, other, float(gap), layer, float(spacing))
        closer = [pair for pair in near if pair[0] / before.dbu < float(gap) - PRINTED]
        assert closer == [], f"{net}: a wire closer than the one named ({label}): {min(closer)}"


@pytest.mark.parametrize("name", CASES)
def test_rule_net_count_follows_the_lines_of_each_round(cases, name):
    run = case(cases, name)
    lines = report(run)
    failed_any = False
    for number in rounds(run):
        path, session = final_session(run, number)
        entries = rule_lines(session, path)
        index, match = one(SUMMARY, session, path)
        assert all(entry.index < index for entry in entries), f"{path.name}: a rule net line after the count"
        rerouted, inside = map(int, match.groups())
        assert rerouted == len(entries), f"{path.name}: {rerouted} rule nets rerouted, {len(entries)} named"
        assert inside == sum(entry.kind == "failed" for entry in entries), f"{path.name}: {match.group(0)}"
        assert any(match.group(0) in line for line in lines), f"the report does not say '{match.group(0)}'"
        failed_any |= inside > 0
    if failed_any:
        assert run.status == 1, f"a rule net failed its spacing check and the pass returned {run.status}"


@pytest.mark.parametrize("name", CASES)
def test_other_nets_named_are_those_that_changed(cases, name):
    run = case(cases, name)
    _, others = named(run)
    names = {run.before.find(net) or after(run).find(net) or net for net in others}
    expected = rerouted_others(run)
    assert names == expected, f"other nets named {sorted(names)}, other nets whose rectangles changed " \
                              f"{sorted(expected)}"
    lines = report(run)
    silent = sorted(net for net in others if not any(net in line for line in lines))
    assert silent == [], f"other nets rerouted that the report leaves out: {silent}"


@pytest.mark.parametrize("name", CASES)
def test_violations_alone_on_rule_and_supply_nets(cases, name):
    run = case(cases, name)
    counts = []
    for number in rounds(run):
        path, session = final_session(run, number)
        _, match = one(ALONE, session, path)
        count = int(match.group(1))
        mine, alone, with_sourceless = classify(run, number)
        assert count in (alone, with_sourceless), \
            f"round {number}: {count} violations alone on rule and supply nets, we count {alone} " \
            f"({with_sourceless} with markers that name no net)"
        if mine:
            assert run.status == 1, f"round {number} left {len(mine)} violations of the pass's own, status {run.status}"
        counts.append(count)
    found = [int(match.group(1)) for line in report(run)
             if (match := re.search(r"\b(\d+) (?:routing )?violations on rule nets, supply nets and cells alone", line))]
    assert found == counts, f"the report gives {found} violations alone on rule and supply nets, the logs {counts}"


@pytest.mark.parametrize("name", CASES)
def test_route_time_line(cases, name):
    run = case(cases, name)
    lines = report(run)
    matches = [(index, ROUTE_TIME.fullmatch(line)) for index, line in enumerate(lines)]
    matches = [(index, match) for index, match in matches if match]
    assert len(matches) == 1, f"expected one route time line in the report, found {len(matches)}"
    index, match = matches[0]
    route, whole = map(float, match.groups())
    assert 0 < route <= whole, match.group(0)
    assert whole <= run.seconds + 1, f"{match.group(0)}, and the pass ran {run.seconds:.1f} s"
    later = [line for line in lines[index + 1:] if line.startswith(RULE_LINE) or SUMMARY.search(line)]
    assert later == [], f"lines on the ECO route after the route time line: {later}"

    printed = [line for line in run.stdout.splitlines() if line.strip()]
    assert printed and ROUTE_TIME.search(printed[-1]), \
        f"the pass's last printed line is not the route time: {printed[-1:]}"
    assert ROUTE_TIME.search(printed[-1]).groups() == match.groups(), (printed[-1], match.group(0))

    # Router iterations are part of every session's route time.
    routed = 0
    for number in rounds(run):
        for path in session_logs(run, number):
            text = path.read_text()
            for block in re.split(r"\[INFO DRT-0195\]", text)[1:]:
                elapsed = re.search(r"\[INFO DRT-0199\].*?\[INFO DRT-0267\] cpu time = [\d:]+, "
                                    r"elapsed time = (\d+):(\d+):(\d+)", block, re.S)
                if elapsed:
                    hours, minutes, seconds = map(int, elapsed.groups())
                    routed += 3600 * hours + 60 * minutes + seconds
    assert routed <= route + 1 + len(rounds(run)), \
        f"the router's iterations took {routed} s, and the route time is {route} s"


@pytest.mark.parametrize("name", IN_FORCE)
def test_rules_in_force_move_only_the_pass_nets(cases, name):
    run = case(cases, name)
    for number in rounds(run):
        mode, line = rule_mode(run, number)
        assert mode == "in force", f"case {name}, round {number} was not routed with the rules in force: {line}"
    moved = changed_nets(run.before, after(run)) - pass_nets(run).nets
    assert moved == set(), f"nets with wires that the route moved: {sorted(moved)}"


# CLEAN TINY BLOCK

def test_clean_run_exits_0_with_no_rule_net_rerouted(cases):
    run = case(cases, "clean")
    assert run.status == 0, (run.stdout + run.stderr)[-3000:]
    entries, others = named(run)
    assert entries == {} and others == set(), f"rule nets {sorted(entries)}, other nets {sorted(others)} rerouted"
    assert run.before.rule_nets(), "the routed tiny block has no rule net, so the rules are not exercised"


# FALLBACK TO THE PASS'S OWN RULE

def test_fallback_routes_with_the_pass_rule_and_never_ends_with_it(cases):
    run = case(cases, "crowded")
    text = run.stdout + run.stderr
    assert not re.search(r"^(hodden repair-hold: )?E_RULE_ROUTE", text, re.M), text[-3000:]
    mode, line = rule_mode(run, 1)
    assert mode == "own", f"round 1 was not routed with the pass's own rule ({line}); the input was {run.facts}"
    first = session_logs(run, 1)[0]
    assert "E_RULE_ROUTE" in first.read_text(), f"{first.name} does not stop with E_RULE_ROUTE"


def test_pass_rule_stays_defined_with_the_widest_spacing(cases):
    run = case(cases, "crowded")
    before, now = run.before, after(run)
    assert PASS_RULE in now.defined, f"{PASS_RULE} is no rule of the repaired block"
    expected = {layer: (width, max([spacing] + [rule[layer][1] for rule in before.rules.values() if layer in rule]))
                for layer, (width, spacing) in before.layers.items()}
    assert now.rules.get(PASS_RULE) == expected, \
        f"{PASS_RULE} (width, spacing) by layer {now.rules.get(PASS_RULE)}, expected {expected}"


# SPACING CHECK OF A REROUTED RULE NET

def rerouted_entry(run):
    entries, _ = named(run)
    net = run.facts["net"]
    entry = entries.get(net) or entries.get(normal(net))
    assert entry is not None, f"the ruled tap {net} is not named as a rerouted rule net: {sorted(entries)}"
    return entry


def test_rule_net_outside_its_spacing_passes_and_keeps_status_0(cases):
    run = case(cases, "rule_kept")
    entry = rerouted_entry(run)
    assert entry.kind in ("close", "none"), entry.line
    assert run.status == 0, (run.stdout + run.stderr)[-3000:]


def test_rule_net_inside_its_spacing_fails_with_status_1(cases):
    run = case(cases, "crowded")
    entry = rerouted_entry(run)
    net = run.before.find(run.facts["net"])
    crowded = [label for label, new in readings(run, net) if spacing_check(run, net, new)[0]]
    assert crowded, f"every new rectangle of {net} keeps its spacing, so the input did not crowd it ({run.facts})"
    assert entry.kind == "failed", entry.line
    assert run.status == 1, (run.stdout + run.stderr)[-3000:]
