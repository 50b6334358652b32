# Vector unit, full size: release 1.0 run, with shift-hold repair in the flow

`make full FULL_CORES=5` ran once from a fresh clone of commit `afe921d`
into an empty build folder: the start, the stock branch, the tool branch and
the stock specification branch, with the new repair stage
(`hodden repair-hold`) between detailed routing and the final stage of the
two branches that run the tool. The start came out byte for byte the same
as the 1810 ps start of commit `5c3094b` (`3_3_place_gp.odb`, compared with
`cmp`), so the figures below compare directly with
`runs/2026-12-22-vector-unit-branches-1810.md`.

Three branches routed with no router violation. The stock specification
branch's repair removed its three shift-hold misses with five delay cells,
and that branch meets every release bar. The tool branch's repair stopped
inside its ECO detailed route, so its final database is unrepaired and it
misses the shift-hold bar and, by 1.6 ps, functional hold at the fast
corner.

What happened in the run, in order:

- The tool branch's repair stage stopped with `[ERROR DRT-1231] Pin
  lane\[2\].u_lane.acc_q\[163\]$_SDFFE_PN0P_/SE does not have access point`
  in the 0th iteration of its ECO detailed route, between 80 and 90% of
  the die, about 14 minutes into the pass. That flop lies more than 50 um
  from the nearest edit, and the session's pin access had reported
  `#stdCellPinNoAp = 0`. `make full` stopped there,
  before judging.
