#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "stamp"))

import stamp                                    # noqa: E402

LENGTH_CUT = Fraction(10, 100)          # stockspec below stock, as a share of stock
AREA_GROWTH = Fraction(2, 100)          # tool above stock, as a share of stock
TIMING = [(check, corner) for check in ("setup", "hold") for corner in ("SS", "FF")]
BRANCHES = ("stock", "tool", "stockspec")
FROZEN_CHANGES = ("moved", "master", "orientation", "missing")
MISSES = re.compile(r"\b(\d+) of (\d+) endpoints miss, by (\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) ns in all")
RELEASE_BRANCHES = ("tool", "stockspec")
SHIFT_HOLD = ("hold/shift/FF", "output_hold/shift/FF")
FAULT_COUNT = re.compile(r"FAULTS \((\d+)\)")
CHAIN_HEADER = ["chain", "partition", "bits", "maxbits", "latches", "parity", "traced"]
CHAIN_ROW = re.compile(r"\S+\s+\S+(?:\s+\d+){4}\s+(?:to scan-out|broken)")
SHIFT_CELLS = re.compile(r"\d+ cells\b")
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
ELECTRICAL = re.compile(rf"(\d+) pins over; worst (\S+) ({NUMBER})( ns| fF)? \(at most ({NUMBER})\)")
ELECTRICAL_KINDS = (("max slew", "slew"), ("max capacitance", "capacitance"))
BORROW_CORNER = ("func", "SS")
SIGNOFF_AGREEMENT = Fraction(1, 1000)   # ns between the borrow run's worst slack and sign-off's
RULE_SPACING_BAR = "no wire changed by the pass inside a clock net's rule spacing"
RULE_SPACING = "-rule-spacing"


class NotJudged(Exception):
    pass


class Unproven(NotJudged):
    """A result that cannot be shown to come from the branch's final database."""


# INPUT FILES

