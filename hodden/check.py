from __future__ import annotations

import re
from collections import Counter

from hodden.domains import domain_order, hop_kind, latch_kind
from hodden.model import GUARD_SPAN, HoddenError, Plan, ScanSpec, Snapshot
from hodden.scandef import (closed_runs, counted_ends, enclosed_ends, end_point, floating_domains, label_segment,
                            listed_names, pin_owners, run_maxbits, run_segment)
from hodden.segments import assign_partitions, excluded
from hodden.targets import level


# SHARED FACTS

def _domain_orders(snapshot: Snapshot, spec: ScanSpec, members: dict[str, list[str]]) -> dict[str, dict]:
    """Partition -> {domain: position}, as the planner lays them."""
    orders = {}
    for partition in spec.partitions:
        domains = {snapshot.elements[name].domain for name in members[partition.name]}
        before = []
        for segment in partition.ordered:
            cells = [snapshot.elements[name] for name in segment.elements if name in snapshot.elements]
            before += [(a.domain, b.domain) for a, b in zip(cells, cells[1:])
                       if a.domain != b.domain and a.domain in domains and b.domain in domains]
        try:
            ranked = domain_order(domains, before)
        except HoddenError:
            ranked = domain_order(domains)
        orders[partition.name] = {domain: position for position, domain in enumerate(ranked)}
    return orders


def _segments(spec: ScanSpec) -> dict[str, list[str]]:
    return {segment.name: list(segment.elements) for partition in spec.partitions for segment in partition.ordered}


def _membership(snapshot, spec, faults):
    try:
        return assign_partitions(snapshot, spec)
    except HoddenError as error:
        faults.append(f"partitions cannot be assigned: {error}")
        return None


def _balance(partition, bits_of: dict[str, int], note_of: dict[str, str], faults: list[str]):
    """Capped chains full and the others at the water level or one above, unless a reason is given."""
    maxbits = [chain.maxbits for chain in partition.chains]
    total = sum(bits_of.get(chain.name, 0) for chain in partition.chains)
    if total > sum(maxbits):
        return
    water = level(total, maxbits)
    for chain in partition.chains:
        bits = bits_of.get(chain.name, 0)
        fine = bits == chain.maxbits if chain.maxbits <= water else bits in (water, water + 1)
        if not fine and not note_of.get(chain.name):
            faults.append(f"chain {chain.name}: {bits} bits break the balance of partition {partition.name} "
                          f"(water level {water}) with no reason given")


# PLAN

