import json
import os
import re
from pathlib import Path

import pytest

from conftest import LIBERTY, TCL, openroad, query, require
from hodden.repair_hold import ROUTE_ITERATIONS

PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
SCRIPT = TCL / "repair_hold_eco.tcl"
DELAY_CELL = "HB1xp67_ASAP7_75t_R"
CELL_PREFIX = "hodden_hold_"
AFRESH = re.compile(r"^hodden repair-hold: (\d+) nets routed afresh for pins that lost their access point$", re.M)
AGAIN = re.compile(r"^hodden repair-hold: (\d+) nets to route again$", re.M)
OTHERS = re.compile(r"^hodden repair-hold: (\d+) other nets rerouted(?: \(first (.*)\))?$", re.M)


@pytest.fixture(scope="module")
def block(routed, tmp_path_factory):
    """One hop of the routed tiny block to repair, and a flop's D pin on a net that the repair leaves alone."""
    directory = tmp_path_factory.mktemp("block")
    rows = query(f"""read_db {{{routed}}}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {{value}} {{ return [format %.4f [expr {{double($value) / $::dbu}}]] }}
proc place_of {{inst}} {{
  lassign [$inst getOrigin] x y
  return "[[$inst getMaster] getName]\\t[um $x]\\t[um $y]\\t[$inst getOrient]"
}}
set core [$block getCoreArea]
puts "ROW\\tblock\\t[$block getName]\\t[llength [$block getInsts]]"
puts "ROW\\tcore\\t[um [$core xMin]]\\t[um [$core yMin]]\\t[um [$core xMax]]\\t[um [$core yMax]]"
puts "ROW\\trow\\t[um [[[lindex [$block getRows] 0] getSite] getHeight]]"
set insts [lsort -command {{apply {{{{a b}} {{string compare [$a getName] [$b getName]}}}}}} [$block getInsts]]
foreach inst $insts {{
  set si [$inst findITerm SI]
  if {{$si eq "NULL" || [$si getNet] eq "NULL"}} continue
  foreach iterm [[$si getNet] getITerms] {{
    if {{[$iterm isOutputSignal]}} {{
      set driver [$iterm getInst]
      puts "ROW\\tload\\t[$inst getName]\\t[place_of $inst]\\t[[$si getNet] getName]"
      puts "ROW\\tdriver\\t[$driver getName]\\t[place_of $driver]"
      puts "ROW\\tdriver_pin\\t[[$iterm getMTerm] getName]"
      break
    }}
  }}
  break
}}
foreach inst $insts {{
  set d [$inst findITerm D]
  if {{$d eq "NULL" || [$inst findITerm SI] eq "NULL" || [$d getNet] eq "NULL"}} continue
  set net [$d getNet]
  if {{[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"}} continue
  puts "ROW\\tfunctional\\t[$inst getName]\\t[$net getName]"
  break
}}
""", directory, "block.tcl")
    facts = {row[0]: row[1:] for row in rows}
    for key in ("block", "core", "row", "load", "driver", "driver_pin", "functional"):
        assert key in facts, f"the routed tiny block gave no {key} row: {rows}"
    load, driver = facts["load"], facts["driver"]
    assert facts["functional"][1] != load[5], "the functional net is the repaired one"
    return {"name": facts["block"][0], "instance_count": int(facts["block"][1]),
            "core": [float(value) for value in facts["core"]], "row": float(facts["row"][0]),
            "load": load[0], "load_place": [load[1], float(load[2]), float(load[3]), load[4]],
            "driver": driver[0], "driver_place": [driver[1], float(driver[2]), float(driver[3]), driver[4]],
            "driver_pin": facts["driver_pin"][0],
            "flop": facts["functional"][0], "functional_net": facts["functional"][1]}


@pytest.fixture(scope="module")
def changes(block, tmp_path_factory):
    """A round's change list with one delay cell in front of the block's driven SI pin."""
    path = tmp_path_factory.mktemp("changes") / "changes_1.jsonl"
    x, y = block["load_place"][1], block["load_place"][2]
    core, row = block["core"], block["row"]
    window = [round(max(core[0], x - 2.5), 4), round(max(core[1], y - row), 4),
              round(min(core[2], x + 2.5), 4), round(min(core[3], y + 2 * row), 4)]
    cell = f"{CELL_PREFIX}1"
    pin = {"instance": block["load"], "pin": "SI"}
    driver = {"instance": block["driver"], "pin": block["driver_pin"]}
    header = {"format": "hodden-changes-1", "block": block["name"], "instance_count": block["instance_count"],
              "command": "repair-hold", "spec_sha256": "",
              "instances": {block["load"]: block["load_place"], block["driver"]: block["driver_place"]},
              "drivers": {f"{block['load']}/SI": driver}}
    lines = [header,
             {"op": "disconnect", "pin": pin},
             {"op": "remove_filler", "box": window},
             {"op": "add_instance", "name": cell, "master": DELAY_CELL},
             {"op": "connect", "pin": {"instance": cell, "pin": "A"}, "driver": driver},
             {"op": "connect", "pin": pin, "driver": {"instance": cell, "pin": "Y"}},
             {"op": "place", "name": cell, "xy": [x, y], "orient": "R0"},
             {"op": "legalize", "names": [cell]},
             {"op": "add_filler", "box": window}]
    path.write_text("".join(json.dumps(line) + "\n" for line in lines))
    return path


