import fnmatch
import hashlib
import json
import os
import re
import shutil
import sys
import time
import tomllib
from collections import Counter
from functools import lru_cache
from pathlib import Path
from types import SimpleNamespace

import pytest

from tinyflow import LIBRARY, ROOT, TINY, TINY_BUILD, WORK, hodden_cli, liberty_files, openroad_rows, require, run_group

pytestmark = pytest.mark.openroad

PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
RCX_RULES = PLATFORM / "rcx_patterns.rules"
PLATFORM_TCL = [PLATFORM / "setRC.tcl", PLATFORM / "fastroute.tcl"]
SPEC = TINY / "scan.toml"
SHIFT_SDC = TINY / "shift_timing.sdc"
HOLD_WORK = WORK / "repair_hold"

# Hold and setup margin of the main run, in ps. It is above the slack of the
# hops out of the SRAM capture registers, so those hops are padded too.
MARGIN = 10.0

# Margin of the length case, in ps, with one cell to a string. The largest
# delay cell, HB4xp67, gives at most 92 ps at the fast corner for input slews
# up to 80 ps and loads up to 5.76 fF (its cell_rise and cell_fall tables),
# so no single cell covers a deficit above ONE_CELL_LIMIT.
LENGTH_MARGIN = 500.0
ONE_CELL_LIMIT = 100.0

# Shift period of the setup case, in ps. Setup at the slow corner is then
# below zero on every hop that misses hold at the fast corner.
SHORT_PERIOD = 40

# Slack difference allowed between the pass's timer and this one, in ps
TOLERANCE = 2.0


def normal(name):
    return name.replace("\\", "")


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def read_lines(path):
    return [json.loads(line) for line in Path(path).read_text().splitlines() if line.strip()]


def pin_name(pin):
    if pin is None:
        return None
    if "port" in pin:
        return f"port:{normal(pin['port'])}"
    return normal(f"{pin['instance']}/{pin['pin']}")


# LIBRARY AND SPECIFICATION

@lru_cache(maxsize=None)
def library():
    with open(require(LIBRARY, "kit library description"), "rb") as stream:
        return tomllib.load(stream)


@lru_cache(maxsize=None)
def scan_outputs():
    with open(require(SPEC, "tiny scan specification"), "rb") as stream:
        spec = tomllib.load(stream)
    return sorted(chain["scan_out"] for part in spec["partition"] for chain in part["chain"])


def endpoint_kinds():
    """(master pattern, pin) of every scan endpoint: scan-in pins of scan cells and data pins of latches."""
    kinds = [(pattern, cell["scan_in"]) for cell in library()["scan_cell"] for pattern in cell["masters"]]
    for latch in library()["lockup"].values():
        for pattern in latch.get("masters", [latch["master"]]):
            kinds.append((pattern, latch["data"]))
    return kinds


def delay_masters():
    return {cell["master"]: cell for cell in library()["delay_cell"]}


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def slow_liberty():
    files = [name.replace("_FF_", "_SS_") for name in liberty_files()]
    return [str(require(name, "ORFS asap7 platform, slow corner")) for name in files]


# TIMING, IN A FRESH OPENROAD
# Each corner in its own process, as sign-off does: its Liberty set, OpenRCX
# parasitics read before and after the SDC, clocks propagated by the SDC once
# the tree is built.

TIMING = r"""read_db {%(db)s}
foreach path {%(liberty)s} { read_liberty $path }
extract_parasitics -ext_model_file {%(rules)s}
write_spef {%(spef)s}
read_spef {%(spef)s}
set ::clock_tree_built 1
read_sdc {%(sdc)s}
read_spef {%(spef)s}

proc slack_of {object} {
  return [get_property $object %(property)s]
}

# SCAN ENDPOINTS
foreach {pattern pin_name} {%(kinds)s} {
  set cells [get_cells -quiet -filter "ref_name =~ $pattern" *]
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ne $pin_name} continue
      # A scan cell that no chain holds keeps its scan-in pin open.
      if {[get_nets -quiet -of_objects $pin] in {{} NULL}} continue
      set start ""
      set paths [find_timing_paths -path_delay %(delay)s -to $pin]
      if {[llength $paths]} { set start [get_full_name [get_property [lindex $paths 0] startpoint]] }
      puts "ROW\tscan\t[get_full_name $pin]\t[slack_of $pin]\t$start"
    }
  }
}
foreach name {%(outputs)s} {
  set port [get_ports $name]
  set start ""
  set paths [find_timing_paths -path_delay %(delay)s -to $port]
  if {[llength $paths]} { set start [get_full_name [get_property [lindex $paths 0] startpoint]] }
  puts "ROW\tscan\tport:[get_full_name $port]\t[slack_of $port]\t$start"
}

# EVERY ENDPOINT UNDER THE LIMIT
foreach path [find_timing_paths -path_delay %(delay)s -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max %(limit)s] {
  set endpoint [get_property $path endpoint]
  set name [get_full_name $endpoint]
  if {[$endpoint is_top_level_port]} { set name "port:$name" }
  puts "ROW\tunder\t$name\t[get_property $path slack]"
}
"""