def check_plan(plan: Plan, snapshot: Snapshot, spec: ScanSpec, library) -> list[str]:
    faults: list[str] = []
    members = _membership(snapshot, spec, faults)
    if members is None:
        return faults
    skipped = excluded(snapshot, spec)
    orders = _domain_orders(snapshot, spec, members)
    segments = _segments(spec)
    partition_of_chain = {chain.name: partition.name for partition in spec.partitions for chain in partition.chains}
    spec_chain = {chain.name: chain for partition in spec.partitions for chain in partition.chains}

    # CHAINS
    names = Counter(chain.spec.name for chain in plan.chains)
    for name, count in names.items():
        if name not in spec_chain:
            faults.append(f"chain {name} is not in the specification")
        elif count > 1:
            faults.append(f"chain {name} is planned {count} times")
    for name in spec_chain:
        if name not in names:
            faults.append(f"chain {name} of the specification is not planned")
    if plan.block != snapshot.block:
        faults.append(f"plan is for block {plan.block}, the database is {snapshot.block}")

    # ELEMENTS
    seen = Counter(name for chain in plan.chains for name in chain.order())
    for name, count in sorted(seen.items()):
        if name not in snapshot.elements:
            faults.append(f"{name} is no scan element of the database")
        elif name in skipped:
            faults.append(f"{name} is excluded but placed in a chain")
        elif count > 1:
            faults.append(f"{name} is placed {count} times")
    for name in sorted(snapshot.elements):
        if name not in skipped and name not in seen:
            faults.append(f"{name} is in no chain")
        if name in skipped and name not in plan.excluded:
            faults.append(f"excluded {name} has no reason in the plan")

    latch_names = Counter(latch.name for chain in plan.chains for latch in chain.latches)
    for name, count in latch_names.items():
        if count > 1:
            faults.append(f"latch name {name} is used {count} times")
        if name in snapshot.elements:
            faults.append(f"latch name {name} is also a scan element")

    bits_of = {}
    note_of = {}
    inflow = floating_domains(plan)
    for chain in plan.chains:
        name = chain.spec.name
        if name not in spec_chain:
            continue
        faults += _check_chain(chain, spec_chain[name], partition_of_chain[name], snapshot, library,
                               orders[partition_of_chain[name]], segments, inflow)
        bits_of[name] = chain.bits
        note_of[name] = chain.note

    # BALANCE
    for partition in spec.partitions:
        _balance(partition, bits_of, note_of, faults)

    # ORDERED SEGMENTS
    positions = {}
    for chain in plan.chains:
        for index, name in enumerate(chain.order()):
            positions[name] = (chain.spec.name, index)
    for segment, elements in segments.items():
        places = [positions.get(name) for name in elements]
        if None in places:
            continue
        chains = {place[0] for place in places}
        indices = [place[1] for place in places]
        if len(chains) > 1 or indices != list(range(indices[0], indices[0] + len(elements))):
            faults.append(f"ordered segment {segment} is not whole and in order")
    own_runs = {run_segment(run) for chain in plan.chains for run in chain.runs}
    for segment, elements in segments.items():
        domains = {snapshot.elements[name].domain for name in elements if name in snapshot.elements}
        if len(domains) > 1 and segment not in own_runs:
            faults.append(f"ordered segment {segment} holds a run boundary but is no run of its own")
    return faults


