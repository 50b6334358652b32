#!/usr/bin/env python3
import argparse
import json
import math
import os
import subprocess
import sys
import time
from array import array
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "stamp"))

import stamp                                    # noqa: E402

ROLES = ("before", "after")
SHOWN = 20
BUCKET_UM = 2.0                 # grid pitch, at least four reaches wide
REACH = 2                       # pairs are measured out to this many times the layer's largest spacing


class RunError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    # A usage error is a failure to measure, never a verdict.
    def error(self, message):
        self.print_usage(sys.stdout)
        print(f"error: {message}")
        print("RULE SPACING FAIL")
        sys.exit(2)


# DATABASE DUMPS

@dataclass
class Dump:
    path: str
    dbu: int = 0
    block: str = ""
    layers: dict = field(default_factory=dict)      # index -> name
    rules: dict = field(default_factory=dict)       # name -> {layer index: spacing}
    nets: dict = field(default_factory=dict)        # name -> (rule or None, rectangle text)
    skipped: int = 0
    rectangles: int = 0


def start_dump(args, out, db, role):
    environment = dict(os.environ, RULE_SPACING_DB=str(Path(db).resolve()),
                       RULE_SPACING_DUMP=str((out / f"{role}.tsv").resolve()))
    log = open(out / f"{role}.log", "w")
    try:
        process = subprocess.Popen([args.openroad, "-python", "-no_splash", "-exit",
                                    str(HERE / "dump_wires.py")],
                                   stdout=log, stderr=subprocess.STDOUT, cwd=out, env=environment)
    except OSError as error:
        log.close()
        raise RunError(f"cannot start openroad: {error}") from error
    return process, log


def finish_dump(args, out, db, role, process, log, deadline):
    try:
        status = process.wait(timeout=max(1.0, deadline - time.time()))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise RunError(f"openroad did not dump {db} in {args.timeout} s "
                       f"(log {out / f'{role}.log'})") from None
    finally:
        log.close()
    if status != 0:
        lines = (out / f"{role}.log").read_text(errors="replace").strip().splitlines()
        reasons = [line.strip() for line in lines if "what():" in line or "ERROR" in line
                   or line.startswith(("Traceback", "SystemExit", "Error", "error"))]
        shown = reasons[:3] or lines[-3:]
        raise RunError(f"openroad could not dump {db}, status {status}: {' | '.join(shown)} "
                       f"(log {out / f'{role}.log'})")
    return load_dump(out / f"{role}.tsv", db)


def load_dump(path, db):
    dump = Dump(str(Path(db).resolve()))
    end = None
    if not path.is_file():
        raise RunError(f"openroad wrote no dump of {db}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if end is not None:
                    raise ValueError("record after END")
                kind = fields[0]
                if kind == "NET":
                    name, rule, text = fields[1:4]
                    if name in dump.nets:
                        raise ValueError(f"net {name} twice")
                    dump.nets[name] = (None if rule == "-" else rule, text)
                elif kind == "UNITS":
                    dump.dbu = int(fields[1])
                elif kind == "BLOCK":
                    dump.block = fields[1]
                elif kind == "LAYER":
                    dump.layers[int(fields[1])] = fields[2]
                elif kind == "RULE":
                    spacing = {}
                    for entry in fields[2:]:
                        layer, _, value = entry.partition(":")
                        spacing[int(layer)] = int(value)
                    dump.rules[fields[1]] = spacing
                elif kind == "SKIPPED":
                    dump.skipped = int(fields[1])
                elif kind == "END":
                    end = (int(fields[1]), int(fields[2]))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError) as error:
                raise RunError(f"{path} line {number}: cannot read '{line[:200].strip()}' "
                               f"({error})") from error
    if end is None or dump.dbu <= 0 or not dump.block or not dump.layers:
        raise RunError(f"the dump of {db} ends early")
    dump.rectangles = sum(text.count(" ") + 1 for _, text in dump.nets.values() if text) // 5
    if end != (len(dump.nets), dump.rectangles):
        raise RunError(f"the dump of {db} holds {len(dump.nets)} nets and {dump.rectangles} "
                       f"rectangles, its END line {end[0]} and {end[1]}")
    return dump