class Timing:
    def __init__(self, rows):
        self.scan = {}
        self.start = {}
        self.under = {}
        for row in rows:
            if row[0] == "scan":
                self.scan[normal(row[1])] = float(row[2])
                self.start[normal(row[1])] = normal(row[3])
            elif row[0] == "under":
                self.under[normal(row[1])] = float(row[2])
        if not self.scan:
            pytest.fail("the timer found no scan endpoint", pytrace=False)

    def unconstrained(self):
        return sorted(name for name, slack in self.scan.items() if slack != slack or abs(slack) > 1e20)

    def below(self, limit):
        return {name: slack for name, slack in self.scan.items() if slack < limit}


def time_corner(database, corner, sdc, directory, limit=MARGIN):
    directory.mkdir(parents=True, exist_ok=True)
    fast = corner == "fast"
    kinds = " ".join(f"{{{pattern}}} {{{pin}}}" for pattern, pin in endpoint_kinds())
    script = TIMING % {
        "db": database, "liberty": " ".join(liberty_files() if fast else slow_liberty()),
        "rules": require(RCX_RULES, "ORFS asap7 platform"), "spef": directory / f"{corner}.spef",
        "sdc": sdc, "property": "slack_min" if fast else "slack_max", "delay": "min" if fast else "max",
        "kinds": kinds, "outputs": " ".join(f"{{{name}}}" for name in scan_outputs()), "limit": limit,
    }
    return Timing(openroad_rows(script, directory, f"{corner}.tcl"))


# NETLIST AND PLACEMENT, IN A FRESH OPENROAD

DUMP = r"""read_db {%(db)s}
set block [ord::get_db_block]
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [pin_name $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers "port:[$bterm getName]" }
  }
  set driver [join [lsort $drivers] ,]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { puts "ROW\tload\t[pin_name $iterm]\t$driver" }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { puts "ROW\tload\tport:[$bterm getName]\t$driver" }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts "ROW\tinst\t[$inst getName]\t[$master getName]\t$x\t$y\t[$inst getOrient]\t[$inst getPlacementStatus]\t[$inst isDoNotTouch]\t[$master getType]\t[$master isBlock]"
}
if {%(check)s} {
  if {[catch {check_placement -verbose} message]} {
    puts "ROW\tplacement\tfail\t[string map {\n { }} $message]"
  } else {
    puts "ROW\tplacement\tpass\t"
  }
}
"""


