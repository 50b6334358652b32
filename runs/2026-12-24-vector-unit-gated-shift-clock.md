# Vector unit, drop tool branch: sign-off's shift clock at the gated accumulator flops

On the tiny block the gated registers read about 90 ps early in shift mode
(-92 ps hold against -1.5 ps) when the timer reads the kit's Liberty files,
holds `test_mode` at its port and has a combinational generated clock on the
gate output. We checked whether sign-off shows the same error on the
full-size vector unit. It does not. Sign-off's clock arrival at a gated flop
equals the arrival traced by hand through the gate to within 0.001 ps, and
no flow change is needed.

## Design and data

Lane 0 holds the block's only clock gate, `lane[0].u_lane.gate.u_acc_clock_gate`.
It is an `ICGx1_ASAP7_75t_R` like the tiny block's, with SE on `test_mode`
through `input100` (BUFx2), so the test-mode SDC holds SE at 1 exactly as on
the tiny block. Its GCLK drives a four-level tree (`clkbuf_0`, `clkbuf_1_*`,
`clkbuf_leaf_*` of `lane[0].u_lane.acc_clk`) to the 256 accumulator flops.

The database is the tool branch of the drop run at `fedbe91`
(`6_final.odb`, sha256 `fd8cebb0...`), with sign-off's own extraction of it
(`parasitics/FF.spef`) and its Liberty copies. We copied sign-off's script of
the shift mode at the fast corner (`timing/shift/FF/sta.tcl`), changed only
its output folder, and appended `report_arrival`, `report_dcalc`,
`report_edges` and `report_checks -format full_clock_expanded` on the gate
and on four hops. The timing facts that this copy wrote (`sta.tsv`, 107,142
lines) and its `hold.rpt` are identical byte for byte to those of sign-off's
run, so the figures below are sign-off's. `signoff run` itself was not run
again.

## Clock arrival at a gated flop

Early (hold launch) rise arrival of `scan_clk` at
`lane[0].u_lane.acc_q[9]$_SDFFE_PN0P_/CLK`, fast corner, 0.95 early derate.
Cell steps are `report_dcalc` delays times the derate, and wire steps are
the timer's arrival differences across each net.

| step | delay (ps) | arrival (ps) |
|---|---|---|
| gate CLK pin, as sign-off reports it | | 313.77 |
| gate CLK to GCLK (dcalc 11.575 x 0.95) | 11.00 | 324.77 |
| wire, `clkbuf_0` | 0.15 + 14.10 | 339.02 |
| wire, `clkbuf_1_1__f` | 0.44 + 17.07 | 356.52 |
| wire, `clkbuf_leaf_2` | 4.28 + 17.94 | 378.73 |
| wire to the flop's CLK pin | 0.69 | 379.42 |
| sign-off's arrival at the CLK pin | | 379.42 |

Three more gated flops (`acc_q[37]`, `acc_q[174]`, `acc_q[73]`) agree to
0.001 ps as well. The ungated flop that `acc_q[9]` shifts into,
`lane[1].u_lane.acc_q[142]`, is clocked at 380.16 ps, so the gated flops sit
in the core tree's skew window. Sign-off's path report shows the gate arc in
the launch clock path:

```
             0.0062    0.0001    0.3138 ^ lane[0].u_lane.gate.u_acc_clock_gate/CLK (ICGx1_ASAP7_75t_R)
   1.3120    0.0103    0.0110    0.3248 ^ lane[0].u_lane.gate.u_acc_clock_gate/GCLK (ICGx1_ASAP7_75t_R)
             0.0103    0.0007    0.3794 ^ lane[0].u_lane.acc_q[9]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
```

## Shift hold on hops at the gate

| hop | kind | hold slack, sign-off (ps) |
|---|---|---|
| `lane[0].u_lane.acc_q[9]` to `lane[1].u_lane.acc_q[142]` SI (through `hold14314`) | gated to ungated | +42.5 |
| `lane[0].u_lane.acc_q[174]` to `lane[0].u_lane.operand_q[31]` SI | gated to ungated | +44.0 |
| `lane[0].u_lane.acc_q[37]` to `lane[0].u_lane.acc_q[165]` SI | gated to gated, lowest of them | +14.3 |
| `lane[1].u_lane.acc_q[42]` to `lane[0].u_lane.acc_q[73]` SI | ungated to gated | +36.8 |

The worst shift hold at the fast corner stays +5.5 ps, away from the gate.

## Why the error is absent

We timed the same database in three variants of sign-off's script to find
the cause. Only the Liberty files and one added SDC line differ.

| variant | SEQ Liberty | clock on GCLK | CLK arrival at `acc_q[9]` (ps) | hold, `acc_q[9]` hop (ps) | hold endpoints | worst hold (ps) |
|---|---|---|---|---|---|---|
| sign-off as run | copies | none | 379.42 | +42.5 | 15,226 | +5.5 |
| kit files | kit | none | no clock | not timed | 14,709 | +5.9 |
| kit files and gate clock | kit | hodden's line | 54.65 | -319.0 | 15,226 | -319.0, 165 failing |
| copies and gate clock | copies | hodden's line | 379.42 | +42.5 | 15,132 | +8.4 |

The gate clock is the line that `hodden` writes into its own test-mode SDC
(`create_generated_clock -combinational -source .../CLK` on GCLK). With the
kit's files the timer reports the gate's unconditional arc, which is the
only one that carries the rising edge, as disabled:

```
CLK -> GCLK combinational
  Disabled by constant
  ^ -> ^ 0.01:0.01
```

So two things keep sign-off right:

- Sign-off reads copies of the sequential Liberty files in which the gate's
  CLK-to-GCLK arcs have no `when` condition. The copies differ from the kit's
  files in those 10 lines per file only. With them the rising arc is kept and
  the shift clock reaches the flops through the gate with its own delay.
- The block's test-mode SDC, which sign-off reads, puts no clock on the gate
  output, so no clock starts at GCLK without source latency.

With the kit's files and the gate clock, the error appears at full size as
-324.8 ps at the flop, not 90 ps, because the whole tree ahead of the gate
(313.8 ps at the fast corner) is lost, not only the gate's own delay. With
the kit's files and no gate clock, the 256 gated flops are unclocked and 517
hold endpoints drop out while the worst slack still reads positive. Sign-off
avoids both through its copies.

The fourth variant is not a candidate fix, and it shows two hazards for
anyone who adds a gate clock to the block's SDC. The port budgets count from
`lane[0].u_lane.acc_q[117]/CLK`, a gated flop that `at_mean_arrival` picks,
so a gate clock added after them leaves 94 port endpoints (16 `scan_in` and
78 output hold) untimed. The added clock has no hold uncertainty either, so
hops into gated flops gain 10 ps (`acc_q[37]` hop +24.3 ps against +14.3 ps).

## Not run or not checked

- `signoff run` was not run again. The copied script reused the extraction
  of sign-off's earlier run of the same database, and its facts matched that
  run byte for byte.
- Only the fast corner in shift mode was timed. Setup at the slow corner and
  the functional mode were not looked at for the gate.
- The tiny block was not timed again, so the link between its 90 ps and the
  length of its tree ahead of the gate is inferred, not measured.
- Why the 94 port endpoints drop out was traced to the reference pin through
  the written SDC only. No port path was reported to confirm it.
- The probe script and the hand-trace script are in the build folder and are
  not committed. The hand trace fails (status 1) on the two kit-file
  variants, by -324.768 ps and by a missing clock at `clkbuf_0`.
