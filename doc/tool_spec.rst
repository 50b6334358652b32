hodden: scan stitcher specification
===================================

hodden stitches the scan chains of a placed ASAP7 block in OpenROAD. A Python
package, ``hodden``, makes every decision. A thin Tcl layer inside ``openroad``
exports a snapshot of the database and the timer, and replays the change list
that the Python side returns. The two halves meet only through the files below,
so the model runs and is tested without OpenROAD.

Commands
--------

=================== ======================= ==========================================================
command             runs after              does
=================== ======================= ==========================================================
``hodden stitch``   global placement        capacity check, targets, assignment, order, latches, edits
``hodden restitch`` detailed placement      reorders from legal positions, re-places and legalizes latches
``hodden check``    any stage               checks a SCANDEF's runs against the exported domains, edges and rules
``hodden replay``   any stage               applies a change list to the database it was made on
=================== ======================= ==========================================================

``stitch`` and ``restitch`` take::

    hodden stitch --db IN.odb --spec SCAN.toml --library libraries/asap7.toml \
        --liberty LIB ... --sdc TEST.sdc [--func-sdc FUNC.sdc] --out DIR \
        [--budget SECONDS] [--snapshot FILE] [--dry-run] \
        [--previous SCANDEF [--keep-gain UM]]

``restitch`` also takes ``--scandef SCANDEF`` (the present stitch, whose runs
it reorders; without it the chains are traced in the database).
``--previous`` gives the SCANDEF of an earlier netlist, whose order both
passes reuse after a netlist drop (see Netlist drop). ``--dry-run`` writes
every file but the database.
``check`` and ``replay`` take::

    hodden check --db IN.odb --spec SCAN.toml --library libraries/asap7.toml \
        --scandef SCAN.def --liberty LIB ... --sdc TEST.sdc [--func-sdc FUNC.sdc] \
        [--snapshot FILE] [--out DIR]
    hodden replay --db IN.odb --changes changes.jsonl --out OUT.odb

The written ``test_mode.sdc`` holds the shift clock on its port at
``shift_period_ns``, a combinational generated clock on each clock gate's
output (the timer carries no edge through a gate whose enable is held), case
analysis 1 on test mode and scan enable, and an input and output delay of a
fifth of the shift period on the scan ports of every chain that holds bits.

``check`` does not trace the netlist. It reads the elements' domains, edges
and flags from a fresh export and holds the SCANDEF's runs to the rules below
(ordering, latches, first stages, MAXBITS and ORDERED segments). Tracing the
chains through the final netlist is the independent chain checker's job.

and write into DIR:

=================== ===========================================================
file                contents
=================== ===========================================================
``snapshot.json``   what the Tcl layer exported
``changes.jsonl``   the change list
``scan.def``        the SCANDEF
``test_mode.sdc``   shift-mode constraints for the stitched block
``report.txt``      the report, ``report.json`` the same in JSON
``stitched.odb``    the edited database
=================== ===========================================================

``--snapshot`` skips the export and reads a snapshot file, which is how the
unit tests and ``--dry-run`` work. Exit status is 0 on success, 1 when ``check``
finds a fault, 2 for bad or unsupported input or a failed openroad step, and 3
for an internal error. On status 2 no database is
written, and the input database is never modified in place.

Scan specification
------------------

The scan specification is TOML. Names are the database's instance names
exactly as odb gives them. In an instance pattern ``*`` matches any run of
characters and ``?`` one character. Every other character, brackets included,
is literal.

.. code-block:: toml

    [design]
    block = "vector_unit"          # must equal the database's block name
    scan_enable = "scan_en"
    test_mode = "test_mode"
    shift_clock = "scan_clk"
    shift_period_ns = 10.0

    [[partition]]
    name = "p0"
    instances = ["u_lane0.*", "u_lane1.*"]    # or default = true for one partition
    [[partition.chain]]
    name = "c0"
    scan_in = "scan_in[0]"
    scan_out = "scan_out[0]"
    maxbits = 512
    [[partition.ordered]]
    name = "status_word"
    elements = ["u_ctrl.status_q[0]$_DFF_P_", "u_ctrl.status_q[1]$_DFF_P_"]

    [exclude]
    instances = ["u_sync.meta*"]             # scan cells left out of every chain

Rules on the specification, each checked before anything else:

- Every scan cell of the database, not excluded, falls in exactly one
  partition. At most one partition has ``default = true``. A cell matched by
  two partitions, or by none with no default, is an error.
- Chain, partition and segment names are unique. Each scan port exists on the
  block and is used once.
- An ORDERED element exists, is a scan cell, is not excluded, lies in the
  segment's partition and in no other segment.
- ``maxbits`` is a positive integer. Bits are counted in scan flops. A lockup
  latch holds no bit and is not counted.

Library description
-------------------

One TOML file for each kit, ``libraries/asap7.toml``. It names cells by master
pattern and never names a block.

.. code-block:: toml

    kit = "asap7"

    [[scan_cell]]
    masters = ["SDFHx*"]
    clock = "CLK"
    data = "D"
    scan_in = "SI"
    scan_enable = "SE"
    output = "QN"
    output_inverts = true           # output against SI
    active_edge = "rise"            # at its own clock pin

    [lockup]
    transparent_low = { master = "DLLx1_ASAP7_75t_R", masters = ["DLLx*"], data = "D", clock = "CLK", output = "Q" }
    transparent_high = { master = "DHLx1_ASAP7_75t_R", masters = ["DHLx*"], data = "D", clock = "CLK", output = "Q" }

    [clock_gate]
    masters = ["ICGx*"]
    clock = "CLK"
    output = "GCLK"

    [path]
    buffers = ["BUFx*", "HB*"]
    inverters = ["INVx*", "CKINVDCx*"]

    [[delay_cell]]
    master = "HB1xp67_ASAP7_75t_R"
    input = "A"
    output = "Y"

``master`` is the cell that a new latch gets. ``masters`` recognizes a
placed latch, since the flow's repair steps may resize it.

