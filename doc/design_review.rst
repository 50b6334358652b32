Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. Each finding below has its
failing case, its severity, the fix now in the tool specification, and the test
or run that covers it. Rows 16 to 19 come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A test clock mux built from AOI22 and INV inverts. Edges taken from the
       source point label every SDFH falling and every SDFL rising, a
       rising-to-falling hop is built, and a check sharing the labels passes it.
     - high
     - Each element's edge comes from the timer in test mode at its own clock
       pin. The source point only decides whether two elements share a clock.
     - ``tests/unit/test_review01_edges.py``; ``tests/tcl/test_export.py`` (timer edges behind the tiny block's inverting mux); the chain checker on the tiny block (``make -C tests/tools tiny-hodden``)
   * - 2
     - One SCANDEF chain per tester chain lets a DEF-legal reorder put a rising
       flop before a falling one or move half-rate flops into a core run.
     - high
     - One SCANDEF chain per domain run, START and STOP on boundary pins,
       PARTITION from partition and domain, run MAXBITS summing to the chain's.
     - ``tests/unit/test_review02_scandef.py`` (40 legal reorders re-checked); ``tests/unit/test_scandef_segment_runs.py``
   * - 3
     - The stock stitcher rounds its chain count up per clock and edge, has no
       partitions, one ``-max_length`` and skips dont-touch flops, so the 10%
       bar would compare different chain sets.
     - high
     - Stock stitcher once per partition, other partitions dont-touch. The
       wire-length bar is judged on a third branch that runs the tool on the
       chain set the stock branch realized.
     - the vector unit's stock branch (``make -C tests/cases/vector_unit stock``) and the branch on its chain set (``make -C tests/cases/vector_unit stockspec``); run records ``runs/2026-12-21-reduced-stockspec.md`` (reduced block, routed), ``runs/2026-12-22-vector-unit-stockspec-routed.md`` (full size at 1600 ps, routed and measured) and ``runs/2026-12-22-vector-unit-branches-1750.md`` and ``runs/2026-12-22-vector-unit-branches-1810.md`` (full size at 1750 and 1810 ps, routed and judged)
   * - 4
     - After a netlist drop a surviving flop changes clock, edge or partition
       and keeps its old place, giving an unlatched or rising-to-falling hop.
     - high
     - A matched element keeps its place only if partition, domain and ORDERED
       membership are unchanged. Latches are worked out again and the result is
       checked before writing.
     - not built yet (reuse after a netlist drop)
   * - 5
     - A chain ends on a synchronizer's first stage and the crossing check
       fails it.
     - medium
     - First stages are flagged, never end a chain and never launch into a
       latch.
     - ``tests/unit/test_review05_sync.py``; ``tests/tcl/test_first_stage.py``
   * - 6
     - An ORDERED segment holding a rising then a falling flop forces a
       rising-to-falling hop, and one crossing clocks gets no latch.
     - high
     - Every hop inside a segment is checked. Rising-to-falling is
       ``E_ORDERED_EDGE``, a clock hop gets its latch inside the segment.
     - ``tests/unit/test_review06_ordered.py``; ``tests/unit/test_scandef_segment_runs.py``
   * - 7
     - odb refuses edits on a dont-touch flop or net and the replay stops
       half way.
     - high
     - The Tcl layer lifts dont-touch for the edit alone and restores it in the
       same step, recorded in the change list.
     - ``tests/unit/test_changes.py`` (``test_review07_*``); ``tests/integration/test_tiny.py::test_review07_replay_on_tiny_restores_flag``; ``tests/tcl/test_replay.py::test_refuses_dont_touch_edit_without_lift``
   * - 8
     - The routed database is full of fillers, so legalizing a hold cell fails.
     - high
     - Fillers are removed in a window, the new cells legalized, the window
       refilled and ``check_placement`` run.
     - ``hodden repair-hold`` on the routed tiny block: ``tests/integration/test_repair_hold_tiny.py`` (``test_placement_is_legal``, ``test_existing_cells_keep_place_master_status_and_dont_touch``); window merging in ``tests/dev/test_repair_hold.py::test_windows_merge``; the filler window alone in ``tests/tcl/test_replay.py::test_hold_cell_in_filled_window``
   * - 9
     - A change list replayed on a rerun database lands on other nets with no
       error.
     - medium
     - The header fingerprints the database, replay checks it first, and pins
       are named by instance and pin.
     - ``tests/integration/test_tiny.py`` (``test_review09_*``); ``tests/tcl/test_replay.py`` (``test_refuses_*``)
   * - 10
     - MAXBITS 1030 and 1030 with ORDERED 500, 400, 400, 300, 200, 200 and 50
       floating flops fit, but first-fit-decreasing fails.
     - medium
     - Necessary checks, then first-fit-decreasing, then an exact search with a
       time limit. An undecided pack is its own error.
     - ``tests/unit/test_review10_capacity.py``
   * - 11
     - The routed scan length counted only branches to SI pins, so delay cells
       and hold buffers hide scan wire, and the scan enable tree dilutes the cut.
     - high
     - Scan-only branches to any scan load and scan-only nets in full, with the
       scan enable tree apart. The hop cost estimates the same wire.
     - ``tests/tools/test_scanlength.py::test_planted_miscount_is_caught``; the hop cost in ``tests/unit/test_order.py``
   * - 12
     - Full-size branches run one after another take longer than an eight-hour run window.
     - medium
     - Two branches at a time by memory, and a make target that resumes from
       kept stage databases.
     - the branch targets resume from content stamps (``flow/orfs_stages.py``, ``tests/flow/test_orfs_stages.py``); the full-size stock branch was stopped after its tree and its global route and resumed each time from its kept stage databases (run record ``runs/2026-12-22-vector-unit-stock-routed.md``); at 1750 ps the start and all three branches ran from an empty build folder to judged final databases in one window of under four hours, detailed routing one branch at a time (run record ``runs/2026-12-22-vector-unit-branches-1750.md``); at 1810 ps ``make full`` ran the start and all three branches from a clean worktree in one window, where it showed that an outer ``make -j`` ran ORFS's stage targets side by side, now fixed (run record ``runs/2026-12-22-vector-unit-branches-1810.md``)
   * - 13
     - An SRAM capture register misses shift hold by up to 20 ps, and the rule
       against cells on its nets forbade the only fix.
     - high
     - No cell on its functional fanout. A delay cell beside the next SI pin is
       allowed.
     - ``tests/integration/test_repair_hold_tiny.py`` (``test_guarded_and_sram_hops_are_under_the_margin_before_the_pass``, ``test_functional_loads_are_untouched``, ``test_dont_touch_is_lifted_around_its_edits_and_restored``)
   * - 14
     - Each clock gate output became its own source point, and OpenSTA passes
       no edge through a gate held enabled.
     - medium
     - Clock gates are named in the library description and passed through.
       Shift timing puts a combinational generated clock on each gate output.
     - ``tests/unit/test_review14_clock_gates.py``; ``tests/integration/test_tiny.py::test_review14_export_gives_gated_flops_the_ungated_source``; ``tests/tcl/test_export.py::test_edge_check_sees_missing_gate_clock``
   * - 15
     - The chain bar was judged by the tool's own check, which shares its
       labels, and a zero-delay shift simulation passes a missing latch.
     - high
     - An independent chain checker sharing no code with the tool, with edges
       and source points from OpenSTA in shift mode.
     - ``tests/tools/test_chaincheck.py`` (``test_missing_latch``, ``test_rising_to_falling_hop``); ``make -C tests/tools tiny-hodden``
   * - 16
     - Falling and rising runs of one clock joined without a latch. A reorder
       of the SCANDEF gives one SI pin two drivers and loses a flop.
     - high
     - At such a boundary the last falling flop is the fixed STOP and the first
       rising flop the fixed START of their runs. The hop between them is kept.
     - ``tests/unit`` (``test_case1_*``)
   * - 17
     - The change list fingerprint holds no connections, so a list replayed on
       a database stitched in another order closes a chain into a loop.
     - high
     - The header records the present driver of every pin the list touches,
       and replay refuses any difference.
     - ``tests/unit/test_changes.py`` (``test_case2_*``); ``tests/integration/test_tiny.py::test_case2_replay_refuses_other_stitch_order``
   * - 18
     - An inverter in front of SI is either bypassed or left out of the chain
       parity, because the element's entry was taken at SI.
     - medium
     - Each element records its scan entry pin ahead of any buffer or
       inverter. Hops connect there and polarity is counted from there.
     - ``tests/unit`` (``test_case3_*``); ``tests/integration/test_tiny.py`` (``test_case3_*``)
   * - 19
     - Two ORDERED segments that go from falling to rising are packed into one
       chain, where no legal order exists.
     - medium
     - At most one such segment per chain in the pack, the search and moves.
       A partition with more of them than chains is reported at once.
     - ``tests/unit`` (``test_case4_*``); ``tests/unit/test_review10_capacity.py::test_review10_crossing_segments_one_per_chain``
