Judging the stitched chains
===========================

Three tools judge what a stitch leaves behind: a chain checker, a shift test
and a routed scan length. A fourth checks that the cells held in place by
the requirements kept their place, and a fifth compares branches against
their bars, with a sixth that reports functional setup without latch time
borrowing. Each runs in a fresh process on the final files
(database, netlist, Liberty, test-mode and functional SDC, scan specification
and SCANDEF)
and shares no code with ``hodden``. The design review found that a check
which reuses the stitcher's labels passes the stitcher's own mistakes, so
every tool here reads the formats with its own readers and takes cell roles
from Liberty alone: ``ff`` and ``latch`` groups, pin functions, and
``clock_gating_integrated_cell``. A scan flop is a flop with ``SI`` and
``SE`` pins (``--scan-in-pin`` and ``--scan-enable-pin`` change the names).

Every tool ends with one verdict line. Exit status 0 is a pass, 1 a fault
found, and 2 a failure to run (a missing or unreadable file, a crash, a
time-out or a report line that cannot be parsed). Status 2 always prints a
failing verdict, never a pass. Each tool also records in ``inputs.json`` what
it read (see Input stamps), so that the bars can refuse a result of another
database.

Chain checker
-------------

``tools/chaincheck/chaincheck.py`` starts ``openroad`` on the database with
the Liberty files and the test-mode SDC, so OpenSTA sees shift mode through
the SDC's case analysis (``test_mode`` and ``scan_en`` at 1). The Tcl side
dumps the netlist and the timing, and Python judges both.

Each chain is traced from its scan-in port to its scan-out port. From a pin
the trace follows the net's loads through buffers, inverters and latch data
pins until it meets an SI pin or a scan-out port. No load at all is a broken
chain, more than one a fork, and a flop met twice a loop.

Edges come from the timer. OpenSTA passes no edge through a clock gate whose
enable is held at 1, so the checker puts a combinational generated clock on
every gate output, inverted where the gate's clock pin sees the shift clock
inverted (read from ``report_arrival`` at that pin). A generated clock that
the SDC puts on a gate output is removed first and the report says so,
because its sense is the stitcher's label. The generated clock's source is
the shift clock's port: with the gate's own clock pin as source, OpenSTA did
not finish on a gate behind a gate-built clock mux.

One setup path is taken to every SI pin and every latch data pin. For a hop
from flop L to flop C:

- the launch edge is the latest shift-clock edge at or before the arrival at
  L's output (the clock latency and clock-to-output delay are far below half
  the 10 ns shift period),
- the capture edge is the target clock edge of the path to C's SI pin, and
  its clock pin must be C's,
- a latch's opening edge is the target edge of the path to its data pin,
  since OpenSTA checks a latch against the edge that opens it.

The source point of a clock pin is found in the netlist by walking back
through buffers, inverters and clock gates to the first other cell output,
or to a port. The rules on each hop are these.

================= ===========================================================
fault             rule
================= ===========================================================
``rise-fall``     a rising launch never feeds a falling capture, latch or not
``missing-latch`` L and C with different source points need one latch
``latch-phase``   the latch opens on the edge opposite to C's capture edge, so
                  it is transparent low before a rising capture and high
                  before a falling one, whatever the cell and net polarity
``latch-clock``   the latch's source point is L's
``latch``         no latch between flops of one source point, none on a port
                  hop, never two on one hop
``untimed``       every hop has its paths in shift mode and every gate its
                  generated clock
``first-stage``   with a functional SDC, L is no synchronizer first stage
                  where the hop passes a lockup latch or ends at the scan-out
                  port (through buffers and inverters only)
================= ===========================================================

The chain rules follow the specification.

- A chain holds at most its MAXBITS flops. Latches and path cells hold no
  bit.
- Every scan flop that is not excluded lies in exactly one chain of its own
  partition, and no excluded flop lies in a chain.
- Balance: in a partition, the longest chain may exceed the shortest chain
  below its MAXBITS by one bit at most. When that fails and the partition
  has ORDERED segments, an exact packing search (up to 200,000 nodes) asks
  whether the segments allow lengths within one bit. If they cannot, the
  imbalance is a note. If they can, or the search gives up, it is a fault.
- Each ORDERED segment lies in one chain, on consecutive positions, in the
  specification's order.

Synchronizer first stages
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off crossing check fails a synchronizer first stage that feeds
anything but its next stage, so a first stage must never end a chain nor
launch into a lockup latch. With ``--func-sdc`` the checker finds the first
stages on its own. A second ``openroad`` runs beside the shift-mode one,
reads the functional SDC, writes it back with ``write_sdc`` and records the
clocks that the timer sees at every register and macro clock pin. Python
then decides with these rules.

- A scan flop is a first stage when its D cone, traced back through
  combinational cells only, starts at a register of another master clock or
  at an asynchronous input. A combinational cell is a Liberty cell with no
  ``ff``, ``latch`` or clock-gate group whose every output has a function.
- The master of a clock that is not generated is itself. A generated clock
  takes the master of its ``-master_clock``, or else of the clocks that the
  timer sees at its ``-source``. OpenSTA gives Tcl no generated clock's
  master, so the source is read from the written SDC.
- An input is asynchronous when the SDC gives it no input delay, or when a
  false path of setup or a maximum delay starts at it (``-from`` names the
  port). A bound between two clocks (``-from [get_clocks clk]``) starts at
  every input that the clock times, but it leaves those inputs synchronous.
  A hold-only false path or a multicycle path leaves an input timed as well.

