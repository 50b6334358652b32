Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. Each finding below has its
failing case, its severity, the fix now in the tool specification, and the test
or run that covers it. Rows A to D come from a second reading of the plan,
and the table under Second release from the review of the plan's second
release.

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
     - ``tests/unit/test_reuse.py`` (``test_review04_*``: flops that change clock, edge and partition); the tiny block's drop case ``tests/integration/test_tiny_drop.py``; the vector unit's drop (``make -C tests/cases/vector_unit drop``)
   * - 5
     - A chain ends on a synchronizer's first stage and the crossing check
       fails it.
     - medium
     - First stages are flagged, never end a chain and never launch into a
       latch.
     - ``tests/unit/test_review05_sync.py``; ``tests/tcl/test_first_stage.py``;
       the chain checker's first-stage rule (``tests/tools/test_chaincheck.py``,
       and ``make -C tests/tools lsu-sync-last`` on the load-store unit);
       sign-off's crossings check on the load-store unit's three branches
       (``runs/2026-12-24-load-store-unit-release-2.0.md``)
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
   * - A
     - Falling and rising runs of one clock joined without a latch. A reorder
       of the SCANDEF gives one SI pin two drivers and loses a flop.
     - high
     - At such a boundary the last falling flop is the fixed STOP and the first
       rising flop the fixed START of their runs. The hop between them is kept.
     - ``tests/unit`` (``test_case1_*``)
   * - B
     - The change list fingerprint holds no connections, so a list replayed on
       a database stitched in another order closes a chain into a loop.
     - high
     - The header records the present driver of every pin the list touches,
       and replay refuses any difference.
     - ``tests/unit/test_changes.py`` (``test_case2_*``); ``tests/integration/test_tiny.py::test_case2_replay_refuses_other_stitch_order``
   * - C
     - An inverter in front of SI is either bypassed or left out of the chain
       parity, because the element's entry was taken at SI.
     - medium
     - Each element records its scan entry pin ahead of any buffer or
       inverter. Hops connect there and polarity is counted from there.
     - ``tests/unit`` (``test_case3_*``); ``tests/integration/test_tiny.py`` (``test_case3_*``)
   * - D
     - Two ORDERED segments that go from falling to rising are packed into one
       chain, where no legal order exists.
     - medium
     - At most one such segment per chain in the pack, the search and moves.
       A partition with more of them than chains is reported at once.
     - ``tests/unit`` (``test_case4_*``); ``tests/unit/test_review10_capacity.py::test_review10_crossing_segments_one_per_chain``

Second release
--------------

