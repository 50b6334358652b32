# Vector unit netlist drop after the reset change: full-size run

`make -C tests/cases/vector_unit drop` of `7583e44` ran from a fresh clone
into an empty build folder on a new machine, from 23:28 to 02:18. The drop's
RTL is that of `ff1d9a8` (every flop of a domain resets at one edge), and
revision 1's stages came from the same make (`drop-previous`). Judging
found the tool branch one hold miss short of sign-off, and `0a85a9b` mended
the repair pass. Its repair stage then ran again on the tool and stock
specification branches, and every branch was judged by hand with the
targets of `make full`. A bench fix (`6d1fb71`) followed the whole sign-off.

## Starts and reuse

Both starts came out byte for byte as recorded (`start matches the recorded
sha256`, `SAME DIE PASS: die 0 0 148.54 148.54, core 2.052 2.16 146.502
146.34`). The drop's seeded placement moved the 7,316 matched flops as in
the earlier runs:

```
drop_place_gp: 7316 matched flops moved 2.50 um (median), 7.23 um (95th percentile), 22.16 um (largest)
```

| figure | tool branch (reuse) | fresh stitch of the same start |
|---|---|---|
| previous hops kept at the stitch, p0 and p1 | 59.5%, 54.5% | - |
| previous hops kept at the restitch, p0 and p1 | 59.9%, 55.0% | - |
| Manhattan scan wire at detailed placement | 14,130.2 um | 12,265.4 um |
| stitch, restitch | 55 s, 41 s | 45 s, 72 s |

The reused order costs 15.2% more Manhattan wire than a fresh stitch at
detailed placement (12.8% on the earlier netlist).

## Stages

| stage (minutes) | stock | tool | stock specification |
|---|---|---|---|
| stitch and detailed placement | 2.2 | 3.3 | 3.1 |
| tree | 10.5 | 11.9 | 12.1 |
| global routing | 41.0 | 10.1 | 9.9 |
| detailed routing, one at a time | 34.2 | 31.4 | 30.7 |
| hold repair at `7583e44` | none | 17.9 | 25.8 |
| hold repair at `0a85a9b` | none | 21.0 | 43.2 (beside a CI rehearsal) |
| final report | 3.7 | 3.3 | 3.5 |

The drop's start took synthesis 4.1, floorplan 4.3 and global placement
10.6 minutes. The stock branch's driver was held from 00:34 to 01:25, so
that the tool branch's route and repair took the build lock first; its
stage line reads 75.0 minutes for a global route of 41.0. The shell of
`make full` was killed at 02:11 while the branches ran, so `make drop`
exited 2 after its fresh stitch. The branches ran on to their final
databases, and judging ran by hand.

## Hold at the slow corner

The tool branch's first repair met hold at the fast corner with its 1 ps
margin everywhere, and its judging sign-off failed `slack` at the slow
corner on a scan input port:

```
FAIL  slack        41 of 42 items passed, 230 s
        fail hold/shift/SS: -0.001108 ns (at least 0), scan_in[13] to xfer_data_q[318]$_SDFFE_PN0P_/SI; 1 of 15153 endpoints miss, by 0.001108 ns in all
```

The same path read +1.229 ps at the fast corner in the repair's own timing.
The input delay is a budget
at the capture tree's arrival, which grows from the fast to the slow corner
more than the port's two buffers do. `0a85a9b` times hold at the slow
corner as well, in a third process, and repairs each scan endpoint against
the worse of the two corners. On the same routed input:

| endpoint | hold before (ps) | hold after (ps) | cells |
|---|---|---|---|
| `scan_out[17]` | -53.876 | 9.896 | HB3xp67, HB4xp67 |
| `scan_out[10]` | -42.229 | 11.238 | HB1xp67, HB4xp67 |
| `scan_out[0]` | -30.344 | 10.092 | HB4xp67 |
| `xfer_data_q[318]/SI` (slow corner) | -1.109 | 20.718 | HB1xp67 |