class Database:
    def __init__(self, path, directory, check=False):
        directory.mkdir(parents=True, exist_ok=True)
        rows = openroad_rows(DUMP % {"db": path, "check": int(check)}, directory, "dump.tcl")
        self.drivers = {normal(row[1]): normal(row[2]) for row in rows if row[0] == "load"}
        self.instances = {}
        for row in rows:
            if row[0] == "inst":
                self.instances[normal(row[1])] = {
                    "master": row[2], "xy": (int(row[3]), int(row[4])), "orient": row[5], "status": row[6],
                    "dont_touch": row[7] == "1", "filler": row[8] == "CORE_SPACER", "block": row[9] == "1"}
        placement = [row for row in rows if row[0] == "placement"]
        self.placement = placement[0][1:] if placement else None
        if not self.instances:
            pytest.fail(f"no instances read from {path}", pytrace=False)

    def loads(self):
        table = {}
        for load, driver in self.drivers.items():
            table.setdefault(driver, set()).add(load)
        return table

    def cells(self):
        return {name: record for name, record in self.instances.items() if not record["filler"]}

    def fillers(self):
        return Counter((record["master"], record["xy"], record["orient"])
                       for record in self.instances.values() if record["filler"])

    def dont_touch(self):
        return {name for name, record in self.instances.items() if record["dont_touch"]}

    def scan_endpoints(self):
        kinds = endpoint_kinds()
        pins = {f"port:{name}" for name in scan_outputs()}
        for name, record in self.instances.items():
            for pattern, pin in kinds:
                if fnmatch.fnmatchcase(record["master"], pattern) and self.drivers.get(f"{name}/{pin}"):
                    pins.add(f"{name}/{pin}")
        return pins

    def sram_boundary(self):
        """Scan cells with a macro pin on their D or output net, through up to four buffers or inverters."""
        path_cells = library()["path"]["buffers"] + library()["path"]["inverters"]
        loads = self.loads()
        found = set()

        def macro_behind(pin, depth):
            driver = self.drivers.get(pin, "")
            for source in filter(None, driver.split(",")):
                instance = source.rpartition("/")[0]
                record = self.instances.get(instance)
                if record is None:
                    continue
                if record["block"]:
                    return True
                if depth < 4 and matches(record["master"], path_cells):
                    inputs = [load for load in self.drivers if load.rpartition("/")[0] == instance]
                    if any(macro_behind(load, depth + 1) for load in inputs):
                        return True
            return False

        def macro_ahead(pin, depth):
            for load in loads.get(pin, ()):
                instance = load.rpartition("/")[0]
                record = self.instances.get(instance)
                if record is None:
                    continue
                if record["block"]:
                    return True
                if depth < 4 and matches(record["master"], path_cells):
                    outputs = [driver for driver in loads if driver.rpartition("/")[0] == instance]
                    if any(macro_ahead(output, depth + 1) for output in outputs):
                        return True
            return False

        for name, record in self.instances.items():
            cell = next((cell for cell in library()["scan_cell"] if matches(record["master"], cell["masters"])), None)
            if cell is None:
                continue
            if macro_behind(f"{name}/{cell['data']}", 0) or macro_ahead(f"{name}/{cell['output']}", 0):
                found.add(name)
        return found


# STITCHED AND ROUTED TINY BLOCK
# The tiny block's own flow, from a copy of its tree with the stitched
# database in place of its global placement, through detailed routing and
# the final stage.

def run_flow(command, log, timeout=900):
    result = run_group(command, timeout, cwd=ROOT)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        pytest.fail(f"{' '.join(map(str, command[:6]))} returned {result.returncode}; see {log}", pytrace=False)


BUILT = {}


def routed_block():
    """Built once for the module; a build that failed fails every later caller with the same message."""
    if "failure" in BUILT:
        pytest.fail(BUILT["failure"], pytrace=False)
    if "database" not in BUILT:
        try:
            BUILT["database"] = build_routed_block()
        except pytest.fail.Exception as error:
            BUILT["failure"] = str(error)
            raise
    return BUILT["database"]


def build_routed_block():
    source = TINY_BUILD / "results" / "asap7" / "tiny" / "base"
    require(source / "3_3_place_gp.odb", "make -C tests/cases/tiny place")
    if HOLD_WORK.exists():
        shutil.rmtree(HOLD_WORK)
    HOLD_WORK.mkdir(parents=True)
    start = time.monotonic()

    stitch = HOLD_WORK / "stitch"
    result = hodden_cli("stitch", "--db", source / "3_3_place_gp.odb", "--spec", SPEC, "--library", LIBRARY,
                        "--liberty", *liberty_files(), "--sdc", TINY / "test_mode.sdc", "--out", stitch,
                        "--budget", "5")
    (HOLD_WORK / "stitch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        pytest.fail(f"hodden stitch on the tiny block returned {result.returncode}:\n{result.stderr[-2000:]}",
                    pytrace=False)

    flow = HOLD_WORK / "flow"
    results = flow / "results" / "asap7" / "tiny" / "base"
    for folder in (results, flow / "logs" / "asap7" / "tiny" / "base", flow / "reports" / "asap7" / "tiny" / "base"):
        folder.mkdir(parents=True)
    shutil.copytree(TINY_BUILD / "objects", flow / "objects", symlinks=True)
    for path in source.iterdir():
        if path.name.startswith(("1_", "2_", "3_1_", "3_2_")):
            shutil.copy2(path, results / path.name)
    shutil.copy2(stitch / "stitched.odb", results / "3_3_place_gp.odb")
    # The stages run by name through the tiny block's own make settings, so
    # that no dependency check rebuilds the stitched placement.
    steps = HOLD_WORK / "steps.mk"
    steps.write_text("hold-steps:\n\t$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc "
                     "do-cts do-route do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report\n")
    run_flow(["make", "--no-print-directory", "-C", str(TINY), "-f", "Makefile", "-f", str(steps),
              f"WORK={flow}", "hold-steps"], HOLD_WORK / "flow.log")
    if sha256(stitch / "stitched.odb") != sha256(results / "3_3_place_gp.odb"):
        pytest.fail("the tiny flow rebuilt the stitched placement", pytrace=False)
    final = require(results / "6_final.odb", "tiny flow final stage")
    print(f"stitched and routed tiny block: {time.monotonic() - start:.0f} s")
    return final


