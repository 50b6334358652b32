import os
import subprocess
from collections import defaultdict

from conftest import ROOT, ROUTED, TCL, query, require

SCRIPT = TCL / "repair_hold_eco.tcl"
GEOMETRY = ("# WIRE GEOMETRY", "proc rule_spacings")
DUMP = ROOT / "tools" / "rule_spacing" / "dump_wires.py"

# The repair's wire rectangles on the routing layers, against the judging
# tool's own decoding of the same database, which was checked against DEF.
# The router's patches (RECT entries) are read from raw wire entries in the
# repair, so an offset taken from the wrong entry shows here.


def section(first, last):
    text = require(SCRIPT, "Tcl layer of repair-hold").read_text()
    start = text.find(first)
    end = text.find(last, start + 1) if start >= 0 else -1
    assert start >= 0 and end > start, f"{SCRIPT.name} has no section from {first!r} to {last!r}"
    return text[start:end] + "\n"


def repair_rectangles(database, directory):
    rows = query(f"""read_db {{{database}}}
{section(*GEOMETRY)}
foreach net [[ord::get_db_block] getNets] {{
  foreach box [wire_rectangles $net] {{
    puts "ROW\\t[$net getName]\\t[join $box "\\t"]"
  }}
}}
""", directory, "geometry.tcl")
    found = defaultdict(set)
    for name, layer, *box in rows:
        found[name].add((layer, *map(int, box)))
    return found


def tool_rectangles(database, directory):
    dump = directory / "wires.tsv"
    environment = dict(os.environ, RULE_SPACING_DB=str(database), RULE_SPACING_DUMP=str(dump))
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(require(DUMP, "judging tool"))],
                            env=environment, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0 and dump.exists(), result.stdout[-2000:] + result.stderr[-2000:]
    layers, found, ended = {}, defaultdict(set), False
    for line in dump.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "LAYER":
            layers[fields[1]] = fields[2]
        elif fields[0] == "NET":
            values = " ".join(fields[3:]).split()
            assert len(values) % 5 == 0, f"{dump}: NET {fields[1]} is not in groups of five"
            for at in range(0, len(values), 5):
                index, *box = values[at:at + 5]
                found[fields[1]].add((layers[index], *map(int, box)))
        elif fields[0] == "END":
            ended = True
    assert ended, f"{dump} ends early"
    return found, set(layers.values())


def test_wire_rectangles_match_an_independent_decoding(tmp_path):
    database = require(ROUTED, "make -C tests/cases/tiny route")
    tool, routing = tool_rectangles(database, tmp_path)
    repair = repair_rectangles(database, tmp_path)
    routed = [name for name, boxes in tool.items() if boxes]
    assert len(routed) > 100, f"only {len(routed)} routed nets in {database}"
    differ = []
    for name in sorted(set(tool) | set(repair)):
        mine = {box for box in repair.get(name, ()) if box[0] in routing}
        theirs = tool.get(name, set())
        if mine != theirs:
            differ.append(f"{name}: repair only {sorted(mine - theirs)[:3]}, tool only {sorted(theirs - mine)[:3]}")
    assert not differ, f"{len(differ)} nets differ, first: " + "; ".join(differ[:3])
