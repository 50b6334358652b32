# Vector unit, full size: the stock specification branch routed

The stock specification branch is hodden run from the same start as the
stock branch, with the specification that the stock branch realized (its 20
chains, their ports and lengths, traced from `report_dft_plan`). It is the
branch that the routed scan length bar is judged on.

It went on from its global route (run record of the full-size global routes)
into detailed routing and the final stage with the flow of commit `fab3cfe`:
`make stockspec` in `tests/cases/vector_unit`, after the stock branch's
detailed route, on the start of commit `f843b44` (core clock 1600 ps).
Detailed routing first ran `flow/sram_pin_tracks.tcl`, which made the same
SRAM moves as in the stock branch. The routed scan length of both final
databases was then measured with `tools/scanlength` in a fresh openroad
process each (`make measure`).

## Figures

| figure | stock | stock specification |
|---|---|---|
| chains | 20 | 20, same ports and lengths |
| routed scan length | 18,910.7 um | 13,404.9 um, 29.1% below stock |
| scan-only nets, measured in full | 3,725 | 3,692 |
| scan enable, apart | 8,090.3 um | 8,101.4 um |
| Manhattan scan estimate, final placement | 20,927.5 um | 15,340.2 um |
| global routing with its repair | 297 min | 243 min |
| detailed routing, 12 threads | 5,483 s, 24.2 GB peak | 6,389 s, 23.9 GB peak |
| router violations, first iteration / last | 21,953 / 8 | 22,261 / 8 (8 from the seventh iteration on) |
| fill, final report, GDS | 432 s | 374 s |

The routed scan length is the plan's measure (Measurement section of the
architecture): the branches of shared nets from their drivers to scan loads,
scan-only nets in full, and the scan enable tree apart. On the same start
and chains, the stitcher's order routes 5,505.8 um shorter than
`execute_dft_plan`'s, which meets the bar of at least 10% below the stock
stitcher at full size. The Manhattan estimates differ by 26.7%, close to the
routed figure.

## Not run

The stage databases of this run were lost with the machine before its
judging ran, so this branch has no `signoff` run, no final chain checker run
and no shift test on its final netlist. Its timing, DRC and the independent
checks of its chains at the final stage are open. At detailed placement the
same stitcher on the same start passed the chain checker and the shift test
(run record of the placed branches). The tool logs behind the figures above
were lost with the databases; the figures were read from them before the
loss.

Placement of the final database, scan flops coloured by the block's
partitions:

![stock specification branch, final placement](2026-12-22-vector-unit-stockspec-routed.png)