The report gives the count and the master clocks (``127 synchronizer first
stages among 2437 scan flops, 0 undecided, functional master clocks bus_clk,
clk``), and ``first_stages.tsv`` lists each first stage with the start point
that makes it one, so that the count can be compared with the block's
specification. A scan flop that no functional clock reaches, or whose D cone
starts at a register that none reaches or holds an undriven net, is an
``untimed`` fault, because whether it is a first stage cannot be decided. A
missing or unreadable functional SDC, any warning while OpenSTA reads it (a
name that matches nothing drops the constraint), a written command that the
reader does not know and a generated clock with no master found each stop
the run with status 2. Without ``--func-sdc`` the report says that first
stages were not checked. The full-size and CI judging pass the block's
``FUNCTIONAL_SDC``.

Reading the SCANDEF
~~~~~~~~~~~~~~~~~~~

The SCANDEF must describe the traced chains. A run named ``<chain>_<k>`` (or
just ``<chain>``) belongs to tester chain ``<chain>`` at place k, and the
runs of a chain lie end to end along the traced chain in that order. The
first run starts at the scan-in port and the last one stops at the scan-out
port.

The traced netlist decides the bits, and the SCANDEF only has to agree with
it. Every flop counts exactly once in its tester chain:

- A listed flop counts in the run that lists it. A flop listed twice is a
  fault.
- START names a flop by its tap and STOP by its entry pin, the input of the
  first buffer or inverter ahead of SI or else SI itself. Such a flop counts
  in its run unless some run lists it. At a falling-to-rising boundary on one
  clock, the last falling flop is thus a bit of the first run and the first
  rising flop a bit of the next.
- A flop named as STOP by one run and as START by the next counts in the
  one that holds other flops of its domain, or else in the first.
- A run whose PARTITION is ``<partition>_<segment>``, for an ORDERED segment
  of that partition, is a segment run. Its START and STOP only name its
  neighbours (the tap before it and the entry after it), its ORDERED section
  holds its bits, and those must be exactly the segment.

Each run must then fill its positions of the traced chain as a set, since
FLOATING allows any order. A START or STOP on one of its own bits must be its
first or last flop, one that names a neighbour must be the flop just before
or after the run, and one on a latch must lie on the traced hop at that
boundary.

The sections are checked against the hops.

- ORDERED flops are consecutive and in netlist order.
- A cell that holds no bit is listed with ``BITS 0`` in an ORDERED section,
  ahead of the flop whose hop it lies on. That is a buffer or inverter ahead
  of an SI pin, or a lockup latch inside a segment run, which also needs a
  flop before it in the section. Such a cell in a FLOATING section is a
  fault, because a reorder could part it from its flop.
- Every inverter on the hop into a listed flop, after the hop's last latch,
  is listed, or the SCANDEF loses an inversion. Buffers need not be listed,
  since hold repair puts delay cells beside SI pins without writing a new
  SCANDEF.
- Every lockup latch on a traced hop is named, as a boundary pin or as a
  listed cell.
- Each ORDERED segment of the specification lies in one run and in one
  ORDERED section, in its order. A segment that goes on into the run's fixed
  START or STOP stays whole only if the run lists nothing outside that
  section, because a reorder may put a FLOATING element between them.

A run holds no more bits than its MAXBITS, and the runs of a chain may not
add up to more MAXBITS than the chain has. A sum below it is a note. All
flops under one domain-run PARTITION label must share one domain (source
point and capture edge) and one partition, and a label that ends in
``_rise`` or ``_fall`` must name the edge that the timer gives.

Shift test
----------

``tools/shifttest/shifttest.py`` simulates the stitched netlist in Verilator
(``--binary --timing``). Cell models come from the Liberty files through
Yosys ``read_liberty``. Clock gates, which Yosys leaves out, get a latch model
built from their Liberty pin roles, and macros (any library with bus pins)
get stubs that hold every output at 0.

The testbench holds ``test_mode`` and ``scan_en`` at 1 and clocks
``scan_clk`` at the specification's shift period. Each cycle drives every
scan-in port while the clock is low, raises the clock at a quarter period,
lowers it at three quarters, and samples every scan-out port 1 ps before the
next cycle. All chains shift together for 2(L + 4) cycles, where L is the
longest chain: a random pattern for the first half, then a single 1 followed
by zeros.

Every other input is held at 0 unless the command line says otherwise:

- ``--hold NAME=VALUE`` holds a port, or one bit of it, at another level. A
  tester holds the resets released while the chains shift, so an active-low
  reset is given this way (``--hold core_rst_n=1``).
- ``--toggle PATTERN`` drives every input bit that the pattern matches with a
  fresh random value on every cycle, at the same time as the scan-in ports.
  The pattern is matched against the port name and the bit name, with ``*``
  and ``?`` as wildcards (``cmd_op[*]``).

Both options may be repeated. The vector unit's test-mode SDC has a
setup-only false path from the inputs that the tester holds during shift to
the scan flops, because with scan enable high every scan flop takes SI.
Toggling those inputs checks that reason: an input that reaches a scan
flop's SI, SE or clock pin in shift mode corrupts the unloaded data, and the
run fails. The shift clock, ``test_mode``, ``scan_en`` and the chains'
scan-in ports belong to the testbench. An option on one of them or on an
output, a bit held twice or both held and toggled, and a pattern that matches
no input each stop the run with status 2.

We do not also run with the resets asserted. A tester never shifts that way,
so a chain that shifts only with its resets released is not a fault.

A chain of N bits and parity P must show, from cycle N - 1 on,
out(k) = in(k - N + 1) xor P. N and P come from the SCANDEF alone, and every
flop and every cell counts once in its tester chain, at its first mention in
run order. A fixed boundary flop that two runs name, or a segment run's
neighbour, therefore adds one bit. A listed element adds its inversion from
IN to OUT (an ``SDFH`` to ``QN`` inverts, a listed inverter inverts, a listed
latch does not). A flop named by START adds the buffers and inverters ahead
of its SI pin as well, a flop named by STOP those from the named entry pin,
and a latch that starts a later run its own. A flop listed by two runs is a
SCANDEF fault with status 1. A wrong length, a missing or extra inversion, or
a lost bit shows as mismatches.