def _check_chain(chain, spec_chain, partition, snapshot, library, order_index, segments, inflow) -> list[str]:
    faults = []
    name = spec_chain.name
    elements = snapshot.elements
    order = [n for n in chain.order() if n in elements]

    if chain.spec.maxbits != spec_chain.maxbits or chain.spec.scan_in != spec_chain.scan_in \
            or chain.spec.scan_out != spec_chain.scan_out:
        faults.append(f"chain {name}: its ports or MAXBITS differ from the specification")
    if chain.bits > spec_chain.maxbits:
        faults.append(f"chain {name}: {chain.bits} bits over MAXBITS {spec_chain.maxbits}")
    if chain.bits != chain.target:
        faults.append(f"chain {name}: {chain.bits} bits against a target of {chain.target}")
    for member in order:
        if elements[member].partition != partition:
            faults.append(f"chain {name}: {member} lies in partition {elements[member].partition}, not {partition}")
    parity = sum(elements[member].polarity for member in order) % 2
    if chain.parity != parity:
        faults.append(f"chain {name}: parity {chain.parity}, the elements give {parity}")

    # RUNS
    previous = None
    spare = 0
    enclosed = enclosed_ends(chain)
    for number, run in enumerate(chain.runs):
        label = f"chain {name} run {run.name}"
        if run.name != f"{name}_{number + 1}":
            faults.append(f"{label} should be named {name}_{number + 1}")
        if not run.elements:
            faults.append(f"{label} is empty")
            continue
        segment = run_segment(run)
        domain = tuple(run.domain)
        if segment is None:
            domains = {elements[m].domain for m in run.elements if m in elements}
            if domains != {domain}:
                faults.append(f"{label} holds domains {sorted(domains)} against its domain {domain}")
        else:
            faults += _check_segment_run(run, label, elements, segments, order_index)
        if domain not in order_index:
            faults.append(f"{label}: domain {domain} is not in partition {partition}")
        if previous is not None and domain in order_index and previous in order_index:
            # a segment run shares its end domains with the runs beside it
            beside = segment is not None or run_segment(chain.runs[number - 1]) is not None
            if order_index[domain] < order_index[previous] or (order_index[domain] == order_index[previous]
                                                               and not beside):
                faults.append(f"{label}: domain {domain} follows {previous} against the domain order")
            latch_free = previous[0] == domain[0]
            wanted_start = (latch_free and segment is None) or enclosed[number][0]
            wanted_stop = (latch_free and run_segment(chain.runs[number - 1]) is None) or enclosed[number - 1][1]
            if run.fixed_start != wanted_start or chain.runs[number - 1].fixed_stop != wanted_stop:
                faults.append(f"{label}: fixed START and STOP must mark exactly the latch-free boundaries "
                              f"of domain runs and the runs between two latches")
        elif previous is None and run.fixed_start:
            faults.append(f"{label}: the first run has a fixed START")
        if run.maxbits < len(run.elements):
            faults.append(f"{label}: MAXBITS {run.maxbits} under its {len(run.elements)} bits")
        spare += run.maxbits
        faults += _check_spans(run, label, elements, segments)
        previous = tuple(elements[run.elements[-1]].domain) if run.elements[-1] in elements else domain
    if chain.runs:
        if chain.runs[-1].fixed_stop:
            faults.append(f"chain {name}: the last run has a fixed STOP")
        if spare != spec_chain.maxbits:
            faults.append(f"chain {name}: run MAXBITS sum to {spare}, not the chain's {spec_chain.maxbits}")
        elif chain.bits <= min(spec_chain.maxbits, chain.spec.maxbits):
            for run, wanted, closed in zip(chain.runs, run_maxbits(chain, inflow), closed_runs(chain)):
                if closed and run.maxbits != wanted:
                    faults.append(f"chain {name} run {run.name}: MAXBITS {run.maxbits}, but a run that a reorder "
                                  f"must not add to takes exactly {wanted}")

    # HOPS AND LATCHES
    latches = {}
    for latch in chain.latches:
        if (latch.after, latch.before) in latches:
            faults.append(f"chain {name}: two latches on {latch.after} -> {latch.before}")
        latches[(latch.after, latch.before)] = latch
    for launch, capture in zip(order, order[1:]):
        kind = hop_kind(elements[launch], elements[capture])
        latch = latches.pop((launch, capture), None)
        if kind == "never":
            faults.append(f"chain {name}: rising-to-falling hop {launch} -> {capture}")
        elif kind == "direct" and latch is not None:
            faults.append(f"chain {name}: latch {latch.name} on the same-clock hop {launch} -> {capture}")
        elif kind == "latch":
            if latch is None:
                faults.append(f"chain {name}: clock hop {launch} -> {capture} has no lockup latch")
                continue
            cell = library.lockup(latch_kind(elements[launch], elements[capture]))
            if latch.master != cell.master:
                faults.append(f"chain {name}: latch {latch.name} is {latch.master}, the hop needs {cell.master}")
            clock = library.scan_cell(elements[launch].master).clock
            if latch.clock_driver.instance != launch or latch.clock_driver.pin != clock:
                faults.append(f"chain {name}: latch {latch.name} is not clocked from {launch}/{clock}")
            if (latch.data_pin, latch.clock_pin, latch.output_pin) != (cell.data, cell.clock, cell.output):
                faults.append(f"chain {name}: latch {latch.name} pins differ from the library's {cell.master}")
            if latch.xy is None:
                faults.append(f"chain {name}: latch {latch.name} has no position")
            if elements[launch].sync_first_stage:
                faults.append(f"chain {name}: synchronizer first stage {launch} launches into latch {latch.name}")
    for launch, capture in latches:
        faults.append(f"chain {name}: latch on {launch} -> {capture}, which is no hop of the chain")
    if order and elements[order[-1]].sync_first_stage:
        faults.append(f"chain {name}: synchronizer first stage {order[-1]} ends the chain")
    return faults


