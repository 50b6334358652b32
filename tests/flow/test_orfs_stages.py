"""Stage stamps of flow/orfs_stages.py: what reruns a stage and what does not."""
import importlib.util
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SPEC = importlib.util.spec_from_file_location("orfs_stages", ROOT / "flow" / "orfs_stages.py")
orfs_stages = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(orfs_stages)
Flow = orfs_stages.Flow


def make_flow(tmp_path, monkeypatch, *extra):
    monkeypatch.setenv("FLOW_HOME", str(tmp_path))
    monkeypatch.setattr(orfs_stages, "tool_versions", lambda: ["openroad test", "yosys test"])
    config = tmp_path / "config.mk"
    if not config.exists():
        config.write_text("export DESIGN_NAME = t\n")
    parser_args = ["branch", "--work", str(tmp_path / "work"), "--config", str(config),
                   "--design", "t", "--name", "b", "--at-gp", "true", *extra]
    # reuse the command line parser of the script itself
    captured = {}

    class Capture(orfs_stages.Flow):
        def __init__(self, args):
            super().__init__(args)
            captured["flow"] = self

        def branch(self, *args):
            self.branch_arguments = args

        def report(self, *args):
            pass

    monkeypatch.setattr(orfs_stages, "Flow", Capture)
    orfs_stages.main(parser_args)
    return captured["flow"]


def run_stage(flow, name, calls):
    results = flow.results("b")
    results.mkdir(parents=True, exist_ok=True)

    def recipe():
        calls.append(name)
        (results / "out.txt").write_text("same output\n")

    return flow.stage("b", name, None, recipe, ["out.txt"])


def test_stage_make_arg_reruns_its_own_stage_only(tmp_path, monkeypatch):
    calls = []
    flow = make_flow(tmp_path, monkeypatch)
    run_stage(flow, "detail_route", calls)
    run_stage(flow, "cts", calls)
    assert calls == ["detail_route", "cts"]

    flow = make_flow(tmp_path, monkeypatch,
                     "--stage-make-arg", "detail_route:DETAILED_ROUTE_END_ITERATION=16")
    run_stage(flow, "cts", calls)
    run_stage(flow, "detail_route", calls)
    assert calls == ["detail_route", "cts", "detail_route"]

    # the same argument again: both stages are up to date
    flow = make_flow(tmp_path, monkeypatch,
                     "--stage-make-arg", "detail_route:DETAILED_ROUTE_END_ITERATION=16")
    run_stage(flow, "cts", calls)
    run_stage(flow, "detail_route", calls)
    assert calls == ["detail_route", "cts", "detail_route"]


def test_stage_make_arg_goes_to_that_stage_make_command(tmp_path, monkeypatch):
    flow = make_flow(tmp_path, monkeypatch,
                     "--stage-make-arg", "detail_route:DETAILED_ROUTE_END_ITERATION=16")
    commands = []
    monkeypatch.setattr(orfs_stages.subprocess, "run",
                        lambda command, check, **options: commands.append(command))
    flow.run_make("b", ["do-5_2_route"], "detail_route")
    flow.run_make("b", ["do-4_1_cts"], "cts")
    assert "DETAILED_ROUTE_END_ITERATION=16" in commands[0]
    assert commands[0][-1] == "do-5_2_route"
    assert "DETAILED_ROUTE_END_ITERATION=16" not in commands[1]


@pytest.mark.parametrize("entry", ["DETAILED_ROUTE_END_ITERATION=16",
                                   "route:DETAILED_ROUTE_END_ITERATION=16",
                                   "detail_route:16"])
def test_malformed_stage_make_arg_is_refused(tmp_path, monkeypatch, entry):
    with pytest.raises(SystemExit) as error:
        make_flow(tmp_path, monkeypatch, "--stage-make-arg", entry)
    assert "BRANCH_STAGE:VAR=VALUE" in str(error.value)


