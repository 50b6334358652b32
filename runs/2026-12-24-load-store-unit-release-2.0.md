# Load-store unit: release run at 1240 ps

`make full-load_store_unit` of commit `861380a` from a fresh clone into an
empty build folder, then the same target again in that clone at commit
`363c8f4`, whose chain checker looks for synchronizer first stages. At
`363c8f4` every stage was up to date by its content stamps, the start
matched the new record and only the judging ran again. Both runs ended
`BARS MET` with `full: branches status 0, judging status 0` and exit 0.

The first full-size run (`runs/2026-12-24-load-store-unit-full.md`, 1190
ps) missed functional output setup at sign-off on the stock branch by 22.0
ps and failed `power` on every branch. The core clock was derived again
from that run's own costs (Load-store unit, Clock period), and the bench got
a power run at the signed-off bus period. This run's start is new:
`3_3_place_gp.odb` 42e82423..., the netlist unchanged (db75b3b5...), both in
`tests/cases/load_store_unit/start.sha256`.

The start took 3 minutes and the three branches 32 minutes more, with
detailed routing one branch at a time (7 to 10 minutes, 8.2 to 9.9 GB at
its peak). The lock was shared with the vector unit's drop run on the same
machine, so no two detailed routes ran at once. Each hodden pass took 13 to
14 s.

```
scan length        stock 4351.189 um, stockspec 2843.057 um, cut 34.66% (at least 10%), margin +24.66%  met
setup/func/SS      stock 0.029598 ns with 0 failing by 0 ns, tool 0.011460 ns with 0 failing by 0 ns, margin +0.011460 ns, +0 endpoints, +0 ns  met
hold/func/FF       stock 0.013392 ns with 0 failing by 0 ns, tool 0.013154 ns with 0 failing by 0 ns, margin +0.013154 ns, +0 endpoints, +0 ns  met
cell area          stock 2235.347 um2, tool 2235.493 um2, added +0.01% (at most 2%), margin +1.99%  met
max slew tool      stock 0 pins over, worst _30771_/A2 0.2528 ns (at most 0.32) in slew/func/SS; tool 0 pins over, worst _27005_/C 0.2895 ns (at most 0.32) in slew/func/SS, 6 items  met
chains tool        CHAINCHECK PASS, 8 chains, 0 faults  met
shift hold tool    hold/shift/FF 0.003022 ns (at least 0), u_req_fifo.rd_gray_q[2]$_SDFFE_PN0P_/QN to u_req_fifo.u_rd_ptr_sync.meta_q[2]$_SDFF_PN0_/D; output_hold/shift/FF 0.022288 ns (at least 0), u_bus_if.bus_status[2]$_SDFF_PN0_/QN to bus_status[2]  met
BARS MET
```

The chain checker found `127 synchronizer first stages among 2437 scan
flops, 0 undecided, functional master clocks bus_clk, clk` on both hodden
branches, and passed them. `make -C tests/tools lsu-sync-last` on this
run's tool branch moved one first stage to the end of chain `c6` and the
checker failed the copy with the one fault
`[first-stage] chain c6: ends on synchronizer first stage u_rsp_fifo.u_wr_ptr_sync.meta_q\[0\]$_SDFF_PN0_`.

| figure | stock | tool | stock specification |
|---|---|---|---|
| routed scan length | 4,351.2 um | 2,969.4 um | 2,843.1 um (34.7% below stock) |
| Manhattan scan length | 4,968.1 um | 3,614.8 um | 3,482.8 um |
| functional setup, slow corner | +29.6 ps | +11.5 ps, no borrow | +15.8 ps, no borrow |
| functional hold, fast corner | +13.4 ps | +13.2 ps | |
| shift hold, fast corner | | +3.0 ps register, +22.3 ps output | +3.4 ps, +20.7 ps |
| cell area | 2,235.3 um2 | +0.01% | -0.12% |
| utilization after fill | 65.4% | 65.4% | 65.4% |
| power, typical corner | 4.54 mW | 4.54 mW | 4.53 mW |
| chains | stock stitcher 4 + 4 | 8, chain checker PASS, 698 shift cycles | 8, PASS, 698 shift cycles |
| sign-off (`--only timing,layout,logic`) | PARTIAL, 18 passed | PARTIAL, 18 passed | PARTIAL, 18 passed |

The placed limit at 1240 ps is 1158.2 ps with +57.8 ps of slack at
`rsp_data[25]`. The stock branch's global-route repair found 29 setup
endpoints under 0 where the 1190 ps run found 328, and sign-off's output
setup, the miss of the first run, passes on every branch. No branch fails
a sign-off check, so the block has no `signoff/pending` row. The hold
repair of the tool branch found no scan endpoint under its margin (worst
+13.2 ps at the fast corner in its own view), and added no cell. The
picture is the tool branch's final database, core partition blue, bus
partition orange.

Review row 21 restated this block's budget from the vector unit's cells a
flop. The block synthesized to 16,725 cells, 0.24 of the vector unit's
70,896, and its detailed route peaked at 9.9 GB, where that row expected
about 13.

## Whole sign-off of the tool branch

`signoff run signoff/load_store_unit.toml -D branch=tool --record` at
`363c8f4`, with no pending row for the block, passed every check and wrote
the block's figures to `runs/signoff.csv`:

```
PASS  crossings    7 of 7 items passed, 67 s
PASS  lvs          7 of 7 items passed, 80 s
PASS  clocks       13 of 13 items passed, 150 s
PASS  gatesim      6 of 6 items passed, 178 s
PASS  power        4 of 4 items passed, 210 s
PASS  ir           2 of 2 items passed, 244 s
PASS  mutants      2 of 2 items passed, 263 s
PASS  drc          3 of 3 items passed, 272 s
N/A   record       13 figures were written to runs/signoff.csv, not compared
SIGNOFF PASS load_store_unit-tool: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
```

A second whole run without `--record`, on the same database, compared
them and passed as well:

```
PASS  record       15 of 15 items passed, 0 s
SIGNOFF PASS load_store_unit-tool: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
```

## Run again at `fedbe91`

`make full-load_store_unit` of commit `fedbe91` (hold repair's ECO route
allowed into the router's repair iterations) from another fresh clone into
another empty build folder, started at 08:21:45 and ended at 09:06:13 (44
minutes, beside the vector unit's drop run). The start matched the record,
and the three branches' `6_final.odb` and `6_final.v` came out byte for
byte as in the run above (sha256 `dcc002ba...`, `ecce3b50...` and
`80d924d6...` for stock, tool and stock specification). Each hold repair
again found no scan endpoint under its margin and added no cell (34 and 36
s). `make bars` printed the same lines as above and ended `BARS MET`, with
`full: branches status 0, judging status 0`; the picture is the same file.

The whole `signoff run signoff/load_store_unit.toml -D branch=tool` on that
run's tool branch, without `--record`, compared the recorded figures and
passed:

```
PASS  record       15 of 15 items passed, 0 s
SIGNOFF PASS load_store_unit-tool: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
```

## Not done or not checked

- The stock branch's and the stock specification branch's whole sign-off
  was not run.
- Shift-mode hold on the crossing paths is left to sign-off, which passed
  it at +3.0 ps; the flow repairs no hold there.
