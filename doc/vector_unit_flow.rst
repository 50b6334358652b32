Vector unit flow
================

The vector unit goes through ORFS on the asap7 platform as far as global
placement (``3_3_place_gp.odb``). That database is the start, and every branch
of the scan comparison forks from it: the stock baseline, the tool and the
tool on the stock's own chain specification. The settings are in
``tests/cases/vector_unit/flow/config.mk``, and everything runs from
``tests/cases/vector_unit/Makefile``, which sets the block's own files and
includes the flow that every block shares (``flow/block.mk``, described in
Block flow).

Settings
--------

======================== ================================== =========================================
stage                    setting                            value
======================== ================================== =========================================
synthesis                ``ASAP7_USE_VT``                   LVT RVT SLVT (LVT first, so flops and
                                                            clock buffers are LVT)
synthesis                ``CORNER``                         WC
synthesis                ``ADDER_MAP_FILE``, ``SYNTH_ARGS`` empty, ``-noabc``
synthesis                ``ABC_CLOCK_PERIOD_IN_PS``         1400
synthesis                ``DONT_USE_CELLS``                 the platform's list, ``DFFHQx4*`` and
                                                            ``DFFLQx4*`` (on make's command line)
all                      ``CORNERS``                        slow (WC lists) and fast (BC lists), each
                                                            with both SRAM views
floorplan                ``CORE_UTILIZATION``               61
floorplan                ``FOOTPRINT_TCL``                  ``pins.tcl``, the pin plan
floorplan                ``MACRO_PLACEMENT_TCL``            ``macros.tcl``
floorplan                ``POST_FLOORPLAN_TCL``             ``scan_ready.tcl``
placement                ``PLACE_DENSITY``                  0.68
placement                ``POST_GLOBAL_PLACE_TCL``          ``protect_cells.tcl``
clock tree               ``CTS_BUF_LIST``                   BUFx12_ASAP7_75t_L
clock tree               ``SKIP_CTS_REPAIR_TIMING``         1, with the repair in ``post_cts.tcl``
repair                   ``HOLD_SLACK_MARGIN``              15 ps
reports                  ``SKIP_REPORT_METRICS``            1
======================== ================================== =========================================

The reasons, briefly:

- The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass are known to give
  slow arithmetic on ASAP7 at this size, so both are off.
- Yosys maps flops to ``DFFHQx4`` unless barred, and it has no scan twin.
  The platform assigns ``DONT_USE_CELLS`` after the design config is read, so
  the list goes on make's command line. ``DFFLQx4`` is barred for the same
  reason.
- The flow's repair steps time every corner that ``CORNERS`` names. The
  fakeram7 views are typical only, so the same file serves both corners and
  the SDC derates the SRAM cells by 10% instead of 5%.
- The repair after the tree runs once the SDC has been read again with the
  tree in place, so that the port delays count from the mean clock arrival.
  The ORFS stage has no SDC file by then, so the config passes the path as
  ``BLOCK_SDC``.
- ``SKIP_REPORT_METRICS`` is set because ``test_mode`` selects the clock ahead
  of the reference pin of the port delays, and ``report_checks -from`` then
  does not end.

Clock period
------------

The first placed run used a 1400 ps core clock. At global placement, with
ideal clocks and placement parasitics, it gave:

============================== ==================
figure (slow corner)           value
============================== ==================
core clock minimum period      1617 ps
worst setup slack at 1400 ps   -217 ps
half-rate clock minimum period 1813 ps (of 2800)
total negative slack           -276 ns
============================== ==================

The worst path runs from ``s3_acc_q`` through the accumulator read mux, the
16 by 16 multiplier and the adder into ``lane[l].u_lane.acc_q``. We set the
core clock to 1600 ps, 1% under that limit, and the half-rate clock follows
at 3200 ps. Synthesis keeps mapping for 1400 ps (``ABC_CLOCK_PERIOD_IN_PS``),
so the netlist is the one whose limit was measured.

The start itself, at 1600 ps and with the smaller core below, gave these
figures at global placement:

============================== =====================
figure (slow corner)           value
============================== =====================
instances                      69,535 (7,503 flops)
cell and SRAM area             12,964 um2, 57% of the core
core clock minimum period      1666 ps
worst setup slack at 1600 ps   -66 ps
total negative slack           -22 ns
============================== =====================

The placer packed the smaller core harder, so the limit moved up by 49 ps.
The repair steps after placement had those 66 ps to close.

All three full-size branches reached routing on that start, but its repairs
ground on. The stock branch's repair after the tree took 2.2 hours and its
repair at global routing 4.7 hours, and the tool branch's global-route repair
had not ended after 2.6 hours in one attempt (run records of the stock branch
through the tree, of the full-size global routes and of the stock branch
routed). The stock branch met setup in the flow's view after the tree and
began its global-route repair at -73.5 ps, so global-route parasitics cost
the worst paths about 74 ps against the placement view. A branch then takes
about nine hours from synthesis to its final database, longer than one run
window.

The core clock was therefore set to 1750 ps: the start's placed limit of
1666 ps plus those 74 ps, rounded up to 10 ps. Nothing else in the start
changed. At 1750 ps the start's placed limit came out at 1725 ps, and the
stock branch, which met setup in the flow's view, missed it at sign-off by
7.3 ps at the slow corner (run record of the branches at 1750 ps). The runs
at 1600 and 1750 ps stay in ``runs/`` with the starts they came from.

The core was then made smaller (Floorplan, below). With the clock still at
1750 ps, the denser start gave these figures at global placement:

============================== =====================
figure (slow corner)           value
============================== =====================
instances                      66,214 (7,503 flops)
cell and SRAM area             12,707 um2, 61% of the core
core clock minimum period      1727 ps
half-rate clock minimum period 1844 ps (of 3500)
worst setup slack at 1750 ps   +23 ps
============================== =====================

The core clock is now 1810 ps: the placed limit of 1727 ps plus the 74 ps
that global-route parasitics cost, rounded up to 10 ps. By the same rule the
start at 1750 ps was 49 ps short (1725 + 74 = 1799), its repairs closed that
in the flow's view, and the stock branch still ended 7.3 ps short at
sign-off. At 1810 ps the rule leaves 9 ps. The half-rate clock follows at
3620 ps, and synthesis still maps for 1400 ps.

At 1810 ps the start's placed limit rose to 1760 ps (+50 ps of slack), as
it has risen with every period the placer was given, and the stock branch
met setup at sign-off by 16.6 ps at the slow corner (run record of the
branches at 1810 ps).

Those figures are the earlier netlist's. The present RTL, with its reset
clears (vector unit document, Resets), has 66,471 instances (7,507 flops)
and 12,785 um2 (61%) at global placement, and its start, the one that
``start.sha256`` records, gives a placed limit of 1774 ps at 1810 ps
(+36.4 ps, on the same worst path into ``lane[l].u_lane.acc_q``), and the
half-rate clock's limit is 1745 ps of 3620 (``make placed-timing`` at
``72f611c``). By the rule above that is 38 ps short
(1774 + 74 = 1848). The clock stays at 1810 ps; what the repairs and
sign-off made of it is in the run record of the reset change.