# INPUTS OF THE PASS

def pass_command(database, out, sdc=SHIFT_SDC, library_path=LIBRARY, margin=MARGIN, extra=()):
    return ["repair-hold", "--db", database, "--spec", SPEC, "--library", library_path,
            "--liberty-fast", *liberty_files(), "--liberty-slow", *slow_liberty(), "--sdc", sdc,
            "--rcx-rules", require(RCX_RULES, "ORFS asap7 platform"),
            "--platform-tcl", *[require(path, "ORFS asap7 platform") for path in PLATFORM_TCL],
            "--out", out, "--margin", str(margin), *extra]


def run_pass(database, out, **options):
    if out.exists():
        shutil.rmtree(out)
    start = time.monotonic()
    result = hodden_cli(*pass_command(database, out, **options), timeout=900)
    seconds = time.monotonic() - start
    (out.parent / f"{out.name}.log").write_text(result.stdout + result.stderr)
    print(f"hodden repair-hold into {out.name}: status {result.returncode}, {seconds:.0f} s")
    return result


def guard_miss(source, target, timing, directory):
    """Copy of the routed block with dont-touch on both ends of its worst scan-in miss."""
    misses = sorted((slack, name) for name, slack in timing.below(0.0).items() if not name.startswith("port:"))
    if not misses:
        pytest.fail("no scan-in pin misses hold on the routed tiny block", pytrace=False)
    _, endpoint = misses[0]
    names = [endpoint.rpartition("/")[0]]
    launch = timing.start[endpoint]
    if "/" in launch:
        names.append(launch.rpartition("/")[0])
    wanted = " ".join(f"{{{name}}}" for name in names)
    rows = openroad_rows(f"""read_db {{{source}}}
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[string map {{\\\\ {{}}}} [$inst getName]] in {{{wanted}}}}} {{
    $inst setDoNotTouch 1
    puts "ROW\\tguarded\\t[$inst getName]"
  }}
}}
write_db {{{target}}}
""", directory, "guard.tcl")
    assert len(rows) == len(names), f"guarded {rows}, wanted {names}"
    return names


# THE MAIN RUN

@pytest.fixture(scope="module")
def main_run():
    start = time.monotonic()
    routed = routed_block()
    run = SimpleNamespace()
    work = HOLD_WORK / "main"
    work.mkdir(parents=True, exist_ok=True)

    # Timing before the pass
    run.before = time_corner(routed, "fast", SHIFT_SDC, work / "before")
    run.input = work / "input.odb"
    run.guarded = guard_miss(routed, run.input, run.before, work)
    run.input_sha = sha256(run.input)
    run.input_db = Database(run.input, work / "dump_input")

    run.out = work / "out"
    run.result = run_pass(run.input, run.out)
    run.text = run.result.stdout + run.result.stderr
    run.repaired = run.out / "repaired.odb"
    run.seconds = time.monotonic() - start
    return run


def require_repaired(run):
    if not run.repaired.is_file():
        pytest.fail(f"the pass wrote no repaired.odb (status {run.result.returncode}):\n{run.text[-3000:]}",
                    pytrace=False)
    return run.repaired


@pytest.fixture(scope="module")
def repaired_db(main_run):
    return Database(require_repaired(main_run), HOLD_WORK / "main" / "dump_repaired", check=True)


