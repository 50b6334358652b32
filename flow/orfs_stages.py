#!/usr/bin/env python3
import argparse
import fcntl
import hashlib
import json
import os
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

# A stamp holds the digest of a stage's inputs and the hashes of its outputs.
# The next stage takes those hashes as an input, so a stage whose output comes
# out identical leaves the stages after it alone.

START_STAGES = [
    ("synth", ["clean_synth", "synth"], ["1_synth.odb", "1_synth.sdc", "1_2_yosys.v"]),
    ("floorplan", ["do-floorplan"], ["2_floorplan.odb", "2_floorplan.sdc"]),
    ("place_gp",
     ["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"],
     ["3_3_place_gp.odb"]),
]

SEED_FILES = ["1_synth.odb", "1_synth.sdc", "1_2_yosys.v", "1_2_yosys.sdc",
              "2_floorplan.odb", "2_floorplan.sdc"]

BRANCH_STAGES = ["seed", "stitch_gp", "resize", "detail_place", "cts", "global_route",
                 "detail_route", "repair", "final"]

# A stage that shares another's lock, because both run detailed routing
LOCK_NAMES = {"repair": "detail_route"}

# make arguments that change run time but not results
NEUTRAL_ARGUMENTS = {"NUM_CORES"}


FLOW_SCRIPTS = Path(__file__).resolve().parent


class Stop(Exception):
    """Raised once the stage that --until names is done."""


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def serial_make_environment():
    """The environment for ORFS's make, without an outer make's job server.

    ORFS's do- targets of one stage have no prerequisites among themselves, so
    under `make -j` they ran side by side, and a fill step read the previous
    run's routed database while detailed routing was still writing the new one.
    """
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        environment.pop(name, None)
    return environment


def tool_versions():
    versions = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
            versions.append(result.stdout.strip())
        except (OSError, subprocess.TimeoutExpired) as error:
            raise SystemExit(f"error: cannot run {command[0]}: {error}")
    return versions