class Inputs:
    def __init__(self, args):
        self.paths = {"stock-length": args.stock_length, "stockspec-length": args.stockspec_length,
                      "tool-length": args.tool_length, "stock-signoff": args.stock_signoff,
                      "tool-signoff": args.tool_signoff, "stockspec-signoff": args.stockspec_signoff,
                      **{f"frozen-{branch}": getattr(args, f"frozen_{branch}") for branch in BRANCHES},
                      **{f"{branch}-{kind}": getattr(args, f"{branch}_{kind}")
                         for branch in RELEASE_BRANCHES for kind in ("chaincheck", "shifttest")},
                      **{f"{branch}-borrow": getattr(args, f"{branch}_borrow") for branch in BRANCHES},
                      **{f"{branch}{RULE_SPACING}": getattr(args, f"{branch}_rule_spacing")
                         for branch in RELEASE_BRANCHES}}
        self.finals = args.finals
        self.loaded = {}
        self.proven = {}
        self.digests = {}

    def json(self, option):
        if option not in self.loaded:
            try:
                self.prove(option)
                self.loaded[option] = read_json(option, self.paths[option])
            except NotJudged as reason:
                self.loaded[option] = reason
        if isinstance(self.loaded[option], NotJudged):
            raise self.loaded[option]
        return self.loaded[option]

    def lines(self, option):
        path = self.paths[option]
        where = f"--{option} {path}"
        if path is None:
            raise NotJudged(f"--{option} was not given")
        self.prove(option)
        try:
            content = Path(path).read_text()
        except FileNotFoundError:
            raise NotJudged(f"{where} is missing") from None
        except OSError as error:
            raise NotJudged(f"cannot read {where}: {error.strerror}") from None
        except UnicodeDecodeError:
            raise NotJudged(f"{where} is not text") from None
        return where, [line.rstrip() for line in content.splitlines()]

    # PROVENANCE
    # Every result names the files that its tool read, and each must be the
    # branch's final database, or a netlist written from it, as it is now.

    def digest(self, path):
        path = str(Path(path).resolve())
        if path not in self.digests:
            try:
                self.digests[path] = stamp.digest(path)
            except stamp.StampError as error:
                self.digests[path] = Unproven(str(error))
        if isinstance(self.digests[path], Unproven):
            raise self.digests[path]
        return self.digests[path]

    def final(self, branch):
        if branch not in self.finals:
            raise Unproven(f"--final {branch}=DB was not given, so its results cannot be checked")
        path = self.finals[branch]
        try:
            return path, self.digest(path)
        except Unproven as reason:
            raise Unproven(f"the {branch} final database: {reason}") from None

    def prove(self, option):
        if option not in self.proven:
            try:
                self.proven[option] = self.check_stamp(option)
            except NotJudged as reason:
                self.proven[option] = reason
        if isinstance(self.proven[option], NotJudged):
            raise self.proven[option]
        return self.proven[option]

    def check_stamp(self, option):
        if self.paths[option] is None:
            raise NotJudged(f"--{option} was not given")
        path = Path(self.paths[option])
        where = f"--{option} {path}"
        if not path.exists():
            raise NotJudged(f"{where} is missing")
        database, present = self.final(branch_of(option))
        recorded = self.stamp_of(path, where)
        self.unchanged(recorded, where)
        kind = option.rpartition("-")[2]
        if kind == "shifttest":
            self.netlist_of(recorded, where, database, present)
        elif option.endswith(RULE_SPACING):
            # The rule spacing reads two databases, and judges the one in the role after.
            self.same_database(recorded, where, database, present, role="after")
        else:
            self.same_database(recorded, where, database, present)
        if option.startswith("frozen-") and "start" not in recorded:
            raise Unproven(f"{where}: its inputs.json records no start database")
        return recorded

    def stamp_of(self, path, where):
        """inputs.json beside the result, or in the tool's folder named like a log of it."""
        candidates = [path.parent / "inputs.json"]
        if path.suffix:
            candidates.append(path.with_suffix("") / "inputs.json")
        found = next((candidate for candidate in candidates if candidate.exists()), None)
        if found is None:
            raise Unproven(f"{where} has no inputs.json ({' or '.join(map(str, candidates))}), "
                           f"so what it read is unknown")
        try:
            return stamp.read(found)
        except stamp.StampError as error:
            raise Unproven(f"{where}: {error}") from None

    def unchanged(self, recorded, where):
        for role, entry in recorded.items():
            try:
                present = self.digest(entry["path"])
            except Unproven as reason:
                raise Unproven(f"{where}: its {role} is gone ({reason})") from None
            if present != entry["sha256"]:
                raise Unproven(f"{where} is stale: inputs.json records {role} {entry['path']} "
                               f"sha256 {entry['sha256']}, present sha256 {present}")

    @staticmethod
    def same_database(recorded, where, database, present, role="database"):
        if role not in recorded:
            raise Unproven(f"{where}: its inputs.json records no {role}")
        if recorded[role]["sha256"] != present:
            raise Unproven(f"{where} was not made from the final database: inputs.json records "
                           f"{role} sha256 {recorded[role]['sha256']}, present {database} sha256 "
                           f"{present}")

    def netlist_of(self, recorded, where, database, present):
        if "netlist" not in recorded:
            raise Unproven(f"{where}: its inputs.json records no netlist")
        netlist = Path(recorded["netlist"]["path"])
        candidates = [Path(f"{netlist}.inputs.json"), netlist.with_suffix(".inputs.json")]
        found = next((candidate for candidate in candidates if candidate.exists()), None)
        if found is None:
            raise Unproven(f"{where}: the netlist {netlist} has no "
                           f"{' or '.join(c.name for c in candidates)}, so its database is unknown")
        try:
            written = stamp.read(found)
        except stamp.StampError as error:
            raise Unproven(f"{where}: {error}") from None
        self.unchanged(written, f"{where}: netlist {netlist}")
        if "netlist" not in written or written["netlist"]["sha256"] != recorded["netlist"]["sha256"]:
            raise Unproven(f"{where}: {found} does not record the netlist that the shift test read "
                           f"(sha256 {recorded['netlist']['sha256']})")
        self.same_database(written, f"{where}: netlist {netlist}", database, present)

    def length(self, option):
        data = self.json(option)
        where = f"--{option} {self.paths[option]}"
        if data.get("format") != "scanlength-1":
            raise NotJudged(f"{where} is not a scanlength result")
        if data.get("routed") is not True:
            raise NotJudged(f"{where} was measured on an unrouted database")
        if data.get("complete") is not True:
            raise NotJudged(f"{where} is incomplete")
        length = number(data, "routed_scan_um", where)
        if length <= 0:
            raise NotJudged(f"{where} has no routed scan wire")
        return text(data, "block", where), length

    def report(self, option):
        data = self.json(option)
        where = f"--{option} {self.paths[option]}"
        if not isinstance(data.get("figures"), dict):
            raise NotJudged(f"{where} has no figures")
        return text(data, "top", where), data, where

    def frozen(self, option):
        data = self.json(option)
        where = f"--{option} {self.paths[option]}"
        if data.get("format") != "frozen-1":
            raise NotJudged(f"{where} is not a frozen result")
        block = text(data, "block", where)
        start = text(data, "protected_sha256", where)
        counts = data.get("counts")
        if not isinstance(counts, dict):
            raise NotJudged(f"{where} has no counts")
        figures = {key: count(counts, key, where) for key in ("protected", "changed") + FROZEN_CHANGES}
        if figures["protected"] == 0:
            raise NotJudged(f"{where} protects no cell")
        differences = data.get("differences")
        if not isinstance(differences, list) or len(differences) != figures["changed"]:
            raise NotJudged(f"{where} counts {figures['changed']} changed cells but does not "
                            f"list as many")
        if data.get("verdict") != ("pass" if figures["changed"] == 0 else "fail"):
            raise NotJudged(f"{where} has verdict {data.get('verdict')} with "
                            f"{figures['changed']} changed cells")
        return block, start, figures

    def reports(self, branch="tool"):
        stock_top, stock, stock_where = self.report("stock-signoff")
        tool_top, tool, tool_where = self.report(f"{branch}-signoff")
        if stock_top != tool_top:
            raise NotJudged(f"the sign-off reports are of different blocks ({stock_top}, {tool_top})")
        return (stock, stock_where), (tool, tool_where)

    def borrow(self, branch):
        option = f"{branch}-borrow"
        data = self.json(option)
        where = f"--{option} {self.paths[option]}"
        if data.get("format") != "borrow-1":
            raise NotJudged(f"{where} is not a borrow result")
        if (data.get("mode"), data.get("corner")) != BORROW_CORNER:
            raise NotJudged(f"{where} times mode {data.get('mode')} at {data.get('corner')}, not "
                            f"{'/'.join(BORROW_CORNER)}")
        figures = {key: number(data, key, where)
                   for key in ("worst_slack_ns", "setup_slack_ns", "borrow_ns")}
        borrowing = count(data, "borrowing_endpoints", where)
        if (borrowing > 0) != isinstance(data.get("borrow_latch"), str):
            raise NotJudged(f"{where} counts {borrowing} borrowing pins but names "
                            f"{data.get('borrow_latch')} as the largest")

        # The run must time the block as sign-off did, on its parasitics.
        top, report, report_where = self.report(f"{branch}-signoff")
        if text(data, "block", where) != top:
            raise NotJudged(f"{where} is of block {data['block']}, {report_where} of {top}")
        figure = f"setup_slack_{'_'.join(BORROW_CORNER)}_ns"
        signoff = number(report["figures"], figure, report_where)
        if abs(Fraction(signoff) - Fraction(figures["worst_slack_ns"])) > SIGNOFF_AGREEMENT:
            raise NotJudged(f"{where} gives a worst setup slack of {figures['worst_slack_ns']} ns, "
                            f"{report_where} {figure} {signoff} ns")
        return {**figures, "borrowing": borrowing, "endpoint": text(data, "setup_endpoint", where),
                "latch": data.get("borrow_latch")}