Floorplan
---------

The core size follows from the synthesized area of 12,541 um2, SRAMs
included. In the first run, ``CORE_UTILIZATION`` = 50 gave a core of about
25,080 um2 and 52% utilization after global placement, the scan swap and the
placer's buffering having added 5%. ``CORE_UTILIZATION`` = 55 then gave a core
of 22,910 um2, sized for 12% more growth after placement, but the branches at
1750 ps grew far less. From 12,692 um2 at global placement (55.4%) the stock
branch ended at 58.5%, about 13,400 um2, so the tree, repair and routing
added about 5.6%, and the tool branch came out the same.

We size the core for that measured growth. A final 65% of about 13,400 um2
needs a core of 20,600 um2, so ``CORE_UTILIZATION`` is 61 (12,600 / 20,650).
A denser core may cost a few more repair buffers, and 63% to 67% is the
accepted range. The core came out at 20,663 um2, and every branch ended at
64.7% to 64.8% (run record of the branches at 1810 ps). The core then stands about 143.7 um high, and each SRAM
column still holds three 42 um SRAMs with their 4 um gaps and margins (142 um
at least).

fakeram7 has every pin on its left edge, on M4, and blocks M1 to M4 only.
``macros.tcl`` stands the SRAMs in columns along the left edge, mirrored (MY),
and along the right edge as drawn (R0), so every pin faces the logic. Each
column holds three at this core height. The twelve SRAMs need four columns,
so an inner column follows each outer one behind a 14 um channel, which leaves
the outer pins room for the five or so hold buffers that each SRAM input
needs. The reduced configuration has one SRAM per column.

Each SRAM's 24 nm signal pins must sit where the router can reach them.
``macros.tcl`` moves each SRAM from its column slot inward by whole sites
until no M3 or M5 track runs through a pin (an M3 or M5 track through the
pin stopped detailed routing with DRT-0255 at full size), and up by whole
rows until every pin's centre lies on an M4 track. The fakeram7 pins are
528 nm apart, eleven M4 pitches, so one pin on a track puts all of them
there. The row height (270 nm) and the M4 pitch (48 nm) meet every eighth
row, so the move is under 1.9 um up and 0.9 um inward. Until the start of
this change a hook moved the SRAMs by sites only, after the power grid and
global routing, and left the pins 6 to 42 nm off the M4 tracks.

