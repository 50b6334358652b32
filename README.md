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

The block owner's guide, `doc/user_guide.rst`, says where each pass goes in an
ORFS flow and gives the inputs, outputs, report and error codes.

```sh
pip install -e .
hodden stitch --db 3_3_place_gp.odb --spec scan.toml --library libraries/asap7.toml \
    --liberty LIB... --sdc test_mode.sdc --out stitch/
hodden restitch --db 3_5_place_dp.odb --scandef stitch/scan.def ... --out restitch/
hodden check --db final.odb --spec scan.toml --scandef restitch/scan.def ...
hodden repair-hold --db 5_route.odb --spec scan.toml --library libraries/asap7.toml \
    --liberty-fast LIB... --liberty-slow LIB... --sdc test_mode.sdc --rcx-rules RULES --out repair/
hodden replay --db IN.odb --changes stitch/changes.jsonl --out OUT.odb
# after a netlist drop, both passes reuse the earlier netlist's final SCANDEF
hodden stitch ... --previous earlier/restitch/scan.def [--keep-gain UM] --out stitch/
hodden restitch ... --scandef stitch/scan.def --previous earlier/restitch/scan.def --out restitch/
```

Exit status is 0 on success, 1 when `check` finds a fault or `repair-hold`
leaves endpoints under its margin, 2 for bad input (nothing is written) and 3
for an internal error.

## Tests

The test command is `make ci`, which `.ci/run` calls after installing pytest
and the package into `build/venv`. It runs these targets side by side
through `tests/ci_schedule.sh`, the tiny block's tests and the judging tools
once `make tiny-place` has placed the tiny block, and keeps each target's
log in `build/ci/`:

| target | what |
|---|---|
| `make test` | developer tests (`tests/dev`), the tests written from the specification (`tests/unit`) and the flow scripts' tests (`tests/flow`) |
| `make tiny-tcl` | the tiny block routed, and the Tcl layer's tests |
| `make tiny-integration` | the integration tests, among them `hodden repair-hold` on the routed tiny block, judged by the timer in a fresh process and by the clock rule spacing measurement, and the repair's rule handling on three inputs |
| `make tools` | the judging tools' own tests, and the tiny block stitched by hodden and judged by them |
| `make reduced` | every block of `flow/block.mk` in its CI configuration (the reduced vector unit, and the load-store unit at full size) through placement, stitch, detailed placement, restitch, the independent chain checker and the shift test |
| `make faults` | the planted faults of `tests/faults/table.csv`, each of which a check must catch; a row starts once its unmutated baseline has built what it reuses |

Full-size runs are outside CI, each one make target that builds from
committed files and resumes from kept stage databases. `make full-BLOCK`
builds a block's start, its stock, tool and stock specification branches,
judges them and ends with `make bars`; it exits 0 only when every branch is
built and judged and every bar is met. `make -C tests/cases/vector_unit
drop` builds revision 1 up to its restitch and then the netlist drop
(revision 2) with its three branches and a fresh stitch for comparison.
The shared flow is `flow/block.mk` (`doc/block_flow.rst`). Detailed routing and
the hold repair of every full-size branch, of every block and revision,
take one lock (`build/locks/detail_route.lock`), so no two of them run at
once whichever targets are started; a side run at full size should take it
too (`flock build/locks/detail_route.lock COMMAND`).

## Status

The vector unit's RTL changed at `33d213e` and `ff1d9a8`: every flop of a
domain now takes its reset from a clear that changes only at an edge of its
own clock, and the asynchronous synchronizer output gates only the ports
(vector unit document, Resets). Before, a core reset alone could put a word
that no SEND made on the result port, or send an old word twice. Both
revisions synthesize to new netlists (revision 1: 71,471 cells and 7,507
flops, sha256 `1e8fccee...`; revision 2: 70,104 cells and 7,322 flops), so
no vector unit layout or figure in the sections Release 1.0, Release 2.0 and
Release 2.1 below describes the present RTL. Each comes from the earlier
netlist at the commit it names. The starts recorded in
`tests/cases/vector_unit/start.sha256` and `start_r2.sha256` are the
present netlist's. The load-store unit is unchanged.

Revision 1 of the present RTL has been run through `make
full-vector_unit` and judged. `make bars` ends `BARS MET`, and the whole
`signoff run` on its tool branch ends `SIGNOFF PASS` with 26 checks
passed. The netlist drop of the present RTL has been run through `make -C
tests/cases/vector_unit drop` and judged. Every bar is met but one: max
slew on the stock specification branch, where routing took one functional
net past the limit (0.327 ns against 0.32). The whole `signoff run` on the
drop's tool branch ends `SIGNOFF PASS` with 26 checks passed, once the
bench's revision 2 status check skips the netlist's power-up value at time
zero (`6d1fb71`). The hold repair now times hold at the
slow corner as well as the fast (`0a85a9b`), because the drop's tool branch
met the fast corner and missed the slow by 1.1 ps at a scan input port.

### Vector unit after the reset change

Both targets run in one clean clone whose build folder was empty at
`ff1d9a8` (`runs/2026-12-25-vector-unit-reset-clear.md`). The make was
started again at `744850b` after the stock stitch stopped, and at
`72f611c` after a machine stop, each time from its kept stages (no stage
input changed after `744850b`; `03c9866` changed only the drop's typed
die). Judging ran at `72f611c`, `d20b5b6` and `8890c39`; the commits after
`72f611c` changed only documents, `signoff/pending` and `runs/signoff.csv`.
The drop ran whole at `7583e44` from a fresh clone into an empty build
folder on a new machine (`runs/2026-12-25-vector-unit-reset-clear-drop.md`).
Its tool and stock specification branches ran their repair stage again at
`0a85a9b`, and the three branches were judged there; `934ba26` changed only
`signoff/pending`, and `6d1fb71` only the bench's revision 2 status check,
before the whole sign-off ran again.

| target | where it stands at this commit |
|---|---|
| `make full-vector_unit` (revision 1) | every branch built and judged, `BARS MET`; the judging of the tool and stock specification branches ran by hand as soon as their final databases were written, and `make full` was stopped when it began judging them again (run record, Judging) |
| `make -C tests/cases/vector_unit drop` | every branch built and judged, `BARS MISSED` on the stock specification branch's max slew alone; both starts byte for byte as recorded; `make drop` exited 2 because the shell of its `make full` was killed while the branches ran, and judging ran by hand (run record) |
| whole `signoff run` on revision 1's tool branch | `SIGNOFF PASS`, 26 checks passed (DRC, LVS, gate simulation, slack, clocks, routing, crossings, equivalence, bench, coverage and mutants among them); `runs/signoff.csv` written by it with `--record` |
| whole `signoff run` on the drop's tool branch | `SIGNOFF PASS`, 26 checks passed (DRC, LVS, gate simulation, slack, electrical, clocks, routing, crossings, equivalence, bench, coverage and mutants among them) at `6d1fb71`; `runs/signoff.csv` written by it with `--record`. The first run, at `0a85a9b`, failed gate simulation alone on every seed at 0.181 ns, the bench's status check firing on the power-up value (run record) |