@pytest.fixture(scope="module")
def after_fast(main_run):
    return time_corner(require_repaired(main_run), "fast", SHIFT_SDC, HOLD_WORK / "main" / "after_fast")


@pytest.fixture(scope="module")
def after_slow(main_run):
    return time_corner(require_repaired(main_run), "slow", SHIFT_SDC, HOLD_WORK / "main" / "after_slow")


@pytest.fixture(scope="module")
def changes(main_run):
    path = main_run.out / "changes.jsonl"
    if not path.is_file():
        pytest.fail(f"the pass wrote no change list (status {main_run.result.returncode})", pytrace=False)
    return read_lines(path)


def new_cells(input_db, repaired_db):
    before = input_db.cells()
    return {name: record for name, record in repaired_db.cells().items() if name not in before}


def strings(input_db, repaired_db):
    """endpoint -> the new cells in front of it, first to last, for every endpoint whose driver changed."""
    added = new_cells(input_db, repaired_db)
    found = {}
    for endpoint in sorted(input_db.scan_endpoints()):
        driver = repaired_db.drivers.get(endpoint, "")
        chain = []
        while driver and driver.rpartition("/")[0] in added and len(chain) <= len(added):
            cell = driver.rpartition("/")[0]
            chain.insert(0, cell)
            master = delay_masters().get(added[cell]["master"])
            if master is None:
                break
            driver = repaired_db.drivers.get(f"{cell}/{master['input']}", "")
        if chain:
            found[endpoint] = {"cells": chain, "driver": driver}
    return found


# THE BLOCK BEFORE THE PASS

def test_tiny_block_misses_shift_hold_before_the_pass(main_run):
    before = main_run.before
    assert before.unconstrained() == [], f"scan endpoints without a hold check: {before.unconstrained()}"
    misses = before.below(0.0)
    print(f"scan endpoints under 0 ps before the pass: {len(misses)}, worst {min(before.scan.values()):.1f} ps")
    assert misses, "no scan endpoint misses hold before the pass, so the pass would be judged on nothing"


def test_guarded_and_sram_hops_are_under_the_margin_before_the_pass(main_run):
    under = main_run.before.below(MARGIN - TOLERANCE)
    guarded = set(main_run.guarded) | main_run.input_db.dont_touch()
    touching = [name for name in under if name.rpartition("/")[0] in guarded
                or main_run.before.start[name].rpartition("/")[0] in guarded]
    assert touching, "no hop under the margin starts or ends at a dont-touch flop"
    sram = main_run.input_db.sram_boundary()
    assert sram, "the tiny block holds no SRAM boundary register"
    launched = [name for name in under if main_run.before.start[name].rpartition("/")[0] in sram]
    assert launched, f"no hop under the margin is launched by an SRAM boundary register ({sorted(sram)})"


# THE PASS

def test_pass_meets_the_margin_and_exits_0(main_run):
    assert main_run.result.returncode == 0, main_run.text[-3000:]
    for name in ("repaired.odb", "changes.jsonl", "report.txt", "report.json", "endpoints.tsv"):
        assert (main_run.out / name).is_file(), f"{name} is missing"
    assert list(main_run.out.glob("*.log")), "no openroad log kept in the output directory"
    print(f"main run, from the routed block to the pass's end: {main_run.seconds:.0f} s")


def test_input_database_is_unchanged(main_run):
    assert sha256(main_run.input) == main_run.input_sha


def test_fresh_timer_sees_no_shift_hold_miss_at_scan_endpoints(main_run, after_fast):
    assert after_fast.unconstrained() == [], f"scan endpoints without a hold check: {after_fast.unconstrained()}"
    misses = after_fast.below(0.0)
    print(f"worst scan endpoint hold after the pass: {min(after_fast.scan.values()):.1f} ps")
    assert misses == {}, f"hold misses at scan endpoints after the pass: {misses}"
    fixed = sorted(set(main_run.before.below(0.0)) - set(misses))
    assert fixed, "the pass removed no miss"


def test_slow_corner_setup_stays_above_the_margin(after_slow):
    assert after_slow.unconstrained() == [], f"scan endpoints without a setup check: {after_slow.unconstrained()}"
    short = after_slow.below(MARGIN)
    assert short == {}, f"setup under the margin at the slow corner: {short}"


