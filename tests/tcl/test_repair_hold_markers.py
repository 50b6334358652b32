import pytest

from conftest import TCL, query, require

SCRIPT = TCL / "repair_hold_eco.tcl"
PROCS = ("# ROUTER MARKERS", "# Fill cells leave")
RECHECK = ("# RECHECK MARKERS", "areas checked again")
REFUSE = 'proc refuse {code message} {\n  error "$code: $message"\n}\n'
MARKER = r"""
proc show {markers} {
  foreach marker $markers {
    lassign $marker type sources box
    puts "ROW\tmarker\t[llength $marker]\t$type\t[llength $box]\t[join $box " "]\t[join $sources "\t"]"
  }
}
"""
NET = "lane\\[2\\].u_lane.acc_q\\[163\\]"
REPORT = f"""violation type: Metal Spacing
\tsrcs: net:clknet_2_1_0_clk_core_regs net:VSS
\tbbox = (39.1140, 95.5890) - (39.1500, 95.6070) on Layer M1
violation type: Recheck
\tsrcs: net:{NET} inst:{NET}$_SDFFE_PN0P_
\tbbox = (70.0200, 69.6690) - (70.1280, 69.6940) on Layer M2
violation type: Lef58EolKeepOut
\tsrcs: 
\tbbox = (61.7040, 103.6890) - (62.3520, 103.7140) on Layer M1
violation type: Short
\tsrcs: net:_031358_ net:_034142_
\tbbox = (39.2040, 63.7510) - (39.2220, 63.8510) on Layer M3
"""
PARSED = [
    ("Metal Spacing", ["net:clknet_2_1_0_clk_core_regs", "net:VSS"], [39.114, 95.589, 39.15, 95.607]),
    ("Recheck", [f"net:{NET}", f"inst:{NET}$_SDFFE_PN0P_"], [70.02, 69.669, 70.128, 69.694]),
    ("Lef58EolKeepOut", [], [61.704, 103.689, 62.352, 103.714]),
    ("Short", ["net:_031358_", "net:_034142_"], [39.204, 63.751, 39.222, 63.851]),
]


def section(first, last, include_last=False):
    text = require(SCRIPT, "Tcl layer of repair-hold").read_text()
    start = text.find(first)
    end = text.find(last, start + 1) if start >= 0 else -1
    assert start >= 0 and end > start, f"{SCRIPT.name} has no section from {first!r} to {last!r}"
    if include_last:
        end = text.index("\n", end)
    return text[start:end] + "\n"


def markers(rows):
    found = []
    for row in rows:
        if row[0] != "marker":
            continue
        assert row[1] == "3" and row[3] == "4", f"a marker is not {{type sources box}}: {row}"
        found.append((row[2], [source for source in row[5:] if source], [float(value) for value in row[4].split()]))
    return found


def run_procs(tcl, directory):
    return query(REFUSE + section(*PROCS) + MARKER + tcl, directory, "markers.tcl")


def read(path, directory):
    return run_procs(f"""if {{[catch {{read_markers {{{path}}}}} result]}} {{
  puts "ROW\\terror\\t$result"
}} else {{
  puts "ROW\\tcount\\t[llength $result]"
  show $result
}}
""", directory)


def refused(rows, path):
    errors = [row[1] for row in rows if row[0] == "error"]
    assert errors, f"read_markers accepted {path.name}: {rows}"
    assert errors[0].startswith(f"E_TOOL: {path}: "), f"not an E_TOOL naming the report: {errors[0]}"


# READING A REPORT

def test_report_is_read_into_markers(tmp_path):
    path = tmp_path / "route.drc.rpt"
    path.write_text(REPORT)
    rows = read(path, tmp_path)
    assert ["count", str(len(PARSED))] in rows, rows
    found = markers(rows)
    assert [(kind, sources) for kind, sources, _ in found] == [(kind, sources) for kind, sources, _ in PARSED]
    for (_, _, box), (kind, _, expected) in zip(found, PARSED):
        assert box == pytest.approx(expected, abs=1e-6), f"{kind} box {box}"


def test_missing_report_reads_as_no_marker(tmp_path):
    rows = read(tmp_path / "absent.drc.rpt", tmp_path)
    assert rows == [["count", "0"]]


def test_line_that_does_not_parse_is_refused(tmp_path):
    path = tmp_path / "garbled.drc.rpt"
    path.write_text(REPORT.replace("bbox = (39.2040, 63.7510)", "bbox = 39.2040, 63.7510"))
    refused(read(path, tmp_path), path)


