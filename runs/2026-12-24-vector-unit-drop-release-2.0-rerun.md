# Vector unit netlist drop: release run at `fedbe91`

`make -C tests/cases/vector_unit drop` from a fresh clone into an empty
build folder. It started at 08:00 at commit `41da6c2`, was stopped at 08:21
while revision 1's branches and the drop's stock branch were in their first
stages, and started again in the same clone at commit `fedbe91`, which
changed only `repair-hold` (a stage that had not run); every finished stage
was kept by its content stamps. It ended at 11:29 and exited 2 (below).
The load-store unit's run of the same commit shared the machine from 08:21
to 09:06, so the tool branch's detailed route took 66 minutes.

Against the release run of `80346a2`
(`runs/2026-12-24-vector-unit-drop-release-2.0.md`), this run has the tree
hook's AOI22x1 for the half-rate clock mux, and hold repair's ECO route may
go on into the router's repair iterations.

## Start and reuse

Revision 1's start and the drop's start matched their records (`start
matches the recorded sha256`; `3_3_place_gp.odb` e952bfde...). The reuse
gave the same figures as before: 64.3% (p0) and 56.8% (p1) of previous
hops kept, estimated scan wire 13,285.4 um against 13,190.1 um for a fresh
stitch, and a Manhattan scan length at detailed placement of 14,349.9 um
against the fresh stitch's 12,724.4 um. Stitch 38 s, restitch 39 s.

## Bars

```
scan length        stock 19004.464 um, stockspec 15143.368 um, cut 20.32% (at least 10%), margin +10.32%  met
hold/func/FF       stock 0.003573 ns with 0 failing by 0 ns, tool 0.003150 ns with 0 failing by 0 ns, margin +0.003150 ns, +0 endpoints, +0 ns  met
DRC                stock 0, tool 0 router violations, margin +0  met
cell area          stock 8875.896 um2, tool 8885.941 um2, added +0.11% (at most 2%), margin +1.89%  met
setup without borrow tool stock 0.010445 ns at lane[5].u_lane.acc_q[223]$_SDFFE_PN0P_/D (largest borrow none), tool 0.017663 ns at lane[4].u_lane.acc_q[241]$_SDFFE_PN0P_/D (largest borrow 0.117580 ns at hodden_lockup_c9_2, 3 pins), margin +0.017663 ns  met
max slew tool      stock 0 pins over, worst _108922_/C 0.2682 ns (at most 0.32) in slew/func/SS; tool 0 pins over, worst _110590_/A 0.2518 ns (at most 0.32) in slew/func/SS, 6 items  met
max slew stockspec stock 0 pins over, worst _108922_/C 0.2682 ns (at most 0.32) in slew/func/SS; stockspec 0 pins over, worst _104066_/C 0.2567 ns (at most 0.32) in slew/func/SS, 6 items  met
chains tool        CHAINCHECK PASS, 16 chains, 0 faults  met
shift test tool    SHIFT PASS, 67574 cells, 956 shift cycles; Verilator build 66.7 s, simulation 0.02 s  met
logic equivalence tool equiv pass, 6 of 6 items passed  met
shift hold tool    hold/shift/FF 0.005453 ns (at least 0), cmd_data[3] to cmd_fifo_q[74]$_SDFFE_PN0P_/D; output_hold/shift/FF 0.009779 ns (at least 0), u_result.parity_fall_q[3]$_SDFFE_NN0P_/QN to scan_out[0]  met
BARS MET
```

(Lines for max capacitance, the other corners, dont-touch cells, legal
placement and the stock specification branch's chains, shift test,
equivalence and shift hold were all `met` and are left out here.)

| figure | stock | tool | stock specification |
|---|---|---|---|
| routed scan length | 19,004.5 um | 15,338.8 um (19.3% below) | 15,143.4 um (20.3% below) |
| functional setup, slow corner, no borrowing | +10.4 ps | +17.7 ps | +15.6 ps |
| functional hold, fast corner | +3.6 ps | +3.2 ps | |
| max slew, slow corner | 0.268 ns | 0.252 ns | 0.257 ns |
| shift hold, fast corner | -1.7 ps register, output misses at `scan_out[1]` and `scan_out[11]` | +5.5 ps register, +9.8 ps output | +2.3 ps, +8.7 ps |
| hold repair | | 1 round, 6 cells, 868 s, status 0 | 1 round, 5 cells, 595 s, status 0 |
| sign-off (`--only timing,layout,logic`) | FAIL: slack | PARTIAL, 19 passed | PARTIAL, 19 passed |

The half-rate clock mux's net, over the limit on both hodden branches in
the release run of `80346a2` (0.328 and 0.334 ns), reads 48.7 ps at the
slow corner at `clkbuf_0_clk_half/A` on the tool branch's routed database
before its repair (OpenROAD with the flow's RC rules), and no pin of any
branch is over the limit. Both hold repairs' ECO routes ended with no
violation and no other net rerouted (3 and 1 router iterations); neither
stopped with DRT-1231 this time. On the release run's stock specification
input, where the old pass had left 4 violations, `fedbe91`'s pass routed
clean in 4 iterations (936 s).

## Why `make drop` exited 2

The stock branch's sign-off failed `slack` on a shift-mode register hold
miss of -1.7 ps at the fast corner (`scan_in[7]` to
`lane[1].u_lane.operand_q[2]` SI), besides the output hold misses already
in `signoff/pending`. The stock branch has no hold repair of its own; the
row was added to `signoff/pending` after the run, and the judging was not
run again with it. Every bar was met.

## Whole sign-off of the tool branch

`signoff run signoff/vector_unit.toml -D branch=tool -D work=vector_unit_drop
-D netlist=vector_unit_drop -D design=design_r2.json -D revision=2 --record`
on this run's tool branch (in the clone, at `fedbe91`) passed every check
and wrote the drop's figures to `runs/signoff.csv`:

```
PASS  electrical   13 of 13 items passed, 120 s
PASS  slack        42 of 42 items passed, 124 s
PASS  lvs          7 of 7 items passed, 182 s
PASS  gatesim      4 of 4 items passed, 249 s
PASS  drc          3 of 3 items passed, 351 s
PASS  clocks       13 of 13 items passed, 353 s
PASS  routing      4 of 4 items passed, 370 s
N/A   record       13 figures were written to runs/signoff.csv, not compared
SIGNOFF PASS vector_unit_drop-tool: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
```

No second run compared the recorded figures.

## Not done or not checked

- The stock specification branch's whole sign-off was not run.

The picture is the tool branch's final database.
