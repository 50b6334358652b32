#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "stamp"))

import firststage                               # noqa: E402
import liberty                                  # noqa: E402
import netlist as netlist_reader                # noqa: E402
import stamp                                    # noqa: E402
from netlist import pin_name                    # noqa: E402
from scanspec import (InputError, key, load_scandef, load_spec,   # noqa: E402
                      run_owner)

SHOWN_PER_KIND = 25
SEARCH_NODES = 200000


class RunError(Exception):
    pass


# DESIGN VIEW

class Design:
    def __init__(self, nets, classes, spec):
        self.netlist = nets
        self.classes = classes
        self.spec = spec
        self.other = liberty.CellClass("other")
        self.scan_out_ports = {nets.port(c.scan_out) for c in spec.chains()} - {None}

    def cls(self, instance):
        return self.classes.get(self.netlist.master(instance), self.other)

    def is_scan_flop(self, instance):
        c = self.cls(instance)
        return c.kind == "flop" and c.scan_in is not None

    def scan_flops(self):
        return [i for i in self.netlist.instances if self.is_scan_flop(i)]

    def outputs(self, point):
        if point[0] is None:
            return [point]
        return [(point[0], pin) for pin in self.cls(point[0]).outputs]

    def scan_loads(self, driver):
        """Scan loads reached from a pin through buffers, inverters and latches."""
        found = []
        stack = [(driver, [])]
        seen = set()
        while stack:
            pin, path = stack.pop()
            net = self.netlist.net_of(pin)
            if not net or net not in self.netlist.nets:
                continue
            for load in self.netlist.nets[net].loads:
                if load[0] is None:
                    if load[1] in self.scan_out_ports:
                        found.append((load, path))
                    continue
                instance, load_pin = load
                c = self.cls(instance)
                if c.kind == "flop" and c.scan_in == load_pin:
                    found.append((load, path))
                elif c.kind in ("buffer", "inverter", "latch") and c.data == load_pin:
                    if instance in seen:
                        continue
                    seen.add(instance)
                    for output in c.outputs:
                        stack.append(((instance, output), path + [instance]))
        return found

    def source_point(self, pin):
        """Last clock-path cell output that is not a buffer, inverter or clock gate."""
        for _ in range(10000):
            net = self.netlist.net_of(pin)
            if not net or not self.netlist.nets[net].drivers:
                return None
            driver = self.netlist.nets[net].drivers[0]
            if driver[0] is None:
                return driver[1]
            c = self.cls(driver[0])
            if c.kind in ("buffer", "inverter"):
                pin = (driver[0], c.data)
            elif c.kind == "clock_gate":
                pin = (driver[0], c.clock)
            else:
                return pin_name(driver)
        return None

    def clock_source(self, instance):
        c = self.cls(instance)
        return self.source_point((instance, c.clock)) if c.clock else None


# TIMING RECORDS

@dataclass
class Endpoint:
    pin: tuple
    start: tuple
    start_arrival: float
    clock: str
    transition: str
    edge_time: float
    target_pin: tuple | None
    latch_check: bool


@dataclass
class Timing:
    clock: str = ""
    period: float = 0.0
    rise: float = 0.0
    fall: float = 0.0
    endpoints: dict = field(default_factory=dict)
    gates: list = field(default_factory=list)
    deleted: list = field(default_factory=list)
    warnings: list = field(default_factory=list)

    def edge_at(self, moment):
        phase = moment % self.period
        tolerance = self.period * 1e-4
        for name, time_of_edge in (("rise", self.rise), ("fall", self.fall)):
            distance = abs(phase - time_of_edge)
            if min(distance, self.period - distance) < tolerance:
                return name
        return None

    def edge_before(self, moment):
        phase = moment % self.period
        low, high = sorted((self.rise, self.fall))
        latest = high if (phase >= high or phase < low) else low
        return "rise" if latest == self.rise else "fall"


def split_pin(name, nets):
    if "/" not in name:
        return (None, nets.port(name) or name)
    instance, pin = name.rsplit("/", 1)
    return (nets.instance(instance) or instance, pin)


def load_timing(path, nets):
    timing = Timing()
    complete = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "S":
                timing.clock = fields[1]
                timing.period = float(fields[2])
                timing.rise, timing.fall = float(fields[3]), float(fields[4])
            elif kind == "G":
                timing.gates.append((fields[1], fields[2], fields[3] == "1"))
            elif kind == "D":
                timing.deleted.append((fields[1], fields[2]))
            elif kind == "W":
                timing.warnings.append((fields[1], fields[2]))
            elif kind == "E":
                pin = split_pin(fields[1], nets)
                timing.endpoints[pin] = Endpoint(
                    pin, split_pin(fields[2], nets), float(fields[3]), fields[4], fields[5],
                    float(fields[6]), split_pin(fields[7], nets) if fields[7] else None,
                    fields[8] == "1")
            elif kind == "END":
                complete = True
            else:
                raise RunError(f"{path}: cannot read '{line.strip()}'")
    if not complete or not timing.period:
        raise RunError(f"{path} is incomplete")
    return timing


# TRACE

