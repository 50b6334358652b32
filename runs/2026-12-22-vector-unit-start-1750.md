# Vector unit: the start at a 1750 ps core clock

At 1600 ps a full-size branch took about nine hours from synthesis to its
final database, most of it in the setup repair after the tree (2.2 hours on
the stock branch) and at global routing (4.7 hours), and the tool branch's
global-route repair did not end inside one run window. Commit `134a3e9` sets
the core clock to 1750 ps (the vector unit flow document, Clock period, gives
the reasoning) and is the new frozen start. Nothing else in the start
changed.

`make -C tests/cases/vector_unit start FULL_CORES=12` built it on an empty
build folder, and `make placed-timing` timed it with ideal clocks and
placement parasitics:

```
Design area 12692 um^2 55% utilization.
instances 66127, flops 7503
clk period_min = 1725.04 fmax = 579.70
clk_half period_min = 1728.62 fmax = 578.50
worst slack max 24.96
worst slack min -17.74
tns max 0.00
```

| figure | start at 1600 ps (commit `f843b44`) | start at 1750 ps |
|---|---|---|
| synthesized cells, SRAMs included | 70,908 | 70,908 |
| instances at global placement | 69,535 | 66,127 |
| cell and SRAM area at global placement | 12,964 um2, 57% | 12,692 um2, 55% |
| core clock minimum period | 1666 ps | 1725 ps |
| worst setup slack | -66 ps | +25 ps |
| total negative slack | -22.0 ns | 0 |

Synthesis gave the same cell count, since it still maps for 1400 ps. With
slack to spare, the timing-driven placer added about 3,400 fewer buffers,
and the placed limit rose by 59 ps.

| stage | time, 12 cores |
|---|---|
| synthesis | 137 s |
| floorplan | 85 s |
| global placement | 173 s |

The picture below counts 7,498 scan flops. The scan census
(`flow/scan_census.tcl`) was not run again on this start, and
`scan_full.toml` is unchanged.

Not run here: `signoff --early` on this start; the branches that follow
have their own records. SRAMs dark, p0 scan flops blue, p1 orange.

![placement](2026-12-22-vector-unit-start-1750.png)
