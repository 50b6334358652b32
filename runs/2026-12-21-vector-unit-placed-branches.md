# Vector unit: three branches judged at detailed placement

The start was rebuilt with the divider kept out of scan (recipe of commit
`f843b44`, 7,498 scan flops), and the three full-size branches ran from it
with the flow of commit `a8321c3` and the stitcher of commit `dd7a39d`:
`make stock tool stockspec FULL_CORES=5` in `tests/cases/vector_unit`, side
by side. The stock branch's stitch was unchanged, so only its tree stage ran
again. The chain checker, the shift test and the scan length tool were run by
hand on each branch's `3_place.odb` (`make chains-tool JUDGE_STAGE=3_place`,
the same for `stockspec`).

| figure | stock | stockspec | tool |
|---|---|---|---|
| chains | 20 | 20, the stock branch's own | 16, as specified |
| lockup latches | 0 | 0 | 8 |
| stitch, restitch | | 109 s, 78 s | 101 s, 96 s |
| chain checker | | PASS, 7,478 hops | PASS, 7,482 hops, 8 latches |
| shift test, random and walking patterns | | PASS, 20 chains | PASS, 16 chains |
| Manhattan scan estimate at detailed placement | 18,036 um | 12,079 um | 12,080 um |

The stock and `stockspec` figures are measured with the traced `stockspec.toml`
for both, so they compare the same chains on the same start: at detailed
placement the estimate is 33% below the stock stitcher's. That is not yet the
bar, which is the routed length.

```
chain           partition     bits  maxbits  latches  parity  traced
c8              p1             445      445        2       1  to scan-out
c12             p1             484      500        0       0  to scan-out
7482 flop-to-flop hops, 8 between clock source points, 8 latches judged; 49.6 s
CHAINCHECK PASS
64818 cells, 976 shift cycles; Verilator build 118.8 s, simulation 0.07 s
SHIFT PASS
```

The hold repair after the tree was the reason the earlier full-size branches
did not get past the tree: with both corners loaded, OpenSTA put the
half-rate registers up to 268 ps late at the fast corner, and the stock
branch's repair found 4,944 hold endpoints (worst -259 ps) and had brought
TNS only from -79.6 to -56.1 ns after 2,290 buffers and about 90 minutes. The
tree hook now gives the repair steps a view of `clk_half` that is calibrated
to a fast-corner-only session. On each branch it logged:

```
post_cts: fast corner: half-rate tree 161 ps behind the core tree at sign-off, 177 ps in the flow view
post_cts: slow corner: half-rate tree 342 ps behind the core tree at sign-off, 109 ps in the flow view
post_cts: fast corner: half-rate tree -80 ps behind the core tree at sign-off, -68 ps in the flow view
post_cts: slow corner: half-rate tree -95 ps behind the core tree at sign-off, -315 ps in the flow view
post_cts: 24 balance buffers, half-rate tree 68 ps ahead at the fast corner   (stockspec)
post_cts: 24 balance buffers, half-rate tree 66 ps ahead at the fast corner   (stock)
post_cts: 25 balance buffers, half-rate tree 78 ps ahead at the fast corner   (tool)
```

On the stock branch's database before repair, the worst hold slack in the
flow's view went from -259 ps to -68 ps at the fast corner, and hold TNS from
-79.6 to -19.6 ns (trial of the hook on a copy of the branch).

Setup repair after the tree then had 1,288 (stock), 1,250 (`stockspec`) and
1,222 (tool) violating endpoints, worst -97 ps at the slow corner alone, on
the lanes' accumulators. With three branches and a CI run on 15 cores the
repair made 4 to 8 iterations a minute, where a branch needs about 1,300, so
at that rate the tree stage takes three to five hours a branch. None had reached routing when this record was written.

The stock branch's tree stage then finished in 2.2 hours (7,840 s). Setup
repair took 1,250 iterations (57 buffers, 446 cells resized, 326 of them to
a faster Vt); hold repair found 4,671 endpoints under the 15 ps margin in the
flow's view and mended all of them with 4,439 buffers (+3.4% area).

```
    final |       3 |     446 |       57 |      5 |    96 |    +0.1% |    0.100 |    -3983.8 |        0.0 |      0 | lane\[1\].u_lane.acc_q\[155\]$_SDFFE_PN0P_/D
[INFO RSZ-0046] Found 4671 endpoints with hold violations.
    final |       6 |    4439 |            0 |    +3.4% |  15.006 |   0.000 | u_result.slot_mask_q[397]$_SDFFE_PN0P_/SI
[INFO RSZ-0032] Inserted 4439 hold buffers.
```

The `stockspec` branch's tree stage took 3.9 hours (14,185 s) beside the
other two. Its setup repair stopped 10.5 ps short at the slow corner in the
flow's view (16 endpoints, -99 ps in all, on the lanes' accumulators), and
hold repair mended 4,692 endpoints with 4,420 buffers (+3.4% area):

```
    final |       2 |     550 |       49 |      7 |    49 |    +0.1% |  -10.502 |    -3995.3 |      -99.2 |     16 | lane\[6\].u_lane.acc_q\[254\]$_SD
    final |       2 |    4420 |            0 |    +3.4% |  15.001 |   0.000 | lane[6].u_lane.operand_q[7]$_SDFFE_PN0P_/SI
```

The tool branch's tree stage took 4.8 hours (17,395 s). Its setup repair
sat near -28 ps on `lane[0].acc_q[95]` from iteration 147 to about 1,000,
undoing the same moves each time, which neither other branch did, and ended
after about 2,300 iterations 13.7 ps short (14 endpoints, -153 ps in all).
Hold repair mended 4,687 endpoints with 4,412 buffers (+3.4% area):

```
    final |       4 |     436 |       55 |      5 |    47 |    +0.1% |  -13.731 |    -8141.9 |     -153.3 |     14 | lane\[6\].u_lane.acc_q\[126\]$_SD
    final |       1 |    4412 |            0 |    +3.4% |  15.000 |   0.000 | lane[0].u_lane.u_regfile/addr_in[5]
```

| after the tree, flow's view | stock | stockspec | tool |
|---|---|---|---|
| stage time | 2.2 h | 3.9 h | 4.8 h |
| worst setup slack, slow corner | +0.1 ps | -10.5 ps | -13.7 ps |
| setup endpoints left, their TNS | 0 | 16, -99 ps | 14, -153 ps |
| hold buffers | 4,439 | 4,420 | 4,412 |
| area added by hold repair | 3.4% | 3.4% | 3.4% |

The stock branch then ran into global routing, whose own setup repair found
1,468 endpoints at -47 ps and had not finished when the runs were
stopped; the other two stopped at the start of global routing.

On the trial database before repair, the flow's view had 4,583 endpoints
under the margin at the fast corner: 3,808 scan-in pins (3,655 of them shift
hops that met hold, but by less than the margin), 265 functional data pins,
506 SRAM inputs and 4 ports. At the slow corner it had 578, among them 8
scan outputs behind half-rate flops, which that view makes look about 220 ps
worse than they are.

Not run: routing, the final databases, `signoff`, and the routed scan length
of any full-size branch. The tree stage's databases are kept, so `make full`
resumes at global routing.

Scan flops of the `stockspec` branch at detailed placement, by the block's
partitions (p0 blue, p1 orange), SRAMs dark:

![placement](2026-12-21-vector-unit-placed-branches.png)