@dataclass
class Hop:
    launch: str | None          # flop, None for the scan-in port
    capture: str | None         # flop, None for the scan-out port
    cells: list                 # buffers, inverters and latches in between


@dataclass
class TracedChain:
    chain: object
    flops: list = field(default_factory=list)
    hops: list = field(default_factory=list)
    complete: bool = False


def trace_chain(design, chain, faults):
    traced = TracedChain(chain)
    port = design.netlist.port(chain.scan_in)
    if port is None:
        faults.add("port", f"chain {chain.name}: scan-in port {chain.scan_in} is not on the block")
        return traced
    current = (None, port)
    seen = set()
    while True:
        loads = []
        for output in design.outputs(current):
            loads.extend(design.scan_loads(output))
        where = pin_name(current) if current[0] is None else current[0]
        if not loads:
            faults.add("broken", f"chain {chain.name}: the scan path ends after {where}")
            return traced
        if len(loads) > 1:
            targets = ", ".join(pin_name(load) for load, _ in loads)
            faults.add("fork", f"chain {chain.name}: {where} drives several scan loads ({targets})")
            return traced
        load, cells = loads[0]
        launch = None if current[0] is None else current[0]
        if load[0] is None:
            traced.hops.append(Hop(launch, None, cells))
            if key(load[1]) != key(chain.scan_out):
                faults.add("port", f"chain {chain.name}: ends at port {load[1]}, "
                                   f"not at its scan-out port {chain.scan_out}")
                return traced
            traced.complete = True
            return traced
        flop = load[0]
        if flop in seen:
            faults.add("loop", f"chain {chain.name}: the scan path returns to {flop}")
            return traced
        seen.add(flop)
        traced.hops.append(Hop(launch, flop, cells))
        traced.flops.append(flop)
        current = (flop, None)


# FAULTS

class Faults:
    def __init__(self):
        self.items = defaultdict(list)
        self.notes = []

    def add(self, kind, message):
        self.items[kind].append(message)

    def count(self):
        return sum(len(v) for v in self.items.values())


# HOP RULES

def opposite(edge):
    return {"rise": "fall", "fall": "rise"}.get(edge)


def check_hops(design, timing, traced_chains, faults, stats):
    for traced in traced_chains:
        name = traced.chain.name
        for hop in traced.hops:
            latches = [c for c in hop.cells if design.cls(c).kind == "latch"]
            if hop.launch is None or hop.capture is None:
                for latch in latches:
                    faults.add("latch", f"chain {name}: lockup latch {latch} on the port hop "
                                        f"{hop.launch or 'scan-in'} -> {hop.capture or 'scan-out'}")
                continue
            stats["hops"] += 1
            launch, capture = hop.launch, hop.capture
            first_end = (latches[0], design.cls(latches[0]).data) if latches else \
                (capture, design.cls(capture).scan_in)
            capture_end = (capture, design.cls(capture).scan_in)
            first = timing.endpoints.get(first_end)
            last = timing.endpoints.get(capture_end)
            if first is None or last is None:
                missing = pin_name(first_end if first is None else capture_end)
                faults.add("untimed", f"chain {name}: no shift-mode path to {missing} "
                                      f"in the hop {launch} -> {capture}")
                continue
            if first.start[0] != launch:
                faults.add("untimed", f"chain {name}: the timer's path to {pin_name(first_end)} "
                                      f"starts at {pin_name(first.start)}, not at {launch}")
                continue
            launch_edge = timing.edge_before(first.start_arrival)
            capture_edge = timing.edge_at(last.edge_time)
            capture_clock_pin = (capture, design.cls(capture).clock)
            if capture_edge is None or last.target_pin != capture_clock_pin:
                faults.add("untimed", f"chain {name}: the capture of {capture} is not timed on "
                                      f"its clock pin by the shift clock")
                continue
            launch_source = design.clock_source(launch)
            capture_source = design.clock_source(capture)
            hop_text = (f"{launch} ({launch_source}, {launch_edge}) -> "
                        f"{capture} ({capture_source}, {capture_edge})")

            if launch_edge == "rise" and capture_edge == "fall":
                faults.add("rise-fall", f"chain {name}: rising-to-falling hop {hop_text}")

            if launch_source != capture_source:
                stats["clock hops"] += 1
                if not latches:
                    faults.add("missing-latch", f"chain {name}: no lockup latch on {hop_text}")
                    continue
                if len(latches) > 1:
                    faults.add("latch", f"chain {name}: {len(latches)} latches on {hop_text}")
                    continue
                latch = latches[0]
                opening = timing.edge_at(first.edge_time) if first.latch_check else None
                if opening is None:
                    faults.add("untimed", f"chain {name}: latch {latch} has no latch check "
                                          f"in shift mode")
                    continue
                phase = "low" if opening == "fall" else "high"
                needed = "low" if capture_edge == "rise" else "high"
                if opening != opposite(capture_edge):
                    faults.add("latch-phase", f"chain {name}: latch {latch} "
                                              f"({design.netlist.master(latch)}) is transparent "
                                              f"while the shift clock is {phase}; the {capture_edge} "
                                              f"capture of {capture} needs transparent {needed}")
                latch_source = design.clock_source(latch)
                if latch_source != launch_source:
                    faults.add("latch-clock", f"chain {name}: latch {latch} is clocked from "
                                              f"{latch_source}, not from the launching source "
                                              f"{launch_source}")
                stats["latches"] += 1
            elif latches:
                faults.add("latch", f"chain {name}: unneeded lockup latch "
                                    f"{', '.join(latches)} on {hop_text}")