Snapshot
--------

The snapshot is one JSON object, written by ``hodden/tcl/export.tcl``.
Lengths are in micrometres, and a location is the pin's or port's centre.

.. code-block:: json

    {
      "format": "hodden-snapshot-1",
      "block": "vector_unit",
      "instance_count": 45210,
      "die": [0.0, 0.0, 400.0, 400.0],
      "core": [2.0, 2.0, 398.0, 398.0],
      "ports": [
        {"name": "scan_in[0]", "direction": "input", "xy": [0.0, 120.5], "placed": true,
         "driver": null, "net": null}
      ],
      "elements": [
        {"instance": "u_lane0.acc_q[3]$_DFF_P_", "master": "SDFHx1_ASAP7_75t_R",
         "origin": [102.3, 40.5], "orient": "R0", "placement": "PLACED",
         "entry": {"instance": "u_lane0.acc_q[3]$_DFF_P_", "pin": "SI"}, "entry_xy": [102.5, 40.6],
         "entry_driver": null,
         "path_cells": [],
         "tap": {"instance": "u_lane0.acc_q[3]$_DFF_P_", "pin": "QN"}, "tap_xy": [103.1, 40.6],
         "tap_net": "u_lane0._0412_", "tap_loads": [[110.2, 44.0], [98.0, 39.1]],
         "clock_pin_xy": [102.8, 40.6], "clock_net": "clknet_leaf_3",
         "source": "u_clk.mux_core/Y", "edge": "rise", "clock_inverted": false,
         "polarity": 1,
         "dont_touch": false, "sram_boundary": false, "sync_first_stage": false,
         "clock_path": false}
      ],
      "clock_gates": ["u_lane0.cg/GCLK"],
      "scan_edges": null,
      "latches": [
        {"instance": "hodden_lockup_c0_1", "master": "DLLx1_ASAP7_75t_R", "origin": [104.1, 40.5],
         "orient": "R0", "dont_touch": false,
         "inputs": {"D": {"instance": "u_lane0.acc_q[3]$_DFF_P_", "pin": "QN"},
                    "CLK": {"instance": "clkbuf_3", "pin": "Y"}},
         "loads": [{"instance": "u_half.q[0]$_DFF_P_", "pin": "SI"}]}
      ]
    }

- ``entry`` is the element's scan entry pin, ahead of any buffer or inverter
  on its own scan-in path. ``path_cells`` lists those cells from the entry to
  the SI pin. With none, ``entry`` is the SI pin. ``entry_driver`` is the pin
  that now drives the entry (``{"instance": I, "pin": P}``, ``{"port": NAME}``)
  or null for an open entry.
- ``tap`` is the pin that feeds the next element. ``tap_loads`` are the other
  pins on the tap's net, entry pins of other elements excluded, which is what
  the hop cost measures against.
- ``source`` is the clock source point, the output of the last cell on the
  clock path that is not a buffer, an inverter or a clock gate, or a port
  name. ``edge`` is the edge of the shift clock (``rise`` or ``fall``) that
  captures at the element's clock pin, taken from the timer in test mode.
  ``clock_inverted`` is true when the clock pin sees the shift clock inverted.
- ``polarity`` is the number of inversions from the entry pin to the tap,
  modulo two. An SDFH with a QN tap and no path cells has polarity 1.
- ``sram_boundary`` marks a flop with a macro pin on its D or output net,
  looking through up to four buffers or inverters, since an ASAP7 scan flop
  has only QN and an SRAM input is driven through an inverter.
  ``sync_first_stage`` marks a flop whose D cone, through combinational cells
  only, starts at a register of another functional master clock or at an
  input port that the functional SDC leaves asynchronous (no input delay, or
  a false path or maximum delay from it). Generated clocks count as their
  master's. With ``--func-sdc`` the clocks come from the timer in functional
  mode (``first_stage_basis`` is ``timer``). Without it the export compares
  source points in the netlist (``netlist``), which flags every transfer
  between two branches of one master.
- ``clock_path`` marks an element whose output reaches a clock pin, through
  any combinational cell and whether or not case analysis holds it (a clock
  divider, a clock select register). The export walks back from every
  register and clock gate clock pin and stops at register outputs. An element
  whose tap is another element's ``source`` counts as flagged too.
- ``placement`` is odb's status. ``FIRM``, ``LOCKED`` and ``COVER`` count as
  fixed, as does a dont-touch or SRAM boundary flop.
- ``scan_edges`` is null at stitch. ``restitch`` and ``check`` get the present
  scan connections as a list of ``[from, to]`` pairs, each a pin object,
  traced back through buffers and inverters. A lockup latch ends two
  connections (tap to its data pin, its output to the next entry), and only
  the specification's scan-out ports count as targets.
- ``latches`` lists every lockup latch in the database, by the library
  description's latch masters, with the driver of each input pin's net
  (untraced) and the loads of its output net. A change list that removes a
  latch is fingerprinted from this record. The list may be missing in older
  snapshots.

Change list
-----------

JSON lines. The first line is the header, and each later line is one edit.
Pins are named by instance and pin, ports by name, never by a net's name.

.. code-block:: json

    {"format": "hodden-changes-1", "block": "vector_unit", "instance_count": 45210,
     "command": "stitch", "spec_sha256": "...",
     "instances": {"u_a": ["SDFHx1_ASAP7_75t_R", 102.3, 40.5, "R0"]},
     "drivers": {"u_a/SI": null, "u_b/SI": {"instance": "u_a", "pin": "QN"}, "port:scan_out[0]": null}}

The header fingerprints the database. ``instances`` holds the master, origin
and orientation of every instance that the list touches. ``drivers`` holds,
for every pin or port that the list disconnects or connects, the pin that
drives it now. Replay compares all of it first and refuses any difference with
an error that names the first field that differs, so a list never lands on a
database whose scan connections have moved since it was made.