def read_json(option, path):
    if path is None:
        raise NotJudged(f"--{option} was not given")
    try:
        data = json.loads(Path(path).read_text())
    except FileNotFoundError:
        raise NotJudged(f"--{option} {path} is missing") from None
    except OSError as error:
        raise NotJudged(f"cannot read --{option} {path}: {error.strerror}") from None
    except ValueError as error:
        raise NotJudged(f"--{option} {path} is not JSON: {error}") from None
    if not isinstance(data, dict):
        raise NotJudged(f"--{option} {path} holds no JSON object")
    return data


def number(container, key, where):
    value = container.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise NotJudged(f"{where} has no figure {key}")
    return value


def text(container, key, where):
    value = container.get(key)
    if not isinstance(value, str) or not value:
        raise NotJudged(f"{where} has no {key}")
    return value


def count(container, key, where):
    value = container.get(key)
    if isinstance(value, bool) or not isinstance(value, int) or value < 0:
        raise NotJudged(f"{where} has no count {key}")
    return value


def check(report, name, where):
    checks = report.get("checks")
    found = checks.get(name) if isinstance(checks, dict) else None
    if not isinstance(found, dict):
        raise NotJudged(f"{where} has no {name} check")
    return found


def slack_item(report, name, where):
    slack = check(report, "slack", where)
    if not isinstance(slack.get("items"), list):
        raise NotJudged(f"{where} has no slack check")
    found = [item for item in slack["items"] if isinstance(item, dict) and item.get("name") == name]
    if len(found) != 1:
        raise NotJudged(f"{where} has {len(found)} slack items {name}, not one")
    status = found[0].get("status")
    if status not in ("pass", "fail"):
        raise NotJudged(f"{where}: slack item {name} has status {status}")
    return found[0]