The SRAM columns block M4 along the left and right edges, so ``pins.tcl``
places every port on the top or bottom edge (M5), which may pass over them:

- scan inputs along the bottom and scan outputs along the top, in the outer
  thirds, one slot for each port, the eight spare pairs included;
- the command port, clocks, resets, ``test_mode`` and ``scan_en`` in the
  middle third of the bottom edge;
- the result port and ``clk_half_out`` in the middle third of the top edge.

A port that the plan does not name stops the floorplan, so neither stitcher
can find an unplaced port.

Scan preparation
----------------

``flow/scan_ready.tcl``, shared with the load-store unit, runs after the floorplan and makes the netlist scan-ready:

- Every ``DFFHQN`` and ``DFFLQN`` flop is rebuilt as ``SDFH`` or ``SDFL`` of
  the same drive and Vt, under its own name. ``swapMaster`` cannot do it,
  because the scan masters have two more pins. The four reset synchronizer
  flops (``DFFASRHQNx1``) have an asynchronous clear, have no scan twin and
  stay as they are.
- SE goes to ``scan_en``. SI stays open, since a shared tie net would pull
  the flops together in global placement.
- A flop whose output reaches a clock pin through logic stays a plain flop.
  The only one is the divider ``div2_q``. The tree hook clocks it from the
  core tree's root, about 600 ps ahead of the core leaves, so a scan hop out
  of it failed shift hold by that much, and the flow's hold repair stalled
  on it in the first tool branch.
- Each ``scan_out`` port is taken off the tie that the RTL's constant became
  (a TIELO with a BUFx2 for each port), and the buffers and ties left idle are
  removed, so the stitchers find the ports open.
- The six crossing pointer flops listed in ``flow/dont_touch.txt`` are marked
  dont-touch.

Dont-touch flops needed workarounds in the stock flow:

- ``global_connect`` skips a dont-touch instance, so their supply pins are
  joined before the flag is set.
- The timing-driven placer rebuffers ``scan_en`` and stopped on the first
  dont-touch SE pin (RSZ-3006). These flops take the enable from a buffer of
  their own (``scan_en_dont_touch_buf``), whose output net is dont-touch too,
  so that ``remove_buffers`` keeps it.
- The tree builder moves every clock pin, which odb refuses on a dont-touch
  instance (ODB-0370), and hold repair stopped with RSZ-3009 on a violation at
  a dont-touch flop's D pin. ``pre_cts.tcl`` therefore lifts the flag for good.
  It holds through stitching, resizing, detailed placement and restitching,
  which is where the tools must respect it.

The flag alone kept nothing in place after the tree, so the start fixes
these flops, with every SRAM boundary register, where they are placed.
``protect_cells.tcl`` runs at the end of global placement
(``POST_GLOBAL_PLACE_TCL``). It finds the dont-touch flops and every flop
with an SRAM pin on its D or output net, looking through up to four buffers
or inverters, runs the detailed placer, keeps the legal place and
orientation of those flops, marks them FIRM and puts every other cell back
where global placement left it. The detailed placer, the tree builder's
legalization and the mirroring step leave FIRM cells alone, and no repair
step of the flow resizes a flop, so they keep place, orientation and master
to the final database in every branch. ``make bars`` compares them with the
start (``tools/frozen``). In the runs at 1750 ps, before this step, none of
the 515 moved or changed master after detailed placement, but 150 to 265
were mirrored after the tree.

Clock tree
----------

The stock tree needed six changes, all in ``pre_cts.tcl`` and
``post_cts.tcl``, and every branch gets them alike; the sixth, the flow's view
of the half-rate clock, has a section of its own below.

- SRAM clock pins are taken off the clock net before the tree, so that the
  builder gives the SRAMs no macro tree of their own, and each is hung on the
  leaf net of the nearest flop that shared its clock.
- The clock wires are estimated with M5's resistance instead of the
  platform's 51 ohm/um.