# CHAIN RULES

def water_level_feasible(lengths_maxbits, segments):
    """Whether ORDERED segments allow lengths that differ by at most one.

    Returns True, False, or None when the search gives up."""
    bits = sum(length for length, _ in lengths_maxbits)
    capacities = [maxbits for _, maxbits in lengths_maxbits]
    level = 0
    while sum(min(m, level + 1) for m in capacities) <= bits and level <= max(capacities):
        level += 1
    base = [min(m, level) for m in capacities]
    extra = bits - sum(base)
    upper = [min(m, level + 1) for m in capacities]
    sizes = sorted(segments, reverse=True)
    loads = [0] * len(capacities)
    nodes = 0

    def place(index):
        nonlocal nodes
        nodes += 1
        if nodes > SEARCH_NODES:
            raise TimeoutError
        if index == len(sizes):
            return sum(1 for load, b in zip(loads, base) if load > b) <= extra
        tried = set()
        for chain, capacity in enumerate(upper):
            state = (loads[chain], capacity)
            if state in tried or loads[chain] + sizes[index] > capacity:
                continue
            tried.add(state)
            loads[chain] += sizes[index]
            if place(index + 1):
                return True
            loads[chain] -= sizes[index]
        return False

    try:
        return place(0)
    except TimeoutError:
        return None


def check_chains(design, traced_chains, faults):
    spec = design.spec
    position = {}
    for traced in traced_chains:
        for index, flop in enumerate(traced.flops):
            position[flop] = (traced.chain.name, index)

    # LENGTH AND PARTITION
    by_partition = defaultdict(list)
    for traced in traced_chains:
        chain = traced.chain
        by_partition[chain.partition].append(traced)
        if len(traced.flops) > chain.maxbits:
            faults.add("maxbits", f"chain {chain.name}: {len(traced.flops)} bits, "
                                  f"MAXBITS {chain.maxbits}")
        for flop in traced.flops:
            if spec.excluded(flop):
                faults.add("partition", f"chain {chain.name}: excluded flop {flop} is in the chain")
                continue
            try:
                owner = spec.partition_of(flop)
            except InputError as error:
                faults.add("partition", str(error))
                continue
            if owner != chain.partition:
                faults.add("partition", f"chain {chain.name} of partition {chain.partition} "
                                        f"holds {flop} of partition {owner}")

    # COVERAGE
    for flop in design.scan_flops():
        if spec.excluded(flop) or flop in position:
            continue
        try:
            owner = spec.partition_of(flop)
        except InputError as error:
            faults.add("partition", str(error))
            continue
        faults.add("coverage", f"scan flop {flop} of partition {owner or '(none)'} is in no chain")

    # BALANCE
    for partition in spec.partitions:
        members = by_partition.get(partition.name, [])
        if not members:
            continue
        lengths = [(len(t.flops), t.chain.maxbits) for t in members]
        uncapped = [length for length, maxbits in lengths if length < maxbits]
        longest = max(length for length, _ in lengths)
        if not uncapped or longest <= min(uncapped) + 1:
            continue
        text = ", ".join(f"{t.chain.name} {len(t.flops)}/{t.chain.maxbits}" for t in members)
        segments = [len(elements) for _, elements in partition.ordered]
        verdict = water_level_feasible(lengths, segments) if segments else True
        if verdict is False:
            faults.notes.append(f"partition {partition.name}: lengths {text} differ by more than "
                                f"one, which its ORDERED segments force")
        elif verdict is None:
            faults.add("balance", f"partition {partition.name}: lengths {text}; the search for a "
                                  f"balanced packing of its ORDERED segments gave up")
        else:
            faults.add("balance", f"partition {partition.name}: lengths {text} differ by more "
                                  f"than one where capacity allows")

    # ORDERED SEGMENTS
    for partition in spec.partitions:
        for name, elements in partition.ordered:
            instances = [design.netlist.instance(e) for e in elements]
            missing = [e for e, i in zip(elements, instances) if i is None or i not in position]
            if missing:
                faults.add("ordered", f"ORDERED segment {name}: {', '.join(missing)} not in any chain")
                continue
            places = [position[i] for i in instances]
            chains = {chain for chain, _ in places}
            steps = [b[1] - a[1] for a, b in zip(places, places[1:])]
            if len(chains) > 1 or any(step != 1 for step in steps):
                where = ", ".join(f"{i}@{c}:{p}" for i, (c, p) in zip(instances, places))
                faults.add("ordered", f"ORDERED segment {name} is not intact and in order: {where}")


# SCANDEF RULES

@dataclass
class RunView:
    run: object
    number: int                 # k of <chain>_<k>
    segment: str | None         # the ORDERED segment that a segment run holds
    start: tuple                # (kind, name), kind port, flop, latch or bad
    stop: tuple
    flops: list                 # listed scan flops, in listed order
    bits: list = field(default_factory=list)


