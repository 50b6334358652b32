#!/usr/bin/env python3
import argparse
import csv
import difflib
import fcntl
import hashlib
import json
import os
import shutil
import signal
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))

import operators  # noqa: E402
from draw import read_table, repository_files  # noqa: E402

WORK = ROOT / "build" / "faults"
EQUIVALENT = HERE / "equivalent.csv"
FOLLOW_RATIO = 0.6
PYTHON = sys.executable


# CHECKS
# A check fails on its own terms (a failed test, a failed seed, a stopped
# flow) or is broken (collection error, no build, time-out). Only the first
# is a catch. A pytest check catches a fault only through a test that passes
# unmutated, since tests already red would otherwise fake a catch.

@dataclass
class Step:
    label: str
    argv: list
    judge: str
    product: str = ""                           # a build folder that a row may take from the baseline
    reads: tuple = ()                           # target files that the product depends on
    reduced_start: bool = False                 # reads the reduced start of make reduced
    module: str = ""                            # dotted module of a test script, for its test ids


@dataclass
class Check:
    steps: list = field(default_factory=list)
    timeout: int = 900
    pending: str = ""


@dataclass
class Outcome:
    status: str                                 # pass, fail, broken, no-build, no-check
    detail: str
    failed: frozenset = frozenset()             # test ids, for pytest checks


def pytest_step(*paths, label=""):
    # The conftest's own basetemp needs build/unittest, which a fresh checkout lacks.
    # One folder a run, since both folders hold test modules of one name.
    label = "pytest-" + (label or Path(paths[0]).name)
    return Step(label, [PYTHON, "-m", "pytest", "-q", "-p", "no:cacheprovider", "--basetemp",
                        f"build/faults-{label}", "--junitxml", "{log}.xml", *paths], "pytest")


# A judging tool's test script runs every test_ function itself and prints
# PASS or FAIL for each. The same functions collect under pytest, which runs
# a new failure again.
def script_step(path):
    module = path.removesuffix(".py").replace("/", ".")
    return Step("script-" + Path(path).stem, [PYTHON, "-u", path], "tests", module=module)


def tiny_place_step():
    return Step("place", ["make", "-C", "tests/cases/tiny", "place"], "flow", product="build/tiny",
                reads=("tests/cases/tiny/config.mk", "tests/cases/tiny/constraint.sdc"))


# The early sign-off reads the copy's SDC against the unmutated tree's
# reduced start, which make reduced builds.
REDUCED_START = ROOT / "build/vector_unit_reduced/results/asap7/vector_unit/base/3_3_place_gp.odb"
REDUCED_STAMP = ROOT / "build/vector_unit_reduced/stamps/base/place_gp.json"
REDUCED_WAIT = 3600
BEGUN = time.time()


def early_step():
    return Step("early", ["signoff", "run", "signoff/vector_unit.toml", "-j", "4", "--early",
                          str(REDUCED_START), "--out", "build/faults-early"], "signoff", reduced_start=True)


# CI runs make reduced beside the faults and names in FAULT_REDUCED_DONE the
# file that it writes once make reduced ends. A step on the reduced start then
# waits for that file, or for a stamp of the start written since this run
# began, since an older stamp may be of a start that make reduced rebuilds.
def wait_for_reduced_start():
    done = os.environ.get("FAULT_REDUCED_DONE")
    if not done:
        return ""
    deadline = time.monotonic() + REDUCED_WAIT
    while time.monotonic() < deadline:
        if Path(done).exists():
            return ""
        try:
            if REDUCED_STAMP.stat().st_mtime >= BEGUN:
                record = json.loads(REDUCED_STAMP.read_text())
                if record["outputs"].get(REDUCED_START.name) == file_hash(REDUCED_START):
                    return ""
        except (OSError, ValueError, KeyError):
            pass
        time.sleep(5)
    return f"no reduced start within {REDUCED_WAIT} s, and no {done}"


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