def test_changed_input_content_reruns_but_touch_does_not(tmp_path, monkeypatch):
    calls = []
    script = tmp_path / "hook.tcl"
    script.write_text("puts a\n")
    flow = make_flow(tmp_path, monkeypatch, "--stage-input", f"cts={script}")
    run_stage(flow, "cts", calls)
    script.touch()
    flow = make_flow(tmp_path, monkeypatch, "--stage-input", f"cts={script}")
    run_stage(flow, "cts", calls)
    assert calls == ["cts"]
    script.write_text("puts b\n")
    flow = make_flow(tmp_path, monkeypatch, "--stage-input", f"cts={script}")
    run_stage(flow, "cts", calls)
    assert calls == ["cts", "cts"]
    stamp = json.loads(flow.stamp_path("b", "cts").read_text())
    assert stamp["stage"] == "cts"



def run_two_branches(flow, stages=("detail_route", "detail_route")):
    """Runs a stage on branches a and b at once; returns their (begin, end) spans."""
    import threading
    import time

    spans = {}

    def branch(variant, stage):
        results = flow.results(variant)
        results.mkdir(parents=True, exist_ok=True)

        def recipe():
            begin = time.monotonic()
            time.sleep(0.5)
            (results / "out.txt").write_text(variant)
            spans[variant] = (begin, time.monotonic())

        flow.stage(variant, stage, None, recipe, ["out.txt"])

    threads = [threading.Thread(target=branch, args=(name, stage)) for name, stage in zip(("a", "b"), stages)]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    return sorted(spans.values())


def test_serial_stage_runs_one_branch_at_a_time(tmp_path, monkeypatch):
    flow = make_flow(tmp_path, monkeypatch, "--serial-stage", "detail_route")
    first, second = run_two_branches(flow)
    assert second[0] >= first[1]


def test_repair_waits_for_another_branch_s_detail_route(tmp_path, monkeypatch):
    # both run the detailed router, whose memory allows one at a time
    flow = make_flow(tmp_path, monkeypatch, "--serial-stage", "detail_route", "--serial-stage", "repair")
    first, second = run_two_branches(flow, ("detail_route", "repair"))
    assert second[0] >= first[1]


def test_unserialized_stages_overlap(tmp_path, monkeypatch):
    first, second = run_two_branches(make_flow(tmp_path, monkeypatch))
    assert second[0] < first[1]


# FAKE ORFS BRANCH
# Each make target writes its outputs, and the placement targets carry the
# database text along, so a file shows which steps made it. Hooks are real
# shell commands that log what they read and append their own name.
MAKE_OUTPUTS = {
    "do-3_4_place_resized": ["3_4_place_resized.odb"],
    "do-3_5_place_dp": ["3_5_place_dp.odb"],
    "do-3_place": ["3_place.odb"],
    "do-3_place.sdc": ["3_place.sdc"],
    "do-4_1_cts": [], "do-4_cts": ["4_cts.odb", "4_cts.sdc"],
    "do-5_1_grt": ["5_1_grt.odb"],
    "do-5_2_route": [], "do-5_3_fillcell": [], "do-5_route": ["5_route.odb"],
    "do-5_route.sdc": ["5_route.sdc"],
    "do-finish": ["6_final.odb", "6_final.v", "6_final.sdc"], "do-gds": ["6_final.gds"],
}
CARRIED = {"3_4_place_resized.odb": "3_3_place_gp.odb", "3_5_place_dp.odb": "3_4_place_resized.odb",
           "3_place.odb": "3_5_place_dp.odb"}


def hook(tmp_path, name):
    return (f'echo "{name} $(basename "$BRANCH_IN_ODB") $(basename "$BRANCH_OUT_ODB") '
            f'$(tail -1 "$BRANCH_IN_ODB")" >> {tmp_path / "events.txt"} && '
            f'cat "$BRANCH_IN_ODB" > "$BRANCH_OUT_ODB" && echo {name} >> "$BRANCH_OUT_ODB"')