class Flow:
    def __init__(self, args):
        self.work = Path(args.work).resolve()
        self.config = Path(args.config).resolve()
        self.platform = args.platform
        self.design = args.design
        self.make_arguments = list(args.make_arg)
        self.cores = args.cores
        self.until = args.until
        self.seed_from = Path(args.seed_from).resolve() if args.seed_from else None
        self.inputs = sorted(Path(name).resolve() for name in args.input)
        self.stage_inputs = {}
        self.stage_make_arguments = {}
        self.serial_stages = set(args.serial_stage)
        self.lock_dir = Path(args.lock_dir).resolve() if args.lock_dir else self.work / "locks"
        for entry in args.stage_make_arg:
            stage, _, argument = entry.partition(":")
            if stage not in BRANCH_STAGES or "=" not in argument:
                raise SystemExit(f"error: --stage-make-arg {entry!r} is not BRANCH_STAGE:VAR=VALUE")
            self.stage_make_arguments.setdefault(stage, []).append(argument)
        for entry in args.stage_input:
            stage, _, name = entry.partition("=")
            if not name:
                raise SystemExit(f"error: --stage-input {entry!r} is not STAGE=FILE")
            self.stage_inputs.setdefault(stage, []).append(Path(name).resolve())
        seeded = [FLOW_SCRIPTS / "seed_positions.tcl", FLOW_SCRIPTS / "drop_place_gp.tcl"]
        if self.seed_from is not None:
            self.stage_inputs.setdefault("place_gp", []).extend(seeded + [self.seed_from])
        for path in [self.config] + self.inputs + sum(self.stage_inputs.values(), []):
            if not path.is_file():
                raise SystemExit(f"error: input {path} does not exist")
        self.versions = tool_versions()
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise SystemExit("error: FLOW_HOME is not set")
        self.flow_home = Path(flow_home)

    def results(self, variant):
        return self.work / "results" / self.platform / self.design / variant

    def stamp_path(self, variant, stage):
        return self.work / "stamps" / variant / f"{stage}.json"

    def make_command(self, variant):
        command = ["make", "--no-print-directory", "-f", str(self.flow_home / "Makefile"),
                   f"FLOW_HOME={self.flow_home}", f"DESIGN_CONFIG={self.config}",
                   f"WORK_HOME={self.work}", f"FLOW_VARIANT={variant}",
                   f"NUM_CORES={self.cores}"]
        return command + self.make_arguments

    def base_digest(self):
        digest = hashlib.sha256()
        for argument in sorted(self.make_arguments):
            if argument.split("=", 1)[0] not in NEUTRAL_ARGUMENTS:
                digest.update(argument.encode() + b"\0")
        for path in [self.config] + self.inputs:
            digest.update(f"{path}:{file_hash(path)}\0".encode())
        for version in self.versions:
            digest.update(version.encode() + b"\0")
        return digest.hexdigest()

    def stage(self, variant, name, upstream, recipe, outputs, extra=""):
        """Runs recipe() unless the stamp shows the same inputs and outputs."""
        stamp = self.stamp_path(variant, name)
        results = self.results(variant)
        digest = hashlib.sha256()
        digest.update(f"{name}\0{extra}\0{self.base_digest()}\0".encode())
        for path in sorted(self.stage_inputs.get(name, [])):
            digest.update(f"{path}:{file_hash(path)}\0".encode())
        for argument in sorted(self.stage_make_arguments.get(name, [])):
            if argument.split("=", 1)[0] not in NEUTRAL_ARGUMENTS:
                digest.update(f"make:{argument}\0".encode())
        if upstream is not None:
            digest.update(json.dumps(upstream["outputs"], sort_keys=True).encode())
        digest = digest.hexdigest()

        if stamp.is_file():
            record = json.loads(stamp.read_text())
            current = {}
            for output in outputs:
                path = results / output
                current[output] = file_hash(path) if path.is_file() else None
            if record.get("inputs") == digest and record.get("outputs") == current:
                print(f"[{variant}] {name}: up to date", flush=True)
                if name == self.until:
                    raise Stop
                return record

        stamp.unlink(missing_ok=True)
        lock = None
        if name in self.serial_stages:
            # one branch at a time of every work folder that shares the lock folder
            self.lock_dir.mkdir(parents=True, exist_ok=True)
            shared = LOCK_NAMES.get(name, name)
            lock = open(self.lock_dir / f"{shared}.lock", "w")
            print(f"[{variant}] {name}: waiting for {self.lock_dir / shared}.lock", flush=True)
            fcntl.flock(lock, fcntl.LOCK_EX)
        print(f"[{variant}] {name}: running", flush=True)
        begin = time.time()
        try:
            recipe()
        finally:
            if lock is not None:
                lock.close()
        seconds = time.time() - begin
        hashes = {}
        for output in outputs:
            path = results / output
            if not path.is_file():
                raise SystemExit(f"error: stage {name} did not write {path}")
            hashes[output] = file_hash(path)
        record = {"stage": name, "inputs": digest, "outputs": hashes,
                  "seconds": round(seconds, 1), "finished": time.strftime("%Y-%m-%d %H:%M:%S")}
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(json.dumps(record, indent=1) + "\n")
        print(f"[{variant}] {name}: done in {seconds / 60:.1f} min", flush=True)
        if name == self.until:
            raise Stop
        return record

    def run_make(self, variant, targets, stage=None):
        command = (self.make_command(variant) + self.stage_make_arguments.get(stage, [])
                   + targets)
        print("+ " + " ".join(shlex.quote(part) for part in command), flush=True)
        subprocess.run(command, check=True, env=serial_make_environment())

    def run_hook(self, variant, command, in_odb, out_odb):
        results = self.results(variant)
        (results / out_odb).unlink(missing_ok=True)
        environment = serial_make_environment()
        environment.update({
            "BRANCH_NAME": variant,
            "BRANCH_RESULTS": str(results),
            "BRANCH_IN_ODB": str(results / in_odb),
            "BRANCH_OUT_ODB": str(results / out_odb),
            "ORFS_MAKE": " ".join(shlex.quote(part) for part in self.make_command(variant)),
        })
        print(f"+ {command}", flush=True)
        subprocess.run(command, shell=True, check=True, env=environment)

    def start(self, variant):
        upstream = None
        for name, targets, outputs in START_STAGES:
            recipe = lambda targets=targets: self.run_make(variant, targets)
            extra = " ".join(targets)
            if name == "place_gp" and self.seed_from is not None:
                recipe = lambda targets=targets: self.seeded_place(variant, targets)
                extra += f" seeded from {file_hash(self.seed_from)}"
            upstream = self.stage(variant, name, upstream, recipe, outputs, extra)
        return upstream

    # An ECO start: the cells that keep their names begin where an earlier
    # start placed them, and global placement runs in its incremental mode.
    def seeded_place(self, variant, targets):
        results = self.results(variant)
        self.run_make(variant, [target for target in targets if target != "do-3_3_place_gp"])
        seeds = results / "seed_positions.tsv"
        environment = dict(os.environ, SEED_ODB=str(self.seed_from), SEED_TSV=str(seeds))
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(FLOW_SCRIPTS / "seed_positions.tcl")],
                       check=True, env=environment)
        script = FLOW_SCRIPTS / "drop_place_gp.tcl"
        self.run_make(variant, ["run", f"RUN_SCRIPT={script}", "RUN_LOG_NAME_STEM=3_3_place_gp",
                                f"DROP_SEED_TSV={seeds}", f"DROP_REPORT={results / 'displacement.txt'}"])

    def branch(self, name, at_gp, after_dp, after_stitch=None, after_route=None):
        start = self.start("base")
        self.report("base")
        source = self.results("base")
        target = self.results(name)

        # the hook always starts from the start's own database, kept apart
        def seed():
            target.mkdir(parents=True, exist_ok=True)
            for file in SEED_FILES:
                shutil.copyfile(source / file, target / file)
            shutil.copyfile(source / "3_3_place_gp.odb", target / "3_3_place_gp.start.odb")

        record = self.stage(name, "seed", start, seed, SEED_FILES + ["3_3_place_gp.start.odb"])
        record = self.stage(name, "stitch_gp", record,
                            lambda: self.run_hook(name, at_gp, "3_3_place_gp.start.odb",
                                                  "3_3_place_gp.odb"),
                            ["3_3_place_gp.odb"], at_gp)
        record = self.stage(name, "resize", record,
                            lambda: self.run_make(name, ["do-3_4_place_resized"]),
                            ["3_4_place_resized.odb"])

        def detail_place():
            self.run_make(name, ["do-3_5_place_dp"])
            if after_dp:
                shutil.move(self.results(name) / "3_5_place_dp.odb",
                            self.results(name) / "3_5_place_dp.start.odb")
                self.run_hook(name, after_dp, "3_5_place_dp.start.odb", "3_5_place_dp.odb")
            if after_stitch:
                shutil.move(self.results(name) / "3_5_place_dp.odb",
                            self.results(name) / "3_5_place_dp.stitched.odb")
                self.run_hook(name, after_stitch, "3_5_place_dp.stitched.odb", "3_5_place_dp.odb")
            self.run_make(name, ["do-3_place", "do-3_place.sdc"])

        record = self.stage(name, "detail_place", record, detail_place,
                            ["3_place.odb", "3_place.sdc"],
                            (after_dp or "") + ("\0" + after_stitch if after_stitch else ""))
        record = self.stage(name, "cts", record,
                            lambda: self.run_make(name, ["do-4_1_cts", "do-4_cts"], "cts"),
                            ["4_cts.odb", "4_cts.sdc"])
        record = self.stage(name, "global_route", record,
                            lambda: self.run_make(name, ["do-5_1_grt"], "global_route"),
                            ["5_1_grt.odb"])
        def detail_route():
            self.run_make(name, ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
                          "detail_route")
            if after_route:
                shutil.move(self.results(name) / "5_route.odb",
                            self.results(name) / "5_route.unrepaired.odb")

        # With an after-route command, detailed routing keeps its database
        # apart, and the repair stage writes the one that the final stage reads.
        routed = "5_route.unrepaired.odb" if after_route else "5_route.odb"
        record = self.stage(name, "detail_route", record, detail_route, [routed, "5_route.sdc"],
                            "repair" if after_route else "")
        if after_route:
            record = self.stage(name, "repair", record,
                                lambda: self.run_hook(name, after_route, "5_route.unrepaired.odb",
                                                      "5_route.odb"),
                                ["5_route.odb"], after_route)
        record = self.stage(name, "final", record,
                            lambda: self.run_make(name, ["do-finish", "do-gds"], "final"),
                            ["6_final.odb", "6_final.gds", "6_final.v", "6_final.sdc"])
        self.report(name)

    def report(self, variant):
        rows = []
        for stamp in sorted(self.stamp_path(variant, "x").parent.glob("*.json"),
                            key=lambda path: path.stat().st_mtime):
            record = json.loads(stamp.read_text())
            rows.append(f"{record['stage']}\t{record['seconds']}\t{record['finished']}")
        table = self.work / "stamps" / variant / "stage_times.tsv"
        table.write_text("stage\tseconds\tfinished\n" + "\n".join(rows) + "\n")
        print(table.read_text(), end="")


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["start", "branch", "run"])
    parser.add_argument("--work", required=True, help="ORFS WORK_HOME")
    parser.add_argument("--config", required=True, help="ORFS DESIGN_CONFIG")
    parser.add_argument("--design", required=True, help="DESIGN_NICKNAME")
    parser.add_argument("--platform", default="asap7")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--make-arg", action="append", default=[], help="VAR=VALUE for ORFS")
    parser.add_argument("--input", action="append", default=[], help="file whose content every stage depends on")
    parser.add_argument("--stage-input", action="append", default=[],
                        help="STAGE=FILE, a file whose content that stage depends on")
    parser.add_argument("--stage-make-arg", action="append", default=[],
                        help="BRANCH_STAGE:VAR=VALUE, an ORFS argument of that branch stage alone")
    parser.add_argument("--serial-stage", action="append", default=[], choices=BRANCH_STAGES,
                        help="a branch stage that only one branch of the work folder runs at a time")
    parser.add_argument("--lock-dir",
                        help="folder of the serial stages' locks, shared by every work folder that names it "
                             "(default WORK/locks)")
    parser.add_argument("--name", help="branch name, used as FLOW_VARIANT")
    parser.add_argument("--at-gp", help="shell command that edits the global placement database")
    parser.add_argument("--after-dp", help="shell command that edits the detailed placement database")
    parser.add_argument("--after-stitch",
                        help="shell command that every branch runs on its detailed placement database "
                             "after --after-dp")
    parser.add_argument("--after-route",
                        help="shell command that edits the routed and filled database, as the repair "
                             "stage before the final stage")
    parser.add_argument("--script", help="Tcl script that run executes in an ORFS session")
    parser.add_argument("--seed-from",
                        help="start database of an earlier netlist, whose flops and RTL-named cells seed an "
                             "incremental global placement")
    parser.add_argument("--until", choices=BRANCH_STAGES,
                        help="branch stage after which the branch stops")
    args = parser.parse_args(argv)

    flow = Flow(args)
    if args.command == "start":
        flow.start("base")
        flow.report("base")
    elif args.command == "run":
        if not args.script:
            parser.error("run needs --script")
        script = Path(args.script).resolve()
        flow.run_make(args.name or "base", ["run", f"RUN_SCRIPT={script}",
                                            f"RUN_LOG_NAME_STEM={script.stem}"])
    else:
        if not args.name or not args.at_gp:
            parser.error("branch needs --name and --at-gp")
        if args.name == "base":
            parser.error("the branch name base is the start's own")
        try:
            flow.branch(args.name, args.at_gp, args.after_dp, args.after_stitch, args.after_route)
        except Stop:
            flow.report(args.name)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except subprocess.CalledProcessError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