The pass took 1,257 s, of which 966 s were its ECO route (0 violations on
the pass's nets, 37 rule nets kept). On the stock specification branch the
slow corner added nothing: the second pass made the same three strings, and
its database came out byte for byte as the first (`[stockspec] final: up to
date`).

## Judging

| figure | stock | tool | stock specification |
|---|---|---|---|
| routed scan length | 19,290.9 um | 15,142.5 um (21.5% below stock) | 14,898.6 um (22.8% below stock) |
| functional setup without borrowing, slow | +16.0 ps | +20.9 ps (2 lockup latch pins borrow, 124 ps at most) | +19.5 ps |
| chain checker, shift test | (stock chains) | PASS, PASS (16 chains, 956 cycles, 68,159 cells) | PASS, PASS (20 chains, 1,048 cycles, 68,212 cells) |
| protected cells changed since the start | 0 of 516 | 0 of 516 | 0 of 516 |
| clock-rule spacing of the repair's wires | - | 37 of 37 rule nets kept, 0 pairs under | 37 of 37, 0 pairs under |
| `signoff --only timing,layout,logic` | `SIGNOFF PARTIAL`, shift hold (pending) | `SIGNOFF PARTIAL`, 19 checks passed | `SIGNOFF FAIL` on `electrical` |

The stock branch misses output hold at 3 of 82 scan outputs (worst
`scan_out[11]`, -27.5 ps fast, -19.0 ps typical) and register hold by 3.7
ps at the fast corner; `signoff/pending` holds the row with these figures.

The stock specification branch misses max slew on one functional net,
`_014659_` (an INVx8 driving 53 loads), which the hold repair did not touch
(the same wire before and after it):

```
FAIL  electrical   9 of 13 items passed, 245 s
        fail slew/func/SS: 1 pins over; worst place11552/A 0.3207 ns (at most 0.32)
        fail slew/func/FF: 6 pins over; worst place11552/A 0.327 ns (at most 0.32), _129482_/A 0.326 ns (at most 0.32)
```

The branches repair slew with a 20% margin at global routing, and the
detailed route took this net past the limit. The stock and tool branches
have no pin over it.

`make bars`:

```
scan length        stock 19290.864 um, stockspec 14898.588 um, cut 22.77% (at least 10%), margin +12.77%  met
setup/func/SS      stock 0.015974 ns with 0 failing by 0 ns, tool 0.000000 ns with 0 failing by 0 ns, margin +0.000000 ns, +0 endpoints, +0 ns  met
setup/func/FF      stock 0.495585 ns with 0 failing by 0 ns, tool 0.000000 ns with 0 failing by 0 ns, margin +0.000000 ns, +0 endpoints, +0 ns  met
hold/func/SS       stock 0.022147 ns with 0 failing by 0 ns, tool 0.022846 ns with 0 failing by 0 ns, margin +0.022846 ns, +0 endpoints, +0 ns  met
hold/func/FF       stock 0.004431 ns with 0 failing by 0 ns, tool 0.004651 ns with 0 failing by 0 ns, margin +0.004651 ns, +0 endpoints, +0 ns  met
DRC                stock 0, tool 0 router violations, margin +0  met
cell area          stock 8969.456 um2, tool 8982.301 um2, added +0.14% (at most 2%), margin +1.86%  met
dont-touch cells and SRAM boundary registers unmoved stock 0 of 516 changed, tool 0 of 516 changed, stockspec 0 of 516 changed  met
setup without borrow tool stock 0.015974 ns at lane[2].u_lane.acc_q[29]$_SDFFE_PN0P_/D (largest borrow none), tool 0.020917 ns at lane[7].u_lane.acc_q[251]$_SDFFE_PN0P_/D (largest borrow 0.124210 ns at hodden_lockup_c9_2, 2 pins), margin +0.020917 ns  met
setup without borrow stockspec stock 0.015974 ns at lane[2].u_lane.acc_q[29]$_SDFFE_PN0P_/D (largest borrow none), stockspec 0.019450 ns at lane[7].u_lane.acc_q[251]$_SDFFE_PN0P_/D (largest borrow none), margin +0.019450 ns  met
max slew tool      stock 0 pins over, worst _131437_/B2 0.2899 ns (at most 0.32) in slew/func/SS; tool 0 pins over, worst u_result.rd2_tag_q[7]$_SDFF_PN0_/SI 0.2845 ns (at most 0.32) in slew/func/SS, 6 items  met
max slew stockspec stock 0 pins over, worst _131437_/B2 0.2899 ns (at most 0.32) in slew/func/SS; stockspec 14 pins over, worst place11552/A 0.327 ns (at most 0.32) in slew/func/FF, 6 items, worse in slew/func/FF, slew/func/SS, slew/shift/FF, slew/shift/SS  MISSED
max capacitance tool stock 0 pins over, worst _096506_/Y 18.86 fF (at most 23.04) in capacitance/func/FF; tool 0 pins over, worst _096506_/Y 18.02 fF (at most 23.04) in capacitance/func/FF, 6 items  met
max capacitance stockspec stock 0 pins over, worst _096506_/Y 18.86 fF (at most 23.04) in capacitance/func/FF; stockspec 0 pins over, worst _096506_/Y 18.55 fF (at most 23.04) in capacitance/func/FF, 6 items  met
no wire changed by the pass inside a clock net's rule spacing tool 37 of 37 rule nets kept, 10 changed nets, 0 pairs under their spacing  met
no wire changed by the pass inside a clock net's rule spacing stockspec 37 of 37 rule nets kept, 9 changed nets, 0 pairs under their spacing  met
tool length        stock 19290.864 um, tool 15142.451 um, cut 21.50% (for information)
chains tool        CHAINCHECK PASS, 16 chains, 0 faults  met
shift test tool    SHIFT PASS, 68159 cells, 956 shift cycles; Verilator build 138.3 s, simulation 0.04 s  met
logic equivalence tool equiv pass, 6 of 6 items passed  met
shift hold tool    hold/shift/FF 0.003664 ns (at least 0), cmd_data[24] to cmd_fifo_q[32]$_SDFFE_PN0P_/D; output_hold/shift/FF 0.009896 ns (at least 0), u_result.buf_ce_q[3]$_SDFF_PN0_/QN to scan_out[17]  met
legal placement tool placement pass, 4 of 4 items passed  met
chains stockspec   CHAINCHECK PASS, 20 chains, 0 faults  met
shift test stockspec SHIFT PASS, 68212 cells, 1048 shift cycles; Verilator build 72.4 s, simulation 0.03 s  met
logic equivalence stockspec equiv pass, 6 of 6 items passed  met
shift hold stockspec hold/shift/FF 0.003744 ns (at least 0), cmd_op[1] to cmd_fifo_q[60]$_SDFFE_PN0P_/D; output_hold/shift/FF 0.008767 ns (at least 0), u_result.capture_q[98]$_SDFFE_NN0P_/QN to scan_out[11]  met
legal placement stockspec placement pass, 4 of 4 items passed  met
BARS MISSED
```

## Whole sign-off of the tool branch

`signoff run signoff/vector_unit.toml -D branch=tool -D
work=vector_unit_drop -D netlist=vector_unit_drop -D design=design_r2.json
-D revision=2 --record`, alone on the machine, first at `0a85a9b`:

```
FAIL  gatesim      0 of 4 items passed, 330 s
        fail synth/seed=1: fails from seed1, seed2, seed3: BENCH FAIL at 0.181 ns: core_status changed to 25 away from a rising edge of the half-rate clock
        fail final/seed=1: fails from seed1, seed2, seed3: BENCH FAIL at 0.181 ns: core_status changed to 84 away from a rising edge of the half-rate clock
SIGNOFF FAIL vector_unit_drop-tool (not signed off): 25 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
```

The synthesized netlist failed as the final one did, so the layout was not
the cause. Since the reset change `core_status_q` has no asynchronous
reset, and the netlist's power-up value reaches the port at time zero; the
bench's revision 2 check, which waits a tenth of a period after each change
of `core_status`, fired at 0.181 ns. `6d1fb71` leaves the change at time
zero unchecked. `make smoke` passed all six seeds of both revisions, with
and without the late clear, on the new bench. The whole run again, at
`6d1fb71`, took 8 minutes 16 s and 9.7 GB:

```
PASS  bench        5 of 5 items passed, 51 s
PASS  crossings    7 of 7 items passed, 96 s
PASS  equiv        6 of 6 items passed, 146 s
PASS  electrical   13 of 13 items passed, 168 s
PASS  slack        42 of 42 items passed, 170 s
PASS  lvs          7 of 7 items passed, 248 s
PASS  gatesim      4 of 4 items passed, 250 s
PASS  drc          3 of 3 items passed, 446 s
PASS  clocks       13 of 13 items passed, 461 s
PASS  routing      4 of 4 items passed, 486 s
N/A   record       13 figures were written to runs/signoff.csv, not compared
SIGNOFF PASS vector_unit_drop-tool: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
```

## Not run

- The stock specification branch's slew miss is not repaired; no run
  tried a change for it.
- Revision 1's branches were built only up to detailed placement here, as
  `make drop` needs, and were not routed again. Its routed branches of the
  earlier run were repaired by the pass before `0a85a9b`, which did not
  time hold at the slow corner; their sign-off passed `slack` at every
  corner.
- No whole `signoff run` was made on the drop's stock or stock
  specification branches.
- The picture is the drop's tool branch at its final database.
- CI rehearsals beside this run: `7583e44` passed in 1,350 s beside the
  drop's placement stages, and `934ba26` in 1,860 s beside the stock
  specification branch's second repair.