def test_box_without_violation_type_is_refused(tmp_path):
    path = tmp_path / "untyped.drc.rpt"
    lines = REPORT.splitlines(keepends=True)
    path.write_text("".join(lines[:3] + lines[4:]))
    refused(read(path, tmp_path), path)


LINES = REPORT.splitlines(keepends=True)
STRICT = {
    "type_while_open": LINES[:1] + LINES[3:],
    "type_after_sources": LINES[:2] + LINES[3:],
    "sources_first": ["\tsrcs: net:VSS\n"] + LINES,
    "sources_after_a_box": LINES[:3] + ["\tsrcs: net:VSS\n"] + LINES[3:],
    "second_sources": LINES[:2] + LINES[1:],
    "second_sources_after_empty": LINES[6:8] + LINES[7:],
    "box_first": LINES[2:3] + LINES,
    "box_after_a_box": LINES[:3] + LINES[2:],
    "box_without_layer": [LINES[0], LINES[1], LINES[2].replace(" on Layer M1", "")] + LINES[3:],
    "box_without_layer_name": [LINES[0], LINES[1], LINES[2].replace("Layer M1", "Layer ")] + LINES[3:],
    "box_with_text_after_layer": [LINES[0], LINES[1], LINES[2].replace("Layer M1", "Layer M1 M2")] + LINES[3:],
    "two_points": [LINES[0], LINES[1], LINES[2].replace("39.1140", "39.11.40")] + LINES[3:],
    "bare_minus": [LINES[0], LINES[1], LINES[2].replace("39.1140", "-")] + LINES[3:],
    "exponent": [LINES[0], LINES[1], LINES[2].replace("39.1140", "3.91140e1")] + LINES[3:],
    "comment": LINES[:3] + ["comment: placeholder\n"] + LINES[3:],
    "layer": LINES[:2] + ["layer M1\n"] + LINES[2:],
    "cost": LINES[:1] + ["cost 8\n"] + LINES[1:],
    "other_text": LINES + ["Number of violations = 4\n"],
    "ends_with_type": LINES + ["violation type: Short\n"],
    "ends_with_type_and_sources": LINES + ["violation type: Short\n", "\tsrcs: net:_031358_\n"],
}


@pytest.mark.parametrize("case", list(STRICT))
def test_report_out_of_form_is_refused(case, tmp_path):
    path = tmp_path / f"{case}.drc.rpt"
    path.write_text("".join(STRICT[case]))
    refused(read(path, tmp_path), path)


LOOSE = {
    "blank_lines": "\n  \n" + "".join(line + ("\n\t\n" if number % 2 else "") for number, line in enumerate(LINES)) + "\n",
    "sources_empty_without_space": REPORT.replace("\tsrcs: \n", "\tsrcs:\n"),
    "sources_empty_last": "".join(LINES[:6] + LINES[9:] + LINES[6:9]),
}


@pytest.mark.parametrize("case", list(LOOSE))
def test_report_in_form_is_read(case, tmp_path):
    path = tmp_path / f"{case}.drc.rpt"
    path.write_text(LOOSE[case])
    rows = read(path, tmp_path)
    found = markers(rows)
    expected = PARSED if case != "sources_empty_last" else PARSED[:2] + PARSED[3:] + PARSED[2:3]
    assert [(kind, sources) for kind, sources, _ in found] == [(kind, sources) for kind, sources, _ in expected], rows
    for (_, _, box), (kind, _, want) in zip(found, expected):
        assert box == pytest.approx(want, abs=1e-6), f"{kind} box {box}"


# JOINING BOXES

MERGES = {
    "overlapping": ([[0, 0, 1, 1], [2.5, 0.5, 3.5, 1.5]], 1.0, [[-1, -1, 4.5, 2.5]]),
    "touching": ([[0, 0, 1, 1], [3, 0, 4, 1]], 1.0, [[-1, -1, 5, 2]]),
    "touching_at_a_corner": ([[0, 0, 1, 1], [3, 3, 4, 4]], 1.0, [[-1, -1, 5, 5]]),
    "apart_in_x": ([[0, 0, 1, 1], [3.5, 0, 4.5, 1]], 1.0, [[-1, -1, 2, 2], [2.5, -1, 5.5, 2]]),
    "apart_in_y": ([[0, 0, 1, 1], [0, 3.5, 1, 4.5]], 1.0, [[-1, -1, 2, 2], [-1, 2.5, 2, 5.5]]),
    "chain_of_three": ([[0, 0, 1, 1], [5, 0, 6, 1], [2.5, 0, 3.5, 1]], 1.0, [[-1, -1, 7, 2]]),
    "one_box": ([[10, 20, 10.5, 20.25]], 0.5, [[9.5, 19.5, 11, 20.75]]),
    "none": ([], 1.0, []),
}


