from __future__ import annotations

import bisect
import gzip
import re
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

from hodden.model import HoddenError
from hodden.spec import match_any


@dataclass(frozen=True)
class ScanCell:
    masters: tuple[str, ...]
    clock: str
    data: str
    scan_in: str
    scan_enable: str
    output: str
    output_inverts: bool
    active_edge: str                            # rise or fall, at its own clock pin


@dataclass(frozen=True)
class LockupCell:
    master: str
    data: str
    clock: str
    output: str
    masters: tuple[str, ...] = ()               # patterns that recognize a placed latch, resized ones too


@dataclass(frozen=True)
class DelayCell:
    master: str
    input: str
    output: str


@dataclass(frozen=True)
class Table:
    slews: tuple[float, ...]                    # index_1, input transition (ps)
    loads: tuple[float, ...]                    # index_2, output load (fF)
    values: tuple[tuple[float, ...], ...]

    def at(self, slew: float, load: float) -> float:
        """Bilinear interpolation, extrapolated linearly past the table's edges."""
        def bracket(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
            lower = upper - 1
            return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

        i0, i1, u = bracket(self.slews, slew)
        j0, j1, v = bracket(self.loads, load)
        row0 = self.values[i0][j0] + (self.values[i0][j1] - self.values[i0][j0]) * v
        row1 = self.values[i1][j0] + (self.values[i1][j1] - self.values[i1][j0]) * v
        return row0 + (row1 - row0) * u


@dataclass(frozen=True)
class DelayTiming:
    """One delay cell at one corner, in ps and fF."""
    master: str
    area: float
    input_cap: float
    rise: Table
    fall: Table
    rise_slew: Table
    fall_slew: Table

    def delay(self, slew: float, load: float, worst: bool) -> float:
        values = (self.rise.at(slew, load), self.fall.at(slew, load))
        return max(values) if worst else min(values)

    def slew(self, slew: float, load: float, worst: bool) -> float:
        values = (self.rise_slew.at(slew, load), self.fall_slew.at(slew, load))
        return max(values) if worst else min(values)


@dataclass
class Library:
    kit: str
    scan_cells: list[ScanCell]
    lockups: dict[str, LockupCell]              # "low" and "high"
    clock_gate_masters: list[str]
    clock_gate_clock: str
    clock_gate_output: str
    buffers: list[str]
    inverters: list[str]
    delay_cells: list[DelayCell] = field(default_factory=list)

    def find_scan_cell(self, master: str) -> ScanCell | None:
        for cell in self.scan_cells:
            if match_any(cell.masters, master):
                return cell
        return None

    def scan_cell(self, master: str) -> ScanCell:
        cell = self.find_scan_cell(master)
        if cell is None:
            raise HoddenError("E_LIBRARY", f"master {master} matches no scan_cell entry of the {self.kit} library")
        return cell

    def lockup(self, kind: str) -> LockupCell:
        if kind not in self.lockups:
            raise HoddenError("E_LIBRARY", f"no lockup latch of kind {kind!r}")
        return self.lockups[kind]

    def is_lockup(self, master: str) -> bool:
        return any(cell.master == master or match_any(cell.masters, master)
                   for cell in self.lockups.values())

    def is_clock_gate(self, master: str) -> bool:
        return match_any(self.clock_gate_masters, master) is not None

    def is_buffer(self, master: str) -> bool:
        return match_any(self.buffers, master) is not None

    def is_inverter(self, master: str) -> bool:
        return match_any(self.inverters, master) is not None

    def delay_cell(self, master: str) -> DelayCell | None:
        for cell in self.delay_cells:
            if cell.master == master:
                return cell
        return None


# DELAY CELLS FROM LIBERTY
# A small reader that takes only what a delay string needs: area, input
# capacitance and the four NLDM tables of the input-to-output arc.

def _open_text(path: Path) -> str:
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt", errors="replace") as stream:
            return stream.read()
    except OSError as error:
        _fail(f"cannot read Liberty file {path}: {error}")


def group_end(text: str, opening: int) -> int:
    """The index of the brace that closes the Liberty group opened at opening."""
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    _fail("a Liberty group is not closed")


def _group(text: str, start: int) -> str:
    """The body of the group whose opening brace is the first one at or after start."""
    opening = text.index("{", start)
    return text[opening + 1:group_end(text, opening)]


def _unit(text: str, pattern: str, scales: dict[str, float], what: str) -> float:
    found = re.search(pattern, text)
    if found is None:
        return 1.0
    unit = found.group(1).replace(" ", "").lower()
    if unit not in scales:
        _fail(f"Liberty {what} unit {found.group(1)!r} is not supported")
    return scales[unit]


def _numbers(text: str) -> tuple[float, ...]:
    return tuple(float(item) for item in re.findall(r"[-+0-9.eE]+", text))


def _table(timing: str, name: str, time_scale: float, cap_scale: float, where: str) -> Table:
    found = re.search(rf"\b{name}\s*\([^)]*\)\s*{{", timing)
    if found is None:
        _fail(f"{where} has no {name} table")
    body = _group(timing, found.start())
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not (index_1 and index_2 and values):
        _fail(f"{where}: {name} is not a two-index table")
    slews = tuple(value * time_scale for value in _numbers(index_1.group(1)))
    loads = tuple(value * cap_scale for value in _numbers(index_2.group(1)))
    rows = tuple(tuple(value * time_scale for value in _numbers(row))
                 for row in re.findall(r"\"([^\"]*)\"", values.group(1)))
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        _fail(f"{where}: {name} has {len(rows)} rows for {len(slews)} slews and {len(loads)} loads")
    return Table(slews, loads, rows)


def _pin_group(cell: str, pin: str) -> str | None:
    found = re.search(rf"\bpin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)\s*{{", cell)
    return _group(cell, found.start()) if found else None


def read_delay_timing(library: Library, liberty_paths) -> dict[str, DelayTiming]:
    """Timing of every delay cell of the description, from one corner's Liberty files."""
    if not library.delay_cells:
        _fail(f"the {library.kit} library description names no delay cell")
    wanted = {cell.master: cell for cell in library.delay_cells}
    found: dict[str, DelayTiming] = {}
    for path in map(Path, liberty_paths):
        text = _open_text(path)
        names = [name for name in wanted if name not in found
                 and re.search(rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)", text)]
        if not names:
            continue
        time_scale = _unit(text, r"time_unit\s*:\s*\"?1\s*([a-z]+)\"?", {"ps": 1.0, "ns": 1000.0}, "time")
        cap_scale = _unit(text, r"capacitive_load_unit\s*\(\s*1\s*,\s*([a-z]+)\s*\)",
                          {"ff": 1.0, "pf": 1000.0}, "capacitance")
        for name in names:
            cell = wanted[name]
            where = f"{path.name}: cell {name}"
            start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)", text).start()
            body = _group(text, start)
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            input_pin = _pin_group(body, cell.input)
            output_pin = _pin_group(body, cell.output)
            if area is None or input_pin is None or output_pin is None:
                _fail(f"{where} lacks its area or pin {cell.input} or {cell.output}")
            capacitance = re.search(r"(?<![_a-z])capacitance\s*:\s*([0-9.eE+-]+)", input_pin)
            if capacitance is None:
                _fail(f"{where}: pin {cell.input} has no capacitance")
            timing = None
            for match in re.finditer(r"\btiming\s*\(\s*\)\s*{", output_pin):
                group = _group(output_pin, match.start())
                if re.search(rf"related_pin\s*:\s*\"?{re.escape(cell.input)}\"?\s*;", group):
                    timing = group
                    break
            if timing is None:
                _fail(f"{where}: no timing arc from {cell.input} to {cell.output}")
            found[name] = DelayTiming(
                master=name, area=float(area.group(1)), input_cap=float(capacitance.group(1)) * cap_scale,
                rise=_table(timing, "cell_rise", time_scale, cap_scale, where),
                fall=_table(timing, "cell_fall", time_scale, cap_scale, where),
                rise_slew=_table(timing, "rise_transition", time_scale, cap_scale, where),
                fall_slew=_table(timing, "fall_transition", time_scale, cap_scale, where))
    missing = sorted(set(wanted) - set(found))
    if missing:
        _fail(f"delay cell {missing[0]} is in none of the Liberty files given")
    return found


# LOADING

def _fail(message: str):
    raise HoddenError("E_LIBRARY", message)


def _keys(table, where: str, required: set[str], optional: set[str] = frozenset()) -> dict:
    if not isinstance(table, dict):
        _fail(f"{where} must be a table")
    unknown = sorted(set(table) - required - optional)
    if unknown:
        _fail(f"{where} has unknown key {unknown[0]!r}")
    missing = sorted(required - set(table))
    if missing:
        _fail(f"{where} is missing {missing[0]!r}")
    return table


def _name(table: dict, key: str, where: str) -> str:
    value = table[key]
    if not isinstance(value, str) or not value:
        _fail(f"{where}: {key!r} must be a non-empty string")
    return value


def _names(table: dict, key: str, where: str) -> list[str]:
    value = table[key]
    if not isinstance(value, list) or not value or not all(isinstance(v, str) and v for v in value):
        _fail(f"{where}: {key!r} must be a non-empty list of strings")
    return list(value)


def _parse(data: dict) -> Library:
    _keys(data, "library description", {"kit", "scan_cell", "lockup", "clock_gate", "path"},
          {"delay_cell"})
    kit = _name(data, "kit", "library description")

    scan_cells = []
    if not isinstance(data["scan_cell"], list) or not data["scan_cell"]:
        _fail("[[scan_cell]] must list at least one entry")
    for index, raw in enumerate(data["scan_cell"], 1):
        where = f"scan_cell {index}"
        _keys(raw, where, {"masters", "clock", "data", "scan_in", "scan_enable", "output",
                           "output_inverts", "active_edge"})
        if not isinstance(raw["output_inverts"], bool):
            _fail(f"{where}: 'output_inverts' must be true or false")
        if raw["active_edge"] not in ("rise", "fall"):
            _fail(f"{where}: 'active_edge' must be rise or fall, not {raw['active_edge']!r}")
        scan_cells.append(ScanCell(
            masters=tuple(_names(raw, "masters", where)),
            clock=_name(raw, "clock", where), data=_name(raw, "data", where),
            scan_in=_name(raw, "scan_in", where), scan_enable=_name(raw, "scan_enable", where),
            output=_name(raw, "output", where), output_inverts=raw["output_inverts"],
            active_edge=raw["active_edge"]))

    lockup = _keys(data["lockup"], "[lockup]", {"transparent_low", "transparent_high"})
    lockups = {}
    for kind, key in (("low", "transparent_low"), ("high", "transparent_high")):
        raw = _keys(lockup[key], f"lockup.{key}", {"master", "data", "clock", "output"}, {"masters"})
        names = {k: _name(raw, k, f"lockup.{key}") for k in ("master", "data", "clock", "output")}
        patterns = raw.get("masters", [])
        if not isinstance(patterns, list) or not all(isinstance(item, str) and item for item in patterns):
            _fail(f"lockup.{key}.masters must be a list of master patterns")
        lockups[kind] = LockupCell(**names, masters=tuple(patterns))
    if lockups["low"].master == lockups["high"].master:
        _fail("transparent_low and transparent_high name the same master")

    gate = _keys(data["clock_gate"], "[clock_gate]", {"masters", "clock", "output"})
    path = _keys(data["path"], "[path]", {"buffers", "inverters"})

    delay_cells = []
    raw_delays = data.get("delay_cell", [])
    if not isinstance(raw_delays, list):
        _fail("[[delay_cell]] must be an array of tables")
    for index, raw in enumerate(raw_delays, 1):
        raw = _keys(raw, f"delay_cell {index}", {"master", "input", "output"})
        delay_cells.append(DelayCell(**{k: _name(raw, k, f"delay_cell {index}") for k in raw}))

    return Library(
        kit=kit, scan_cells=scan_cells, lockups=lockups,
        clock_gate_masters=_names(gate, "masters", "[clock_gate]"),
        clock_gate_clock=_name(gate, "clock", "[clock_gate]"),
        clock_gate_output=_name(gate, "output", "[clock_gate]"),
        buffers=_names(path, "buffers", "[path]"),
        inverters=_names(path, "inverters", "[path]"),
        delay_cells=delay_cells)


def load_library(source) -> Library:
    """Reads a library description file, or takes an already parsed dict (tests)."""
    if isinstance(source, dict):
        return _parse(source)
    path = Path(source)
    try:
        text = path.read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        _fail(f"cannot read {path}: {error}")
    try:
        data = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        _fail(f"{path} is not valid TOML: {error}")
    return _parse(data)