def misses(report, name, where):
    """Failing endpoints and total miss of one slack item."""
    item = slack_item(report, name, where)
    if item["status"] == "pass":
        return 0, Fraction(0)
    match = MISSES.search(str(item.get("text")))
    if match is None:
        raise NotJudged(f"{where}: cannot read the misses of {name} from '{item.get('text')}'")
    return int(match[1]), Fraction(match[3])


def branch_of(option):
    if option.startswith("frozen-"):
        return option.removeprefix("frozen-")
    if option.endswith(RULE_SPACING):
        return option.removesuffix(RULE_SPACING)
    return option.rpartition("-")[0]


def electrical_items(report, kind, where):
    """{item: (pins over, worst margin, text)} of one kind of the electrical check."""
    found = {}
    for entry in check(report, "electrical", where).get("items") or []:
        name = entry.get("name") if isinstance(entry, dict) else None
        if not isinstance(name, str) or not name.startswith(f"{kind}/"):
            continue
        status, line = entry.get("status"), str(entry.get("text"))
        if status not in ("pass", "fail"):
            raise NotJudged(f"{where}: electrical item {name} has status {status}")
        match = ELECTRICAL.match(line)
        if match is None:
            raise NotJudged(f"{where}: cannot read electrical item {name} from '{line}'")
        over = int(match[1])
        if (over == 0) != (status == "pass"):
            raise NotJudged(f"{where}: electrical item {name} is {status} with {over} pins over")
        found[name] = (over, Fraction(match[5]) - Fraction(match[3]),
                       f"{match[2]} {match[3]}{match[4] or ''} (at most {match[5]})")
    if not found:
        raise NotJudged(f"{where} has no {kind} items in its electrical check")
    return found


# BARS

def length_bar(inputs):
    stock_block, stock = inputs.length("stock-length")
    spec_block, stockspec = inputs.length("stockspec-length")
    if stock_block != spec_block:
        raise NotJudged(f"the lengths are of different blocks ({stock_block}, {spec_block})")
    cut = 1 - Fraction(stockspec) / Fraction(stock)
    return (f"stock {stock:.3f} um, stockspec {stockspec:.3f} um, cut {float(cut):.2%} "
            f"(at least {float(LENGTH_CUT):.0%}), margin {float(cut - LENGTH_CUT):+.2%}",
            cut >= LENGTH_CUT)


