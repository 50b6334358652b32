Vector unit
===========

The vector unit is the first test block of hodden. It has eight lanes, each
with a 256-word register file in SRAM, eight 32-bit accumulators and an
execute stage with an adder, a shifter, a signed compare and a 16 by 16
multiplier. Commands arrive on the core clock and act on every lane that their
mask enables. A SEND command copies one word from each enabled lane into a
result entry, which crosses to a half-rate result unit. The result unit queues
entries in four lane buffers (SRAM) and sends them out one word at a time on the
half-rate clock.

We wrote the block for the stitcher, so it has what a production block has:
a core clock and a divided clock, test clock muxes built from kit cells (one of
them inverting), falling-edge capture registers at every SRAM output, a clock
gate, synchronous resets, status registers for ORDERED segments and a few
dont-touch registers. The RTL is in ``tests/cases/vector_unit/rtl``, and
``rtl/files.f`` lists it in compile order, relative to its own folder.

Parameters
----------

============== ======= ==========================================================
parameter      default meaning
============== ======= ==========================================================
``LANES``      8       lanes, an even number of at least 2 (2 in the reduced
                       configuration)
``WIDTH``      32      data width, fixed at 32 by the SRAM views
``SCAN_PORTS`` 24      width of ``scan_in`` and ``scan_out``: 16 tester chains
                       and 8 spare pairs
``REVISION``   1       1 for the block, 2 for its netlist drop
                       (Revision 2, below)
============== ======= ==========================================================

The depths are local parameters: 8 accumulators a lane, a command FIFO of 4,
a crossing FIFO of 4 entries, 128 slots in the lane buffers and an output FIFO
of 8 words (4 in revision 2). With ``res_ready`` held low the unit takes 146
one-lane or 138 eight-lane SENDs (142 and 137 in revision 2) before
``cmd_ready`` stays low, since the output FIFO and the port's register hold 9
words (5).

Ports
-----

==================== === ============ ==============================================
port                 dir clock        function
==================== === ============ ==============================================
``clk``              in               core clock
``core_rst_n``       in  async        core domain reset, active low
``half_rst_n``       in  async        half-rate domain reset, active low
``scan_clk``         in               shift clock, used when ``test_mode`` is 1
``test_mode``        in  static       selects ``scan_clk`` on both clock branches
``scan_en``          in               unused in RTL, the flow ties it to SE pins
``scan_in``          in               unused in RTL, connected by the stitcher
``scan_out``         out              tied to 0 in RTL, connected by the stitcher
``cmd_valid``        in  clk          command offered
``cmd_ready``        out clk          command FIFO not full and the core domain is
                                      out of reset
``cmd_op[3:0]``      in  clk          opcode
``cmd_mask[7:0]``    in  clk          lane enables, ``LANES`` bits
``cmd_addr[7:0]``    in  clk          register file address
``cmd_acc[2:0]``     in  clk          accumulator number
``cmd_data[31:0]``   in  clk          immediate
``cmd_tag[7:0]``     in  clk          tag returned with every word of a SEND
``core_status``      out clk          ``core_status_q``, see below
``clk_half_out``     out              half-rate clock forwarded through a buffer
``res_valid``        out clk_half_out result word offered
``res_ready``        in  clk_half_out result word taken
``res_data[31:0]``   out clk_half_out result word
``res_lane[2:0]``    out clk_half_out lane of the word, ``$clog2(LANES)`` bits
``res_tag[7:0]``     out clk_half_out tag of its SEND
``res_last``         out clk_half_out last enabled lane of its SEND
``half_status``      out clk_half_out ``u_result.half_status_q``, see below
==================== === ============ ==============================================

A transfer happens on a rising edge at which valid and ready are both high. A
command may be withdrawn before it is taken. The result port is timed against
``clk_half_out``, which is the half-rate clock after ``u_clk_half_buf``
(BUFx2). Its outputs are launched by the rising edge of the half-rate clock and
``res_ready`` is captured by it. At 8 lanes the block has 182 port bits.

Commands
--------