CHECKS = {
    "unit": Check([pytest_step("tests/unit"), pytest_step("tests/dev")], timeout=900),
    "smoke": Check([Step("smoke", ["make", "-C", "tests/cases/vector_unit", "smoke"], "smoke")], timeout=1500),
    "tiny": Check([tiny_place_step(), pytest_step("tests/integration")], timeout=2400),
    "repair-tiny": Check([tiny_place_step(),
                          Step("route", ["make", "-C", "tests/cases/tiny", "route"], "flow"),
                          pytest_step("tests/tcl/test_repair_hold_geometry.py", label="geometry"),
                          pytest_step("tests/integration/test_repair_hold_tiny.py",
                                      "tests/integration/test_repair_hold_rules.py", label="repair-hold")],
                         timeout=2400),
    "rule-spacing": Check([tiny_place_step(), script_step("tests/tools/test_rule_spacing.py")], timeout=1800),
    "vector-reduced": Check([early_step()], timeout=900),
}


def judge_pytest(code, log):
    report = Path(f"{log}.xml")
    if code == 0:
        return Outcome("pass", "all tests passed")
    if code != 1 or not report.exists():
        return Outcome("broken", f"pytest exit {code} (collection error, internal error or no tests)")
    failed = set()
    for case in ElementTree.parse(report).getroot().iter("testcase"):
        if case.find("failure") is not None or case.find("error") is not None:
            failed.add(f"{case.get('classname')}::{case.get('name')}")
    if not failed:
        return Outcome("broken", "pytest exit 1 with no failed test")
    return Outcome("fail", f"{len(failed)} failed", frozenset(failed))


def judge_tests(code, log, module):
    lines = Path(log).read_text(errors="replace").splitlines()
    passed = [line.split()[1] for line in lines if line.startswith("PASS test_") and len(line.split()) == 2]
    failed = [line.split()[1] for line in lines if line.startswith("FAIL test_") and len(line.split()) == 2]
    total = next((line for line in reversed(lines) if line.endswith(" failed") and line.split()[0].isdigit()), "")
    if not total or int(total.split()[0]) != len(failed) or not passed + failed:
        return Outcome("broken", f"exit {code} without a whole PASS and FAIL list")
    if code == 0 and not failed:
        return Outcome("pass", f"{len(passed)} tests passed")
    if code == 1 and failed:
        return Outcome("fail", f"{len(failed)} failed", frozenset(f"{module}::{name}" for name in failed))
    return Outcome("broken", f"exit {code} with {len(failed)} failed")


def judge_smoke(code, log):
    text = Path(log).read_text(errors="replace")
    failed = [line for line in text.splitlines() if line.startswith("seed ") and line.endswith(": FAIL")]
    if code == 0 and not failed:
        return Outcome("pass", "every seed passed")
    if failed:
        reason = next((line for line in text.splitlines() if line.startswith("BENCH FAIL")), "")
        return Outcome("fail", ", ".join(line.rsplit(":", 1)[0] for line in failed) + f": {reason}")
    return Outcome("no-build", f"make exit {code} before any seed ran (Verilator build)")


def judge_flow(code, log):
    if code == 0:
        return Outcome("pass", "flow finished")
    return Outcome("fail", f"flow stopped (make exit {code})")


def judge_signoff(code, log):
    # Only SIGNOFF FAIL is a catch. ERROR, a crash or no verdict says nothing.
    if not REDUCED_START.is_file():
        return Outcome("broken", f"no reduced start at {REDUCED_START}; run make reduced first")
    lines = Path(log).read_text(errors="replace").splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("SIGNOFF ")), "")
    failed = []
    check = ""
    for line in lines:
        if line[:1].isupper() and len(line.split()) > 1:
            check = line.split()[1]
        elif line.startswith("        fail "):
            failed.append(f"{check} {line.split()[1].rstrip(':')}")
    if code == 0 and verdict.startswith("SIGNOFF PARTIAL"):
        return Outcome("pass", "early sign-off PARTIAL with no failed item")
    if code == 1 and verdict.startswith("SIGNOFF FAIL"):
        return Outcome("fail", "early sign-off failed " + (", ".join(failed) or "with no item named"))
    return Outcome("broken", f"signoff exit {code}, {verdict or 'no verdict'}")