- The half-rate clock comes out of the divider and the inverting mux, so its
  registers were clocked about 320 ps after the core registers at the fast
  corner (620 ps as the flow's two-corner session saw it). Hold repair then
  ran out of buffers on the crossing paths and the half-rate chain ends
  (RSZ-0060 after 4,943 buffers on the reduced block). The divider now takes
  its clock from the root of the core tree, and a string of BUFx2 at that root
  delays the rest of the core tree.
- ``clk_half_out`` left from the mux output, one tree ahead of the registers
  behind it. Its buffer now takes the leaf of the half-rate register nearest
  the port.
- The repair after the tree may use the HB delay cells, which the platform
  bars with its ``*xp*`` pattern, and up to 40% more buffers instead of 20%.
  The shift hops, the clock crossing and the SRAM inputs need most of the hold
  padding, and at the default budget the reduced block ran out (RSZ-0060)
  with 88 ps still missing.

The flow's view of the half-rate clock
--------------------------------------

With both corners loaded, OpenSTA takes a generated clock's source path (the
clock port, the core mux, the divider, its inverter and the half-rate mux)
from the slow corner at the fast one too, and the tree below the mux from
neither corner alone. After the first full-size tree, that session clocked a
half-rate register 268 ps later at the fast corner than a session with the
fast corner alone did, and hold repair worked on about 5,000 hold
endpoints, most of them scan-in pins, for over an hour and a half without
getting through them (TNS from -79.6 to -56.1 ns after 2,290 buffers).
Sign-off loads one corner at a time and sees none of that lag.

The repair steps therefore see ``clk_half`` as a clock of its own on the mux
output (``post_cts.tcl`` reads a copy of the SDC with that one definition
changed, which ORFS writes into ``4_cts.sdc`` for the later stages). Its
source latency is set so that its mean arrival at the registers at the fast
corner equals the mean that a session with the fast corner alone measures
(``true_clock_means.tcl``, run as a subprocess for each corner). One SDC can
give a clock only one source latency, and the true one is about 400 ps at the
slow corner against about 200 at the fast one, so the view is right at the
fast corner, which binds hold, and puts the half-rate registers about 220 ps
early at the slow corner. The crossing paths had over 450 ps of setup slack
at the slow corner, so setup repair is not misled; at the slow corner the
view makes half-to-core hold look worse than it is, which costs a few
buffers, and core-to-half hold look better, which sign-off checks. Sign-off
reads the block's own SDC, where ``clk_half`` stays a generated clock.

The balance buffers at the core root stop once the half-rate tree is 50 ps
ahead of the core tree at the fast corner in that view. Thousands of
core-to-half paths are short, and the few half-to-core paths take the hold
buffers instead. In the trial on the stock branch's database the log read::

    post_cts: fast corner: half-rate tree 163 ps behind the core tree at sign-off, 178 ps in the flow view
    post_cts: slow corner: half-rate tree 346 ps behind the core tree at sign-off, 111 ps in the flow view
    post_cts: fast corner: half-rate tree -79 ps behind the core tree at sign-off, -66 ps in the flow view
    post_cts: slow corner: half-rate tree -92 ps behind the core tree at sign-off, -314 ps in the flow view
    post_cts: 24 balance buffers, half-rate tree 66 ps ahead at the fast corner

and before repair the worst hold slack in the flow's view was -68 ps at the
fast corner (a scan input port) against -259 ps with the generated clock.

Detailed routing
----------------

Detailed routing runs with ORFS's own settings, 64 iterations at most. A flat
full-size block took 20 GB in the first minutes of detailed routing, so the
branches of one work folder route one at a time (``--serial-stage``), with 12
cores each.

Up to the start at 1750 ps, every full-size branch ended with 8 or 9 shorts
at fakeram7 pin edges, which never cleared after the seventh iteration: two
nets on the M5 track just outside a pin, or an M4 wire end against the
SRAM's obstruction. The pins then lay 6 to 42 nm off the M4 tracks, and a
hook had moved the SRAMs after global routing, so the routing guides near
them were off as well. Detailed routing was stopped after 16 iterations to
save time. The pins now lie on their tracks from the floorplan on (above),
the hook is gone, and the cap with it.

Constraints
-----------

Times are in ps and capacitances in fF. ``flow/vector_unit.sdc`` is the
functional SDC that the flow reads, ``flow/func_mode.sdc`` adds the functional
case analysis for sign-off, and ``flow/test_mode.sdc`` is the shift mode.

========================== ========================= ======= ====================================
clock                      defined on                period  note
========================== ========================= ======= ====================================
``clk``                    port ``clk``              1810    uncertainty 30 setup, 10 hold
``clk_half``               ``u_clkmux_half/Y``       3620    divide by 2 of ``clk``, same
                                                             uncertainty
``clk_half_out``           port ``clk_half_out``     3620    forwarded, times the result port
``scan_clk``               port ``scan_clk``         10000   shift mode only
``clk_half_out_shift``     port ``clk_half_out``     10000   shift mode only, the shift clock
                                                             forwarded through the half-rate mux
========================== ========================= ======= ====================================

The half-rate clock is created on the mux output rather than on the divider,
because the tree builder crashes on a generated clock at a divider's own
output. Its rising edges are rising edges of ``clk`` whether or not the mux
inverts, so no ``-invert`` is needed.