def _check_segment_run(run, label, elements, segments, order_index) -> list[str]:
    faults = []
    segment = run_segment(run)
    if segment not in segments:
        return [f"{label}: names {segment}, which is no ordered segment"]
    if run.elements != segments[segment]:
        faults.append(f"{label} holds {run.elements}, not the whole segment {segment}")
    if run.fixed_start or run.fixed_stop:
        faults.append(f"{label}: a segment run has no fixed START or STOP of its own")
    if run.elements and run.elements[0] in elements and tuple(run.domain) != elements[run.elements[0]].domain:
        faults.append(f"{label}: its domain {tuple(run.domain)} is not that of its first element")
    crossings = [(a, b) for a, b in zip(run.elements, run.elements[1:])
                 if a in elements and b in elements and elements[a].domain != elements[b].domain]
    if not crossings:
        faults.append(f"{label}: segment {segment} holds no run boundary, so it needs no run of its own")
    for a, b in crossings:
        one, two = elements[a].domain, elements[b].domain
        if one in order_index and two in order_index and order_index[two] < order_index[one]:
            faults.append(f"{label}: domain {two} follows {one} against the domain order")
    return faults


def _check_spans(run, label, elements, segments) -> list[str]:
    faults = []
    covered = set()
    for start, end, segment in run.ordered_spans:
        if not 0 <= start < end <= len(run.elements):
            faults.append(f"{label}: span {start}..{end} lies outside the run")
            continue
        inside = run.elements[start:end]
        covered |= set(range(start, end))
        if segment == GUARD_SPAN:
            if len(inside) < 2 or not all(elements[m].sync_first_stage for m in inside[:-1]) \
                    or elements[inside[-1]].sync_first_stage:
                faults.append(f"{label}: guard section {inside} is not synchronizer first stages and one partner")
            continue
        if segment not in segments:
            faults.append(f"{label}: span names {segment}, which is no ordered segment")
            continue
        members = [m for m in segments[segment] if m in run.elements]
        lead = 0
        while lead < len(inside) and inside[lead] not in members:
            lead += 1
        if not all(elements[m].sync_first_stage for m in inside[:lead]):
            faults.append(f"{label}: span of {segment} starts before the segment")
        body = inside[lead:lead + len(members)]
        extra = inside[lead + len(members):]
        if body != members:
            faults.append(f"{label}: span of {segment} holds {inside}, not {members}")
        elif extra and (not elements[members[-1]].sync_first_stage or members[-1] != segments[segment][-1]
                        or not all(elements[m].sync_first_stage for m in extra[:-1])
                        or elements[extra[-1]].sync_first_stage):
            faults.append(f"{label}: span of {segment} runs on past the segment")
    for segment, members in segments.items():
        for member in members:
            if member in run.elements and run.elements.index(member) not in covered:
                faults.append(f"{label}: {member} of ordered segment {segment} is outside every span")
    return faults


# SCANDEF AS READ BACK

def _instance(entry):
    if isinstance(entry, str):
        return entry, None, None
    if isinstance(entry, dict):
        return entry["instance"], entry.get("in"), entry.get("out")
    return tuple(entry) + (None,) * (3 - len(entry))