def tool_length_note(inputs):
    try:
        stock_block, stock = inputs.length("stock-length")
        tool_block, tool = inputs.length("tool-length")
    except Unproven:
        raise
    except NotJudged as reason:
        return f"not reported, {reason} (for information)"
    if stock_block != tool_block:
        return (f"not reported, the lengths are of different blocks ({stock_block}, {tool_block}) "
                f"(for information)")
    cut = 1 - Fraction(tool) / Fraction(stock)
    return f"stock {stock:.3f} um, tool {tool:.3f} um, cut {float(cut):.2%} (for information)"


def timing_bar(check, corner):
    name = f"{check}/func/{corner}"
    figure = f"{check}_slack_func_{corner}_ns"

    def judge(inputs):
        sides = []
        for report, where in inputs.reports():
            sides.append((number(report["figures"], figure, where),) + misses(report, name, where))
        (stock, stock_count, stock_total), (tool, tool_count, tool_total) = sides

        # A check met in both branches counts as equal, so a smaller
        # positive slack on the tool branch is no loss.
        floor = min(stock, 0)
        met = tool >= floor and tool_count <= stock_count and tool_total <= stock_total
        return (f"stock {stock:.6f} ns with {stock_count} failing by {float(stock_total):g} ns, "
                f"tool {tool:.6f} ns with {tool_count} failing by {float(tool_total):g} ns, "
                f"margin {tool - floor:+.6f} ns, {stock_count - tool_count:+d} endpoints, "
                f"{float(stock_total - tool_total):+g} ns", met)
    return name, judge


def drc_bar(inputs):
    (stock, stock_where), (tool, tool_where) = inputs.reports()
    stock_count = number(stock["figures"], "router_violations", stock_where)
    tool_count = number(tool["figures"], "router_violations", tool_where)
    for count, where in ((stock_count, stock_where), (tool_count, tool_where)):
        if count < 0 or count != int(count):
            raise NotJudged(f"{where} has router_violations {count}")
    return (f"stock {stock_count:g}, tool {tool_count:g} router violations, "
            f"margin {stock_count - tool_count:+g}", tool_count <= stock_count)


def area_bar(inputs):
    (stock, stock_where), (tool, tool_where) = inputs.reports()
    stock_area = number(stock["figures"], "cell_area_um2", stock_where)
    tool_area = number(tool["figures"], "cell_area_um2", tool_where)
    if stock_area <= 0:
        raise NotJudged(f"{stock_where} has cell area {stock_area}")
    added = Fraction(tool_area) / Fraction(stock_area) - 1
    return (f"stock {stock_area:.3f} um2, tool {tool_area:.3f} um2, added {float(added):+.2%} "
            f"(at most {float(AREA_GROWTH):.0%}), margin {float(AREA_GROWTH - added):+.2%}",
            added <= AREA_GROWTH)


def frozen_bar(inputs):
    results = {branch: inputs.frozen(f"frozen-{branch}") for branch in BRANCHES}
    blocks = sorted({block for block, _, _ in results.values()})
    if len(blocks) > 1:
        raise NotJudged(f"the frozen results are of different blocks ({', '.join(blocks)})")

    # Every branch forks from one start, so each must protect the same cells
    # at the same places.
    if len({start for _, start, _ in results.values()}) > 1:
        raise NotJudged("the frozen results protect different cells or start places, "
                        "so they were not taken from one start")
    starts = {inputs.prove(f"frozen-{branch}")["start"]["sha256"] for branch in BRANCHES}
    if len(starts) > 1:
        raise NotJudged(f"the frozen results read different start databases "
                        f"(sha256 {', '.join(sorted(starts))})")
    parts = []
    for branch, (_, _, figures) in results.items():
        part = f"{branch} {figures['changed']} of {figures['protected']} changed"
        if figures["changed"]:
            part += " (" + ", ".join(f"{figures[kind]} {kind}" for kind in FROZEN_CHANGES
                                     if figures[kind]) + ")"
        parts.append(part)
    return ", ".join(parts), all(figures["changed"] == 0 for _, _, figures in results.values())