JUDGES = {"pytest": judge_pytest, "smoke": judge_smoke, "flow": judge_flow, "signoff": judge_signoff}


def run_check(name, tree, log_stem, baseline_tree=None, changed="", built=None):
    """Runs the check's steps in tree; built() is called once its last product is in place."""
    check = CHECKS.get(name)
    if check is None:
        return Outcome("broken", f"unknown check {name!r}")
    if check.pending:
        return Outcome("no-check", check.pending)
    environment = dict(os.environ, PYTHONPATH=os.pathsep.join(
        [str(tree)] + ([os.environ["PYTHONPATH"]] if os.environ.get("PYTHONPATH") else [])))
    # The judging tests' work folder must be the copy's own.
    environment.pop("JUDGING_WORK", None)
    deadline = time.monotonic() + check.timeout
    outcome = Outcome("pass", "every step passed")
    broken = []
    last_product = max((index for index, step in enumerate(check.steps) if step.product), default=-1)
    for index, step in enumerate(check.steps):
        log = f"{log_stem}.{step.label}"
        argv = [arg.replace("{log}", log) for arg in step.argv]
        if index == last_product + 1 and built is not None:
            built()

        # The wait for make reduced is not part of the check's time.
        if step.reduced_start:
            waited = time.monotonic()
            problem = wait_for_reduced_start()
            if problem:
                return Outcome("broken", problem)
            deadline += time.monotonic() - waited

        # Reuse of a baseline product, when the fault cannot reach it
        if step.product and baseline_tree and changed not in step.reads:
            source = baseline_tree / step.product
            if source.is_dir():
                shutil.copytree(source, tree / step.product, copy_function=os.link, dirs_exist_ok=True)
                Path(f"{log}.log").write_text(f"reused {source}\n")
                continue

        with open(f"{log}.log", "w") as handle:
            handle.write("$ " + " ".join(argv) + "\n")
            handle.flush()
            process = subprocess.Popen(argv, cwd=tree, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                code = process.wait(timeout=max(1.0, deadline - time.monotonic()))
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                return Outcome("broken", f"{step.label} timed out after {check.timeout} s")
        if step.judge == "tests":
            result = judge_tests(code, f"{log}.log", step.module)
        else:
            result = JUDGES[step.judge](code, log if step.judge == "pytest" else f"{log}.log")
        if step.judge not in ("pytest", "tests") and result.status != "pass":
            return result

        # Every test folder runs, so that failures add up across them, and a
        # folder that does not collect spoils no failure found in another.
        if result.status == "fail":
            failed = outcome.failed | result.failed
            outcome = Outcome("fail", f"{len(failed)} failed", failed)
        elif result.status != "pass":
            broken.append(f"{step.label}: {result.detail}")
    if broken and outcome.status == "pass":
        return Outcome("broken", "; ".join(broken))
    if broken:
        outcome.detail += f" ({'; '.join(broken)})"
    return outcome


def node_id(tree, test):
    """pytest node id of a junit test id (dotted module path, then the test name)."""
    module, _, name = test.partition("::")
    parts = module.split(".")
    for cut in range(len(parts), 0, -1):
        path = "/".join(parts[:cut]) + ".py"
        if (tree / path).is_file():
            return "::".join([path, *parts[cut:], name])
    return None


def failing_again(tests, tree):
    """The tests that fail again when run alone in the given copy."""
    nodes = {node_id(tree, test): test for test in tests}
    nodes.pop(None, None)
    if not nodes:
        return set()
    report = tree / "build" / "faults-again.xml"
    environment = dict(os.environ, PYTHONPATH=str(tree))
    environment.pop("JUDGING_WORK", None)
    process = subprocess.Popen([PYTHON, "-m", "pytest", "-q", "-p", "no:cacheprovider", "--basetemp",
                                "build/faults-again", "--junitxml", str(report), *nodes], cwd=tree,
                               env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                               start_new_session=True)
    try:
        process.wait(timeout=900)
    except subprocess.TimeoutExpired:
        # No test is confirmed, so the row is unjudged rather than caught.
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return set()
    if not report.exists():
        return set()
    failed = set()
    for case in ElementTree.parse(report).getroot().iter("testcase"):
        if case.find("failure") is not None or case.find("error") is not None:
            failed.add(f"{case.get('classname')}::{case.get('name')}")
    return failed & set(tests)


def classify(outcome, baseline, mutant_tree=None):
    """caught, missed or the reason the run says nothing."""
    red = len(baseline.failed)
    if outcome.status not in ("pass", "fail"):
        return outcome.status, outcome.detail
    new = sorted(outcome.failed - baseline.failed)

    # A flaky test that fails once by chance would fake a catch, so one of
    # the first new failures must fail again with the fault planted.
    if new and mutant_tree is not None:
        again = failing_again(new[:5], mutant_tree)
        if not again:
            return "unjudged", f"{len(new)} new failures, none of which failed again ({new[0]})"
        new = sorted(again) + [test for test in new if test not in again]
    if outcome.status == "fail" and (new or not outcome.failed):
        if not new:
            return "caught", outcome.detail
        spoiled = outcome.detail.partition(" (")[2]
        return "caught", f"{len(new)} tests failed, first {new[0]}" + (f" ({spoiled}" if spoiled else "")
    if red:
        return "unjudged", f"no new failure, but {red} tests fail unmutated and may hide one"
    return "missed", outcome.detail


# COPIES

def copy_tree(target, files, source=ROOT):
    if target.exists():
        shutil.rmtree(target)
    for path in files:
        if not (source / path).is_file():
            continue                            # removed since the listing
        destination = target / path
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source / path, destination)
    (target / "build").mkdir(exist_ok=True)