The simulation has no delays, so it does not see a missing latch between
two branches of one shift clock. The chain checker does. Since FLOATING
allows any order, the test does not check the order inside a run either.

On the final netlist of the vector unit's full-size tool branch at 1750 ps
(68,167 cells, 16 chains, 976 cycles), the test passed with both resets
released and the 65 held input bits toggled, and again with the resets
asserted, with no mismatch in either. In a copy of that netlist we gated the
scan enable of ``cmd_fifo_q[0]`` with ``cmd_valid`` low (an inverter and an
AND2). With the inputs held at 0 that copy passed. With them toggled, chain
``c6`` showed 127 mismatches in 504 compared cycles.

Held inputs from the SDC
~~~~~~~~~~~~~~~~~~~~~~~~

``--held-from-sdc SDC`` takes the held and toggled inputs from the test-mode
SDC itself, so that an input added to the SDC's held list is toggled without
a change to the command line. OpenSTA (``sta``) reads the netlist, the Liberty
files and the SDC, with ``clock_tree_built`` set as sign-off sets it on the
final layout, and ``write_sdc`` writes the constraints back in its own form,
every object named. The shift test reads that form and gives each command one
of these meanings.

====================================== =======================================
command                                in the shift test
====================================== =======================================
``set_false_path -setup``              every input port in ``-from`` is held
                                       by the tester and toggled, and so for a
                                       false path with neither ``-setup`` nor
                                       ``-hold``