def borrow_bar(branch):
    def judge(inputs):
        stock = inputs.borrow("stock")
        other = inputs.borrow(branch)

        # A check met in both branches counts as equal, as in the timing bars.
        floor = min(stock["setup_slack_ns"], 0)
        parts = []
        for name, figures in (("stock", stock), (branch, other)):
            borrow = (f"{figures['borrow_ns']:.6f} ns at {figures['latch']}, "
                      f"{figures['borrowing']} pins" if figures["latch"] else "none")
            parts.append(f"{name} {figures['setup_slack_ns']:.6f} ns at {figures['endpoint']} "
                         f"(largest borrow {borrow})")
        return (", ".join(parts) + f", margin {other['setup_slack_ns'] - floor:+.6f} ns",
                other["setup_slack_ns"] >= floor)
    return judge


def electrical_bar(kind, branch):
    def judge(inputs):
        (stock, stock_where), (other, other_where) = inputs.reports(branch)
        stock_items = electrical_items(stock, kind, stock_where)
        other_items = electrical_items(other, kind, other_where)
        if set(stock_items) != set(other_items):
            raise NotJudged(f"the electrical checks judge other modes or corners "
                            f"({', '.join(sorted(set(stock_items) ^ set(other_items)))})")

        # Each mode and corner on its own: no more pins over, and the worst no
        # further over its limit. A limit met in both counts as equal.
        worse = [name for name, (over, margin, _) in sorted(other_items.items())
                 if over > stock_items[name][0] or margin < min(stock_items[name][1], 0)]
        parts = []
        for name, items in (("stock", stock_items), (branch, other_items)):
            item, (_, _, worst) = min(items.items(), key=lambda pair: (pair[1][1], pair[0]))
            parts.append(f"{name} {sum(over for over, _, _ in items.values())} pins over, "
                         f"worst {worst} in {item}")
        detail = "; ".join(parts) + f", {len(other_items)} items"
        if worse:
            detail += f", worse in {', '.join(worse)}"
        return detail, not worse
    return judge


def rule_spacing_bar(branch):
    def judge(inputs):
        option = f"{branch}{RULE_SPACING}"
        data = inputs.json(option)
        where = f"--{option} {inputs.paths[option]}"
        if data.get("format") != "rule-spacing-1":
            raise NotJudged(f"{where} is not a rule spacing result")
        verdict = data.get("verdict")
        if verdict not in ("pass", "fail"):
            raise NotJudged(f"{where} has verdict {verdict}")
        violations = count(data, "violations", where)
        rule_nets = data.get("rule_nets")
        if not isinstance(rule_nets, dict):
            raise NotJudged(f"{where} has no rule_nets")
        before = count(rule_nets, "before", where)
        kept = count(rule_nets, "kept", where)
        lost = data.get("lost_rules")
        changed = data.get("changed_nets")
        if before == 0:
            raise NotJudged(f"{where} found no rule net in the routed database before the pass")
        if not isinstance(lost, list) or kept > before or len(lost) != before - kept:
            raise NotJudged(f"{where} keeps {kept} of {before} rule nets but does not list the "
                            f"others in lost_rules")
        if not isinstance(changed, list):
            raise NotJudged(f"{where} lists no changed nets")
        if (verdict == "pass") != (violations == 0 and not lost):
            raise NotJudged(f"{where} has verdict {verdict} with {violations} pairs under their "
                            f"spacing and {len(lost)} rule nets lost")
        detail = (f"{kept} of {before} rule nets kept, {len(changed)} changed nets, "
                  f"{violations} pairs under their spacing")
        if violations:
            worst = data.get("worst")
            try:
                detail += (f", worst {worst['nets'][0]} and {worst['nets'][1]} on {worst['layer']} "
                           f"{worst['distance']:g} um apart against {worst['spacing']:g} um")
            except (TypeError, KeyError, IndexError, ValueError):
                raise NotJudged(f"{where} counts {violations} pairs under their spacing but "
                                f"gives no worst pair") from None
        return detail, verdict == "pass" and violations == 0 and kept == before
    return judge