def check_scandef_runs(runs: list[dict], snapshot: Snapshot, spec: ScanSpec, library) -> list[str]:
    """The rules on a SCANDEF as read back, and on every reorder that DEF allows of it.

    A reorder may shuffle each FLOATING list, move FLOATING elements to another
    run of the same PARTITION within its MAXBITS, and place each ORDERED
    section anywhere in its run. START and STOP stay.
    """
    faults: list[str] = []
    members = _membership(snapshot, spec, faults)
    if members is None:
        return faults
    elements = snapshot.elements
    skipped = excluded(snapshot, spec)
    orders = _domain_orders(snapshot, spec, members)
    segments = _segments(spec)
    spec_chain = {chain.name: chain for partition in spec.partitions for chain in partition.chains}
    partition_of_chain = {chain.name: partition.name for partition in spec.partitions for chain in partition.chains}
    segment_names = {partition.name: {segment.name for segment in partition.ordered} for partition in spec.partitions}
    path_cells = {cell for element in elements.values() for cell in element.path_cells}
    latch_pins = {(cell.data, cell.output) for cell in library.lockups.values()}
    data_pins = {cell.data for cell in library.lockups.values()}
    output_pins = {cell.output for cell in library.lockups.values()}
    taps, entries = pin_owners(snapshot, library)
    listed_anywhere = listed_names(runs)

    # TESTER CHAINS
    tester: dict[str, list] = {}
    for run in runs:
        base, _, number = run["name"].rpartition("_")
        if base not in spec_chain or not number.isdigit():
            faults.append(f"run {run['name']} is not named <chain>_<k> after a chain of the specification")
            continue
        tester.setdefault(base, []).append((int(number), run))
    for numbered in tester.values():
        numbered.sort(key=lambda pair: pair[0])

    # RUN CONTENTS
    facts = {}
    seen = Counter()
    for base, numbered in tester.items():
        partition = partition_of_chain[base]
        chain_runs = [run for _, run in numbered]
        crossing = [label_segment(run.get("partition"), partition, segment_names[partition]) for run in chain_runs]
        counted = counted_ends(chain_runs, crossing, snapshot, listed_anywhere, library)
        for run, segment, (start, stop) in zip(chain_runs, crossing, counted):
            fact = _run_facts(run, segment, start, stop, elements, path_cells, latch_pins, taps, entries, faults)
            fact["chain"] = base
            facts[run["name"]] = fact
            seen.update(fact["content"])
            name, content = run["name"], fact["content"]

            domains = {elements[m].domain for m in content}
            if segment is None and len(domains) > 1:
                faults.append(f"run {name} holds domains {sorted(domains)}")
            if segment is None:
                fact["entry"] = fact["exit"] = next(iter(domains)) if len(domains) == 1 else None
            else:
                fact["entry"] = elements[content[0]].domain if content else None
                fact["exit"] = elements[content[-1]].domain if content else None
            partitions = {elements[m].partition for m in content}
            if partitions - {partition}:
                faults.append(f"run {name} holds elements of partition {sorted(p or '' for p in partitions)}, "
                              f"not {partition}")
            maxbits = run.get("maxbits")
            if maxbits is None or len(content) > maxbits:
                faults.append(f"run {name}: {len(content)} bits against MAXBITS {maxbits}")
            if segment is not None:
                faults += _segment_run_faults(fact, segments[segment], elements, library, orders[partition])

    # EVERY BIT
    for name, count in sorted(seen.items()):
        if name in skipped:
            faults.append(f"{name} is excluded but listed in the SCANDEF")
        elif count > 1:
            faults.append(f"{name} is listed {count} times in the SCANDEF")
    for name in sorted(elements):
        if name not in skipped and name not in seen:
            faults.append(f"{name} is in no SCANDEF run")

    # PARTITION NAMES
    domain_of_name = {}
    name_of_domain = {}
    for name, fact in facts.items():
        label = fact["run"].get("partition") or ""
        base = fact["chain"]
        if fact["segment"] is not None:
            if domain_of_name.setdefault(label, name) != name:
                faults.append(f"run {name}: PARTITION {label} of segment {fact['segment']} is not its own")
            continue
        match = re.fullmatch(r"(.+)_(\d+)_(rise|fall)", label)
        domain = fact["entry"]
        if not match or match.group(1) != partition_of_chain[base]:
            faults.append(f"run {name}: PARTITION {label} is not {partition_of_chain[base]}_<domain>_<edge> "
                          f"or {partition_of_chain[base]}_<segment>")
            continue
        if domain is None:
            continue
        if match.group(3) != domain[1]:
            faults.append(f"run {name}: PARTITION {label} says {match.group(3)}, its elements {domain[1]}")
        key = (partition_of_chain[base], domain)
        if domain_of_name.setdefault(label, key) != key or name_of_domain.setdefault(key, label) != label:
            faults.append(f"run {name}: PARTITION {label} does not name exactly one clock and edge")

    # REORDER REACH
    floating_labels = {fact["run"].get("partition") for fact in facts.values() if fact["floating"]}
    for fact in facts.values():
        # FLOATING elements from elsewhere can only arrive where MAXBITS leaves room
        room = (fact["run"].get("maxbits") or 0) > len(fact["content"])
        fact["settled"] = (not fact["floating"] and len(fact["sections"]) <= 1
                           and not (room and fact["run"].get("partition") in floating_labels))

    # BOUNDARIES
    for base, numbered in sorted(tester.items()):
        if [number for number, _ in numbered] != list(range(1, len(numbered) + 1)):
            faults.append(f"chain {base}: runs are not numbered 1 to {len(numbered)}")
        chain = spec_chain[base]
        total = sum(run.get("maxbits") or 0 for _, run in numbered)
        if total != chain.maxbits:
            faults.append(f"chain {base}: run MAXBITS sum to {total}, not the chain's {chain.maxbits}")
        sequence = [facts[run["name"]] for _, run in numbered]
        if sequence[0]["start_port"] != chain.scan_in:
            faults.append(f"chain {base}: the first run does not start at PIN {chain.scan_in}")
        if sequence[-1]["stop_port"] != chain.scan_out:
            faults.append(f"chain {base}: the last run does not stop at PIN {chain.scan_out}")
        # spare bits belong to runs that a reorder may fill, wherever the chain has one
        if any(fact["segment"] is None and fact["floating"] for fact in sequence):
            for fact in sequence:
                maxbits = fact["run"].get("maxbits")
                if fact["segment"] is not None and maxbits is not None and maxbits != len(fact["content"]):
                    faults.append(f"run {fact['run']['name']}: MAXBITS {maxbits} for segment {fact['segment']} "
                                  f"of {len(fact['content'])} bits")
        order_index = orders[partition_of_chain[base]]
        for before, after in zip(sequence, sequence[1:]):
            faults += _boundary_faults(base, before, after, elements, order_index, data_pins, output_pins)

    faults += _reorder_faults(tester, facts, elements, segments)
    return faults