def run_branch(tmp_path, monkeypatch, after_dp=None, after_stitch=None, after_route=None):
    """Runs the real branch stages with make faked; returns the new events."""
    events = tmp_path / "events.txt"
    events.touch()
    seen = len(events.read_text().splitlines())
    flow = make_flow(tmp_path, monkeypatch)
    base = flow.results("base")
    base.mkdir(parents=True, exist_ok=True)
    for name in orfs_stages.SEED_FILES + ["3_3_place_gp.odb"]:
        (base / name).write_text(f"{name}\n")

    def start(variant):
        return {"outputs": {"3_3_place_gp.odb": "start"}}

    def run_make(variant, targets, stage=None):
        results = flow.results(variant)
        for target in targets:
            with events.open("a") as stream:
                stream.write(f"make {target}\n")
            for output in MAKE_OUTPUTS[target]:
                text = f"{target}\n"
                if output in CARRIED:
                    text = (results / CARRIED[output]).read_text() + text
                (results / output).write_text(text)

    monkeypatch.setattr(flow, "start", start)
    monkeypatch.setattr(flow, "run_make", run_make)
    Flow.branch(flow, "b", hook(tmp_path, "at_gp"), after_dp, after_stitch, after_route)
    return events.read_text().splitlines()[seen:], flow


def test_after_stitch_is_passed_to_the_branch(tmp_path, monkeypatch):
    flow = make_flow(tmp_path, monkeypatch, "--after-dp", "restitch", "--after-stitch", "ports")
    assert flow.branch_arguments == ("b", "true", "restitch", "ports", None)


def test_after_route_is_passed_to_the_branch(tmp_path, monkeypatch):
    flow = make_flow(tmp_path, monkeypatch, "--after-route", "repair")
    assert flow.branch_arguments == ("b", "true", None, None, "repair")


def test_after_route_edits_the_routed_database_before_the_final_stage(tmp_path, monkeypatch):
    events, flow = run_branch(tmp_path, monkeypatch, after_route=hook(tmp_path, "repair"))
    route = events.index("make do-5_route.sdc")
    repair = events[route + 1].split()
    assert repair[:3] == ["repair", "5_route.unrepaired.odb", "5_route.odb"], events
    assert repair[3] == "do-5_route", events
    assert events[route + 2] == "make do-finish", events
    results = flow.results("b")
    assert (results / "5_route.unrepaired.odb").read_text().splitlines()[-1] == "do-5_route"
    assert (results / "5_route.odb").read_text().splitlines()[-1] == "repair"
    assert flow.stamp_path("b", "repair").exists()

    # a second run finds both stages up to date
    events, _ = run_branch(tmp_path, monkeypatch, after_route=hook(tmp_path, "repair"))
    assert events == [], events


def test_branch_without_after_route_has_no_repair_stage(tmp_path, monkeypatch):
    events, flow = run_branch(tmp_path, monkeypatch)
    assert not any(event.startswith("repair") for event in events)
    results = flow.results("b")
    assert (results / "5_route.odb").read_text().splitlines()[-1] == "do-5_route"
    assert not (results / "5_route.unrepaired.odb").exists()
    assert not flow.stamp_path("b", "repair").exists()


def test_failing_after_route_stops_before_the_final_stage(tmp_path, monkeypatch):
    with pytest.raises(orfs_stages.subprocess.CalledProcessError):
        run_branch(tmp_path, monkeypatch, after_route="exit 3")
    flow = make_flow(tmp_path, monkeypatch)
    assert flow.stamp_path("b", "detail_route").exists()
    assert not flow.stamp_path("b", "repair").exists()
    events = (tmp_path / "events.txt").read_text().splitlines()
    assert "make do-finish" not in events


def test_after_stitch_runs_on_the_after_dp_result_before_the_place_stage(tmp_path, monkeypatch):
    events, flow = run_branch(tmp_path, monkeypatch, hook(tmp_path, "restitch"), hook(tmp_path, "ports"))
    order = [event.split()[0] if not event.startswith("make") else event for event in events]
    dp = order.index("make do-3_5_place_dp")
    assert order[dp + 1:dp + 4] == ["restitch", "ports", "make do-3_place"], events
    restitch = events[dp + 1].split()
    ports = events[dp + 2].split()
    # each reads what the step before it wrote, and ports writes the stage's database
    assert restitch[3] == "do-3_5_place_dp" and ports[3] == "restitch", events
    assert ports[2] == "3_5_place_dp.odb"
    results = flow.results("b")
    assert (results / "3_5_place_dp.odb").read_text().splitlines()[-2:] == ["restitch", "ports"]
    assert (results / "3_place.odb").read_text().splitlines()[-3:] == ["restitch", "ports", "do-3_place"]