def scandef_entry_flop(design, point):
    """The flop whose entry pin is this point, through buffers and inverters."""
    instance, pin = point
    c = design.cls(instance)
    if c.kind == "flop" and c.scan_in == pin:
        return instance
    if c.kind not in ("buffer", "inverter") or pin != c.data:
        return None
    loads = design.scan_loads((instance, next(iter(c.outputs))))
    if len(loads) != 1 or loads[0][0][0] is None:
        return None
    load, cells = loads[0]
    if any(design.cls(cell).kind == "latch" for cell in cells):
        return None
    return load[0]


def resolve_end(design, point, which):
    """START names a port, a latch output or a flop by its tap; STOP a port, a latch data
    pin or a flop by its entry pin."""
    if point[0] is None:
        port = design.netlist.port(point[1])
        return ("port", port) if port else ("bad", f"PIN {point[1]} is not on the block")
    instance = design.netlist.instance(point[0])
    if instance is None:
        return ("bad", f"{point[0]} is not in the netlist")
    c = design.cls(instance)
    if which == "START":
        if c.kind == "latch" and point[1] in c.outputs:
            return ("latch", instance)
        if c.kind == "flop" and c.scan_in and point[1] in c.outputs:
            return ("flop", instance)
        return ("bad", f"{instance} {point[1]} is neither a latch output nor a scan flop's tap")
    if c.kind == "latch" and point[1] == c.data:
        return ("latch", instance)
    flop = scandef_entry_flop(design, (instance, point[1]))
    if flop is not None:
        return ("flop", flop)
    return ("bad", f"{instance} {point[1]} is neither a latch data pin nor a scan flop's entry")


def capture_edges(design, timing):
    edges = {}
    for flop in design.scan_flops():
        record = timing.endpoints.get((flop, design.cls(flop).scan_in))
        if record is not None:
            edges[flop] = timing.edge_at(record.edge_time)
    return edges


def assign_bits(views, listed, domain_of):
    """Give each flop that the runs of one tester chain name to exactly one run.

    A listed flop counts where it is listed. A segment run's START and STOP only name its
    neighbours. Any other run counts the flop at its START or STOP unless some run lists it.
    A flop named as STOP by one run and as START by the next counts in the one that holds
    other flops of its domain, or else in the first."""
    named = defaultdict(list)
    for index, view in enumerate(views):
        view.bits = list(dict.fromkeys(view.flops))
        if view.segment is not None:
            continue
        for kind, name in (view.start, view.stop):
            if kind == "flop" and name not in listed and index not in named[name]:
                named[name].append(index)
    owner = {flop: indices[0] for flop, indices in named.items() if len(indices) == 1}
    for flop, indices in named.items():
        if len(indices) == 1:
            continue
        domain = domain_of(flop)

        def holds(index):
            others = views[index].flops + [f for f, o in owner.items() if o == index]
            return any(domain_of(other) == domain for other in others)

        matching = [index for index in indices if holds(index)]
        owner[flop] = matching[0] if len(matching) == 1 else indices[0]
    for flop, index in owner.items():
        views[index].bits.append(flop)


def segment_of_label(label, partition):
    prefix = f"{partition.name}_"
    if not label or not label.startswith(prefix):
        return None
    names = {name for name, _ in partition.ordered}
    return label[len(prefix):] if label[len(prefix):] in names else None


def scandef_views(design, runs, traced_chains, faults):
    """The runs of each tester chain in order, leaving out a chain whose runs are unusable,
    and every listed flop."""
    chains = {t.chain.name: t for t in traced_chains}
    partitions = {p.name: p for p in design.spec.partitions}
    owned = defaultdict(list)
    listed_at = {}
    for run in runs:
        chain, number = run_owner(run.name, set(chains))
        if chain is None:
            faults.add("scandef", f"SCANDEF chain {run.name} maps to no chain of the specification")
            continue
        spec_chain = chains[chain].chain
        start = resolve_end(design, run.start, "START")
        stop = resolve_end(design, run.stop, "STOP")
        for which, end in (("START", start), ("STOP", stop)):
            if end[0] == "bad":
                faults.add("scandef", f"run {run.name}: {which} {end[1]}")
        flops = []
        for element in run.listed():
            instance = design.netlist.instance(element.instance)
            if instance is None:
                faults.add("scandef", f"run {run.name}: {element.instance} is not in the netlist")
            elif design.is_scan_flop(instance):
                if instance in listed_at:
                    faults.add("scandef", f"run {run.name}: {instance} is listed again, after "
                                          f"run {listed_at[instance]}")
                    continue
                listed_at[instance] = run.name
                flops.append(instance)
        segment = segment_of_label(run.partition, partitions[spec_chain.partition])
        owned[chain].append(RunView(run, number, segment, start, stop, flops))

    views = {}
    for name in chains:
        if name not in owned:
            faults.add("scandef", f"chain {name} has no SCANDEF chain")
            continue
        ordered = sorted(owned[name], key=lambda view: view.number)
        if [view.number for view in ordered] != list(range(1, len(ordered) + 1)):
            faults.add("scandef", f"chain {name}: SCANDEF runs are not numbered 1 to {len(ordered)}")
            continue
        views[name] = ordered
    return views, set(listed_at)


