# Vector unit, full size: release 1.0, second run

`make full FULL_CORES=5` ran once from a fresh clone of commit `e262d04`
into an empty build folder. The start came out byte for byte the same as in
the first release run (`runs/2026-12-23-vector-unit-release-1.0.md`) and
the 1810 ps runs of commit `5c3094b` (`3_3_place_gp.odb`, compared with
`cmp`). Two changes since the first run bear on the figures:

- `hodden repair-hold` names a pin at which its ECO route stops with
  DRT-1231, routes that pin's net afresh with the edited nets and tries the
  round again (`e262d04`). The first run's tool branch stopped there three
  times.
- The tree hook swaps the core clock mux `u_clkmux_core` for AO22x2
  (`e262d04`), since the x1 cell left 68.7 ps of clock slew at the divider's
  clock pin at the typical corner.

Every branch routed with no router violation, both repair stages finished
clean, and `make bars` ends `BARS MET`. The tool branch's ECO route did not
stop at all this time, so the retry was not needed in this run; it was
tried on the first run's unrepaired tool database instead (below).

## Stage times

Seconds, five cores a branch, detailed routing and repair at 12 threads and
one branch at a time. A CI rehearsal and the retry trial ran beside it, so
global routing was slower than in the first run.

| stage | stock | tool | stock specification |
|---|---|---|---|
| synthesis, floorplan, global placement (shared) | 157 + 92 + 217 | | |
| stitch at global placement (stage) | 19 (stock) | 39 | 41 |
| detailed placement with restitch (stage) | 55 | 88 (restitch 34) | 87 |
| clock tree | 697 | 757 | 761 |
| global routing | 1,129 | 880 | 1,832 |
| detailed routing and fill | 2,206 | 2,134 | 1,688 |
| shift-hold repair | | 719 | 717 |
| final | 158 | 149 | 148 |

## Shift-hold repair

Tool branch, `hodden_repair_hold/report.txt`:

```
Hold margin 1 ps, 1 rounds, 6 cells added (0.5103 um2): 2 HB1xp67_ASAP7_75t_R, 1 HB3xp67_ASAP7_75t_R, 3 HB4xp67_ASAP7_75t_R
round  worst scan hold (ps)  under margin  under 0  worst scan setup (ps)  setup under 0 (all)
0      -61.515               4             4        0.0                    0
1      3.177                 0             0        0.0                    0
scan_out[17] | scan_out | -61.515 | 14.381 | 5980.604 | 5750.914 | HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R | -
scan_out[0] | scan_out | -34.067 | 3.177 | 5940.769 | 5832.133 | HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R | -
scan_out[10] | scan_out | -28.8 | 11.736 | 5934.588 | 5817.363 | HB4xp67_ASAP7_75t_R | -
xfer_data_q[425]$_SDFFE_PN0P_/SI | scan_in | -9.36 | 10.416 | 5699.757 | 5655.361 | HB1xp67_ASAP7_75t_R | -
ECO route of round 1: 0 routing violations, 0 of them on edited nets or cells; 0 other nets rerouted
  round 1 edits and ECO route: 533.9 s
  whole pass: 718.1 s
```

The stock specification branch's pass repaired `scan_out[1]`, `scan_out[11]`
and the same scan-input hop with five cells, also with no routing
violation, in 716 s. Without its route each pass took about 3 minutes.

The retry was tried on the first run's unrepaired tool database
(`5_route.unrepaired.odb`) with commit `d5c511a`. The first try stopped with
DRT-1231 at `lane\[2\].u_lane.acc_q\[163\]$_SDFFE_PN0P_/SE` after 653 s, as
in the first run; the second, with that SE net routed afresh, finished and
removed all four misses (worst scan hold -64.7 to +7.3 ps). That route left
six Recheck markers on the rerouted net, which the pass then counted as
violations. The router's checker found nothing in their area, and
`signoff run --only routing` passed the database, so commit `fb00c2b`
checks such markers with the router's checker instead of counting them.