==================== ==================== ===============================================
op                   fields               effect
==================== ==================== ===============================================
``disconnect``       ``pin``              takes the pin or port off its net
``remove_instance``  ``name``             removes the cell, and every net that only it
                                          was on
``connect``          ``pin``, ``driver``  puts the pin on the driver's net, making the
                                          net ``hodden_<instance>_<pin>`` if the driver
                                          has none
``add_instance``     ``name``, ``master`` creates the cell, unplaced
``place``            ``name``, ``xy``,    places it (origin, um)
                     ``orient``
``legalize``         ``names``            detailed placement of these cells with every
                                          other cell locked
``lift``             ``name``             clears dont-touch on the instance and its SI
                                          and output nets
``restore``          ``name``             sets it back
``remove_filler``    ``box``              removes filler cells in the box
``add_filler``       ``box``              fills the box again
==================== ==================== ===============================================

A pin object is ``{"instance": I, "pin": P}`` or ``{"port": NAME}``. A connect
of a new cell's clock pin takes the launching element's clock pin as
``driver``, meaning its net. Replay validates every edit against the database
(every instance, pin and master exists, every dont-touch instance is lifted
before its edit and restored after) before making the first, and then writes
the database. Replayed on the database it was made on, a list gives the same
netlist as the pass that made it.

Edits come in this order: lift, disconnect, remove_instance, remove_filler,
add_instance, connect, place, legalize, add_filler, restore. A removal thus
follows the disconnects that take the cell's loads off it, and its site is
free before anything is legalized. A list that removes a cell
records it in the header: its master, origin and orientation under
``instances``, and the driver of each of its connected input pins under
``drivers``. Replay refuses the removal of a cell that is not in the database
(or that the list adds or removes already), of a dont-touch cell or a cell on
a dont-touch net, of a cell that the header does not record, and of a cell
with a connected input whose driver the header does not hold or holds
otherwise. Loads left on the removed cell's output are not refused by replay.
The Python side does refuse them in its own lists, so a list that the tool
writes moves every load of a removed cell first.

Tcl layer
---------

Each Tcl script runs as ``openroad -no_init -no_splash -exit SCRIPT`` from
``hodden/tcl/``, and every argument is passed in an environment variable.
The library description and the scan specification reach Tcl as JSON files
converted from their TOML, because Tcl reads JSON with tcllib and has no TOML
reader.

======================= ============== ==========================================
variable                used by        contents
======================= ============== ==========================================
``HODDEN_COMMAND``      both           ``stitch``, ``restitch``, ``check`` or
                                       ``replay``
``HODDEN_DB``           both           the input database
``HODDEN_LIBERTY``      ``export.tcl`` Liberty files, separated by spaces
``HODDEN_SDC``          ``export.tcl`` the test-mode SDC
``HODDEN_FUNC_SDC``     ``export.tcl`` the functional SDC, or empty
``HODDEN_LIBRARY_JSON`` both           the library description as JSON
``HODDEN_SPEC_JSON``    both           the scan specification as JSON
``HODDEN_OUT``          ``export.tcl`` the snapshot to write
``HODDEN_CHANGES``      ``replay.tcl`` the change list to apply
``HODDEN_OUT_DB``       ``replay.tcl`` the database to write
======================= ============== ==========================================

``hodden replay`` sets only the command, the databases and the change list.
A script that refuses its input stops with a Tcl error whose message begins
with the error code (``E_FINGERPRINT: instance u_a has master INVx1``), and
the pass fails with that code. Any other non-zero exit, or an output file that
is missing afterwards, fails the pass with ``E_TOOL`` and the last lines of
the log. The scripts write into a scratch directory inside DIR, and the
Python side renames the files into DIR only when the whole pass has
succeeded, so a failed or stopped pass leaves the earlier outputs as they
were.

SCANDEF
-------

``scan.def`` is DEF 5.8 with a ``SCANCHAINS`` section only. Each domain run is
one SCANDEF chain, so that a reorder can only exchange elements inside one
clock and edge.

.. code-block:: text

    VERSION 5.8 ;
    DIVIDERCHAR "/" ;
    BUSBITCHARS "[]" ;
    DESIGN vector_unit ;
    SCANCHAINS 2 ;
    - c0_1
      + PARTITION p0_2_fall MAXBITS 130
      + START PIN scan_in[0]
      + FLOATING u_a ( IN SI ) ( OUT QN ) u_b ( IN SI ) ( OUT QN )
      + ORDERED u_c ( IN SI ) ( OUT QN ) u_d ( IN SI ) ( OUT QN )
      + STOP u_e SI ;
    - c0_2
      + PARTITION p0_2_rise MAXBITS 380
      + START u_f QN
      + FLOATING u_g ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[0] ;
    END SCANCHAINS
    END DESIGN

- A run is named ``<chain>_<k>``, k counting from 1 along the tester chain,
  and ``check`` maps it back by that name.
- PARTITION is ``<partition>_<domain index>_<edge>``. Domain indices are given
  in the report, in the order of first appearance.
- Where a lockup latch ends a run, STOP is the latch's data pin and the next
  run starts at its output pin.
- Where a falling run meets a rising run of one clock with no latch, the last
  falling flop is the STOP of the first run, by its entry pin, and the first
  rising flop is the START of the second, by its tap. Both are fixed, the hop
  between them is kept, and each counts one bit in its own run. Any order of
  the floating lists then keeps every bit.
- A domain run with a lockup latch on both sides and no ORDERED section gets
  a fixed START and STOP as well: START on its first element's tap and STOP
  on its last element's entry, each counted as a bit of the run. The latch
  before it is the STOP of the run before, the latch after it the START of
  the run after, and the hops from and to the latches stay as they are. A
  reorder can then never empty the run and join the two latches. Where two
  such runs meet, the first one keeps the latch between them as its STOP.
  A run of one element between two latches is written as a pinned run, with
  the element in an ORDERED section.
- ORDERED sections list a segment's elements in order. An inverter or buffer
  on an element's scan-in path is listed with ``IN`` at the entry pin.