def _run_facts(run, segment, start, stop, elements, path_cells, latch_pins, taps, entries, faults) -> dict:
    """What one run lists and names, with the elements that count in it."""
    name = run["name"]
    bits = run.get("bits", {}) or {}
    latch_after = {}

    def listed(items, ordered):
        names = []
        for item in items:
            instance, pin_in, pin_out = _instance(item)
            if instance in elements:
                element = elements[instance]
                if pin_out is not None and pin_out != element.tap.pin:
                    faults.append(f"run {name}: {instance} leaves at {pin_out}, not its tap {element.tap.pin}")
                if not element.path_cells and pin_in is not None and pin_in != element.entry.pin:
                    faults.append(f"run {name}: {instance} is entered at {pin_in}, not {element.entry.pin}")
                names.append(instance)
            elif instance in path_cells and bits.get(instance) == 0:
                continue
            elif (ordered and segment is not None and names and (pin_in, pin_out) in latch_pins
                  and bits.get(instance, 0) == 0):
                latch_after[names[-1]] = instance
            else:
                faults.append(f"run {name} lists {instance}, which is no scan element")
        return names

    floating = listed(run.get("floating", []), False)
    sections = [listed(section, True) for section in run.get("ordered", [])]
    sections = [section for section in sections if section]
    start_port, start_instance, start_pin = end_point(run.get("start"))
    stop_port, stop_instance, stop_pin = end_point(run.get("stop"))
    start_named = taps.get((start_instance, start_pin))
    stop_named = entries.get((stop_instance, stop_pin))
    if start_instance in elements and start_named is None:
        faults.append(f"run {name}: START {start_instance} {start_pin} is not its tap")
    if stop_named is None and stop_instance in elements:
        faults.append(f"run {name}: STOP {stop_instance} {stop_pin} is not its entry pin")
    inside = set(floating) | {member for section in sections for member in section}
    for end, named in (("START", start_named), ("STOP", stop_named)):
        if named in inside:
            faults.append(f"run {name}: {end} names {named}, which the run also lists")
    content = ([start] if start else []) + floating + [m for s in sections for m in s] + ([stop] if stop else [])
    return {"run": run, "segment": segment, "floating": floating, "sections": sections,
            "start": start, "stop": stop, "start_named": start_named, "stop_named": stop_named,
            "start_port": start_port, "stop_port": stop_port,
            "start_latch": None if start_named or start_port or start_instance in elements
            else (start_instance, start_pin),
            "stop_latch": None if stop_named or stop_port or stop_instance in elements else (stop_instance, stop_pin),
            "latch_after": latch_after, "content": content}