The opcode acts on every lane whose mask bit is set. A command with an empty
mask is accepted and dropped. RF is the lane's register file, ACC the
accumulator that ``cmd_acc`` names, and lane is the lane number.

==== ========= ======================================================
op   name      effect in each enabled lane
==== ========= ======================================================
0    LOAD      RF[addr] = data + lane
1    STORE     RF[addr] = ACC
2    MOVE      ACC = RF[addr]
3    ADD       ACC = ACC + RF[addr]
4    SUB       ACC = ACC - RF[addr]
5    AND       ACC = ACC & RF[addr]
6    OR        ACC = ACC | RF[addr]
7    XOR       ACC = ACC ^ RF[addr]
8    SHL       ACC = ACC << RF[addr][4:0]
9    SRA       ACC = ACC >>> RF[addr][4:0], arithmetic
10   MIN       signed minimum of ACC and RF[addr]
11   MAX       signed maximum of ACC and RF[addr]
12   MUL       ACC = ACC[15:0] * RF[addr][15:0], unsigned
13   MAC       ACC = ACC + RF[addr][15:0] * data[15:0], unsigned product
14   SENDR     result entry of RF[addr]
15   SENDA     result entry of ACC
==== ========= ======================================================

Commands take effect in the order in which they are accepted. A SEND gives
one word for each enabled lane, lowest lane first, with the command's tag, and
``res_last`` on the highest enabled lane.

Core pipeline
-------------

An accepted command waits in the command FIFO and issues from its head. The
issue stage registers the SRAM inputs of the enabled lanes. The SRAM reads on
the next rising edge, its data is captured on the falling edge
(``lane[l].u_lane.rd_capture_q``) and moved to ``operand_q`` on the rising edge
after. The execute stage then writes the accumulator, or pushes a SEND into the
crossing FIFO. The control fields travel through ``s1_*``, ``s2_*`` and
``s3_*``, shared by the lanes.

A STORE writes the register file from the execute stage, where its accumulator
already holds every earlier result. A register file command on one of its lanes
waits at the head until the STORE has left the pipeline, which keeps the SRAM
port free for the write-back and the accesses in order. A SEND waits while the
crossing FIFO and the SENDs in flight would exceed its four entries.
``core_status_q[3]`` shows a head that waited.

Result unit
-----------

The result unit (``u_result``) copies a crossing entry whole into its stage
register and writes it into the lane buffers in two half-rate cycles, even
lanes first. Buffer b holds lanes 2b and 2b+1 of each slot at address {slot,
lane bit 0}, as {parity, lane enable, data}, so the 34-bit word has even
parity. The slot's mask and tag are kept in flops (``slot_mask_q``,
``slot_tag_q``), so that the reader skips disabled lanes. The reader issues one
buffer read per cycle when the writer is idle and the output FIFO has room for
it and for the reads in flight. The writer has priority, so while SENDs arrive
as fast as it takes them no word is read until the lane buffers fill. Read data
is captured on the falling edge (``capture_q``, ``parity_fall_q``) and pushed
into the output FIFO on the next rising edge. A word with bad parity or a clear
enable bit sets ``half_status_q[2]``.

Status words
------------

==== ========================================= ==========================================
bit  ``core_status_q`` (clk)                   ``u_result.half_status_q`` (half rate)
==== ========================================= ==========================================
0    command FIFO and pipeline empty           result unit empty
1    command FIFO full                         lane buffers full
2    crossing FIFO full, as the core sees it   parity or enable error seen (sticky)
3    head of the command FIFO waited           ``res_valid`` high and ``res_ready`` low
7:4  commands issued, modulo 16                words sent, modulo 16
==== ========================================= ==========================================

The status bits are registered one cycle after the state that they show. A
count or sticky bit includes an event at the edge at which it is registered.
After a reset of both domains, bit 2 of ``core_status_q`` is free until the
first half-rate edge.

Clocks
------