## Figures

| figure | stock | tool | stock specification |
|---|---|---|---|
| routed scan length | 19,403.6 um | 13,221.8 um (31.9% below stock) | 13,274.6 um, 31.6% below stock |
| functional setup, slow | +22.0 ps | 0 ps (lockup latch D pins borrowing) | +20.9 ps |
| functional hold, fast | +3.9 ps | +8.3 ps | +7.1 ps |
| shift-mode register hold, fast | met | +4.4 ps | +5.3 ps |
| shift-mode output hold, fast | -32.2 ps, 2 of 82 | +3.2 ps | +8.9 ps |
| router violations | 0 | 0 | 0 |
| cell area | 8,986.5 um2 | 8,981.7 um2 (-0.05%) | 8,983.1 um2 |
| protected cells changed since the start | 0 of 515 | 0 of 515 | 0 of 515 |
| chain checker, shift test | (stock chains) | PASS, PASS (16 chains, 976 cycles) | PASS, PASS (20 chains, 1,044 cycles) |
| `signoff --only timing,layout,logic` | fails slack, clocks, electrical | slack and timing pass; clocks open | fails electrical |

`make bars`:

```
scan length        stock 19403.614 um, stockspec 13274.644 um, cut 31.59% (at least 10%), margin +21.59%  met
setup/func/SS      stock 0.021957 ns with 0 failing by 0 ns, tool 0.000000 ns with 0 failing by 0 ns, margin +0.000000 ns, +0 endpoints, +0 ns  met
setup/func/FF      stock 0.489007 ns with 0 failing by 0 ns, tool 0.000000 ns with 0 failing by 0 ns, margin +0.000000 ns, +0 endpoints, +0 ns  met
hold/func/SS       stock 0.022886 ns with 0 failing by 0 ns, tool 0.028814 ns with 0 failing by 0 ns, margin +0.028814 ns, +0 endpoints, +0 ns  met
hold/func/FF       stock 0.003875 ns with 0 failing by 0 ns, tool 0.008278 ns with 0 failing by 0 ns, margin +0.008278 ns, +0 endpoints, +0 ns  met
DRC                stock 0, tool 0 router violations, margin +0  met
cell area          stock 8986.529 um2, tool 8981.717 um2, added -0.05% (at most 2%), margin +2.05%  met
dont-touch cells and SRAM boundary registers unmoved stock 0 of 515 changed, tool 0 of 515 changed, stockspec 0 of 515 changed  met
tool length        stock 19403.614 um, tool 13221.830 um, cut 31.86% (for information)
chains tool        CHAINCHECK PASS, 16 chains, 0 faults  met
shift test tool    SHIFT PASS, 68219 cells, 976 shift cycles; Verilator build 49.8 s, simulation 0.02 s  met
logic equivalence tool equiv pass, 6 of 6 items passed  met
shift hold tool    hold/shift/FF 0.004394 ns (at least 0), cmd_op[0] to cmd_fifo_q[122]$_SDFFE_PN0P_/D; output_hold/shift/FF 0.003177 ns (at least 0), u_result.parity_fall_q[3]$_SDFFE_NN0P_/QN to scan_out[0]  met
legal placement tool placement pass, 4 of 4 items passed  met
chains stockspec   CHAINCHECK PASS, 20 chains, 0 faults  met
shift test stockspec SHIFT PASS, 68250 cells, 1044 shift cycles; Verilator build 50.5 s, simulation 0.02 s  met
logic equivalence stockspec equiv pass, 6 of 6 items passed  met
shift hold stockspec hold/shift/FF 0.00527 ns (at least 0), cmd_addr[5] to cmd_fifo_q[237]$_SDFFE_PN0P_/D; output_hold/shift/FF 0.008895 ns (at least 0), u_result.capture_q[10]$_SDFFE_NN0P_/QN to scan_out[11]  met
legal placement stockspec placement pass, 4 of 4 items passed  met
BARS MET
```

