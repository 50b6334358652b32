# Vector unit, full size: stock, tool and stock specification branches routed and judged at 1750 ps

All three branches ran from the start of commit `134a3e9` (core clock
1750 ps, previous run record) with the flow and the stitcher of that commit,
on an empty build folder: `make stock STOCK_UNTIL=stitch_gp`, then `make
tool`, `make stock` and `make stockspec` side by side with `FULL_CORES=5`,
detailed routing one branch at a time with 12 threads (stock, tool, then
stock specification; the stock specification branch's make was stopped
while it waited for that lock and started again once the tool branch held
it). The stock and tool branches were judged at commit
`2960d6b`, which gave sign-off the new clock periods, with `make
judge-stock`, `make judge-tool` and `make measure`; the judge target of that
commit stopped at sign-off's FAIL, so `make chains-tool` ran on its own
after it. The stock specification branch was judged at commit `84e8ed3`,
whose judge target runs sign-off and the chain checks under `make -k`, with
`make judge-stockspec`, `make measure` and `make bars`. Each sign-off run is
`signoff run signoff/vector_unit.toml -D branch=BRANCH --only
timing,layout,logic --out build/signoff/BRANCH`.

## Chains

The tool branch built the 16 chains of `scan_full.toml` with 8 lockup
latches, the same as at detailed placement on the 1600 ps start:

| partition | chains | bits | MAXBITS |
|---|---|---|---|
| p0 | c0 to c7 | 473 each | 520 |
| p1 | c8 to c11 | 445 each | 445 (binding) |
| p1 | c12, c13 / c14, c15 | 484 / 483 | 500 |