@pytest.mark.parametrize("case", list(MERGES))
def test_boxes_are_grown_and_joined(case, tmp_path):
    boxes, gap, expected = MERGES[case]
    listed = " ".join("{" + " ".join(str(value) for value in box) + "}" for box in boxes)
    rows = run_procs(f"""foreach box [merge_boxes [list {listed}] {gap}] {{
  puts "ROW\\tbox\\t[join $box \\t]"
}}
""", tmp_path)
    joined = sorted([float(value) for value in row[1:]] for row in rows if row[0] == "box")
    assert len(joined) == len(expected), f"{case}: {joined}"
    for box, want in zip(joined, sorted(expected)):
        assert box == pytest.approx(want, abs=1e-9), f"{case}: {joined}"


# CHECKING RECHECK AREAS
# The script's own Recheck section runs on a route report written here, so
# the check sees the same boxes, units and reports as in the pass.

SITE = r"""
proc by_name {a b} { string compare [$a getName] [$b getName] }
proc segments {net layer} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set found {}
  set current ""
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                 $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set current [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {$last ne "" && $current eq $layer} {
        lappend found [concat $last $point]
      }
      set last $point
    }
  }
  return $found
}
"""


def recheck(database, report, directory, name, before=""):
    """Run the script's Recheck section on a database and a route report; returns the ROW lines."""
    tcl = f"""read_db {{{database}}}
set_thread_count 3
{before}
set drc_report {{{report}}}
{section(*RECHECK, include_last=True)}
show $markers
puts "ROW\\trecheck\\t[llength $recheck]\\t[llength $groups]"
"""
    return query(REFUSE + section(*PROCS) + MARKER + tcl, directory, name)


@pytest.fixture(scope="module")
def site(routed, tmp_path_factory):
    """An M2 wire of one net, clear of the checker's markers on the routed block, and a copy of the block
    in which another net's M2 wire lies on it."""
    directory = tmp_path_factory.mktemp("site")
    planted = directory / "planted.odb"
    rows = query(SITE + f"""read_db {{{routed}}}
set_thread_count 3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
drt::check_drc -box {{0 0 0 0}} -output_file {{{directory / "block.drc.rpt"}}}
set existing {{}}
set channel [open {{{directory / "block.drc.rpt"}}} r]
while {{[gets $channel line] >= 0}} {{
  if {{[regexp {{bbox = \\(([-0-9.]+), ([-0-9.]+)\\) - \\(([-0-9.]+), ([-0-9.]+)\\)}} $line -> x1 y1 x2 y2]}} {{
    lappend existing [lmap value [list $x1 $y1 $x2 $y2] {{expr {{round($value * $dbu)}}}}]
  }}
}}
close $channel
set nets {{}}
foreach net [lsort -command by_name [$block getNets]] {{
  if {{[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"
       && [$net getNonDefaultRule] eq "NULL"}} {{
    lappend nets $net
  }}
}}
set margin [expr {{3 * $dbu}}]
foreach net $nets {{
  foreach segment [segments $net M2] {{
    lassign $segment x1 y1 x2 y2
    if {{$y1 != $y2 || abs($x2 - $x1) < $dbu}} continue
    set low [expr {{min($x1, $x2)}}]
    set clear 1
    foreach box $existing {{
      lassign $box a1 b1 a2 b2
      if {{$a1 <= $low + $dbu + $margin && $low - $margin <= $a2 && $b1 <= $y1 + $margin && $y1 - $margin <= $b2}} {{
        set clear 0
      }}
    }}
    if {{$clear}} {{
      set victim $net
      set place [list $low $y1]
      break
    }}
  }}
  if {{[info exists victim]}} break
}}
foreach net $nets {{
  if {{$net ne $victim && [llength [segments $net M2]]}} {{
    set aggressor $net
    break
  }}
}}
lassign $place x y
set encoder [odb::dbWireEncoder]
$encoder append [$aggressor getWire]
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [expr {{$x + $dbu / 10}}] $y
$encoder addPoint [expr {{$x + $dbu * 6 / 10}}] $y
$encoder end
write_db {{{planted}}}
puts "ROW\\tsite\\t[$victim getName]\\t[$aggressor getName]\\t[expr {{double($x) / $dbu}}]\\t[expr {{double($y) / $dbu}}]"
""", directory, "site.tcl")
    sites = [row[1:] for row in rows if row[0] == "site"]
    assert len(sites) == 1, f"no M2 wire clear of the checker's markers on the routed tiny block: {rows}"
    victim, aggressor, x, y = sites[0]
    return {"victim": victim, "aggressor": aggressor, "x": float(x), "y": float(y),
            "routed": routed, "planted": require(planted, "planted copy of the routed tiny block")}