The plan's section on the netlist drop and the load-store unit was reviewed
in the same way by one reviewer with no part in it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - The stock stitcher rounds its chain count per clock and edge, so a drop
       that moves 20 flops to the half-rate clock gives that class a third
       chain, and a previous SCANDEF refused for its chain set stops the stock
       specification branch.
     - high
     - Previous runs are matched to the new chain set by partition and domain,
       an unmatched run's elements are new, and the mapping is reported.
     - ``tests/unit/test_reuse.py`` (``test_review16_*``: a class that gains
       a chain and one that loses one); the vector unit drop's stock
       specification branch (``make -C tests/cases/vector_unit drop``), whose
       classes keep their chain counts on this drop
       (``runs/2026-12-24-vector-unit-drop-release-2.0.md``)
   * - 17
     - The drop removes a member of an ORDERED segment, and a previous SCANDEF
       naming a flop that no longer exists was refused, so the tool branch
       stopped on the change the drop exercises.
     - medium
     - ORDERED segments come from the new specification. A segment that
       gained or lost a member is placed whole and reported as changed.
     - ``tests/unit/test_reuse.py`` (``test_review17_*``); the vector unit
       drop's tool branch (``result_tag`` gains and ``lane1_capture`` loses a
       member; ``runs/2026-12-24-vector-unit-drop-release-2.0.md``)
   * - 18
     - Eight chains of 470 bits with MAXBITS recomputed to 465. A one-run chain
       has no run boundary to cut at, and cutting a two-run chain releases 200
       or 270 elements into chains of other domains.
     - medium
     - An overfull chain gives up the fewest elements at its run ends to a
       chain of the same partition and domain.
     - ``tests/unit/test_reuse.py`` (``test_review18_*``, one-run and two-run
       chains)
   * - 19
     - Synthesis numbers unnamed cells in netlist order, so seeding every
       name-matched cell scatters the logic, and a domain keyed by a
       synthesized source point matches nothing.
     - medium
     - Only flops, macros and RTL-named instances are seeded
       (``flow/seed_positions.tcl``). Domains are keyed by the source point's
       RTL name.
     - ``tests/unit/test_reuse.py`` (``test_review19_*``, renumbered cells);
       the drop start's displacement record (``displacement.txt`` of the
       drop's start, in its run record)
   * - 20
     - Load-store unit, eight-entry request FIFO. The core resets alone while
       six entries are written and four read. The Gray write pointer jumps two
       bits to zero, the bus side can sample a value never held and sends
       stale slots, and the core takes three old responses after its reset.
     - high
     - A reset of either domain empties both FIFOs. Each reset is carried into
       the other domain through a reset synchronizer and clears the far
       pointer, its synchronizer stages and the far valid. Both sides hold
       ready and valid low until each has seen the other's cleared pointer.
     - ``tests/cases/load_store_unit/model/fifo_reset.m`` (``make model``);
       the load-store unit's smoke test (each reset alone, mid-traffic, and an
       access in the first cycle after it ends, in both FIFOs)
   * - 21
     - The load-store unit's budget took 25,000 over about 71,000 cells, a third,
       though both are estimates of one count, so the ratio is about 0.56 and
       a detailed route about 13 GB.
     - low
     - Budget restated.
     - the load-store unit's Size section; its release run record
       (``runs/2026-12-24-load-store-unit-release-2.0.md``: 16,725 cells, 0.24
       of the vector unit's, detailed route at 9.9 GB at its peak)

Release 2.1
-----------

The plan's section on the clock rules in the repair's route and on building
every block from one commit was reviewed in the same way by one reviewer
with no part in it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - The route's repair iterations rip up the nets of a marker, clock nets
       among them, and with the rules off a clock net can be rerouted at the
       LEF's spacing beside a functional wire. A measurement that compares
       changed nets with rule nets only meets the clock net's own wire at
       distance 0, or, leaving it out, never measures it against the signal
       wire beside it.
     - high
     - The pass fails when a rule net's wires differ after its route, unless
       it names the net and its own spacing check passes it. The measurement
       checks each changed rule net against every other wire.
     - ``tests/tools/test_rule_spacing.py::test_clock_net_at_lef_spacing_fails``;
       ``tests/integration/test_repair_hold_rules.py`` (``test_rule_net_lines_agree_with_the_geometry``,
       ``test_rule_net_inside_its_spacing_fails_with_status_1``); the rule spacing bar of every hodden branch in the
       release 2.1 run records
   * - 23
     - After DRT-1231 the pass reroutes the named pin's net (the scan enable
       net, across the die), which is in no change list, and a net rerouted
       one track over keeps its wire entry count, so neither is named. A
       measurement fed from the pass's lists never sees them.
     - high
     - The measurement finds changed nets itself by comparing every net's
       wire geometry before and after the pass. The pass compares geometry
       too.
     - ``tests/tools/test_rule_spacing.py::test_unnamed_reroute_fails``
   * - 24
     - The measurement reads the rules from the database it judges. A pass
       that fails to put the rules back leaves no rule net, so the bar reads
       0 and passes. A rule that the pass gives its own nets makes a two-cell
       delay string fail with no clock wire near.
     - medium
     - Rule nets and spacings come from the routed database before the pass.
       Fewer rule nets or changed rules fail. The pass's own ruled nets count
       as ordinary nets.
     - ``tests/tools/test_rule_spacing.py`` (``test_rules_left_off_fail``,
       ``test_other_rule_fails``, ``test_narrowed_rule_fails``,
       ``test_own_rule_net_is_ordinary``)
   * - 25
     - Revision 1's stock branch rerun with today's flow can fail sign-off on
       a shift-mode register hold miss, as the drop's stock branch did, and a
       pending row can only land in a new commit, which then has to run all
       three targets again (8 to 11 hours).
     - medium
     - Every stock-branch shift-hold failure stands in ``signoff/pending``
       before the run (rows ``*hold/shift/*`` of both vector unit revisions),
       because the stock stitcher never repairs shift hold. A commit that
       changes only pending rows or documents judges again from the kept
       databases, whose stamps match.
     - the release 2.1 run records
   * - 26
     - The drop's stages are in their own work folder, and the lock for
       detailed routing was per work folder, so revision 1's and the drop's
       full-size routes could run at once (2 x 22 GB on a 48 GB machine).
     - medium
     - One lock for detailed routing and repair over the whole build folder
       (``build/locks``) for every full-size block and revision.
     - ``tests/flow/test_orfs_stages.py`` (``test_shared_lock_dir_serializes_two_work_folders``,
       ``test_full_size_targets_of_every_block_and_revision_share_the_build_lock``);
       the release 2.1 run records