========================== ================ ========================= ========================
ports                      clock            input delay (max / min)   output delay (max / min)
========================== ================ ========================= ========================
command port (``cmd_*``,   ``clk`` at       40% / 0                   40% / 0
``core_status``)           mean arrival
result port (``res_*``,    ``clk_half_out`` 40% / 0                   40% / 0
``half_status``)           (sign-off),
                           ``clk_half`` at
                           mean arrival
                           (flow)
scan ports                 ``clk`` at       10% / 0                   10% / 0
                           mean arrival
========================== ================ ========================= ========================

The result port is timed against the forwarded clock only where
``SIGNOFF_MODE`` is set. In the flow's two-corner session the forwarded clock,
a generated clock on a generated clock, came out about 400 ps late at the
fast corner, and hold repair would have padded every result output. The flow
gets the same budget against the half-rate registers' mean arrival, which is
where ``post_cts.tcl`` takes the forwarded clock from.

The scan ports carry nothing in functional mode and are timed there only so
that the flow repairs the paths that join the chains to them. A stock chain
that ends on a falling-edge flop has half a period to its port, which missed a
40% budget by 200 ps in the first full-size tree run, so they get 10%. In
shift mode every port is timed on ``scan_clk`` at its mean arrival with 40% of
the 10 ns period each way, except ``clk_half_out``, which carries the shift
clock there and is a generated clock of its own. Until commit ``7008dac`` the
test-mode SDC timed it as a held output, and sign-off found an output hold
miss of about 190 ps on it at the fast corner in every branch.

Shift-mode tester timing
~~~~~~~~~~~~~~~~~~~~~~~~

The tester is not specified, so its timing below is assumed (marked *a*)
and chosen to be no easier than a common shift timeplate. Times count from
the shift clock's rising edge at the registers' mean arrival, which is where
the port delays are referenced.

=============================== ================ ====================================
figure                          value            SDC
=============================== ================ ====================================
shift period                    10 ns (*a*)      ``scan_clk`` period 10000
shift clock duty cycle          50% (*a*)        falling edge at 5 ns
scan input change               0 to 4 ns (*a*)  input delay 40% max, 0 min
held input change               none in shift,   input delay 40% max, 0 min; no setup
                                0 to 4 ns at     check to scan flops' D pins
                                capture (*a*)
scan output strobe              6 to 10 ns (*a*) output delay 40% max, 0 min
held outputs                    not strobed in   output delay 40% max, 0 min
                                shift
=============================== ================ ====================================

The strobe window reaches the next rising edge, so a scan output must hold
its bit until that edge's own launch has passed, which is the output hold
check at 0. A register whose clock arrives ahead of the mean, such as a
half-rate register that shifts on the rising edge behind the inverting
half-rate mux, can miss it.

The held inputs change only at capture, so in shift mode they reach no
register that captures. OpenSTA still times their paths to the D pins of
scan flops, because the scan mux lies inside the cell. The half-rate
registers, which shift on the falling edge, then had 1 ns from the latest
input change, and ``res_ready`` missed setup at ``u_result.res_data`` by up
to 151 ps at the slow corner in every branch at 1750 ps. The test-mode SDC
drops the setup check from the held inputs to the scan flops' D pins and
keeps the hold check. The shift test asserts the reason: it drives every
held input with fresh random values on each shift cycle, and every chain
must still unload exactly what it loaded.

The exceptions, each with its reason in the SDC:

- the reset pins, bounded at 1000 ps by ``set_max_delay -ignore_clock_latency``
  with the hold check dropped, because each clears its own synchronizer
  asynchronously;
- in shift mode, ``test_mode`` = 1 and ``scan_en`` = 1 by case analysis;
- in shift mode, no setup check from the held functional inputs to the D
  pins of scan flops, because with ``scan_en`` high every scan flop takes SI
  and nothing set up at D is captured (below);
- in sign-off's functional mode, both at 0. The flow leaves them free, so
  that its repair steps also see the shift paths between flops.

Start database
--------------

``make -C tests/cases/vector_unit start`` builds the start from committed
files, and ``start-reduced`` does the same with ``LANES=2`` under
``build/vector_unit_reduced``. ``flow/orfs_stages.py`` runs each stage
(synthesis, floorplan, global placement) with ORFS's own ``do-`` targets and
keeps a stamp for it under ``build/<block>/stamps``. The stamp holds a digest
of the stage's inputs and the hashes of its outputs. A stage runs again only
when the content of an input changes, or an output has changed or gone, and
the next stage takes the outputs' hashes as an input, so a change ripples only
as far as the results change. The inputs are the config, make's arguments
(``NUM_CORES`` aside), the tool versions and each stage's own files: the RTL
and the SDC for synthesis, the pin plan, macro placement, scan preparation and
dont-touch list for the floorplan, and the tree hooks and the SDC for a
branch's clock tree stage.

