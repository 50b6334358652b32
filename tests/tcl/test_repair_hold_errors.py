import gzip
import hashlib
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

import pytest

from conftest import LIBERTY, ROOT, TINY, query, require

PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
LIBRARY = ROOT / "libraries" / "asap7.toml"
SDC = TINY / "shift_timing.sdc"
OUTPUTS = ("repaired.odb", "changes.jsonl", "report.txt", "report.json", "endpoints.tsv")
EARLIER = {"report.txt": "earlier report\n", "repaired.odb": "earlier database\n"}


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def corner(name):
    directory = PLATFORM / "lib" / "NLDM"
    files = [file if name == "fast" else file.replace("_FF_", "_SS_") for file in LIBERTY]
    return [str(require(directory / file, "ORFS asap7 platform")) for file in files]


def hodden(*args, timeout=900):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH", pytrace=False)
    environment = dict(os.environ, PYTHONPATH=str(ROOT))
    process = subprocess.Popen([sys.executable, "-m", "hodden", *map(str, args)], stdin=subprocess.DEVNULL,
                               stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               start_new_session=True, cwd=ROOT, env=environment)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        pytest.fail(f"hodden {args[0]} ran past {timeout} s", pytrace=False)
    return process.returncode, stdout + stderr


def repair(database, out, sdc=SDC, library=LIBRARY, rules=None, slow=None):
    out.mkdir(parents=True, exist_ok=True)
    for name, text in EARLIER.items():
        (out / name).write_text(text)
    return hodden("repair-hold", "--db", database, "--spec", TINY / "scan.toml", "--library", library,
                  "--liberty-fast", *corner("fast"), "--liberty-slow", *(slow or corner("slow")),
                  "--sdc", require(sdc, "tiny shift-mode SDC"),
                  "--rcx-rules", rules or require(PLATFORM / "rcx_patterns.rules", "ORFS asap7 platform"),
                  "--platform-tcl", require(PLATFORM / "setRC.tcl", "ORFS asap7 platform"),
                  require(PLATFORM / "fastroute.tcl", "ORFS asap7 platform"),
                  "--out", out)


def check_refused(result, out, database, before, code, names=()):
    status, text = result
    assert status == 2, f"status {status}, expected 2:\n{text[-3000:]}"
    assert code in text, f"{code} is not given:\n{text[-3000:]}"
    for name in names:
        assert name in text, f"the message does not name {name}:\n{text[-3000:]}"
    assert digest(database) == before, "the input database was changed"
    left = {path.name: path.read_text(errors="replace") for path in out.iterdir()}
    assert left == EARLIER, f"the pass changed its output directory: {sorted(set(left) ^ set(EARLIER))}"


@pytest.fixture
def routed_digest(routed):
    return digest(routed)


# CONTROL
# The same inputs without the fault are accepted, so that each refusal below
# comes from its own fault alone.

def test_inputs_without_a_fault_are_accepted(routed, routed_digest, tmp_path):
    out = tmp_path / "out"
    status, text = repair(routed, out)
    assert status in (0, 1), f"status {status} on valid inputs:\n{text[-3000:]}"
    for name in OUTPUTS:
        assert (out / name).is_file(), f"{name} is missing"
    assert digest(routed) == routed_digest


# UNROUTED DATABASE

def test_placed_database_is_refused(placed, tmp_path):
    before = digest(placed)
    out = tmp_path / "out"
    check_refused(repair(placed, out), out, placed, before, "E_UNROUTED")


def test_one_unrouted_net_is_refused(routed, tmp_path):
    database = tmp_path / "one_unrouted.odb"
    rows = query(f"""read_db {{{routed}}}
set chosen ""
foreach net [lsort -command {{apply {{{{a b}} {{string compare [$a getName] [$b getName]}}}}}} \\
               [[ord::get_db_block] getNets]] {{
  if {{[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"}} continue
  if {{[llength [$net getITerms]] + [llength [$net getBTerms]] < 2}} continue
  set chosen $net
  break
}}
odb::dbWire_destroy [$chosen getWire]
write_db {{{database}}}
puts "ROW\\t[$chosen getName]"
""", tmp_path, "unroute.tcl")
    assert len(rows) == 1
    net = rows[0][0].replace("\\", "")
    before = digest(database)
    out = tmp_path / "out"
    check_refused(repair(database, out), out, database, before, "E_UNROUTED", names=[net])


# PARASITICS

@pytest.mark.parametrize("text", ["", "this is not an OpenRCX rules file\n"], ids=["empty", "garbage"])
def test_unreadable_rc_rules_are_refused(routed, routed_digest, tmp_path, text):
    rules = tmp_path / "broken.rules"
    rules.write_text(text)
    out = tmp_path / "out"
    check_refused(repair(routed, out, rules=rules), out, routed, routed_digest, "E_PARASITICS")


# LIBRARY DESCRIPTION

def test_library_without_delay_cells_is_refused(routed, routed_digest, tmp_path):
    library = tmp_path / "no_delay_cells.toml"
    text = re.sub(r"\[\[delay_cell\]\][^\[]*", "", LIBRARY.read_text())
    assert "delay_cell" not in text
    library.write_text(text)
    out = tmp_path / "out"
    check_refused(repair(routed, out, library=library), out, routed, routed_digest, "E_LIBRARY")


def test_delay_cell_in_no_liberty_file_is_refused(routed, routed_digest, tmp_path):
    library = tmp_path / "unknown_delay_cell.toml"
    library.write_text(LIBRARY.read_text() + '\n[[delay_cell]]\nmaster = "HB9xp67_ASAP7_75t_R"\ninput = "A"\n'
                                              'output = "Y"\n')
    out = tmp_path / "out"
    check_refused(repair(routed, out, library=library), out, routed, routed_digest, "E_LIBRARY",
                  names=["HB9xp67_ASAP7_75t_R"])


def without_cell(source, target, cell):
    """A copy of a Liberty file with one cell group cut out."""
    text = gzip.open(source, "rt").read() if str(source).endswith(".gz") else Path(source).read_text()
    start = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*{{", text, re.M)
    assert start, f"{cell} is not in {source}"
    depth, index = 0, start.end() - 1
    while True:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
        if depth == 0:
            break
    Path(target).write_text(text[:start.start()] + text[index:])
    return target


def test_delay_cell_missing_at_the_slow_corner_is_refused(routed, routed_digest, tmp_path):
    cell = "HB1xp67_ASAP7_75t_R"
    slow = corner("slow")
    index = next(position for position, path in enumerate(slow) if "_INVBUF_" in path)
    slow[index] = str(without_cell(slow[index], tmp_path / "invbuf_ss.lib", cell))
    assert cell not in Path(slow[index]).read_text()
    out = tmp_path / "out"
    check_refused(repair(routed, out, slow=slow), out, routed, routed_digest, "E_LIBRARY", names=[cell])


# TEST-MODE SDC

def test_sdc_without_a_clock_on_the_shift_clock_port_is_refused(routed, routed_digest, tmp_path):
    text = require(SDC, "tiny shift-mode SDC").read_text()
    moved, count = re.subn(r"(create_clock -name scan_clk .*)\[get_ports scan_clk\]", r"\1[get_ports clk]", text)
    assert count == 1, "the shift clock is not created on its own line"
    sdc = tmp_path / "no_shift_clock.sdc"
    sdc.write_text(moved)
    out = tmp_path / "out"
    check_refused(repair(routed, out, sdc=sdc), out, routed, routed_digest, "E_SDC", names=["scan_clk"])