`make full` itself ended with status 2, because its judging line fails
whenever a branch fails sign-off, as the stock and stock specification
branches do (below). The tool branch's judging run failed only on the two
`signoff/pending` rows that had nothing left to cover:

```
FAIL  slack        42 of 44 items passed, 111 s
        fail pending/*hold/shift/*: nothing fails under the pending row vector_unit-tool:slack:*hold/shift/*: remove the row
        fail pending/hold/func/FF: nothing fails under the pending row vector_unit-tool:slack:hold/func/FF: remove the row
OPEN  clocks       11 of 13 items passed, 300 s
        fail slew/func/TT: 65.306 ps (at most 60), lane[5].u_lane.ram_ce_q$_SDFF_PN0_/CLK; 1 of 7511 pins over
```

Those rows were removed, and the clocks row now gives the new cause: the
divider's pin is within the limit, and the one pin over is a flop at the far
end of the core register tree's leaf `clknet_leaf_156_clk_core_regs`, which
also drives lane 5's SRAM clock pin. The stock branch fails the same item at
the same pin (62.0 ps), so it comes from the flow's tree, not the stitch.

While the judging line ran, a second `signoff-stock` had been started by
hand on the same output folder. The stock branch's sign-off was therefore
run once more alone afterwards, and gave the same results (below).

## Whole sign-off of the tool branch

`signoff run signoff/vector_unit.toml -D branch=tool --record`, with the
pending list of one row above, wrote `runs/signoff.csv` and ended open on
`clocks` alone:

```
PASS  drc          3 of 3 items passed, 513 s
PASS  lvs          7 of 7 items passed, 269 s
PASS  gatesim      4 of 4 items passed, 349 s
PASS  slack        42 of 42 items passed, 239 s
PASS  electrical   13 of 13 items passed, 233 s
PASS  routing      4 of 4 items passed, 551 s
OPEN  clocks       11 of 13 items passed, 546 s
N/A   record       13 figures were written to runs/signoff.csv, not compared
SIGNOFF OPEN vector_unit-tool (not signed off): 25 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
```

A second whole run without `--record`, on the same database and pending
list, compared them:

```
PASS  record       15 of 15 items passed, 0 s
SIGNOFF OPEN vector_unit-tool (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
```

## Sign-off of the other branches

Stock branch: `slack` fails shift-mode output hold at `scan_out[1]` (-32.2
ps at the fast corner, 2 of 82 scan outputs), which owners pad by hand;
`clocks` fails the leaf above (62.0 ps); `electrical` fails one SI pin at
0.328 ns against 0.32 at the slow corner.

Stock specification branch: only `electrical` fails, with 44 pins over the
0.32 ns slew limit at the slow corner (worst `scan_port_buf_scan_out_14/A`
and the C pins of `_071143_` and `_071351_`, 0.350 ns), as in the first run
(45). They were not looked into.

## Before and after

| | first release run (`afe921d`) | this run (`e262d04`) |
|---|---|---|
| start | the 1810 ps start | the same database, byte for byte |
| tool branch's repair | stopped with DRT-1231 in three tries | finished, 0 violations, 718 s |
| shift-mode hold, tool branch | -11.0 ps register, -64.7 ps output | +4.4 and +3.2 ps |
| functional hold at the fast corner, tool | -1.6 ps | +8.3 ps |
| routed scan cut, stock specification against stock | 31.6% | 31.6% |
| divider clock pin slew, typical corner | 68.7 ps | within 60 ps; one leaf flop at 65.3 ps (tool), 62.0 ps (stock) |
| `make bars` | BARS MISSED | BARS MET |

## Not done or not checked

- The retry after DRT-1231 was not exercised in this run; its only
  full-size trial is the one on the first run's database above.
- The Recheck check (`fb00c2b`) came after this run's commit; this run's
  routes left no Recheck marker.
- The clock slew at the leaf above is not repaired, and the stock
  specification branch's and the stock branch's slew misses were not looked
  into.
- No whole `signoff run` was made on the stock or stock specification
  branches.