def route_report(site, path):
    """A route report with two Recheck markers over the planted wire and one violation far from it."""
    x, y = site["x"], site["y"]
    path.write_text(f"""violation type: Recheck
\tsrcs: net:{site['victim']}
\tbbox = ({x + 0.2:.4f}, {y - 0.009:.4f}) - ({x + 0.3:.4f}, {y + 0.009:.4f}) on Layer M2
violation type: Metal Spacing
\tsrcs: net:far_away
\tbbox = (0.5000, 0.5000) - (0.5200, 0.5180) on Layer M1
violation type: Recheck
\tsrcs: net:{site['victim']}
\tbbox = ({x + 1.6:.4f}, {y - 0.009:.4f}) - ({x + 1.7:.4f}, {y + 0.009:.4f}) on Layer M2
""")
    return path


def test_recheck_area_without_violation_counts_nothing(site, tmp_path):
    report = route_report(site, tmp_path / "route.drc.rpt")
    rows = recheck(site["routed"], report, tmp_path, "clean.tcl")
    assert ["recheck", "2", "1"] in rows, f"two Recheck markers 1.3 um apart make one area: {rows}"
    checked = sorted(tmp_path.glob("route*recheck*.rpt"))
    assert len(checked) == 1, f"the checker wrote {len(checked)} reports for one area"
    found = markers(rows)
    assert [(kind, sources) for kind, sources, _ in found] == [("Metal Spacing", ["net:far_away"])], \
        f"a clean area must leave only the route's other violation: {found}\n{checked[0].read_text()[:2000]}"


def test_recheck_area_with_a_short_counts_the_checker_markers(site, tmp_path):
    report = route_report(site, tmp_path / "route.drc.rpt")
    rows = recheck(site["planted"], report, tmp_path, "planted.tcl")
    assert ["recheck", "2", "1"] in rows, rows
    found = markers(rows)
    assert not [marker for marker in found if marker[0] == "Recheck"], f"Recheck markers were counted: {found}"
    assert ("Metal Spacing", ["net:far_away"]) in [(kind, sources) for kind, sources, _ in found]
    planted = [marker for marker in found if f"net:{site['aggressor']}" in marker[1]]
    assert planted, (f"the checker found nothing on {site['aggressor']} across {site['victim']} "
                     f"at ({site['x']}, {site['y']}): {found}")


# CHECKER REPORTS
# A stand-in for drt::check_drc copies a prepared report for each area, so
# markers that the real checker would seldom give (one marker in two areas)
# can be set up.

CHECKER = r"""
set checker_calls 0
proc ::drt::check_drc {args} {
  global checker_reports checker_calls
  set source [lindex $checker_reports $checker_calls]
  incr checker_calls
  puts "ROW\tchecker\t[dict get $args -output_file]"
  if {$source ne ""} {
    file copy -force $source [dict get $args -output_file]
  }
}
"""


def marker_text(entries):
    return "".join(f"violation type: {kind}\n\tsrcs: {' '.join(sources)}\n"
                   f"\tbbox = ({box[0]:.4f}, {box[1]:.4f}) - ({box[2]:.4f}, {box[3]:.4f}) on Layer M2\n"
                   for kind, sources, box in entries)


# Two areas, (9, 9) - (11.1, 11.018) and (19, 9) - (21.1, 11.018)
RECHECKS = [("Recheck", ["net:alpha"], (10, 10, 10.1, 10.018)), ("Recheck", ["net:beta"], (20, 10, 20.1, 10.018))]
WITHIN = ("Metal Spacing", ["net:alpha"], (10.2, 10.3, 10.25, 10.318))
ACROSS = ("Short", ["net:alpha", "net:gamma"], (10.9, 10, 11.5, 10.018))
SPANNING = ("Short", ["net:alpha", "net:beta"], (10.5, 10.5, 19.5, 10.518))
FIRST_ONLY = ("Cut Spacing", ["net:alpha"], (10.05, 9.8, 10.12, 9.87))