def test_after_stitch_without_after_dp_runs_on_detailed_placement(tmp_path, monkeypatch):
    events, flow = run_branch(tmp_path, monkeypatch, None, hook(tmp_path, "ports"))
    dp = events.index("make do-3_5_place_dp")
    ports = events[dp + 1].split()
    assert ports[0] == "ports" and ports[3] == "do-3_5_place_dp", events
    assert ports[2] == "3_5_place_dp.odb"
    assert events[dp + 2] == "make do-3_place"
    assert (flow.results("b") / "3_place.odb").read_text().splitlines()[-2:] == ["ports", "do-3_place"]


def test_after_stitch_command_is_part_of_the_detail_place_stamp(tmp_path, monkeypatch):
    restitch, ports = hook(tmp_path, "restitch"), hook(tmp_path, "ports")
    events, _ = run_branch(tmp_path, monkeypatch, restitch, None)
    assert "make do-3_5_place_dp" in events and not any(e.startswith("ports") for e in events)

    # adding the command reruns detailed placement but nothing before it
    events, _ = run_branch(tmp_path, monkeypatch, restitch, ports)
    assert "make do-3_5_place_dp" in events and any(e.startswith("ports") for e in events)
    assert not any(e.startswith("at_gp") for e in events) and "make do-3_4_place_resized" not in events

    # the same commands again: up to date
    events, _ = run_branch(tmp_path, monkeypatch, restitch, ports)
    assert "make do-3_5_place_dp" not in events, events

    # another command string reruns it
    events, _ = run_branch(tmp_path, monkeypatch, restitch, ports + " ")
    assert "make do-3_5_place_dp" in events, events

    # the same string as --after-dp is another stage
    run_branch(tmp_path, monkeypatch, None, restitch)
    events, _ = run_branch(tmp_path, monkeypatch, restitch, None)
    assert "make do-3_5_place_dp" in events, events


def test_failing_after_stitch_stops_the_branch_with_no_stamp(tmp_path, monkeypatch):
    with pytest.raises(orfs_stages.subprocess.CalledProcessError):
        run_branch(tmp_path, monkeypatch, None, "exit 3")
    flow = make_flow(tmp_path, monkeypatch)
    assert not flow.stamp_path("b", "detail_place").exists()
    assert flow.stamp_path("b", "resize").exists()
    events = (tmp_path / "events.txt").read_text().splitlines()
    assert "make do-3_place" not in events and "make do-4_cts" not in events


# An outer `make -j` passes its job server down through MAKEFLAGS, and ORFS's
# make then ran a stage's do- targets side by side.
def test_orfs_make_runs_without_an_outer_job_server(tmp_path, monkeypatch):
    flow = make_flow(tmp_path, monkeypatch)
    monkeypatch.setenv("MAKEFLAGS", " -j3 --jobserver-auth=fifo:/tmp/jobs")
    monkeypatch.setenv("MFLAGS", "-j3")
    monkeypatch.setenv("MAKELEVEL", "1")
    seen = []
    monkeypatch.setattr(orfs_stages.subprocess, "run",
                        lambda command, **options: seen.append((command, options.get("env"))))
    flow.run_make("b", ["do-5_2_route", "do-5_3_fillcell"])
    flow.run_hook("b", "true", "in.odb", "out.odb")
    assert len(seen) == 2
    for command, environment in seen:
        assert environment is not None, command
        assert not {"MAKEFLAGS", "MFLAGS", "MAKELEVEL"} & set(environment), command