- The route had found the fill in place, while the flow routes before it
  fills, so commit `d3d3cf0` takes the fill out for the ECO route. A trial
  of that on the tiny block showed that the placer then refilled nothing,
  because it keeps the cells of its first call; `b2611da` makes it read
  them again. Only these commits (with `0799c95`, whose try was stopped
  when the tiny block showed it broke the change list's fingerprint) were
  cherry-picked onto `afe921d` in the release clone, since the stitch
  stages stamp the rest of the package, and `make tool` then reran only the
  repair stage. It stopped with the same error at the same pin
  after the same violation counts, so the fill was not the cause.
- A third try took the clock nets' non-default rules off for the route
  as well (commit `0e0b575`, cherry-picked the same way), since every
  violation that the fresh session had reported on the stock specification
  branch was a spacing violation on such a net. That session found no
  violation at all, and still stopped with the same error at the same pin.
- The tool branch's final stage was then run by hand on the unrepaired
  routed database (`5_route.unrepaired.odb` copied to `5_route.odb`, ORFS
  `do-finish do-gds` with the branch's own make arguments), and that
  database was judged. The stock specification branch keeps its repair from
  `afe921d`.
- Judging ran with the release clone's `make -k judge-stock judge-stockspec
  frozen-stock frozen-stockspec`, then `judge-tool frozen-tool measure`.
  `make bars` was run with `tools/bars/bars.py` of commit `5c50985`, which
  adds the release bars, on the release clone's judge outputs. The whole
  `signoff run` on the tool branch ran with `--record`, with the pending
  rows of commit `84f867c` (the last of them added after it started), and a
  second time without `--record`.

## Stage times

Seconds, five cores a branch, detailed routing and repair at 12 threads and
one branch at a time.

| stage | stock | tool | stock specification |
|---|---|---|---|
| synthesis, floorplan, global placement (shared) | 209 + 142 + 355 | | |
| stitch at global placement | 25 (stock) | 49 | 47 |
| restitch after detailed placement | | 37 | 37 |
| clock tree | 1,007 | 988 | 985 |
| global routing | 905 | 792 | 685 |
| detailed routing and fill | 2,031 | 2,443 | 2,513 |
| shift-hold repair | | stopped after about 840 | 1,345 |
| final | 221 | about 240 (by hand) | 239 |

## Shift-hold repair

Stock specification branch, `hodden_repair_hold/report.txt`:

```
Hold margin 1 ps, 1 rounds, 5 cells added (0.45198 um2): 1 HB1xp67_ASAP7_75t_R, 1 HB3xp67_ASAP7_75t_R, 3 HB4xp67_ASAP7_75t_R
round  worst scan hold (ps)  under margin  under 0  worst scan setup (ps)  setup under 0 (all)
0      -63.189               3             3        303.568                0
1      9.075                 0             0        303.573                0
scan_out[1] | scan_out | -63.189 | 13.611 | 6016.989 | 5785.085 | HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R | -
scan_out[11] | scan_out | -53.741 | 15.827 | 6000.41 | 5794.405 | HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R | -
xfer_data_q[425]$_SDFFE_PN0P_/SI | scan_in | -7.771 | 9.075 | 5686.715 | 5646.71 | HB1xp67_ASAP7_75t_R | -
ECO route of round 1: 193 routing violations, 0 of them on edited nets or cells; 0 other nets rerouted
  round 1 edits and ECO route: 1063.9 s
  whole pass: 1344.5 s
```

The pass took 281 s without its route, against the 15-minute aim. Sign-off
of the repaired branch then found every shift-mode hold item met at all
three corners (`slack` 42 of 42). The tool branch's pass had planned seven
cells for its three scan outputs and `scan_in[17]`'s first SI before its
route stopped.

## Figures

| figure | stock | tool (unrepaired) | stock specification (repaired) |
|---|---|---|---|
| routed scan length | 19,392.3 um | 13,228.4 um (31.8% below stock) | 13,265.3 um, 31.6% below stock |
| functional setup, slow | +12.8 ps | 0 ps (lockup latch D pins borrowing) | +21.5 ps |
| functional hold, fast | +5.8 ps | -1.6 ps, 1 endpoint (`scan_in[17]` to an SI) | +4.3 ps |
| shift-mode register hold, fast | met | -11.0 ps, 1 endpoint | met |
| shift-mode output hold, fast | -40.5 ps, 2 of 82 | -64.7 ps, 3 of 78 | +13.6 ps |
| router violations | 0 | 0 | 0 |
| cell area | 8,989.2 um2 | 8,983.7 um2 (-0.06%) | 8,985.2 um2 |
| utilization after fill | 65% | 65% | 65% |
| protected cells changed since the start | 0 of 515 | 0 of 515 | 0 of 515 |
| chain checker, shift test | (stock chains) | PASS, PASS (16 chains, 976 cycles) | PASS, PASS (20 chains, 1044 cycles) |
| `signoff --only timing,layout,logic` | fails slack, clocks, electrical | fails slack; clocks open | fails clocks, electrical |

`make bars`:

```
scan length        stock 19392.347 um, stockspec 13265.266 um, cut 31.60% (at least 10%), margin +21.60%  met
setup/func/SS      stock 0.012846 ns with 0 failing by 0 ns, tool 0.000000 ns with 0 failing by 0 ns, margin +0.000000 ns, +0 endpoints, +0 ns  met
setup/func/FF      stock 0.490588 ns with 0 failing by 0 ns, tool 0.000000 ns with 0 failing by 0 ns, margin +0.000000 ns, +0 endpoints, +0 ns  met
hold/func/SS       stock 0.026883 ns with 0 failing by 0 ns, tool 0.010648 ns with 0 failing by 0 ns, margin +0.010648 ns, +0 endpoints, +0 ns  met
hold/func/FF       stock 0.005772 ns with 0 failing by 0 ns, tool -0.001566 ns with 1 failing by 0.001566 ns, margin -0.001566 ns, -1 endpoints, -0.001566 ns  MISSED
DRC                stock 0, tool 0 router violations, margin +0  met
cell area          stock 8989.241 um2, tool 8983.700 um2, added -0.06% (at most 2%), margin +2.06%  met
dont-touch cells and SRAM boundary registers unmoved stock 0 of 515 changed, tool 0 of 515 changed, stockspec 0 of 515 changed  met
tool length        stock 19392.347 um, tool 13228.407 um, cut 31.79% (for information)
chains tool        CHAINCHECK PASS, 16 chains, 0 faults  met
shift test tool    SHIFT PASS, 68239 cells, 976 shift cycles; Verilator build 75.6 s, simulation 0.02 s  met
logic equivalence tool equiv pass, 6 of 6 items passed  met
shift hold tool    hold/shift/FF -0.011033 ns ...; output_hold/shift/FF -0.064719 ns ... 3 of 78 endpoints miss, by 0.168 ns in all  MISSED
legal placement tool placement pass, 4 of 4 items passed  met
chains stockspec   CHAINCHECK PASS, 20 chains, 0 faults  met
shift test stockspec SHIFT PASS, 68267 cells, 1044 shift cycles; Verilator build 75.6 s, simulation 0.04 s  met
logic equivalence stockspec equiv pass, 6 of 6 items passed  met
shift hold stockspec hold/shift/FF 0.004338 ns (at least 0), cmd_data[23] to cmd_fifo_q[157]$_SDFFE_PN0P_/D; output_hold/shift/FF 0.013611 ns (at least 0), u_result.parity_fall_q[0]$_SDFFE_NN0P_/QN to scan_out[1]  met
legal placement stockspec placement pass, 4 of 4 items passed  met
BARS MISSED
```

## Whole sign-off of the tool branch

```
PASS  drc          3 of 3 items passed, 692 s
PASS  gatesim      4 of 4 items passed, 459 s
FAIL  slack        35 of 42 items passed, 299 s
        fail hold/func/FF: -0.001566 ns (at least 0), scan_in[17] to xfer_data_q[425]$_SDFFE_PN0P_/SI; 1 of 15520 endpoints miss, by 0.001566 ns in all
OPEN  clocks       11 of 13 items passed, 790 s
N/A   record       13 figures were written to runs/signoff.csv, not compared
SIGNOFF FAIL vector_unit-tool (not signed off): 24 passed; failed: slack; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
```

The six shift-mode hold items of `slack` were open under their pending row
in that run; the functional hold item was not yet listed. The second whole
run, without `--record`, read all three rows:

```
OPEN  slack        35 of 42 items passed, 180 s
PASS  record       15 of 15 items passed, 0 s
SIGNOFF OPEN vector_unit-tool (not signed off): 25 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
```

## Before and after

| | 1810 ps runs (`5c3094b`) | this run (`afe921d`) |
|---|---|---|
| start | | the same database, byte for byte |
| routed scan cut, stock specification against stock | 32.2% (no repair) | 31.6% after its repair |
| shift-mode hold, stock specification branch | -8.7 ps register, -47.4 ps output | met (+4.3 and +13.6 ps) |
| shift-mode hold, tool branch | -4.2 ps register, -61.4 ps output | -11.0 and -64.7 ps (repair stopped) |
| functional hold at the fast corner, tool | +5.9 ps | -1.6 ps (scan input hop, unrepaired) |
| router violations, every branch | 0 | 0 |
| stock specification slew misses | 31 at 0.33 ns | 45 at up to 0.352 ns |
| stock branch `signoff` failures | slack, clocks | slack, clocks, electrical (1 SI pin at 0.3385 ns) |

The scan-input hop of the tool branch went from +5.9 to -1.6 ps of
functional hold between the two runs of the same start. The stitcher
changed in between (commit `157dcd8`), and routing differs from run to run.
The flow's own hold repair does not see that hop (the functional SDC times
the scan ports on `clk`), so only the shift-hold repair covers it, as it
did on the stock specification branch.

## Not done or not checked

- The tool branch's repair did not finish in three tries, so the zero
  shift-hold bar and functional hold at the fast corner are missed on it.
  The cause inside the detailed router is not found; the fill and the
  clock nets' non-default rules are ruled out.
- The repaired stock specification branch was judged with `--only
  timing,layout,logic`; no whole `signoff run` was made on it.
- The stock branch's `electrical` miss (one SI pin) and the stock
  specification branch's 45 slew misses were not looked into.