def end_fault(view, which, traced, first, last):
    """Where a START or STOP must lie for the run to cover positions first to last - 1."""
    kind, name = view.start if which == "START" else view.stop
    flops, hops = traced.flops, traced.hops
    if kind == "port":
        expected = traced.chain.scan_in if which == "START" else traced.chain.scan_out
        at_end = first == 0 if which == "START" else last == len(flops)
        if key(name) != key(expected) or not at_end:
            return f"{which} PIN {name} is not where the chain's {which.lower()} port is"
        return None
    if kind == "latch":
        place = first if which == "START" else last
        hop = hops[place] if place < len(hops) else None
        if hop is None or name not in hop.cells:
            return f"{which} latch {name} is not on the netlist's hop at position {place}"
        return None
    if kind != "flop":
        return None
    if name in view.bits:
        place = first if which == "START" else last - 1
        if flops[place] != name:
            side = "first" if which == "START" else "last"
            return f"{which} {name} counts in the run but is not its {side} flop"
        return None
    place = first - 1 if which == "START" else last
    if not 0 <= place < len(flops) or flops[place] != name:
        side = "before" if which == "START" else "after"
        return f"{which} {name} is not the flop just {side} the run"
    return None


def check_sections(design, view, traced, first, faults):
    """ORDERED sections against the netlist, and cells that hold no bit."""
    name = view.run.name
    block = traced.flops[first:first + len(view.bits)]
    position = {flop: first + index for index, flop in enumerate(block)}
    for kind, elements in view.run.sections:
        items = []
        for element in elements:
            instance = design.netlist.instance(element.instance)
            if instance is None:
                continue
            c = design.cls(instance)
            flop = design.is_scan_flop(instance)
            if flop:
                if element.bits not in (None, 1):
                    faults.add("scandef", f"run {name}: {instance} holds one bit, "
                                          f"not BITS {element.bits}")
                if element.in_pin and element.in_pin != c.scan_in:
                    faults.add("scandef", f"run {name}: {instance} IN {element.in_pin} "
                                          f"is not its scan input")
                if element.out_pin and element.out_pin not in c.outputs:
                    faults.add("scandef", f"run {name}: {instance} OUT {element.out_pin} "
                                          f"is not its scan output")
            else:
                if c.kind not in ("latch", "buffer", "inverter"):
                    faults.add("scandef", f"run {name}: {instance} is neither a scan flop, a latch, "
                                          f"a buffer nor an inverter")
                    continue
                if element.bits != 0:
                    faults.add("scandef", f"run {name}: {instance} holds no bit but is not listed "
                                          f"with BITS 0")
                if element.in_pin and element.in_pin != c.data:
                    faults.add("scandef", f"run {name}: {instance} IN {element.in_pin} "
                                          f"is not its input")
                if element.out_pin and element.out_pin not in c.outputs:
                    faults.add("scandef", f"run {name}: {instance} OUT {element.out_pin} "
                                          f"is not its output")
                if kind != "ORDERED":
                    faults.add("scandef", f"run {name}: FLOATING lists {instance}, which a reorder "
                                          f"could part from its flop")
                    continue
            items.append((instance, flop, c.kind))
        if kind != "ORDERED":
            continue

        # FLOPS IN NETLIST ORDER
        flops = [instance for instance, flop, _ in items if flop]
        if flops and all(f in position for f in flops):
            start = position[flops[0]]
            if [position[f] for f in flops] != list(range(start, start + len(flops))):
                faults.add("scandef", f"run {name}: ORDERED section starting at {flops[0]} is not "
                                      f"in netlist order")
                continue

        # CELLS ON THEIR HOPS
        for index, (instance, flop, cell_kind) in enumerate(items):
            if flop:
                continue
            following = next((i for i, f, _ in items[index + 1:] if f), None)
            earlier = any(f for _, f, _ in items[:index])
            hop = traced.hops[position[following]] if following in position else None
            if hop is None or instance not in hop.cells or (cell_kind == "latch" and not earlier):
                faults.add("scandef", f"run {name}: {instance} is not on the netlist's hop "
                                      f"ahead of {following or 'a listed flop'} inside the section")

    # INVERTERS AHEAD OF LISTED FLOPS
    listed_cells = {design.netlist.instance(e.instance) for e in view.run.listed()}
    for flop in view.flops:
        if flop not in position:
            continue
        cells = traced.hops[position[flop]].cells
        latches = [i for i, cell in enumerate(cells) if design.cls(cell).kind == "latch"]
        ahead = cells[latches[-1] + 1:] if latches else cells
        for cell in ahead:
            if design.cls(cell).kind == "inverter" and cell not in listed_cells:
                faults.add("scandef", f"run {name}: inverter {cell} ahead of {flop} is not listed, "
                                      f"so the SCANDEF loses its inversion")


