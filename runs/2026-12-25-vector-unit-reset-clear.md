# Vector unit: every flop takes its reset at one edge, and both revisions rebuilt

A core reset alone could put a word that no SEND made on the result port, or
send an old word twice. The crossing registers that the running half-rate
domain reads (`xfer_wr_ptr_dt_q`, `xfer_flush_q` and the entries) took their
synchronous reset straight from `u_core_rst_sync`'s output, which falls
between clock edges because its flops have an asynchronous clear. At the
first edge after the pin fell some of them could take the reset and others
not. If the write pointer cleared at that edge and `xfer_flush_q` only at
the next, the result unit saw its read pointer (5) differ from the write
pointer (0) with no flush and took entry 1 again. Zero-delay simulation and
STA show neither. `u_result.xfer_rd_ptr_dt_q`, which a half-rate reset loads
from the write pointer while the core reads it, had the same fault the
other way round.

## Fix

Each synchronizer keeps `meta_q` and `sync_q` with their asynchronous clear,
whose output gates only `cmd_ready` and `res_valid`, and gains two plain
flops (`clear_meta_q`, `clear_q`) that sample the pin. Their output, the
domain's clear, changes only at a clock edge, and every other flop of the
domain resets from it, so all of them take the reset at one edge. The
ports open only once both are released, because the two first stages can
resolve a release differently.

The first version (`33d213e`) had one plain flop sampling `meta_q`.
Sign-off's crossing check failed it on the synthesized netlist, because
`meta_q` then fed two flops:

```
FAIL  crossings    2 of 4 items passed, 80 s
        fail reset/core_rst_n: core_rst_n to u_core_rst_sync.meta_q: stage 1 of 2 (u_core_rst_sync.meta_q) must feed one flip-flop of its own clock and nothing else, and feeds u_core_rst_sync.clear_n, u_core_rst_sync.sync_rst_n
```

With the clear as a synchronizer of its own (`ff1d9a8`), listed in
`signoff/vector_unit.toml`, the same check on the synthesized netlist of
`ff1d9a8` passed (`PASS  crossings    6 of 6 items passed, 89 s`).

## Bench

The bench resets the core alone at an idle crossing with both pointers at
5, once at a core edge without a half-rate edge and once with one, and
`make smoke` runs every seed a second time with `VECTOR_UNIT_LATE_RESET`,
under which the clear takes the pin's fall one edge late. On two copies of
the RTL before the change, with a hook under the same define that resets a
crossing group one edge after the write pointer:

