hodden internals
================

The package is plain Python 3.11 with no dependency outside the standard
library. Tests use pytest. The data classes shared by every module are in
``hodden/model.py``.

Modules
-------

=================== ==========================================================================
module              entry points
=================== ==========================================================================
``spec``            ``load_spec(path) -> ScanSpec``, ``match(pattern, name) -> bool``
``library``         ``load_library(path) -> Library``; ``Library.scan_cell(master)``,
                    ``Library.lockup(kind)`` with kind ``"low"`` or ``"high"``,
                    ``Library.is_clock_gate(master)``, ``is_buffer``, ``is_inverter``
``snapshot``        ``load_snapshot(path_or_dict) -> Snapshot``, ``dump_snapshot``
``segments``        ``assign_partitions(snapshot, spec) -> dict[str, list[str]]``,
                    ``build_segments(snapshot, spec, library) -> dict[str, list[Segment]]``
``capacity``        ``pack(sizes, capacities, crossing, time_limit) -> list[int]``,
                    ``check_partition(partition, segments) -> dict[str, list[str]]``
``targets``         ``water_level(bits, maxbits, fixed=None) -> list[int]``
``domains``         ``domain_order(domains) -> list``, ``hop_kind(launch, capture) -> str``,
                    ``latch_kind(launch, capture) -> str | None``,
                    ``short_ends(share, reserved, ends) -> list[int]``,
                    ``clear_allocate(targets, bits, reserved, exclusive, ends, orders, limit)``
``assign``          ``split(items, sizes, pinned) -> list[list[Item]]``,
                    ``match(pieces, slots) -> list[int]``
``order``           ``hop_cost(tap_xy, tap_loads, entry_xy) -> float``,
                    ``order_path(start, end, items, budget) -> list[Item]``,
                    ``improve_chains(paths, budget) -> dict``
``stitch``          ``plan_stitch(snapshot, spec, library, budget) -> Plan``,
                    ``plan_restitch(snapshot, spec, library, scandef, budget) -> Plan``
``scandef``         ``write_scandef(plan, snapshot, spec) -> str``, ``read_scandef(text) -> list[dict]``,
                    ``enclosed_ends(chain) -> list[tuple[bool, bool]]``
``changes``         ``make_changes(plan, snapshot, spec, library, command) -> list[dict]``,
                    ``write_changes(path, lines)``, ``read_changes(path)``,
                    ``cell_connections(snapshot, name)``
``check``           ``check_plan(plan, snapshot, spec, library) -> list[str]``,
                    ``check_scandef_runs(runs, snapshot, spec, library) -> list[str]``
``sdc``             ``write_test_sdc(spec, plan, snapshot) -> str``
``report``          ``write_report(plan, snapshot, spec) -> (str, dict)``
``repair_hold``     ``read_timing(path) -> Timing``, ``choose_string(deficit, setup_room, fast, slow,
                    max_cells, derate)``, ``plan_round(fast, slow, library, scan_outs, margin,
                    ...) -> (repairs, left, next_index)``, ``make_round_changes(repairs, timing,
                    library, spec_sha256) -> list[dict]``, ``repair_hold_pass(args) -> int``;
                    delay cells come from ``library.read_delay_timing(library, liberty_paths)``
``cli``             ``main(argv) -> int``
=================== ==========================================================================

Ordering items
--------------

``assign`` and ``order`` see segments as ``order.Item``:

.. code-block:: python

    @dataclass
    class Item:
        key: str                            # segment name
        bits: int
        entry_xy: tuple[float, float]       # first element's entry pin
        tap_xy: tuple[float, float]         # last element's tap
        tap_loads: list[tuple[float, float]]
        movable: bool = True                # False for a fixed START or STOP
        pinned: str | None = None           # chain that the capacity pack chose

A path runs from a start point to an end point. The start point is a port, a
latch output or a fixed element's tap, given as ``(xy, loads)``; the end point
is an entry or port ``xy``. ``order_path`` returns the items in path order and
never moves an item whose ``movable`` is false from its end.

``improve_chains`` takes the paths of one partition and domain in different
chains, each as ``{"chain": name, "start": ..., "end": ..., "items": [...],
"target": bits}``, moves and swaps items between them while every path keeps
its target, and returns the new paths with ``{"gain": um, "seconds": s}``.

Run ends and removed cells
--------------------------

``domains.RunEnds`` describes, for one partition, what each cell (chain,
domain position) of the domain cut needs where its run meets a latch or the
scan-out port: the FLOATING flops of each domain that are no first stage
(``plain``), and the cells that end safely anyway (``guarded``, ``bare``,
``open``). ``short_ends`` lists the domains that a cut leaves short, and
``clear_allocate`` returns a cut with none, or the reason ``"none"`` or
``"undecided"``. ``stitch._cut`` raises ``E_SYNC_LAST`` on either reason.

A restitch fills ``Plan.removed`` with the present latches that no hop needs
any more. ``changes.make_changes`` writes a ``remove_instance`` for each,
fingerprinted from ``Snapshot.latches`` (``model.PlacedCell``: master, origin,
orientation, input drivers and output loads) and from the scan edges that end
on the latch. A ``remove_instance`` can serve any other cell whose record the
caller puts in the header the same way.
