hodden user guide
=================

hodden stitches the scan chains of a placed ASAP7 block inside an ORFS flow.
It orders the flops by placement, keeps each partition's flops in its own
chains, balances the chains under their MAXBITS, and puts a lockup latch
wherever a chain crosses from one clock to another. It stitches at global
placement and again from the legal positions after detailed placement, and
on the routed block it pads the shift-mode hold misses of the scan paths.
After a netlist drop both placement passes start from the order of the
earlier netlist and keep it wherever it still fits. A Python package makes
every decision, and a thin Tcl layer inside ``openroad`` reads the database
and applies the edits. These notes are for block owners. The rules and
algorithms are in the tool specification.

Installing
----------

The package needs Python 3.11 and nothing outside the standard library.
``openroad`` must be on ``PATH``, and ``FLOW_HOME`` must point at ORFS with
the asap7 platform. From the repository:

.. code-block:: sh

    python3 -m venv build/venv
    build/venv/bin/pip install -e .
    export PATH=$PWD/build/venv/bin:$PATH
    hodden --help

Every command takes ``--help``. ``python3 -m hodden`` with the repository on
``PYTHONPATH`` works as well, which is how the flow scripts call it.

Place in the flow
-----------------

The passes sit between the ORFS steps as below. Each pass reads one database
and writes a new one into its own output folder, and we copy that back over
the stage's database before the next step. The stock targets (``make
place``, ``make route``) rebuild a stage when its inputs look newer, and can
overwrite a database that hodden wrote, so the steps after a pass are run by
their ``do-`` targets, which skip the dependency check.

==================================== ======================== ======================= ==========================
after the ORFS step                  pass                     reads                   written back as
==================================== ======================== ======================= ==========================
``do-3_3_place_gp``                  ``hodden stitch``        ``3_3_place_gp.odb``    ``3_3_place_gp.odb``
``do-3_5_place_dp``                  ``hodden restitch``      ``3_5_place_dp.odb``    input of the port step
restitch                             ``flow/scan_ports.sh``   the restitched database ``3_5_place_dp.odb``
``do-5_route`` (``5_route.odb``)     ``hodden repair-hold``   ``5_route.odb``         ``5_route.odb``, then
                                                                                      ``do-finish``
any                                  ``hodden check``         any stage               (report only)
a rerun of a stage                   ``hodden replay``        the rerun's database    the stitched database
==================================== ======================== ======================= ==========================

Before the stitch
    The netlist must be scan-ready. Every flop to be scanned is already a
    scan cell (``SDFH`` or ``SDFL``), SE is on the scan enable, and SI is
    open. The scan ports exist and are placed by the pin plan, with no
    driver or load on them. Synthesis must not use ``DFFHQx4`` or
    ``DFFLQx4``, which have no scan twin, and the platform sets
    ``DONT_USE_CELLS`` after the design config is read, so the list goes on
    make's command line. A flop with an asynchronous reset has no scan twin
    on this kit either. The vector unit and the tiny block swap their flops
    in a ``POST_FLOORPLAN_TCL`` hook (``scan_ready.tcl``), one net-for-net
    rebuild per flop, and leave SI open so that no shared tie pulls the
    flops together in placement.

Stitch at global placement
    ``hodden stitch`` on ``3_3_place_gp.odb``. Keep the input as
    ``3_3_place_gp.start.odb``, because replay needs it, and copy
    ``stitched.odb`` over ``3_3_place_gp.odb``. Then run
    ``do-3_4_place_resized do-3_5_place_dp``. New latches are placed beside
    their launching flop and left to the flow's legalization.

Restitch after detailed placement
    ``hodden restitch`` on ``3_5_place_dp.odb`` with ``--scandef`` naming
    the stitch's ``scan.def``. It reorders the present chains from the legal
    positions and legalizes any moved latch with every other cell locked.

Scan-port buffering
    The stitchers join the scan ports straight to flops and latches, which
    sign-off's electrical check fails. After the restitch the vector unit's
    flow runs ``flow/scan_ports.sh IN_PATTERN OUT_PATTERN BUFFER TIE``. It
    gives every scan input that feeds a chain a buffer of its own, drives
    every scan output that ends a chain through a buffer, ties each spare
    scan output low, legalizes the new cells and runs ``check_placement``.
    The script runs ORFS's ``run`` target, so it needs three variables:
    ``ORFS_MAKE`` (the block's ORFS make command), ``BRANCH_IN_ODB`` (the
    restitched database, inside the results folder, where ORFS's
    ``load_design`` looks for it) and ``BRANCH_OUT_ODB``. Its output becomes
    ``3_5_place_dp.odb``, and the flow goes on with ``do-3_place
    do-3_place.sdc do-cts do-route do-finish``. The buffers change no chain,
    so the restitch's SCANDEF stays valid.

    Its detailed placement moves no placed cell, but it turns every cell
    that ORFS's mirroring step flipped back to its row's orientation. That
    includes dont-touch flops and SRAM boundary registers unless they are
    fixed (below).

Clock tree and routing
    These are the flow's own steps. The tree builder cannot move the clock
    pin of a dont-touch flop (ODB-0370), and hold repair stops on one
    (RSZ-3009), so the flag must be lifted from the tree onwards, as
    ``cts_dont_touch.tcl`` does for the tiny block and ``pre_cts.tcl`` for
    the vector unit. hodden keeps dont-touch flops and SRAM boundary
    registers in place through its own passes only. The vector unit fixes
    them as ``FIRM`` at the end of global placement
    (``protect_cells.tcl`` in ``POST_GLOBAL_PLACE_TCL``), which keeps them
    in place to the final database.

Shift-hold repair
    ``hodden repair-hold`` on the routed and filled database
    (``5_route.odb``), before the final stage. It writes ``repaired.odb``,
    from which the final stage writes ``6_final.odb``, on which sign-off
    runs. It also takes a routed ``6_final.odb``, as on the tiny block.

Replay after a rerun
    A change list carries a fingerprint of the database it was made on.
    When a stage is rerun and gives the same database again (a rerun of
    global placement with the same inputs, or the kept
    ``3_3_place_gp.start.odb``), ``hodden replay`` applies the stitch's edits
    without a new search, so the chains come out exactly as before. Replay
    refuses any other database with ``E_FINGERPRINT``. After a change that
    moves a touched cell, stitch again.

After a netlist drop
    The stitch and the restitch of the new netlist both take
    ``--previous``, naming the final SCANDEF of the earlier netlist, which
    is its restitch's ``scan.def``. The other steps are as above. See
    Netlist drop below.