# SHARED LOCK ACROSS WORK FOLDERS
# Two branch processes of the real script, each in its own work folder, on a
# fake ORFS. Detailed routing and the repair hook run serial_step.py, which
# logs its span and waits for another work folder to enter a serial stage,
# so two stages that may overlap do.
FAKE_ORFS = """\
RESULTS = $(WORK_HOME)/results/asap7/t/$(FLOW_VARIANT)
write = mkdir -p $(RESULTS) && for file in $(1); do echo $@ > $(RESULTS)/$$file; done
clean_synth do-3_1_place_gp_skip_io do-3_2_place_iop do-4_1_cts do-5_3_fillcell: ; @true
synth: ; @$(call write,1_synth.odb 1_synth.sdc 1_2_yosys.v 1_2_yosys.sdc)
do-floorplan: ; @$(call write,2_floorplan.odb 2_floorplan.sdc)
do-3_3_place_gp: ; @$(call write,3_3_place_gp.odb)
do-3_4_place_resized: ; @$(call write,3_4_place_resized.odb)
do-3_5_place_dp: ; @$(call write,3_5_place_dp.odb)
do-3_place: ; @$(call write,3_place.odb)
do-3_place.sdc: ; @$(call write,3_place.sdc)
do-4_cts: ; @$(call write,4_cts.odb 4_cts.sdc)
do-5_1_grt: ; @$(call write,5_1_grt.odb)
do-5_2_route: ; @$(SERIAL_STEP) $(WORK_HOME) detail_route
do-5_route: ; @$(call write,5_route.odb)
do-5_route.sdc: ; @$(call write,5_route.sdc)
"""

SERIAL_STEP = """\
import os, sys, time
work, stage = sys.argv[1:3]
events = os.environ["SERIAL_EVENTS"]

def log(kind):
    with open(events, "a") as stream:
        stream.write(f"{kind} {work} {stage} {time.time():.6f}\\n")

def another_running():
    running = set()
    with open(events) as stream:
        for kind, other, name, _ in (line.split() for line in stream):
            (running.add if kind == "begin" else running.discard)((other, name))
    return any(other != work for other, _ in running)

log("begin")
deadline = time.time() + float(os.environ["PEER_WAIT"])
while time.time() < deadline and not another_running():
    time.sleep(0.02)
time.sleep(0.1)
log("end")
"""