``set_false_path -hold``               nothing (a reset's bounded path)
``set_case_analysis`` at 0 or 1        the input port is held at that level
``set_multicycle_path``                nothing, unless it names a port, which
                                       stops the run
``set_disable_timing``                 the same
``set_max_delay``, ``set_min_delay``   nothing
clocks, delays, drivers and loads      nothing
derates, design rules, ``group_path``  nothing
====================================== =======================================

Anything else stops the run with status 2: another command (such as
``set_logic_zero``), another option (``-through``, ``-rise_from``), case
analysis on a pin or at a level other than 0 or 1, a word that is not plain
text or an object list, and every warning or error that OpenSTA prints while
it reads the SDC. The last rule matters because OpenSTA only warns about a
name that matches nothing and then drops the constraint, so a misspelt held
input would otherwise be lost. Case analysis on ``test_mode`` or ``scan_en``
must agree with the level that the test drives. A bit that the SDC holds or
toggles may not be given again with ``--hold`` or ``--toggle``, so the resets,
which have only a hold false path and a bound, are still held with ``--hold``.
The log names the SDC and counts its toggled and held bits on a line ahead of
the usual summary.

On a netlist of the full-size vector unit (written from the stock branch's ``3_place``
database of a full run, 62,170 cells), ``--held-from-sdc test_mode.sdc``
gives exactly the 65 bits that the hand list ``cmd_valid cmd_op[*]
cmd_mask[*] cmd_addr[*] cmd_acc[*] cmd_data[*] cmd_tag[*] res_ready``
toggles, and holds no other input (case analysis holds only ``test_mode`` and
``scan_en``, which the test drives). OpenSTA took 16 s to read it.

Routed scan length
------------------

``tools/scanlength/scanlength.py`` dumps the netlist and then the routed
shapes and pin shapes of the nets it needs, each time in a fresh
``openroad``, and writes ``scanlength.json``.

A scan load is an SI pin, a scan-out port, or the input of a buffer,
inverter, delay cell or latch whose outputs lead only to scan loads. Any
other sink is a functional load. Clock nets (a clock pin among the loads, or
signal type CLOCK) are never counted. The scan enable tree, from the
``scan_en`` port through buffers and inverters, is measured apart.

Each net's wire is decoded from odb (``dbWireDecoder``). Segments are split
wherever another point of the net lies on them, vias join layers, and a pin
is tied to every wire point on its own metal. A pin with no shape on the
wire takes the nearest wire point within 0.5 um. The tree is the shortest
path tree from the driver, and a load is reached at the first point of its
pin metal along it.

- A net whose loads are all scan loads counts in full.
- On a net shared with functional loads, an edge of the tree counts when
  only scan loads lie beyond it, so a scan branch counts from its last
  shared point to the pin.
- The Manhattan estimate adds, for each scan load, the distance to the
  nearest pin of its net that is not a scan load (the driver at least). It
  needs only placement.

=========================== ===================================================
key                         contents
=========================== ===================================================
``routed_scan_um``          the routed figure, null on an unrouted database
``scan_enable_um``          the scan enable tree's wire
``manhattan_scan_um``       the estimate at placement
``counts``                  nets by kind, scan loads by kind, unrouted nets and
                            pins not found on their wire
``nets``                    per net: kind, loads, ``routed_um``, ``wire_um``,
                            ``manhattan_um``
=========================== ===================================================

A routed database on which a scan net has no wire, or a pin cannot be tied,
is incomplete: the JSON is still written with ``complete`` false, and the
status is 1. ``--allow-unrouted`` skips unrouted nets for partly routed test
cases. ``--expect-routed`` fails a database on which no scan net has wire,
which would otherwise give the Manhattan estimate alone, and the full-size
``make measure`` passes it for every final database.

Frozen cells
------------

Dont-touch flops and SRAM boundary registers must stay where they are. The
flow legalizes them at the end of global placement in the start database and
marks them FIRM, so ``tools/frozen/frozen.py`` compares every branch's final
database with that start. ``signoff``'s own frozen check judges every cell of
the start and cannot be narrowed to these.

The protected cells are taken from the start database alone:

- every instance with the dont-touch flag,
- every flop (a Liberty ``ff`` cell) that has a macro pin (a master of class
  ``BLOCK``) on its D or output net, looking through up to four buffers or
  inverters in either direction. An ASAP7 scan flop has only QN, and an SRAM
  input is often driven through an inverter, so a pin one or two cells away
  is normal.

D pins are the inputs of the flop's ``next_state`` other than SI and SE, so
a macro pin on the SI net alone does not count. A latch is not a flop here.
Buffers and inverters are recognized from their Liberty functions, and a
delay cell such as ``HB1xp67`` counts as a buffer.

Each database is dumped by ``openroad`` in a fresh process, both at once,
while the Liberty files are read. For each protected cell the master, the
location and the orientation must be the same in the final database, and a
cell that is missing from it fails. The location is the lower-left corner of
the placed cell, as DEF gives it. odb's origin of a mirrored cell lies a cell
width or height away from that corner, so a cell flipped in place counts as
an orientation change only.

The result goes to ``frozen.json``:

===================== ==========================================================
key                   contents
===================== ==========================================================
``format``            ``frozen-1``
``block``             the block name, which must be the same in both databases
``start``, ``final``  the two databases
``verdict``           ``pass`` or ``fail``
``protected_sha256``  digest of the protected cells' names, masters, locations
                      and orientations in the start
``counts``            protected, dont-touch, SRAM boundary, unchanged, changed,
                      and the changed cells by kind (``moved``, ``master``,
                      ``orientation``, ``missing``), placement status of the
                      protected cells in each database
``differences``       per changed cell: its changes, and master, location (um),
                      orientation and status in each database
``protected``         every protected cell with its place in the start, its
                      dont-touch flag, and for a boundary flop the pin, the
                      number of cells and the macro pin that made it one
===================== ==========================================================

The last log line is ``FROZEN PASS`` (status 0) or ``FROZEN FAIL``. A
database that openroad cannot read, two different blocks, an instance with
connected pins whose master is neither a macro nor in the Liberty files, and
a start with no protected cell are errors (status 2), for which no
``frozen.json`` is written.

Setup without borrowing
-----------------------

``tools/borrow/borrow.py`` times the final database as sign-off timed it and
reports the worst setup slack over the endpoints that do not borrow. It takes
sign-off's own session of the functional mode at the slow corner, the script
``build/signoff/BRANCH/timing/func/SS/sta.tcl`` that ``signoff`` keeps, and
reads from its first lines the Liberty files of that corner, the SPEF that
sign-off extracted (``parasitics/SS.spef``), the SDC files with their
variables, and the helper that they source. ``tools/borrow/borrow.tcl`` then
loads them in ``openroad`` as sign-off does: clocks propagated, on-chip
variation, recovery, removal and clock gating checks on, the SPEF read again
after the SDC, and the same two guards (no pin clock latency, no load on a
supply port). The 5% derates come from the SDC.

The sign-off folder must hold the ``inputs.json`` that make writes, and its
database must be the one given with ``--db``, since the SPEF was extracted
from it. A session that was timed without parasitics, a missing setting or
file, and another database are errors (status 2, ``BORROW FAIL``).

Each endpoint's worst setup path is taken from ``find_timing_paths``, and
each latch data pin's borrow from its path report (``actual time borrow``). A
pin borrows when it takes time from the next stage and still meets its
closing edge. A latch that misses even with the largest borrow counts with
the other endpoints, so that no miss is hidden. The result goes to
``borrow.json`` and the last line is ``BORROW DONE``.

======================== ===========================================================
key                      contents
======================== ===========================================================
``setup_slack_ns``       worst setup slack over the endpoints that do not borrow
``setup_endpoint``       its endpoint
``borrow_ns``            the largest borrow, 0 when no pin borrows
``borrow_latch``         its latch, or null
``borrow_max_ns``        the most that latch may borrow
``borrowing_endpoints``  latch data pins that borrow
``worst_slack_ns``       the timer's worst setup slack, borrowing pins included
``endpoints``            endpoints timed
``latches``              each latch data pin with its slack, borrow and limit
======================== ===========================================================

Clock rule spacing
------------------

The tree stage gives the upper clock nets a non-default rule (NDR) with twice
the LEF's spacing on every routing layer. ``hodden repair-hold`` routes its
new nets in a routed block, and the router's repair iterations can rip up and
reroute any net of a marker, so a wire that the pass changed may lie closer
to a clock wire than the clock net's rule allows. ``tools/rule_spacing/``
measures this from the two databases alone and shares no code with hodden.

.. code-block:: sh

    tools/rule_spacing/rule_spacing.py --before ROUTED.odb --after FINAL.odb --out DIR [--openroad PATH]

``--before`` is the routed database that the pass read (the branch's
``5_route.unrepaired.odb``) and ``--after`` the branch's final database. Each
is dumped by ``openroad`` in a fresh process.

Rule nets and their spacing are taken from the before database only: every
net with a non-default rule, and for each rule its spacing on each routing
layer. The after database must hold every one of these nets with a rule of
the same name and the same spacing on every layer. A rule net that is
missing, has no rule or has another rule fails the measurement, whatever the
wires show. A net that has a rule only in the after database (for example
one that the pass gave its own nets for the route) is an ordinary net.

Changed wires are found by comparing the two databases, never from a report
of the pass. Every net's routed wire is taken as a set of rectangles, one per
wire segment and one per via enclosure on each routing layer, each with its
layer. A rectangle of the after database that the same net does not have in
the before database is a changed wire, and every rectangle of a net that is
new in the after database is one too. A net with a changed wire is a changed
net, whether or not it was edited. Wires of special nets (the power grid),
pins and cell obstructions are not measured.

The distance between two rectangles on one layer is the Euclidean distance
between them, 0 where they touch or overlap. Two cases are measured:

- each changed wire of an ordinary net against every wire of every rule net
  on its layer, against that rule net's spacing on the layer,
- each changed wire of a rule net against every wire of every other net on
  its layer, rule nets included, against its own rule's spacing there (the
  larger of the two rules where both nets have one).