| bar (vector unit, revision 1) | state | figure | from |
|---|---|---|---|
| chains within MAXBITS, balanced where capacity allows, ORDERED intact | met, tool and stock specification branches | tool: 16 chains, p0 8 x 473 bits (MAXBITS 520), p1 4 x 446 (MAXBITS 446, binding), 2 x 484 and 2 x 483 (MAXBITS 500); stock specification: the stock stitcher's 20 chains; chain checker PASS on both | run of `72f611c` |
| every chain shifts in simulation of the final netlist | met, both | 976 shift cycles on 68,583 cells (tool), 1,044 on 68,543 (stock specification) | same run |
| functional logic unchanged | met, both | `signoff` equiv, 6 of 6 | same run |
| zero shift-mode hold violations at the fast corner, register and output | met, both | tool after its repair: +1.9 ps register, +8.1 ps output; stock specification: +1.3 and +9.4 ps | same run |
| a lockup latch on every hop that needs one, none elsewhere | met | 8 latches on the 8 hops between clock source points (tool), chain checker PASS | same run |
| routed scan length at least 10% below the stock stitcher | met | same start and chains, after the repair: 13,181.8 um against 18,528.0 um, 28.9% below; tool branch's own chains 13,138.6 um (29.1% below) | same run |
| functional setup, hold and DRC no worse than the stock branch | met | setup at the slow corner met in both (tool 0 ps at lockup latch D pins that borrow, +29.8 ps without borrowing; stock +14.7 ps); hold at the fast corner tool +6.6 ps against stock +1.2 ps; 0 router violations in every branch | same run (`make bars`) |
| added cell area within 2% | met | +0.01% | same run |
| dont-touch flops and SRAM boundary registers keep place, orientation and master | met | 0 of 515 changed in every branch | same run |
| legal placement | met | `signoff` placement, both branches | same run |
| one pass under 15 minutes on the vector unit, rerouting apart | met | stitch 344 s (search 35 s) at a load of about 30, restitch 80 s; hold repair 403 s without its ECO route (1,407 s routing, 12 threads) | same run |

| bar (vector unit, netlist drop) | state | figure | from |
|---|---|---|---|
| chains within MAXBITS, balanced, ORDERED intact | met, tool and stock specification branches | tool 16 chains, stock specification the stock stitcher's 20 chains; chain checker PASS on both | drop run, judged at `0a85a9b` |
| every chain shifts in simulation of the final netlist | met, both | 956 shift cycles on 68,159 cells (tool), 1,048 on 68,212 (stock specification) | same run |
| functional logic unchanged | met, both | `signoff` equiv, 6 of 6 | same run |
| zero shift-mode hold violations at the fast corner | met, both | tool +3.7 ps register, +9.9 ps output after its repair; stock specification +3.7 and +8.8 ps; the tool branch's sign-off passes hold at the slow and typical corners too | same run |
| a lockup latch on every hop that needs one, none elsewhere | met | chain checker PASS | same run |
| no chain ends on a synchronizer first stage | met | `signoff` crossings PASS on every branch | same run |
| routed scan length at least 10% below the stock stitcher | met | same start and chains: 14,898.6 um against 19,290.9 um, 22.8% below; tool branch's own chains 15,142.5 um (21.5% below) | same run |
| functional setup, hold and DRC no worse than the stock branch | met | setup at the slow corner without borrowing tool +20.9 ps, stock specification +19.5 ps (stock +16.0 ps); hold at the fast corner tool +4.7 ps (stock +4.4 ps); 0 router violations | same run (`make bars`) |
| max slew and capacitance no worse than the stock branch | met on the tool branch, missed on the stock specification branch | no pin over the limit on the tool and stock branches (worst 0.285 and 0.290 ns); the stock specification branch has 14 pins over, summed over four views (six at the fast corner), worst `place11552/A` at 0.327 ns (fast corner), all on the net `_014659_`, which its hold repair did not touch (Known issues) | same run |
| added cell area within 2% | met | +0.14% | same run |
| dont-touch flops and SRAM boundary registers keep place, orientation and master | met | 0 of 516 changed in every branch | same run |
| legal placement | met | `signoff` placement, both hodden branches | same run |
| one pass under 15 minutes | met | stitch 55 s, restitch 41 s; hold repair 291 s without its ECO route (966 s routing, 12 threads) | same run |
| reuse of the previous order | done | 59.9% (p0) and 55.0% (p1) of previous hops kept at the restitch; Manhattan scan at detailed placement 14,130.2 um against 12,265.4 um for a fresh stitch of the same start (15.2% more) | same run |

| part | state | figure | from |
|---|---|---|---|
| RTL: every flop of a domain resets at one edge | done | the clear is the pin through two plain flops; the synchronizer output gates only the ports, which also wait for the clear | `ff1d9a8` |
| bench test of a core reset at an idle crossing | done | both half-rate phases, run again with `VECTOR_UNIT_LATE_RESET`; fails every seed of both revisions on two copies of the earlier RTL with a crossing group reset one edge late, and passes all six seeds of both revisions on the present RTL | `make smoke` |
| sign-off crossings | pass | 6 of 6 items on the synthesized netlist at `ff1d9a8` and on every branch's final database; the first version (`33d213e`, one plain flop sampling `meta_q`) failed it | run record |
| scan specifications | changed | the clear flops are scanned; revision 1's p1 MAXBITS 445 became 446 by the rule; `drop_census.py --check` passes with the drop's counts unchanged (385 flops changed) | `744850b` |
| planted faults | run | F003 (meta_q cleared to 1) is now equivalent, since the ports wait for the clear; draw 10 added F022 in the synchronizer, caught; the CI rehearsal of `e002be8` ran the whole table: 17 caught, 0 missed, 5 equivalent | `tests/faults/equivalent.csv` |
| start timing | measured | placed limit 1774 ps at the 1810 ps clock (+36.4 ps), 38 ps short by the flow's clock rule; the branches met setup at sign-off all the same (above) | `make placed-timing` at `72f611c`; Vector unit flow, Clock period |
| `signoff/pending` | cleared of revision 1's stale rows | the tool branch's clock slew row, the stock specification branch's slew row and the stock branch's clock slew and max slew rows had nothing left under them and are gone; the stock branch's shift-mode output hold row stays with this run's figures, and the drop's stock branch row with the drop run's | `d20b5b6`, `8890c39`, `934ba26` |
| hold repair at the slow corner | built, run at full size on the drop | a third timing process reads hold at the slow corner, and each scan endpoint is repaired against the worse corner; on the drop's tool branch it padded `scan_in[13]` to `xfer_data_q[318]` SI from -1.109 to +20.7 ps with one HB1xp67; specification tests of the merge and of the Tcl side check, each seen to fail on a mutant; the tiny block's 67 integration tests pass | `0a85a9b`, `tests/unit/test_repair_hold_corners.py` |
| CI | rehearsed | `af41a7e` passed in 1,416 s with nothing else running; `7583e44` passed in 1,350 s beside the drop's placement stages, and `934ba26` in 1,860 s beside its second repair; `8890c39`, run beside two full-size sign-offs, failed three developer tests that budget or time the search by the clock (Known issues); the last landing's CI passed in 2,581 s | `.ci/run` on a clean clone with an empty HOME |