``clk`` drives the core branch through ``u_clkmux_core`` and the divider
``div2_q``. The half-rate branch comes out of ``u_clkmux_half``. ASAP7 has no
mux cell, so both muxes are built from kit cells in the RTL, with
``u_test_mode_inv`` (INVx1) making the select's complement.

================== ============ =====================================================
instance           cell         output
================== ============ =====================================================
``u_clkmux_core``  AO22x1       ``test_mode & scan_clk | !test_mode & clk``
``u_clkmux_half``  AOI22xp5     ``!(test_mode & scan_clk | !test_mode & div2_q)``
``u_clk_half_buf`` BUFx2        ``clk_half_out``
================== ============ =====================================================

After the clock tree, the flow swaps ``u_clkmux_core`` for AO22x2 (post_cts.tcl),
since it then drives the divider's clock pin 40 um away as well as the core
tree, and the x1 cell left 68.7 ps of clock slew there at the typical corner
against the 60 ps limit. It swaps ``u_clkmux_half`` for AOI22x1 as well,
since that mux drives a tree buffer about 70 um away, where the xp5 cell
left up to 0.334 ns against the 0.32 ns limit at the slow corner on the
netlist drop.

The half-rate mux inverts. In functional mode the half-rate clock is the
complement of ``div2_q``, which toggles on every rising edge of ``clk``, so
the half-rate clock rises on the rising edges of ``clk`` at which ``div2_q``
falls. In test mode it is ``scan_clk`` inverted, so every half-rate register
takes the opposite edge of ``scan_clk`` from the one that its RTL names.

==================================== ===================== ===================
registers                            functional mode       test mode
==================================== ===================== ===================
core registers, ``div2_q``           ``clk`` rise          ``scan_clk`` rise
``lane[l].u_lane.rd_capture_q``      ``clk`` fall          ``scan_clk`` fall
``lane[0].u_lane.acc_q`` (gated)     ``clk`` rise          ``scan_clk`` rise
half-rate registers                  half-rate clock rise  ``scan_clk`` fall
``u_result.capture_q``               half-rate clock fall  ``scan_clk`` rise
``u_result.parity_fall_q``           half-rate clock fall  ``scan_clk`` rise
==================================== ===================== ===================

Lane 0's accumulators (256 flops) are clocked through
``lane[0].u_lane.gate.u_acc_clock_gate`` (ICGx1). Its ENA is the accumulator
write of lane 0 or the core reset, and its SE is ``test_mode``, so the gate is
open throughout test mode. The other lanes' accumulators use write enables.

Clock crossing
--------------

The two clocks are related and keep a fixed phase, so the crossing uses no
synchronizers. The core writes an entry (``xfer_data_q``, ``xfer_mask_q``,
``xfer_tag_q``) and advances ``xfer_wr_ptr_dt_q`` on the same edge. The result
unit reads the entry when ``u_result.xfer_rd_ptr_dt_q`` differs from the write
pointer and advances its own pointer, which the core compares to find room.
Every path between the domains has one ``clk`` period, because each rising
edge of the half-rate clock is also a rising edge of ``clk``. The pointers are
three bits for four entries.

Note that in zero-delay simulation the half-rate registers see the core
registers after their shared edge, not before, because the half-rate clock
comes out of a register. The crossing gives the same results either way,
because data and pointer change together, but the exact cycle at which a
reset drops an entry differs by one between simulation and silicon.

Resets
------

Each reset pin has its own synchronizer, ``u_core_rst_sync`` on the core
branch and ``u_half_rst_sync`` on the half-rate branch. Its first two flops
(``meta_q`` and ``sync_q``) have an asynchronous clear, so its output asserts
at once and is released on the second rising edge of its clock after the pin
is released. This output gates only ``cmd_ready`` and ``res_valid``, so they
fall as soon as their reset pin is asserted, and no transfer is accepted on
the edge at which the logic behind the port first sees its reset. This gives
a path from each reset pin through its synchronizer's clear to the port.