BARS = [("scan length", length_bar)] + [timing_bar(c, k) for c, k in TIMING] + [
    ("DRC", drc_bar), ("cell area", area_bar),
    ("dont-touch cells and SRAM boundary registers unmoved", frozen_bar)] + [
    (f"setup without borrow {branch}", borrow_bar(branch)) for branch in RELEASE_BRANCHES] + [
    (f"{name} {branch}", electrical_bar(kind, branch))
    for name, kind in ELECTRICAL_KINDS for branch in RELEASE_BRANCHES] + [
    (f"{RULE_SPACING_BAR} {branch}", rule_spacing_bar(branch)) for branch in RELEASE_BRANCHES]


# RELEASE BARS OF EACH TOOL BRANCH

def chain_count(lines, where):
    headers = [index for index, line in enumerate(lines) if line.split() == CHAIN_HEADER]
    if len(headers) != 1:
        raise NotJudged(f"{where} has {len(headers)} chain tables, not one")
    rows = []
    for line in lines[headers[0] + 1:]:
        if not line:
            break
        if not CHAIN_ROW.fullmatch(line.strip()):
            raise NotJudged(f"{where}: cannot read the chain table line '{line.strip()}'")
        rows.append(line)
    if not rows:
        raise NotJudged(f"{where} lists no chain")
    return len(rows)


def chains_bar(branch):
    def judge(inputs):
        where, lines = inputs.lines(f"{branch}-chaincheck")
        counts = [int(match[1]) for match in map(FAULT_COUNT.fullmatch, lines) if match]
        if len(counts) != 1:
            raise NotJudged(f"{where} has {len(counts)} FAULTS lines, not one")
        verdict = [line for line in lines if line][-1]
        if verdict not in ("CHAINCHECK PASS", "CHAINCHECK FAIL"):
            raise NotJudged(f"{where} ends with '{verdict}', not a chain checker verdict")
        faults = counts[0]
        if verdict == "CHAINCHECK PASS" and faults:
            raise NotJudged(f"{where} passes with {faults} faults")
        return (f"{verdict}, {chain_count(lines, where)} chains, {faults} faults",
                verdict == "CHAINCHECK PASS")
    return judge


def shift_test_bar(branch):
    def judge(inputs):
        where, lines = inputs.lines(f"{branch}-shifttest")
        filled = [line for line in lines if line]
        if not filled:
            raise NotJudged(f"{where} is empty")
        verdict = filled[-1]
        if verdict not in ("SHIFT PASS", "SHIFT FAIL"):
            raise NotJudged(f"{where} ends with '{verdict}', not a shift test verdict")
        detail = verdict
        if len(filled) > 1 and SHIFT_CELLS.match(filled[-2]):
            detail += f", {filled[-2]}"
        return detail, verdict == "SHIFT PASS"
    return judge


def signoff_bar(name):
    def bar(branch):
        def judge(inputs):
            option = f"{branch}-signoff"
            where = f"--{option} {inputs.paths[option]}"
            found = check(inputs.json(option), name, where)
            status = found.get("status")
            if status not in ("pass", "fail"):
                raise NotJudged(f"{where}: {name} check has status {status}")
            items = found.get("items")
            if not isinstance(items, list) or not all(isinstance(item, dict) for item in items):
                raise NotJudged(f"{where} lists no items of its {name} check")
            passed = sum(1 for item in items if item.get("status") == "pass")
            return f"{name} {status}, {passed} of {len(items)} items passed", status == "pass"
        return judge
    return bar


