"""Stage stamps of flow/orfs_stages.py: what reruns a stage and what does not."""
import importlib.util
import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SPEC = importlib.util.spec_from_file_location("orfs_stages", ROOT / "flow" / "orfs_stages.py")
orfs_stages = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(orfs_stages)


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
            pass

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
                        lambda command, check: commands.append(command))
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



def run_two_branches(flow):
    """Runs detail_route on branches a and b at once; returns their (begin, end) spans."""
    import threading
    import time

    spans = {}

    def branch(variant):
        results = flow.results(variant)
        results.mkdir(parents=True, exist_ok=True)

        def recipe():
            begin = time.monotonic()
            time.sleep(0.5)
            (results / "out.txt").write_text(variant)
            spans[variant] = (begin, time.monotonic())

        flow.stage(variant, "detail_route", None, recipe, ["out.txt"])

    threads = [threading.Thread(target=branch, args=(name,)) for name in ("a", "b")]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    return sorted(spans.values())


def test_serial_stage_runs_one_branch_at_a_time(tmp_path, monkeypatch):
    flow = make_flow(tmp_path, monkeypatch, "--serial-stage", "detail_route")
    first, second = run_two_branches(flow)
    assert second[0] >= first[1]


def test_unserialized_stages_overlap(tmp_path, monkeypatch):
    first, second = run_two_branches(make_flow(tmp_path, monkeypatch))
    assert second[0] < first[1]
