# Vector unit, full size: the stock branch routed and judged

The stock branch went on from its global route of the previous run record
into detailed routing and the final stage, with the flow of commit `fab3cfe`:
`make stock FULL_CORES=4` in `tests/cases/vector_unit`, beside the tool
branch's global route and, once this route was done, the stockspec branch's
detailed route. Its earlier stages ran with the flows named in the earlier
records, on the start of commit `f843b44`. Detailed routing first ran
`flow/sram_pin_tracks.tcl`, which moved the three R0 register files 216 nm
and the three R0 lane buffers 54 nm to the left, off the tracks that had
stopped the earlier route with DRT-0255:

```
sram_pin_tracks: lane\[3\].u_lane.u_regfile R0 moves -0.216 um (-4 sites)
sram_pin_tracks: u_result.buffer\[1\].u_buffer R0 moves -0.054 um (-1 sites)
sram_pin_tracks: lane\[0\].u_lane.u_regfile MY stays
```

It was then judged at commit `fab3cfe` with `make judge-stock` (`signoff run
signoff/vector_unit.toml -D branch=stock --only timing,layout,logic --out
build/signoff/stock`, 25 minutes) and `make measure MEASURE_BRANCHES=stock`
(69 s).

## Figures

| figure | stock branch |
|---|---|
| chains | 20 on pairs 0 to 19, as built at the start (vector unit flow document, stock baseline branch) |
| routed scan length | 18,910.7 um (3,725 scan-only nets in full, 7,498 shared nets to their scan loads) |
| scan enable, apart | 8,090.3 um over 171 nets |
| Manhattan scan estimate, final placement | 20,927.5 um |
| functional setup, slow / fast | -8.2 ps (27 of 15,512 endpoints) / +387.2 ps |
| functional hold, slow / fast | +27.6 ps / -0.6 ps (1 endpoint, a lane's RAM address into its register file) |
| shift-mode hold, fast corner, registers | 2 of 15,512 endpoints miss, worst -6.7 ps, 7.3 ps in all |
| shift-mode output hold, fast corner | 3 of 83 endpoints miss, worst -186.5 ps, at `clk_half_out` |
| router violations | 8: 3 M4 shorts between an SRAM and a net at its pins, 5 M5 shorts between two nets beside SRAM pin edges |
| opens, wires outside the die | none |
| cell area (no fill, decap or tap) | 9,220.7 um2 |
| SRAM area | 4,309.2 um2 |
| utilization (cells, taps and SRAMs over the core) | 59.6% of 22,910.4 um2 |
| signal wire, vias | 346,033 um, 727,829 |
| power, `signoff` workload | 32.4 mW, 18.4 of it in the SRAMs |

`signoff`'s verdict was FAIL on `routing`, `slack`, `electrical` and
`constrained`, with `equiv`, `placement`, `macros`, `grid`, `power`, `ir`,
`rtl`, `clocks`, `sdc`, `crossings`, `structure`, `size`, `parasitics` and
`corners` passed:

```
fail setup/func/SS: -0.008181 ns (at least 0), s3_acc_q[1]$_SDFF_PN0_/QN to lane[2].u_lane.acc_q[219]$_SDFFE_PN0P_/D; 27 of 15512 endpoints miss, by 0.08109 ns in all
fail hold/func/FF: -0.000617 ns (at least 0), lane[5].u_lane.ram_addr_q[7]$_SDFFE_PN0P_/QN to lane[5].u_lane.u_regfile/addr_in[7]; 1 of 15512 endpoints miss, by 0.000617 ns in all
fail setup/shift/SS: -0.137 ns (at least 0), res_ready to u_result.res_data[23]$_SDFFE_PN0P_/D; 32 of 15512 endpoints miss, by 2.573 ns in all
fail hold/shift/FF: -0.006718 ns (at least 0), scan_in[6] to lane[2].u_lane.ram_addr_q[0]$_SDFFE_PN0P_/SI; 2 of 15512 endpoints miss, by 0.007335 ns in all
fail output_hold/shift/FF: -0.18648 ns (at least 0), scan_clk to clk_half_out; 3 of 83 endpoints miss, by 0.3031 ns in all
fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], scan_in[11], scan_in[13], scan_in[1] and 11 more
fail endpoints/func: 4 endpoints are unconstrained: scan_out[20], scan_out[21], scan_out[22], scan_out[23]
fail shorts: 5 shorts: net17099 to net17116 on M5 at 10.428 34.664 um, net16061 to net16062 on M5 at 10.428 116.867 um, ...
```

What each failure is:

- Functional setup at the slow corner misses by 8.2 ps on the lanes'
  accumulators, where the flow's own view after global routing ended at
  -20.1 ps. Functional hold misses by 0.6 ps at one SRAM address input at the
  fast corner.
- In shift mode the worst register miss is on the hop from the scan input
  port `scan_in[6]` to its first flop, at the fast corner only. The output
  hold miss at `clk_half_out` is the test-mode SDC issue that the README
  lists. The shift-mode setup miss from `res_ready` is on a functional input
  that the test-mode SDC holds with a 4 ns input delay (40% of the shift
  period) and times on the shift clock; it was not looked into further.
- The port-buffer and unconstrained-endpoint failures are the unbuffered scan
  ports and the four spare scan outputs, listed in the README.
- The eight router violations sit within 20 nm of the SRAMs' M4 pin edges,
  in the left MY column (x = 10.4 um and 33.3 um) and the right R0 columns
  (x = 121.7 um and 145.0 um): the shorts at fakeram7 pins that the reduced
  block's router could not clear either. Detailed routing stops after 16
  iterations; the count was 8 from the eighth iteration (`7th`) on.

## Stage times

The start's stages are shared by every branch. The tree and global routing
ran beside the other two branches (previous run records).

| stage | time |
|---|---|
| synthesis, floorplan, global placement (start) | 312 s, 157 s, 392 s |
| stock stitch (`execute_dft_plan`, two partitions) | 34 s |
| resizing, detailed placement | 70 s, 80 s |
| clock tree with its repair | 7,840 s (2.2 h) |
| global routing with its repair | 17,833 s (5.0 h) |
| detailed routing, 12 threads, 16 iterations, 24.2 GB peak | 5,483 s (1.5 h) |
| fill, final report, GDS | 432 s |

```
[INFO DRT-0199]   Number of violations = 21953.      (first iteration)
[INFO DRT-0199]   Number of violations = 2798.       (second)
[INFO DRT-0199]   Number of violations = 8.          (16th)
Elapsed time: 1:30:45[h:]min:sec. CPU time: user 52335.47 sys 1168.14 (982%). Peak memory: 24164180KB.
```

Not run: `signoff`'s other groups (function, decks and the release bars),
which the block's judging does not call for at this step.

Placement of the final database, scan flops coloured by the block's
partitions:

![stock branch, final placement](2026-12-22-vector-unit-stock-routed.png)
