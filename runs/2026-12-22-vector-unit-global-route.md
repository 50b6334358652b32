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
| stage result | done in 297 min | done in 243 min | stopped, see below |
| setup after repair (flow's view) | -20.1 ps, 81 endpoints, 164 buffers, 1,242 resized | -35.2 ps, 563 endpoints, 72 buffers, 1,013 resized | |
| hold after setup repair | 84 endpoints, 69 hold buffers | 56 endpoints, 55 hold buffers | |

The stockspec branch's setup repair gave up on its endpoint loop after about
1,700 iterations, since TNS stopped improving, ran its last sizing pass and
then its hold repair:

```
    final |  1 | 1013 | 72 | 10 | 117 | +0.1% | -35.204 | -4391.4 | -8035.1 | 563 | lane\[0\].u_lane.acc_q\[31\]$_SDFFE_PN0P_/D
[WARNING RSZ-0062] Unable to repair all setup violations.
[INFO RSZ-0032] Inserted 55 hold buffers.
Took 13592 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
```

The stock branch kept improving its TNS slowly, so its loop did not give up.
It went on for about 3,200 iterations and 4.7 hours, at 10 to 18 a minute,
and ended much closer to setup than the stockspec branch:

```
    final |  3 | 1242 | 164 | 20 | 252 | +0.2% | -20.095 | -4221.5 | -494.8 | 81 | lane\[6\].u_lane.acc_q\[126\]$_SD...
[INFO RSZ-0032] Inserted 69 hold buffers.
Took 16774 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
```

The repair's stopping rule, which gave up on the stockspec branch and not on
the stock branch, accounts for much of the setup gap between them at this
stage. Why the stockspec branch's TNS stalled was not looked into. Both repairs spent hundreds of iterations on one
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
MY columns and the reduced block's R0 SRAM none does. M3 has vertical
tracks at x = 9 + 36k nm, and one passes through the pins of the R0 buffers
too, while at every SRAM that routes no M3 or M5 track touches a pin.

Three tests ran the same first iteration in a fresh openroad on the stockspec
global-route database:

| change before detailed routing | result |
|---|---|
| M5 obstruction over the pin edge of each R0 SRAM (x - 6 to x + 30 nm) | same 33 errors on the same 32 pins |
| each R0 SRAM moved right, the register files by 28 nm and the buffers by 46 nm, so that no M3 or M5 track passes through a pin | first iteration complete in 16 minutes, 22,255 violations, no DRT-0255; stopped there |
| the same by whole sites, the register files 216 nm and the buffers 54 nm left, which puts the pins where the reduced block's R0 SRAM has them against both grids | no DRT-0255 up to 40% of the first iteration; stopped there |

We take it that the obstruction left the router its access points on the
track and only made them unusable, while moving the pins off the tracks
removed them. This points at the SRAM placement: `macros.tcl` snaps each SRAM to the site grid (54 nm) but not
to the M3 and M5 track grids, and at the R0 columns a track falls inside the
24 nm pins. The whole-site moves keep the SRAMs on the site grid.

The first iteration peaked at 20 GB, so two full-size detailed routes at
once would need about 40 of the machine's 47 GB. The reduced block's first
iteration ended with 8,305 violations and its route with 2, so the 22,255
here say nothing yet about the end.

## What follows

- The SRAM placement is part of the frozen start. Fixing `macros.tcl` to
  keep every pin off the M3 and M5 tracks means a new start and every branch
  again from the floorplan. Moving the six R0 SRAMs by whole sites before
  detailed routing, the same in every branch, keeps the global routes that
  took four to five hours each.
- A full-size global route takes more than four hours with the stock
  repair, and the tool branch's did not finish in one run. Each stage must
  finish inside one run window, so the tool branch's global route is to be
  run first and alone.

Not run: detailed routing of any branch past its first iteration, final
databases, sign-off, the routed scan length and the chain checker and shift
test on final databases. The picture shows the stockspec branch after global
routing, p0 scan flops blue, p1 orange, SRAMs dark.

![placement](2026-12-22-vector-unit-global-route.png)