Every other flop has a synchronous reset from the domain's clear, the pin
sampled by two plain flops of the synchronizer (``clear_meta_q`` and
``clear_q``). The clear falls at the second rising edge of its clock after the
pin falls, or the third when the pin falls inside the first flop's capture
window, and rises at the second after the pin rises. The flops of a domain
therefore all take its reset at one edge of their own clock, the first after
the clear falls. For a core reset these include the crossing entries,
``xfer_wr_ptr_dt_q`` and ``xfer_flush_q``, which the half-rate domain reads.
For a half-rate reset they include ``u_result.xfer_rd_ptr_dt_q``, which the
core reads. The ports also wait for the clear, so that they never open while
the logic behind them is still in reset. A reset pin must be held low for at
least two periods of its clock. Each status word reads 0 from the first edge
of its own clock at which its domain's clear is low. In a reset of both
domains the half-rate clock stops, so the words on it may keep their values
until it starts.

========================= ======================================================
reset                     effect
========================= ======================================================
``core_rst_n`` alone      ``cmd_ready`` low. The command FIFO, the pipeline, the
                          accumulators and the crossing FIFO are cleared. A
                          command still in flight may or may not have written
                          the register file, which keeps its contents. Entries
                          that the result unit has not taken are dropped, and
                          ``xfer_flush_q`` holds its read pointer at the cleared
                          write pointer until the second edge after release. The
                          half-rate domain keeps running and sends everything it
                          had taken.
``half_rst_n`` alone      ``res_valid`` low. The result unit is cleared, and
                          every entry in it or reaching the crossing is dropped,
                          because its read pointer follows the write pointer.
                          The core domain keeps running and its SENDs complete.
both                      ``div2_q`` is held, so the half-rate clock stops high
                          while both domains are in reset. It starts when the
                          core domain leaves reset, and a half-rate domain
                          released first stays in reset until then. The pins
                          may be released in either order.
========================= ======================================================

``cmd_ready`` is high in the first cycle after the core reset ends, so a
command held on the port is accepted on the third rising edge of ``clk`` after
``core_rst_n`` rises. After a half-rate reset ``res_ready`` may be high from
the first cycle. The first word can appear only once a SEND has passed the
crossing and the lane buffers.

SRAMs
-----

================================== ================== ===== ===================================
instance                           view               count use
================================== ================== ===== ===================================
``lane[l].u_lane.u_regfile``       fakeram7_256x32    8     register file of lane l, on ``clk``
``u_result.buffer[b].u_buffer``    fakeram7_256x34    4     lane buffer of lanes 2b and 2b+1,
                                                            on the half-rate clock
================================== ================== ===== ===================================

A 256 by 32 view holds one lane's registers exactly. The 34-bit view holds a
word with its enable and parity bits, and two lanes of 128 slots fill its 256
words. Both views ship a working model. Every SRAM input comes from a register
of its own clock, and every read port feeds a falling-edge register only. Read
data therefore has half a period of its clock from the SRAM's edge to the
capture register, and the capture register half a period to the next one.

The kit's model ORs each write into the old word. For simulation we use our
own models in ``tests/cases/vector_unit/models``, with the kit's module names
and pins and plain writes, and small models of the kit cells that the RTL
instantiates. The flow takes the LEF and Liberty views from the platform.

Scan
----

Every flop is a scan flop except the four reset synchronizer flops with an
asynchronous clear and the half-rate divider ``div2_q``, whose output reaches
clock pins. The status and
capture registers are small and sit in one place of the logic, so the scan
specification makes ORDERED segments of them (flow notes, Scan specification).

The two crossing pointers are meant to stay dont-touch, so that no step
duplicates, merges or resizes them.

=================================== ========== ====
register                            clock      bits
=================================== ========== ====
``xfer_wr_ptr_dt_q[2:0]``           core       3
``u_result.xfer_rd_ptr_dt_q[2:0]``  half rate  3
=================================== ========== ====

The D input of ``u_result.xfer_rd_ptr_dt_q`` comes from core registers. The
half-rate clock is generated from the core clock, and with the functional SDC
the stitcher counts a generated clock as its master, so it does not flag this
register as a synchronizer first stage.

