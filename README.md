# hodden-dft

hodden is a placement-aware scan stitcher for ASAP7 blocks in OpenROAD. A
Python package makes every decision: capacity, chain targets, domain order,
lockup latches, assignment and ordering. A thin Tcl layer inside `openroad`
exports a snapshot of the database and the timer, and replays the change list
that the Python side returns. It writes the restitched database, a SCANDEF, a
test-mode SDC, a replayable change list and a report.

The specification is `doc/tool_spec.rst`, the module interfaces are in
`doc/internals.rst`, and the review of the plan is `doc/design_review.rst`.

## Use

```sh
pip install -e .
hodden stitch --db 3_3_place_gp.odb --spec scan.toml --library libraries/asap7.toml \
    --liberty LIB... --sdc test_mode.sdc --out stitch/
hodden restitch --db 3_5_place_dp.odb --scandef stitch/scan.def ... --out restitch/
hodden check --db final.odb --spec scan.toml --scandef restitch/scan.def ...
hodden replay --db IN.odb --changes stitch/changes.jsonl --out OUT.odb
```

Exit status is 0 on success, 1 when `check` finds a fault, 2 for bad input
(nothing is written) and 3 for an internal error.

## Tests

The test command is `make ci`, which `.ci/run` calls after installing pytest
and the package into `build/venv`. It runs these targets through
`tests/ci_schedule.sh`, which runs `tiny` and `tools` one after the other
beside `reduced` and keeps each target's log in `build/ci/`:

| target | what |
|---|---|
| `make test` | developer tests (`tests/dev`), the tests written from the specification (`tests/unit`) and the flow scripts' tests (`tests/flow`) |
| `make tiny` | the tiny block through placement and routing, the Tcl layer's tests and the integration tests |
| `make tools` | the judging tools' own tests, and the tiny block stitched by hodden and judged by them |
| `make reduced` | the reduced vector unit through placement, stitch, detailed placement, restitch, the independent chain checker and the shift test |
| `make faults` | the planted faults of `tests/faults/table.csv`, each of which a check must catch |

Full-size runs are outside CI: `make full` builds the vector unit's start and
every branch from committed files, resuming from kept stage databases.

## Status

Each figure names the run record (in `runs/`, which gives its commit) or the
make target it comes from. The full-size figures come from the start of
commit `134a3e9` (core clock 1750 ps,
`runs/2026-12-22-vector-unit-start-1750.md`) and its three branches, run
with the flow and the stitcher of that commit, judged at commits `2960d6b`
and `84e8ed3`, and their shift-mode timing judged again with the test-mode
SDC of commit `e445744` (`runs/2026-12-22-vector-unit-branches-1750.md`);
the reduced block's come from CI. The earlier start at 1600 ps and its branches stay in `runs/`:
their repairs took about nine hours a branch, longer than a run window, which
is why the clock moved (Vector unit flow, Clock period).

At full size the stitcher has run end to end: stitch at global placement
(37 s), restitch after detailed placement (32 s), then the stock tree,
routing and final stage. On its final database the independent chain
checker and the shift test pass, `signoff` finds the logic equivalent to the
RTL, and its routed scan length is 13,058.8 um against the stock branch's
19,057.4 um. The wire-length bar is judged on the branch that runs the
stitcher on the stock branch's own chains: 13,344.8 um against
19,057.4 um, 30.0% below (`make bars`). The other comparative bars are met except DRC, missed by one
router violation at an SRAM pin; the zero shift-hold bar is missed at the
scan outputs of three chains.