- An ORDERED segment that holds a run boundary (a falling-to-rising hop or a
  latch inside it) is written as a run of its own: START on the tap before
  it, the whole segment as one ORDERED section, STOP on the entry after it,
  and a PARTITION of its own, ``<partition>_<segment>``. No reorder can then
  split it or move another element into it. Its bits count in its own run.
- A synchronizer first stage that a reorder could move to the end of its run,
  where it would feed a latch or the scan-out port, is written in an ORDERED
  section with the element that follows it.
- MAXBITS of a run is its bits plus its share of the tester chain's spare
  bits, so the runs of one tester chain sum exactly to that chain's MAXBITS.
  Spare bits go only to runs that a reorder can extend safely. A segment run,
  and a run whose ORDERED section reaches its own fixed START or STOP, get
  none, since a FLOATING flop moved into them would split the segment.
- A run whose ORDERED section reaches its own fixed START or STOP is written
  as one ORDERED section that lists every element between START and STOP in
  the planned order, with no FLOATING list. A reorder could otherwise place a
  FLOATING flop between the section and the fixed element.

Rules
-----

Elements and domains
    A scan element is a scan flop with the buffers and inverters on its own
    scan-in path. Its domain is the pair (source point, edge). The tool never
    changes a tap and never drops a path cell, so every element keeps its
    polarity, and each chain's parity is the sum of its elements' polarities
    modulo two.

Capacity
    Before anything else, each partition is checked: its bits against the sum
    of its MAXBITS, each ORDERED segment against the largest MAXBITS, and the
    number of ORDERED segments that change from falling to rising edge against
    the number of chains, since no chain can hold two of them. Segments are
    then packed into chains, first-fit-decreasing and, where that fails, by an
    exact search limited to 5 s. A partition that is proved too small gives
    ``E_CAPACITY``; one that the search cannot decide in time gives
    ``E_CAPACITY_UNDECIDED``.

Targets
    Within each partition a water level L is found such that each chain gets
    min(MAXBITS, L) bits or one more. Chains capped by their MAXBITS are full,
    and the others differ by at most one bit. Where ORDERED segment sizes make
    this impossible, the nearest feasible targets are used and the report
    gives the reason.

Domain order
    Inside a chain every falling-edge run comes before every rising-edge run.
    Within one edge, runs follow a fixed domain order taken from the
    partition's domains sorted by source point. Laying each partition's
    domains end to end and cutting the sequence at the targets gives at most
    one latch per domain boundary and chain. A rising-to-falling hop on one
    clock is never made. An ORDERED segment with such a hop inside is
    ``E_ORDERED_EDGE``, naming the segment and the pair. An ORDERED segment
    that goes from falling to rising takes the boundary position of its chain,
    so a chain holds at most one of them.

Lockup latches
    A hop between two source points gets one latch, clocked from the
    launching element's clock net and placed beside the launching element. It
    is opaque in the phase that begins at the capture edge.

    ======= ======= ========== =====================================
    launch  capture same clock different clocks
    ======= ======= ========== =====================================
    rise    rise    direct     transparent low
    fall    fall    direct     transparent high
    fall    rise    direct     transparent low
    rise    fall    never      never
    ======= ======= ========== =====================================

    The table is for a latch clock net that carries the shift clock
    uninverted. Where the launching clock pin sees it inverted, transparent
    low and high swap. No other hop gets a latch. A hop inside an ORDERED
    segment between two clocks gets its latch inside the segment.

Dont-touch and SRAM boundary flops
    They keep their place and master, are locked before every legalization,
    and get no cell on their functional fanout. The Tcl layer lifts
    dont-touch for the scan edit alone and restores it in the same step.

Synchronizer first stages
    A first stage is never the last element of a chain and never launches
    into a lockup latch. Where the order would put one there, it is swapped
    with the nearest other element of its run. The domain cut is chosen so
    that every run that ends at a latch or the scan-out port holds an ordinary
    flop (or an ORDERED item that ends on one) to end on. Where the cut in
    domain order leaves some run without one, the cut is tried again with
    other chain orders, and then searched exactly over the bits of each chain
    and domain, with the fixed domain order and targets, for 5 s at most.
    A partition that the search proves to have no such cut is
    ``E_SYNC_LAST``, naming the domain, its first stages and the chains. One
    that it cannot decide in time is ``E_SYNC_LAST`` saying so.

Clock feeders
    An element whose output reaches a clock pin (``clock_path`` in the
    snapshot) is left out of every chain, and the report gives the reason.
    Shifting such a register would change the clock that it makes, and the
    hop out of it sits ahead of the tree that it drives. An ORDERED segment
    that names one is ``E_SPEC``.

Clock gates
    Clock gates named in the library description are passed through when the
    source point is found, so registers of one clock behind different gates
    share a domain.

Assignment and ordering
    Each domain run is split into pieces of the target sizes by recursive
    bisection, alternating x and y. Pieces go to chains at minimum total
    distance from the chains' ports. Each run is an open path between its
    boundary pins. The hop cost is the Manhattan distance from the next entry
    pin to the nearest pin on the tap's net, the tap itself included. A greedy nearest-neighbour path is improved by 2-opt and
    Or-opt over nearest-neighbour lists, then elements move and swap between
    chains of one partition and domain while the targets hold. The search
    stops at its time budget and the report gives the last gain.

Restitch
    The same improvement from the present order and legal positions. Latches
    are placed again beside their launching element and legalized with every
    other cell locked. A present latch keeps its name where a hop between the
    same two domains still needs a latch of its master. A present latch that
    no hop needs any more is removed by the change list, and the report notes
    it.

Errors
------

Every error stops the pass before the first edit. The message names the
object and the shortfall.

======================== ===================================================
code                     cause
======================== ===================================================
``E_SPEC``               the scan specification is malformed or names a
                         missing port, instance or block
``E_LIBRARY``            the library description is malformed, or a scan
                         cell's master matches none of its entries