A pair closer than the spacing is a violation. Wires of the same net are
never paired. The measurement passes when there is no violation and every
rule net is kept.

The result goes to ``rule_spacing.json``:

===================== ==========================================================
key                   contents
===================== ==========================================================
``format``            ``rule-spacing-1``
``before``, ``after`` the two databases
``verdict``           ``pass`` or ``fail``
``rules``             each rule's name with its spacing per layer (um)
``rule_nets``         count of rule nets in the before database, and of those
                      kept with the same rule in the after database
``lost_rules``        every rule net that is missing or lost or changed its
                      rule, with its rule in each database
``changed_nets``      every changed net with ``kind`` (``rule`` or
                      ``ordinary``) and its count of changed wires
``layers``            per layer: changed wires, pairs measured, violations,
                      and the smallest distance found (um) with its spacing
``violations``        count of pairs under their spacing
``worst``             the pair furthest under its spacing: both nets, layer,
                      distance, spacing, and both rectangles (um)
===================== ==========================================================

The last log line is ``RULE SPACING PASS`` (status 0) or ``RULE SPACING
FAIL`` (status 1). A database that openroad cannot read, two different
blocks, a before database without any rule net, or a dump that ends early
are errors (status 2), for which no ``rule_spacing.json`` is written. The
tool writes ``inputs.json`` with the roles before and after, as every judging
tool does.

Input stamps
------------

A result is only worth its bar if it was taken from the branch's final
database as it is now. Every judging tool therefore hashes the files that it
opens before it reads them, hashes them again once they are read, and writes
``inputs.json`` into its output folder. A file that changed in between stops
the tool with status 2 and no ``inputs.json``.

``tools/stamp/stamp.py`` writes and checks the same file for the steps that
make runs around other programs:

.. code-block:: sh

    tools/stamp/stamp.py write --out FILE --input ROLE=PATH [--input ROLE=PATH ...]
    tools/stamp/stamp.py verify FILE --input ROLE=PATH [...]

The file holds ``{"inputs": [{"role": ROLE, "path": PATH, "sha256": HEX}]}``
with absolute paths. ``verify`` passes (status 0, ``STAMP MATCH``) only if
every role given is in the file with the sha256 that its path has now. A
missing role, another sha256, a missing or malformed file, or a missing path
gives status 1 and ``STAMP MISMATCH``, after a line naming the role and both
sha256 values. ``write`` gives status 1 and writes nothing when a path cannot
be hashed or a role is given twice.

======================================= ======================== ======================
result                                  stamp                    roles
======================================= ======================== ======================
chain checker                           ``DIR/inputs.json``      database, test_sdc,
                                                                 spec, scandef, and
                                                                 func_sdc when given
shift test                              ``DIR/inputs.json``      netlist
routed scan length                      ``DIR/inputs.json``      database
frozen cells                            ``DIR/inputs.json``      start, database
clock rule spacing                      ``DIR/inputs.json``      before, after
borrow report                           ``DIR/inputs.json``      database, parasitics
netlist written from a final database   ``NETLIST.inputs.json``  database, netlist
sign-off run                            ``inputs.json`` in       database, and synth
                                        ``build/signoff/BRANCH`` where the
                                                                 configuration reads
                                                                 the synthesized
                                                                 netlist
======================================= ======================== ======================

DIR is the tool's ``--out`` folder. make writes the last two stamps, and
takes the sign-off run's hashes before the run and checks them after it.

Branch bars
-----------

``tools/bars/bars.py`` compares the branches' figures and judges the bars
that need two of them:

============= ======================================= =============================================
bar           figures                                 met when
============= ======================================= =============================================
scan length   ``routed_scan_um`` of the stock and     stockspec at least 10% below stock
              stockspec ``scanlength.json``
timing        ``setup`` and ``hold`` slack of mode    tool slack at least 0 or at least stock's,
              func at SS and FF, from ``signoff``'s   and no more failing endpoints or total
              ``report.json``                         miss than stock
DRC           ``router_violations``                   tool at most stock
cell area     ``cell_area_um2``                       tool at most 2% above stock
frozen cells  ``counts`` and ``differences`` of the   no protected cell changed in any branch
              three branches' ``frozen.json``
============= ======================================= =============================================

Three more bars are judged for each branch that the tool stitched, tool and
stockspec, against the stock branch:

======================= ========================================= ==========================================
bar                     figures                                   met when
======================= ========================================= ==========================================
setup without borrow    ``setup_slack_ns`` and the largest borrow no less than stock's slack, or than 0 when
                        of each branch's ``borrow.json``          stock's is positive
max slew                the ``slew/MODE/CORNER`` items of         in each mode and corner, no more pins over
                        ``signoff``'s ``electrical`` check        than stock, and the worst pin within its
                                                                  limit or, where stock misses, no further
                                                                  over it than stock's
max capacitance         the ``capacitance/MODE/CORNER`` items     the same
clock rule spacing      ``verdict``, ``violations``,              pass, 0 violations, and every rule net of
                        ``rule_nets`` and ``lost_rules`` of the   the before database kept
                        branch's ``rule_spacing.json``
======================= ========================================= ==========================================

The clock rule spacing bar is named "no wire changed by the pass inside a
clock net's rule spacing" in the output, and needs no stock figure. Its
``inputs.json`` must record the branch's final database in the role
``after``.

A lockup latch that borrows has a setup slack of exactly 0, so the timing bar
alone cannot tell a tool branch that meets setup with time to spare from one
that barely does. The borrow report's worst slack must agree with the
branch's sign-off figure ``setup_slack_func_SS_ns`` within 1 ps, which shows
that it timed the same session. An electrical item is read from its text
(``N pins over; worst PIN VALUE UNIT (at most LIMIT)``), whose first pin is
the worst one. Both reports must judge the same modes and corners, and an
item in error or whose count disagrees with its status is not judged.

