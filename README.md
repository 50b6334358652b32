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
make target it comes from. The full-size figures come from the branches run
with the flow of commit `a8321c3` and the stitcher of commit `dd7a39d` up to
global routing, and the flow of commit `fab3cfe` from detailed routing on,
on the start of commit `f843b44`; the reduced block's come from CI.

The stock baseline is routed and judged at full size
(`runs/2026-12-22-vector-unit-stock-routed.md`, `make judge-stock` and
`make measure MEASURE_BRANCHES=stock` at commit `fab3cfe`): 20 chains,
routed scan length 18,910.7 um, functional setup -8.2 ps (slow) and hold
-0.6 ps (fast), 2 shift-mode register hold misses at the fast corner (worst
-6.7 ps), 8 router violations at SRAM pins, cell area 9,220.7 um2,
utilization 59.6%. Detailed routing took 1.5 hours after a five-hour global
route. The stock specification branch's detailed route and the tool
branch's global route are running; the tool-side figures below are still
those at detailed placement.

| bar (vector unit) | state | figure | from |
|---|---|---|---|
| chains within MAXBITS, balanced where capacity allows, ORDERED intact | met at detailed placement, full size and reduced; final database open | full size: 16 chains, p0 8 x 473 bits (MAXBITS 520), p1 4 x 445 (MAXBITS 445, binding), 2 x 484 and 2 x 483 (MAXBITS 500); chain checker PASS | `runs/2026-12-21-vector-unit-placed-branches.md` |
| every chain shifts in simulation of the final netlist | met at detailed placement, full size and reduced; final netlist open | full size: 16 chains, 0 mismatches, 64,818 cells | `runs/2026-12-21-vector-unit-placed-branches.md` |
| functional logic unchanged | met on the reduced stockspec final database; full size open | `signoff` equiv passed | `runs/2026-12-21-reduced-stockspec.md` |
| zero shift-mode hold violations at the fast corner | open; hold repair not built | stock branch (the flow's own hold repair): 2 register misses, worst -6.7 ps | `runs/2026-12-22-vector-unit-stock-routed.md` |
| a lockup latch on every hop that needs one, none elsewhere | met at detailed placement, full size and reduced | full size: 8 latches, 8 hops between clock source points, chain checker PASS | `runs/2026-12-21-vector-unit-placed-branches.md` |
| routed scan length at least 10% below the stock stitcher | met on the reduced block; full size open | reduced, same start and chains: 4,738 um against 5,865 um, 19.2% below; full size: stock branch routed 18,910.7 um, stock specification branch not yet routed (at detailed placement, Manhattan, not the bar: 12,079 um against 18,036 um) | `runs/2026-12-21-reduced-stockspec.md`, `runs/2026-12-22-vector-unit-stock-routed.md`, `runs/2026-12-21-vector-unit-placed-branches.md` |
| functional setup, hold and DRC no worse than the stock branch; added cell area within 2% | open: the stock side is judged, the tool branch is not routed | stock: setup -8.2 ps (slow), hold -0.6 ps (fast), 8 router violations, 9,220.7 um2; after the tree, in the flow's view, the tool branch was 13.7 ps short of setup where the stock branch met it | `runs/2026-12-22-vector-unit-stock-routed.md`, `runs/2026-12-21-vector-unit-placed-branches.md` |
| one stitching pass under 15 minutes on the vector unit | met | stitch 101 s, restitch 96 s with three branches running (62 s and 52 s alone) | `runs/2026-12-21-vector-unit-placed-branches.md`, `runs/2026-12-21-vector-unit-tool-branch.md` |

CI (`.ci/run` on a clean clone with an empty HOME) passed at commit
`c76cb53` in 16 minutes, on a machine that was running a full-size global
route and a detailed routing test at the same time: test 35 s, tiny 372 s
and tools 344 s beside reduced 760 s, then faults 153 s (5 planted faults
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
- *open* The tool and stock specification branches have not been routed at
  full size, so the routed scan length bar, the final chain checker and
  shift test, and `signoff`'s equivalence, DRC and timing of the tool branch
  against the stock branch are not judged at full size. Each branch's stage
  databases are kept under `build/vector_unit`, and `make full` resumes from
  the last one.
- *open* A full-size global route takes four to five hours (4.1 on the
  stock specification branch, 5.0 on the stock branch), most of it in the
  stock setup repair, which the flow must not weaken. The tool branch's did
  not finish beside the other two, and a test with 10 threads instead of 5
  gave no faster repair, so it is to run first and alone.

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
  Adding it would rerun every full-size branch from its stitch, so it waits
  until these branches are judged.
- The help text of `hodden check` says that it traces every chain; it
  checks a SCANDEF against the export and the rules, as the tool
  specification now says. The package is a stamped input of the tool
  branch, so the fix waits with the one above.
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
- The full-size tree stage took 2.2 hours on the stock branch, 3.9 on the
  stock specification branch and 4.8 on the tool branch, side by side: setup repair
  over about 1,300 endpoints (ORFS's default `TNS_END_PERCENT` of 100, kept
  because the stock repair must not be weakened), then about 4,400 hold
  buffers, most of them on shift hops. With routing, a full-size branch takes
  more than eight hours.
- The tool branch's setup repair after the tree sat near -28 ps on one
  accumulator for hundreds of iterations, which the other two branches did
  not do, and ended after about 2,300 iterations 13.7 ps short in the flow's
  view (the stock branch met it, the stock specification branch ended
  10.5 ps short). The stock branch's first global-route repair, stopped
  part way, did the same: about -24 ps on one accumulator for
  several hundred iterations, its log rows coming back to the same area and
  slack again and again. So the stall is how `repair_timing` works on an
  endpoint that it cannot fix, not something the stitch brings; why the
  tool branch met such an endpoint after the tree and the stock branch did
  not has not been found.
- `macros.tcl` snaps the SRAMs to the site grid only, and where an M3 or M5
  track crossed an SRAM's 24 nm pins, full-size detailed routing stopped
  with DRT-0255. The frozen start keeps that placement; instead
  `flow/sram_pin_tracks.tcl` moves such SRAMs by whole sites at the start of
  detailed routing, in every branch alike (216 nm for three register files
  and 54 nm for three lane buffers at full size). That is after the power
  grid and global routing: the M4-M5 supply vias still land on the SRAMs'
  rails (`signoff` macros and grid passed on the stock branch), and the
  routing guides at the moved pins are that much off. The rule belongs in
  `macros.tcl` at the next frozen start.
- The stock branch's final utilization is 59.6%, against the 65% that the
  floorplan aimed at: repair and routing added less area than the 12% that
  the core size allowed for (Vector unit flow, Floorplan). The start
  is frozen, so the core stays.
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
- In shift mode `signoff` finds an output hold miss at `clk_half_out` (250 ps
  at the slow corner on the reduced block). The test-mode SDC times that port
  as an output that the tester holds, on the shift clock, while in shift mode
  it carries the inverted shift clock itself. Changing the test-mode SDC
  would rerun both stitches, since the stitcher reads it.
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
  in the core domain, which the crossing check may flag; not yet run.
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