def check_python_home(tree):
    # An installed copy of hodden must not shadow the one under test.
    probe = subprocess.run([PYTHON, "-c", "import hodden; print(hodden.__file__)"], cwd=tree,
                           env=dict(os.environ, PYTHONPATH=str(tree)), capture_output=True, text=True)
    location = probe.stdout.strip()
    if probe.returncode != 0 or not Path(location).resolve().is_relative_to(tree.resolve()):
        raise SystemExit(f"hodden imports from {location or probe.stderr.strip()}, not from the copy {tree}")


# FOLLOWING A LINE

def locate(row, tree, files):
    """(file, row index, note) of the row's line in the copy, or None when it is gone."""
    wanted = row["text"].strip()
    kinds = operators.target(row["file"])[0]
    own = [row["file"]] if (tree / row["file"]).exists() else []
    others = [path for path in files if path != row["file"] and operators.target(path)[0] == kinds]

    # Same place, then moved inside its file, then moved to another file.
    for paths in (own, others):
        best = None
        for path in paths:
            lines = (tree / path).read_text().splitlines()
            for index, line in enumerate(lines):
                if line.strip() == wanted:
                    distance = abs(index + 1 - row["line"]) if path == row["file"] else 10**9
                    if best is None or distance < best[0]:
                        best = (distance, path, index)
        if best:
            _, path, index = best
            if path == row["file"] and index + 1 == row["line"]:
                return path, index, ""
            return path, index, f"moved to {path}:{index + 1}"

    # Rewritten: the closest line by ratio.
    best = None
    for path in own + others:
        for index, line in enumerate((tree / path).read_text().splitlines()):
            if not line.strip():
                continue
            matcher = difflib.SequenceMatcher(None, wanted, line.strip())
            if matcher.real_quick_ratio() <= FOLLOW_RATIO or matcher.quick_ratio() <= FOLLOW_RATIO:
                continue
            ratio = matcher.ratio()
            distance = abs(index + 1 - row["line"]) if path == row["file"] else 10**9
            if ratio > FOLLOW_RATIO and (best is None or (ratio, -distance) > (best[0], -best[1])):
                best = (ratio, distance, path, index)
    if best:
        ratio, _, path, index = best
        return path, index, f"followed to rewritten {path}:{index + 1} (ratio {ratio:.2f})"
    return None