def test_placement_is_legal(repaired_db):
    assert repaired_db.placement is not None, "check_placement gave no result"
    assert repaired_db.placement[0] == "pass", repaired_db.placement[1]


def test_every_new_cell_is_a_delay_cell_in_a_string_before_a_scan_endpoint(main_run, repaired_db):
    added = new_cells(main_run.input_db, repaired_db)
    assert added, "the pass added no cell"
    wrong = {name: record["master"] for name, record in added.items() if record["master"] not in delay_masters()}
    assert wrong == {}, f"new cells that are not delay cells of the library description: {wrong}"

    found = strings(main_run.input_db, repaired_db)
    in_strings = {cell for string in found.values() for cell in string["cells"]}
    assert in_strings == set(added), f"new cells in no string: {sorted(set(added) - in_strings)}"
    loads = repaired_db.loads()
    for endpoint, string in found.items():
        assert string["driver"] == main_run.input_db.drivers.get(endpoint), \
            f"the string before {endpoint} does not start on its old driver"
        for cell in string["cells"]:
            output = f"{cell}/{delay_masters()[added[cell]['master']]['output']}"
            assert len(loads.get(output, ())) == 1, f"{output} drives {sorted(loads.get(output, ()))}"


def test_only_endpoints_under_the_margin_get_a_string(main_run, repaired_db):
    found = strings(main_run.input_db, repaired_db)
    over = {name: main_run.before.scan[name] for name in found
            if main_run.before.scan.get(name, float("inf")) >= MARGIN + TOLERANCE}
    assert over == {}, f"strings in front of endpoints that met the margin: {over}"
    missing = sorted(set(main_run.before.below(0.0)) - set(found))
    assert missing == [], f"endpoints that missed hold and got no string: {missing}"


def test_no_string_is_longer_than_needed(main_run, repaired_db, after_fast):
    """Dropping any one cell of a string must leave the endpoint under the margin, else a smaller string served."""
    found = strings(main_run.input_db, repaired_db)
    assert found
    arrivals = cell_delays(main_run, found, repaired_db)
    for endpoint, string in found.items():
        slack = after_fast.scan[endpoint]
        smallest = min(arrivals[cell] for cell in string["cells"])
        assert slack - smallest < MARGIN + TOLERANCE, \
            f"{endpoint}: {slack:.1f} ps with a string of {len(string['cells'])}, whose fastest cell gives " \
            f"{smallest:.1f} ps"


DELAYS = r"""read_db {%(db)s}
foreach path {%(liberty)s} { read_liberty $path }
read_spef {%(spef)s}
set ::clock_tree_built 1
read_sdc {%(sdc)s}
read_spef {%(spef)s}
foreach {cell input output} {%(cells)s} {
  set in [get_pins "$cell/$input"]
  set out [get_pins "$cell/$output"]
  puts "ROW\tdelay\t$cell\t[get_property $in arrival_min_rise]\t[get_property $in arrival_min_fall]\t[get_property $out arrival_min_rise]\t[get_property $out arrival_min_fall]"
}
"""


def cell_delays(run, found, repaired):
    """Early delay of each new cell at the fast corner, from its input to its output, wire to the next cell included."""
    directory = HOLD_WORK / "main" / "after_fast"
    added = {cell for string in found.values() for cell in string["cells"]}
    masters = delay_masters()
    cells = " ".join(f"{{{cell}}} {masters[repaired.instances[cell]['master']]['input']} "
                     f"{masters[repaired.instances[cell]['master']]['output']}" for cell in sorted(added))
    rows = openroad_rows(DELAYS % {"db": run.repaired, "liberty": " ".join(liberty_files()),
                                   "spef": directory / "fast.spef", "sdc": SHIFT_SDC, "cells": cells},
                         directory, "delays.tcl")
    delays = {}
    for row in rows:
        rise_in, fall_in, rise_out, fall_out = map(float, row[2:6])
        delays[normal(row[1])] = min(rise_out - rise_in, fall_out - fall_in)
    assert set(delays) == {normal(cell) for cell in added}, "the timer gave no delay for some new cells"
    return delays