def stand_in(routed, directory, route, checks):
    """Run the Recheck section with the stand-in checker; returns the ROW lines."""
    report = directory / "route.drc.rpt"
    report.write_text(marker_text(route))
    sources = []
    for index, entries in enumerate(checks, 1):
        if entries is None:
            sources.append("")
            continue
        source = directory / f"prepared_{index}.rpt"
        source.write_text(marker_text(entries))
        sources.append(str(source))
    before = CHECKER + "set checker_reports [list " + " ".join("{" + source + "}" for source in sources) + "]\n"
    tcl = f"""read_db {{{routed}}}
{before}
set drc_report {{{report}}}
if {{[catch {{
{section(*RECHECK, include_last=True)}
}} result]}} {{
  puts "ROW\\terror\\t$result"
}} else {{
  show $markers
  puts "ROW\\trecheck\\t[llength $recheck]\\t[llength $groups]"
}}
"""
    return query(REFUSE + section(*PROCS) + MARKER + tcl, directory, "stand_in.tcl")


def counted(rows):
    assert not [row for row in rows if row[0] == "error"], rows
    assert ["recheck", "2", "2"] in rows, f"two Recheck markers 10 um apart make two areas: {rows}"
    assert len([row for row in rows if row[0] == "checker"]) == 2, rows
    return sorted((kind, tuple(sources), tuple(box)) for kind, sources, box in markers(rows))


def entry(marker):
    kind, sources, box = marker
    return (kind, tuple(sources), tuple(float(value) for value in box))


def test_route_marker_within_a_checked_area_gives_way(site, tmp_path):
    report = route_report(site, tmp_path / "route.drc.rpt")
    x, y = site["x"], site["y"]
    report.write_text(report.read_text() + f"""violation type: Metal Spacing
\tsrcs: net:{site['victim']}
\tbbox = ({x + 1.0:.4f}, {y + 0.1:.4f}) - ({x + 1.02:.4f}, {y + 0.118:.4f}) on Layer M2
violation type: Cut Spacing
\tsrcs: net:{site['victim']}
\tbbox = ({x + 2.6:.4f}, {y:.4f}) - ({x + 2.8:.4f}, {y + 0.018:.4f}) on Layer M2
""")
    rows = recheck(site["routed"], report, tmp_path, "within.tcl")
    assert ["recheck", "2", "1"] in rows, rows
    found = [(kind, sources) for kind, sources, _ in markers(rows)]
    assert sorted(found) == [("Cut Spacing", [f"net:{site['victim']}"]), ("Metal Spacing", ["net:far_away"])], \
        f"only the marker that crosses the area's edge may stay beside the far one: {found}"


def test_checker_report_stands_for_its_area(routed, tmp_path):
    rows = stand_in(routed, tmp_path, RECHECKS + [WITHIN, ACROSS], [[FIRST_ONLY], []])
    assert counted(rows) == sorted(entry(marker) for marker in [ACROSS, FIRST_ONLY])


def test_marker_of_two_areas_is_counted_once(routed, tmp_path):
    rows = stand_in(routed, tmp_path, RECHECKS, [[SPANNING, FIRST_ONLY], [SPANNING]])
    assert counted(rows) == sorted(entry(marker) for marker in [SPANNING, FIRST_ONLY])


def test_marker_of_route_and_checker_is_counted_once(routed, tmp_path):
    rows = stand_in(routed, tmp_path, RECHECKS + [ACROSS], [[ACROSS], []])
    assert counted(rows) == [entry(ACROSS)]


@pytest.mark.parametrize("stale", [False, True], ids=["absent", "stale"])
def test_checker_without_report_is_refused(stale, routed, tmp_path):
    expected = tmp_path / "route.drc.recheck_1.rpt"
    if stale:
        expected.write_text(marker_text([FIRST_ONLY]))
    rows = stand_in(routed, tmp_path, RECHECKS, [None, []])
    errors = [row[1] for row in rows if row[0] == "error"]
    assert errors == [f"E_TOOL: the router's checker wrote no {expected}"], rows