``E_SNAPSHOT``           the snapshot is malformed or of another format
``E_PARTITION``          a scan cell is in no partition or in two
``E_CAPACITY``           a partition or segment does not fit its MAXBITS
``E_CAPACITY_UNDECIDED`` the exact pack did not finish in its time limit
``E_ORDERED_EDGE``       an ORDERED segment holds a rising-to-falling hop
``E_SYNC_LAST``          no domain cut keeps every synchronizer first
                         stage off a chain's end and off a latch, the
                         search for one did not finish, or an ORDERED
                         segment puts a first stage before a latch
``E_UNSUPPORTED``        an input the tool does not handle (an element with
                         no clock, a scan cell whose SI is driven by logic
                         that is not a buffer or inverter, a multi-output tap)
``E_FINGERPRINT``        replay on a database that differs from the header
``E_REPLAY``             an edit that does not apply
``E_SCANDEF``            a SCANDEF that does not parse, naming the line
``E_PREVIOUS``           a previous SCANDEF of another block (its DESIGN),
                         a PARTITION label that names no partition of the
                         specification, or a run name, label or DESIGN
                         that cannot be read
``E_INPUT``              a missing input file, or an output that would
                         overwrite the input database
``E_TOOL``               an openroad step failed, with the end of its log
======================== ===================================================

Report
------

``report.txt`` gives, for each partition, its chains with bits, MAXBITS,
target, domain runs, latches and parity, the reason for every target that
differs from the water level, every element left out of scan with its reason,
and the search's time and last gain. ``report.json`` holds the same under the
keys ``partitions``, ``chains``, ``latches``, ``excluded``, ``search`` and
``notes``. A pass with ``--previous`` adds ``reuse`` (see Netlist drop).

Netlist drop
------------

After a netlist drop the first pass takes the SCANDEF that the earlier
netlist's last pass wrote, as ``--previous``. ``stitch --previous`` builds its
order from it at global placement, where the database has no scan
connections. ``restitch --previous`` reorders the present stitch as restitch
always does, keeps the previous hops by the rule below, and makes its report
against the previous SCANDEF. The pass never falls back to a fresh stitch, and
input that it cannot reuse is an error.

Reading the previous order
~~~~~~~~~~~~~~~~~~~~~~~~~~

Elements are matched by instance name, and the DESIGN must be the block's.
Each tester chain is read in run order as START element, FLOATING list,
ORDERED sections and STOP element. Latches, delay cells and path cells (the
items with no bits) are passed over, and latches are worked out again on
every hop. A SCANDEF does not record where its ORDERED sections sat among the
FLOATING elements, and a flop with path cells is always written as a section
of its own, so each run's sections are merged back into its FLOATING list, in
their own order, at the least hop cost on the present positions. The previous
hops are the consecutive pairs of this order.

A previous run's edge is in its PARTITION label. Its source point is the one
that most surviving elements of all runs with that partition and domain index
now have, so a domain is found by the source point's present name and never by
a previous index or a synthesized number.

Matching
~~~~~~~~

The previous tester chains of each partition are matched to its new chains at
the least total distance between their scan-in and scan-out ports (between
the surviving elements' centre and the new ports where a previous port is not
on the block). Chain names play no part. Each previous run then maps to the
run of its present domain in the matched chain. A class that gained a chain
fills the new one by the balance below. A class that lost one leaves the
runs of its unmatched tester chains with no match, and so does a second run
of one domain in a chain. An element keeps its previous run only when it may
stay and its run is matched. Otherwise it moves, for the first reason that
applies:

================= ============================================================
reason            meaning
================= ============================================================
``new``           the previous SCANDEF does not name it
``partition``     it lies in another partition than its previous run's label
``clock``         its source point is not its previous run's
``edge``          its edge is not its previous run's
``ordered``       its ORDERED membership changed, or its segment moves whole
``unmatched run`` its previous run has no match in the new chain set
``balance``       it left its chain to meet the targets, or the capacity pack
                  placed its segment in another chain
================= ============================================================

ORDERED segments come from the new specification. Each is compared with the
previous section that holds most of its members. A synchronizer first stage
and the partner that the writer joins to a section are taken off first, and a
section that lists a whole run counts only from the segment's first member to
its last. A segment is ``unchanged`` with the same members in the same order,
``changed`` otherwise, and ``new`` where no section holds a member. The
capacity pack keeps an unchanged segment in its chain, and gives a changed or
new segment the chain with its cheapest insertion point, wherever the pack
allows. Inside the chain it goes whole to its cheapest place.

Insertion and balance
~~~~~~~~~~~~~~~~~~~~~

Removed elements are spliced out. New and moved elements go to their cheapest
insertion point in a run of their own partition and domain, found among the
eight nearest taps and entries. The targets are then worked out from the new
specification as for a fresh stitch. An overfull chain gives up the FLOATING
elements at its run ends, nearest to where they go, to a chain that holds the
same domain, through other chains and domains where no such chain has room.
This moves the fewest elements. A chain takes a domain that it does not hold
only where no path exists, and then preferably at its end of the domain
order. Where that cut would end a run on a synchronizer first stage, a cut
near it is searched for, as in a fresh stitch.

The local search of restitch starts from this order. Kept elements are pinned
to their chain, so the search reorders inside each run and exchanges only new
and moved elements between chains. A previous hop is broken only where the
move gains more than ``--keep-gain`` (1.0 um) of estimated scan wire for each
previous hop that it breaks. Every other hop costs the search that much more,
and since no move changes the number of hops in a path, each broken previous
hop costs the move exactly the keep gain. The pass gives 30% of its budget to
a fresh stitch of the same snapshot and specification, whose estimate the
report compares against, and the rest to the search.

Reuse report
~~~~~~~~~~~~

``report.txt`` has a section "Reuse of the previous order", and ``reuse`` in
``report.json`` holds:

=================== ===========================================================
key                 contents
=================== ===========================================================
``previous``        ``design``, and the ``runs`` and ``elements`` it names
``keep_gain_um``    the keep gain
``mapping``         for each previous run its ``partition``, present ``source``
                    and ``edge``, the new ``chain`` and ``run`` (null without a
                    match), its ``elements`` and how many were ``kept``
``partitions``      ``previous_hops`` between two elements that were in the
                    partition and still are, ``kept_hops`` still consecutive
                    in the same direction (latches passed over), and
                    ``kept_share`` (null with no previous hop)
``moved``           ``instance``, ``reason``, and previous and new chain as
                    ``from`` and ``to`` (``from`` null for a new element)
``removed``         named elements that are no scan element now, excluded ones
                    among them
``segments``        ``name``, ``partition``, ``status``, and the members
                    ``gained`` and ``lost`` (every member for a new segment)
``length_um``       the plan's estimated scan wire, by the hop cost
``fresh_length_um`` the same for the fresh stitch, null where it stopped on an
                    error (given in the notes)
=================== ===========================================================

A segment run of the previous SCANDEF has the edges of its elements in
``edge``, joined by commas. For ``restitch --previous`` a previous run maps to
the present chain that holds most of its elements that may stay.

Shift-hold repair
-----------------

``hodden repair-hold`` runs on the routed block after the flow's final
stage. It times shift mode at the fast and the slow corner for hold and at
the slow corner for setup, pads every scan hop and scan output that misses hold with delay
cells in front of its scan load, routes the changed nets again, extracts and
times again, for three rounds at most. The timer, OpenRCX, the legalizer and
the routers only measure and carry out. The pass picks every cell and place
itself and calls no repair command of the flow.

.. code-block:: text

    hodden repair-hold --db 6_final.odb --spec SCAN.toml --library libraries/asap7.toml \
        --liberty-fast LIB ... --liberty-slow LIB ... --sdc TEST.sdc \
        --rcx-rules $FLOW_HOME/platforms/asap7/rcx_patterns.rules \
        [--platform-tcl setRC.tcl fastroute.tcl] --out DIR \
        [--margin PS] [--rounds N] [--max-cells N] [--derate F] [--threads N] \
        [--route-iterations N] \
        [--signoff-fast TSV] [--signoff-slow TSV]

====================== ======== ======================================================
option                 default  meaning
====================== ======== ======================================================
``--margin``           1.0      hold slack (ps) that every scan endpoint must reach,
                                and setup slack that no string may go below
``--rounds``           3        repair rounds, 1 to 3
``--max-cells``        6        delay cells in one string
``--derate``           0.05     derate assumed when a string's delay is estimated
``--platform-tcl``     none     the kit's RC and routing-layer scripts, sourced before
                                the ECO route and extraction (ORFS's routing-layer
                                variables are taken from the database where unset)
``--threads``          3        threads of the routers and of extraction
``--route-iterations`` 16       last iteration of the ECO detailed route (the router
                                stops earlier once it has no marker left)
``--signoff-fast``     none     sign-off's timing facts (``sta.tsv``) at the fast
                                corner
``--signoff-slow``     none     the same at the slow corner
====================== ======== ======================================================

Timing
~~~~~~

Each corner is timed in its own openroad process, set up as sign-off sets up
its timer: that corner's Liberty files only, parasitics read before the SDC
and again after it, ``::clock_tree_built`` set while the SDC is sourced (so
port budgets taken at the mean clock arrival pick the same register), every
clock propagated, on-chip variation, recovery, removal and clock-gating
checks on. The derates come from the test-mode SDC. Parasitics come from
OpenRCX with ``--rcx-rules`` and the via resistances held in the database,
one extraction for both corners.

The Liberty files are read through run-time copies in which the clock gates'
open-gate arc (the arc from the clock to the gated output whose condition
holds with every input high) has no ``when`` condition. OpenSTA cannot prove
such a condition in shift mode and would time no register behind a gate.
Sign-off makes the same copies.