### Release 1.0

Release 1.0 is the vector unit run of
`runs/2026-12-23-vector-unit-release-1.0-rerun.md`: `make full` once from a
fresh clone of commit `e262d04` into an empty build folder, with the start
(61% core utilization, core clock 1810 ps) coming out byte for byte as at
commit `5c3094b`. Its judging and `make bars` ran inside `make full`; the
stock branch's sign-off was run once more alone, and the whole `signoff
run` on the tool branch was run after it with the pending rows of this
commit. The first release run (`runs/2026-12-23-vector-unit-release-1.0.md`,
commit `afe921d`) stays as history: there the tool branch's repair stopped
in its ECO route with DRT-1231.

`make bars` ends `BARS MET`: every bar is met on the tool branch, and the
wire-length bar on the stock specification branch. The whole `signoff run`
on the tool branch's final database ends `SIGNOFF OPEN` with 25 checks
passed, DRC, LVS, gate simulation, slack and routing among them. Open is
one item of `clocks`, the clock slew at the typical corner (65.3 ps against
60 at one flop on a core tree leaf that also clocks an SRAM), which the
stock branch fails too (62.0 ps at the same pin) and which stands in
`signoff/pending`. Its figures are in `runs/signoff.csv`, written by that
run with `--record`; a second whole run compared them (`record` 15 of 15)
and ended `SIGNOFF OPEN` with 26 checks passed.

| bar (vector unit) | state | figure | from |
|---|---|---|---|
| chains within MAXBITS, balanced where capacity allows, ORDERED intact | met, tool and stock specification branches | tool: 16 chains, p0 8 x 473 bits (MAXBITS 520), p1 4 x 445 (MAXBITS 445, binding), 2 x 484 and 2 x 483 (MAXBITS 500); stock specification: the stock stitcher's 20 chains; chain checker PASS on both | release run |
| every chain shifts in simulation of the final netlist | met, both | 976 shift cycles on 68,219 cells (tool), 1,044 on 68,250 (stock specification) | release run |
| functional logic unchanged | met, both | `signoff` equiv, 6 of 6 | release run |
| zero shift-mode hold violations at the fast corner, register and output | met, both | tool after its repair: +4.4 ps register, +3.2 ps output; stock specification: +5.3 and +8.9 ps | release run |
| a lockup latch on every hop that needs one, none elsewhere | met | 8 latches on the 8 hops between clock source points (tool), chain checker PASS | release run |
| routed scan length at least 10% below the stock stitcher | met | same start and chains, after the repair: 13,274.6 um against 19,403.6 um, 31.6% below; tool branch's own chains 13,221.8 um (31.9% below) | release run |
| functional setup, hold and DRC no worse than the stock branch | met | setup at the slow corner met in both (tool 0 ps at lockup latch D pins, stock +22.0 ps); hold at the fast corner tool +8.3 ps against stock +3.9 ps; 0 router violations in every branch | release run (`make bars`) |
| added cell area within 2% | met | -0.05% | release run |
| dont-touch flops and SRAM boundary registers keep place, orientation and master | met | 0 of 515 changed in every branch | release run |
| legal placement | met | `signoff` placement, both branches | release run |
| one pass under 15 minutes on the vector unit | met | stitch 39 s, restitch 34 s; hold repair about 3 minutes without its route (534 s routing, 12 threads) | release run |

### Release 2.0

Release 2.0 is two full-size runs of commit `fedbe91` on this machine,
each from a fresh clone into an empty build folder: the load-store unit
(`make full-load_store_unit`, `runs/2026-12-24-load-store-unit-release-2.0.md`,
section Run again at `fedbe91`) and the vector unit's netlist drop (`make -C
tests/cases/vector_unit drop`, `runs/2026-12-24-vector-unit-drop-release-2.0-rerun.md`;
started at `41da6c2` and restarted 21 minutes in at `fedbe91`, which changed
only a stage not yet reached). The load-store unit's three final databases
came out byte for byte as in its first release run (`861380a`, judged at
`363c8f4`). The drop's first release run (`80346a2`,
`runs/2026-12-24-vector-unit-drop-release-2.0.md`) stays as history: it
missed max slew, and its stock specification branch's hold repair left
routing violations.

#### Load-store unit

`make bars` ends `BARS MET` and `make full-load_store_unit` exits 0. Every
branch's sign-off (`--only timing,layout,logic`) passes all 18 checks that
it runs, and the whole `signoff run` on the tool branch ends `SIGNOFF PASS`
with 25 checks passed, its figures in `runs/signoff.csv` (a second run
compared them, 26 passed). The block needs no `signoff/pending` row.

| bar (load-store unit) | state | figure |
|---|---|---|
| chains within MAXBITS, balanced, ORDERED intact | met | 4 chains of 345 or 344 bits in the core partition and 4 of 265 in the bus partition (MAXBITS 380); chain checker PASS on the tool and stock specification branches |
| every chain shifts in simulation of the final netlist | met | 698 shift cycles on 16,264 cells (tool) and 16,229 (stock specification) |
| functional logic unchanged | met | `signoff` equiv, 5 of 5 |
| zero shift-mode hold violations at the fast corner | met | tool +3.0 ps register, +22.3 ps output; stock specification +3.4 and +20.7 ps |
| a lockup latch on every hop that needs one, none elsewhere | met | 2 latches between the bus and core clocks (tool); chain checker PASS, and it failed a copy of the first run's database with one removed |
| no chain ends on a synchronizer first stage | met | chain checker: 127 first stages found, as the block's document lists, none at a chain's end or before a latch; it fails a copy with one moved there; `signoff` crossings PASS on every branch |
| routed scan length at least 10% below the stock stitcher | met | same start and chains: 2,843.1 um against 4,351.2 um, 34.7% below; tool branch's own chains 2,969.4 um (31.8% below) |
| functional setup, hold, DRC, slew and capacitance no worse than the stock branch | met | setup at the slow corner tool +11.5 ps, stock specification +15.8 ps, no borrowing (stock +29.6 ps); hold at the fast corner +13.2 ps (stock +13.4 ps); 0 router violations; no pin over its slew or capacitance limit in any branch |
| added cell area within 2% | met | +0.01% |
| dont-touch flops keep place, orientation and master | met | 0 of 16 changed in every branch |
| legal placement | met | `signoff` placement, both hodden branches |
| final utilization of the stock branch 63 to 67% | met | 65.4% after fill |
| one pass under 15 minutes | met | stitch 13 s, restitch 14 s, hold repair 59 s |

The core clock is 1240 ps, derived from this block's own costs of routing
(Load-store unit, Clock period); at the first run's 1190 ps the stock
branch missed output setup at sign-off by 22.0 ps
(`runs/2026-12-24-load-store-unit-full.md`).

#### Vector unit after the netlist drop

`make bars` ends `BARS MET`: every bar is met. `make drop` exited 2,
because the stock branch's sign-off failed `slack` on a shift-mode register
hold miss (-1.7 ps at the fast corner) that was not in `signoff/pending`;
the stock branch has no hold repair, and the row was added after the run,
whose judging was not run again. Revision 1's start and the drop's start
came out byte for byte as recorded, and the reuse figures as in the drop's
earlier runs. The hodden branches' sign-off (`--only timing,layout,logic`)
passes its 19 checks on both. The whole `signoff run` on the tool branch's
final database ends `SIGNOFF PASS` with 26 checks passed (DRC, LVS, gate
simulation, slack, electrical, crossings and clocks among them). Its
figures were written to `runs/signoff.csv` with `--record`; the present
netlist's drop run has since written its own in their place.

| bar (vector unit after the drop) | state | figure |
|---|---|---|
| chains within MAXBITS, balanced, ORDERED intact | met | tool 16 chains; stock specification the stock stitcher's 20 chains; chain checker PASS on both |
| every chain shifts in simulation of the final netlist | met | 956 shift cycles on 67,574 cells (tool), 1,048 on 67,671 (stock specification) |
| functional logic unchanged | met | `signoff` equiv, 6 of 6, both |
| zero shift-mode hold violations at the fast corner | met | tool +5.5 ps register, +9.8 ps output after its repair; stock specification +2.3 and +8.7 ps |
| a lockup latch on every hop that needs one, none elsewhere | met | chain checker PASS |
| no chain ends on a synchronizer first stage | met | the drop's one first stage (`revision_2.half_reset_meta_q`) not at a chain's end; `signoff` crossings PASS |
| routed scan length at least 10% below the stock stitcher | met | same start and chains: 15,143.4 um against 19,004.5 um, 20.3% below; tool branch's own chains 15,338.8 um (19.3% below) |
| functional setup, hold and DRC no worse than the stock branch | met | setup at the slow corner without borrowing tool +17.7 ps, stock specification +15.6 ps (stock +10.4 ps); hold at the fast corner +3.2 ps (stock +3.6 ps); 0 router violations |
| max slew and capacitance no worse than the stock branch | met | no pin over the limit in any branch; worst 0.252 ns tool, 0.257 ns stock specification, 0.268 ns stock |
| added cell area within 2% | met | +0.11% |
| dont-touch flops and SRAM boundary registers keep place, orientation and master | met | 0 of 516 changed in every branch |
| legal placement | met | `signoff` placement, both hodden branches |
| one pass under 15 minutes | met | stitch 38 s, restitch 39 s; hold repair 868 s (tool) and 595 s (stock specification), routing included |
| reuse of the previous order | done | 64.3% (p0) and 56.8% (p1) of previous hops kept; every moved element reported with its reason; Manhattan scan at detailed placement 14,349.9 um against 12,724.4 um for a fresh stitch of the same start (12.8% more) |

The half-rate clock mux is now AOI22x1 (tree hook): its net, 0.328 and
0.334 ns on the hodden branches of the `80346a2` run, reads 48.7 ps at the
far tree buffer. Hold repair's ECO route may now go on into the router's
repair iterations when its first three leave markers; on the `80346a2`
run's stock specification input, where it had left 4 violations, it routed
clean in 4 iterations with no other net rerouted.

#### Parts of the second release

| part | state | figure | from |
|---|---|---|---|
| netlist drop (revision 2 of the vector unit) | written and tested | 385 of 7,498 scan flops changed: 191 removed, 6 added, 8 to the half-rate clock, 173 to the falling edge, 7 to the other partition; one ORDERED segment gains and one loses a member; a new synchronizer and a new dont-touch flop; smoke test 6 of 6 seeds on each revision | `drop_census.py`, commit `2a92fdc` |
| drop start | frozen | seeded incremental placement on revision 1's die; 7,312 matched flops moved by a median of 2.09 um (95th percentile 5.82 um, largest 26.62 um); sha256 in `tests/cases/vector_unit/start_r2.sha256`, given again byte for byte by the release run | `runs/2026-12-23-vector-unit-drop-start.md` |
| reuse of the previous order (`--previous`) | built, with specification tests of design review rows 4 and 16 to 19 and a tiny-block drop case in CI | on the drop's tool branch: 64.3% (p0) and 56.8% (p1) of previous hops kept, Manhattan scan at detailed placement 14,349.9 um against 12,724.4 um for a fresh stitch (12.8% more); stitch 38 s, restitch 39 s | drop release run |
| load-store unit: specification, models, RTL, bench | written and tested | 2,445 flops, 16,725 cells after synthesis (estimate about 25,000); `make model` passes both Murphi models (five planted bugs caught); smoke test 6 of 6 seeds with each reset alone, mid-traffic and a first-cycle access, and the power run at the signed-off bus period | `doc/load_store_unit.rst` |
| load-store unit: flow and start | frozen | core clock 1240 ps, bus clock 2000 ps, 58% core utilization, 4 + 4 chains of MAXBITS 380; sha256 in `tests/cases/load_store_unit/start.sha256` | commit `861380a` |
| judging: stamps, stale outputs refused | done | every judging output records the sha256 of what it read, and `make bars` refuses an output of another database | `tests/tools` |
| judging: electrical bars, setup without borrowing | done | both release runs | release run records |
| judging: held inputs from the SDC | done | the shift test derives 65 held bits from the test-mode SDC, the old hand list's | `tests/tools` |
| judging: synchronizer first stages | done | the chain checker finds them from the functional SDC; 127 on the load-store unit, 0 on revision 1 | `doc/judging.rst` |
| expected baseline failures in `signoff/pending`; `make full` exits 0 only when met | done | the load-store unit's run exits 0 with no row; the rebuilt release 1.0 commit's stock branch was PARTIAL with its three rows | release run records |
| clock slew at the SRAM leaf | fixed | each SRAM clock pin on its own buffer; `signoff` clocks PASS on the drop's three branches | drop release run |
| repair-hold's clock spacing | replaced in release 2.1 | the router checker's count (39 markers on clock leaves before and after the repair of the rebuilt release 1.0 commit's tool branch) could not see a non-default rule's spacing; release 2.1 measures it | release 2.1 below |

The vector unit's release 1.0 commit rebuilt on this machine
(`runs/2026-12-23-vector-unit-rebuild-judged.md`, `make full` of commit
`c980ffc`) gave the recorded start byte for byte and every release 1.0
figure again. Judged with the second release's bars it met every release
1.0 bar and missed the new max slew bar on the stock specification branch
(252 pins over, worst 0.350 ns against 0.32), caused by one 117-load net
that routing took over the limit after the flow's last slew repair.

### Release 2.1

Release 2.1 keeps the clock nets' non-default rules (NDR) in the hold
repair's route, measures them, and is to give every block's figures from
one commit: `make full-vector_unit`, `make full-load_store_unit` and `make
-C tests/cases/vector_unit drop`, each exiting 0. These targets run in one
clean clone whose build folder was empty at its start (commit `ffaee61`).
The vector unit's make was stopped between stages, after its three detailed
routes, and started again at `d309d3d`, the new repair, keeping every stage
whose inputs were unchanged by its content stamp; the load-store unit ran
whole at `ffaee61` and again at `d309d3d`
(`runs/2026-12-24-vector-unit-release-2.1-partial.md`). None finished on the
earlier netlist, and the reset change replaced the vector unit's inputs
(Status).

| target | state | where it stood on the earlier netlist |
|---|---|---|
| `make full-load_store_unit` | exit 0 at `d309d3d`, to be run again at the final commit | at `d309d3d` (repairs rerun with the new route, every other stage kept): exit 0, `BARS MET` with the new bar on both hodden branches (4 of 4 rule nets kept, 0 changed nets, 0 pairs under spacing), routed scan 2,969.4 um on the tool branch against 4,351.2 um (31.8% below), sign-off `--only timing,layout,logic` passing its 18 checks on every branch; whole at `ffaee61` its three final databases came out byte for byte as at `fedbe91`. `7875356`'s change to the pass's printed last line reruns its repairs |
| `make full-vector_unit` (revision 1, today's flow) | not finished | start byte for byte as recorded; three branches detail-routed one at a time under the build lock (36.8, 38.0 and 33.9 min); the tool branch's repair at `d309d3d`: 6 delay cells, rules in force on 39 nets with 2 router steps, 0 violations on the pass's nets (128 of 134 on rule nets, supply nets and cells alone), 0 rule nets and 0 other nets rerouted, ECO route 874 s of the pass's 1,187 s, status 0; the stock specification branch's repair likewise (5 cells, 39 rule nets kept, 0 rerouted, status 0, 2,122 s of 2,737 s at a load of 38 to 45); both pass the rule spacing measurement run by hand; the judging was running at the stop, and `7875356` reruns both repairs |
| `make -C tests/cases/vector_unit drop` | not finished | revision 1's stages reused by content stamp; the drop's start and three branches through global routing; its detailed routing waits for the lock |

| part | state | figure | from |
|---|---|---|---|
| cause of the fresh route's markers on rule nets | found | the flow's router tapers a rule net at its pins and writes those paths without the rule; a new session reads every path as ruled, so the pin stubs break twice the LEF spacing (44 markers on the tiny block, 143 on 33 of 37 rule nets at full size, every one on a stub or pin); the router's checker never checks NDR spacing | `runs/2026-12-24-clock-rule-markers.md` |
| hold repair inside the clock rules | built, run at full size twice | revision 1's tool branch in the release run: above; the drop's stock specification input of `fedbe91`: rules in force on 37 nets, 0 markers on the pass's nets, 0 rule nets and 0 other nets rerouted, exit 0; ECO route 882 s of the pass's 1,151 s (378 s of 595 s with the rules off); fallback to the pass's own rule on the tiny block only | same run record; `tests/integration/test_repair_hold_rules.py` |
| clock rule spacing measurement and its bar | built | drop branches of `fedbe91`: 37 of 37 rule nets kept, 0 pairs under spacing, 30 s and 312 MB each; fails on the three planted copies (new wire beside a clock wire, rules left off, clock net rerouted at the LEF spacing) and on an unnamed reroute | `tools/rule_spacing`, `tests/tools/test_rule_spacing.py` |
| one routing lock over the build folder | built | two work folders' serial stages never overlap with one lock folder, and do without it | `tests/flow/test_orfs_stages.py` |
| stock branches' shift-hold failures pending before the run | done | one row for register and output hold at every corner on each vector unit revision's stock branch; the load-store unit's stock branch has no shift-hold miss (runs of `fedbe91` and `ffaee61`) | `signoff/pending` |
| sign-off's clock at the gated accumulator flops in shift mode | shown right at full size | arrival at `lane[0].u_lane.acc_q[9]` 379.42 ps in sign-off's report and by hand through the gate; hop out of it +42.5 ps | `runs/2026-12-24-vector-unit-gated-shift-clock.md` |
| CI under 20 minutes | not shown | 767 s with the targets side by side and 1,507 s before, beside full-size runs; 1,779 s at `5f72000` with the new tests at a load of 38 to 45 | rehearsals, Other figures |
| planted faults in the new code | drawn and run | draws 8 and 9 (F017 to F021), committed before they ran: F017, F019 and F021 caught; F018 (measurement) and F020 (the repair's reading of the router's patches) missed by the first tests and each given a test that fails on its mutant (`test_touching_wire_reads_zero`, `test_wire_rectangles_match_an_independent_decoding`); F018 then caught in the rehearsal's run of the table; F020 caught by it in a whole run of the table on a tree of `ff8c69b` (17 caught, 0 missed, 4 equivalent, 1,517 s at a load of about 30; its tiny baseline failed the route time test that `7875356` then fixed) | `tests/faults/table.csv` |

### Other figures

The figures of the 1810 ps runs before the repair are in
`runs/2026-12-22-vector-unit-branches-1810.md`; the earlier starts at 1600
and 1750 ps and their branches stay in `runs/` (Vector unit flow, Clock
period and Floorplan). The reduced block's figures come from CI.

The stock branch, the baseline of every bar, ends at 65% utilization after
fill, meets functional setup (+22.0 ps) and hold (+3.9 ps) at sign-off and
routes with no violation (release run). Its sign-off fails `slack`
(shift-mode output hold at two scan outputs, -32.2 ps, which owners pad by
hand), `clocks` (one leaf flop's clock slew, below) and `electrical` (one
SI pin at 0.328 ns against 0.32 at the slow corner).

CI (`.ci/run` on a clean clone with an empty HOME) was rehearsed at
`5f72000` beside the release runs, at a load of 38 to 45 on 15 cores, and
took 1,779 s: test 229 s, tiny-place 53 s, then tiny-tcl 890 s,
tiny-integration 1,121 s and tools 1,716 s, with reduced 1,659 s and faults
1,488 s from the start. It failed on planted fault F020 alone (16 caught, 4
equivalent), for which `ff8c69b` adds a test. With the targets side by side
and before the new tests, a rehearsal took 767 s against 1,507 s for the
old schedule, both beside full-size runs. Release 2.0's CI passed at
`0c75d5d` in 21.6 minutes.

## Known issues

Each item has its reason. Items marked *open* are parts not built yet and
bars missed or not yet judged; the rest are weaknesses found by tests,
probes or reading.

Parts not built yet and bars missed:

- *open* Max slew is missed on the netlist drop's stock specification
  branch of the present RTL: 14 pins over 0.32 ns summed over four views,
  worst `place11552/A` at 0.327 ns at the fast corner, all on one functional
  net (`_014659_`, an INVx8 driving 53 loads), which its hold repair did not
  touch. The branches repair slew with a 20% margin after global routing,
  and the detailed route took this net past the limit; the tool and stock
  branches have no pin over it. Earlier slew misses of the vector unit's
  branches were mended by that margin and by the half-rate clock mux's
  drive; this net has had no attempt yet. The flow repairs no slew after detailed routing.
  `make bars` on the drop therefore ends `BARS MISSED`, so release 2.0's
  vector unit bars are met on the present RTL in everything but this one,
  and release 2.1's targets of one commit are not reached
  (`runs/2026-12-25-vector-unit-reset-clear-drop.md`).
- *open* Three developer tests fail under heavy load: in the CI rehearsal
  of `8890c39`, beside two full-size sign-offs, `make test` failed
  `test_improve_chains_is_deterministic`,
  `test_restitch_with_previous_keeps_the_present_order` and
  `test_vector_unit_size_in_seconds` (`plan_stitch took 293.2 s`), each of
  which budgets or times the search by the clock, so that a loaded machine
  stops it at another point. The same tests passed in the rehearsal of
  `e002be8` and in the last landing's CI. They are not yet made independent
  of the machine's load.
- *open* CI under 20 minutes is not met. Rehearsals
  beside the vector unit's full-size run, at a load of 25 to 40 on 15
  cores: `265437a` passed in 2,630 s; `ff1d9a8` took 2,631 s and failed on
  F003 alone, which is now listed as equivalent; `e002be8` passed in
  3,151 s; `7583e44` passed in 1,350 s beside the drop's placement stages
  and `934ba26` in 1,860 s beside its hold repair. On a machine with
  nothing else running, `af41a7e` passed in 1,416 s, the planted faults
  (1,317 s) setting the length.

Tool:

- Reuse after a netlist drop keeps few previous hops at the default keep
  gain of 1 um, because the incremental placement moves the matched flops
  by about a hop's length: 60% and 55% of hops kept on the vector unit's
  drop of the present RTL, where the reused order costs 15.2% more
  Manhattan scan wire than a fresh stitch of the same start (64%, 57% and
  12.8% on the earlier netlist). A larger keep gain keeps more hops for
  more wire (the tiny block's figures are in the user guide).
- The hold repair times the fast and the slow corner, not the typical one,
  which sign-off also judges. Before the slow corner was timed, the drop's
  tool branch read a worst shift hold of +0.9 ps at the typical corner
  against -1.1 ps at the slow and +1.2 ps at the fast; a path whose hold is
  worst at the typical corner would go unrepaired.
- Reuse orders the domain runs of a chain by source point name, as every
  pass does; where synthesis renumbers a source point cell the run order
  can turn round and the hop across the latch is lost. The test blocks'
  source points are RTL-named clock muxes.
- A SCANDEF does not record where ORDERED sections sat among the FLOATING
  elements, so reuse merges them back at least hop cost, and an element's
  previous ORDERED membership is read from those sections by rule; a
  segment whose last member was a synchronizer's partner can be judged
  wrongly.
- Where no balance path moves run-end elements to meet the recomputed
  targets, reuse takes a fresh stitch's domain cut and moves the elements
  to it, with a note in the report. Two tests now fail if that happens on
  an ordinary overfull chain (planted fault F016).
- An input port counts as asynchronous when it has no input delay, or when
  a false path of setup or a maximum delay starts at the port itself. The
  export reads those starts from the functional SDC as `write_sdc` writes
  it, so an exception written with `-through` or `-rise_through` alone, or
  on a port's net name, is not seen.
- With a time budget the search stops by the clock, so two runs on machines
  of different speed can give different orders. Runs that finish inside the
  budget, as every full-size pass so far has, are repeatable.
- `E_SYNC_LAST` is raised only where no split of a domain between chains
  avoids it, for the domain order and chain targets given: 43 of 600 random
  blocks, each proved. 11 of those would plan with another order of domains
  of one edge, which check and restitch would have to accept per partition.
  At full size the exact search can run out of its 5 s and stop undecided.
- The search stops at a 2-opt and Or-opt local optimum with no restarts; on
  six-item cases it was 5 to 15% above the optimum.
- `assign.split` relies on the capacity pack to pin every ORDERED segment; it
  can report no exact cut for free multi-bit items where one exists.
- A new lockup latch is placed 1.5 um beside its launching flop and left to
  the flow's legalization. The hop from the latch to the next run's first
  element can be long, and the flow's repair then puts repeaters on it.
- A latch kept by a restitch keeps its clock connection. A removal edit made
  from a snapshot without the `latches` record has no header entry, so
  replay refuses it.
- `hodden check` checks a SCANDEF against the snapshot and the rules; it does
  not trace the netlist (the independent chain checker does).
- An inverter on a hop that is not part of an element's own scan-in path
  flips the real parity, which the snapshot cannot record.
- A change list whose header records an existing latch's data pin driver
  takes it from the traced edge; with a buffer in front of that latch, replay
  would refuse the list with `E_FINGERPRINT`.
- The first-stage master-clock lookup reads OpenSTA 26Q2's `write_sdc` text,
  because its Tcl interface gives no clock master.
- `add_filler` fills the whole core and removes the new fillers outside the
  window; decap cells count as fillers.
- On the tiny block, with case analysis on the `test_mode` port, OpenSTA
  26Q2 drops the clock gate's CLK-to-GCLK arc, so the combinational
  generated clock that the written test-mode SDC puts on a gate output
  starts with no source latency, and hold on hops out of gated flops reads
  about 90 ps off (-92 ps against -1.5 ps with test mode held at the mux
  select pins instead). At full size sign-off does not show it: it reads
  Liberty copies without the gate's `when` conditions and the block's
  test-mode SDC puts no clock on the gate output, and its clock arrival at
  a gated accumulator flop equals the arrival traced through the gate to
  0.001 ps (`runs/2026-12-24-vector-unit-gated-shift-clock.md`, drop tool
  branch of `fedbe91`). A timer that reads the kit's files with a clock on
  the gate output would be 325 ps off at full size, since the whole tree
  ahead of the gate is lost, and one that reads the kit's files with no
  such clock drops 517 hold endpoints while its worst slack still reads
  positive.
- An `E_TOOL` or `E_FINGERPRINT` message names a log in the pass's scratch
  folder, which is deleted when the pass fails. `stitch` and `restitch` exit
  with 1 when their own check of the plan fails, which the specification
  gives only for `check`. The help of `check` and `replay` describes few of
  their options.
- An element whose clock edge the timer does not resolve (reached by a clock
  that is neither the shift clock nor a gate clock, or by both edges) stops
  the pass with `E_UNSUPPORTED`.
- In the first release run the tool branch's ECO route stopped three times
  with `[ERROR DRT-1231] Pin lane\[2\].u_lane.acc_q\[163\]$_SDFFE_PN0P_/SE
  does not have access point`, on a net that no edit touched, with the fill
  out and the clock nets' rules off. The cause inside the router was not
  found. The pass now routes such a pin's net afresh and tries the round
  again. That routed the first release run's database clean on its second
  try. On the drop's stock specification branch of the `80346a2` run the
  second try left 4 violations (two shorts to VDD) on the rerouted scan
  enable net, because the route stopped after the router's third
  iteration, which prices the power grid like a wire. The route now goes
  on into the router's repair iterations (up to 16) when markers remain,
  and routed that input clean in 4 with no other net rerouted. Those
  iterations may reroute another net that shares a marker with the pass's
  own; the report names each, and counts violations on it as the pass's,
  but a rerouted net alone does not fail the pass. That counting has not
  been seen failing on a bad input: no run so far rerouted another net.
- `repair-hold` routes its nets with a detailed-route session over the
  whole die, with the clock nets' rules in force, in single incremental
  steps that never rip up a wired net. A fresh session still reports the
  router's own markers at the rule nets' pin stubs, which the flow's router
  tapered and wrote without the rule (134 after the full-size repair of the
  drop's stock specification input, every one also in a route with no
  edit). They are counted apart and do not fail the pass. The route takes
  at least two whole-die steps and cost 882 s of a 1,151 s pass at full
  size, against 378 s of 595 s with the rules off, at 24.3 GB. The
  installed router has no option to route a region or a list of nets, so
  the stepped incremental route is the only way tried of routing the
  changed nets alone; `-no_pin_access` stops on the new cells (DRT-0218).
  A local ECO router would avoid the whole-die session.
- When the pass's nets cannot be routed inside the rules, the round is
  routed again with the clock rules off and the pass's own rule
  (`hodden_hold_spacing`) on its nets. The router then tapers those nets at
  their own pins, where a new wire can lie at the LEF spacing beside a
  clock wire; the measurement and the bar would catch it. This fallback
  has run on the tiny block only (a planted input), and never at full
  size. The rule stays defined in the block after a fallback, with no net
  on it. After any route every rule net carries its rule on all its paths,
  so the taper marks are lost, though the geometry is the same.
- The repair's own spacing check of a rerouted rule net ignores power
  rails, pins and obstructions. On the tiny block's planted input where it
  fails, the pass also leaves violations of its own, so no test shows that
  the check alone sets the exit status. The DRT-1231 retry in each rule
  mode, a Recheck area, a second round and the "no other wire within twice
  the rule's spacing" line have no test of the new route.
  `test_route_time_line` failed under load because the pass's last line
  read the clock later than its report (151 against 150 s); the line now
  takes the report's figure, and no CI rehearsal ran after that change.
- After the ECO route stops with DRT-1231, `repair-hold` matches the
  router's error line from its start and routes the named pin's net
  afresh; a named pin that has no net is accepted and not counted, so a
  second stop on it ends the pass. Its route report is read as no
  violation when the router wrote none.
- `repair-hold` checks Recheck areas with the router's checker in the
  route's own session, right after the route, with the fill still out. The
  checker never checks a non-default rule's spacing while the router tapers
  rule nets. The checker keeps its design between calls, so
  it would not see an edit made after its first call; the pass makes none
  in between. Markers that differ only in the order of their sources or
  the digits of their box count once, and that normalization has no test
  of its own.
- `repair-hold` chooses a string from Liberty tables with the sharpest
  input edge, the lightest load and no wire, so its strings come out 13 to
  18 ps above the margin on the tiny block. Its second and third rounds,
  latch endpoints and the dont-touch lift at an SRAM boundary register have
  run on the tiny block and in tests only.
- `repair-hold` merges filler windows closer than 1 um, because the placer's
  filler command does not see the fillers that it added for an earlier
  window in the same session; the replay's own `add_filler` edit would be
  the better place for that.
- `repair-hold` times the fast corner with copies of the kit's sequential
  Liberty files whose clock gate arcs have their `when` conditions removed,
  so that the timer keeps the CLK-to-GCLK arc under test-mode case analysis
  (the dropped arc above). Without the copies 519 hold endpoints behind the
  clock gate went unchecked at full size.
- The tiny block keeps two shift-mode SDCs for the repair's tests
  (`shift_hold.sdc` and `shift_timing.sdc`) beside its test-mode SDC; they
  should be one file.
- The tiny block's Makefile gives ORFS four threads on make's command line,
  so `NUM_CORES` in the environment does not lower it.

Judging tools:

- `tools/rule_spacing` measures the wires of signal and clock nets only,
  not the power grid, pins or cell obstructions, and no cut shape. It
  counts as measured the pairs within twice a layer's largest rule
  spacing. The flow's own route leaves rule-net wires at the LEF spacing
  beside signal wires (0.018 um on M1 to M3), so a pass that reroutes such
  a neighbour in place fails the bar, as the rule says, though the flow
  itself made that gap.
- The vector unit's hodden branches have 42 rule nets in the release 1.0
  run and 37 in the drop's `fedbe91` run (the repair's logs), the tiny
  block 12 and the load-store unit 4. The plan's 193 rule nets at full size
  matches no kept database; it is most likely a marker count, since a fresh
  route of the drop's stock specification branch reports 143 markers on 33
  of its 37 rule nets (`runs/2026-12-24-clock-rule-markers.md`).
- On the load-store unit a rising-to-falling hop cannot be built, since the
  block has no falling-edge flop, so the chain checker's rule for it was
  seen to fail on the judging block only. Its missing
  latch and first-stage rules were seen to fail on the load-store unit.
- The chain checker traces a first stage's D cone through the netlist and
  ignores case analysis and disabled arcs on data paths, so a cone that
  exists only under a held value can be flagged (a false failure, never a
  missed first stage). A register on several master clocks counts as
  foreign when any of them differs from the capturing flop's.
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
- `tools/frozen` matches cells by name, so a cell renamed by a later step
  counts as missing. It judges master, location and orientation, not the
  FIRM status, and protects a flop behind any macro pin, clock and enable
  pins included. The bar needs the three results to come from one start.
  Sign-off's own `frozen` check compares every start cell (or every cell
  but those its `except` list names), and the flow moves every cell that is
  not protected, so it cannot judge the 515 protected cells alone and
  `tools/frozen` stands in.
- The scan length tool joins wire points that lie on one pin shape, since
  the router may pass through a pin's own metal, and counts that link's
  Manhattan length as wire.
- The shift test has no delays, so toggling the held inputs shows that
  nothing captured depends on them, not their timing. An input that reaches
  a chain only under a rare combination of values could escape the random
  values.
- `make bars` refuses a judging output of another database by its
  recorded sha256; sign-off's own session copy of the database differs
  byte for byte from its input at full size, so the borrow report trusts
  the stamp that make writes around the sign-off run. The shift test bar
  reads only the log's last line.
- The setup bar without borrowing judges the stock specification branch as
  well as the tool branch.

Test blocks and tests:

- The vector unit's clear flops (`u_core_rst_sync.clear_q` and
  `u_half_rst_sync.clear_q`) each drive every flop of their domain, and
  neither is dont-touch, unlike revision 2's `half_reset_sync_q`. No flow
  step clones a register, and `tools/frozen` would not show it if one did.
- A reset pin pulse shorter than two clock periods can close the vector
  unit's ports without reaching the clear, so the domain is not reset; the
  Resets section requires two periods, and the bench holds every reset
  longer. On `half_rst_n` such a pulse also loses the words that the result
  unit offers while `res_valid` is held low, with nothing flagged.
- `VECTOR_UNIT_LATE_RESET` delays the clear's assertion only. The case in
  which `meta_q` and `clear_meta_q` resolve a release at different edges,
  which is why the ports wait for both, is not modelled by the bench.
- F003 (meta_q cleared to 1) is equivalent by the argument in
  `tests/faults/equivalent.csv`, which rests on the two-period reset; no
  formal proof was run.

- The load-store unit synthesizes to 16,725 cells against the estimate of
  about 25,000, with the 2,445 flops its specification sized; we did not
  pad it.
- The load-store unit's flow repairs no hold on its crossing paths in shift
  mode, where both trees carry the shift clock. Sign-off passed them at
  +3.0 ps in the release run (`u_req_fifo.rd_gray_q[2]` into its first
  stage), the worst shift-mode register hold of the tool branch, so a tree
  a few ps later on one side would fail there.
- On this drop no stock stitcher class gains a chain, so design review row
  16 rests on its unit case.
- Five full-size steps were killed by the kernel for memory (the
  rebuild's stock specification repair, run again alone, the first clock
  spacing check, a whole-die router check after a full-size route in one
  session, at 40 GB, where the tiled check in a fresh session ran; and, in
  the run of the reset change, the tool branch's hold repair 10 minutes into
  its 24 GB ECO route with a judging sign-off beside it, and one tile of a
  whole sign-off's routing check beside a detailed route; both ran again
  with no detailed route beside them). The build lock keeps detailed routes and repairs apart, but
  nothing keeps judging away from them.
- The stock branch's global-route setup repair on the present netlist took
  8,580 s of a 157-minute stage (the tool branch's repair 4,747 s), most of its
  786 iterations at -23.6 to -15.5 ps: the longest stage of any branch, and
  one that a machine stop sends back to its start.
- CI runs the load-store unit at full size beside the reduced vector unit.
  Three planted-fault rows of the repair (F019 to F021) each run the tiny
  block's repair three times and take the longest; they start once their
  baseline has placed the tiny block.
- The stage databases of the 1600 ps runs were lost with their machine
  before the stock specification branch was judged, so that branch has a
  routed scan length and no sign-off, chain checker or shift test on its
  final database.
- `tools/scanlength`, `tools/shifttest` and `tools/frozen` use the chain
  checker's Liberty, netlist and specification readers. The judging tools
  share no code with `hodden`, but a fault in one of those readers could
  make them all agree.
- The seven rows of the planted-fault table (three draws) landed in one
  commit together with the runner, after F004 and F006 had been run and
  found equivalent, rather than each draw being committed before its run.

- The vector unit synthesizes to 71,471 standard cells (17,255 of them
  buffers and inverters) and 7,507 flops, 59% over the 45,000 planned. We did
  not cut it. `signoff`'s size check passed the earlier netlist (59,330 logic
  cells by its count, within 1.5 times the plan).
- The flow clears the dont-touch flag of the dont-touch flops from the clock
  tree onwards, because the tree builder and hold repair stop on them
  (ODB-0370, RSZ-3009). What keeps them, with the SRAM boundary registers,
  in place is their FIRM status from the start; no flow step resizes a flop
  today, but nothing forbids it, and `make bars` would show it.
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
  start moved to 1750 ps and then 1810 ps, where a branch takes 1.1 to
  1.8 hours from its stitch to its final database with detailed routing at
  12 threads.
- At 1750 ps the tool branch's global-route setup repair took 44 minutes
  against the stock branch's 10 and ended 9.8 ps short in the flow's view.
  The repair's reports show lane accumulator D pins only, in every branch,
  and no scan pin, latch or scan port within 20 ps of failing; rerun from
  both tree databases under the same load, the two swapped places. The
  difference came from where `repair_timing` stalls on one accumulator and
  from another branch's detailed routing running beside it, not from the
  stitcher. At 1810 ps the tool branch's repair was the shortest (719 s
  against 1,074 s).
- The placed limit of the core clock rises with the period that placement
  is given (1725 ps at 1750, 1760 ps at 1810), so a clock set from one
  start's limit leaves the next start some slack at placement. The stock
  branch met setup at sign-off by 16.6 ps at 1810 ps.
- The test-mode SDC takes the tester's timing in shift mode from assumed
  figures (Vector unit flow, Shift-mode tester timing), and drops the setup
  check from the held functional inputs to the scan flops' D pins. The
  shift test toggles those inputs on every shift cycle, taking the list
  from the SDC itself.
- The divider's own clock pin, 67 to 69 ps before the tree hook swapped
  the core clock mux for AO22x2, is within the 60 ps clock slew limit.
- `make full` ran the three branches under `make -j 3`, and the job server
  reached ORFS's make, which then ran a stage's `do-` targets side by side.
  Commit `c5d999d` fixes it; the stock branch's fill and final stage at
  1810 ps were run again by hand (run record). A full-size detailed route
  takes 22 to 23 GB, and one was killed by the kernel beside another 21 GB
  session.
- `signoff` on a reduced final database fails its `rtl`, `power` and `ir`
  checks by construction, because the bench and RTL are the full size.
- The vector unit's divider flop `div2_q` was a scan flop, and the tree hook
  clocks it from the core tree's root, about 600 ps ahead of the core leaves.
  The hop out of it failed hold by about 600 ps and stalled the first tool
  branch's hold repair (run record of the tool branch). The block's scan
  preparation now keeps any flop whose output reaches a clock pin out of
  scan, so both stitchers leave the divider alone, and the full-size
  branches were started again from the floorplan. The stitcher now leaves
  an element whose tap feeds a clock path out of scan with that reason
  (commit `157dcd8`).
- The stock stitcher realizes 20 chains where the specification has 16, so it
  needs 40 tester channels against the 32 of the pin budget.
- The vector unit's bench runs the full size only, because a signoff bench
  may not override parameters; the reduced configuration ran once on an
  edited copy.
- The half-rate divider is held by both domains' clears, the half-rate one
  read in the core domain. `signoff`'s crossings check passed the present
  synchronizers on the synthesized netlist of `ff1d9a8` (6 of 6 items); the
  earlier structure, in which the clear sampled the first synchronizer
  flop, failed it there.
- In zero-delay simulation the half-rate registers see core registers after
  their shared edge, so the cycle in which a reset drops an entry is one off
  against the netlist.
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
| `tools/` | judging tools that share no code with the package: chain checker, shift test, routed scan length, dont-touch comparison, borrow report, clock spacing, stamps and `make bars` |
| `flow/` | flow scripts that every test block shares: `block.mk`, stage stamps, scan preparation, the drop's seeded start, branches, the stock stitcher |
| `tests/cases/` | test blocks and inputs written here: the vector unit and its drop, the load-store unit, the tiny block and its drop, small judging cases |
| `tests/faults/` | planted faults and their runner |
| `signoff/` | signoff configurations |
| `runs/` | records of runs that decided something |
| `doc/` | specifications and engineering notes |