def mutate(row, tree, files):
    """Apply the row's fault in the copy. Returns (status, detail, notes)."""
    found = locate(row, tree, files)
    if found is None:
        return "deleted", "no line within ratio 0.6 of the drawn text", []
    path, index, note = found
    notes = [note] if note else []
    text = (tree / path).read_text()
    choices = operators.mutate_line(path, text, index, row["operator"])
    if not choices:
        return "deleted", f"{row['operator']} no longer applies to {path}:{index + 1}", notes
    if row["mutated"] in choices:
        mutated = row["mutated"]
    else:
        mutated = max(choices, key=lambda choice: difflib.SequenceMatcher(None, row["mutated"].strip(),
                                                                         choice.strip()).ratio())
        notes.append(f"applied as: {mutated.strip()}")

    lines = text.splitlines(keepends=True)
    ending = lines[index][len(lines[index].rstrip("\r\n")):]
    lines[index] = mutated + ending
    (tree / path).write_text("".join(lines))

    # A mutant that does not parse or import failed to build, which is no catch.
    if path.endswith(".py"):
        try:
            compile("".join(lines), path, "exec")
        except SyntaxError as error:
            return "no-build", f"mutant does not parse: {error}", notes
        if path.startswith("hodden/"):
            module = "hodden." + Path(path).stem
            probe = subprocess.run([PYTHON, "-c", f"import {module}"], cwd=tree,
                                   env=dict(os.environ, PYTHONPATH=str(tree)), capture_output=True, text=True)
            if probe.returncode != 0:
                last = (probe.stderr.strip().splitlines() or ["?"])[-1]
                return "no-build", f"mutant does not import: {last}", notes
    return "ready", f"{path}:{index + 1}", notes


# MAIN