``flow/orfs_stages.py branch`` runs this sequence for the vector unit: the
command given as ``--at-gp`` on ``3_3_place_gp.start.odb``, the ``--after-dp``
command on ``3_5_place_dp.odb``, and the ``--after-stitch`` command after
that, each with ``BRANCH_IN_ODB``, ``BRANCH_OUT_ODB``, ``BRANCH_RESULTS`` and
``ORFS_MAKE`` set, and the ``--after-route`` command in a repair stage
between detailed routing and the final stage, on ``5_route.unrepaired.odb``,
writing ``5_route.odb``. ``flow/hodden_branch.sh stitch`` and ``restitch``
are the commands that it calls, and ``flow/repair_hold_branch.sh`` is the
after-route command. Both give the passes the asap7 Liberty of all three Vt
flavours and every fakeram7 view, so they serve any asap7 block built from
those. After a netlist drop, ``--seed-from`` gives ``orfs_stages.py`` the
earlier netlist's start database, and ``hodden_branch.sh`` takes the
previous SCANDEF as its optional sixth argument, which it passes to both
passes as ``--previous``.

Inputs
------

=================================== ===========================================================
input                               notes
=================================== ===========================================================
database (``--db``)                 ``3_3_place_gp.odb`` for ``stitch``, ``3_5_place_dp.odb`` for
                                    ``restitch``, a routed database for ``repair-hold``,
                                    any stage for ``check``. The input is never modified in
                                    place.
scan specification (``--spec``)     TOML, one per block (below)
library description (``--library``) ``libraries/asap7.toml`` for every ASAP7 block
Liberty (``--liberty``)             the fast-corner files of every Vt flavour that the block
                                    uses, and its SRAM views. The export needs only edges and
                                    clock arcs, so one corner serves. A path may not hold a
                                    space.
test-mode SDC (``--sdc``)           the shift clock on its port and case analysis 1 on test
                                    mode and scan enable, so that the timer sees every flop's
                                    shift clock edge through the test clock muxes
functional SDC (``--func-sdc``)     the block's flow SDC. With it, synchronizer first stages
                                    are found by the timer in functional mode. Without it,
                                    every transfer between two branches of one clock is taken
                                    for a crossing, so always give it.
=================================== ===========================================================

Scan specification
~~~~~~~~~~~~~~~~~~

The tiny block's specification (``tests/cases/tiny/scan.toml``), shortened,
shows the format:

.. code-block:: toml

    [design]
    block = "tiny"                 # the database's block name
    scan_enable = "scan_en"
    test_mode = "test_mode"
    shift_clock = "scan_clk"
    shift_period_ns = 10.0

    [[partition]]
    name = "core"
    default = true                 # every scan cell that no other partition takes

    [[partition.chain]]
    name = "c0"
    scan_in = "scan_in[0]"
    scan_out = "scan_out[0]"
    maxbits = 30

    [[partition.ordered]]
    name = "lfsr_low"
    elements = ['lfsr_q\[0\]$_SDFF_PP1_', 'lfsr_q\[1\]$_SDFF_PP0_']

    [[partition]]
    name = "slow"
    instances = ["slow_*", "sync_*"]

    [exclude]
    instances = ['div_q$_SDFF_PP0_']   # scan cells left out of every chain

- Instance names are the database's own, escapes included (``lfsr_q\[0\]``
  above). In a pattern ``*`` matches any run of characters and ``?`` one
  character, and brackets are literal. The simplest way to get the names is
  a ``--dry-run`` stitch, whose ``snapshot.json`` lists every scan element.
- Every scan cell that is not excluded must fall in exactly one partition.
  A FLOATING flop moves only between the chains of its own partition.
- MAXBITS counts scan flops. A lockup latch holds no bit.
- An ORDERED segment is kept whole and in its listed order, and lies in one
  partition. Its edges are the shift-mode edges, which are swapped behind
  an inverting test clock mux (an SDFH flop there shifts on the falling edge
  of the shift clock). List falling-edge elements before rising-edge ones.
- Each scan port is used once. Spare ports may exist on the block.

Library description
~~~~~~~~~~~~~~~~~~~

``libraries/asap7.toml`` names, by master pattern, the scan cells with their
pins and active edge, the two lockup latches (``DLLx1`` transparent low and
``DHLx1`` transparent high), the clock gates, the buffers and inverters that
may sit on a scan-in path, and the delay cells that ``repair-hold`` may use
(``HB1xp67`` to ``HB4xp67``). It names no block. A block that uses a master
outside these patterns stops with ``E_LIBRARY``, and the pattern is added
here.

Commands and options
--------------------

``stitch`` and ``restitch`` take the same options, and ``check`` takes most
of them:

.. code-block:: sh

    hodden stitch --db 3_3_place_gp.start.odb --spec scan.toml \
        --library libraries/asap7.toml --liberty LIB ... \
        --sdc test_mode.sdc --func-sdc constraint.sdc --out hodden_stitch
    hodden restitch --db 3_5_place_dp.odb --scandef hodden_stitch/scan.def ... --out hodden_restitch
    hodden check --db 6_final.odb --scandef hodden_restitch/scan.def ... --out hodden_check
    hodden replay --db 3_3_place_gp.odb --changes hodden_stitch/changes.jsonl --out replayed.odb

==================== ============================ ============================================================
option               commands                     meaning
==================== ============================ ============================================================
``--db``             all                          input database
``--spec``           all but replay               scan specification
``--library``        all but replay               library description
``--liberty``        stitch, restitch, check      Liberty files for the export
``--sdc``            stitch, restitch, check      test-mode SDC for the export
``--func-sdc``       stitch, restitch, check      functional SDC, which finds synchronizer first stages
``--out``            all                          output folder; for ``replay``, the database to write
``--budget``         stitch, restitch             search time in seconds, 60 unless given
``--dry-run``        stitch, restitch             write every file but the database
``--snapshot``       stitch, restitch, check      read this snapshot instead of exporting one
``--scandef``        restitch, check              SCANDEF of the present stitch; without it, restitch
                                                  traces the chains in the database
``--previous``       stitch, restitch             final SCANDEF of the earlier netlist, after a netlist drop
``--keep-gain``      stitch, restitch             estimated scan wire (um) that a move must gain for each
                                                  previous hop it breaks, 1.0 unless given
``--changes``        replay                       change list to apply
==================== ============================ ============================================================

``repair-hold`` takes its own set:

.. code-block:: sh

    hodden repair-hold --db 6_final.odb --spec scan.toml --library libraries/asap7.toml \
        --liberty-fast LIB ... --liberty-slow LIB ... --sdc shift_hold.sdc \
        --rcx-rules $FLOW_HOME/platforms/asap7/rcx_patterns.rules --out hodden_hold

======================================= ======== ===================================================
option                                  default  meaning
======================================= ======== ===================================================
``--liberty-fast``                               Liberty files of the fast corner, where hold is
                                                 timed
``--liberty-slow``                               Liberty files of the slow corner, where setup and
                                                 hold are timed (an endpoint is repaired against
                                                 the worse hold of the two corners)
``--sdc``                                        the sign-off test-mode SDC with its derates (5% in
                                                 the test blocks). It is sourced with
                                                 ``::clock_tree_built`` set, as sign-off does.
``--rcx-rules``                                  the platform's OpenRCX rules
``--margin``                            1.0      hold slack (ps) that every scan endpoint must
                                                 reach, and setup slack that no string may go below
``--rounds``                            3        repair rounds, 1 to 3
``--max-cells``                         6        delay cells in one string
``--derate``                            0.05     derate assumed when a string's delay is estimated
``--threads``                           3        threads of the routers and of extraction
``--signoff-fast``, ``--signoff-slow``           sign-off's timing facts (``sta.tsv``) on the same
                                                 database, compared endpoint by endpoint with the
                                                 pass's own slack
======================================= ======== ===================================================

A search that ends inside its budget gives the same order on every run. One
that runs out of budget stops by the clock, so a slower machine can give
another order; use ``replay`` to reproduce a stitch exactly.

Outputs
-------

A pass writes into ``--out`` only once the whole pass has succeeded, so a
failed pass leaves the folder's earlier files as they were.

========================== ================================ ==================================================
file                       written by                       contents
========================== ================================ ==================================================
``stitched.odb``           stitch, restitch                 the restitched database (not with ``--dry-run``)
``scan.def``               stitch, restitch                 SCANDEF (DEF 5.8 ``SCANCHAINS``), one chain for
                                                            each run of one clock and edge, named
                                                            ``<chain>_<k>``
``test_mode.sdc``          stitch, restitch                 shift clock at ``shift_period_ns``, a generated
                                                            clock on each clock gate output, case analysis on
                                                            test mode and scan enable, scan port delays of a
                                                            fifth of the shift period
``changes.jsonl``          stitch, restitch, repair-hold    the change list, with its fingerprint header
``report.txt``             stitch, restitch, repair-hold    the report, and ``report.json`` the same in JSON
``snapshot.json``          stitch, restitch, check          what the export read from the database and the
                                                            timer
``export.log``             stitch, restitch, check          the export's openroad log
``replay.log``             stitch, restitch                 the edits' openroad log
``check.txt``              check (with ``--out``)           one line for each fault, then the count
``repaired.odb``           repair-hold                      the repaired and routed database
``endpoints.tsv``          repair-hold                      hold and setup slack (ps) of every scan endpoint
                                                            in each round
``changes_N.jsonl``        repair-hold                      the change list of round N, against the database
                                                            before it
``timing_N_*.tsv``         repair-hold                      the timer's facts of round N at each corner
``round_N.drc.rpt``        repair-hold                      the detailed router's violations after round N
``round_N.recheck_K.rpt``  repair-hold                      the router's checker on the K-th area of Recheck
                                                            markers after round N
``eco_N.log``              repair-hold                      openroad log of round N's edits, ECO route and
                                                            extraction (round 0 extracts only)
``eco_N_try_K.log``        repair-hold                      try K of round N, after the route stopped with
                                                            DRT-1231 on the pins in ``reroute_pins.txt``
``eco_N_own_rule.log``     repair-hold                      round N routed again with the pass's own rule,
                                                            after the route with the rules in force left
                                                            violations on the pass's nets
``reroute_pins.txt``       repair-hold                      pins whose nets were routed afresh after DRT-1231
``timing_N_*.log``         repair-hold                      openroad log of round N's timing at each corner
========================== ================================ ==================================================

The SCANDEF is meant for a later reorder. Because each of its chains holds
one clock and edge, a DEF-legal reorder can never join two clocks without a
latch or put a rising-edge flop before a falling-edge one, and its MAXBITS
add up to each tester chain's MAXBITS. The written ``test_mode.sdc`` is a
minimal shift-mode constraint set for the stitched block. It has no derates
or tester budgets, so sign-off keeps its own test-mode SDC.

Report
------

``report.txt`` gives, for each partition, its bits against its MAXBITS and
the water level, its domains (clock source point and edge), and a table of
chains with bits, MAXBITS, target, parity and latches. The runs follow with
their SCANDEF PARTITION names. Below them are the lockup latches, the
elements left out of scan, the search's time and last gain, and notes. A
pass with ``--previous`` adds a section on the reuse of the previous order,
described under Netlist drop. Every chain or element that the pass left alone
has its reason:

==================================== ==============================================================
section and line                     meaning and action
==================================== ==============================================================
Targets off the water level, a       the ORDERED segments packed into the chain hold more bits
target above the level               than the level. This is expected, and the segment can be
                                     split if the balance matters.
Targets off the water level, a       other chains of the partition were raised by their segments
target below the level
Chains left alone, no element is     the partition has fewer bits than chains. Remove the chain or
assigned to it                       move flops into the partition.
Chains left alone, its present       a restitch found its connections already as planned
connections already match the plan
Left out of scan, excluded by the    the ``[exclude]`` pattern that took it
specification
Left out of scan, feeds a clock path the flop's output reaches a clock pin (a divider, a clock
                                     select). Shifting it would change its own clock.
Notes, ordered segment at the fixed  a later SCANDEF reorder could split that segment. Check the
START or STOP                        reordered chains with ``hodden check``.
Notes, first stage has no partner    a later reorder could end a run on that synchronizer first
                                     stage
Notes, latch is removed              a restitch found no hop that needs the latch any more
==================================== ==============================================================

The parity of a chain is the number of inversions from scan-in to scan-out,
modulo two, and the tester pattern must follow it. The tool never adds or
drops an inverter, so parity changes only when the chain's elements change.