def rectangles(text, where):
    values = [int(value) for value in text.split()]
    if len(values) % 5:
        raise RunError(f"{where}: wire values are not a whole number of rectangles")
    return [tuple(values[index:index + 5]) for index in range(0, len(values), 5)]


# RULE NETS

def rule_nets(before, after):
    kept, lost = {}, []
    for name, (rule, _) in sorted(before.nets.items()):
        if rule is None:
            continue
        entry = {"net": name, "before": rule}
        found = after.nets.get(name)
        if found is None:
            lost.append({**entry, "after": None, "reason": "missing"})
        elif found[0] is None:
            lost.append({**entry, "after": None, "reason": "no rule"})
        elif found[0] != rule:
            lost.append({**entry, "after": found[0], "reason": "other rule"})
        elif after.rules.get(rule) != before.rules.get(rule):
            lost.append({**entry, "after": rule, "reason": "other spacing",
                         "after_spacing": spacing_um(after, after.rules.get(rule, {}))})
        else:
            kept[name] = rule
    return kept, lost


def spacing_um(dump, spacing):
    return {dump.layers[layer]: spacing[layer] / dump.dbu for layer in sorted(spacing)
            if layer in dump.layers}


# CHANGED WIRES

@dataclass
class Layer:
    boxes: array = field(default_factory=lambda: array("i"))    # x1 y1 x2 y2 per wire
    nets: array = field(default_factory=lambda: array("i"))
    changed: bytearray = field(default_factory=bytearray)


def changed_wires(before, after, rule_of):
    """Wires of the after database by layer, each marked changed when its net
    has no such rectangle in the before database."""
    names = sorted(after.nets)
    layers = defaultdict(Layer)
    changed_nets = []
    for number, name in enumerate(names):
        rule, text = after.nets[name]
        if not text:
            continue
        old = before.nets.get(name)
        same = old is not None and old[1] == text
        previous = set() if same or old is None else set(rectangles(old[1], f"before net {name}"))
        count = 0
        for rectangle in rectangles(text, f"after net {name}"):
            layer = layers[rectangle[0]]
            layer.boxes.extend(rectangle[1:])
            layer.nets.append(number)
            new = not same and rectangle not in previous
            layer.changed.append(new)
            count += new
        if count:
            changed_nets.append({"net": name, "kind": "rule" if name in rule_of else "ordinary",
                                 "changed_wires": count})
    return names, layers, changed_nets


# SPACING