def _segment_run_faults(fact, members, elements, library, order_index) -> list[str]:
    faults = []
    name = fact["run"]["name"]
    segment = fact["segment"]
    if fact["floating"]:
        faults.append(f"run {name}: segment run {segment} also lists FLOATING {fact['floating']}")
    if len(fact["sections"]) != 1:
        faults.append(f"run {name}: segment run {segment} holds {len(fact['sections'])} ORDERED sections, not one")
    content = fact["content"]
    if content != members:
        faults.append(f"run {name} holds {content}, not the whole segment {segment}")
    latches = dict(fact["latch_after"])
    for launch, capture in zip(content, content[1:]):
        kind = hop_kind(elements[launch], elements[capture])
        latch = latches.pop(launch, None)
        if kind == "never":
            faults.append(f"run {name}: rising-to-falling hop {launch} -> {capture}")
        elif kind == "direct" and latch is not None:
            faults.append(f"run {name}: latch {latch} on the same-clock hop {launch} -> {capture}")
        elif kind == "latch" and latch is None:
            faults.append(f"run {name}: clock hop {launch} -> {capture} has no lockup latch")
        elif kind == "latch" and elements[launch].sync_first_stage:
            faults.append(f"run {name}: synchronizer first stage {launch} launches into latch {latch}")
        one, two = elements[launch].domain, elements[capture].domain
        if one in order_index and two in order_index and order_index[two] < order_index[one]:
            faults.append(f"run {name}: domain {two} follows {one} against the domain order")
    for launch, latch in latches.items():
        faults.append(f"run {name}: latch {latch} after {launch} ends the section")
    return faults


def _first_fixed(fact):
    """The element that every reorder keeps first in the run, if there is one."""
    if fact["start"]:
        return fact["start"]
    return fact["content"][0] if fact["settled"] and fact["content"] else None


def _last_fixed(fact):
    if fact["stop"]:
        return fact["stop"]
    return fact["content"][-1] if fact["settled"] and fact["content"] else None


def _boundary_faults(base, before, after, elements, order_index, data_pins, output_pins) -> list[str]:
    faults = []
    label = f"chain {base} between {before['run']['name']} and {after['run']['name']}"
    if before["stop_port"] or after["start_port"]:
        return [f"{label}: a port inside the tester chain"]
    one, two = before["exit"], after["entry"]
    if one is None or two is None:
        return faults
    if one in order_index and two in order_index:
        beside = before["segment"] is not None or after["segment"] is not None
        if order_index[two] < order_index[one] or (order_index[two] == order_index[one] and not beside):
            faults.append(f"{label}: domain {two} follows {one} against the domain order")
    kind = hop_kind(one, two)
    # a run between two latches names its own first and last element, and the latch beside them
    if before["stop_latch"] is not None and after["start_named"] is not None:
        latch, pin = before["stop_latch"]
        if pin not in data_pins:
            faults.append(f"{label}: STOP {latch} {pin} is no latch data pin")
        if kind != "latch":
            faults.append(f"{label}: latch {latch} on a {'same-clock' if kind == 'direct' else 'rising-to-falling'} "
                          f"boundary")
        return faults
    if after["start_latch"] is not None and before["stop_named"] is not None:
        latch, pin = after["start_latch"]
        launch = before["stop_named"]
        if pin not in output_pins:
            faults.append(f"{label}: START {latch} {pin} is no latch output pin")
        if kind != "latch":
            faults.append(f"{label}: latch {latch} on a {'same-clock' if kind == 'direct' else 'rising-to-falling'} "
                          f"boundary")
        if elements[launch].sync_first_stage:
            faults.append(f"{label}: synchronizer first stage {launch} launches into latch {latch}")
        return faults
    if before["stop_latch"] is not None:
        latch, pin = before["stop_latch"]
        start = after["start_latch"]
        if start is None or start[0] != latch or pin not in data_pins or start[1] not in output_pins:
            faults.append(f"{label}: STOP {latch} {pin} and START {start} do not pass through one latch")
        if kind == "direct":
            faults.append(f"{label}: latch {latch} on a same-clock boundary")
        if kind == "never":
            faults.append(f"{label}: rising-to-falling boundary")
        return faults

    last, first = _last_fixed(before), _first_fixed(after)
    stop, start = before["stop_named"], after["start_named"]
    if last is not None and first is not None:
        if stop not in (last, first) or start not in (last, first):
            return faults + [f"{label}: STOP {stop} and START {start} do not name the kept hop {last} -> {first}"]
        launch, capture, hop = elements[last], elements[first], f"{last} -> {first}"
    elif last is not None and stop == last and start == last:
        # the run after may put any of its elements first
        launch, capture, hop = elements[last], two, f"{last} -> {after['run']['name']}"
    elif first is not None and stop == first and start == first:
        launch, capture, hop = one, elements[first], f"{before['run']['name']} -> {first}"
    else:
        return faults + [f"{label}: the boundary is neither a latch nor a kept hop between fixed elements"]
    kind = hop_kind(launch, capture)
    if kind != "direct":
        faults.append(f"{label}: kept hop {hop} is a "
                      f"{'rising-to-falling' if kind == 'never' else 'clock'} hop without a latch")
    return faults