| bar (vector unit) | state | figure | from |
|---|---|---|---|
| chains within MAXBITS, balanced where capacity allows, ORDERED intact | met, full size (final database) and reduced | 16 chains, p0 8 x 473 bits (MAXBITS 520), p1 4 x 445 (MAXBITS 445, binding), 2 x 484 and 2 x 483 (MAXBITS 500); chain checker PASS | `runs/2026-12-22-vector-unit-branches-1750.md` |
| every chain shifts in simulation of the final netlist | met, full size and reduced | 16 chains, 976 shift cycles on 68,167 cells, no mismatch | `runs/2026-12-22-vector-unit-branches-1750.md` |
| functional logic unchanged | met, full size and reduced | `signoff` equiv passed on the tool branch (with scan enable at 0) | `runs/2026-12-22-vector-unit-branches-1750.md` |
| zero shift-mode hold violations at the fast corner | missed | register hold met in every branch (tool +5.8 ps); output hold at the scan outputs misses by 56.1 ps at 3 of the tool branch's 16 (45.3 ps at 2 in the stock branch), each a chain that ends on a half-rate falling-edge register; hold repair is not built | `runs/2026-12-22-vector-unit-branches-1750.md` (`signoff` timing with the test-mode SDC of commit `e445744`) |
| a lockup latch on every hop that needs one, none elsewhere | met, full size (final database) and reduced | 8 latches, 8 hops between clock source points, chain checker PASS | `runs/2026-12-22-vector-unit-branches-1750.md` |
| routed scan length at least 10% below the stock stitcher | met, full size and reduced | at 1750 ps, same start and chains: 13,344.8 um against 19,057.4 um, 30.0% below; at 1600 ps 13,404.9 um against 18,910.7 um, 29.1% below; reduced block 4,738 um against 5,865 um, 19.2% below | `runs/2026-12-22-vector-unit-branches-1750.md`, `runs/2026-12-22-vector-unit-stockspec-routed.md`, `runs/2026-12-21-reduced-stockspec.md` |
| functional setup, hold and DRC no worse than the stock branch; added cell area within 2% | setup, hold and area met; DRC missed by one violation | setup at the slow corner -1.5 ps on 3 endpoints against -7.3 ps on 25; hold met in both; cell area +0.02%; router violations 9 against 8 by `signoff`'s count (8 in both by the router's own), all shorts at SRAM pin edges | `runs/2026-12-22-vector-unit-branches-1750.md` (`make bars`) |
| one stitching pass under 15 minutes on the vector unit | met | stitch 37 s, restitch 32 s, with the other branches running | `runs/2026-12-22-vector-unit-branches-1750.md` |

CI (`.ci/run` on a clean clone with an empty HOME) passed at commit
`736dddd` in 11 minutes on an otherwise idle machine: test 36 s, tiny 257 s
and tools 225 s beside reduced 493 s, then faults 119 s (5 planted faults
caught, 2 listed as equivalent).

## Known issues

Each item has its reason. Items marked *open* are parts not built yet or bars
not yet judged; the rest are weaknesses found by tests, probes or reading.

Parts not built yet and bars not judged:

- *open* Shift-mode hold repair (`hodden repair-hold`) is not built, so the
  zero shift-hold bar is not met on any branch (design review 8 and 13).
- *open* Reuse of a previous order after a netlist drop (`restitch
  --previous`) is not built and stops with `E_UNSUPPORTED` (design review 4).
- *open* The load-store unit is not written.
- *open* The DRC bar is missed by one: `signoff` counts 9 router violations
  on the tool branch and 8 on the stock branch at 1750 ps (the router's own
  final count is 8 in both). Every one is a short within 20 nm of a fakeram7
  pin edge, in both branches: on M5, two nets on the same track just outside
  an SRAM's pin edge over 50 to 160 nm; on M4, a net's wire against the
  SRAM's obstruction. No fix has been tried yet; one that clears the SRAM
  pins would serve both branches.
- *open* The zero shift-hold bar is missed at full size at the scan
  outputs: 3 of the tool branch's 16 chains (56.1 ps at the fast corner)
  and 2 of the stock branch's 20 (45.3 ps) end on a half-rate register
  clocked on the falling edge. In shift mode such a register sees the shift
  clock inverted, launches on the edge at which the tester samples, and is
  clocked ahead of the mean arrival that the scan outputs are timed from.
  Hold repair (above) or a domain order that ends no chain on such a
  register would fix it; neither is built.

Tool:

- With a time budget the search stops by the clock, so two runs on machines
  of different speed can give different orders. Runs that finish inside the
  budget, as every full-size pass so far has, are repeatable.
- `E_SYNC_LAST` can be raised where another split of a domain between chains
  would have avoided it (seen on 49 of 600 random blocks, each chain's piece
  of that domain a single flop).
- The search stops at a 2-opt and Or-opt local optimum with no restarts; on
  six-item cases it was 5 to 15% above the optimum.
- `assign.split` relies on the capacity pack to pin every ORDERED segment; it
  can report no exact cut for free multi-bit items where one exists.
- A new lockup latch is placed 1.5 um beside its launching flop and left to
  the flow's legalization. The hop from the latch to the next run's first
  element can be long, and the flow's repair then puts repeaters on it.
- The change list has no edit that removes a cell, so a latch that a restitch
  no longer needs stays in the netlist, and a latch kept by a restitch keeps
  its clock connection.
- `hodden check` checks a SCANDEF against the snapshot and the rules; it does
  not trace the netlist (the independent chain checker does).
- A run between two latches that holds only FLOATING flops can be emptied by
  a DEF-legal reorder, leaving a latch-to-latch hop; `check_scandef_runs`
  does not model it.
- A run whose ORDERED section reaches its own fixed START or STOP can still
  hold FLOATING flops, which a DEF-legal reorder could place inside the
  segment. The chain checker fails such a SCANDEF; none has been written yet.
- An inverter on a hop that is not part of an element's own scan-in path
  flips the real parity, which the snapshot cannot record.
- A change list whose header records an existing latch's data pin driver
  takes it from the traced edge; with a buffer in front of that latch, replay
  would refuse the list with `E_FINGERPRINT`.
- The first-stage master-clock lookup reads OpenSTA 26Q2's `write_sdc` text,
  because its Tcl interface gives no clock master.
- `add_filler` fills the whole core and removes the new fillers outside the
  window; decap cells count as fillers.
- An element whose clock edge the timer does not resolve (reached by a clock
  that is neither the shift clock nor a gate clock, or by both edges) stops
  the pass with `E_UNSUPPORTED`.

Judging tools:

- The stock stitcher writes no SCANDEF, so its chains are read from
  `report_dft_plan -verbose`, whose text may change between OpenROAD
  versions. It also finds no scan cell in the kit's Liberty, so the stock
  branch reads a run-time copy with `test_cell` groups added.
- OpenROAD 26Q2's `execute_dft_plan` fills chains in netlist order and orders
  each by nearest neighbour on cell origins. Newer versions add 2-opt, 3-opt
  and Or-opt, which would narrow the wire-length margin.
- The chain checker takes a flop's launch edge from its output arrival, which
  holds while clock latency and clock-to-output stay under half the shift
  period; it sources a clock gate's generated clock at the shift clock port.
- The shift test reads length and parity from the SCANDEF, so a misplaced
  flop with the right count still shifts; the chain checker catches it. With
  no delays it cannot see a missing latch between two branches of one clock.
- The scan length tool joins a pin where a wire touches its shapes, with a
  0.5 um nearest-point fallback, ignores RECT patches and via lengths, and
  counts scan-out ports as scan loads.

Test blocks and tests:

- The flow's stitch stages pass the functional SDC to the stitcher
  (`--func-sdc`, which finds synchronizer first stages) but do not list it
  among their stamped inputs, so an SDC change does not rerun a stitch.
  The clock change reran every stage from synthesis anyway; the fix, which
  reruns every branch from its stitch, waits for the next change that
  does.
- The help text of `hodden check` says that it traces every chain; it
  checks a SCANDEF against the export and the rules, as the tool
  specification now says. The package is a stamped input of the tool
  branch, so the fix waits with the one above.
- The stage databases of the 1600 ps runs were lost with their machine
  before the stock specification branch was judged, so that branch has a
  routed scan length and no sign-off, chain checker or shift test on its
  final database.
