# Clock rule markers in the hold repair's ECO route

A fresh detailed-routing session on a routed block reports spacing
violations on the clock nets that have a non-default rule (NDR), before any
edit. Release 2.0's `repair-hold` took every rule off for its route because
of them. We found the cause on the tiny block and confirmed it once at full
size, and the pass now routes with the rules in force.

## Cause

The tree stage gives the upper clock nets rules `CTS_NDR_*` with the LEF width
and twice the LEF spacing (M1 to M3 0.036 um against 0.018 um). The flow's
router tapers a ruled net near its pins, routing it there at the LEF width
and spacing, and writes those paths into the database without the rule. The
router's reader skips the rule of each path, so a new session takes every
wire of a rule net as ruled and untapered. Its workers check a rule's
spacing on every untapered shape, and the pin stubs, at 0.025 um from a rail
or another pin, become violations. The router's checker never sees them,
because it checks no non-default spacing at all while the router tapers
rule nets (`checkNDRs = getDRWorker() || !AUTO_TAPER_NDR_NETS` in the
router's metal spacing check). None of the three causes put forward was
alone right: the markers are the flow's own route read back (a), at the
pins (c), and the rules themselves are carried over unchanged (not b).

The earlier finding that the same 44 markers came with every rule set to
NULL was an artefact of its probe. It called `drt::check_drc` before
clearing the rules, and the router keeps the design that it read at its
first command, so the cleared rules never reached `detailed_route`. In a
fresh process with the rules cleared first, the route reports none.

A typical marker and the shapes under it (tiny block, `5_route.odb`):

```
violation type: Metal Spacing
	srcs: net:VDD net:clknet_0_clk_div_n
	bbox = (16.4520, 5.0960) - (16.4700, 5.1210) on Layer M1
clknet_0_clk_div_n M1 16452 5074 16470 5096   path without rule (via at the buffer pin)
clknet_0_clk_div_n M4 16368 5088 16401 5112   path with CTS_NDR_3
```

The via's M1 box ends at y = 5.096 um and the VDD rail starts at 5.121 um,
0.025 um away, which is above the LEF's 0.018 um and below the rule's
0.036 um.

| check | tiny block (`5_route.odb`) | vector unit drop, stock specification (`5_route.unrepaired.odb`) |
|---|---|---|
| rules and rule nets | 4 rules, 12 nets | 5 rules, 37 nets |
| rules in `4_cts`, `5_1_grt`, `5_route`, `6_final` | identical | not compared |
| rule net shapes on paths without the rule | M1 31 of 31, M2 72 of 80, M3 26 of 66, none on M4 and up | M1 92 of 92, M2 209 of 254, M3 78 of 263, none on M4 and up |
| fresh route, iteration 0, rules in force | 44 (M1 39, M2 5) | 143 (M1 89, M2 54), 33 of the 37 nets |
| markers on shapes without the rule, or at a pin | 44 of 44 | 143 of 143 |
| markers touching a ruled path | 0 | 0 |
| fresh route, every rule cleared first | 0 | not run |
| `drt::check_drc` on the same database | 8 (M2, on `_194_` and `_201_`), none on a rule net | 845 in nine tiles, none on a rule net, none equal to a route marker, 49 on unruled clock leaf nets |
| wire geometry after iteration 0 | unchanged | unchanged but for the rule on each path |

We did not have the 193 markers and 39 checker markers of the earlier note
at hand. This drop database gave 143 on its 37 rule nets.

## What a plain route does with the rules in force

On the tiny block with no edit, iterations 0 to 2 keep 44 markers and change
nothing, because the router runs them in its incremental mode, which never
rips up a net that already has wires. Iteration 3 rips up the nets of each
marker:

```
[INFO DRT-0195] Start 2nd optimization iteration.
[INFO DRT-0199]   Number of violations = 44.
[INFO DRT-0195] Start 3rd guides tiles iteration.
[INFO DRT-0199]   Number of violations = 4.
[INFO DRT-0195] Start 5th stubborn tiles iteration.
[INFO DRT-0199]   Number of violations = 0.
```

That route moved 13 nets, 7 of them rule nets (`clk_core_regs`, `clk_div_n`,
`clknet_0_clk_core_regs`, `clknet_0_clk_div_n`, `clknet_0_clk_gated`,
`delaynet_1_core_clk`, `delaynet_3_core_clk`), so a plain route with the
rules on cannot keep the clock nets in place. The router also writes every
net back, and an untouched rule net then has its rule on every path
(`clk_core` 17 ruled and 17 unruled shapes before, 34 ruled after, same
rectangles).

## Fix

`repair-hold` now steps the router (`detailed_route -single_step_dr` and
`drt::step_dr`) through the costs of its own iterations, but in the
incremental rip-up mode for every step. Only the pass's nets are routed and
ripped up, the clock rules stay in force, and the steps end once no marker
touches a net of the pass or an added cell. If some remain after the last
step, the round is routed again in a new session with the rules off and a
rule of the pass's own, `hodden_hold_spacing`, on its nets. After the route
the pass compares every net's rectangles with those before it, names each
rule net that changed and checks its new rectangles against every other
net's wires at the rule's spacing.

On the tiny block we ran the ECO step of the repair's round 1 on one
database and change list with the release 2.0 script and with the new one,
and the whole pass through `tests/cases/tiny/repair_hold.sh`:

| tiny block, round 1 of the repair | before (rules off) | now (rules in force) |
|---|---|---|
| router iterations or steps | 2 | 2 |
| violations after the route | 5, then 0 | 62, then 57 |
| of them on the pass's nets or cells | 0 | 0 (53 on rule nets, supply nets and cells alone) |
| rule nets rerouted | not checked | 0 |
| other nets rerouted | 0 (by wire count) | 0 (by geometry) |
| router CPU time, routing iterations | 20 + 19 s | 44 + 48 s |
| edits and ECO route | 26.6 s | 49.6 s |
| whole pass, `repair_hold.sh` | not rerun | `ECO route 49 s of the pass's 60 s`, PASS |
| rule spacing tool on the result | not run | `RULE SPACING PASS`, 0 pairs under spacing |

The 57 violations left are exactly those of a fresh route of the same
database with no edit (57 of 57 equal in type, sources and box).

The own-rule route, forced on the same round, gave 0 violations and moved no
rule net and no other net. The pass's spacing check failed on a copy in
which `clknet_0_clk_div_n` gained an M4 wire 0.030 um from `_016_`
(`spacing check failed, _016_ at 0.0300 um on M4 against 0.0480 um`), failed
at 0.047 um and passed at 0.048 um.

## Full size

We ran the pass once at full size on a copy of the drop's stock
specification input (`5_route.unrepaired.odb`), with 12 threads under the
detailed-routing lock, against its release 2.0 run on the same input. The
repair is the same (3 endpoints, 5 cells, 8 nets routed again).

```
hodden repair-hold: rules kept in force on 37 nets for the route, 2 router steps
hodden repair-hold: 0 rule nets rerouted, 0 of them inside their rule's spacing
hodden repair-hold: 134 routing violations after the ECO route, 0 on edited nets or cells
hodden repair-hold: 129 routing violations on rule nets, supply nets and cells alone
hodden repair-hold: 0 other nets rerouted
hodden repair-hold: ECO route 882 s of the pass's 1151 s
```

| vector unit drop, stock specification | release 2.0 (rules off) | now (rules in force) |
|---|---|---|
| pin access | 107 s (20:57 CPU) | 134 s (25:31 CPU) |
| iteration or step 0 | 230 s (38:57 CPU), 0 violations | 299 s (51:50 CPU), 134 |
| step 1 | none | 342 s (60:39 CPU), 134, 0 on the pass's nets |
| peak memory of the route | 21.3 GB | 24.3 GB |
| edits and ECO route | 378 s | 882 s |
| whole pass | 595 s | 1151 s |
| exit status | 0 | 0 |
| rule spacing tool, before against after | not run | 37 rule nets kept, 0 changed, 8 ordinary nets changed, 0 pairs under spacing, `RULE SPACING PASS` |

All 134 violations left are among the 143 of the fresh route with no edit,
equal in type, sources and box. The rule nets' spacing costs the route about
a third more CPU time per step, and the stepped route cannot stop after
step 0, because the read-back markers are still there and its markers are
only written from step 1 on. The machine carried other runs in both cases,
so the wall times compare only roughly.

### Routing only the changed nets

The installed router has no option that limits `detailed_route` to a region
or to named nets (only `drt::check_drc` takes a box), and the pass already
global-routes the changed nets alone between `global_route
-start_incremental` and `-end_incremental`. The stepped route above is the
router's own way of routing only the changed nets. Each step leaves every
other net alone but still visits the whole die, so it is the 882 s kept
here. We also tried `-no_pin_access` on the tiny block, to save the pin
access (134 s at full size). The new delay cells then have no access points
and the router stops (`[ERROR DRT-0218] Guide is not connected to design for
net _054_`), so it was not tried at full size and is not used.

## Not done or not checked

- `drt::check_drc` over the whole die, run in the same session after the
  fresh full-size route, was killed by the kernel at 40 GB. It was run again
  in a session of its own, in nine tiles (`-box`), so a marker across a tile
  edge may be missed or split.
- The fallback to the pass's own rule was run on the tiny block's ECO step
  directly and its selection was exercised with stand-in steps, but no pass
  has yet needed it.
- The router tapers the pass's nets near their own pins in the own-rule
  route, so there a new wire can lie at the LEF spacing beside a clock wire.
  In the stepped route the pass's nets have no rule, and the clock rules'
  spacing is kept from every clock shape, its pin stubs included.
- The pass's spacing check of a rerouted rule net looks only at other nets'
  signal wiring, not at power rails, pins or obstructions.
- The walkthrough of the tiny block in the user guide was not rerun.