def test_functional_loads_are_untouched(main_run, repaired_db):
    endpoints = main_run.input_db.scan_endpoints()
    added = set(new_cells(main_run.input_db, repaired_db))
    moved = {pin: (driver, repaired_db.drivers.get(pin)) for pin, driver in main_run.input_db.drivers.items()
             if pin not in endpoints and repaired_db.drivers.get(pin) != driver}
    assert moved == {}, f"functional loads with another driver after the pass: {moved}"

    before, after = main_run.input_db.loads(), repaired_db.loads()
    gained = {}
    for driver, loads in before.items():
        if not driver or driver.rpartition("/")[0] in added:
            continue
        now = after.get(driver, set())
        if len(now) > len(loads):
            gained[driver] = sorted(now - loads)
        if not loads & endpoints and now != loads:
            gained[driver] = sorted(now ^ loads)
    assert gained == {}, f"nets that gained loads: {gained}"


def test_existing_cells_keep_place_master_status_and_dont_touch(main_run, repaired_db):
    before, after = main_run.input_db.cells(), repaired_db.cells()
    lost = sorted(set(before) - set(after))
    assert lost == [], f"cells removed by the pass: {lost}"
    changed = {name: (record, after[name]) for name, record in before.items()
               if {key: after[name][key] for key in ("master", "xy", "orient", "status")}
               != {key: record[key] for key in ("master", "xy", "orient", "status")}}
    assert changed == {}, f"cells moved, resized or given another status: {changed}"
    assert repaired_db.dont_touch() == main_run.input_db.dont_touch()


def test_dont_touch_is_lifted_around_its_edits_and_restored(main_run, changes):
    guarded = {normal(name) for name in main_run.input_db.dont_touch()}
    assert set(main_run.guarded) <= guarded
    edits = changes[1:]
    touched = set()
    state = {}
    for index, edit in enumerate(edits):
        op = edit.get("op")
        if op in ("lift", "restore"):
            state[normal(edit["name"])] = op
            continue
        names = {pin_name(edit[key]).rpartition("/")[0] for key in ("pin", "driver") if edit.get(key)}
        for name in names & guarded:
            touched.add(name)
            assert state.get(name) == "lift", f"edit {index + 1} ({edit}) touches {name} while it is not lifted"
    assert set(main_run.guarded) <= touched, f"no edit touched the guarded flops {main_run.guarded}"
    left = sorted(name for name, op in state.items() if op != "restore")
    assert left == [], f"lifted and never restored: {left}"


def test_report_lists_the_endpoints_and_not_scan_misses(main_run):
    for name in ("report.txt", "report.json", "endpoints.tsv"):
        if not (main_run.out / name).is_file():
            pytest.fail(f"the pass wrote no {name} (status {main_run.result.returncode})", pytrace=False)
    lines = [normal(line) for line in (main_run.out / "report.txt").read_text().splitlines()]
    json.loads((main_run.out / "report.json").read_text())

    def said(name, word=None):
        short = name.removeprefix("port:")
        return any(short in line and (word is None or word in line) for line in lines)

    unlisted = sorted(name for name in main_run.before.below(MARGIN - TOLERANCE) if not said(name))
    assert unlisted == [], f"scan endpoints under the margin that the report leaves out: {unlisted}"

    endpoints = {normal(name) for name in main_run.input_db.scan_endpoints()}
    others = sorted(name for name, slack in main_run.before.under.items()
                    if name not in endpoints and slack < MARGIN - TOLERANCE)
    assert others, "no hold check off the scan endpoints is under the margin, so not_scan is not exercised"
    unreasoned = [name for name in others if not said(name, "not_scan")]
    assert unreasoned == [], f"endpoints off scan under the margin without not_scan: {unreasoned}"

    table = (main_run.out / "endpoints.tsv").read_text()
    absent = sorted(name for name in endpoints if name.removeprefix("port:") not in normal(table))
    assert absent == [], f"scan endpoints missing from endpoints.tsv: {absent}"


def test_change_list_replays_to_the_same_netlist_and_placement(main_run, repaired_db, changes):
    header = changes[0]
    assert header.get("format") == "hodden-changes-1"
    assert header.get("command") == "repair-hold"
    assert header.get("block") == "tiny"
    replayed = HOLD_WORK / "main" / "replayed.odb"
    if replayed.exists():
        replayed.unlink()
    result = hodden_cli("replay", "--db", main_run.input, "--changes", main_run.out / "changes.jsonl",
                        "--out", replayed)
    assert result.returncode == 0, result.stdout + result.stderr
    again = Database(replayed, HOLD_WORK / "main" / "dump_replayed")
    assert again.drivers == repaired_db.drivers, "replay gave another netlist than the pass"
    assert again.cells() == repaired_db.cells(), "replay placed the cells otherwise than the pass"
    assert again.fillers() == repaired_db.fillers(), "replay filled the windows otherwise than the pass"
    assert sha256(main_run.input) == main_run.input_sha