def eco(database, changes, directory, pins=None):
    """The ECO step of one round, as repair-hold runs it; returns (status, log, output database)."""
    directory.mkdir(parents=True, exist_ok=True)
    target = directory / "round_1.odb"
    environment = {
        "HODDEN_DB": str(database),
        "HODDEN_RCX_RULES": str(require(PLATFORM / "rcx_patterns.rules", "ORFS asap7 platform")),
        "HODDEN_SPEF": str(directory / "round_1.spef"),
        "HODDEN_CHANGES": str(changes),
        "HODDEN_OUT_DB": str(target),
        "HODDEN_THREADS": "3",
        "HODDEN_ROUTE_ITERATIONS": str(ROUTE_ITERATIONS),
        "HODDEN_CELL_PREFIX": CELL_PREFIX,
        "HODDEN_PLATFORM_TCL": " ".join(str(require(PLATFORM / name, "ORFS asap7 platform"))
                                        for name in ("setRC.tcl", "fastroute.tcl")),
        "HODDEN_LIBERTY": " ".join(str(require(PLATFORM / "lib" / "NLDM" / name, "ORFS asap7 platform"))
                                   for name in LIBERTY),
    }
    if pins is not None:
        pins_file = directory / "reroute_pins.txt"
        pins_file.write_text(pins)
        environment["HODDEN_REROUTE_PINS"] = str(pins_file)
    status, log, seconds = openroad(SCRIPT, environment, timeout=900)
    (directory / "eco.log").write_text(log)
    print(f"ECO step in {directory.name}: status {status}, {seconds:.0f} s")
    return status, log, target


# UNKNOWN PINS

@pytest.mark.parametrize("kind", ["instance", "pin"])
def test_a_pin_not_in_the_database_is_refused(routed, block, changes, tmp_path, kind):
    bad = "hodden_no_such_cell/D" if kind == "instance" else f"{block['flop']}/NOPIN"
    good = f"{block['flop']}/D"
    status, log, target = eco(routed, changes, tmp_path / "out", pins=f"{good}\n\n{bad}\n")
    assert status != 0, f"the script accepted {bad}:\n{log[-3000:]}"
    message = f"E_TOOL: pin {bad}, to be routed afresh after DRT-1231, is not in {routed}"
    assert message in log, f"the refusal is not given as '{message}':\n{log[-3000:]}"
    assert not target.exists() and not Path(f"{target}.tmp").exists(), "a database was written"


# A PIN OF AN UNEDITED NET

def test_the_net_of_a_named_pin_is_routed_afresh(routed, block, changes, tmp_path):
    """The D pin's net is new to the route; the SI pin's net is edited already and is not counted."""
    # The flop goes under a hierarchical name, as in a block read from a
    # hierarchical netlist, so the line must be split at its last divider.
    database = tmp_path / "hierarchical.odb"
    flop = f"u_core/{block['flop']}"
    query(f"""read_db {{{routed}}}
set inst [[ord::get_db_block] findInst {{{block['flop']}}}]
if {{![$inst rename {{{flop}}}]}} {{
  error "cannot rename {block['flop']}"
}}
write_db {{{database}}}
""", tmp_path, "hierarchical.tcl")

    pins = f"{flop}/D\n\n{block['load']}/SI\n"
    status, log, target = eco(database, changes, tmp_path / "out", pins=pins)
    assert status == 0, f"the ECO step failed:\n{log[-3000:]}"
    assert target.is_file(), "no database was written"

    afresh = AFRESH.findall(log)
    assert afresh == ["1"], f"expected '1 nets routed afresh', found {afresh}:\n{log[-3000:]}"
    # The edit touches the SI pin's old net and the delay cell's output net,
    # so the D pin's net makes a third whose wires go.
    again = AGAIN.findall(log)
    assert again == ["3"], f"expected 3 nets to route again, found {again}"
    others = OTHERS.findall(log)
    assert len(others) == 1, f"no count of other nets rerouted:\n{log[-3000:]}"
    count, first = others[0]
    assert count == "0", f"{count} other nets rerouted, the first {first}"

    rows = query(f"""read_db {{{target}}}
set net [[ord::get_db_block] findNet {{{block['functional_net']}}}]
puts "ROW\\t[expr {{$net eq "NULL" ? "missing" : [$net getWire] eq "NULL" ? "unrouted" : "routed"}}]"
set inst [[ord::get_db_block] findInst {{{CELL_PREFIX}1}}]
puts "ROW\\t[expr {{$inst eq "NULL" ? "missing" : [[$inst findITerm Y] getNet] eq "NULL" ? "open" : "connected"}}]"
""", tmp_path, "routed.tcl")
    assert rows == [["routed"], ["connected"]], f"{block['functional_net']} and the delay cell: {rows}"
