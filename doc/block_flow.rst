Block flow
==========

Every full-size test block goes through one flow: a start at global
placement, the stock, tool and stock specification branches from it, the
judging tools on each final database and ``make bars``. The steps live in
``flow/block.mk``. A block's own ``Makefile`` sets the files and figures that
are its own and then includes that file, so the targets, build folders and
judging are the same for every block, and no script outside the block's
folder names a block.

Block settings
--------------

The block's ``Makefile`` sets these before it includes ``flow/block.mk``.

====================== ============================================ ==============================================
variable               holds                                        vector unit
====================== ============================================ ==============================================
``DESIGN``             ORFS ``DESIGN_NICKNAME``, and the build      ``vector_unit``
                       folders' name
``CASE_DIR``           the block's folder                           its own ``Makefile``'s folder
``FLOW_DIR``           the folder of ``config.mk`` and the hooks    ``flow/``
``FUNCTIONAL_SDC``     the flow's functional SDC                    ``flow/vector_unit.sdc``
``TEST_SDC``           the test-mode SDC                            ``flow/test_mode.sdc``
``SYNTH_INPUTS``       files the synthesis stage depends on         RTL, ``rtl/files.f`` and the functional SDC
``FLOORPLAN_INPUTS``   files the floorplan stage depends on         pin plan, macro placement, scan preparation,
                                                                    dont-touch list
``PLACE_INPUTS``       files global placement depends on            ``protect_cells.tcl``
``CTS_INPUTS``         files every branch's tree stage depends on   tree hooks and the functional SDC
``REDUCED_MAKE_ARGS``  ORFS arguments of the reduced configuration  ``LANES=2``
``FULL_SPEC``          the block's scan specification               ``scan_full.toml``
``REDUCED_SPEC``       the reduced configuration's specification    ``scan_reduced.toml``
``SCAN_PORT_PATTERNS`` scan-in and scan-out port patterns for       ``'scan_in\[*\]' 'scan_out\[*\]'``
                       ``flow/scan_ports.sh``
``STOCK_PORTS``        one ``PARTITION=IN,OUT`` name pattern for    ``p0=scan_in[{}],...`` and ``p1=scan_in[1{}],...``
                       each partition of the stock stitcher
``FULL_BUDGET``        search budget of a pass at full size, s      300
``REDUCED_BUDGET``     the same on the reduced configuration        60
``SHIFT_HOLD``         ``PORT=VALUE`` that the shift test holds     both resets released
                       beside the test-mode SDC's own
``MACRO_LIBERTY``      macro Liberty files in the kit's NLDM folder the two fakeram7 views
``SIGNOFF_CONFIG``     the signoff configuration, from the root     ``signoff/vector_unit.toml``
====================== ============================================ ==============================================

These have defaults in ``flow/block.mk`` that a block may change.

====================== ================================================= ======================================
variable               holds                                             default
====================== ================================================= ======================================
``FULL_CORES``         ORFS cores of a full-size branch                  8
``DRT_CORES``          cores of detailed routing and the hold repair     12
``FULL_LOCKS``         folder of the lock that detailed routing and      ``build/locks``
                       the hold repair of every full-size branch take
``FULL_WORK``          the full-size work folder                         ``build/<DESIGN>``
``REDUCED_WORK``       the reduced work folder                           ``build/<DESIGN>_reduced``
``SIGNOFF_DIR``        sign-off output, one folder per branch            ``build/signoff/<DESIGN>``
``SIGNOFF_SYNTH``      the synthesized netlist that the configuration    the start's ``1_2_yosys.v``
                       reads, empty if it reads none
``SIGNOFF_FUNC_MODE``  the configuration's functional mode, which the    ``func``
                       borrow report times
``START_RECORD``       the start's recorded sha256                       ``start.sha256`` in the block's folder
====================== ================================================= ======================================

A full-size detailed route or hold repair takes 15 to 24 GB, so every one
of them, of any block or revision, waits for the lock in ``FULL_LOCKS``.
Reduced blocks take a lock in their own work folder only, so that CI's
blocks route side by side.

The vector unit keeps ``SIGNOFF_DIR`` at ``build/signoff``, where its
earlier runs wrote. A second block must keep the default, or the branches of
the two blocks would share sign-off folders. The signoff configuration takes
the branch and the work folder as ``-D branch=`` and ``-D work=`` (the path
under ``build/``), so ``FULL_WORK`` must lie under ``build/``.

Judging and provenance
----------------------

Every judging output records the sha256 of what it read, in an
``inputs.json`` beside it (``tools/stamp``). The chain checker, the shift
test, the scan length and the frozen-cell tools write their own. Make writes
the others:

- the netlist written from a final database gets ``netlist.v.inputs.json``
  with the database and the netlist,
- each sign-off folder gets ``inputs.json`` with the final database and
  ``SIGNOFF_SYNTH``, hashed before the run and checked unchanged after it.
  signoff empties its folder when it starts, so the stamp waits in the
  judging folder until the run is over. The borrow report reads sign-off's
  own session and parasitics from that folder, and refuses it if its
  ``inputs.json`` names another database.

``make bars`` gets each branch's final database (``--final BRANCH=DB``) and
refuses any output that was made from another one. The shift test derives
its held and toggled inputs from the test-mode SDC (``--held-from-sdc``), so
the block lists only the pins in ``SHIFT_HOLD``.

``start.sha256`` holds the sha256 of the start database
(``3_3_place_gp.odb``) and of the synthesized netlist (``1_2_yosys.v``), with
paths under the work folder, in ``sha256sum`` format. The start, the branch
targets, ``full`` and ``bars`` print either ``start matches the recorded
sha256`` or ``start differs from the record`` with both values. A new flow
version may change the start, so a difference does not stop the run. The
vector unit's record comes from the start of commit ``c980ffc``.

Exit status
-----------

``make full`` passes only when every branch reaches its final database, every
judging step passes and ``make bars`` ends ``BARS MET``. A sign-off step
passes when signoff exits 0 with a last line of ``SIGNOFF PASS``, ``SIGNOFF
OPEN`` or ``SIGNOFF PARTIAL``, and fails on ``SIGNOFF FAIL``, ``SIGNOFF
ERROR``, any other last line or a changed input. The chain checker, the
shift test, the frozen-cell check, the borrow report and ``make bars`` pass
on their verdict lines, and the scan length on exit status 0.

The stock branch is the baseline and keeps the misses that block owners
fix by hand, such as shift-mode output hold at scan outputs. Each expected
miss of the stock and stock specification branches stands in
``signoff/pending`` with its reason, so that their sign-off ends open rather
than failed. A row under which nothing fails makes sign-off fail, so the
rows must follow the branches' real misses.

Top level
---------

The top ``Makefile`` finds the blocks as the folders of ``tests/cases``
whose ``Makefile`` includes ``flow/block.mk``. ``make reduced`` runs every
block's ``ci-reduced`` and ``make full`` every block's ``full``, one after
the other. ``make reduced-BLOCK`` and ``make full-BLOCK`` run one block, and
``REDUCED_BLOCKS`` and ``FULL_BLOCKS`` pick some. A block's full run takes
hours, so a release runs ``make full-BLOCK`` for each block in a window of
its own.