def check_segments(design, views, traced, faults):
    """Each ORDERED segment of the specification stays whole under any legal reorder."""
    owner = {flop: view for view in views for flop in view.bits}
    partition = next(p for p in design.spec.partitions if p.name == traced.chain.partition)
    for segment, elements in partition.ordered:
        members = [design.netlist.instance(e) for e in elements]
        if any(m is None or m not in owner for m in members):
            continue
        holders = list({id(owner[m]): owner[m] for m in members}.values())
        if len(holders) > 1:
            faults.add("scandef", f"chain {traced.chain.name}: ORDERED segment {segment} is split "
                                  f"over runs {', '.join(v.run.name for v in holders)}")
            continue
        view = holders[0]
        if view.segment == segment and view.flops != members:
            faults.add("scandef", f"run {view.run.name}: the run of ORDERED segment {segment} holds "
                                  f"{', '.join(view.flops)}, not exactly the segment")
            continue
        ends = [m for m in members if m not in view.flops]
        inner = [m for m in members if m in view.flops]
        sections = [[design.netlist.instance(e.instance) for e in elements]
                    for kind, elements in view.run.sections if kind == "ORDERED"]
        section = next((s for s in sections if inner and inner[0] in s), None)
        flops_in = [i for i in section if i and design.is_scan_flop(i)] if section else []
        start = flops_in.index(inner[0]) if inner and inner[0] in flops_in else 0
        if inner and flops_in[start:start + len(inner)] != inner:
            faults.add("scandef", f"run {view.run.name}: ORDERED segment {segment} is not one "
                                  f"ORDERED section in its order")
            continue
        # A segment that goes on into a fixed START or STOP stays whole only while nothing
        # else in the run can move between them.
        if ends:
            movable = len(view.run.listed()) - len(section or [])
            if movable or ends not in ([members[0]], [members[-1]], [members[0], members[-1]]):
                faults.add("scandef", f"run {view.run.name}: ORDERED segment {segment} goes on into "
                                      f"the run's fixed {' and '.join(ends)}, and a reorder can part them")


def check_scandef(design, runs, traced_chains, edges, faults):
    views, listed = scandef_views(design, runs, traced_chains, faults)

    def domain_of(flop):
        return design.clock_source(flop), edges.get(flop)

    domains_by_label = defaultdict(set)
    partitions_by_label = defaultdict(set)
    latches_named = set()
    for traced in traced_chains:
        name = traced.chain.name
        if name not in views:
            continue
        chain_views = views[name]
        assign_bits(chain_views, listed, domain_of)
        first, last = chain_views[0], chain_views[-1]
        if first.start[0] != "port" or key(first.start[1]) != key(traced.chain.scan_in):
            faults.add("scandef", f"chain {name}: first run {first.run.name} does not start at "
                                  f"PIN {traced.chain.scan_in}")
        if last.stop[0] != "port" or key(last.stop[1]) != key(traced.chain.scan_out):
            faults.add("scandef", f"chain {name}: last run {last.run.name} does not stop at "
                                  f"PIN {traced.chain.scan_out}")

        # MAXBITS
        total = sum(view.run.maxbits or 0 for view in chain_views)
        if all(view.run.maxbits for view in chain_views) and total != traced.chain.maxbits:
            if total > traced.chain.maxbits:
                faults.add("scandef", f"chain {name}: SCANDEF MAXBITS add up to {total}, over the "
                                      f"specification's {traced.chain.maxbits}")
            else:
                faults.notes.append(f"chain {name}: SCANDEF MAXBITS add up to {total}, under the "
                                    f"specification's {traced.chain.maxbits}")

        # RUNS ON THE TRACED CHAIN
        offset = 0
        for view in chain_views:
            run = view.run
            count = len(view.bits)
            if run.maxbits is not None and count > run.maxbits:
                faults.add("scandef", f"run {run.name}: {count} bits over its MAXBITS {run.maxbits}")
            actual = traced.flops[offset:offset + count]
            if sorted(actual) != sorted(view.bits):
                extra = sorted(set(view.bits) - set(actual))[:5]
                absent = sorted(set(actual) - set(view.bits))[:5]
                faults.add("scandef", f"run {run.name}: positions {offset} to {offset + count - 1} "
                                      f"of chain {name} differ from the SCANDEF (listed, not there: "
                                      f"{', '.join(extra) or '-'}; there, not listed: "
                                      f"{', '.join(absent) or '-'})")
            else:
                for which in ("START", "STOP"):
                    message = end_fault(view, which, traced, offset, offset + count)
                    if message:
                        faults.add("scandef", f"run {run.name}: {message}")
                check_sections(design, view, traced, offset, faults)
            for end in (view.start, view.stop):
                if end[0] == "latch":
                    latches_named.add(end[1])
            for element in run.listed():
                latches_named.add(design.netlist.instance(element.instance))
            label = run.partition
            partitions_by_label[label].add(traced.chain.partition)
            if view.segment is None:
                for flop in view.bits:
                    domains_by_label[label].add(domain_of(flop))
            offset += count
        if offset != len(traced.flops):
            faults.add("scandef", f"chain {name}: SCANDEF holds {offset} bits, the netlist "
                                  f"{len(traced.flops)}")
        check_segments(design, chain_views, traced, faults)

        # LATCHES
        for hop in traced.hops:
            for cell in hop.cells:
                if design.cls(cell).kind == "latch" and cell not in latches_named:
                    faults.add("scandef", f"chain {name}: lockup latch {cell} is not in the SCANDEF")

    for label, domains in domains_by_label.items():
        known = {d for d in domains if d[1] is not None}
        if len(known) > 1:
            text = "; ".join(f"{s} {e}" for s, e in sorted(known, key=str))
            faults.add("scandef", f"SCANDEF PARTITION {label} mixes domains ({text})")
        edge = (label or "").rpartition("_")[2]
        wrong = sorted({e for _, e in known if edge in ("rise", "fall") and e != edge})
        if wrong:
            faults.add("scandef", f"SCANDEF PARTITION {label} holds flops that capture on the "
                                  f"{wrong[0]} edge")
        if len(partitions_by_label[label]) > 1:
            faults.add("scandef", f"SCANDEF PARTITION {label} spans partitions "
                                  f"{', '.join(sorted(partitions_by_label[label]))}")