Latches: c0, c1, c2, c9, c11 and c15 one each, c8 two (6 DHLx1, 2 DLLx1).
The stock branch built 20 chains on pairs 0 to 19 (10 in each partition,
against the specification's 8) with no latch, as on the 1600 ps start.

On the tool branch's final database:

```
chaincheck: block vector_unit, 16 chains in 2 partitions, 7498 scan flops
7482 flop-to-flop hops, 8 between clock source points, 8 latches judged; 26.1 s
CHAINCHECK PASS
68167 cells, 976 shift cycles; Verilator build 60.1 s, simulation 0.03 s
SHIFT PASS
```

## Figures

| figure | stock | tool | stock specification |
|---|---|---|---|
| routed scan length | 19,057.4 um | 13,058.8 um (31.5% below stock, own 16 chains) | 13,344.8 um, 30.0% below stock |
| scan-only nets in full / shared nets | 3,785 / 7,498 | 3,754 / 7,498 | 3,733 / 7,498 |
| scan enable, apart | 8,154.1 um | 8,108.6 um | 8,147.7 um |
| Manhattan scan estimate, final placement | 21,095.5 um | 15,049.8 um | 15,293.8 um |
| functional setup, slow | -7.3 ps, 25 of 15,512 endpoints | -1.5 ps, 3 of 15,520 | +8.8 ps, no miss |
| functional setup, fast | +480.9 ps | 0 ps (a lockup latch's D pin, time borrowing), no miss | +492.6 ps |
| functional hold with output hold, slow / fast | +30.5 / +4.5 ps | +28.7 / +8.4 ps | +27.9 / +0.7 ps |
| shift-mode register hold, fast | +2.3 ps, no miss | +5.8 ps, no miss | +0.7 ps, no miss |
| shift-mode output hold, fast | -186.4 ps, 3 of 83 at `clk_half_out` | -190.1 ps, 4 of 79 at `clk_half_out` | -184.7 ps, 3 of 83 at `clk_half_out` |
| router violations (sign-off's count) | 8 | 9 | 8 |
| cell area | 8,977.3 um2 | 8,979.2 um2 (+0.02%) | 8,986.1 um2 (+0.10%) |
| utilization | 58.5% | 58.5% | 58.6% |
| signal wire, vias | 342,929 um, 715,901 | 337,103 um, 711,663 | 337,415 um, 712,338 |
| power, `signoff` workload | 29.5 mW | 29.5 mW | 29.5 mW |

`make bars`:

```
scan length        stock 19057.388 um, stockspec 13344.838 um, cut 29.98% (at least 10%), margin +19.98%  met
setup/func/SS      stock -0.007260 ns with 25 failing by 0.09892 ns, tool -0.001462 ns with 3 failing by 0.002304 ns, margin +0.005798 ns, +22 endpoints, +0.096616 ns  met
setup/func/FF      stock 0.480893 ns with 0 failing by 0 ns, tool 0.000000 ns with 0 failing by 0 ns, margin +0.000000 ns, +0 endpoints, +0 ns  met
hold/func/SS       stock 0.030518 ns with 0 failing by 0 ns, tool 0.028668 ns with 0 failing by 0 ns, margin +0.028668 ns, +0 endpoints, +0 ns  met
hold/func/FF       stock 0.004464 ns with 0 failing by 0 ns, tool 0.008430 ns with 0 failing by 0 ns, margin +0.008430 ns, +0 endpoints, +0 ns  met
DRC                stock 8, tool 9 router violations, margin -1  MISSED
cell area          stock 8977.329 um2, tool 8979.210 um2, added +0.02% (at most 2%), margin +1.98%  met
tool length        stock 19057.388 um, tool 13058.799 um, cut 31.48% (for information)
BARS MISSED
```

The stock specification branch's chains on its final database:

```
7478 flop-to-flop hops, 0 between clock source points, 0 latches judged; 46.6 s
CHAINCHECK PASS
68213 cells, 1044 shift cycles; Verilator build 63.7 s, simulation 0.02 s
SHIFT PASS
```

## What each failure is

`signoff` gave FAIL on `routing`, `slack`, `electrical` and `constrained` in
the stock and tool branches, with `equiv`, `rtl`, `placement`, `macros`,
`grid`, `power`, `ir`, `clocks`, `sdc`, `crossings`, `structure`, `size`,
`parasitics`, `corners` and `exceptions` passed. The stock specification
branch failed the same four and `clocks` too (clock slew 64.3 ps against
60 at the typical corner, on 2 of 7,503 clock pins), and met functional
setup.

```
stock: fail setup/func/SS: -0.00726 ns (at least 0), s3_acc_q[0]$_SDFF_PN0_/QN to lane[5].u_lane.acc_q[28]$_SDFFE_PN0P_/D; 25 of 15512 endpoints miss, by 0.09892 ns in all
tool:  fail setup/func/SS: -0.001462 ns (at least 0), s3_acc_q[1]$_SDFF_PN0_/QN to lane[7].u_lane.acc_q[24]$_SDFFE_PN0P_/D; 3 of 15520 endpoints miss, by 0.002304 ns in all
tool:  fail output_hold/shift/FF: -0.19013 ns (at least 0), scan_clk to clk_half_out; 4 of 79 endpoints miss, by 0.3173 ns in all
tool:  fail port_buffers: 21 ports meet logic with no buffer or pad between: scan_in[0], scan_in[11], scan_in[12], scan_in[13], scan_in[1] and 16 more
tool:  fail endpoints/func: 8 endpoints are unconstrained: scan_out[18], scan_out[19], scan_out[20], scan_out[21], scan_out[22] and 3 more
```

- Functional setup misses at the slow corner on the lanes' accumulators in
  both branches, where the flow's view after global routing met it on the
  stock branch (+0.2 ps) and not on the tool branch (-9.8 ps, `RSZ-0062`).
  Sign-off's tool figure is the better one.
- The shift-mode output hold miss at `clk_half_out` and the setup miss from
  `res_ready` (-144.6 ps stock, -150.8 ps tool, slow corner) are the
  test-mode SDC issues of the README. Register-to-register shift hold is met
  at every corner in both branches, with the flow's own hold repair.
- Unbuffered scan ports (18 stock, 21 tool) and the unconstrained spare scan
  outputs (4 stock, 8 tool) are the known scan-port issues. The stock branch
  also has one slew miss, 0.327 ns against 0.32 at
  `u_result.parity_fall_q[0]/SI`.
- Every router violation is a short within 20 nm of an SRAM's M4 pin edge
  (x = 10.4, 33.3, 121.6 and 145.0 um), in both branches. The router itself
  ended both routes at 8; sign-off counts 9 on the tool branch, two of them
  on the same pair of nets 16 nm apart.

## Shift mode with `clk_half_out` as a clock

The test-mode SDC of these runs timed `clk_half_out` as an output that the
tester holds, while in shift mode it carries the shift clock. The next
commit, `e445744`, makes it a generated clock there (`clk_half_out_shift`, master
`scan_clk`; without the named master OpenSTA had not finished the shift
mode after 17 minutes) and gives sign-off its 10 ns period. `signoff run
signoff/vector_unit.toml -D branch=BRANCH --only timing --out
build/signoff-shiftclk/BRANCH` on the same final databases then gave:

| shift mode, fast corner | stock | tool | stock specification |
|---|---|---|---|
| register hold | met | met | met |
| output hold | -45.3 ps, 2 of 82 endpoints | -56.1 ps, 3 of 78 | -68.0 ps, 2 of 82 |

```
stock:     fail output_hold/shift/FF: -0.045323 ns (at least 0), u_result.capture_q[36]$_SDFFE_NN0P_/QN to scan_out[11]; 2 of 82 endpoints miss, by 0.08102 ns in all
tool:      fail output_hold/shift/FF: -0.056078 ns (at least 0), u_result.capture_q[129]$_SDFFE_NN0P_/QN to scan_out[17]; 3 of 78 endpoints miss, by 0.1272 ns in all
stockspec: fail output_hold/shift/FF: -0.067989 ns (at least 0), u_result.capture_q[30]$_SDFFE_NN0P_/QN to scan_out[11]; 2 of 82 endpoints miss, by 0.1045 ns in all
```

Every remaining miss is a chain that ends on a half-rate register clocked
on the falling edge (`capture_q`, `parity_fall_q`): in shift mode those see
the shift clock inverted through the half-rate mux, so they launch on the
edge at which the tester samples, and their clock arrives ahead of the mean
arrival that the scan-out ports are timed from, since the core tree carries
the balance buffers. In the tool branch these are chains c0, c8 and c15
(`scan_out[0]`, `[10]` and `[17]`). The sdc check passes with the new
clock entry; the other results of these runs are the same as in the full
sign-off runs above.

The chain checker stopped on the new generated clock, whose source is a
port; commit `931a5a0` makes it skip such a clock. `make chains-tool` at
that commit, with the new SDC, on the tool branch's final database:

```
7482 flop-to-flop hops, 8 between clock source points, 8 latches judged; 31.6 s
CHAINCHECK PASS
68167 cells, 976 shift cycles; Verilator build 73.9 s, simulation 0.02 s
SHIFT PASS
```

## Stage times

| stage | stock | tool | stock specification |
|---|---|---|---|
| stitch at global placement | 18 s (`execute_dft_plan`) | 36 s (`hodden stitch` 37 s with export and replay) | 36 s |
| resizing | 34 s | 34 s | 35 s |
| detailed placement, with restitch in the hodden branches | 38 s | 70 s (`hodden restitch` 32 s) | 69 s |
| clock tree with its repair | 641 s | 659 s | 676 s |
| global routing with its repair | 918 s | 2,988 s | 1,369 s |
| detailed routing, 12 threads | 2,224 s, 23.6 GB | 2,031 s, 24.0 GB | 2,612 s, 25.4 GB |
| fill, final report, GDS | 164 s | 187 s | 172 s |

```
stock: [INFO DRT-0199]   Number of violations = 22347.   (first iteration)
stock: [INFO DRT-0199]   Number of violations = 8.       (16th)
tool:  [INFO DRT-0199]   Number of violations = 21277.
tool:  [INFO DRT-0199]   Number of violations = 8.
tool:  [WARNING RSZ-0062] Unable to repair all setup violations.   (global routing)
```

At 1600 ps the tree took 2.2 hours and global routing 5.0 hours on the stock
branch. Here each branch took 1.1 to 1.7 hours from its stitch to its final
database. The tool branch's global-route repair still took three times the
stock branch's (44 minutes against 10) and ended 9.8 ps short in the flow's
view, as its tree repair did at 1600 ps. Why is not known.

Detailed routing took 37 and 34 minutes, against 91 minutes for the stock
branch on the 1600 ps start, from about the same first-iteration count. Why
the difference is that large was not looked into.

Not run: `signoff`'s other groups (function, decks and the release bars).
The picture shows the tool branch's final placement, p0 scan flops blue, p1
orange, SRAMs dark.

![tool branch, final placement](2026-12-22-vector-unit-branches-1750.png)