Hold is read at every endpoint of the fast corner and of the slow corner, and
setup at every endpoint of the slow corner, one path each, in three processes
(files ``timing_N_fast``, ``timing_N_slow_hold`` and ``timing_N_slow`` of round
N). Sign-off judges hold at both corners, and the slow corner can bind a scan
input port, whose input delay is a budget at the capture tree's arrival and
grows with the corner more than the port's own path does. The two hold
timings are merged into one hold view (``worst_hold``): each endpoint takes
its lowest slack of the two, with that corner's check role, startpoint and
master, and the fast corner where the two are equal; block, core, site and
the cells of earlier rounds come from the fast corner, and a pin's facts from
the fast corner where it has them, else from the slow. Every later step
(repair, leftovers, created misses, the report's hold columns) reads the
merged view. The comparison with ``--signoff-fast`` reads the fast corner's
own timing. The typical corner is not timed.

Scan endpoints
~~~~~~~~~~~~~~

A hold check is on a scan endpoint when its pin is the scan-in pin of a scan
cell, the data pin of a lockup latch, or a scan-out port of the
specification. Hold misses at other endpoints are reported as ``not_scan``
and left alone.

Repair
~~~~~~

Each scan endpoint under the margin gets a delay string in front of its pin.
The pin is taken off its net, the first cell's input takes its place on that
net, and the last cell drives the pin. The string serves that scan load
alone, so a tap that also drives functional loads keeps them, with one
delay-cell input in place of the scan load, and no functional path gains
delay. A miss launched by an SRAM boundary register is repaired at the next
element's scan-in pin in the same way.

The string is the smallest by area, from the library description's delay
cells, that covers the deficit (margin minus slack) and leaves the
endpoint's setup slack at the slow corner at or above the margin. Cell delays
are read from the Liberty files at run time. For hold the estimate takes the
faster edge of each cell at a 5 ps input slew, the next cell's input as its
only load and the early derate, which is the least delay the string can have.
For setup it takes the slower edge at an 80 ps slew, 1 fF of wire on every
stage, 4 fF at the end and the late derate. Where no string within
``--max-cells`` covers the deficit, the reason is ``length``. Where every one
that does would break setup, it is ``setup``.

A later round puts a further string in front of the same pin, so the merged
change list holds one string for each endpoint.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The cells are placed at the endpoint pin, or for a port at the nearest point
one row inside the core. Filler cells are removed in a window around each
insertion, 1.5 um plus twice the string's width (area over row height) to
either side, one row below and two above, clipped to the core. Windows less
than 1 um apart are merged, because the placer's filler command does not see
the fillers that it added for an earlier window in the same session. The new cells are legalized with every other placed cell
locked, each cell then gets its own placement status back, the windows are
filled again, and ``check_placement`` must pass. These window edits are what
a replay of the change list does on a filled database. In the pass itself the
fill is already out for the route (below), so the windows find none.

The edits are replayed inside incremental global routing, so that the global
router reroutes only the nets they change. The fill is taken out of the whole
core before the edits and again before the detailed route, and put back over
the whole core after it, as the flow routes before it fills. With the fill in
place a fresh detailed-route session found no access point for a scan flop's
SE pin beside a decap cell (DRT-1231) on the full-size tool branch. The fill
goes before the edits because the placer keeps the cells that it read at its
first call, and would take fill removed later as still there. The nets that
the edits change lose their detailed wires and are routed again. These nets,
with the nets routed afresh after DRT-1231 (below), are the pass's nets.

The router can still stop in its first iteration with DRT-1231 on a pin of a
net that no edit touched (a scan flop's SE pin on the full-size tool branch,
with the fill out). The pass then names that pin in ``reroute_pins.txt``, and
runs the round's edits and route again in a new session, in which the net of
every pin named so far in the pass loses its wires too and is routed afresh,
as sign-off's notes advise (Tool traps between a stock flow and sign-off,
section asap7 at 20,000 cells and more). A round is tried at most four times
in each rule mode (below), and a pin that stops the route a second time fails
the pass with ``E_TOOL``. The report lists the pins. After the route the
block is extracted and timed again.

Dont-touch and SRAM boundary cells keep their place and master. Where the
endpoint's cell, the driving cell or the net is dont-touch, the cell is
lifted for the edit and restored in the same change list.

Rules in the ECO route
~~~~~~~~~~~~~~~~~~~~~~

A rule net is a net that has a non-default rule in the round's input
database. The tree stage gives the upper clock nets such a rule, with the LEF
width and twice the LEF spacing on every layer. The router tapers a rule
net's wires near its pins, routing them there at the LEF width and spacing,
and writes those paths without the rule. A new detailed-routing session reads
every wire of a rule net as ruled and untapered, so it reports spacing
violations of its own at those pin stubs before any edit, and its repair
iterations rip the rule nets up. The router's checker (``drt::check_drc``)
never checks a non-default rule's spacing, so it reports none of them.

The route therefore keeps every rule in force and never rips up a net that
has wires. The router runs in single steps (``detailed_route
-single_step_dr``, then ``drt::step_dr`` for each step), every step in its
incremental rip-up mode, in which only nets without wires at the start of
the session are routed and ripped up. Step k takes the router's own costs for
its iteration k:

========= ================ =============== ======== =========== ================ ============
step k    offset           maze iterations DRC cost marker cost fixed-shape cost guides
========= ================ =============== ======== =========== ================ ============
0, 1, 2   0, -2, -5        3               8        0, 8, 8     8                followed
3 to 9    0 to -6          8               8        32          16               not followed
10 and on -((k - 3) mod 7) 8               16       32          16               not followed
========= ================ =============== ======== =========== ================ ============

Every step has size 7 and marker decay 0.95. From step 1 on, the router's
markers after the step are read, and the steps end as soon as no marker
other than a Recheck marker has a net of the pass or an added cell among its
sources, or the router reports no marker, or step ``--route-iterations`` is
done. When the router reports no marker after step 0, the steps end there.
The pass's nets are routed with every rule net's spacing kept from every
wire of that net, its pin stubs included.

When markers on the pass's nets or cells remain after the last step, the
router cannot route those nets within the rules without moving other nets.
The ECO step then stops with ``E_RULE_ROUTE`` and writes nothing, and the
pass routes the round again in a new session with a rule of its own:

- every rule net loses its rule for the route, except a rule net that the
  pass routes afresh, which keeps its own,
- every other net of the pass gets the rule ``hodden_hold_spacing``, whose
  width on each routing layer is the LEF width and whose spacing is the
  largest that the LEF or any rule of the block gives that layer,
- the route is a plain ``detailed_route`` up to iteration
  ``--route-iterations``, whose repair iterations may rip up any net,
- after the route ``hodden_hold_spacing`` comes off the pass's nets and every
  rule net gets its rule back.

``hodden_hold_spacing`` stays defined in the block, since the paths of the
new wires name it, but no net has it after the pass. The router tapers these
nets near their own pins as it does the clock nets, so at a pin a new wire
can lie at the LEF spacing beside a rule net's wire. ``E_RULE_ROUTE`` is only
passed between the ECO step and the pass, and the pass never ends with it.

Rule nets and other nets after the route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the route the pass records the wiring of every net that has detailed
routing as a set of rectangles in database units: each wire segment, the
metal and cut boxes of each via, and each patch rectangle that the router
added to a wire. It records them again after the route. A
net whose set differs has been rerouted, whatever its wire entry count, and
the wire encoding itself is not compared, as the router writes every net
back. In doing so it puts a rule net's rule on all of its paths, the
tapered pin stubs included, while their rectangles stay the same.

A rule net that was rerouted, one that the pass routed afresh included, is
named, and its spacing is checked. Its new rectangles are those not in its
set before the route. On each routing layer that its rule names, the
Euclidean edge-to-edge distance from each new rectangle to every rectangle of
every other net's detailed routing after the route must be at least the
rule's spacing on that layer. Power and ground special wiring, pins and
obstructions are not part of the check. The log and the report give one line
for each such net, in one of these forms. A passed line names the closest
other wire within twice the rule's spacing, or says that there is none. A
failed line names a wire of another net inside the spacing, the closest one
to the first new rectangle that has such a wire. D and S are in microns.