# PARITY

def chain_parity(design, traced):
    inversions = 0
    for hop in traced.hops:
        for cell in hop.cells:
            c = design.cls(cell)
            inversions += sum(c.outputs.values()) if c.kind == "inverter" else 0
    for flop in traced.flops:
        outputs = design.cls(flop).outputs
        inversions += 1 if outputs and all(outputs.values()) else 0
    return inversions % 2


# RUNNING OPENROAD

def tcl_quote(text):
    return "{" + str(text).replace("\\", "\\\\").replace("{", "\\{").replace("}", "\\}") + "}"


def write_cells(path, classes):
    with open(path, "w") as out:
        for master, c in sorted(classes.items()):
            if c.kind == "flop" and c.scan_in:
                out.write(f"S\t{master}\t{c.scan_in}\t{c.clock}\n")
            elif c.kind == "latch":
                out.write(f"L\t{master}\t{c.data}\t{c.clock}\n")
            elif c.kind == "clock_gate" and c.clock and c.outputs:
                out.write(f"G\t{master}\t{c.clock}\t{next(iter(c.outputs))}\n")


def session_script(out, name, settings, source):
    script = out / f"{name}.tcl"
    script.write_text("".join(f"set {variable} {value}\n" for variable, value in settings)
                      + f"source {tcl_quote(HERE / source)}\n")
    return script.resolve()


def run_openroad(args, out, spec):
    """The shift-mode session and, with a functional SDC, the functional one, side by side."""
    common = [("judge_db", tcl_quote(Path(args.db).resolve())),
              ("judge_out", tcl_quote(out.resolve())),
              ("judge_liberty", f"[list {' '.join(tcl_quote(Path(p).resolve()) for p in args.liberty)}]")]
    sessions = [(session_script(out, "run", common + [
        ("judge_sdc", tcl_quote(Path(args.sdc).resolve())),
        ("judge_shift_port", tcl_quote(spec.shift_clock))], "chaincheck.tcl"), out / "openroad.log")]
    if args.func_sdc:
        sessions.append((session_script(out, "functional", common + [
            ("judge_func_sdc", tcl_quote(Path(args.func_sdc).resolve()))], "functional.tcl"),
            out / "functional.log"))

    running = []
    try:
        for script, log in sessions:
            handle = open(log, "w")
            running.append((subprocess.Popen([args.openroad, "-no_init", "-no_splash", "-exit", str(script)],
                                             stdout=handle, stderr=subprocess.STDOUT, cwd=out),
                            handle, log))
        deadline = time.time() + args.timeout
        for process, _, log in running:
            try:
                process.wait(timeout=max(1.0, deadline - time.time()))
            except subprocess.TimeoutExpired as error:
                raise RunError(f"openroad did not finish in {args.timeout} s (log {log})") from error
    except OSError as error:
        raise RunError(f"cannot start openroad: {error}") from error
    finally:
        for process, handle, _ in running:
            if process.poll() is None:
                process.kill()
                process.wait()
            handle.close()

    if args.func_sdc:
        firststage.check_log((out / "functional.log").read_text(errors="replace"), args.func_sdc)
    for process, _, log in running:
        if process.returncode != 0:
            tail = log.read_text(errors="replace").strip().splitlines()[-3:]
            raise RunError(f"openroad stopped with status {process.returncode}: {' | '.join(tail)}")


def write_registers(path, classes):
    with open(path, "w") as out:
        for master, pins in sorted(firststage.register_clock_pins(classes).items()):
            out.write("\t".join((master,) + pins) + "\n")


# REPORT

def write_report(lines, faults, out):
    full = list(lines)
    shown = list(lines)
    if faults.notes:
        for target in (full, shown):
            target.append("")
            target.append("NOTES")
            target.extend(f"  {note}" for note in faults.notes)
    for target in (full, shown):
        target.append("")
        target.append(f"FAULTS ({faults.count()})")
    for kind in sorted(faults.items):
        messages = faults.items[kind]
        full.extend(f"  [{kind}] {m}" for m in messages)
        shown.extend(f"  [{kind}] {m}" for m in messages[:SHOWN_PER_KIND])
        if len(messages) > SHOWN_PER_KIND:
            shown.append(f"  [{kind}] ... {len(messages) - SHOWN_PER_KIND} more in the report file")
    verdict = "CHAINCHECK PASS" if faults.count() == 0 else "CHAINCHECK FAIL"
    for target in (full, shown):
        target.append("")
        target.append(verdict)
    (out / "report.txt").write_text("\n".join(full) + "\n")
    print("\n".join(shown))
    return 0 if faults.count() == 0 else 1


