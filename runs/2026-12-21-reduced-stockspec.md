# Reduced vector unit: wire length against the stock stitcher on its own chains

Both branches ran from one reduced start (LANES=2) in a work folder of their
own (`build/stockspec/vector_unit_reduced`), at commit `0737370` with the
sources of that time: the stock branch (`execute_dft_plan` once per
partition), and the `stockspec` branch, which runs `hodden stitch` and
`restitch` on the chains that the stock branch realized (10 chains, one
partition for each stock partition, clock and edge, MAXBITS at the stock
`-max_length`), then the same stock steps to the final database. That start
predates the commit that keeps the clock divider out of scan, so it has 3,268
scan flops.

`tools/scanlength` on each final database, in a fresh process, with the
traced `stockspec.toml` as the specification for both:

```
stock:     routed scan 5864.945 um, scan enable 3454.623 um, Manhattan estimate 6767.987 um
           1613 scan-only nets, 3268 shared nets, 4881 scan loads, 78 scan enable nets
stockspec: routed scan 4737.818 um, scan enable 3426.108 um, Manhattan estimate 5626.663 um
           1662 scan-only nets, 3268 shared nets, 4930 scan loads, 78 scan enable nets
```

| figure (um) | stock | stockspec | ratio |
|---|---|---|---|
| Manhattan, detailed placement | 5,378.1 | 4,139.5 | 0.770 |
| routed scan length, final | 5,864.9 | 4,737.8 | 0.808 |
| Manhattan, final | 6,768.0 | 5,626.7 | 0.831 |
| scan enable tree, routed | 3,454.6 | 3,426.1 | 0.992 |

The routed scan length is 19.2% below the stock branch's on the same start
and chains, on the reduced block. The chain checker passes the `stockspec`
final database (`CHAINCHECK PASS`, 10 chains, 3,268 flops, no latch, since
each partition is one domain). Stitch took 61 s and restitch 55 s; detailed
routing took 132 and 141 minutes on 4 cores.

The first measurement used the block's own
specification for the stock branch, whose chains end on ports that it does
not list, so the last hop of those chains counted as functional and 431 um
of the stock estimate went missing. `make measure` now passes the traced
specification for both.

Not run: the shift test and `signoff` on either final database, and the
full-size branch. The full-size run needs the pattern lookup fix of the
commit that adds this record: with 7,503 exact names, partition assignment
would have taken about two hours a pass.

## Sign-off of the `stockspec` final database

`signoff run signoff/vector_unit.toml -D branch=stockspec -D work=stockspec/vector_unit_reduced
--only timing,layout,logic` was run later, at commit `a8321c3`, in 7 minutes.
Equivalence (`equiv`), placement, the grid, macros, parasitics, clocks and the
SDC passed. The RTL, bench and workload are the full size, so `rtl`, `power`
and `ir` fail on a reduced database by construction. The other findings:

```
FAIL  structure    unread_input: scan_in[15] ... (14); undriven: scan_out[15] ... (14)
FAIL  crossings    core_rst_n and half_rst_n to their reset synchronizers, not listed
FAIL  electrical   port_buffers: 20 ports meet logic with no buffer or pad between
FAIL  slack        hold/func/FF: -0.0358 ns, div2_q/QN to cmd_fifo_q[55]/SI
                   setup/shift/SS: -0.1996 ns, scan_in[12] to u_result.stage_data_q[56]/SI
                   output_hold/shift/SS: -0.2508 ns, scan_clk to clk_half_out
FAIL  constrained  endpoints/func: 14 unconstrained: scan_out[15] ...
FAIL  routing      2 shorts at fakeram7 pins (M4, M5)
```

The 14 scan ports that the reduced chains leave unused are open, so they are
unread, undriven and unconstrained. The reset crossings are now listed in
the block's `signoff` configuration. The hold miss comes from the divider as
a scan flop, which this start still had. The scan ports have no buffer in
either branch, and `clk_half_out` is timed in shift mode as an output that
the tester holds (README, known issues). The shift-mode setup miss at
`scan_in[12]` is on a chain whose first flop is a half-rate flop, which shift
mode clocks on the falling edge of `scan_clk` (5 ns). The input delay takes
4 ns of that, and the flow's hold repair, working on the two-corner view of
that time, had put 15 buffers and delay cells (750 ps at the slow corner) on
the input.

Placement of the `stockspec` final database, scan flops coloured by the
block's partitions:

![placement](2026-12-21-reduced-stockspec.png)