# CLOCK RULE SPACING
# The judging tool, in its own process, on the database that the pass read
# and the one that it wrote.

def test_no_changed_wire_inside_a_clock_rule_spacing(main_run):
    repaired = require_repaired(main_run)
    out = HOLD_WORK / "main" / "rule_spacing"
    result = run_group([sys.executable, str(ROOT / "tools" / "rule_spacing" / "rule_spacing.py"),
                        "--before", str(main_run.input), "--after", str(repaired), "--out", str(out)],
                       300, cwd=ROOT)
    text = result.stdout + result.stderr
    (HOLD_WORK / "main" / "rule_spacing.log").write_text(text)
    lines = text.rstrip().splitlines()
    print("\n".join(lines[-6:]))
    assert result.returncode == 0 and lines[-1:] == ["RULE SPACING PASS"], text[-3000:]


# REFUSALS

def refused(result, out, reason, endpoints):
    text = result.stdout + result.stderr
    assert result.returncode == 1, f"status {result.returncode}, expected 1:\n{text[-3000:]}"
    for name in ("repaired.odb", "changes.jsonl", "report.txt", "report.json"):
        assert (out / name).is_file(), f"{name} is missing after a refusal"
    lines = [normal(line) for line in (out / "report.txt").read_text().splitlines()]
    silent = [name for name in endpoints
              if not any(name.removeprefix("port:") in line and reason in line for line in lines)]
    assert silent == [], f"endpoints without the reason {reason} in the report: {silent}"


def test_string_that_would_break_setup_is_refused():
    routed = routed_block()
    work = HOLD_WORK / "setup"
    sdc = work / "short_period.sdc"
    work.mkdir(parents=True, exist_ok=True)
    text = SHIFT_SDC.read_text()
    assert re.search(r"^set shift_period \d+$", text, re.M), "the shift period is not set on its own line"
    sdc.write_text(re.sub(r"^set shift_period \d+$", f"set shift_period {SHORT_PERIOD}", text, flags=re.M))

    hold = time_corner(routed, "fast", sdc, work / "fast", limit=0.0)
    setup = time_corner(routed, "slow", sdc, work / "slow", limit=0.0)
    misses = hold.below(0.0)
    blocked = sorted(name for name in misses if setup.scan.get(name, float("inf")) < 0.0)
    assert blocked, f"no hold miss has setup under 0 ps at the slow corner (misses {misses})"

    out = work / "out"
    result = run_pass(routed, out, sdc=sdc, margin=0.0)
    refused(result, out, "setup", blocked)
    lines = read_lines(out / "changes.jsonl")
    touched = {pin_name(edit.get("pin")) for edit in lines[1:] if edit.get("pin")}
    assert not touched & set(blocked), f"strings added where setup forbids them: {sorted(touched & set(blocked))}"


def test_deficit_beyond_one_cell_is_refused_for_length():
    routed = routed_block()
    work = HOLD_WORK / "length"
    hold = time_corner(routed, "fast", SHIFT_SDC, work / "fast", limit=LENGTH_MARGIN)
    setup = time_corner(routed, "slow", SHIFT_SDC, work / "slow", limit=0.0)
    deficits = {name: LENGTH_MARGIN - slack for name, slack in hold.below(LENGTH_MARGIN).items()}
    assert deficits, f"no scan endpoint under {LENGTH_MARGIN} ps"
    shallow = {name: deficit for name, deficit in deficits.items() if deficit <= ONE_CELL_LIMIT}
    assert shallow == {}, f"deficits that one cell might cover: {shallow}"
    tight = {name: setup.scan.get(name) for name, deficit in deficits.items()
             if setup.scan.get(name, float("inf")) < LENGTH_MARGIN + 4 * deficit}
    assert tight == {}, f"setup too small to leave length as the only reason: {tight}"

    out = work / "out"
    result = run_pass(routed, out, margin=LENGTH_MARGIN, extra=("--max-cells", "1"))
    refused(result, out, "length", sorted(deficits))