def measure(layer_index, layer, names, rule_of, spacing_of, dbu):
    """Pairs on one layer of which one wire is changed and one net has a rule,
    out to the reach: (reach, pairs measured, smallest, violations)."""
    window = REACH * max((spacing_of(rule, layer_index, None) for rule in set(rule_of.values())),
                         default=0)
    changed = [index for index, flag in enumerate(layer.changed) if flag]
    if not changed or window <= 0:
        return window, 0, None, []
    boxes = layer.boxes
    pitch = max(int(BUCKET_UM * dbu), 4 * window)

    def buckets(index, margin):
        x1, y1, x2, y2 = boxes[4 * index:4 * index + 4]
        for bx in range((x1 - margin) // pitch, (x2 + margin) // pitch + 1):
            for by in range((y1 - margin) // pitch, (y2 + margin) // pitch + 1):
                yield bx, by

    def grid(indices):
        found = defaultdict(list)
        for index in indices:
            for key in buckets(index, window):
                found[key].append(index)
        return found

    ruled = [rule_of.get(names[net]) for net in layer.nets]
    pairs = {}

    # Changed wires of every net against rule nets' wires, then changed wires
    # of rule nets against ordinary wires.
    for queries, candidates in (
            (grid(changed), [index for index, rule in enumerate(ruled) if rule]),
            (grid(index for index in changed if ruled[index]),
             [index for index, rule in enumerate(ruled) if not rule])):
        if not queries:
            continue
        for candidate in candidates:
            near = set()
            for key in buckets(candidate, 0):
                near.update(queries.get(key, ()))
            for query in near:
                if layer.nets[query] == layer.nets[candidate]:
                    continue
                key = (min(query, candidate), max(query, candidate))
                if key in pairs:
                    continue
                distance = gap(boxes, query, candidate)
                if distance < window * window:
                    pairs[key] = distance

    smallest, violations = None, []
    for (first, second), squared in pairs.items():
        rules = [ruled[first], ruled[second]]
        spacing = max(spacing_of(rule, layer_index, names[layer.nets[index]])
                      for rule, index in zip(rules, (first, second)) if rule)
        if smallest is None or squared < smallest[0]:
            smallest = (squared, spacing)
        if squared < spacing * spacing:
            # The changed wire goes first.
            if not layer.changed[first]:
                first, second = second, first
            violations.append((spacing - math.sqrt(squared), math.sqrt(squared), spacing, first, second))
    return window, len(pairs), smallest, violations


def gap(boxes, first, second):
    ax1, ay1, ax2, ay2 = boxes[4 * first:4 * first + 4]
    bx1, by1, bx2, by2 = boxes[4 * second:4 * second + 4]
    dx = max(0, ax1 - bx2, bx1 - ax2)
    dy = max(0, ay1 - by2, by1 - ay2)
    return dx * dx + dy * dy


# JUDGING

def judge(args, out):
    read = stamp.take([("before", args.before), ("after", args.after)])

    # Both databases are dumped at once, each in its own openroad.
    deadline = time.time() + args.timeout
    running = []
    try:
        for role in ROLES:
            running.append((role, getattr(args, role), *start_dump(args, out, getattr(args, role), role)))
        before, after = [finish_dump(args, out, db, role, process, log, deadline)
                         for role, db, process, log in running]
    finally:
        for _, _, process, log in running:
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()
    stamp.unchanged(read)

    if before.block != after.block:
        raise RunError(f"the databases hold different blocks ({before.block}, {after.block})")
    if before.dbu != after.dbu or before.layers != after.layers:
        raise RunError("the databases have different units or routing layers")
    kept, lost = rule_nets(before, after)
    rule_of = {name: rule for name, (rule, _) in before.nets.items() if rule}
    if not rule_of:
        raise RunError(f"{args.before} holds no net with a non-default rule, so there is nothing to judge")

    # A rule without a spacing on a layer where its net's wire is measured
    # cannot be judged.
    def spacing_of(rule, layer, net):
        spacing = before.rules.get(rule, {}).get(layer)
        if spacing is None:
            if net is None:
                return 0
            raise RunError(f"rule {rule} of net {net} has no spacing on layer {before.layers[layer]}")
        return spacing

    names, layers, changed_nets = changed_wires(before, after, rule_of)
    dbu = before.dbu
    figures, violations = {}, []
    for index, name in sorted(before.layers.items()):
        layer = layers.get(index, Layer())
        reach, pairs, smallest, found = measure(index, layer, names, rule_of, spacing_of, dbu)
        figures[name] = {
            "changed_wires": sum(layer.changed),
            "reach": reach / dbu,
            "pairs": pairs,
            "violations": len(found),
            "smallest": None if smallest is None else {
                "distance": round(math.sqrt(smallest[0]) / dbu, 4), "spacing": smallest[1] / dbu},
        }
        for shortfall, distance, spacing, first, second in found:
            violations.append({
                "shortfall": shortfall / dbu,
                "nets": [names[layer.nets[first]], names[layer.nets[second]]],
                "layer": name,
                "distance": round(distance / dbu, 4),
                "spacing": spacing / dbu,
                "rectangles": [[value / dbu for value in layer.boxes[4 * i:4 * i + 4]]
                               for i in (first, second)],
            })
    violations.sort(key=lambda entry: (-entry["shortfall"], entry["layer"], entry["nets"],
                                       entry["rectangles"]))
    worst = None
    if violations:
        worst = {key: value for key, value in violations[0].items() if key != "shortfall"}

    used = sorted(set(rule_of.values()))
    result = {
        "format": "rule-spacing-1",
        "block": before.block,
        "before": before.path,
        "after": after.path,
        "verdict": "fail" if violations or lost else "pass",
        "rules": {rule: spacing_um(before, before.rules.get(rule, {})) for rule in used},
        "rule_nets": {"before": len(rule_of), "kept": len(kept)},
        "lost_rules": lost,
        "changed_nets": changed_nets,
        "layers": figures,
        "violations": len(violations),
        "worst": worst,
        "nets": {"before": len(before.nets), "after": len(after.nets),
                 "special_skipped": after.skipped},
        "rectangles": {"before": before.rectangles, "after": after.rectangles},
    }
    return read, result, violations


def write_violations(path, violations):
    with open(path, "w") as handle:
        handle.write("layer\tnet\tother\tdistance_um\tspacing_um\trectangle_um\tother_rectangle_um\n")
        for entry in violations:
            first, second = entry["rectangles"]
            handle.write("\t".join([entry["layer"], *entry["nets"], f"{entry['distance']:g}",
                                    f"{entry['spacing']:g}", " ".join(f"{v:g}" for v in first),
                                    " ".join(f"{v:g}" for v in second)]) + "\n")


def describe(entry):
    first, second = entry["rectangles"]
    return (f"{entry['layer']}: {entry['nets'][0]} ({' '.join(f'{v:g}' for v in first)}) and "
            f"{entry['nets'][1]} ({' '.join(f'{v:g}' for v in second)}) {entry['distance']:g} um "
            f"apart, spacing {entry['spacing']:g} um")


def main(argv=None):
    parser = Parser(description="Wires changed between two databases against the clock nets' "
                                "non-default rule spacing")
    parser.add_argument("--before", required=True, help="routed database that the pass read")
    parser.add_argument("--after", required=True, help="database to judge")
    parser.add_argument("--out", required=True, help="work folder; rule_spacing.json goes here")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args(argv)
    if os.sep in args.openroad:
        args.openroad = str(Path(args.openroad).resolve())
    started = time.time()
    out = Path(args.out)
    try:
        out.mkdir(parents=True, exist_ok=True)
        for stale in ("before.tsv", "after.tsv", "rule_spacing.json", "inputs.json", "violations.tsv"):
            (out / stale).unlink(missing_ok=True)
        for path in (args.before, args.after):
            if not Path(path).is_file():
                raise RunError(f"missing input file {path}")
        read, result, violations = judge(args, out)
        result["seconds"] = round(time.time() - started, 1)
        write_violations(out / "violations.tsv", violations)
        stamp.write(out / "inputs.json", read)
        (out / "rule_spacing.json").write_text(json.dumps(result, indent=1) + "\n")
    except (RunError, stamp.StampError, OSError) as error:
        print(f"error: {error}")
        print("RULE SPACING FAIL")
        return 2

    counts = result["rule_nets"]
    kinds = defaultdict(int)
    for entry in result["changed_nets"]:
        kinds[entry["kind"]] += 1
    print(f"block {result['block']}: {counts['before']} rule nets in the before database, "
          f"{counts['kept']} kept with the same rule; {len(result['lost_rules'])} lost")
    for entry in result["lost_rules"][:SHOWN]:
        print(f"lost rule: {entry['net']} {entry['before']} -> {entry['after'] or 'none'} ({entry['reason']})")
    print(f"changed nets: {kinds['rule']} rule, {kinds['ordinary']} ordinary, "
          f"{sum(entry['changed_wires'] for entry in result['changed_nets'])} changed wires")
    for name, figures in result["layers"].items():
        if figures["changed_wires"] or figures["pairs"]:
            smallest = figures["smallest"]
            closest = (f", closest {smallest['distance']:g} um against {smallest['spacing']:g}"
                       if smallest else "")
            print(f"{name}: {figures['changed_wires']} changed wires, {figures['pairs']} pairs "
                  f"within {figures['reach']:g} um, {figures['violations']} under spacing{closest}")
    print(f"{result['violations']} pairs under their spacing; {result['seconds']} s")
    for entry in violations[:SHOWN]:
        print(describe(entry))
    if len(violations) > SHOWN:
        print(f"and {len(violations) - SHOWN} more in {out / 'violations.tsv'}")
    if result["verdict"] != "pass":
        print("RULE SPACING FAIL")
        return 1
    print("RULE SPACING PASS")
    return 0


if __name__ == "__main__":
    # A crash is a failure to measure, never a pass.
    try:
        sys.exit(main())
    except Exception as error:             # noqa: BLE001
        print(f"error: {type(error).__name__}: {error}")
        print("RULE SPACING FAIL")
        sys.exit(2)