The RTL holds these register bits at 8 lanes, counted by a generic Yosys
synthesis. The two SRAM capture groups are the SRAM boundary registers. The
flow's synthesis for ASAP7 keeps 7,507 flops (Size, below), four fewer; which
four it merged or removed was not traced.

============================================= =====
group                                         bits
============================================= =====
core, rising, ungated                         3,891
core, rising, behind the clock gate           256
core, falling (``rd_capture_q``)              256
half rate, rising                             2,964
half rate, falling (``capture_q``, parity)    140
reset synchronizers (not scanned)             4
total                                         7,511
============================================= =====

Reduced configuration
---------------------

With ``LANES`` = 2 the block has two register files and one lane buffer, three
SRAMs in all, and 3,272 register bits. The command and result ports keep their
widths, except ``cmd_mask`` (2 bits) and ``res_lane`` (1 bit). Lane 0 keeps its
clock gate.

Size
----

================================ ===============================================
figure                           value
================================ ===============================================
standard cells after synthesis   71,471, of which 17,255 buffers and inverters
flops after synthesis            7,507 (7,111 DFFHQNx1, 392 DFFLQNx1, 4 DFFASRHQNx1)
SRAMs                            12
================================ ===============================================

Smoke test
----------

``make -C tests/cases/vector_unit smoke`` builds ``vector_unit_tb`` with
Verilator into ``build/vector_unit_tb`` and runs it for six seeds. A run passes
when its last line is ``BENCH PASS``, and the target fails on the first run
that does not. ``SMOKE_RTL=DIR`` runs the same bench on a copy of the RTL,
``SMOKE_BENCH=FILE`` another bench on the same RTL, ``SMOKE_JOBS`` sets
Verilator's build jobs (4), and ``SMOKE_REVISION=2`` runs revision 2 into
``build/vector_unit_tb_r2`` (Revision 2, below).

The target then builds the bench again with ``VECTOR_UNIT_LATE_RESET``, into
``late_reset`` of the same build folder, and runs the same seeds. The define
makes each ``clear_meta_q`` take its pin's fall one edge late. The target fails if
the RTL does not use the define. The second build is compiled without C++
optimization, which takes about a third off its build time, and a seed still
runs in about a second. The whole bench runs in both builds, and its reset
windows hold unchanged with the late clear.

The bench drives the block at its default parameters and checks every result
word against a reference model of the lanes, with random traffic, random
``res_ready`` and phases slow enough to fill the lane buffers and stall the
command port. Each reset is asserted alone in mid-traffic, between clock
edges. The bench checks that the port behind it is closed from the moment of
assertion, that a command held on the port is accepted in the first cycle after
the core reset, and that the half-rate clock runs through a core reset.
Results that a reset may drop are marked optional. The entries that a
half-rate reset must drop are removed, so a result that should be lost fails
the run if it appears. A run also fails if the command port never pushed back,
the lane buffers never filled or no command waited at the head. Whenever the
unit drains, ``core_status[7:4]`` must equal the number of commands with lanes
accepted since the last core reset, modulo 16. ``test_mode`` and ``scan_en``
are held at 0. A run takes about 20,000 cycles of ``clk``, and a watchdog ends
it after 200,000.

After the last drain the core alone is reset twice while the crossing is
idle. Before each reset the bench sends one-lane SENDAs on lane 0 until both
crossing pointers stand at 5, at least five of them, and waits for every word.
The smoke test also reads the two pointers. The pin then falls a fifth of a
period before a rising edge of ``clk``, one without a rising edge of the
half-rate clock the first time and one with it the second time, and four
rising edges of ``clk`` see it low. Apart from the words of the command held
through the release, no word may follow, and ``half_status[2]`` must stay low
throughout. A crossing register that took the reset one edge after the write
pointer would let the result unit take entry 1 once more. In simulation the
half-rate domain sees the core registers after their shared edge (Clock
crossing), so such a fault shows at the second reset here, and at the first
in silicon. Each seed's log has one line for each reset.