The repair-hold report gives the cells added and, for each round, the worst
scan hold slack, the counts under the margin and under zero, the worst setup
slack, the misses that the pass created and the detailed router's violation
count. Only violations on edited nets and cells count against the pass;
any others are counted apart. It also gives, for each round, how the clock
nets' non-default rules were treated in the ECO route, every rule net whose
wiring the route changed with the result of its spacing check, and at the end
the ECO route's time beside the pass's (``ECO route N s of the pass's M s``).

The report lists every hold endpoint under the margin in the first round,
scan or not, with its kind, its slack before and after and the string of
delay cells added. The change list, replayed on the input database, gives
the repaired netlist and the delay cells' places but not the routing. An
endpoint still under the margin at the end has a reason:

============ ====================================================== ===============================================
reason       meaning                                                action
============ ====================================================== ===============================================
``not_scan`` the hold check is not on a scan endpoint               a functional miss in shift mode, for the flow's
                                                                    own repair
``setup``    every string long enough for hold would break setup    look at the hop's clock skew. A better order or
             at the slow corner                                     placement is needed, not more delay.
``length``   the deficit needs more cells than ``--max-cells``      raise ``--max-cells``, or look at the skew
``rounds``   still under the margin after the last round            rerun on ``repaired.odb``
============ ====================================================== ===============================================

We route the repair with the clock rules in force whenever the router can.
The rules stay on, the router runs step by step in its incremental mode, and
no net that already has wires is ripped up, so the clock nets cannot move and
every new wire keeps each clock rule's spacing. A plain route cannot do this.
The router reads the flow's clock wiring back without the taper at its pins,
reports spacing violations there before any edit (44 on the tiny block), and
its repair iterations then reroute the clock nets (seven of the tiny block's
twelve rule nets moved in a plain route with no edit at all). Only when the
stepped route leaves a violation on the pass's own nets or cells does the
pass route the round again with the clock rules off and its own rule,
``hodden_hold_spacing``, on its nets. That rule's spacing on each layer is
the widest of the block's rules, so new wires still keep the clock spacing,
except at their own pins, where the router tapers them. The report says which
way each round was routed. A clock net that a round rerouted is named, and
the pass exits with 1 when any of its new wires lies closer to another net's
wire than its rule allows. The price is router time. A step with the rules
in force took about twice the CPU time of an iteration with them off on the
tiny block and a third more on the full-size vector unit. The route also
takes at least two steps wherever the clock nets' pin stubs raise markers,
as they do on both blocks, so the full-size ECO route of one round went from
378 s to 882 s.

Exit status and errors
----------------------

====== ==============================================================================
status meaning
====== ==============================================================================
0      success
1      ``check`` found a fault; ``repair-hold`` left endpoints under the margin (its
       database and report are still written); ``stitch`` or ``restitch`` failed its
       own check of the plan and wrote nothing
2      bad or unsupported input, or a failed openroad step. Nothing is written.
3      internal error. Keep the inputs and the traceback for the tool's maintainers.
====== ==============================================================================

Every error stops the pass before its first edit and prints its code and a
message that names the object at fault.

========================== ===================================================== ==================================================
code                       cause                                                 what to do
========================== ===================================================== ==================================================
``E_INPUT``                a missing input file, or an output that would         fix the path, or choose another ``--out``
                           overwrite the input database
``E_SPEC``                 the specification is malformed or names a missing     compare the names with ``snapshot.json`` of a
                           block, port or instance                               ``--dry-run``
``E_PARTITION``            a scan cell is in no partition or in two              add a pattern or a default partition, or
                                                                                 exclude the cell
``E_LIBRARY``              the library description is malformed, or a scan cell  add the master's pattern to the library
                           or delay cell is not described                        description
``E_CAPACITY``             a partition's bits exceed its MAXBITS, or an ORDERED  raise MAXBITS, add a chain or split the segment;
                           segment fits no chain                                 the message gives the shortfall
``E_CAPACITY_UNDECIDED``   the exact pack of ORDERED segments did not finish     leave more spare bits or use fewer, smaller
                           in its time limit                                     segments
``E_ORDERED_EDGE``         an ORDERED segment holds a rising-to-falling hop      reorder the segment by its shift-mode edges
``E_SYNC_LAST``            no split of a domain keeps every synchronizer first   give the domain more ordinary flops, move the
                           stage off a chain's end and off a latch               first stages to another partition, or exclude
                                                                                 them
``E_UNSUPPORTED``          an input that the tool does not handle: an element    the message names the element; change the netlist
                           with no shift clock or with both edges, SI driven by  or exclude it. After a drop the earlier SCANDEF
                           logic, a name that DEF or SDC cannot hold, a          goes in ``--previous``, never in ``--scandef``.
                           ``--scandef`` that lists a cell that is no scan
                           element
``E_SNAPSHOT``             a snapshot of another format                          export again (drop ``--snapshot``)
``E_SCANDEF``              a SCANDEF that does not parse                         pass the ``scan.def`` that hodden wrote
``E_PREVIOUS``             the ``--previous`` SCANDEF names another block or no  pass the earlier netlist's final ``scan.def`` of
                           DESIGN, has a PARTITION label that names no           the same block (see Netlist drop)
                           partition of the specification, lists an element
                           twice, or has a run name that is not ``<chain>_<k>``
``E_FINGERPRINT``          replay on a database other than the one the list was  stitch again on this database
                           made on; the message names the first difference
``E_REPLAY``               an edit that does not apply                           report it with the change list and the database
``E_TOOL``                 an openroad step failed; the message ends with the    read the log lines in the message, since the log
                           last lines of its log                                 file that it names is removed with the failed
                                                                                 pass's scratch folder. A step's time limit is
                                                                                 ``HODDEN_OPENROAD_TIMEOUT`` (s, 1800 by default).
``E_UNROUTED``             repair-hold: a net has no detailed routing            run it on the routed, final database
``E_PARASITICS``           repair-hold: extraction left a net without            check ``--rcx-rules`` and the routing
                           parasitics, or the rules cannot be read
``E_SDC``                  repair-hold: the SDC fails, or has no clock on the    give the test-mode SDC, not the functional one
                           shift clock port
``E_PLACEMENT``            repair-hold: ``check_placement`` fails after the      report it with the input database
                           edits
========================== ===================================================== ==================================================

What the tool leaves alone
--------------------------

- Dont-touch flops and SRAM boundary registers (a flop with an SRAM pin on
  its D or output net, through up to four buffers or inverters) keep their
  place and master. They are locked before every legalization, and no cell
  goes on their functional fanout. Their SI pin is still connected: the Tcl
  layer lifts the flag for that edit alone and sets it again in the same
  step. A hold delay cell may go in front of the next element's SI pin.
- A synchronizer first stage (a flop whose D comes from another clock, or
  from an input that the functional SDC leaves asynchronous) is never the
  last element of a chain and never launches into a lockup latch, so the
  crossing check at sign-off still sees it feed only its second stage.
  Generated clocks count as their master's, so a transfer into a divided
  clock, as in the tiny block, is no crossing.
- A flop whose output reaches a clock pin is left out of every chain, and
  the report says so. An ORDERED segment that names one is ``E_SPEC``.
- Buffers and inverters on a flop's own scan-in path stay, and so does
  every tap, so every element keeps its polarity.
- No functional path gains a cell. A tap's net gains the next scan-in pin
  and its wire. ``repair-hold`` puts its delay cells in front of that
  scan-in pin, so the tap's net then carries one delay cell input in its
  place.
- Clock gates named in the library description do not split a clock, so
  flops of one clock behind different gates share chains without a latch.

Netlist drop
------------

After a netlist drop the new netlist is placed from an ECO start, and both
placement passes read the order that the earlier netlist ended with. They
keep a surviving flop in its previous run, and keep the hops between
survivors, wherever the flop's partition, clock and edge are unchanged and
the old order still fits the new placement. Everything else is placed as in
a fresh stitch, and the report says what moved and why.

The ECO start
~~~~~~~~~~~~~

In the new netlist's start, flops, macros and instances named in the RTL
begin where the earlier netlist's global placement put them, every other
movable cell is unplaced, and global placement then runs incrementally.
Only those cells are seeded because synthesis numbers the other cells in
netlist order, so after a drop a matched number is another gate. For the
vector unit, ``flow/orfs_stages.py --seed-from`` names the earlier start
database and runs ``flow/seed_positions.tcl`` and
``flow/drop_place_gp.tcl``. The second writes the matched flops'
displacement (median, 95th percentile, largest) to ``displacement.txt`` in
the results folder. The tiny block's drop case has its own two scripts
(``previous.tcl`` and ``seed.tcl``) and also takes the earlier die, pin
plan and SRAM place.

Where ``--previous`` goes
~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================== ============================== ================================
pass on the new netlist                         ``--scandef``                  ``--previous``
=============================================== ============================== ================================
``stitch`` on ``3_3_place_gp.start.odb``        none                           the earlier netlist's final
                                                                               SCANDEF
``restitch`` on ``3_5_place_dp.odb``            the new stitch's ``scan.def``  the same earlier SCANDEF
``check``, ``repair-hold``                      as without a drop              not taken
=============================================== ============================== ================================

The earlier netlist's final SCANDEF is the one that its restitch wrote after
detailed placement (``hodden_restitch/scan.def``). Its order was made on the
legal positions, and nothing later changes it, since the port step adds
only buffers and ``repair-hold`` adds delay cells and writes no SCANDEF. The
earlier stitch's SCANDEF is the wrong input, because its restitch may have
reordered it.

The restitch gets the same earlier SCANDEF again. Without ``--previous`` it
still runs, but its search may then break any previous hop, and its report
has no reuse section. The earlier SCANDEF never goes in ``--scandef``.
Where it names a flop that the new netlist no longer has, the restitch
refuses it there with ``E_UNSUPPORTED``.

What is kept and what moves
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Elements are matched by instance name. A surviving element keeps its
previous run, and its place in the order, when its partition, its domain
(clock source point and edge) and its ORDERED membership are unchanged and
its previous run is matched in the new chain set. Every other element moves,
for the first reason that applies:

================= ========================================================== ==============================================
reason            meaning                                                    action
================= ========================================================== ==============================================
``new``           the previous SCANDEF does not name it                      none, the drop added it
``partition``     it lies in another partition than its previous run         none where the drop or the specification moved
                                                                             it, otherwise check the partition patterns
``clock``         its clock source point is not its previous run's           none where the drop moved it to another clock
``edge``          its edge is not its previous run's                         none where the drop moved it to the other edge
``ordered``       its ORDERED membership changed, or its segment moves whole see ORDERED segments below
``unmatched run`` its previous run has no match in the new chain set         see Chain matching below
``balance``       it left its chain to meet the new targets, or the capacity many of them mean that the targets moved.
                  pack put its segment in another chain                      Compare MAXBITS and the partition's bits with
                                                                             the earlier report.
================= ========================================================== ==============================================

``partition``, ``clock`` and ``edge`` are what the drop changed. Left in
its old place, such a flop would sit in another partition's chain, or give
a hop between clocks without a latch or a rising-to-falling hop.

Flops that the drop removed are spliced out. New and moved elements go to
the cheapest insertion point in a run of their own partition and domain.
MAXBITS and the chain targets are worked out from the new specification
first, and an overfull chain gives up the fewest elements at its run ends,
to a chain of the same partition and domain where one has room. The lockup
latches are worked out again on every hop, as in a fresh stitch. The
earlier netlist's latches and hold delay cells are not in the new netlist,
and the SCANDEF items without bits are passed over.

Chain matching
~~~~~~~~~~~~~~

Chains are matched by partition and domain, never by chain name. Within
each partition the previous tester chains are matched to the new chains at
the least total distance between their scan ports. Each previous run then
maps to the run of its present domain in the matched chain. A domain is
known by the present name of its source point (``u_mux_core/Y``), which is
the one that most of the run's surviving elements now have. The domain index
in a PARTITION label only counts domains in their order of first appearance
in that SCANDEF, and a synthesized number changes with the netlist, so
neither is used.

Where a partition and domain gained a chain, the balance fills the new
chain. Where one lost a chain, the runs of the previous chains left over
have no match, and nor has a second run of one domain in a chain. Their
elements move with the reason ``unmatched run``. At the restitch a previous
run maps to the present chain that holds most of its elements that may
stay.

ORDERED segments
~~~~~~~~~~~~~~~~

ORDERED segments come from the new specification. Each one is compared
with the previous ORDERED section that holds most of its members, and is
``unchanged`` (the same members in the same order), ``changed``, or ``new``
(no previous section holds a member). An unchanged segment stays in its
chain. A changed or new segment is placed whole, in its listed order, in
the chain with its cheapest insertion point that the capacity pack allows,
and at its cheapest place in that chain. Its members move with the reason
``ordered``, and the report lists the members that it gained and lost. A
segment that lost a member which the drop removed is changed, not an
error. The gained and lost members show whether the new specification lists
the segment as the test team meant it.

Keep gain
~~~~~~~~~

The local search starts from the previous order. Kept elements stay in
their chain, so the search reorders inside each run and exchanges only new
and moved elements between chains. A move may break previous hops only
where it gains more than ``--keep-gain`` (1.0 um unless given) of estimated
scan wire for each one. A larger keep gain keeps more of the order and
costs wire, and zero lets the search reorder freely inside the pinned runs.
The pass spends 30% of its budget on a fresh stitch of the same start and
specification, which the report compares with. At the restitch the search's
last gain can be negative, because the search trades wire for previous
hops.

A stitch with ``--snapshot`` and ``--dry-run`` on the stitch's own
``snapshot.json`` tries another keep gain in seconds, without openroad.

Reading the reuse report
~~~~~~~~~~~~~~~~~~~~~~~~

``report.txt`` has a section "Reuse of the previous order", and
``report.json`` holds the same under ``reuse``:

===================================== ===========================================================================
line                                  meaning
===================================== ===========================================================================
previous SCANDEF, runs and elements   the block that it names and what it holds, and the keep gain
estimated scan wire against a fresh   the plan's estimate by the hop cost, and the fresh stitch's on the same
stitch                                start. ``no fresh stitch`` means that it stopped on an error, given in the
                                      notes.
partition table                       previous hops between two elements that were in the partition and still
                                      are, how many are still consecutive in the same direction (latches passed
                                      over), and their kept share (``-`` with no previous hop)
mapping table                         for each previous run its partition, its present source point and edge,
                                      the new chain and run (``-`` without a match), its elements and how many
                                      kept their run
ordered segment table                 each segment's status and the members that it gained and lost
moved elements                        the count for each reason, then every moved element with its reason and
                                      its previous and new chain (``-`` for a new element)
removed since the previous SCANDEF    named elements that are no scan element now, excluded ones among them
===================================== ===========================================================================

Two readings call for action:

- A low kept share. First look at the mapping. Where ``kept`` is close to
  ``elements``, the flops stayed in their runs and the search broke the hops,
  because the new placement no longer fits the old order. Compare the
  matched flops' displacement with the average hop of the earlier chains
  (the earlier restitch's ``length_um`` over its hops). Where the flops
  moved further than a hop, little of the order can be kept at a small keep
  gain. Try a few keep gains on the snapshot and choose the one whose wire
  is acceptable. Where ``kept`` itself is low, read the reasons. ``new``,
  ``clock``, ``edge`` and ``partition`` are the drop itself. A run of
  ``balance`` or ``unmatched run`` moves means that the targets or the chain
  set changed, and the specification should be checked against the earlier
  one.
- A fresh estimate well below the plan's. The kept order costs that wire,
  and the wire-length bar is judged on the routed scan wire. Lower the keep
  gain. At zero the plan differs from a fresh stitch only in its starting
  order and in kept elements staying in their previous chains. Where the
  fresh estimate is still well below there, the previous order no longer
  fits the placement, and a stitch without ``--previous`` gives the shorter
  chains.

Refused previous SCANDEFs
~~~~~~~~~~~~~~~~~~~~~~~~~

The pass never falls back to a fresh stitch. A previous SCANDEF that it
cannot read against the new specification stops it with ``E_PREVIOUS``
before any edit, and nothing is written. The causes are a SCANDEF of another
block, or with no DESIGN line, a PARTITION label that names no partition of
the new specification, an element listed twice, and a run name that is not
``<chain>_<k>``. A file that is no SCANDEF at all is ``E_SCANDEF``. The two
usual cases read:

.. code-block:: text

    hodden stitch: E_PREVIOUS: the previous SCANDEF is of block vector_unit, the database is tiny
    hodden stitch: E_PREVIOUS: PARTITION half_1_fall of previous SCANDEF run c2_1 names no partition of the specification

The second comes from a partition renamed in the new specification, so a
drop keeps the earlier partition names. Chain names may change.

Limits
------

- After a netlist drop the lockup latches and hold delay cells of the
  earlier netlist are not reused. The passes work the latches out again on
  every hop, and ``repair-hold`` pads the new routed block afresh.
- The drop case of the tiny block stops after the restitch and the port
  step. Its Makefile has no routing target, and its configuration has none
  of the clock tree hooks that lift dont-touch.
- ``hodden check`` checks a SCANDEF against a fresh export and the rules. It
  does not trace the chains through the netlist, which is the independent
  chain checker's job (``tools/chaincheck``).
- ``E_SYNC_LAST`` can be raised where another split of the domain between
  chains would have avoided it, most often when each chain's share of the
  domain is a single flop.
- The ordering stops at a local optimum and does not restart. On six-flop
  cases it came out 5 to 15% above the best order.
- A new lockup latch is placed 1.5 um beside its launching flop. The hop from
  the latch to the next run can be long, and the flow's repair may then
  buffer it.
- A latch that a restitch keeps stays on the clock net that it had, even
  where its launching flop has changed.
- An inverter on a hop that is not on an element's own scan-in path flips
  the chain's real parity, which the report cannot see.
- Replay refuses a restitch's list, with ``E_FINGERPRINT``, where the flow
  has put a buffer in front of an existing latch's data pin.
- An element whose shift edge the timer does not resolve (clocked by neither
  the shift clock nor a gate's clock, or by both edges) stops the pass with
  ``E_UNSUPPORTED``.
- The scan outputs of chains that end on a register clocked on the falling
  edge of the shift clock can miss output hold at the fast corner. Hold
  repair pads them.

Worked example: the tiny block
------------------------------

The tiny block (``tests/cases/tiny``) has two clocks behind gate-built test
clock muxes, a clock gate, one SRAM with falling-edge capture registers, a
dont-touch flop and an inverter ahead of one SI pin, in four chains of two
partitions. The steps below run from the repository's top folder.

.. code-block:: sh

    make -C tests/cases/tiny place
    tiny=$PWD/tests/cases/tiny
    work=$PWD/build/tiny
    results=$work/results/asap7/tiny/base
    lib=$FLOW_HOME/platforms/asap7/lib/NLDM
    fast="$lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz $lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
      $lib/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz $lib/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz
      $lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $lib/fakeram7_64x21.lib"
    common="--spec $tiny/scan.toml --library libraries/asap7.toml --liberty $fast
      --sdc $tiny/test_mode.sdc --func-sdc $tiny/constraint.sdc"
    export NUM_CORES=3

    # STITCH
    cp $results/3_3_place_gp.odb $results/3_3_place_gp.start.odb
    hodden stitch --db $results/3_3_place_gp.start.odb $common --out $work/hodden_stitch
    cp $work/hodden_stitch/stitched.odb $results/3_3_place_gp.odb
    make -C tests/cases/tiny place-from-gp

    # RESTITCH AND SCAN PORTS
    hodden restitch --db $results/3_5_place_dp.odb --scandef $work/hodden_stitch/scan.def $common \
        --out $work/hodden_restitch
    cp $work/hodden_restitch/stitched.odb $results/3_5_place_dp.restitched.odb
    ORFS_MAKE="make -C $FLOW_HOME DESIGN_CONFIG=$tiny/config.mk WORK_HOME=$work" \
      BRANCH_IN_ODB=$results/3_5_place_dp.restitched.odb BRANCH_OUT_ODB=$results/3_place.odb \
      flow/scan_ports.sh 'scan_in\[*\]' 'scan_out\[*\]' BUFx2_ASAP7_75t_R TIELOx1_ASAP7_75t_R
    hodden check --db $results/3_place.odb --scandef $work/hodden_restitch/scan.def $common

    # TREE, ROUTING AND HOLD REPAIR
    make -C tests/cases/tiny route-from-place
    hodden check --db $results/6_final.odb --scandef $work/hodden_restitch/scan.def $common
    python3 tools/chaincheck/chaincheck.py --db $results/6_final.odb --liberty $fast \
        --sdc $tiny/test_mode.sdc --spec $tiny/scan.toml --scandef $work/hodden_restitch/scan.def \
        --out $work/chaincheck
    slow=${fast//_FF_/_SS_}
    hodden repair-hold --db $results/6_final.odb --spec $tiny/scan.toml --library libraries/asap7.toml \
        --liberty-fast $fast --liberty-slow $slow --sdc $tiny/shift_hold.sdc \
        --rcx-rules $FLOW_HOME/platforms/asap7/rcx_patterns.rules --out $work/hodden_hold

    # REPLAY AFTER A RERUN OF GLOBAL PLACEMENT
    rm $results/3_3_place_gp.odb
    make -C tests/cases/tiny place
    hodden replay --db $results/3_3_place_gp.odb --changes $work/hodden_stitch/changes.jsonl \
        --out $work/replayed.odb
    cp $work/replayed.odb $results/3_3_place_gp.odb

The tiny block's ``place-from-gp`` target runs ``do-3_4_place_resized
do-3_5_place_dp do-3_place do-3_place.sdc`` in one go, so the restitch reads
``3_5_place_dp.odb`` and the port step writes ``3_place.odb`` directly. Its
``route-from-place`` target runs ``do-cts do-route do-finish``. The tiny
block's Makefile gives ORFS four threads on make's command line, which
``NUM_CORES`` in the environment does not change. ``flow/scan_ports.sh``
takes ``NUM_CORES`` from the environment, and ORFS uses every core when it is
unset.

The specification excludes the divider flop ``div_q``, whose output clocks
partition ``slow`` (the export flags it as a clock path as well), so the
report lists it as excluded by the specification. The stitch reports 63 bits
in four chains and no lockup latch, since neither partition holds two
clocks. Partition ``core`` holds 49 bits, so ``c1`` is full at its MAXBITS
of 24 and ``c0`` takes 25 of its 30. ``c0`` starts with the eight
falling-edge SRAM capture registers (``ram_q``), which form a SCANDEF run of
their own. Partition ``slow`` holds 14 bits in ``c2`` and ``c3``. Each scan flop inverts from SI to QN, so a
chain's parity is its bit count modulo two, except in ``c2``, where the
inverter ahead of ``slow_q\[2\]`` makes it even. The restitch leaves ``c2``
and ``c3`` as they are. Both checks report 6 SCANDEF chains and no fault.
On ``6_final.odb`` the flow's setup repair has put a buffer in front of the
SI pin of ``ram_q\[7\]``, which the SCANDEF names as a STOP. The export then
enters that flop at the buffer, and the check takes the flop's own SI as its
entry too. The chain checker traces all four chains to their scan-out ports
and passes (59 hops, no fault).

The hold repair finds four scan endpoints under its 1 ps margin at the fast
corner, the worst at ``scan_out[3]`` (-12.5 ps), and pads each with one
delay cell (three ``HB1xp67`` and one ``HB2xp67``) in one round. After it the
worst scan hold slack is +6.3 ps and the worst scan setup slack at the slow
corner is 416.5 ps. The 28 hold misses at the SRAM's inputs are functional
paths and are reported as ``not_scan``. In that trial the ECO route
reported 59 spacing violations, each on a clock tree net with a non-default
rule and none on an edited net or cell, so the pass exited with 0. These are
the router's own markers at the clock nets' pin stubs (see the repair-hold
report above). The pass now keeps the rules in force for its route. On the
block that ``tests/cases/tiny/repair_hold.sh`` stitches and routes, the route
took two router steps and left 57 violations, 53 of them on rule nets,
supply nets and cells alone and none on an edited net or cell, and neither
a clock net nor any other net was rerouted. The walkthrough above has not
been rerun since that change.

The rerun of global placement gives the same database byte for byte, so the
replay applies all 73 edits and gives exactly the stitched database.

On a machine busy with other runs the steps took about five minutes:

============================================= ==========
step                                          time (s)
============================================= ==========
``make place``                                39
each of stitch, restitch and check            3
``place-from-gp``                             6
``flow/scan_ports.sh``                        3
``route-from-place``                          112 to 116
chain checker                                 3
``repair-hold`` (91 s in its ECO route)       102
rerun of global placement                     4
replay                                        0.3
============================================= ==========

Worked example: a netlist drop on the tiny block
------------------------------------------------

The tiny block's drop case (``tests/cases/tiny/drop``) is a second revision
of the block (``tiny_drop.v``) with its own specification (``scan.toml``).
Against the first revision:

- ``shadow_q[7:6]`` are removed and ``tag_q[2:0]`` are added,
- ``lfsr_q[15:12]`` move to the divided clock, behind an inverter on the
  divided clock mux's output,
- ``toggle_q`` moves to the falling edge of the core clock,
- ``acc_q[7]`` moves to partition ``slow`` by the specification,
- the ORDERED segment ``lfsr_low`` is as before.

Its start keeps the first revision's die, pin plan and SRAM place, seeds
the flops and the RTL-named cells at the first revision's global placement,
and runs global placement incrementally. The drop's ``make place`` reads
these from ``build/tiny``, and the previous SCANDEF is the restitch's
output of the walkthrough above, so that walkthrough must have run first,
at least to its restitch. The steps below go on in the same shell, with its
variables, from the repository's top folder.

.. code-block:: sh

    # DROP START
    make -C tests/cases/tiny/drop place
    drop=$tiny/drop
    drop_work=$PWD/build/tiny_drop
    drop_results=$drop_work/results/asap7/tiny/base
    previous=$work/hodden_restitch/scan.def
    drop_common="--spec $drop/scan.toml --library libraries/asap7.toml --liberty $fast
      --sdc $tiny/test_mode.sdc --func-sdc $tiny/constraint.sdc"

    # STITCH WITH THE PREVIOUS ORDER
    cp $drop_results/3_3_place_gp.odb $drop_results/3_3_place_gp.start.odb
    hodden stitch --db $drop_results/3_3_place_gp.start.odb $drop_common --previous $previous \
        --out $drop_work/hodden_stitch
    cp $drop_work/hodden_stitch/stitched.odb $drop_results/3_3_place_gp.odb
    make -C tests/cases/tiny/drop place-from-gp

    # RESTITCH WITH THE PREVIOUS ORDER AND SCAN PORTS
    hodden restitch --db $drop_results/3_5_place_dp.odb --scandef $drop_work/hodden_stitch/scan.def \
        --previous $previous $drop_common --out $drop_work/hodden_restitch
    cp $drop_work/hodden_restitch/stitched.odb $drop_results/3_5_place_dp.restitched.odb
    ORFS_MAKE="make -C $FLOW_HOME DESIGN_CONFIG=$drop/config.mk WORK_HOME=$drop_work PREVIOUS_RESULTS=$results" \
      BRANCH_IN_ODB=$drop_results/3_5_place_dp.restitched.odb BRANCH_OUT_ODB=$drop_results/3_place.odb \
      flow/scan_ports.sh 'scan_in\[*\]' 'scan_out\[*\]' BUFx2_ASAP7_75t_R TIELOx1_ASAP7_75t_R
    hodden check --db $drop_results/3_place.odb --scandef $drop_work/hodden_restitch/scan.def $drop_common
    python3 tools/chaincheck/chaincheck.py --db $drop_results/3_place.odb --liberty $fast \
        --sdc $tiny/test_mode.sdc --spec $drop/scan.toml --scandef $drop_work/hodden_restitch/scan.def \
        --out $drop_work/chaincheck

    # OTHER KEEP GAINS ON THE STITCH'S SNAPSHOT
    for gain in 0 2 5 100; do
      hodden stitch --snapshot $drop_work/hodden_stitch/snapshot.json --dry-run $drop_common \
          --previous $previous --keep-gain $gain --out $drop_work/keep_gain_$gain
    done
    grep -A3 'kept share' $drop_work/keep_gain_*/report.txt

The drop's ``make place`` runs ORFS from synthesis in ``build/tiny_drop``
and seeds 67 cells. Its ``place-from-gp`` target runs the same steps as the
tiny block's, so the restitch reads ``3_5_place_dp.odb`` and the port step
writes ``3_place.odb``. ``PREVIOUS_RESULTS`` in ``ORFS_MAKE`` names the
first revision's results folder, which the drop's configuration reads.

The stitch reports 64 bits in four chains and two lockup latches. The drop
gave each partition a second clock, so partition ``core`` now ends ``c0``
with a four-bit run of ``lfsr_q[15:12]`` on the divided clock behind a
``DLLx1`` latch, and partition ``slow`` ends ``c2`` with ``acc_q[7]`` on the
core clock behind a ``DHLx1`` latch. Its reuse section reads:

.. code-block:: text

    Estimated scan wire is 213.2 um, against 214.8 um for a fresh stitch.

    partition  previous hops  kept hops  kept share
    core       41             18         0.439
    slow       12             6          0.500

    previous run  partition  source        edge  chain  run   elements  kept
    c0_1          core       u_mux_core/Y  fall  c0     c0_1  8         8
    c0_2          core       u_mux_core/Y  rise  c0     c0_2  17        12
    c1_1          core       u_mux_core/Y  rise  c1     c1_1  24        19
    c2_1          slow       u_mux_div/Y   fall  c2     c2_1  7         7
    c3_1          slow       u_mux_div/Y   fall  c3     c3_1  3         3
    c3_2          slow       u_mux_div/Y   rise  c3     c3_2  4         4

    Moved elements (balance 2, clock 4, edge 1, new 3, partition 1):
    - acc_q\[2\]$_SDFFE_PP0P_: balance, c0 to c1
    - acc_q\[7\]$_SDFFE_PP0P_: partition, c1 to c2
    - lfsr_q\[12\]$_SDFF_PP0_: clock, c1 to c0
    ...
    - toggle_q$_SDFF_PP0_: edge, c0 to c0

    Removed since the previous SCANDEF: 2 (shadow_q\[6\]$_DFF_P_, shadow_q\[7\]$_DFF_P_)

Each of the nine elements that the drop changed or added moved for that
reason, and two flops of ``c0`` went to ``c1`` to meet the targets.
``lfsr_low`` is unchanged and stays in ``c0``. ``toggle_q`` stays in ``c0`` but
moves from its rising run to the falling run at the chain's start. The
kept share is low although 39 of the 49 previous elements of partition
``core`` kept their run. A keep gain of 100 um keeps 33 of the 41 previous
hops in ``core``, so the moved and removed flops break about 8, and at 1 um
the search broke 15 more. The flops moved a median of 3.4 um from the first
revision's legal positions (95th percentile 9.0 um, largest 13.3 um), while
the first revision's chains averaged 2.1 um a hop (125.4 um over 59 hops),
so much of the old order no longer fits, and the plan came out 1.6 um below
the fresh stitch. The restitch keeps the same 18 and 6 hops, at 175.7 um
against 190.7 um for a fresh stitch of the legal positions. Its search
reports a last gain of -0.74 um although the kept hops did not change. The
check reports 8 SCANDEF chains and no fault, and the chain checker passes
(60 flop-to-flop hops, 2 between clock source points, 2 latches judged).

The keep gains on the stitch's snapshot give:

========= ============== ============== ===================== ================
keep gain kept in core   kept in slow   estimated wire (um)   against fresh
========= ============== ============== ===================== ================
0         8 of 41        6 of 12        210.1                 -2.2%
1         18             6              213.2                 -0.7%
2         23             12             228.0                 +6.1%
5         29             12             239.8                 +11.6%
100       33             12             273.7                 +27.4%
========= ============== ============== ===================== ================

On this block 2 um keeps all of ``slow`` and more than half of ``core`` for
6% more estimated wire than a fresh stitch. Whether that is worth it is the
block owner's choice, and the report gives both figures.

On a machine busy with other runs the drop's steps took about a minute:

============================================= ==========
step                                          time (s)
============================================= ==========
``make place`` of the drop                    33 to 39
each of stitch, restitch and check            2 to 4
``place-from-gp``                             5 to 7
``flow/scan_ports.sh``                        3
chain checker                                 4
each keep gain on the snapshot                under 1
============================================= ==========