- The shift test holds every input other than the clocks, `test_mode` and
  `scan_en` at 0, so the active-low resets stay asserted while the chains
  shift. With scan enable held, no flop's D path is selected, so this hides
  nothing we know of, but a reset that reached a scan path would be missed.
- `tools/scanlength` and `tools/shifttest` use the chain checker's Liberty,
  netlist and specification readers. The three judging tools share no code
  with `hodden`, but a fault in one of those readers could make all three
  agree.
- The seven rows of the planted-fault table (three draws) landed in one
  commit together with the runner, after F004 and F006 had been run and
  found equivalent, rather than each draw being committed before its run.

- The vector unit synthesizes to 70,896 standard cells (17,089 of them
  buffers and inverters) and 7,503 flops, 58% over the 45,000 planned. We did
  not cut it. Its 53,807 logic cells lie within `signoff`'s 1.5 times size
  bar, which has not been run on it.
- The flow clears the dont-touch flag of the dont-touch flops from the clock
  tree onwards, because the tree builder and hold repair stop on them
  (ODB-0370, RSZ-3009); they keep their place and master through the
  stitcher's passes only.
- The half-rate clock leaves its inverting mux about 200 ps (fast corner)
  to 400 ps (slow) after the clock port, so the flow clocks the divider from
  the core tree's root and delays the rest of the core tree with about 25
  buffers; the result port is timed in the flow against the half-rate
  registers and in sign-off against the forwarded clock.
- With both corners loaded, OpenSTA clocks the half-rate registers up to
  268 ps late at the fast corner, so the flow's repair steps see `clk_half`
  as a clock on the mux output with a source latency calibrated to the fast
  corner (`doc/vector_unit_flow.rst`, the flow's view of the half-rate
  clock). That view puts the half-rate registers about 220 ps early at the
  slow corner, so the flow cannot see a core-to-half hold miss there; only
  sign-off can.
- At 1600 ps the full-size tree stage took 2.2 to 4.8 hours and global
  routing four to five, most of it in setup repair over about 1,300
  endpoints (ORFS's default `TNS_END_PERCENT` of 100, kept because the stock
  repair must not be weakened), so a branch took about nine hours. The
  start moved to 1750 ps, where a branch takes 1.1 to 1.7 hours from its
  stitch to its final database.
- The tool branch's setup repair is slower than the stock branch's and ends
  further from its goal in the flow's view: at 1600 ps after the tree
  (13.7 ps short where the stock branch met it), and at 1750 ps at global
  routing (44 minutes against 10, ending 9.8 ps short with `RSZ-0062`, where
  the stock branch met it). At sign-off the tool branch's setup is the
  better one (-1.5 ps against -7.3 ps). The stock branch's repair showed the
  same stall on one accumulator at 1600 ps, so this is how `repair_timing`
  works on an endpoint that it cannot fix; why the tool branch meets such
  endpoints more often has not been found.
- `macros.tcl` snaps the SRAMs to the site grid only, and where an M3 or M5
  track crossed an SRAM's 24 nm pins, full-size detailed routing stopped
  with DRT-0255. The frozen start keeps that placement; instead
  `flow/sram_pin_tracks.tcl` moves such SRAMs by whole sites at the start of
  detailed routing, in every branch alike (216 nm for three register files
  and 54 nm for three lane buffers at full size). That is after the power
  grid and global routing: the M4-M5 supply vias still land on the SRAMs'
  rails (`signoff` macros and grid passed on the stock branch), and the
  routing guides at the moved pins are that much off. The start of
  `134a3e9` changed only the clock and kept this hook, so that the
  floorplan stayed the same; the rule still belongs in `macros.tcl`.
- The final utilization is 58.5% in both branches at 1750 ps (59.6% on
  the stock branch at 1600 ps), against the 65% that the floorplan aimed
  at: repair and routing added less area than the 12% that the core size
  allowed for (Vector unit flow, Floorplan). The core was kept when the
  clock moved.