def _reorder_faults(tester, facts, elements, segments) -> list[str]:
    """Rules that a DEF-legal reorder could break even where the written order keeps them."""
    faults = []

    def hard_end(fact):
        return fact["stop_named"] is None

    group_hard = Counter()
    for fact in facts.values():
        if hard_end(fact):
            group_hard[fact["run"].get("partition")] += 1

    # SYNCHRONIZER FIRST STAGES
    for name, fact in facts.items():
        for member in fact["floating"]:
            if elements[member].sync_first_stage and group_hard[fact["run"].get("partition")]:
                faults.append(f"run {name}: FLOATING synchronizer first stage {member} can be moved to a run end "
                              f"that meets a latch or the scan-out port")
        for section in fact["sections"]:
            last = section[-1]
            if elements[last].sync_first_stage and hard_end(fact):
                if not (fact["settled"] and fact["content"][-1] != last):
                    faults.append(f"run {name}: synchronizer first stage {last} ends an ORDERED section that can "
                                  f"be placed last before a latch or the scan-out port")
        start = fact["start"]
        if start and elements[start].sync_first_stage and hard_end(fact):
            if not fact["sections"] and len(fact["content"]) > 0:
                faults.append(f"run {name}: START {start} is a synchronizer first stage that a reorder can leave "
                              f"alone before a latch or the scan-out port")

    # RUNS BETWEEN TWO LATCHES
    room = Counter()
    for fact in facts.values():
        room[fact["run"].get("partition")] += max((fact["run"].get("maxbits") or 0) - len(fact["content"]), 0)
    for name, fact in facts.items():
        if fact["start_latch"] is None or fact["stop_latch"] is None or fact["segment"] is not None:
            continue
        if fact["sections"] or fact["start"] or fact["stop"]:
            continue
        label = fact["run"].get("partition")
        own = max((fact["run"].get("maxbits") or 0) - len(fact["content"]), 0)
        if room[label] - own >= len(fact["floating"]):
            faults.append(f"run {name}: a reorder can move its FLOATING elements into other runs of PARTITION "
                          f"{label} and leave latch {fact['start_latch'][0]} feeding latch {fact['stop_latch'][0]}")

    # ORDERED SEGMENTS
    place = set()
    joined = set()
    for fact in facts.values():
        place |= set(fact["content"])
        for section in fact["sections"]:
            joined |= set(zip(section, section[1:]))
        if fact["settled"]:
            joined |= set(zip(fact["content"], fact["content"][1:]))
    for base, numbered in tester.items():
        ordered_runs = [facts[run["name"]] for _, run in numbered]
        for before, after in zip(ordered_runs, ordered_runs[1:]):
            last_fixed, first_fixed = _last_fixed(before), _first_fixed(after)
            if last_fixed and first_fixed:
                joined.add((last_fixed, first_fixed))
    for segment, members in segments.items():
        for one, two in zip(members, members[1:]):
            if one in place and two in place and (one, two) not in joined:
                faults.append(f"ordered segment {segment}: a SCANDEF reorder can separate {one} and {two}")
    return faults
