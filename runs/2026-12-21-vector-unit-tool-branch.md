# Vector unit: tool branch through detailed placement

The tool branch forks from the start (`base/3_3_place_gp.odb`), runs
`hodden stitch` there with `scan_full.toml`, the flow's resize and detailed
placement, then `hodden restitch` on the legal positions, and goes on through
the stock tree, routing and final steps. It was launched by
`flow/orfs_stages.py branch --name tool` with `flow/hodden_branch.sh` as the
global-placement and detailed-placement commands (budget 300 s), at commit
`4261f4b`, and compared here with the stock branch of the same start.

The first launch stopped at restitch with `E_SCANDEF: chain c1: the
database's scan connections do not hold the SCANDEF's elements`. The flow's
repair had resized `hodden_lockup_c1_1` from DHLx1 to DHLx2, and the export
knew lockup latches only by their exact master, so it lost both of that
latch's scan connections and traced 312 of c1's 473 elements. The library
description now recognizes the latch families by pattern (`DLLx*`, `DHLx*`).
After that fix both passes ran clean.

```
hodden stitch: 16 chains, 7499 bits, 8 latches, 7559 edits
hodden stitch: 62 s
Search: budget_s 300.0, gain_um 370.719, length_um 13832.654, seconds 12.973
hodden restitch: 16 chains, 7499 bits, 8 latches, 2589 edits
hodden restitch: 52 s
Search: budget_s 300.0, gain_um 227.338, length_um 10929.976, seconds 5.93
```

| figure | stock branch | tool branch |
|---|---|---|
| chains | 20 (10 a partition, rounded up per clock and edge) | 16, as specified |
| lockup latches | 0 | 8 |
| p0 chain lengths | 128, 4 x 395, 4, 4 x 518 | 8 x 473 (MAXBITS 520) |
| p1 chain lengths | 128, 5 x 428, 425, 132, 2 x 445 | 4 x 445 (MAXBITS 445), 3 x 484, 483 (MAXBITS 500) |
| Manhattan scan estimate at detailed placement | 17,532 um | 12,058 um |
| stitch and restitch time | | 62 s and 52 s, export included |

The Manhattan figures are from `tools/scanlength` on each branch's
`3_place.odb`. They compare different chain sets, so they do not judge the
wire-length bar, which needs routed lengths on the stock branch's own chain
set (the third branch). The search finished well inside its budget in both
passes, so the orders are repeatable.

The flow's resize put wire repeaters on two latch-to-capture hops
(`wire17500`, `wire17512`): a latch is placed beside its launching flop, and
the next run's first element can lie far from it.

The hold repair after the tree then stalled. It found 4,971 hold
violations, the worst -623 ps at `lane[6].u_lane.acc_q[41]/SI`, and after
1,500 iterations that endpoint was still at -532 ps:

```
[INFO RSZ-0046] Found 4971 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -622.983 | -85517.625 | lane[6].u_lane.acc_q[41]$_SDFFE_PN0P_/SI
     1540 |       5 |     193 |            0 |    +1.7% | -531.839 | -62645.383 | lane[6].u_lane.acc_q[41]$_SDFFE_PN0P_/SI
```

That SI is driven by `div2_q`, the half-rate divider, which the restitch put
just ahead of its neighbour `acc_q[41]`. The tree hook (`post_cts.tcl`)
clocks `div2_q` from the core tree's root, ahead of its balance buffers, so
it launches about 600 ps before the core leaves, and its output net is the
half-rate clock mux's input. Any chain that passes through the divider meets
this hop, the stock branch's too. The fix belongs to the test block: the
divider is to be left out of scan (an `[exclude]` entry, and the same flop
kept out of the stock stitcher), and the stitcher is to report an element
whose tap feeds a clock path instead of using it. Neither is done yet, so
this branch and the stock branch were stopped in the tree stage.

Not run yet: the chain checker, the shift test and `signoff` on this branch's
routed database; these stages were still running. The test-mode SDC gained
an output delay on `clk_half_out` (commit `86cb4a6`) after this branch had
stitched. The stitch reads only its clocks and case analysis, so the
result does not change, but the stamps will run both passes again.

Scan flops by partition (p0 blue, p1 orange) after restitch, SRAMs dark:

![placement](2026-12-21-vector-unit-tool-branch.png)
