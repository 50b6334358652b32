# Vector unit: stock branch through the clock tree

The stock branch was first taken through the tree on the reduced block
(`make stock-reduced`), where each attempt takes minutes. Five attempts
decided the tree hooks that every branch now uses.

| attempt | change | outcome at the tree stage |
|---|---|---|
| 1 | dont-touch restored after the tree | RSZ-3009, hold repair at a dont-touch flop's D pin |
| 2 | dont-touch lifted for good | RSZ-0060 after 4,943 hold buffers, -546 ps left |
| 3 | divider on the root, 11 buffers balance the slow corner | trial session without repair: -390 ps on `res_ready`, -404 ps on the result outputs |
| 4 | balanced on the two-corner fast view (21 buffers), result port on the half-rate mean arrival | RSZ-0060 after 4,951 buffers, -88 ps left |
| 5 | HB delay cells freed, buffer budget 40% | done: 2,858 hold buffers (+7.0% area), -80 ps left |

The cause of attempts 2 to 4 was the half-rate clock. It leaves the divider
through an inverting AOI22xp5, so at the fast corner its registers were
clocked 320 ps after the core registers (122 against 442 ps, one corner
loaded). With both corners loaded it looked like 620 ps, because OpenSTA
takes a generated clock's source path from the slow corner at the fast one
too:

```
  22.2   29.5 ^ u_clkmux_core/Y (AO22x1_ASAP7_75t_R)        launch, fast
  56.5   72.7 ^ u_clkmux_core/Y (AO22x1_ASAP7_75t_R)        capture source path, "fast"
 185.2  620.1 ^ u_clkmux_half/Y (AOI22xp5_ASAP7_75t_R)
       -630.2   slack (VIOLATED)   scan_in[2] -> u_result.slot_tag_q[526]$_SDFFE_PN0P_/SI
```

The fix puts the divider on the root of the core tree and delays the rest of
the core tree with BUFx2 at the root until the two-corner fast view is within
100 ps (21 buffers on the reduced block, 26 on the full one), takes
`clk_half_out` from a half-rate leaf, and times the result port in the flow
against the half-rate registers' mean arrival. Sign-off still times it
against the forwarded clock.

| figure after the tree's repair (reduced, flow's view) | attempt 2 | attempt 5 |
|---|---|---|
| worst hold slack | -546 ps | -80 ps |
| hold buffers | 4,943 (stopped) | 2,858 |
| area added by hold repair | +8.3% | +7.0% |

Attempt 5 still ran with scan ports timed at 40% of the core clock in
functional mode, and a chain that ends on a falling-edge flop missed that by
119 ps at `scan_out[0]`. The full-size branch at the same stage showed -199
ps there, so the functional budget of the scan ports is now 10%, and the full
stock branch was started again from synthesis with it. The remaining -80 ps
are at the head of a half-rate chain, from its scan input port.

The full-size stock branch (`make stock`) was still in the repair after the
tree when this was written, 1,278 endpoints short of setup and the worst at
-12 ps after 300 iterations, with its 26 balance buffers in place. Its logs
are in `build/vector_unit/logs/asap7/vector_unit/stock/`, its chains in
`build/vector_unit/results/asap7/vector_unit/stock/stock_chains.txt`, and
`make judge-stock` judges it once the final database exists.

The reduced stock branch later reached its final database.
`tools/scanlength` on it gave:

```
routed scan 5427.103 um, scan enable 3418.004 um, Manhattan estimate 6363.071 um
1596 scan-only nets, 3262 shared nets, 4858 scan loads, 78 scan enable nets; 16.6 s
```

The 1,596 scan-only nets are mostly the hold buffers that the repair put on
shift hops. That branch started before the divider was kept out of scan
(`scan_ready.tcl`), so it stitched `div2_q`. Its start also predates the SDC
of the reduced stock specification run, whose stock branch gave 5,865 um on
a start of its own, so the two reduced stock figures are not comparable.

Not checked here: routing of the full block, sign-off, and the reduced block
with the 10% scan port budget. The picture shows the reduced block after the
tree, p0 scan flops blue and p1 orange.

![placement](2026-12-21-vector-unit-stock-tree.png)