- Detailed routing stops after 16 iterations on every branch, because shorts
  at the fakeram7 pins never clear; what is left counts in the DRC figures.
  ORFS's default is 64, so this departs from the stock flow in the stock
  branch too. On the reduced stock branch, routed before the cap, the count
  moved between 2 and 9 from the fifth iteration on and ended at 2, so we
  expect the cap to cost little, but no full-size branch has been routed
  past 16 iterations to show it.
- Neither branch buffers its scan ports: the scan preparation leaves them
  open, and both stitchers join them straight to flops and latches.
  `signoff`'s electrical check failed 20 scan ports on the reduced stock
  specification branch. Buffering them after each stitch is planned; it would
  rerun every branch from its stitch.
- The scan preparation frees every scan output, so the spare pairs stay
  unread and undriven: eight of the 24 in the tool branch and four in the
  two branches on the stock stitcher's 20 chains. Each branch's `signoff`
  configuration lists them under `[[allow]]`, but an undriven output with
  an output delay still fails the `constrained` check. Tying the spare
  outputs low is planned with the port buffers.
- The test-mode SDC timed `clk_half_out` as an output that the tester
  holds, while in shift mode it carries the shift clock, and `signoff`
  found an output hold miss of about 190 ps on it at the fast corner in
  every full-size branch. It is now a generated clock in shift mode. The
  full-size figures of the bar table come from a `signoff` timing run with
  the new SDC on the final databases that the old one had judged; the
  stitcher reads this SDC, so the hodden branches' stamps will rerun their
  stitch, which has not been run with it at full size (CI runs it on the
  reduced block). The same SDC holds `res_ready` with a 4 ns input delay
  on the shift clock, and the setup miss from it (about 150 ps at the slow
  corner in every branch) was not looked into.
- `signoff` on a reduced final database fails its `rtl`, `power` and `ir`
  checks by construction, because the bench and RTL are the full size.
- The vector unit's divider flop `div2_q` was a scan flop, and the tree hook
  clocks it from the core tree's root, about 600 ps ahead of the core leaves.
  The hop out of it failed hold by about 600 ps and stalled the first tool
  branch's hold repair (run record of the tool branch). The block's scan
  preparation now keeps any flop whose output reaches a clock pin out of
  scan, so both stitchers leave the divider alone, and the full-size
  branches were started again from the floorplan. The stitcher itself does
  not yet refuse an element whose tap feeds a clock path.
- The stock stitcher realizes 20 chains where the specification has 16, so it
  needs 40 tester channels against the 32 of the pin budget.
- The vector unit's bench runs the full size only, because a signoff bench
  may not override parameters; the reduced configuration ran once on an
  edited copy.
- The half-rate divider is held by the half-rate reset synchronizer's output
  in the core domain. `signoff`'s crossings check passed on all three
  full-size branches at 1750 ps
  (`runs/2026-12-22-vector-unit-branches-1750.md`).
- In zero-delay simulation the half-rate registers see core registers after
  their shared edge, so the cycle in which a reset drops an entry is one off
  against the netlist.
- The lane buffers' parity error is never exercised by the bench.
- The tiny block has no clock crossing inside a partition, so its stitch has
  no latch; latch edits are tested on hand-built cases and on the vector unit.
- Two planted faults in the tiny block's test-mode SDC are equivalent (the
  export reads only its clocks and case analysis), so constraint faults rest
  on the vector unit's SDC and `signoff --early`.

## Layout

| folder | contents |
|---|---|
| `hodden/` | the Python package and its Tcl layer (`hodden/tcl/`) |
| `libraries/` | library descriptions, one per kit |
| `tools/` | judging tools that share no code with the package: chain checker, shift test, routed scan length |
| `flow/` | flow scripts that any test block shares: stage stamps, branches, the stock stitcher |
| `tests/cases/` | test blocks and inputs written here: the vector unit, the tiny block, small judging cases |
| `tests/faults/` | planted faults and their runner |
| `signoff/` | signoff configurations |
| `runs/` | records of runs that decided something |
| `doc/` | specifications and engineering notes |