The frozen cell bar is named "dont-touch cells and SRAM boundary registers
unmoved" in the output. Its three results must be of one block and carry one
``protected_sha256``, since every branch forks from the same start, and each
must protect at least one cell and list exactly the changes it counts.

The tool branch's own length against stock is printed for information. A
bar whose figures are missing, unrouted, incomplete or unreadable is not
judged, and the verdict is then ``BARS NOT JUDGED`` (status 2), ahead of
``BARS MISSED`` (1) and ``BARS MET`` (0).

``--final BRANCH=DB`` names each branch's final database, once for each of
stock, tool and stockspec. Before a result is read, its ``inputs.json`` is
found beside it, or for a log kept outside the tool's folder in the folder of
the log's name without its suffix (``shifttest.log`` and ``shifttest/``).
The result is not judged when that stamp is missing or malformed, when a
file that it records has changed or is gone, or when its database is not the
branch's final database as it is now. The message names the result, the
recorded and the present sha256. A shift test must record a netlist whose
own stamp (``NETLIST.inputs.json``, or the same name without the netlist's
suffix) names that netlist and the branch's final database. The three frozen
results must also record one start database. A tool length that cannot be
shown to come from the final database makes the verdict ``BARS NOT JUDGED``
too, although the figure is only printed for information.

Running
-------

.. code-block:: sh

    tools/chaincheck/chaincheck.py --db BLOCK.odb --liberty LIB ... --sdc TEST.sdc \
        [--func-sdc FUNC.sdc] --spec SCAN.toml --scandef SCAN.def --out DIR
    tools/shifttest/shifttest.py --netlist BLOCK.v --liberty LIB ... --spec SCAN.toml \
        --scandef SCAN.def [--held-from-sdc TEST.sdc] [--hold NAME=VALUE ...] \
        [--toggle PATTERN ...] --out DIR
    tools/scanlength/scanlength.py --db BLOCK.odb --liberty LIB ... --spec SCAN.toml --out DIR
    tools/frozen/frozen.py --start START.odb --final BLOCK.odb --liberty LIB ... --out DIR
    tools/borrow/borrow.py --db BLOCK.odb --signoff build/signoff/BRANCH --out DIR \
        [--mode func] [--corner SS]
    tools/rule_spacing/rule_spacing.py --before 5_route.unrepaired.odb --after BLOCK.odb --out DIR
    tools/bars/bars.py --final stock=A.odb --final tool=B.odb --final stockspec=C.odb \
        --stock-length A.json --stockspec-length B.json [--tool-length C.json] \
        --stock-signoff STOCK/report.json --tool-signoff TOOL/report.json \
        --stockspec-signoff SPEC/report.json \
        --frozen-stock A.json --frozen-tool B.json --frozen-stockspec C.json \
        --stock-borrow A.json --tool-borrow B.json --stockspec-borrow C.json \
        --tool-chaincheck TOOL/report.txt --stockspec-chaincheck SPEC/report.txt \
        --tool-shifttest TOOL/shifttest.log --stockspec-shifttest SPEC/shifttest.log \
        --tool-rule-spacing TOOL/rule_spacing.json --stockspec-rule-spacing SPEC/rule_spacing.json