::

    hodden repair-hold: rule net rerouted NAME, spacing check passed, N new rectangles, closest OTHER at D um on LAYER against S um
    hodden repair-hold: rule net rerouted NAME, spacing check passed, N new rectangles, no other wire within twice the rule's spacing
    hodden repair-hold: rule net rerouted NAME, spacing check failed, OTHER at D um on LAYER against S um

followed by ``hodden repair-hold: R rule nets rerouted, F of them inside
their rule's spacing``. A failed check makes the exit status 1. A rerouted
rule net whose check passes does not change it.

Every other net that was rerouted and is not one of the pass's nets is
named on a line ``hodden repair-hold: other net rerouted NAME``. Such a net
is no failure of the pass by itself: its delay is in the pass's own timing
of the next round, and sign-off judges the functional timing and the routing
of the final database.

Violations
~~~~~~~~~~

Because the route can stop before the router's last iteration, it can leave
Recheck markers, which ask a later iteration to check an area again and are
no violation in themselves (six on the net of a rerouted SE pin at full
size). Their boxes, grown by 1 um and joined where they overlap, are checked
by the router's checker, whose markers count in their place. A violation is
the pass's own when one of its sources is a net of the pass, a rerouted other
net or an added cell, and the count of these must be zero. The line
``hodden repair-hold: K routing violations on rule nets, supply nets and
cells alone`` counts the others whose net sources are all rule nets or
supply nets. With the rules in force these include the router's markers at
the rule nets' pin stubs described above (53 of 57 after the repair of the
block that ``tests/cases/tiny/repair_hold.sh`` routes).

Route time
~~~~~~~~~~

The report gives the line ``ECO route N s of the pass's M s`` after its
lines on each round's ECO route, and the pass prints it as it ends. N is the sum over the rounds of the time from
the start of incremental global routing to the write of the routed database
in the round's last session, and of the whole time of every session of the
round that stopped with DRT-1231 or ``E_RULE_ROUTE``. M is the time of the
whole pass.

Margin
~~~~~~

The pass's slack and sign-off's are compared endpoint by endpoint on the same
database. The margin is the largest amount by which the pass's slack exceeds
sign-off's, rounded up to a whole picosecond, and at least 1 ps, so that a
slack that prints as zero is never taken as met.

On the vector unit's routed tool-branch database (6_final, 68,167 cells),
with the test-mode SDC that sign-off read, the pass's first-round slack
equals sign-off's to the printed femtosecond at all 15,598 hold endpoints of
the fast corner and all 15,602 setup endpoints of the slow corner. The
extracted SPEF is the same file as sign-off's but for its date line, and the
Liberty copies are the same files. The difference is therefore 0 ps, and the
margin is 1 ps. With the kit's Liberty files read unchanged, the same
comparison loses 519 hold endpoints behind the clock gate and differs by
0.485 ps at 32 scan endpoints, which is why the copies are made. After the
repair, sign-off's own extraction and timing of the repaired database gave
the same hold slack as the pass's last round at all 15,598 endpoints.

Outputs
~~~~~~~

=================== ============================================================
file                contents
=================== ============================================================
``repaired.odb``    the repaired and routed database
``changes.jsonl``   the change list, against the input database
``changes_N.jsonl`` the change list of round N, against the database before it
``report.txt``      the report, ``report.json`` the same in JSON
``endpoints.tsv``   hold and setup slack (ps) of every scan endpoint in each round
``timing_N_*.tsv``  the timer's facts of round N at each corner
``round_N.drc.rpt`` the detailed router's violations after round N
=================== ============================================================

The change list uses the ops of the stitch (header fingerprint, lift,
disconnect, remove and add filler, add instance, connect, place, legalize,
restore). ``hodden replay`` of it on the input database gives the netlist and
the delay cells' places of ``repaired.odb``. Routing is not part of it.

``report.txt`` gives the cells added, for each round the worst scan hold
slack and the count under the margin and under zero, the worst setup slack,
the setup misses and hold misses that the pass created, the detailed
router's violations (all, those on edited or rerouted nets and added
cells, and those on rule nets and supply nets alone), the rule mode of each
round's route (rules in force with its router steps, or the pass's own rule),
the router's iterations, the other nets it rerouted and the rule nets it
rerouted with their spacing checks, by name, every endpoint under the margin
with its slack before and after, its string and the reason it is left, the
comparison with sign-off, the time of each step, and the route time line.

================ ==============================================================
reason           meaning
================ ==============================================================
``not_scan``     the hold check is not on a scan endpoint
``setup``        every string long enough for hold would leave setup below the
                 margin at the slow corner
``length``       the deficit needs more cells than ``--max-cells``
``rounds``       still under the margin after the last round
================ ==============================================================

Exit status is 0 when every scan endpoint meets the margin after the last
round, the pass created no setup or hold miss and no violation on an
edited or rerouted net or an added cell, and every rule net that a round
rerouted passed its spacing check. Otherwise it is 1, and the
database, list and report are still written. Errors give status 2, write nothing and leave the input database as
it was. Besides ``E_INPUT``, ``E_SPEC``, ``E_TOOL`` and ``E_REPLAY``:

==================== ==========================================================
code                 cause
==================== ==========================================================
``E_UNROUTED``       a signal net with two or more pins has no detailed routing
``E_PARASITICS``     the RC rules cannot be read, or a routed net has no
                     parasitics
``E_LIBRARY``        the library description names no delay cell, or a delay
                     cell is missing from a corner's Liberty files
``E_SDC``            the test-mode SDC fails, or defines no clock on the shift
                     clock port
``E_PLACEMENT``      ``check_placement`` fails after the edits
==================== ==========================================================