def shift_hold_bar(branch):
    def judge(inputs):
        option = f"{branch}-signoff"
        where = f"--{option} {inputs.paths[option]}"
        report = inputs.json(option)
        items = [slack_item(report, name, where) for name in SHIFT_HOLD]
        return ("; ".join(f"{name} {item.get('text') or item['status']}"
                          for name, item in zip(SHIFT_HOLD, items)),
                all(item["status"] == "pass" for item in items))
    return judge


RELEASE_BARS = [(f"{name} {branch}", bar(branch)) for branch in RELEASE_BRANCHES for name, bar in (
    ("chains", chains_bar), ("shift test", shift_test_bar),
    ("logic equivalence", signoff_bar("equiv")), ("shift hold", shift_hold_bar),
    ("legal placement", signoff_bar("placement")))]


# VERDICT

def judge_bars(bars, inputs):
    states = []
    for name, judge in bars:
        try:
            detail, met = judge(inputs)
        except NotJudged as reason:
            print(f"{name:<18} not judged, {reason}")
            states.append(None)
            continue
        print(f"{name:<18} {detail}  {'met' if met else 'MISSED'}")
        states.append(met)
    return states


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bars that compare the tool branch with the stock "
                                                 "branch, and the release bars of each tool branch")
    parser.add_argument("--stock-length", help="scanlength.json of the stock branch")
    parser.add_argument("--stockspec-length", help="scanlength.json of the stock specification branch")
    parser.add_argument("--tool-length", help="scanlength.json of the tool branch, for information")
    parser.add_argument("--stock-signoff", help="sign-off report.json of the stock branch")
    parser.add_argument("--tool-signoff", help="sign-off report.json of the tool branch")
    parser.add_argument("--stockspec-signoff",
                        help="sign-off report.json of the stock specification branch")
    for branch in BRANCHES:
        parser.add_argument(f"--frozen-{branch}", help=f"frozen.json of the {branch} branch")
    for branch in RELEASE_BRANCHES:
        parser.add_argument(f"--{branch}-chaincheck",
                            help=f"chain checker report.txt of the {branch} branch")
        parser.add_argument(f"--{branch}-shifttest", help=f"shift test log of the {branch} branch")
    for branch in BRANCHES:
        parser.add_argument(f"--{branch}-borrow", help=f"borrow.json of the {branch} branch")
    for branch in RELEASE_BRANCHES:
        parser.add_argument(f"--{branch}-rule-spacing",
                            help=f"rule_spacing.json of the {branch} branch's shift-hold repair")
    parser.add_argument("--final", action="append", default=[], metavar="BRANCH=DB",
                        help="final database of a branch, which its results must have read "
                             "(once for each of stock, tool and stockspec)")
    args = parser.parse_args(argv)
    args.finals = {}
    for entry in args.final:
        branch, equals, path = entry.partition("=")
        if not equals or branch not in BRANCHES or not path or branch in args.finals:
            print(f"error: --final {entry}: expected one BRANCH=DB for each of "
                  f"{', '.join(BRANCHES)}")
            print("BARS NOT JUDGED")
            return 2
        args.finals[branch] = path
    inputs = Inputs(args)
    states = judge_bars(BARS, inputs)

    # TOOL BRANCH LENGTH
    if args.tool_length is not None:
        try:
            print(f"{'tool length':<18} {tool_length_note(inputs)}")
        except Unproven as reason:
            print(f"{'tool length':<18} not judged, {reason}")
            states.append(None)

    states += judge_bars(RELEASE_BARS, inputs)
    if None in states:
        print("BARS NOT JUDGED")
        return 2
    if not all(states):
        print("BARS MISSED")
        return 1
    print("BARS MET")
    return 0


if __name__ == "__main__":
    # A crash is a failure to judge, never a pass.
    try:
        sys.exit(main())
    except Exception as error:             # noqa: BLE001
        print(f"error: {type(error).__name__}: {error}")
        print("BARS NOT JUDGED")
        sys.exit(2)
