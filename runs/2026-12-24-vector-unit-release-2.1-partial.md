# Vector unit, revision 1: release 2.1 run, first part

Release 2.1 builds revision 1 again with today's flow (slew margin, SRAM
clock buffers, half-rate mux swap, the route's repair iterations) and the
hold repair that keeps the clock nets' rules in force. This record covers
the part that ran before the stop. The target did not finish and resumes
from its kept stages.

## What ran

`make full-vector_unit` in a clean clone whose build folder was empty,
started at commit `ffaee61` at 19:00 beside `make full-load_store_unit`
and, from 19:20, the drop. The make was stopped at 22:18, right after the
third detailed route had written its stamp and before any repair of the old
code had finished, and started again at `d309d3d` (the new repair). Every
stage up to detailed routing was kept by its content stamp. The drop's make
was stopped while it waited for the lock, so that the revision 1 repairs
came first.

```
start matches the recorded sha256
[tool] repair: done in 19.8 min
hodden repair-hold: rules kept in force on 39 nets for the route, 2 router steps
hodden repair-hold: 0 rule nets rerouted, 0 of them inside their rule's spacing
ECO route of round 1 (rules in force on 39 nets, 2 router steps): 134 routing violations, 0 of them on edited or rerouted nets or cells; 2 router iterations; 0 other nets rerouted; 0 rule nets rerouted, 0 of them inside their rule's spacing; 128 violations on rule nets, supply nets and cells alone
ECO route 874 s of the pass's 1187 s
```

| stage (minutes) | stock | tool | stock specification |
|---|---|---|---|
| tree (`cts`) | 21.4 | 25.6 | 26.0 |
| global routing | 38.8 | 30.0 | 34.7 |
| detailed routing, one at a time under `build/locks` | 38.0 | 36.8 | 33.9 |
| hold repair | none | 19.8 | 45.6 |
| final | 3.6 | 16.1 | 4.6 |

The start (synthesis 3.3, floorplan 1.9 and global placement 4.4 minutes)
came out byte for byte as recorded. The three detailed routes waited for
one another and for the side runs on the same lock, and none ran beside
another.

## Tool branch's repair

The repair padded 4 scan endpoints with 6 delay cells (0.569 um2) in one
round, from -67.6 ps to +8.3 ps worst scan hold at the fast corner, and
created no setup or hold miss. Its route kept the rules on all 39 rule
nets. Its 134 markers include 128 on rule nets, supply nets and cells
alone, the pin-stub markers that any fresh session reports on this kind of
route (`runs/2026-12-24-clock-rule-markers.md`), and none on the pass's
nets. The clock rule spacing measurement, run by hand on the branch's
routed database before the repair and its final database, kept 39 of 39
rule nets, found 10 changed nets and no pair under its spacing (`RULE
SPACING PASS`, 25 s).

| figure | release 2.0 drop run, rules off | this run, rules in force |
|---|---|---|
| rule nets kept with their rule | 37 of 37 (measured afterwards) | 39 of 39 |
| ECO route of the pass | 868 s in all, routing included | 874 s of 1,187 s |
| violations on the pass's nets | 0 | 0 |

## Stock specification branch's repair

It padded 3 endpoints with 5 delay cells (0.365 um2), from -38.5 ps to
+5.0 ps, with the rules kept on 39 nets in 2 router steps, 142 markers of
which 136 on rule nets, supply nets and cells alone and none on the pass's
nets, no rule net or other net rerouted, status 0. Its ECO route took
2,122 s of the pass's 2,737 s at a machine load of 38 to 45 (a planted
fault run and a CI rehearsal beside it). The rule spacing measurement by
hand kept 39 of 39 rule nets, found 8 changed nets and no pair under its
spacing.

## Not run

The judging (sign-off, the chain checker, the shift test, the scan length,
the frozen cells, the rule spacing bar and `make bars`) started at 00:11
and had not finished at the stop. The PNG is the tool branch's repaired
placement.
