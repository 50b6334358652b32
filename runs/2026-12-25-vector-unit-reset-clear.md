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
1's global routes ran, which the drop's tree times include, and stopped at
12:41 to free memory for a CI rehearsal.

| stage (minutes) | stock | tool | stock specification |
|---|---|---|---|
| revision 1 stitch | 3.0 | 5.7 | 5.7 |
| revision 1 tree | 26.2 | 25.7 | 25.7 |
| revision 1 global routing | over 180, not finished | 92.3 | 44.0 |
| revision 1 detailed routing, one at a time | waiting | running | 120.6 |
| drop stitch | 0.8 | 1.7 | 1.9 |
| drop tree (an hour of it held) | 95.0 | 96.9 | 97.5 |

```
hodden stitch: 16 chains, 7502 bits, 8 latches, 7562 edits
Search: budget_s 300.0, gain_um 328.702, length_um 13609.635, seconds 35.317, total_s 36.197
hodden stitch: 344 s
hodden restitch: 16 chains, 7502 bits, 8 latches, 2421 edits
hodden restitch: 80 s
```

The stitch took 344 s against 39 s in the release 1.0 run, of which the
search took 35 s; the rest went to reading the database and Liberty at a
load of about 30 from three branches and a CI rehearsal. The global routes
of the tool and stock specification branches ended with setup met in the
flow's view (worst 0 ps at a lockup latch D pin, and +5.5 ps). The stock
branch's setup repair at global routing was at -23.6 ps from its 250th to
its 400th iteration and at -15.5 ps at its 698th, after three hours.

The drop's tool branch reused the order of revision 1's restitch: 59.5%
(p0) and 54.5% (p1) of previous hops kept, estimated scan wire 16,362.3 um
against 14,191.2 um for a fresh stitch (64.3%, 56.8%, 13,285.4 and 13,190.1
um on the earlier netlist).

At 13:40 the stock specification branch's detailed route had taken 120.6
minutes (33.9 in release 2.1's first run on the earlier netlist, at a
lower load), the tool branch's was running, and no hold repair had run.
Both makes resume from their kept stages.

## Not run

Nothing of either revision was judged at full size: no sign-off of a
layout, no chain checker, shift test, scan length or `make bars`. The whole
CI was rehearsed beside this run at `265437a` (pass, 2,630 s), `ff1d9a8`
(F003 missed, 2,631 s) and `e002be8` (pass, 3,151 s; 17 faults caught, 0
missed, 5 equivalent). The picture is revision 1's start of
`ff1d9a8`.