def run_two_work_folders(tmp_path, lock_dir=None, peer_wait=1.0):
    """Runs one branch in each of work_a and work_b at once; returns their serial spans."""
    tools = tmp_path / "bin"
    tools.mkdir()
    for tool in ("openroad", "yosys"):
        (tools / tool).write_text(f"#!/bin/sh\necho {tool} fake\n")
        (tools / tool).chmod(0o755)
    orfs = tmp_path / "orfs"
    orfs.mkdir()
    (orfs / "Makefile").write_text(FAKE_ORFS)
    step = tmp_path / "serial_step.py"
    step.write_text(SERIAL_STEP)
    config = tmp_path / "config.mk"
    config.write_text("export DESIGN_NAME = t\n")
    events = tmp_path / "events.txt"
    events.touch()

    environment = dict(os.environ, PATH=f"{tools}{os.pathsep}{os.environ['PATH']}", FLOW_HOME=str(orfs),
                       SERIAL_EVENTS=str(events), PEER_WAIT=str(peer_wait),
                       SERIAL_STEP=f"{sys.executable} {step}")
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        environment.pop(name, None)
    processes = {}
    for work in ("work_a", "work_b"):
        command = [sys.executable, str(ROOT / "flow" / "orfs_stages.py"), "branch",
                   "--work", str(tmp_path / work), "--config", str(config), "--design", "t", "--name", "b",
                   "--at-gp", 'cp "$BRANCH_IN_ODB" "$BRANCH_OUT_ODB"',
                   "--after-route", f'$SERIAL_STEP {tmp_path / work} repair && cp "$BRANCH_IN_ODB" "$BRANCH_OUT_ODB"',
                   "--serial-stage", "detail_route", "--serial-stage", "repair", "--until", "repair"]
        if lock_dir is not None:
            command += ["--lock-dir", str(lock_dir)]
        processes[work] = subprocess.Popen(command, cwd=tmp_path, env=environment, text=True,
                                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    outputs = {work: process.communicate(timeout=120)[0] for work, process in processes.items()}
    for work, process in processes.items():
        assert process.returncode == 0, f"{work} exited {process.returncode}:\n{outputs[work]}"

    spans = {}
    for kind, work, stage, seconds in (line.split() for line in events.read_text().splitlines()):
        spans.setdefault((Path(work).name, stage), {})[kind] = float(seconds)
    assert sorted(spans) == [(work, stage) for work in ("work_a", "work_b") for stage in ("detail_route", "repair")]
    return {key: (times["begin"], times["end"]) for key, times in spans.items()}, outputs


def overlapping(spans):
    return [(first, second) for first in spans for second in spans
            if first[0] < second[0] and spans[first][0] < spans[second][1] and spans[second][0] < spans[first][1]]


def test_shared_lock_dir_serializes_two_work_folders(tmp_path):
    locks = tmp_path / "build" / "locks"
    spans, outputs = run_two_work_folders(tmp_path, locks)
    assert overlapping(spans) == [], spans
    assert (locks / "detail_route.lock").is_file()
    assert not (locks / "repair.lock").exists()
    for work, output in outputs.items():
        assert f"waiting for {locks / 'detail_route'}.lock" in output, output
        assert not (tmp_path / work / "locks").exists()


def test_default_lock_dir_is_per_work_folder(tmp_path):
    spans, _ = run_two_work_folders(tmp_path, peer_wait=10.0)
    assert (("work_a", "detail_route"), ("work_b", "detail_route")) in overlapping(spans), spans
    for work in ("work_a", "work_b"):
        assert (tmp_path / work / "locks" / "detail_route.lock").is_file()


# FULL-SIZE TARGETS OF EVERY BLOCK
# make -n prints the targets' commands without running them. None of these
# recipes calls make, so nothing runs.
FULL_TARGETS = ["start", "stock", "tool", "stockspec", "fresh"]


def stage_commands(block, *variables):
    result = subprocess.run(["make", "-n", "--no-print-directory", "-C", str(ROOT / "tests" / "cases" / block),
                             *FULL_TARGETS, *variables],
                            capture_output=True, text=True, timeout=300, env=orfs_stages.serial_make_environment())
    assert result.returncode == 0, result.stdout + result.stderr
    commands = []
    for line in result.stdout.replace("\\\n", " ").splitlines():
        lexer = shlex.shlex(line, posix=True, punctuation_chars=True)
        lexer.whitespace_split = True
        words = list(lexer)
        for index, word in enumerate(words):
            if word.endswith("flow/orfs_stages.py"):
                end = next((cut for cut in range(index, len(words)) if words[cut] in (";", "&&", "||", "|")),
                           len(words))
                commands.append(words[index + 1:end])
    return commands


def option_values(words, option):
    return [words[index + 1] for index, word in enumerate(words[:-1]) if word == option]


def test_full_size_targets_of_every_block_and_revision_share_the_build_lock():
    blocks = sorted(path.parent.name for path in (ROOT / "tests" / "cases").glob("*/Makefile")
                    if "flow/block.mk" in path.read_text())
    assert blocks, "no block includes flow/block.mk"
    locks = (ROOT / "build" / "locks").resolve()
    works = {}
    for block in blocks:
        revisions = [()]
        if "ifeq ($(REVISION),2)" in (ROOT / "tests" / "cases" / block / "Makefile").read_text():
            revisions = [("REVISION=1",), ("REVISION=2",)]
        for revision in revisions:
            commands = stage_commands(block, *revision)
            assert [words[0] for words in commands] == ["start"] + ["branch"] * (len(FULL_TARGETS) - 1), commands
            for words in commands:
                assert [Path(value).resolve() for value in option_values(words, "--lock-dir")] == [locks], words
                assert {"detail_route", "repair"} <= set(option_values(words, "--serial-stage")), words
                works.setdefault((block, revision), set()).update(option_values(words, "--work"))
    for key, folders in works.items():
        assert len(folders) == 1, (key, folders)
    # revision 1 and the drop have work folders of their own, and one lock
    assert len({folder for folders in works.values() for folder in folders}) == len(works), works