``make -C tests/tools test`` runs the tests on a hand-stitched block in
``tests/cases/judging`` with two chains, three lockup latches, a clock gate,
an inverting clock mux, an inverter ahead of an SI pin and a delay cell ahead
of another. Each fault that the checker must find is planted in a copy of it
by an odb script, and the length test plants the review's miscount (only
branches ending at SI pins) in a copy of the tool and must see the hand
figure missed. The SCANDEF tests also write chain ``c0`` as the stitcher
writes a segment run: ``c2`` and ``a1`` form an ORDERED segment across the
latch ``l2``, and the run before it ends on ``c1`` as its fixed STOP (or
lists ``c1`` and stops on the segment's entry pin). Both forms must pass both
tools, and a flop listed twice, a wrong neighbour at START, a latch listed on
the wrong hop or without ``BITS 0``, an inverter left out and a split segment
must each fail. The first-stage tests give the block functional SDCs of its
own. With one clock on all three muxes no flop is a first stage and the
block passes, and so it does when ``mux_c`` gets a generated clock of
``clk`` (from the port, or from a generated clock with the master named or
inferred) or when ``din`` has only a hold false path. A clock of its own on
``mux_c`` makes ``a1`` and ``c1`` first stages, and ``a1`` ends chain
``c0``. Removing the input delay of ``din``, or adding a setup false path or
a maximum delay from it, makes ``af1`` and ``a2`` first stages, and ``af1``
launches into the latch ``l1``. Maximum delays between the two clocks must
not add ``af1``. A missing SDC, one that does not parse, one with a name
that matches nothing and one whose only clock is virtual must each fail.
A copy of the block with a rising-to-falling hop must lose a
bit in the shift test, and the block must still shift with ``din`` toggled,
which reaches two D pins and the clock gate's enable.

The held and toggled inputs are tested on ``tests/cases/shift_leak``, two
chains of three flops. In the first, one flop's scan enable is gated by the
active-low reset ``rst_n``, and in the second, one flop's scan enable is
gated by the functional input ``stall``. Both chains must shift with
``rst_n`` held at 1 and ``din`` toggled. With ``rst_n`` left at 0 the first
chain must show mismatches, and with ``stall`` toggled the second, each with
the other chain clean. Every refused option must stop the run with status 2.
With ``--held-from-sdc tests/cases/judging/held_leak.sdc``, whose setup false
path names ``din`` and whose case analysis holds ``rst_n`` at 1, both chains
must shift with no other option. A copy that adds ``stall`` to the held list
must fail the second chain, and a copy without the case analysis the first.
Copies with an unknown command, a port that matches nothing, ``-through``,
``-rise_from``, case analysis on a pin or on ``scan_en`` at 0, a disabled
port, ``set_logic_zero`` and a scan-in port among the held inputs must each
stop the run with status 2, and so must an option on a bit that the SDC
already holds or toggles. The reader of OpenSTA's written form is also tested
on a hand-written text. The vector unit's own ``test_mode.sdc`` is read on
``tests/cases/judging/vector_ports.v``, a stand-in with the block's ports,
one scan flop and the half-rate mux output, and must give the 65 bits of the
hand list and hold nothing else.

Every tool must write ``inputs.json`` with the content's sha256 of what it
read. A stand-in ``openroad`` or ``verilator`` that appends a byte to the
input once it has read it must make the chain checker, the shift test, the
scan length and the frozen cell check stop with status 2 and no stamp. The
stamp tests (``test_stamp.py``) change an input, tamper with a recorded
sha256, leave a role out and give missing and malformed files, each of which
must give ``STAMP MISMATCH``. The bar tests give every result its stamp and
stand-in final databases and netlists, and must refuse a rebuilt final
database, a result stamped from another database, a missing, malformed or
incomplete stamp, a missing ``--final``, a recorded input that is gone, two
frozen results of different starts, and a shift test whose netlist was
written again, was written from another database or has no stamp. More slew
or capacitance misses than stock, a worse slew where both miss, and a miss
where stock meets must each be missed, and a missing electrical check,
missing items, an item in error, an unreadable item and a count that
disagrees with its status must not be judged. The setup bar must be met by a
branch whose latches borrow (worst slack 0, 18.5 ps without them), missed by
one whose non-borrowing endpoints miss, and not judged with a missing borrow
file or one that disagrees with sign-off's worst slack.

The borrow test (``test_borrow.py``) builds ``tests/cases/judging/borrow.v``,
in which ``l1`` opens on the edge that launches its data and borrows, ``l2``
gets its data half a period early, and five buffers lie between two flops.
It writes the folder that ``signoff`` leaves (the session's script with its
settings, a made-up SPEF of 2 fF at each driver and 1 fF and 80 ohm to each
load, and make's stamp) and times it at the slow corner with
``borrow_func.sdc``. At 400 ps the timer's worst slack is 0 at ``l1``, which
is the only borrowing pin, and the figure without borrowing is the flop path's
(``f5/D``). At 150 ps with the flop paths cut, ``l1`` misses even with all it
may borrow and must be the worst endpoint. A missing session, parasitics,
setting or stamp, a session without parasitics and another database must each
stop the tool. ``make -C tests/tools bars`` runs the stamp and borrow tests
with the bar tests.

The frozen cell test builds its own block, ``tests/cases/judging/frozen.v``,
around one ``fakeram7_64x21``. Four flops are boundary registers (through one
inverter, through four cells, on read data, and upstream of a buffer on write
data) and one flop is dont-touch. A flop five cells away, one behind a NAND,
one with read data on SI only and a latch on read data are not protected.
The tool must pass an unchanged copy and a copy in which only the
unprotected cells were moved, resized or mirrored, and must fail a copy with
a boundary flop moved by one site, one with another master, one mirrored in
place, one with the dont-touch flop moved and one with a boundary flop
deleted. An unreadable database, two different blocks, the chain checker's
block (nothing protected) and missing buffer Liberty must each be an error.

``make -C tests/tools tiny-hodden``, part of ``test``, runs ``hodden
stitch`` on the tiny block's global placement and judges the result twice:
the stitched database, and the same database after the tiny flow's resizing
and detailed placement (``make -C tests/cases/tiny place-from-gp`` on a copy
of its flow tree). Chain checker and shift test must pass on both, with the
block's own test-mode SDC rather than the one that the stitcher writes. The
shift test holds the active-high reset ``rst`` at 0 and toggles ``data_in``
and ``data_valid``, and ``make -C tests/tools tiny`` runs it the same way. The
scan length gives the Manhattan figure, since neither database is routed. A
copy of the SCANDEF with its first listed flop listed again in another chain
must fail both tools. The work goes to ``build/verify/tiny_hodden``, or to
``HODDEN_TINY_WORK``, and ``JUDGING_WORK`` moves the other tests' work in
the same way.

``make -C tests/tools tiny-stock tiny`` stitches the tiny
block with ``execute_dft_plan``, routes it with the tiny block's flow and
runs all three tools. ``make -C tests/tools scale`` times them on a
synthetic netlist of 45,052 cells with 8,000 scan flops in 16 chains.

Results
-------

The stock stitch needs a run-time copy of the SEQ Liberty with ``test_cell``
groups, since ``execute_dft_plan`` finds no scan cell in the kit's own.

=============================== ============ =========== =====================
run                             chaincheck   shift test  routed / Manhattan um
=============================== ============ =========== =====================
tiny, stock, clock mixing       FAIL, 7 s    FAIL, 12 s  165.2 / 183.2
tiny, stock, no mixing          PASS, 8 s    PASS, 14 s  185.9 / 201.4
tiny, hodden, placed            PASS, 8 s    PASS, 15 s  not routed / 164.6
tiny, hodden, detailed placed   PASS, 7 s    PASS, 14 s  not routed / 160.2
synthetic, 45,052 cells         PASS, 24 s   PASS, 100 s not routed, 17 s
=============================== ============ =========== =====================

The chain checker and the shift test were run again on the stock and
synthetic cases with the present SCANDEF rules, with the same verdicts and
faults. ``tiny-hodden`` takes about 75 s
and the whole ``test`` target about 6 minutes.

The stitched tiny block has 64 bits in 4 chains and no lockup latch, since
its two clocks lie in separate partitions. Chains ``c0`` and ``c3`` each
cross from falling to rising edge on one clock with fixed ends, and one flop
has an inverter ahead of its SI pin. It holds no segment run, so segment
runs and the latches inside them are tested on the hand-stitched block only.
A reading that counts every START and STOP flop in its run finds 5 bits in
the segment-run form of that chain of 4, because ``c1`` is named twice.

With clock mixing the checker reports what the stock step is known for:

.. code-block:: text

    [missing-latch] chain chain_0: no lockup latch on ram_q\[7\]$_DFF_N_ (u_mux_core/Y, fall) -> slow_fall_q\[2\]$_DFF_N_ (u_mux_div/Y, rise)
    [rise-fall] chain chain_0: rising-to-falling hop slow_fall_q\[0\]$_DFF_N_ (u_mux_div/Y, rise) -> slow_q\[2\]$_SDFF_PP0_ (u_mux_div/Y, fall)

The stock step labels flops by their cell, and the divided clock's mux
inverts, so its rising flops really capture on the falling edge. The shift
test loses that bit on ``chain_0`` (12 of 25 compared cycles wrong) and
passes the other three chains.

With ``--func-sdc`` the checker found these first stages.

======================================== ====== ========= =====
database                                 first  verdict   time
======================================== ====== ========= =====
tiny, hodden, placed                     0      PASS      3 s
load-store unit, tool ``3_5_place_dp``   127    PASS      14 s
the same, one first stage moved last     127    FAIL      14 s
vector unit revision 1, tool ``6_final`` 0      PASS      42 s
======================================== ====== ========= =====

The load-store unit's 127 are the groups that its document lists, bit for
bit, and all lie in ``bus``. The stitcher's export on that branch (commit
``12b691b``) flagged 617, which hold these 127, and flags the same 127 once
bounds between clocks no longer make an input asynchronous.
``make -C tests/tools lsu-sync-last`` copies the
restitched database, moves a first stage of ``bus`` from between its
neighbours to the end of its own chain, so that no length changes, and
moves its SCANDEF line after the chain's last flop. The checker must pass
the copy before and find exactly one fault after:

.. code-block:: text

    [first-stage] chain c6: ends on synchronizer first stage u_core_link.u_far_sync.meta_q\[1\]$_SDFF_PN0_ (D from u_bus_rst_sync.sync_rst_n$_DFF_PN0_ of bus_clk)

It needs the full-size tool branch (``LSU_TOOL`` names its results folder),
so it is not part of ``test``, and it fails when that database is missing.

On the synthetic netlist the Verilator build took 87 to 93 s with 4 jobs
and the 1,008 shift cycles 0.04 s, so the shift test of the vector unit should take
about two minutes, almost all of it in the build. The routed length of the
reduced vector unit's final database took 16.6 s (run record
of the stock branch's tree stage); the full-size block has not been measured
routed yet.

The frozen cell check was run on the vector unit's 1750 ps start, which was
built before the flow legalized the protected cells, against the final
databases of its three branches, and from each branch's ``3_place`` database
to its final one. It finds 515 protected cells (6 dont-touch, 509 boundary
flops, each one or two cells from an SRAM pin on its QN side), the same 515
that the stitcher's own export flags on that start. From the old start every
cell shows as moved, by at most 1.6 um, since global placement leaves them
off the rows.

================================ ====== ============ ======= =====
databases                        moved  orientation  master  time
================================ ====== ============ ======= =====
start to stock final             515    240          0       4.7 s
start to tool final              515    265          0       4.7 s
start to stockspec final         515    257          0       5.0 s
stock ``3_place`` to final       0      154          0       4.9 s
tool ``3_place`` to final        0      150          0       5.4 s
stockspec ``3_place`` to final   1      146          0       6.5 s
================================ ====== ============ ======= =====

After ``3_place`` the changes are mirrors about the vertical axis (MY to R0,
R180 to MX), apart from one boundary flop of the stockspec branch
(``lane[3].u_lane.ram_wd_q[26]``) that moved up one row and turned from MX
to R0. No cell was missing or changed its master.

``tests/tools/signoff_readers.py`` tries the readers on a real sign-off
folder: every ``slew`` and ``capacitance`` item must be read as bars reads it,
and the borrow tool, run on the folder, must find sign-off's own
``setup_slack_func_SS_ns`` within 1 ps. It is not part of ``make test``,
since it needs a routed block. It was run once on the tiny block, routed
and timed as below with ``tests/cases/judging/signoff_tiny.toml``, except
that the route went to another build folder and the configuration's three
paths were changed to match:

.. code-block:: sh

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/tests/cases/tiny/config.mk \
        WORK_HOME=$PWD/build/verify/tiny_route NUM_CORES=4 \
        DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*' \
        $PWD/build/verify/tiny_route/logs/asap7/tiny/base/6_report.log
    tools/stamp/stamp.py write --out SO.inputs.json --input database=DB
    signoff run tests/cases/judging/signoff_tiny.toml -j 4 --only timing --out OUT
    tools/stamp/stamp.py verify SO.inputs.json --input database=DB && cp SO.inputs.json OUT/inputs.json
    tests/tools/signoff_readers.py OUT --db DB --out BORROW

The route took about 3 minutes and sign-off 7 s. All six electrical items
were read (none over, worst slew 0.2615 ns of 0.32 at SS), and the borrow run
timed 167 endpoints with no latch and gave -0.370241 ns, the figure that
sign-off reports. Sign-off keeps its own copy of the database
(``layout/final.odb``), whose sha256 the borrow tool found equal to the one
given.

The borrow report and the new bars have not been run on a full-size
sign-off folder, and the borrow logic (latches that borrow) only on the
synthetic case above, through a folder laid out as ``signoff`` lays it out. The release 1.0 run records give
one pin over the slew limit at the slow corner for the stock branch and 44
for the stock specification branch, so on those figures the max slew bar of
the stock specification branch would be missed.