The test was seen to fail on two copies of the RTL in which the crossing
registers reset straight from the synchronizer's output and, under the define,
one group of them takes it an edge after the write pointer. Every seed of both
revisions fails there, and both copies pass without the define.

============================================== ===============================================
hook                                           first failure, seed 1
============================================== ===============================================
``xfer_flush_q`` resets one edge after the     half_status[2] is set around a core reset with
write pointer                                  clean data
the entries and ``xfer_flush_q`` reset one     unexpected result 00000000 lane 0 tag 63 (the
edge after the write pointer                   second SENDA's word again)
============================================== ===============================================

Then the bench corrupts two words, one at a time, in a lane buffer's SRAM model
(``u_result.buffer[b].u_buffer``). Each is the only word in flight, from a
SENDA on one random lane, and is corrupted at the falling edge after the SRAM
writes it.

- The first has one random data bit flipped, which breaks its parity.
- The second has its enable and parity bits flipped. Its parity holds, so
  only the enable check can catch it.

In both cases ``half_status[2]`` must be low until the SRAM reads the word,
and high from the next rising edge of the half-rate clock, at which the word
enters the output FIFO. It must stay high through a clean word that follows,
and a half-rate reset must clear it. The word is sent as stored, so the
bench expects the flipped data bit on ``res_data``. Each run prints one line
for each corrupted word. Seed 1 fails with ``read_error`` cut to either one
of its two terms, with the flag made not sticky, and with the bench expecting
it one edge early or late.

Revision 2
----------

Revision 2 is the netlist drop of the vector unit (Scan stitching tool:
architecture, section Netlist drop). It is the same RTL with ``REVISION`` = 2,
a change of the kind that a block owner brings in as an ECO, and it touches
385 of the 7,502 scan flops in every way that the reuse of a previous scan order
must handle. Revision 1's synthesized netlist has the sha256
``1e8fcceea22a9d4099ae1b049f3c722efc9405f624bef0acba6ae2167cf34e37`` with
the present Yosys (0.69), and revision 2's
``abfbb34fa1eb8418ff72d0083eeaffb6d051d4c37d4b27c6d20881521f555e5b``.

Function
~~~~~~~~

- The lane buffer inputs (``u_result.buf_ce_q``, ``buf_we_q``, ``buf_addr_q``
  and ``buf_wd_q``) are launched on the falling edge of the half-rate clock.
  They keep their rising-edge flops and take the clock through
  ``u_result.revision_2.u_buffer_clock_inv`` (INVx1), so that their synthesized
  names stay those of revision 1. The SRAM reads half a cycle after its inputs
  change instead of a whole cycle, so the reader has one stage: ``rd2_*`` is
  loaded straight from the pick and ``rd1_*`` is gone. A word enters the output
  FIFO one half-rate cycle sooner, still on the first rising edge after the SRAM
  reads it.
- The output FIFO holds 4 words. Its credit counts the one read in flight.
- A SEND waits at the head of the command FIFO while ``half_rst_n`` is
  asserted. The core sees the pin through a two-flop synchronizer of plain
  flops on ``clk_core`` (``revision_2.half_reset_meta_q`` and
  ``revision_2.half_reset_sync_q``). Commands behind the SEND wait too, and the
  command port pushes back once the FIFO is full. A SEND accepted from the third
  core edge after the pin falls is therefore sent after the reset, where
  revision 1 drops it. Once the pin rises the SEND issues on the third core
  edge and reaches the crossing FIFO three core cycles later, after the result
  unit has left reset, which takes at most four core cycles from the pin. A
  SEND that issued before the synchronizer saw the pin may still be dropped, as
  in revision 1.
- ``core_status_q`` is registered on the half-rate clock. Bits 0 to 3 show the
  core cycle before each half-rate edge, and bits 7:4 sample
  ``revision_2.issue_count_q``, a count of issued commands on the core clock,
  so that no issue is missed. They show the commands issued up to the core
  cycle before the half-rate edge. The port is still timed against ``clk`` and
  changes only at half-rate edges. In zero-delay simulation it shows the core
  one cycle later than silicon does, for the reason given under Clock crossing.

The ports are those of revision 1. The registers that the drop changes are
these, with the bits that synthesis keeps (it merges three of the four
``buf_we_q`` bits in both revisions):

====================== ========= ==== ====================================================
change                 clock     bits registers
====================== ========= ==== ====================================================
launch edge            half rate 173  ``u_result.buf_ce_q``, ``buf_we_q``, ``buf_addr_q``,
                       falling        ``buf_wd_q``
clock                  half rate 8    ``core_status_q``, on ``clk`` in revision 1
new                    ``clk``   2    ``revision_2.half_reset_meta_q`` and
                                      ``half_reset_sync_q``, the synchronizer of
                                      ``half_rst_n``
new                    ``clk``   4    ``revision_2.issue_count_q``
removed                half rate 13   ``u_result.rd1_*``
removed                half rate 178  ``u_result.out_fifo_q`` entries 4 to 7,
                                      ``out_wr_q[3]`` and ``out_rd_q[3]``
====================== ========= ==== ====================================================

The synthesized netlist carries flop names and some source positions, so the
RTL keeps every revision-1 statement outside the new generate scopes and every
line that a source position names where it was. Where the shared code reads a
revision-2 signal it selects it with ``REVISION == 2 ? ... : ...``, and in
revision 1 the ``revision_2`` block holds a constant of that name. A signal
declared for revision 2 alone, even one that synthesis removes, reorders the
synthesis of revision 1 and changes its netlist.

Scan specification
~~~~~~~~~~~~~~~~~~

``tests/cases/vector_unit/scan_full_r2.toml`` has the chains, ports and
exclusions of ``scan_full.toml``, with these changes:

- p0 takes ``cmd_*`` instead of ``cmd_fifo_q*``, so the command FIFO's
  pointers and ``cmd_ready_q`` (7 flops) move from p1 to p0, beside the FIFO.
- ORDERED ``result_tag`` gains ``u_result.res_last``, and ``lane1_capture``
  loses ``rd_capture_q[7]``. ``core_status`` keeps its members and now shifts
  on the falling edge of ``scan_clk``, behind the inverting half-rate mux.
- MAXBITS are recomputed as below.

``flow/dont_touch_r2.txt`` adds ``revision_2.half_reset_sync_q`` to the six
crossing pointers, because a copy of a synchronizer output made by a repair
step could resolve differently from the original. A flow run of revision 2
takes it as ``SCAN_DONT_TOUCH_FILE``. ``revision_2.half_reset_meta_q`` is the
drop's one new synchronizer first stage: its D comes straight from
``half_rst_n``, which the functional SDC bounds by a maximum delay and gives no
input delay.

The flow notes (Vector unit flow, section Scan specification) give the release
1.0 MAXBITS and the port fit that they must meet. We read the rule from them as
follows:

- The smallest MAXBITS of a partition, m, is the smallest value at which the
  stock stitcher's chains, ceil(n / m) for each clock and edge, fit the ten
  ports of the partition's name pattern.
- p0 is even: its eight chains get m rounded up to a multiple of 20.
- p1 is uneven: c8 to c11 get m, so that they are binding, and c12 to c15 the
  water level of the other flops rounded up to a multiple of 20.

The flops of each class, counted in the synthesized netlists, are:

========= ========= ===== ========== ==========
partition clock     edge  revision 1 revision 2
========= ========= ===== ========== ==========
p0        core      rise  1,580      1,579
p0        core      fall  128        128
p0        half rate rise  2,072      2,080
p0        half rate fall  4          4
p1        core      rise  2,566      2,565
p1        core      fall  128        128
p1        half rate rise  892        528
p1        half rate fall  132        305
========= ========= ===== ========== ==========

For revision 1 the rule gives the values of ``scan_full.toml``: m = 518 for p0
(4 + 1 + 4 + 1 chains), rounded to 520, and m = 446 for p1 (6 + 1 + 2 + 1),
with ceil((3,718 - 4 x 446) / 4) = 484 rounded to 500. For revision 2:

- p0: m = 520, because at 519 the 2,080 half-rate rising flops need a fifth
  chain. All eight chains get 520, 4,160 bits for 3,791 flops.
- p1: m = 428 (6 + 1 + 2 + 1 chains, and 7 core chains at 427). c12 to c15
  get ceil((3,526 - 4 x 428) / 4) = 454 rounded to 460. The water level of p1
  is 440.75, above 428, so c8 to c11 stay binding and the others hold 454, 454,
  453 and 453 bits.

The lane buffer inputs count here as falling-edge flops, as the timer sees
them through the inverter. Counted by their own rising edge, as the stock
stitcher groups flops, p1's classes are 2,565, 128, 701 and 132, which give the
same m.

Drop census
~~~~~~~~~~~

``tests/cases/vector_unit/drop_census.py`` counts what the drop changes, from
the two synthesized netlists and the two scan specifications. It matches flops
by synthesized name, takes each flop's clock and edge by tracing its clock pin
back to the test clock mux, and takes its partition from the specification of
its revision. It also checks both specifications against the MAXBITS rule, and
with ``--check`` it fails unless every kind of change is present and the drop
changes 350 to 450 flops. We ran it on ORFS synthesis with the block's
``config.mk`` and the flow's make arguments, revision 2 with
``VERILOG_TOP_PARAMS="LANES 8 REVISION 2"`` on make's command line::

    python3 tests/cases/vector_unit/drop_census.py --check \
        --r1-netlist R1/1_2_yosys.v --r2-netlist R2/1_2_yosys.v

It takes ``scan_full.toml``, ``scan_full_r2.toml`` and the two dont-touch
lists by default, and it reported:

========================================================= =====
kind                                                      count
========================================================= =====
scan flops, revision 1                                    7,502
scan flops, revision 2                                    7,317
flops removed                                             191
flops added                                               6
surviving flops whose clock changed (core to half rate)   8
surviving flops whose edge changed (rising to falling)    173
surviving flops whose partition changed (p1 to p0)        7
flops changed in all                                      385
ORDERED segments that gained a member                     1
ORDERED segments that lost a member                       1
new synchronizer first stages                             1
dont-touch flops added                                    1
========================================================= =====

Revision 2 synthesizes to 70,104 standard cells, of which 16,957 are buffers
and inverters, and 7,322 flops (6,926 DFFHQNx1, 392 DFFLQNx1, 4 DFFASRHQNx1).

Smoke test of revision 2
~~~~~~~~~~~~~~~~~~~~~~~~

``make smoke SMOKE_REVISION=2`` gives ``REVISION`` = 2 to the bench, which
passes it to the block. The reference model is that of revision 1, and the
bench adds these checks:

- A SEND accepted from the third core edge after ``half_rst_n`` falls is not
  optional. Its words must arrive.
- After the last drain, a SENDA to every lane is offered six core cycles into
  a half-rate reset of 16 half-rate cycles. Eight core cycles after it is
  accepted, the reset must still be on and ``core_status[3]`` must show a
  command waiting at the head. All eight words must arrive after the reset.
- ``core_status`` changes only at a rising edge of the half-rate clock,
  checked a tenth of a period after each change.
- The lane buffer inputs change only while the buffer's clock is low. This
  check reaches into the SRAM models, so it is one of the
  ``LANE_BUFFER_ERRORS`` checks.

The lane buffer error checks hold unchanged. All six seeds pass on both
revisions. Each new check was seen to fail on a copy of the revision-2 RTL
with one fault, on seeds 1 and 2:

============================================== ===============================================
fault                                          first failure
============================================== ===============================================
no SEND hold                                   no SEND waits at the head during a half-rate
                                               reset
lane buffer inputs on the rising edge          lane buffer 1's inputs changed while its clock
                                               was high
``core_status`` on ``clk``                     core_status changed away from a rising edge of
                                               the half-rate clock
issue count skips LOADs (in both revisions)    core_status[7:4] is 3 with the unit idle
============================================== ===============================================
