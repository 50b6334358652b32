# Vector unit, full size: global routing, and detailed routing stopped at the SRAM pins

The three full-size branches went into global routing from their kept tree
databases, at commit `0c03dfc` for the flow and the stitcher (the start of
commit `f843b44`), side by side with 5 threads each. The stage is ORFS's own:
pin access, global routing, `repair_design`, then `repair_timing -setup_margin
0 -hold_margin 15 -repair_tns 100` on global-route parasitics.

## Global routing

| figure | stock | stockspec | tool |
|---|---|---|---|
| setup endpoints at the start of repair | 1,468 | 1,622 | 1,584 |
| worst setup slack at the start (ps) | -73.5 | -89.9 | -74.6 |
| stage result | still repairing when the runs were stopped | done in 243 min | stopped, see below |
| setup after repair (flow's view) | | -35.2 ps, 563 endpoints, 72 buffers, 1,013 resized | |
| hold after setup repair | | 56 endpoints, 55 hold buffers | |

The stockspec branch's setup repair gave up on its endpoint loop after about
1,700 iterations, since TNS stopped improving, ran its last sizing pass and
then its hold repair:

```
    final |  1 | 1013 | 72 | 10 | 117 | +0.1% | -35.204 | -4391.4 | -8035.1 | 563 | lane\[0\].u_lane.acc_q\[31\]$_SDFFE_PN0P_/D
[WARNING RSZ-0062] Unable to repair all setup violations.
[INFO RSZ-0032] Inserted 55 hold buffers.
Took 13592 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
```

The stock branch kept improving its TNS slowly, so its loop did not give up:
it passed 3,000 iterations after more than four hours, with the worst
endpoint between -24 and -38 ps. Its rate fell from about 14 to about 10
iterations a minute. Both repairs spent hundreds of iterations on one
accumulator, `lane[1].u_lane.acc_q[125]`, the rows coming back to the same
area and slack as the repair restored its best state.

The tool branch's repair had reached 1,530 iterations after 2.6 hours, its
TNS no longer falling, and could not finish before the runs had to stop. It was
started again with 10 threads to see whether the repair is bound by threads:
its first 270 iterations went at about 12 a minute against about 12 with 5
threads in the first attempt, at 5.4 cores of load against 3.2. In this
test the repair was bound by its serial part, so more threads would not
shorten the stage, and the second attempt was stopped too. Neither attempt left a stamp.

No branch was let into detailed routing after its global route except for
the test below, because a full-size detailed route takes longer than the
time left, and would have slowed the others.

## Detailed routing of the stockspec branch

The stockspec branch then ran detailed routing with 12 threads. It stopped
after 8 minutes, at 10% of the first iteration, with 33 errors on 32 pins
like:

```
Failed to find a path between pin u_result.buffer\[1\].u_buffer/rd_out[25] and source aps:
[ERROR DRT-0255] Maze Route cannot find path of net u_result.buf_rd\[59\] in worker of routeBox ( 119700 15960 ) ( 123690 19950 ).
Elapsed time: 7:54.03[h:]min:sec. CPU time: user 4692.43 sys 92.39 (1009%). Peak memory: 20180364KB.
```

Every failing pin belongs to one of the six SRAMs placed as drawn (R0) on
the right side (`lane[3..5]` register files at x = 145.206 um and
`u_result.buffer[1..3]` at x = 121.716 um), clock pins included. None
belongs to the six mirrored (MY) on the left. The reduced block's single R0
SRAM (x = 81.486 um) routed. The fakeram7 pins are 24 nm squares on M4 at
the macro's edge, inside the macro's full-size M1 to M4 obstruction, and M5
has vertical tracks at x = 12 + 48k nm. At the R0 columns an M5 track falls
on the pin (6 nm inside it at 145.206, on its inner edge at 121.716), at the
MY columns and the reduced block's R0 SRAM none does. To test whether a via
up to M5 was the trap, the same detailed route was run in a fresh openroad
on the stockspec global-route database with an M5 obstruction over the pin
edge of each R0 SRAM (x - 6 to x + 30 nm, full height). It stopped at the
same point with the same 32 pins failing, so that is not the cause, and the
cause has not been found. The M5 power straps (pitch 5.4 um) lie 0.25 um
(x = 121.716) and 2.1 um (x = 145.206) left of the failing pin edges and
0.9 to 2.7 um from the MY pin edges, which does not separate the two sides
either (strap places worked out from the grid's pitch and offset counted
from the core's corner, not read from the database).

The detailed route peaked at 20 GB, so two full-size detailed routes at
once would need about 40 of the machine's 47 GB.

## What follows

- The placement and orientation of the SRAMs are part of the frozen start.
  A fix there (other positions for the six R0 SRAMs) means a new start and
  every branch again from the floorplan. A fix applied before detailed routing
  alone, the same in every branch, would keep the global routes, but none
  is known yet.
- A full-size global route takes more than four hours with the stock
  repair, and the tool branch's did not finish in one run. Each stage must
  finish inside one run window, so the tool branch's global route is to be
  run first and alone.

Not run: detailed routing of any branch past its first minutes, final
databases, sign-off, the routed scan length and the chain checker and shift
test on final databases. The picture shows the stockspec branch after global
routing, p0 scan flops blue, p1 orange, SRAMs dark.

![placement](2026-12-22-vector-unit-global-route.png)