def main(argv=None):
    parser = argparse.ArgumentParser(description="Independent scan chain checker")
    parser.add_argument("--db", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="test-mode SDC")
    parser.add_argument("--spec", required=True, help="scan specification (TOML)")
    parser.add_argument("--scandef", required=True)
    parser.add_argument("--func-sdc", help="functional SDC, to find synchronizer first stages")
    parser.add_argument("--out", required=True, help="work and report folder")
    parser.add_argument("--scan-in-pin", default="SI")
    parser.add_argument("--scan-enable-pin", default="SE")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args(argv)
    out = Path(args.out)
    started = time.time()
    try:
        optional = [args.func_sdc] if args.func_sdc is not None else []
        for path in [args.db, args.sdc, args.spec, args.scandef] + args.liberty + optional:
            if not Path(path).is_file():
                raise InputError(f"missing input file {path}")
        out.mkdir(parents=True, exist_ok=True)
        for stale in ("netlist.tsv", "timing.tsv", "report.txt", "inputs.json", "functional.tsv",
                      "functional_written.sdc", "first_stages.tsv"):
            (out / stale).unlink(missing_ok=True)
        # Every file that decides the verdict is stamped, so that make bars
        # refuses the result once one of them has changed.
        read = stamp.take([("database", args.db), ("test_sdc", args.sdc), ("spec", args.spec),
                           ("scandef", args.scandef)]
                          + ([("func_sdc", args.func_sdc)] if args.func_sdc is not None else []))
        spec = load_spec(args.spec)
        runs = load_scandef(args.scandef)
        classes = liberty.classify_all(liberty.read(args.liberty), args.scan_in_pin,
                                       args.scan_enable_pin)
        write_cells(out / "cells.tsv", classes)
        write_registers(out / "registers.tsv", classes)
        run_openroad(args, out, spec)
        stamp.unchanged(read)
        stamp.write(out / "inputs.json", read)
        nets = netlist_reader.load(out / "netlist.tsv")
        timing = load_timing(out / "timing.tsv", nets)

        design = Design(nets, classes, spec)
        faults = Faults()
        traced_chains = [trace_chain(design, chain, faults) for chain in spec.chains()]
        stats = defaultdict(int)
        check_hops(design, timing, traced_chains, faults, stats)
        check_chains(design, traced_chains, faults)
        edges = capture_edges(design, timing)
        check_scandef(design, runs, traced_chains, edges, faults)
        for gate, message in timing.warnings:
            faults.add("untimed", f"clock gate {gate}: {message}")

        # SYNCHRONIZER FIRST STAGES
        if args.func_sdc:
            written = out / "functional_written.sdc"
            if not written.is_file():
                raise RunError(f"openroad wrote no {written}")
            functional = firststage.load(out / "functional.tsv", written.read_text())
            found = firststage.find(design, functional)
            firststage.write_list(out / "first_stages.tsv", found)
            firststage.check(design, traced_chains, found, faults)
            first_stage_line = firststage.summary(design, found, args.func_sdc)
        else:
            first_stage_line = "synchronizer first stages not checked: no functional SDC (--func-sdc)"
    except (InputError, RunError, liberty.LibertyError, stamp.StampError, OSError) as error:
        print(f"error: {error}")
        print("CHAINCHECK FAIL")
        return 2

    lines = [f"chaincheck: block {spec.block}, {len(spec.chains())} chains in "
             f"{len(spec.partitions)} partitions, {len(design.scan_flops())} scan flops",
             f"shift clock {timing.clock}, period {timing.period * 1e9:g} ns, "
             f"{len(timing.gates)} clock gates given a generated clock"]
    lines.extend(f"removed the SDC's clock {clock} on gate {gate}" for clock, gate in timing.deleted)
    lines.append(first_stage_line)
    lines.append("")
    lines.append(f"{'chain':<16}{'partition':<12}{'bits':>6}{'maxbits':>9}{'latches':>9}"
                 f"{'parity':>8}  traced")
    for traced in traced_chains:
        latch_count = sum(1 for hop in traced.hops for c in hop.cells
                          if design.cls(c).kind == "latch")
        lines.append(f"{traced.chain.name:<16}{traced.chain.partition:<12}{len(traced.flops):>6}"
                     f"{traced.chain.maxbits:>9}{latch_count:>9}"
                     f"{chain_parity(design, traced):>8}  "
                     f"{'to scan-out' if traced.complete else 'broken'}")
    lines.append("")
    lines.append(f"{stats['hops']} flop-to-flop hops, {stats['clock hops']} between clock source "
                 f"points, {stats['latches']} latches judged; {time.time() - started:.1f} s")
    return write_report(lines, faults, out)


if __name__ == "__main__":
    # A crash is a failure to run, never a pass.
    try:
        sys.exit(main())
    except Exception as error:             # noqa: BLE001
        print(f"error: {type(error).__name__}: {error}")
        print("CHAINCHECK FAIL")
        sys.exit(2)