| copy | without the define | with it, seed 1 |
|---|---|---|
| `xfer_flush_q` one edge late | pass, seeds 1 to 6 | `BENCH FAIL at 20669.500 ns: half_status[2] is set around a core reset with clean data` |
| the entries and `xfer_flush_q` one edge late | pass, seeds 1 to 6 | `BENCH FAIL at 20671.500 ns: unexpected result 00000000 lane 0 tag 63` (the second SENDA's word again) |

Every seed of both revisions fails on both copies with the define. The
bench without the new test caught the first copy on seeds 3 and 6 only and
the second on seed 6 only. In simulation the half-rate domain sees core
registers after their shared edge, so the fault shows at the reset whose
first edge is also a half-rate edge. The present RTL passes all six seeds
of both revisions in both builds.

## Scan

The clear flops are plain flops, so `scan_ready.tcl` swaps them for scan
flops, and the stock stitcher takes every scan cell. With them excluded from
the specification, the full-size run of `ff1d9a8` stopped in the stock stitch:

```
Error: stock_stitch.tcl, 183 stock_stitch: execute_dft_plan created ports for partition p1
```

The four new flops put p1's half-rate rising class at 892 flops, over two
chains of MAXBITS 445. The specifications now exclude only the flops with an
asynchronous clear and scan the clear flops, as revision 2 scans its
`half_rst_n` synchronizer, and revision 1's p1 MAXBITS follow the rule to
446 (`744850b`). `drop_census.py --check` passes on both netlists with the
drop's counts unchanged.

| figure | earlier netlist | `ff1d9a8` |
|---|---|---|
| revision 1 standard cells (buffers and inverters) | 70,896 (17,089) | 71,471 (17,255) |
| revision 1 flops | 7,503 | 7,507 |
| revision 1 scan flops, p1 classes | 7,498; 2,564, 128, 890, 132 | 7,502; 2,566, 128, 892, 132 |
| revision 1 p1 MAXBITS | 445 and 500 | 446 and 500 |
| revision 2 standard cells (buffers and inverters) | 69,702 (16,770) | 70,104 (16,957) |
| revision 2 scan flops | 7,313 | 7,317 |
| die (revision 1's floorplan, 61% utilization) | 147.931 um | 148.540 um |

The hodden stitch found the two `clear_meta_q` flops as synchronizer first
stages (`sync_first_stage` in its snapshot).

## Planted faults

F003 (meta_q cleared to 1 instead of 0) passed every smoke seed in the CI
rehearsal of `ff1d9a8`. It is equivalent there: `sync_q` reaches only the
port gates, which now also wait for the clear, and the clear does not read
`meta_q` (`tests/faults/equivalent.csv`). Draw 10 (seed 10, lines 14 to 45
of `reset_sync.sv`) added F022, `meta_q <= 1'b1` made `1'b0`, caught:
`seed 1: BENCH FAIL at 12.500 ns: no command accepted in the first cycle
after a core reset`.

## Starts

Revision 1's start of `ff1d9a8` took synthesis 5.1, floorplan 2.7 and
global placement 7.8 minutes; `start.sha256` now holds it (global placement
`675d8fa8...`). The drop's start, seeded from it, moved 7,316 matched flops
by a median of 2.50 um (95th percentile 7.23 um, largest 22.16 um; 2.09,
5.82 and 26.62 um on the earlier netlist), and `start_r2.sha256` holds it.
`make drop` first stopped on its check of the typed die (`SAME DIE FAIL: die
is 0.000 0.000 148.540 148.540 in the database, given 0 0 147.931
147.931`), and `03c9866` types the new one.

`make placed-timing` at `72f611c` on revision 1's start (ideal clocks,
placement parasitics, slow corner; clock 1810 ps):

```
Design area 12785 um^2 61% utilization.
instances 66471, flops 7507
clk period_min = 1773.59 fmax = 563.83
clk_half period_min = 1744.66 fmax = 573.18
worst slack max 36.41
Startpoint: s3_acc_q[0]$_SDFF_PN0_
Endpoint: lane[0].u_lane.acc_q[95]$_SDFFE_PN0P_
```

The earlier netlist's start gave 1760 ps (+50 ps) on the same path.

Sign-off on the sources alone (`--only design,bench` and `--only
coverage,mutants`, each with its own `--out`) passed: design 14 of 14, bench
5 of 5, coverage 3 of 3 and mutants 2 of 2 items.

## Full-size runs

Both targets run in one clean clone, its build folder empty at `ff1d9a8`.
The make of revision 1 stopped in the stock stitch (above), and was started
again at `744850b`, which kept the start (`start matches the recorded
sha256`). The drop's stages up to global routing ran beside it with
`FULL_CORES=4`, through `drop-previous`, `start REVISION=2` and the
branches with `STOCK_UNTIL`, `TOOL_UNTIL` and `STOCKSPEC_UNTIL` set to
`global_route`, so that its detailed routes could not take the build lock
ahead of revision 1's. They were held from 11:18 to 12:18 while revision
1's global routes ran, and stopped at 12:41 to free memory for a CI
rehearsal. Every run then ended with the machine's stop at about 14:30,
with the stock branch's global route and the tool branch's detailed route
unfinished.

The build folder survived the stop. At 14:42 the clone was brought to
`72f611c` (documents and the drop's start record only, so no stage input
changed) and `make -C tests/cases/vector_unit full` started again from the
kept stages. The drop's global routes started beside it a minute later and
ran at a nice level of 19 from 15:07.

| stage (minutes) | stock | tool | stock specification |
|---|---|---|---|
| stitch | 3.0 | 5.7 | 5.7 |
| tree | 26.2 | 25.7 | 25.7 |
| global routing | 157.2 (second start) | 92.3 | 44.0 |
| detailed routing, one at a time | 72.5 | 79.0 | 120.6 |
| hold repair, one at a time | none | 30.2 (second try) | 34.1 |
| final report | 6.3 | 5.4 | 4.9 |

```
hodden stitch: 16 chains, 7502 bits, 8 latches, 7562 edits
Search: budget_s 300.0, gain_um 328.702, length_um 13609.635, seconds 35.317, total_s 36.197
hodden stitch: 344 s
hodden restitch: 16 chains, 7502 bits, 8 latches, 2421 edits
hodden restitch: 80 s
```

The stitch took 344 s against 39 s in the release 1.0 run, of which the
search took 35 s; the rest went to reading the database and Liberty at a
load of about 30 from three branches and a CI rehearsal.

The stock branch's setup repair at global routing, started afresh, began
at -64.2 ps on 285 endpoints, spent its first 685 iterations between -23.6
and -17.9 ps, the next hundred at -15.5 ps on 98 endpoints, and its last
step, which resized 107 cells, ended at +4.7 ps in the flow's view: 8,580 s
of repair in a global route of 157 minutes. The tool branch's began at
-61.9 ps and the stock specification branch's at -71.9 ps.

The tool branch's first hold repair was killed by the kernel's
out-of-memory killer ten minutes into its ECO route (24 GB), while the
stock specification branch's judging sign-off ran beside it:

```
hodden repair-hold: E_TOOL: repair_hold_eco.tcl failed with status -9
Out of memory: Killed process 14037 (openroad.bin) total-vm:25035352kB, anon-rss:24265576kB
```

`make tool` then ran the repair stage again from the kept route, alone in
the lock, and judging processes were marked as the killer's first choice
from then on. Both repairs:

```
tool       3 endpoints repaired with 6 cells in 1 rounds, 0 scan endpoints under the 1 ps margin, 0 misses or violations created, 1810 s
           round 0 worst scan hold -68.468 ps (scan_out[0], scan_out[17], scan_out[10]); round 1 +8.064 ps
           ECO route 1407 s of the pass's 1810 s
stockspec  2 endpoints repaired with 4 cells in 1 rounds, 0 scan endpoints under the 1 ps margin, 0 misses or violations created, 2045 s
           round 0 worst scan hold -67.05 ps; round 1 +9.423 ps
           ECO route 1667 s of the pass's 2045 s
```

Without its ECO route the tool branch's repair took 403 s. The router's
check after each ECO route counted 155 (tool) and 139 (stock
specification) Metal Spacing markers, none on an edited or rerouted net or
cell, nearly all between clock nets under their rule and VDD; sign-off's
`routing` and `drc` pass the tool branch (below).

## Judging

`make full` ran its judging line from the stock branch: `signoff-stock`
and `borrow-stock`. The tool and stock specification branches had been
judged by hand as soon as their final databases were written, with the
same targets (`judge-tool`, `judge-stockspec`, `frozen-*`,
`rule-spacing-*`, `measure`). When `make full` went on to judge the tool
branch a second time it was stopped, and its first step had emptied the
tool branch's sign-off folder, so `signoff-tool` and `borrow-tool` ran
once more before `make bars`.

| figure | stock | tool | stock specification |
|---|---|---|---|
| routed scan length | 18,528.0 um | 13,138.6 um (29.1% below stock) | 13,181.8 um (28.9% below stock) |
| functional setup without borrowing, slow | +14.7 ps | +29.8 ps (3 lockup latch D pins borrow, 115 ps at most) | +33.0 ps |
| chain checker, shift test | (stock chains) | PASS, PASS (16 chains, 976 cycles, 68,583 cells) | PASS, PASS (20 chains, 1,044 cycles, 68,543 cells) |
| protected cells changed since the start | 0 of 515 | 0 of 515 | 0 of 515 |
| clock-rule spacing of the repair's wires | - | 40 of 40 rule nets kept, 0 pairs under | 40 of 40, 0 pairs under |
| `signoff --only timing,layout,logic` | fails output hold in shift mode (pending) and two stale pending rows | passes all but one stale pending row; run again with the rows of `8890c39`: 19 checks passed, `SIGNOFF PARTIAL` | passes all but one stale pending row |

The judging sign-offs failed on pending rows under which nothing failed any
more: the tool branch's clock slew row, the stock specification branch's
slew row, and the stock branch's clock slew and max slew rows. The rows
named two changes made since they were written, the tree hook's own buffer
for each SRAM clock pin and the branch repairs' 20% slew margin; neither
miss came back (worst slews in `make bars` below), and all four rows were
taken out. The stock
branch misses shift-mode output hold at 2 of 82 scan outputs, worst
`scan_out[1]` at -58.5 ps (slow), -53.1 ps (typical) and -47.5 ps (fast);
that row stays.

`make bars`:

```
scan length        stock 18528.014 um, stockspec 13181.796 um, cut 28.85% (at least 10%), margin +18.85%  met
setup/func/SS      stock 0.014744 ns with 0 failing by 0 ns, tool 0.000000 ns with 0 failing by 0 ns, margin +0.000000 ns, +0 endpoints, +0 ns  met
setup/func/FF      stock 0.505000 ns with 0 failing by 0 ns, tool 0.000000 ns with 0 failing by 0 ns, margin +0.000000 ns, +0 endpoints, +0 ns  met
hold/func/SS       stock 0.016052 ns with 0 failing by 0 ns, tool 0.024027 ns with 0 failing by 0 ns, margin +0.024027 ns, +0 endpoints, +0 ns  met
hold/func/FF       stock 0.001198 ns with 0 failing by 0 ns, tool 0.006590 ns with 0 failing by 0 ns, margin +0.006590 ns, +0 endpoints, +0 ns  met
DRC                stock 0, tool 0 router violations, margin +0  met
cell area          stock 9071.311 um2, tool 9072.580 um2, added +0.01% (at most 2%), margin +1.99%  met
dont-touch cells and SRAM boundary registers unmoved stock 0 of 515 changed, tool 0 of 515 changed, stockspec 0 of 515 changed  met
setup without borrow tool stock 0.014744 ns at lane[1].u_lane.acc_q[208]$_SDFFE_PN0P_/D (largest borrow none), tool 0.029760 ns at lane[5].u_lane.acc_q[159]$_SDFFE_PN0P_/D (largest borrow 0.115400 ns at hodden_lockup_c8_1, 3 pins), margin +0.029760 ns  met
setup without borrow stockspec stock 0.014744 ns at lane[1].u_lane.acc_q[208]$_SDFFE_PN0P_/D (largest borrow none), stockspec 0.033019 ns at lane[1].u_lane.acc_q[10]$_SDFFE_PN0P_/D (largest borrow none), margin +0.033019 ns  met
max slew tool      stock 0 pins over, worst _111676_/A 0.2764 ns (at most 0.32) in slew/func/SS; tool 0 pins over, worst _075604_/C 0.2672 ns (at most 0.32) in slew/func/SS, 6 items  met
max slew stockspec stock 0 pins over, worst _111676_/A 0.2764 ns (at most 0.32) in slew/func/SS; stockspec 0 pins over, worst _075604_/C 0.2787 ns (at most 0.32) in slew/func/SS, 6 items  met
max capacitance tool stock 0 pins over, worst _107465_/Y 19.84 fF (at most 23.04) in capacitance/func/FF; tool 0 pins over, worst _107465_/Y 19.68 fF (at most 23.04) in capacitance/func/FF, 6 items  met
max capacitance stockspec stock 0 pins over, worst _107465_/Y 19.84 fF (at most 23.04) in capacitance/func/FF; stockspec 0 pins over, worst _107465_/Y 19.39 fF (at most 23.04) in capacitance/func/FF, 6 items  met
no wire changed by the pass inside a clock net's rule spacing tool 40 of 40 rule nets kept, 9 changed nets, 0 pairs under their spacing  met
no wire changed by the pass inside a clock net's rule spacing stockspec 40 of 40 rule nets kept, 6 changed nets, 0 pairs under their spacing  met
tool length        stock 18528.014 um, tool 13138.579 um, cut 29.09% (for information)
chains tool        CHAINCHECK PASS, 16 chains, 0 faults  met
shift test tool    SHIFT PASS, 68583 cells, 976 shift cycles; Verilator build 100.4 s, simulation 0.03 s  met
logic equivalence tool equiv pass, 6 of 6 items passed  met
shift hold tool    hold/shift/FF 0.0019 ns (at least 0), cmd_mask[6] to cmd_fifo_q[57]$_SDFFE_PN0P_/D; output_hold/shift/FF 0.008064 ns (at least 0), u_result.parity_fall_q[3]$_SDFFE_NN0P_/QN to scan_out[0]  met
legal placement tool placement pass, 4 of 4 items passed  met
chains stockspec   CHAINCHECK PASS, 20 chains, 0 faults  met
shift test stockspec SHIFT PASS, 68543 cells, 1044 shift cycles; Verilator build 150.4 s, simulation 0.08 s  met
logic equivalence stockspec equiv pass, 6 of 6 items passed  met
shift hold stockspec hold/shift/FF 0.00125 ns (at least 0), cmd_data[8] to cmd_fifo_q[16]$_SDFFE_PN0P_/D; output_hold/shift/FF 0.009423 ns (at least 0), u_result.parity_fall_q[3]$_SDFFE_NN0P_/QN to scan_out[1]  met
legal placement stockspec placement pass, 4 of 4 items passed  met
BARS MET
```

## Whole sign-off of the tool branch

`signoff run signoff/vector_unit.toml -D branch=tool --record` first ran
beside the stock branch's detailed route, and the kernel killed one of its
routing tiles for memory:

```
ERROR routing      3 of 4 items passed, 639 s
        error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 61 STEP 2428 ;; see .../routing/tile17.log
```

Run again from 18:51 to 19:12, with no detailed route beside it and the
pending list of `d20b5b6`, it passed
every check and wrote `runs/signoff.csv`:

```
PASS  lvs          7 of 7 items passed, 669 s
PASS  gatesim      4 of 4 items passed, 549 s
PASS  drc          3 of 3 items passed, 1155 s
PASS  slack        42 of 42 items passed, 499 s
PASS  electrical   13 of 13 items passed, 470 s
PASS  clocks       13 of 13 items passed, 1232 s
PASS  routing      4 of 4 items passed, 1290 s
N/A   record       13 figures were written to runs/signoff.csv, not compared
SIGNOFF PASS vector_unit-tool: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
```

A second whole run without `--record`, to compare the record, was started
beside the tool branch's second judging and stopped for memory; it did not
finish.

## Not run

- The netlist drop's branches were globally routed (80.3, 79.5 and 208.3
  minutes at a nice level of 19 beside revision 1) and kept. Its first
  detailed route was stopped a minute in, to leave memory for revision 1's
  judging; no drop branch is routed or judged.
- No whole `signoff run` was made on the stock or stock specification
  branches, and the stock branch's judging sign-off was not run again with
  the pending rows of `8890c39`.
- `make full` did not end by itself: it was stopped when its judging line
  began to judge the tool branch a second time (Judging).
- The picture is revision 1's tool branch at its final database.
- CI rehearsals beside this run: `265437a` passed (2,630 s), `ff1d9a8`
  missed F003 alone (2,631 s), `e002be8` passed (3,151 s; 17 faults caught,
  0 missed, 5 equivalent). The rehearsal of `8890c39`, beside two
  full-size sign-offs, failed three developer tests that budget or time
  the search by the clock (`plan_stitch took 293.2 s`) and was stopped at
  43 minutes.