def read_equivalent():
    if not EQUIVALENT.exists():
        return {}
    lines = [line for line in EQUIVALENT.read_text().splitlines() if line and not line.startswith("#")]
    return {row["id"]: row["reason"] for row in csv.DictReader(lines)}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Plant each fault of the table in a copy and run its check.")
    parser.add_argument("--only", default="", help="comma-separated row ids")
    parser.add_argument("--keep", action="store_true", help="keep every copy under build/faults")
    parser.add_argument("--table", type=Path, default=HERE / "table.csv")
    args = parser.parse_args(argv)

    rows = read_table(args.table)
    if not rows:
        print("the fault table is empty")
        return 1
    if args.only:
        wanted = set(args.only.split(","))
        rows = [row for row in rows if row["id"] in wanted]
        if len(rows) != len(wanted):
            print(f"unknown ids in --only: {sorted(wanted - {row['id'] for row in rows})}")
            return 1
    equivalent = read_equivalent()

    # Every run works in build/faults, so a second run waits for the first
    # rather than delete its copies and logs.
    WORK.mkdir(parents=True, exist_ok=True)
    lock = open(WORK / "run.lock", "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        print(f"another run holds {WORK / 'run.lock'}; waiting for it", flush=True)
        fcntl.flock(lock, fcntl.LOCK_EX)

    # One snapshot of the tree for every run, since files change while we work.
    files = repository_files()
    snapshot = WORK / "tree"
    copy_tree(snapshot, files)
    logs = WORK / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    for row in rows:
        for stale in list(logs.glob(f"{row['id']}.*")) + list(logs.glob(f"baseline-{row['check']}.*")):
            stale.unlink()

    # BASELINES AND ROWS
    # Each baseline and each row runs in a copy of its own, FAULT_JOBS at a
    # time. A row starts once its check's baseline has built what the row may
    # reuse, and is judged once that baseline has ended. Baselines go first,
    # so a waiting row never holds back its own baseline, and the longest
    # checks before the short ones. Checks on the reduced start go last, as
    # they may wait for make reduced.
    jobs = max(1, int(os.environ.get("FAULT_JOBS", "4")))
    names = sorted({row["check"] for row in rows})
    built = {name: threading.Event() for name in names}

    def order(name):
        check = CHECKS.get(name, Check())
        return any(step.reduced_start for step in check.steps), -check.timeout, name

    def run_baseline(name):
        try:
            if name not in CHECKS or CHECKS[name].pending:
                return run_check(name, WORK, logs / f"baseline-{name}"), None
            tree = WORK / f"baseline-{name}"
            copy_tree(tree, files, snapshot)
            check_python_home(tree)
            started = time.monotonic()
            outcome = run_check(name, tree, logs / f"baseline-{name}", built=built[name].set)
            return outcome, time.monotonic() - started
        except OSError as error:
            # A copy that another process changes under us leaves no verdict.
            return Outcome("broken", f"the baseline's copy or run failed: {error}"), 0.0
        finally:
            built[name].set()

    def unusable(baseline):
        return baseline.status not in ("pass", "fail") or (baseline.status == "fail" and not baseline.failed)

    # A row's copy is kept until it is judged, since a new failure is run
    # again in it. Judging waits for the baseline outside the FAULT_JOBS slots.
    def run_row(row):
        started = time.monotonic()
        where = f"{row['file']}:{row['line']}"
        built[row["check"]].wait()
        baseline = baselines[row["check"]]
        if baseline.done() and unusable(baseline.result()[0]):
            return where, [], "no-check", "", None, None, time.monotonic() - started
        tree = WORK / row["id"]
        try:
            copy_tree(tree, files, snapshot)
            status, detail, notes = mutate(row, tree, files)
            outcome = None
            if status == "ready":
                where = detail
                check_python_home(tree)
                outcome = run_check(row["check"], tree, logs / row["id"], WORK / f"baseline-{row['check']}",
                                    where.rsplit(":", 1)[0])
        except OSError as error:
            return where, [], "broken", f"the row's copy or run failed: {error}", None, None, \
                time.monotonic() - started
        return where, notes, status, detail, outcome, tree, time.monotonic() - started

    def judge_row(row, run):
        where, notes, status, detail, outcome, tree, seconds = run.result()
        baseline = baselines[row["check"]].result()[0]
        started = time.monotonic()
        if unusable(baseline):
            where = f"{row['file']}:{row['line']}"
            status, detail = "no-check", f"the unmutated check gives {baseline.status}: {baseline.detail}"
        elif outcome is not None:
            status, detail = classify(outcome, baseline, tree)
        if tree is not None and not args.keep:
            shutil.rmtree(tree)
        return where, notes, status, detail, seconds + time.monotonic() - started

    pool = ThreadPoolExecutor(max_workers=jobs)
    judges = ThreadPoolExecutor(max_workers=max(1, len(rows)))
    baselines = {}
    results = {}
    for waits in (False, True):
        batch = [name for name in sorted(names, key=order) if order(name)[0] == waits]
        for name in batch:
            baselines[name] = pool.submit(run_baseline, name)
        for name in batch:
            for row in rows:
                if row["check"] == name:
                    results[row["id"]] = judges.submit(judge_row, row, pool.submit(run_row, row))

    for name in names:
        outcome, seconds = baselines[name].result()
        if seconds is None:
            continue
        print(f"baseline {name}: {outcome.status} ({outcome.detail}) in {seconds:.0f} s", flush=True)
        for test in sorted(outcome.failed):
            print(f"     red unmutated: {test}")

    passed = failed = listed = 0
    for row in rows:
        where, notes, status, detail, seconds = results[row["id"]].result()
        if row["id"] in equivalent:
            # The listed proof stands unless the check catches the fault or the line is gone.
            verdict = "FAIL" if status in ("caught", "deleted", "no-build") else "equivalent"
            if status == "caught":
                detail += "; listed as equivalent but caught"
        else:
            verdict = "pass" if status == "caught" else "FAIL"
        passed += verdict == "pass"
        failed += verdict == "FAIL"
        listed += verdict == "equivalent"
        print(f"{row['id']} {verdict:10} {status:9} {row['check']:14} {where:48} {row['operator']:11} "
              f"{detail} ({seconds:.0f} s)", flush=True)
        for note in notes:
            print(f"     {note}")
    judges.shutdown()
    pool.shutdown()

    if not args.keep:
        for tree in WORK.glob("baseline-*"):
            shutil.rmtree(tree)
    tail = f", {listed} equivalent and not counted" if listed else ""
    print(f"{passed} passed, {failed} failed{tail}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