The start is frozen with the commit that the README names for the present
figures (the earlier freezes were commit ``f843b44`` at 1600 ps and commit
``134a3e9`` at 1750 ps). These files form it and are committed together:

- ``tests/cases/vector_unit/rtl/*`` and ``rtl/files.f``
- ``tests/cases/vector_unit/flow/config.mk``, ``vector_unit.sdc``,
  ``pins.tcl``, ``macros.tcl``, ``scan_ready.tcl``, ``dont_touch.txt``,
  ``protect_cells.tcl``
- ``flow/orfs_stages.py``
- ``flow/block.mk`` and the block settings at the end of
  ``tests/cases/vector_unit/Makefile``

``tests/cases/vector_unit/start.sha256`` records the sha256 of the start
database and of the synthesized netlist that the start of commit
``ff1d9a8`` gave, and every full-size target prints whether the rebuilt
start matches it.

Scan specification
------------------

``scan_full.toml`` and ``scan_reduced.toml`` follow the tool specification's
format. The tester has 32 scan channels, so the full block has 16 chains, 8 in
each of two partitions, on ``scan_in[0..7]`` and ``scan_in[10..17]`` and the
matching outputs. Both partitions hold core flops of both edges and half-rate
flops. Partition p0 takes lanes 0 to 3, the slot descriptors, the command FIFO
and the status registers, and p1 takes everything else.

The counts come from the synthesized netlist (``drop_census.py``). The edges
here are the flops' own edges. In shift mode the half-rate flops see
``scan_clk`` inverted, so their edges swap.

========= ============ ============ =============== =============== =======
partition core rising  core falling half-rate rise  half-rate fall  total
========= ============ ============ =============== =============== =======
p0        1,580        128          2,072           4               3,784
p1        2,566        128          892             132             3,718
========= ============ ============ =============== =============== =======

MAXBITS are set as follows:

- p0 has even MAXBITS of 520, 4,160 bits for 3,784 flops. The water level is
  473, so every chain gets 473 and 376 bits stay spare.
- p1 has c8 to c11 at 446 and c12 to c15 at 500, 3,784 bits for 3,718 flops.
  Four chains at 446 leave 1,934 flops for the other four, which get 484, 484,
  483 and 483. The four short chains are capped below the water level, so
  they must hold exactly their MAXBITS.
- The smallest MAXBITS of each partition is also the stock stitcher's
  ``-max_length``, and its chain count must fit the ten ports that each
  partition's name pattern reaches (below). For p0, ceil(1580 / 520) +
  ceil(128 / 520) + ceil(2072 / 520) + ceil(4 / 520) = 4 + 1 + 4 + 1 = 10. For
  p1, ceil(2566 / 446) + 1 + ceil(892 / 446) + 1 = 6 + 1 + 2 + 1 = 10. This is
  what keeps the smallest MAXBITS at 520 and 446.

The ORDERED segments are one for each domain and one that goes from falling
to rising in shift:

======================= ========= ========================================= ============================
segment                 partition elements                                  shift edges
======================= ========= ========================================= ============================
``core_status``         p0        ``core_status[0..7]``                     core rising
``lane1_capture``       p0        ``lane[1].u_lane.rd_capture_q[0..7]``     core falling
``status_to_parity``    p0        ``u_result.half_status[0..7]``, then      half-rate falling, then
                                  ``u_result.parity_fall_q[0..3]``          rising
``result_tag``          p1        ``u_result.res_tag[0..7]``                half-rate falling
``buffer_capture``      p1        ``u_result.capture_q[0..7]``              half-rate rising
======================= ========= ========================================= ============================

Note that the order of ``status_to_parity`` is the reverse of what the flops'
own edges suggest. ``half_status`` flops are SDFH and ``parity_fall_q`` flops
SDFL, but behind the inverting half-rate mux the SDFH flops shift on the
falling edge of ``scan_clk`` and the SDFL flops on the rising edge. Put the
other way round, the segment would hold a rising-to-falling hop.

The dont-touch flops (``xfer_wr_ptr_dt_q[0..2]`` in p1's core domain and
``u_result.xfer_rd_ptr[0..2]`` in p1's half-rate domain) are marked in the
database by ``scan_ready.tcl`` and are ordinary members of p1 in the
specification.

The reduced specification has the same shape with two chains in each
partition, on ``scan_in[0..1]`` and ``scan_in[10..11]``. p0 (lane 0, the slot
descriptors and the status registers, 1,675 flops) has MAXBITS 900 and 900.
p1 (1,592 flops) has 700 and 900, so its first chain is capped at 700 and the
second gets 892.

Stock baseline branch
---------------------

A branch is the start, a command at global placement and an optional command
after detailed placement. ``orfs_stages.py branch`` copies the start's
results into ORFS's ``FLOW_VARIANT`` of that name, runs the command on
``3_3_place_gp.start.odb`` to write ``3_3_place_gp.odb``, and then runs the
stock steps from 3_4 on: resizing, detailed placement (and the second command,
if any, on ``3_5_place_dp.odb``), the tree, global and detailed routing,
filling and the final report. The commands find ``BRANCH_IN_ODB``,
``BRANCH_OUT_ODB``, ``BRANCH_RESULTS`` and ``ORFS_MAKE`` in their environment.
``make branch NAME=... AT_GP=... AFTER_DP=...`` runs any branch, and the tool
branch runs ``hodden stitch`` and ``hodden restitch`` this way.

The stock branch (``make stock``) stitches with ``execute_dft_plan`` in
``flow/stock_stitch.tcl``:

- The kit's Liberty has no ``test_cell`` groups, so ``execute_dft_plan`` finds
  no scan cell in it. The session reads copies of the SEQ files with a
  ``test_cell`` for every SDFH and SDFL master
  (``flow/liberty_test_cells.py``), which adds no timing arc.
- It runs once for each partition, with ``-clock_mixing no_mix`` and
  ``-max_length`` at the partition's smallest MAXBITS. The stitcher skips
  dont-touch flops, so the other partition's flops are marked for the call and
  the partition's own dont-touch flops are lifted.
- Chains are numbered from 0 in every call, so each partition gets name
  patterns of its own: ``scan_in[{}]`` for p0 (ports 0 to 9) and
  ``scan_in[1{}]`` for p1 (ports 10 to 19). The script stops if a call
  creates a port or leaves a flop of its partition unstitched.
- The stitcher moves every SE pin onto ``scan_en``. The script puts each back
  on the net it had, so the enable tree that the placer built stays as it was,
  as it does in the other branches.
- The chains it built go to ``stock_chains.tsv`` in the branch's results, and
  ``flow/stock_chains.py`` sets them beside the specification in
  ``stock_chains.txt``.

The stitcher rounds its chain count up for each clock and edge, as it sees
them in the functional SDC (``clk`` and ``clk_half``, each rising and
falling, by the flops' own edges). On the start it built these chains:

========= ============ ======= ===================== =======================
partition clock, edge  flops   chains (max_length)   lengths
========= ============ ======= ===================== =======================
p0        clk, rise    1,580   4 (520)               395, 395, 395, 395
p0        clk, fall    128     1                     128
p0        clk_half,    2,072   4                     518, 518, 518, 518
          rise
p0        clk_half,    4       1                     4
          fall
p1        clk, rise    2,566   6 (446)               428 five times, 426
p1        clk, fall    128     1                     128
p1        clk_half,    892     2                     446, 446
          rise
p1        clk_half,    132     1                     132
          fall
========= ============ ======= ===================== =======================

That is 20 chains where the specification has 16,
which needs 40 tester channels, and it can express neither the uneven MAXBITS
of p1 nor the ORDERED segments. The wire-length bar is therefore judged
against a third branch that runs the tool on the chains that the stock branch
realized.

The reduced and full-size stock branches have reached their final databases.
The full-size branch's routed scan length is 18,910.7 um, and its sign-off
figures are in the run record of the stock branch routed and judged.

Stock specification branch
--------------------------

The wire-length bar compares the tool with the stock stitcher on the same
placement and the same chains. The stock branch builds more chains than the
block's specification, so a third branch (``stockspec``) runs ``hodden
stitch`` and ``restitch`` from the same start on the chains that the stock
branch realized, and then the same stock steps as the tool branch to the final
database.

``flow/stock_spec_toml.py`` writes that specification as ``stockspec.toml``
in the branch's results. ``flow/trace_stock_chains.tcl`` traces each stock
chain in the stock branch's ``3_3_place_gp.odb`` from its scan-in port through
SI pins to its scan-out port, and each trace must agree with
``stock_chains.tsv`` on the scan-out port, the bit count and the first and
last flop. The specification then holds:

- one partition for each stock partition, clock and edge, named after them
  (``p0_clk_half_rise``), which lists its flops by their exact instance names;
- one chain for each stock chain, named ``<partition>_<chain>``
  (``p0_chain_2``), on the stock chain's ports, with the stock partition's
  ``-max_length`` as MAXBITS;
- the block's own ``[design]`` table and exclusions, and no ORDERED segments,
  since the stock stitcher cannot express them.

The partition names carry the clock and edge as the stock stitcher saw them,
which are the flops' own. The half-rate flops shift on the other edge, as the
PARTITION labels of the SCANDEF show (``p0_clk_half_rise_1_fall``).

The script first checks that the stock database is the one that the stock
branch's global placement stage recorded. After writing, it checks that every
scan cell of that database that is not excluded lies in exactly one
partition, and that the file loads as a specification. A failed check exits
with status 2 and leaves no file. ``orfs_stages.py`` may rebuild the start
after the trace, so the stitch compares its own start with the one that the
stock branch began from and stops if they differ.

``make stockspec`` and ``make stockspec-reduced`` run the branch. Neither
starts the stock branch, which may be running at the time, so it must have
passed global placement first. ``STOCKSPEC_REDUCED_WORK`` moves the reduced
run to another folder, which must hold its own stock branch. The search budget is
300 s a pass at full size and 60 s on the reduced block.

Routed scan length is measured on the stock and ``stockspec`` final databases
with ``stockspec.toml`` as the specification for both. The scan length tool
takes its scan-out ports from the specification. The block's own lists only
the ports of its own chains, so with it the last hop of every other stock
chain counts as functional. On the reduced stock branch after detailed
placement, that hid 431 um of the 5,378 um Manhattan estimate.

Reduced results
~~~~~~~~~~~~~~~

These figures come from the run record of the reduced ``stockspec`` branch.
Both branches were run from one start in a folder of their own, because the
start in ``build/vector_unit_reduced`` was older than the present SDC. That start predates the
change that keeps the clock divider out of scan, so it has 3,268 scan flops
where the present netlist has 3,267. Lengths are in um.

================================== ========= =========== =======
figure                             stock     stockspec   ratio
================================== ========= =========== =======
Manhattan, detailed placement      5,378.1   4,139.5     0.770
routed scan length, final          5,864.9   4,737.8     0.808
Manhattan, final                   6,768.0   5,626.7     0.831
scan enable tree, routed           3,454.6   3,426.1     0.992
scan loads (SI pins, ports, cells) 4,881     4,930
================================== ========= =========== =======

- The routed scan length of ``stockspec`` is 19.2% below the stock
  branch's. The scan loads include the hold buffers that the flow's repair
  put on shift paths, 1,603 in the stock branch and 1,652 in ``stockspec``.
- The chain checker passes the ``stockspec`` final database: 10 chains, 3,268
  flops, no lockup latch (every partition is one domain) and no fault.
- ``hodden stitch`` took 61 s and ``restitch`` 55 s. Detailed routing took
  132 minutes (stock) and 141 minutes (``stockspec``) with 4 cores each.
- ``signoff`` was run later on the ``stockspec`` final database (same run
  record). The shift test was not run on it.

Running
-------

============================================ ==========================================
target                                       does
============================================ ==========================================
``start``                                    synthesis to global placement, 8 cores
``start-reduced``                            the same at ``LANES=2``, 4 cores
``placed-timing``, ``placed-timing-reduced`` ideal-clock timing and size of the start
``stock``, ``stock-reduced``                 the stock baseline branch to the final
                                             database and GDS
``tool``                                     the tool branch on ``scan_full.toml``
``stockspec``, ``stockspec-reduced``         the tool on the stock branch's own chains
``full``                                     the start, all three branches and their
                                             judging (``FULL_CORES`` cores each, default
                                             8); passes only on ``BARS MET`` with every
                                             step passed
``judge-stock``                              ``signoff`` timing, layout and logic of the
                                             stock branch, into ``build/signoff/stock``,
                                             and the functional setup borrow report
``judge-tool``, ``judge-stockspec``          the same into ``build/signoff/<branch>``,
                                             then the chain checker and the shift
                                             test on the final netlist
``measure``                                  routed scan length of the three branches
``frozen-<branch>``                          protected cells of a final database against
                                             the start
``bars``                                     every bar, on outputs of the final
                                             databases only
``branch NAME= AT_GP= [AFTER_DP=]``          any other branch from the same start
``picture ODB= PNG=``                        a small placement picture for a run record
============================================ ==========================================

Each stage's run time is in ``build/<block>/stamps/<branch>/stage_times.tsv``.

=========== ================= =================== ==================
start       synthesis         floorplan           global placement
=========== ================= =================== ==================
full        6.1 min           2.5 min             7.8 min (8 cores)
reduced     2.2 min           1.6 min             3.6 min (4 cores)
=========== ================= =================== ==================

The reduced start takes 7.4 minutes to global placement, which CI can
afford. Routed scan length comes from ``tools/scanlength``.
