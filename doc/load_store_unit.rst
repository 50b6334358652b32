Load-store unit
===============

The load-store unit is the second test block of hodden. It takes loads and
stores from a core on the core clock, computes their addresses, keeps them in
a load queue and a store queue built from flops, forwards store data to
younger loads, and sends the rest to a memory bus on an asynchronous bus
clock. Requests cross to the bus through one Gray-pointer FIFO and responses
come back through another, each pointer through a two-flop synchronizer.

We wrote the block for the stitcher, so it has what a production block of
this kind has: two asynchronous clocks, each behind a test clock mux built
from kit cells, reset synchronizers for both resets in both domains,
synchronous resets everywhere else, synchronizer first stages that must not
end a chain, status registers for ORDERED segments and a few dont-touch
registers. The RTL is in ``tests/cases/load_store_unit/rtl``, and
``rtl/files.f`` lists it in compile order, relative to its own folder.

Parameters
----------

================ ======= =========================================================
parameter        default meaning
================ ======= =========================================================
``LQ_ENTRIES``   8       load queue entries, a power of two of at least 2
``SQ_ENTRIES``   8       store queue entries, a power of two of at least 2
``FIFO_DEPTH``   8       slots in each crossing FIFO, a power of two of at least 2
``TAG_WIDTH``    4       width of the core's load tag
``SCAN_PORTS``   16      width of ``scan_in`` and ``scan_out``: 8 tester chains
                         and 8 spare pairs
================ ======= =========================================================

Addresses and data are 32 bits, the offset is 12 bits, and the bus id is
``$clog2(max(LQ_ENTRIES, SQ_ENTRIES))`` bits (3 at the defaults). These are
local parameters.

Size
----

The vector unit's estimate of 45,000 cells came out of synthesis at about
71,000 cells with 7,500 flops, 9.5 cells a flop. We size this block by the
same ratio, so 25,000 cells means about 2,650 flops. The natural sizes (eight
entries in each queue and eight slots in each FIFO) give 2,445 flops, which
at 9.5 cells a flop is about 23,200 cells. Sixteen load queue entries would
give about 3,190 flops and 30,300 cells, so we keep eight.

The ratio is borrowed from a block full of multipliers and adders. Queue
logic is mostly enables, read muxes and comparators, so this block may well
come out below the estimate. The synthesized count is recorded as it comes,
and the block is neither padded nor cut to meet the estimate.

============================================= ======= =======
group                                         flops   share
============================================= ======= =======
load queue (8 entries of 82 bits, pointers)   664     27%
store queue (8 entries of 76 bits, pointers)  620     25%
address stage, issue, ``core_status``         93      4%
request FIFO (8 slots of 70 bits)             663     27%
response FIFO (8 slots of 37 bits)            366     15%
link control, bus interface                   31      1%
reset synchronizers (not scanned)             8
total                                         2,445
============================================= ======= =======

The queues and the FIFO slots hold 2,140 of the flops (88%). The register
table below gives every field.

Ports
-----

======================== === ============ =============================================
port                     dir clock        function
======================== === ============ =============================================
``clk``                  in               core clock
``bus_clk``              in               bus clock, asynchronous to ``clk``
``core_rst_n``           in  async        core domain reset, active low
``bus_rst_n``            in  async        bus domain reset, active low
``scan_clk``             in               shift clock, used when ``test_mode`` is 1
``test_mode``            in  static       selects ``scan_clk`` on both clock branches
``scan_en``              in               unused in RTL, the flow ties it to SE pins
``scan_in[15:0]``        in               unused in RTL, connected by the stitcher
``scan_out[15:0]``       out              tied to 0 in RTL, connected by the stitcher
``req_valid``            in  clk          request offered
``req_ready``            out clk          request taken, see Core protocol
``req_store``            in  clk          1 for a store, 0 for a load
``req_size[1:0]``        in  clk          0 byte, 1 halfword, 2 word, 3 illegal
``req_base[31:0]``       in  clk          base address
``req_offset[11:0]``     in  clk          signed offset added to the base
``req_data[31:0]``       in  clk          store data in its low bytes
``req_tag[3:0]``         in  clk          load tag, returned with the response
``rsp_valid``            out clk          load response offered
``rsp_ready``            in  clk          load response taken
``rsp_tag[3:0]``         out clk          the load's tag
``rsp_data[31:0]``       out clk          loaded bytes, zero-extended
``rsp_error``            out clk          misaligned load or bus error
``core_status[7:0]``     out clk          ``u_queues.core_status_q``
``bus_req_valid``        out bus_clk      bus request offered
``bus_req_ready``        in  bus_clk      bus request taken
``bus_req_write``        out bus_clk      1 for a write
``bus_req_addr[31:2]``   out bus_clk      word address
``bus_req_strb[3:0]``    out bus_clk      byte lanes of the access
``bus_req_wdata[31:0]``  out bus_clk      write data on its lanes, 0 elsewhere
``bus_req_id[2:0]``      out bus_clk      load queue entry (read) or store queue
                                          entry (write)
``bus_rsp_valid``        in  bus_clk      bus response offered
``bus_rsp_ready``        out bus_clk      bus response taken
``bus_rsp_write``        in  bus_clk      1 for a write acknowledgement
``bus_rsp_id[2:0]``      in  bus_clk      id of the request answered
``bus_rsp_data[31:0]``   in  bus_clk      read word
``bus_rsp_error``        in  bus_clk      the access failed
``bus_status[7:0]``      out bus_clk      ``u_bus_if.bus_status_q``
======================== === ============ =============================================

A transfer happens on a rising edge of the port's clock at which valid and
ready are both high. Both bus channels are timed against ``bus_clk`` at the
port. At the defaults the block has 290 port bits.

Core protocol
-------------

A request is taken at the edge at which ``req_valid`` and ``req_ready`` are
both high. The core must hold a request and its fields until it is taken.
``req_ready`` does not depend on ``req_valid`` or on the request's fields.

The address is ``req_base + sext(req_offset)``, modulo 2\ :sup:`32`. An access
must be naturally aligned: a halfword at an even address and a word at a
multiple of four. A misaligned access, or size 3, is illegal.

- A legal load gets exactly one response, with its tag. ``rsp_data`` holds
  its bytes from the lowest address up, zero-extended, and ``rsp_error`` is 0.
- An illegal load gets one response with ``rsp_error`` = 1, ``rsp_data`` = 0,
  and makes no bus access.
- A load whose bus read fails gets ``rsp_error`` = 1 and ``rsp_data`` = 0.
- A store gets no response. An illegal store is dropped and sets
  ``core_status[4]``.

Responses come in the order in which their loads were taken, whatever the
order on the bus. ``rsp_valid`` with its fields holds until ``rsp_ready``.

================================ ==========================================
edge (of ``clk``)                what happens to a request taken at edge 0
================================ ==========================================
0                                taken into the address stage
1                                address added and checked, entry allocated
                                 (or the store dropped), forwarding decided
2, at the earliest               a load sent to the request FIFO, or a
                                 forwarded or illegal load offered on
                                 ``rsp_valid`` (taken at 2 at the earliest)
================================ ==========================================

``req_ready`` is high when the core domain is out of reset
(``core_rst_sync_n``) and the address stage is empty or will allocate at
this edge: an illegal store always, a legal store when the store queue has
a free entry, a load when the load queue has one. An entry freed at an edge can be allocated from the next edge on.
A request stuck in the address stage (its queue full) holds back every
request behind it, loads and stores alike. ``req_ready`` does not depend on
the state of the bus side, so the queues keep filling while the bus domain
is in reset.

Queues
------

Each queue is a circular buffer in allocation order, with a head, a tail and
one valid bit an entry. The load queue retires in order from its head when
``rsp_ready`` takes the head's response. The store queue frees its head when
the head's write acknowledgement arrives, and sends stores in order from a
send pointer between head and tail.

A load queue entry is in one of these states:

======= =========================================================================
state   meaning
======= =========================================================================
free    ``valid_q`` = 0
wait    valid, not issued, no data, ``blocked_q`` not zero: waits for older stores
ready   valid, not issued, no data, ``blocked_q`` zero: may be sent to the bus
issued  valid, ``issued_q`` = 1, no data: its read is in the FIFOs or on the bus
done    valid, ``done_q`` = 1: data (or an error) held, waits to retire
======= =========================================================================

A store queue entry is free, pending (valid, ``sent_q`` = 0) or sent (valid,
``sent_q`` = 1, waiting for its acknowledgement).

Store data is put on its byte lanes when it is allocated: ``strb_q`` is the
size's mask shifted by the address's low two bits, and ``data_q`` holds the
store's bytes on those lanes and 0 elsewhere. A load keeps its whole address
and size, and its data as a word on the bus's lanes, which the response port
shifts down and zero-extends.

Ages
~~~~

Each entry records which entries of the other queue are older than it:

- A load gets ``blocked_q``, the older stores that it must wait for (below).
  Bit s is cleared when store entry s is freed.
- A store gets ``older_q``, the load entries that are valid when it is
  allocated. Bit l is cleared when load entry l retires.

"Older" is taken at the allocating edge. An entry that is freed at that same
edge counts as gone: a load ignores the store whose acknowledgement frees it,
and a store ignores the load that retires.

Forwarding and ordering
~~~~~~~~~~~~~~~~~~~~~~~

A legal load is compared at allocation with every older store (valid and not
freed at this edge). A store overlaps the load if it has the same word
address and at least one byte lane in common. Of the overlapping stores, the
youngest decides:

- If the youngest overlapping store covers every byte of the load, its bytes
  are forwarded: the load is done at allocation, with no bus access. This
  holds whether that store is pending or sent.
- Otherwise, every overlapping older store goes into ``blocked_q`` and the
  load waits until all of them are freed (acknowledged by the bus). It is
  then ready, and its read follows their writes on the bus.
- With no overlapping store the load is ready at once.

Stores are sent in order, and the store at the send pointer is sent only
when every load in its ``older_q`` is done. A store therefore never reaches
the bus ahead of an older load, and a load passes an older store only where
they share no byte. These are the block's ordering rules:

1. A load returns, byte for byte, what the youngest older store to that byte
   wrote, or the memory's word where no older store wrote it.
2. Writes reach the bus in the order in which the stores were taken.
3. A load's read is accepted by the bus after the write of every older store
   that overlaps it and before the write of every younger store that
   overlaps it.

Issue
~~~~~

At each edge at which the core side is linked (Clock crossing) and the
request FIFO has room as the core side sees it, at most one request is
written into it. The candidates are the store at the send pointer, if it may
be sent, and the lowest-numbered ready load. With one candidate it goes. With
both, ``issue_turn_q`` picks the load when 0 and the store when 1, and
toggles. A sent load becomes issued and a sent store becomes sent.

Responses
~~~~~~~~~

A response written into the response FIFO at a bus edge is in the head
register from the third core edge after it (the fourth if a first stage went
metastable), and the queues take it at the next edge. The head register is
taken by the queues at every edge at which it is valid:

- A read response for entry l writes the word and the error bit into load
  entry l and makes it done. The entry must be issued and not done;
  otherwise the response is dropped and ``core_status[5]`` is set.
- A write acknowledgement frees the store queue's head. The head must be
  sent and its index must equal the id; otherwise the acknowledgement is
  dropped and ``core_status[5]`` is set.

``rsp_valid`` is ``core_rst_sync_n`` & (the load queue's head is done). A
retired entry is free from the next edge on.

Bus protocol
------------

The bus is a request channel and a response channel on ``bus_clk``, with
the transfer rule above. The LSU is the only master, and the slave holds the
memory.

- ``bus_req_valid`` stays high with all its fields until
  ``bus_req_ready``, except after a reset pin is asserted, when it may fall
  without a transfer (Resets).
- A write request carries the store's lanes in ``bus_req_strb`` and its
  data in ``bus_req_wdata``, and its id is its store queue entry. A read
  carries the load's lanes in ``bus_req_strb``, ``bus_req_wdata`` = 0, and
  its id is its load queue entry.
- The slave applies requests in the order in which it takes them. A write
  takes effect at the edge at which it is taken, and a read returns the
  word as every write taken before it left it.
- Every request taken gets exactly one response, at the earliest at the edge
  after it is taken, unless ``bus_rst_n`` intervenes. Writes are answered in
  the order in which they were taken. Reads are answered in any order, and
  interleaved with writes in any way.
- A response holds its fields until ``bus_rsp_ready``. ``bus_rsp_data`` is
  ignored for writes, and ``bus_rsp_error`` on a write sets only
  ``bus_status[4]``.
- While ``bus_rst_n`` is low the slave drops every request that it has taken
  and not answered, and answers none of them afterwards. The writes that it
  took have taken effect. A response already on the port when the pin falls
  may be withdrawn or held (Resets).
- ``bus_req_ready`` and ``bus_rsp_valid`` may stall for any number of
  cycles.

The LSU never has two reads with one id, or two writes with one id,
outstanding on the bus, and never more than 8 reads and 8 writes.

The bus interface (``u_bus_if``) keeps a bit for each read id outstanding
(``rd_outstanding_q``) and a count of writes outstanding
(``wr_outstanding_q``). A response that matches an outstanding request
clears it and, while the bus side is linked, is written into the response
FIFO. A response that matches none is taken, dropped and sets
``bus_status[3]``. The port signals are:

- ``bus_req_valid`` = ``bus_rst_sync_n`` & ``u_req_fifo.head_valid_q``, with
  the fields from ``u_req_fifo.head_data_q``;
- ``bus_rsp_ready`` = ``bus_rst_sync_n`` & ``u_bus_link.open_q`` &
  (!``u_bus_link.link_q`` | response FIFO not full), so that while the bus
  side is open but not linked every response is taken and dropped.

Clock crossing
--------------

Two FIFOs of ``FIFO_DEPTH`` slots join the domains:

================ ========= ========= ===== ====================================
instance         writer    reader    width slot fields
================ ========= ========= ===== ====================================
``u_req_fifo``   core      bus       70    write, word address (30), strobe
                                           (4), data (32), id (3)
``u_rsp_fifo``   bus       core      37    write, id (3), data (32), error
================ ========= ========= ===== ====================================

Each side keeps its pointer in binary (``wr_bin_q``, ``rd_bin_q``, one bit
wider than the slot index) and registers its Gray code (``wr_gray_q``,
``rd_gray_q``) on the same edge. Only the Gray register leaves its domain,
into a two-flop synchronizer on the other side (``u_wr_ptr_sync`` on the
reader's clock, ``u_rd_ptr_sync`` on the writer's). The writer writes
``slot[e].data_q`` on the edge at which it advances its pointer, so a slot is
stable for at least two reader edges before the reader can see it.

The reader moves the slot at its pointer into a head register
(``head_valid_q``, ``head_data_q``) on its own clock. The request FIFO's head
register drives the bus request port, and the response FIFO's head register
is read by the queues. Nothing else reads a slot.

A write is allowed when the writer's side is linked and the FIFO is not full
as the writer sees it. A read into the head register is allowed when the
reader's side is linked, the FIFO is not empty as the reader sees it, and
the head register is empty or is taken at this edge. In both cases "linked"
is the side's registered ``link_q`` (Resets).

Every path between the two clocks (the Gray pointers into their first
stages, the reset synchronizer outputs into the far side's link
synchronizers, and the slots into the head registers) must be bounded by a
maximum delay of the smaller of the two clock periods, with no clock latency.
That keeps the skew among a Gray pointer's bits under one period of the
receiving clock, so a first stage can take at most the old or the new value
of the one bit that changes.

Clocks
------

Both clock branches have a test clock mux built from kit cells, with
``u_test_mode_inv`` (INVx1) making the select's complement, as on the vector
unit. Neither mux inverts, so every register takes the rising edge of its
clock in functional mode and the rising edge of ``scan_clk`` in test mode.

=================== ======== =========================================================
instance            cell     output
=================== ======== =========================================================
``u_test_mode_inv`` INVx1    ``test_mode_n``
``u_clkmux_core``   AO22x1   ``clk_core = test_mode & scan_clk | !test_mode & clk``
``u_clkmux_bus``    AO22x1   ``clk_bus = test_mode & scan_clk | !test_mode & bus_clk``
=================== ======== =========================================================

The core clock is set near its limit from the first placed run, as on the
vector unit, and the flow notes give the figures. The bus clock is an
external figure: 2,000 ps (500 MHz), asynchronous to the core clock. The
bus-side logic is small and must meet it with room to spare.

The two clocks have no fixed ratio, so the testbench drifts the bus clock's
period between 0.4 and 3.0 times the core clock's, in both directions, in
steps of at most 2% of the period, and holds it for a while near a ratio of
1 (slow phase walk), near 2 and near 0.5 on the way.

Resets
------

Each reset pin has a two-flop reset synchronizer (``reset_sync``: ``meta_q``
and ``sync_q``, with an asynchronous clear) in each domain. A synchronizer
asserts its output at once and releases it on the second rising edge of its
clock after the pin rises. Every other flop has a synchronous reset.

======================== =========== ========== ===================== ================================
instance                 clock       pin        output                clears
======================== =========== ========== ===================== ================================
``u_core_rst_sync``      core        core_rst_n ``core_rst_sync_n``   ``u_queues``, and the core side
                                                                      of the FIFOs
``u_bus_rst_core_sync``  core        bus_rst_n  ``bus_rst_core_n``    the core side of the FIFOs
``u_bus_rst_sync``       bus         bus_rst_n  ``bus_rst_sync_n``    ``u_bus_if``, and the bus side of
                                                                      the FIFOs
``u_core_rst_bus_sync``  bus         core_rst_n ``core_rst_bus_n``    the bus side of the FIFOs
======================== =========== ========== ===================== ================================

The core side of the FIFOs is ``u_req_fifo``'s write side, ``u_rsp_fifo``'s
read side and ``u_core_link``. It is cleared while ``core_clear`` =
!(``core_rst_sync_n`` & ``bus_rst_core_n``). The bus side (the other halves
and ``u_bus_link``) is cleared while ``bus_clear`` = !(``bus_rst_sync_n`` &
``core_rst_bus_n``). A reset of either domain therefore empties both FIFOs
on both sides: pointers, Gray registers, synchronizer stages, head
registers and link flags. The head registers' data is cleared by its own
domain's reset only, and slots are not cleared at all. Every other register
of the block is cleared by a reset.

Link
~~~~

After a clear, each side of the FIFOs waits for the other before it writes
or reads. Each side has a two-flop synchronizer, ``u_far_sync``, that takes
the far domain's two reset synchronizer outputs, and is cleared with its
side.

- ``u_core_link.link_q`` is cleared while ``core_clear``, and set when
  ``u_far_sync`` shows both ``bus_rst_sync_n`` and ``core_rst_bus_n`` high.
- ``u_bus_link.open_q`` is ``!bus_clear`` registered.
  ``u_bus_link.link_q`` is cleared while ``bus_clear``, and set when
  ``open_q`` is high, ``u_far_sync`` shows both ``core_rst_sync_n`` and
  ``bus_rst_core_n`` high, and no read or write is outstanding on the bus.

A link flag, once set, holds until its side is cleared again. After a pin
falls, ``u_core_link.link_q`` stays low for at least four core edges (the
last two edges of the clear, then the two stages of ``u_far_sync``), so the
queues' reaction to an unlinked core side (Resets, below) always takes
effect before anything is sent again.

The plan asks that both sides hold ready and valid low until each has seen
the other's cleared pointer. A cleared pointer cannot be told apart from a
cleared synchronizer, so each side is told instead that the far side has
ended its clear. Every pin assertion takes one reset synchronizer output in
each domain low at once, and that output rises only on the second far edge
after the pin rises, the first of which clears the far side's pointers. When
a side sees it high, two of its own edges later, its pointer synchronizer
holds only samples taken after the far side's last clearing edge, and the
far pointer is 0 and still, because the far side moves it only once linked
itself.

Without ``u_far_sync`` a short reset pulse breaks the FIFO. If the core
reset is shorter than a bus period, the core side can end its clear and
write while the bus side still has its old read pointer, and the bus
pointer's later jump to 0 is sampled by a core side that is already using
it.

The failing case of the plan's review (Design review of the scan stitching
plan, section Second release) goes through the block like this. The core
resets alone while six request slots are written and four read. The
assertion takes ``core_rst_sync_n`` and ``core_rst_bus_n`` low at once, so
both sides of both FIFOs are cleared from their next edge. The core's Gray
write pointer jumps from 0101 to 0000 at its first edge, and whatever a bus
first stage takes during the jump is cleared at the next bus edge, while
the bus side is unlinked and reads nothing. When the bus side links, its
read pointer and its copy of the write pointer are both 0, so it sees an
empty FIFO, not twelve entries. In the response FIFO the core's read pointer
and head register are cleared, and so is the bus side's write pointer, so
the three old responses are gone. The responses that the slave still owes
for the four reads are taken and dropped before the bus side links.

What each reset does
~~~~~~~~~~~~~~~~~~~~

Edges are rising edges counted from the pin's rise: c1, c2 and so on of
``clk``, b1, b2 of ``bus_clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - item
     - ``core_rst_n`` alone
     - ``bus_rst_n`` alone
   * - core ports
     - ``req_ready`` and ``rsp_valid`` fall at once. ``req_ready`` is high
       from c2, so a request held on the port is taken at c3.
     - Open throughout. Requests are taken while the queues have room,
       and loads that are done are returned.
   * - address stage, load queue
     - Cleared. Every load taken before the reset is dropped and gets no
       response.
     - Kept. While ``u_core_link.link_q`` is low, every issued load without
       data goes back to ready, and is sent again once linked.
   * - store queue
     - Cleared. Every store not taken by the bus is lost.
     - Kept. While unlinked, every sent store goes back to pending and the
       send pointer to the head, so every store not acknowledged is sent
       again, in order. Nothing is lost.
   * - both FIFOs
     - Emptied on both sides. Requests in them are lost.
     - The same.
   * - bus request port
     - ``bus_req_valid`` falls by the second bus edge after the pin falls,
       with or without a transfer. A transfer can still complete at the
       first two bus edges after the pin falls, and none after. It can rise
       again at b6, so the first request is taken at b7 at the earliest.
     - ``bus_req_valid`` falls at once. The first request is taken at b7 at
       the earliest.
   * - bus response port
     - ``bus_rsp_ready`` falls by the second bus edge after the pin falls.
       It is high again
       from b3, so a response held on the port is taken at b4. Every
       response to a request taken before the reset is taken and dropped.
     - ``bus_rsp_ready`` falls at once. It is high again from b3, so a
       response held on the port is taken at b4, and dropped with
       ``bus_status[3]``, since nothing is outstanding.
   * - bus interface
     - Keeps its record of outstanding requests. The bus side links only
       once all of them are answered.
     - Cleared, along with the slave's unanswered requests.
   * - status
     - ``core_status`` cleared.
     - ``bus_status`` cleared.

With both resets low together the block does both, and the pins may be
released in either order.

Both sides are linked within six periods of the slower clock after the
later pin rises, given no request outstanding on the bus. The core side
links at most four core edges after b2, or at c6, and the bus side at most
four bus edges after c2, or at b6. The testbench checks against eight
periods of the slower clock. After a core reset the bus side also waits for
the slave's outstanding responses.

The first request after a reset reaches the bus only after both links. The
core side writes it once linked, the bus side loads it into the head
register at the third bus edge after the write (the fourth if its first
stage went metastable), and the slave can take it at the next.

Reset and crossing hazards
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset synchronizer's output falls at an arbitrary time, so at the first
edge after a pin falls some flops may see the reset and others not. Logic
that the reset clears is whole again at the next edge. Logic that it does
not clear (the queues under a bus reset, the bus interface under a core
reset) must not be split that way, so the RTL keeps to these rules:

- The clears and the far reset outputs reach only the flops that they
  clear, and the ports that they gate. Each side's own reset output gates
  its own ports at once (``req_ready`` and ``rsp_valid`` by
  ``core_rst_sync_n``, ``bus_req_valid`` and ``bus_rsp_ready`` by
  ``bus_rst_sync_n``).
- Logic that a reset does not clear sees the FIFOs only through registered
  flags and registers: ``link_q``, ``open_q``, the head registers, and full
  and empty from the pointer registers. Its load bounce and the store
  queue's send pointer reset follow ``u_core_link.link_q``.
- A head register's load enable does not use the far reset, and its data
  is cleared only by its own domain's reset. At the edge at which a far
  reset arrives the register is therefore loaded whole or not at all, and
  its valid bit is cleared by the next.
- ``bus_req_valid`` and ``bus_rsp_ready`` close on a core reset through
  registered flags, one bus edge late, so that the slave and
  ``u_bus_if`` always agree on what was taken. That is why a bus transfer
  can complete at the first two bus edges after ``core_rst_n`` falls.

Zero-delay simulation shows none of these windows. The protocol models
below take a reset assertion as seen by both domains at once, and say so.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - what is seen at the ports
   * - load after a store that covers its bytes, the store not yet
       acknowledged
     - The load returns the store's bytes and makes no bus access.
   * - load after a store that covers its bytes, the store acknowledged
     - The load reads the bus after the write and returns its bytes.
   * - load that overlaps an older store only in part, or whose youngest
       overlapping store does not cover it
     - The load waits until every overlapping older store is acknowledged
       (``core_status[7]``), then reads the bus and returns memory after all
       of them.
   * - two stores to one address
     - Both writes reach the bus, in order. A later load returns the
       younger one's bytes.
   * - load, then a store to the same address
     - The write reaches the bus only after the load has its data. The load
       returns the old bytes.
   * - load and store to different bytes
     - The order on the bus is free. A load may pass an older store; a
       store never passes an older load.
   * - two loads to one address
     - Both read the bus. The order of the reads and of their answers is
       free, and the responses come in program order.
   * - a load allocated at the edge at which an overlapping store's
       acknowledgement frees it
     - The load ignores that store and reads the bus, behind its write.
   * - a store allocated at the edge at which an older load retires
     - The store does not wait for that load.
   * - a load and a store ready to go at one edge
     - One goes at that edge, the other at a later one. Which goes first is
       free.
   * - a request when its queue is full
     - It waits in the address stage with ``req_ready`` low, and every
       request behind it waits too.
   * - request FIFO full
     - Nothing is sent. Loads stay ready and stores pending.
   * - response FIFO full
     - ``bus_rsp_ready`` is low until a slot is read.
   * - read response for an issued load entry
     - The entry is done with that word. Its response is returned in order.
   * - read response for an entry that is not issued, or write
       acknowledgement that does not match the store queue's head
     - Cannot happen with a legal slave. Dropped, ``core_status[5]`` set.
   * - response on the bus with no request outstanding for it
     - Taken, dropped, ``bus_status[3]`` set.
   * - a load that forwarded from a store that a core reset then loses
     - Cannot happen: the core reset also drops the load.
   * - response taken by the queues at the edge at which the core side
       unlinks
     - The load keeps its data; it is not sent again.
   * - illegal load or store among legal ones
     - The load returns its error in order. The store is dropped and takes
       no part in forwarding.

Registers
---------

Widths are at the default parameters. "e" runs over the entries of its
queue or FIFO.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 8 42

   * - register
     - bits
     - count
     - clock
     - meaning
   * - ``u_queues.agu_valid_q``, ``agu_store_q``, ``agu_size_q``,
       ``agu_base_q``, ``agu_offset_q``, ``agu_data_q``, ``agu_tag_q``
     - 84
     - 1
     - core
     - address stage
   * - ``u_queues.lq[e].valid_q``, ``issued_q``, ``done_q``, ``error_q``
     - 4
     - 8
     - core
     - load state
   * - ``u_queues.lq[e].addr_q``, ``size_q``, ``tag_q``
     - 38
     - 8
     - core
     - load address (32), size, tag
   * - ``u_queues.lq[e].data_q``
     - 32
     - 8
     - core
     - loaded or forwarded word, on its lanes
   * - ``u_queues.lq[e].blocked_q``
     - 8
     - 8
     - core
     - older stores that the load waits for
   * - ``u_queues.lq_head_q``, ``lq_tail_q``
     - 8
     - 1
     - core
     - pointers with a wrap bit
   * - ``u_queues.sq[e].valid_q``, ``sent_q``
     - 2
     - 8
     - core
     - store state
   * - ``u_queues.sq[e].addr_q``, ``strb_q``, ``data_q``
     - 66
     - 8
     - core
     - word address (30), lanes, data on its lanes
   * - ``u_queues.sq[e].older_q``
     - 8
     - 8
     - core
     - load entries older than the store
   * - ``u_queues.sq_head_q``, ``sq_send_q``, ``sq_tail_q``
     - 12
     - 1
     - core
     - pointers with a wrap bit
   * - ``u_queues.issue_turn_q``
     - 1
     - 1
     - core
     - load or store first at the next conflict
   * - ``u_queues.core_status_q``
     - 8
     - 1
     - core
     - status word
   * - ``u_req_fifo.slot[e].data_q``
     - 70
     - 8
     - core
     - request slots
   * - ``u_req_fifo.wr_bin_q``, ``wr_gray_q``; ``u_req_fifo.u_rd_ptr_sync``
     - 16
     - 1
     - core
     - write pointer and its Gray code; read pointer synchronizer
   * - ``u_req_fifo.rd_bin_q``, ``rd_gray_q``; ``u_req_fifo.u_wr_ptr_sync``
     - 16
     - 1
     - bus
     - read pointer and its Gray code; write pointer synchronizer
   * - ``u_req_fifo.head_valid_q``, ``head_data_q``
     - 71
     - 1
     - bus
     - request head register, drives the bus request port
   * - ``u_rsp_fifo.slot[e].data_q``
     - 37
     - 8
     - bus
     - response slots
   * - ``u_rsp_fifo.wr_bin_q``, ``wr_gray_q``; ``u_rsp_fifo.u_rd_ptr_sync``
     - 16
     - 1
     - bus
     - write pointer and Gray code; read pointer synchronizer
   * - ``u_rsp_fifo.rd_bin_q``, ``rd_gray_q``; ``u_rsp_fifo.u_wr_ptr_sync``
     - 16
     - 1
     - core
     - read pointer and Gray code; write pointer synchronizer
   * - ``u_rsp_fifo.head_valid_q``, ``head_data_q``
     - 38
     - 1
     - core
     - response head register, read by the queues
   * - ``u_core_link.link_q``; ``u_core_link.u_far_sync``
     - 5
     - 1
     - core
     - core side linked; synchronizer of the bus reset outputs
   * - ``u_bus_link.open_q``, ``link_q``; ``u_bus_link.u_far_sync``
     - 6
     - 1
     - bus
     - bus side clear ended, linked; synchronizer of the core reset outputs
   * - ``u_bus_if.rd_outstanding_q``, ``wr_outstanding_q``
     - 12
     - 1
     - bus
     - reads outstanding by id, writes outstanding (0 to 8)
   * - ``u_bus_if.bus_status_q``
     - 8
     - 1
     - bus
     - status word
   * - four reset synchronizers
     - 2
     - 4
     - both
     - not scanned

Each synchronizer (``sync2``) has ``meta_q`` and ``sync_q`` of the width it
carries: 4 bits for a pointer and 2 for ``u_far_sync``. The totals are 1,377
core-side queue flops, 1,060 in the FIFOs, links and bus interface (635 on
the core clock and 425 on the bus clock), and 8 in the reset synchronizers.

Status words
------------

==== ============================================== =============================================
bit  ``core_status_q`` (core clock)                 ``bus_status_q`` (bus clock)
==== ============================================== =============================================
0    load queue empty                               ``bus_req_valid`` high and ``bus_req_ready``
                                                    low
1    load queue full                                a request outstanding on the bus
2    store queue empty                              bus side linked
3    store queue full                               response with nothing outstanding (sticky)
4    illegal store dropped (sticky)                 ``bus_rsp_error`` on a response taken
                                                    (sticky)
5    unexpected response (sticky)                   response FIFO full, as the bus side sees it
6    core side linked                               requests taken, modulo 4 (bit 0)
7    a load waited for older stores (sticky)        requests taken, modulo 4 (bit 1)
==== ============================================== =============================================

The status bits are registered one cycle after the state that they show, and
each word is cleared by its own domain's reset. A count or sticky bit includes
an event at the edge at which it is registered.

Instance names
--------------

The flow, the scan specification and the testbench rely on these names,
which the RTL must keep. Every queue entry and FIFO slot is a generate block
of its own (``lq[e]``, ``sq[e]``, ``slot[e]``), so that synthesis names each
flop after its entry, as in ``u_queues.lq[3].data_q[7]``. A register that
drives an output port directly may take the port's name in the netlist, as
``core_status_q`` did on the vector unit.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - instance
     - is
   * - ``u_test_mode_inv``, ``u_clkmux_core``, ``u_clkmux_bus``
     - test clock mux cells (Clocks)
   * - ``u_core_rst_sync``, ``u_bus_rst_core_sync``, ``u_bus_rst_sync``,
       ``u_core_rst_bus_sync``
     - reset synchronizers (``reset_sync``, Resets)
   * - ``u_queues``
     - address stage, queues, issue, response port and ``core_status``, on
       the core clock only
   * - ``u_req_fifo``, ``u_rsp_fifo``
     - crossing FIFOs (``gray_fifo``)
   * - ``u_req_fifo.u_wr_ptr_sync``, ``u_rsp_fifo.u_wr_ptr_sync``
     - write pointer synchronizers (``sync2``), on the reader's clock
   * - ``u_req_fifo.u_rd_ptr_sync``, ``u_rsp_fifo.u_rd_ptr_sync``
     - read pointer synchronizers (``sync2``), on the writer's clock
   * - ``u_core_link``, ``u_bus_link``
     - link flags, each with its ``u_far_sync`` (``sync2``)
   * - ``u_bus_if``
     - bus interface, on the bus clock only

Scan
----

Every flop is a scan flop except the eight reset synchronizer flops, which
have an asynchronous clear. The synthesized netlist holds exactly the
register table's 2,445 flops, 2,437 of them scan flops, so the figures below,
worked out from the table, stand for the netlist too.

Partitions
~~~~~~~~~~

========= ================================ =========== ============ =======
partition instances                        core clock  bus clock    total
========= ================================ =========== ============ =======
``core``  ``u_queues.*``                   1,377       0            1,377
``bus``   everything else (default)        635         425          1,060
========= ================================ =========== ============ =======

The ``bus`` partition has both clocks, so its chains need a lockup latch
where a run of one clock meets a run of the other. In shift mode both are
``scan_clk``, rising, from two source points (``u_clkmux_core/Y`` and
``u_clkmux_bus/Y``), so each such latch is transparent low.

Chains and MAXBITS
~~~~~~~~~~~~~~~~~~

The tester has 16 scan channels, so the block has 8 chains. We share them
by flop count: four chains give ``core`` 345 bits a chain and ``bus`` 265,
five and three would give 276 and 354, so four each keeps the longest chain
shorter. Every chain gets MAXBITS 380, the longer level of 345 with 10% for
the synthesized count, rounded up to ten.

========= ======================= ======================= ======== ==========
partition scan ports              chains                  MAXBITS  level
========= ======================= ======================= ======== ==========
``core``  ``scan_in[0..3]``       c0 to c3                380      345, 344,
                                                                   344, 344
``bus``   ``scan_in[10..13]``     c4 to c7                380      265 each
========= ======================= ======================= ======== ==========

The scan outputs match the inputs. The stock stitcher takes ``-max_length``
380 and rounds up per clock: ceil(1377 / 380) = 4 chains for ``core``, and
ceil(635 / 380) + ceil(425 / 380) = 2 + 2 = 4 for ``bus``. Its name patterns
are ``scan_in[{}]`` for ``core`` (ports 0 to 9) and ``scan_in[1{}]`` for
``bus`` (ports 10 to 15), so the spare ports leave room for a recount.

ORDERED segments and dont-touch flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ========= =============================================== ======================
segment         partition elements                                        shift clock
=============== ========= =============================================== ======================
``core_status`` core      ``u_queues.core_status_q[0..7]``                core
``lq0_tag``     core      ``u_queues.lq[0].tag_q[0..3]``                  core
``bus_status``  bus       ``u_bus_if.bus_status_q[0..7]``                 bus
``link_flags``  bus       ``u_bus_link.open_q``, ``u_bus_link.link_q``,   bus, then core, with
                          then ``u_core_link.link_q``                     a latch inside
=============== ========= =============================================== ======================

``link_flags`` goes from the bus clock to the core clock inside the segment,
so it holds its own lockup latch. None of its elements is a synchronizer
first stage.

A register that drives a module's output port takes that port's name in the
netlist, and the scan specification names these elements so:
``u_queues.core_status[0..7]``, ``u_bus_if.bus_status[0..7]``,
``u_bus_link.open``, ``u_bus_link.link`` and ``u_core_link.link``, each with
its synthesis suffix.

The sixteen Gray pointer registers (``wr_gray_q`` and ``rd_gray_q`` of both
FIFOs) are dont-touch, so that no step duplicates, merges or resizes a
register that feeds a synchronizer. They are ordinary members of ``bus``.

Synchronizer first stages
~~~~~~~~~~~~~~~~~~~~~~~~~

The data synchronizers have no asynchronous clear, so their flops are scan
flops. A first stage must never end a chain or launch into a lockup latch.
With the functional SDC, which keeps the two clocks apart, the export flags
every flop whose D comes from the other clock:

================================================= ===== =========
flops                                             bits  clock
================================================= ===== =========
``u_req_fifo.u_wr_ptr_sync.meta_q``,              8     bus
``u_rsp_fifo.u_rd_ptr_sync.meta_q``
``u_req_fifo.u_rd_ptr_sync.meta_q``,              8     core
``u_rsp_fifo.u_wr_ptr_sync.meta_q``
``u_bus_link.u_far_sync.meta_q``                  2     bus
``u_core_link.u_far_sync.meta_q``                 2     core
``u_req_fifo.head_data_q``                        70    bus
``u_rsp_fifo.head_data_q``                        37    core
total                                             127
================================================= ===== =========

The head registers are not synchronizers, but their D comes from the other
clock's slots. They are flagged all the same, which costs only the two
placement rules. All 127 are in ``bus``.

The export of the flow's start flags 617, these 127 and 490 more. It takes
an input as asynchronous when any exception of the functional SDC begins at
the input's clock, and the crossing bounds begin at ``clk`` and at
``bus_clk``. Every flop whose D cone reaches a functional input is therefore
flagged too: the address stage, the queues' valid, head and age bits, the
response slots, the bus interface and the FIFO pointers that the ports move.
The extra flags only narrow where chains may end and latches may go, and the
stitch of the start met them with the levels above.

Flow
----

The block goes through ORFS on the asap7 platform as far as global
placement, with the flow that every block shares (``flow/block.mk``,
described in Block flow). That database is the start, from which the stock,
tool and stock specification branches fork. The settings are in
``tests/cases/load_store_unit/flow/config.mk``, and the targets come from
the block's ``Makefile``. CI runs the block at full size as its reduced
configuration, since it reaches global placement in about four minutes on 4
cores.

Settings
~~~~~~~~

========== ================================== ============================================
stage      setting                            value
========== ================================== ============================================
synthesis  ``ASAP7_USE_VT``                   LVT RVT SLVT
synthesis  ``CORNER``                         WC
synthesis  ``ADDER_MAP_FILE``, ``SYNTH_ARGS`` empty, ``-noabc``
synthesis  ``ABC_CLOCK_PERIOD_IN_PS``         1000, the period of the first placed run
synthesis  ``DONT_USE_CELLS``                 the platform's list, ``DFFHQx4*`` and
                                              ``DFFLQx4*``
all        ``CORNERS``                        slow (WC lists) and fast (BC lists)
floorplan  ``CORE_UTILIZATION``               58
floorplan  ``FOOTPRINT_TCL``                  ``pins.tcl``, the pin plan
floorplan  ``POST_FLOORPLAN_TCL``             ``scan_ready.tcl``
placement  ``PLACE_DENSITY``                  0.68
placement  ``POST_GLOBAL_PLACE_TCL``          ``protect_cells.tcl``
clock tree ``CTS_BUF_LIST``                   BUFx12_ASAP7_75t_L
clock tree ``CTS_CLUSTER_SIZE``,              12 sinks, 20 um
           ``CTS_CLUSTER_DIAMETER``
clock tree ``SKIP_CTS_REPAIR_TIMING``         1, with the repair in ``post_cts.tcl``
repair     ``HOLD_SLACK_MARGIN``              15 ps
reports    ``SKIP_REPORT_METRICS``            1
========== ================================== ============================================

The reasons are the vector unit's (Vector unit flow, Settings). This block
has no SRAMs, so it needs no macro placement, no SRAM derates and no SRAM
clock hooks, and its two clocks are unrelated, so its trees need no
balancing against each other.

The synthesized netlist has 16,725 cells (14,296 without buffers and ties)
and 2,012 um2 of cell area, 714 um2 of it in its 2,445 flops (2,437
DFFHQNx1 and the eight DFFASRHQNx1 of the reset synchronizers). That is
below the 23,100 cells of the estimate in Size, as expected there.

Clock period
~~~~~~~~~~~~

We set the core clock as on the vector unit (Vector unit flow, Clock
period): the placed limit plus the 74 ps that global-route parasitics cost
that block's worst paths, rounded up to 10 ps. The figures are at the slow
corner with ideal clocks and placement parasitics (``make placed-timing``).

======== ============= ============ =========== ==========
period   placed limit  worst slack  TNS         instances
======== ============= ============ =========== ==========
1000 ps  1028.8 ps     -28.8 ps     -5.33 ns    16,181
1110 ps  1107.4 ps     +2.7 ps      0           15,701
1190 ps  1148.9 ps     +39.0 ps     0           15,599
1240 ps  1158.2 ps     +57.8 ps     0           15,583
======== ============= ============ =========== ==========

- The first run at 1000 ps gave 1028.8 + 74 = 1102.8, so 1110 ps. Its worst
  path runs from ``agu_offset_q`` through the address adder and the
  compare against the store queue into a load entry's ``blocked_q``.
- At 1110 ps the limit rose with the period, as it did on the vector unit,
  and left 2.7 ps, nothing of the 74 ps. The rule on this start gave
  1107.4 + 74 = 1181.4, so 1190 ps.
- At 1190 ps the start has 39 ps of slack. The worst path ends at
  ``rsp_data[10]`` against its 40% output budget, and the worst internal one
  at ``u_queues.lq[3].blocked_q[3]`` (+41.1 ps).

The first full-size run at 1190 ps measured this block's own costs. The
stock branch began its global-route repair at -30.9 ps, so global routing
cost the worst paths 70 ps against placement. The repair ended at +0.7 ps in
the flow's view, and the routed block then missed output setup at sign-off
by 22.0 ps at ``rsp_data[2]`` (2 of 135 port endpoints). The flow's own
timer read -20.5 ps on that path with the final parasitics, so detailed
routing cost it about 21 ps over the global-route estimate. The path runs
from the load queue's head pointer ``lq_head_q[1]`` through two BUFx10 on
nets of 89 and 91 loads and the read mux into ``rsp_data``.

With these costs in place of the vector unit's, the rule gives
1148.9 + 70 + 21 = 1239.9, so the core clock is 1240 ps. An output path gains
60% of a period change, since its 40% budget grows with the period, so the
path above gains 30 ps. Synthesis still maps for 1000 ps, so the netlist is
the one measured at 1190 ps. At 1240 ps the start's worst path again ends at
a core output (``rsp_data[25]``). The bus clock stays at the specification's
2000 ps; its placed limit is 446 ps.

``tests/cases/load_store_unit/start.sha256`` records the sha256 of the start
database and of the synthesized netlist that the start of commit
``861380a`` gave, and every full-size target prints whether the rebuilt
start matches it.

Floorplan
~~~~~~~~~

The vector unit's standard cells grew 10.3% from synthesis to its final
databases (8,232 to 9,081 um2, SRAMs aside). The scan swap is 6.6% of that
(7,499 flops at 0.0729 um2 each, SDFHx1 against DFFHQNx1), and repair, the
tree and routing the other 3.7%. A third of this block's area is flops, so
its swap adds 8.8% (2,437 flops, 178 um2). With the same 3.7% on top it
ends at about 2,264 um2, and a final 65% needs a core of 3,480 um2:

- ``CORE_UTILIZATION`` = 2,012 / 3,480 = 57.8%, so 58.
- The core came out at 3,445 um2 (58.8 um square, die 62.9 um), and the
  start holds 2,090 um2, 61%.
- The vector unit grew 8.3% from its start to its final databases, which
  would put this block at 65.7%. The branches have not been run, so the
  final utilization is not measured.

The pin plan (``pins.tcl``) puts the core port with ``clk`` and
``core_rst_n`` on the left edge and the bus port with ``bus_clk`` and
``bus_rst_n`` on the right (M4). Scan inputs run along the bottom and scan
outputs along the top (M5), one slot for each port, the spares included.
Pairs 0 to 9 take the left part and 10 to 15 the right part, with
``scan_clk``, ``test_mode`` and ``scan_en`` between them. A port that the
plan does not name stops the floorplan.

Scan preparation
~~~~~~~~~~~~~~~~

``scan_ready.tcl`` does what the vector unit's does (Vector unit flow, Scan
preparation): every DFFHQNx1 is rebuilt as SDFHx1 under its own name, SE
goes to ``scan_en`` and SI stays open, the ``scan_out`` ports are freed from
their ties, and the sixteen flops of ``flow/dont_touch.txt`` are marked
dont-touch with a scan enable buffer of their own. The eight reset
synchronizer flops stay plain. ``protect_cells.tcl`` legalizes the
dont-touch flops at the end of global placement and fixes them (FIRM). The
block has no SRAM boundary registers.

Clock tree
~~~~~~~~~~

Both clocks are defined on their ports, so each test mux carries one clock
into the tree builder. Two generated clocks on one mux pin would stop it
(CTS-0114).

- ``pre_cts.tcl`` gives the builder M5's wire figures and lifts the
  dont-touch flags, as on the vector unit.
- ``post_cts.tcl`` reads the SDC again with the tree in place, frees the HB
  delay cells, allows 40% more buffers and repairs. No hook balances the two
  trees, since the clocks are unrelated in functional mode.
- The leaves are held to 12 sinks within 20 um for the 60 ps clock slew
  limit. We chose a leaf fanout rather than a clock-path transition limit,
  because the builder's own slew limit bounds only the wire segments that it
  characterizes, and the repair steps leave clock nets alone. The vector
  unit's tree had 724 leaves of 11.2 sinks on average, 596 of them with 12
  sinks or fewer and 710 within 20 um. Its two leaves with the largest slew
  at the typical corner (60 and 65 ps, with placement parasitics) spanned 35
  and 43 um.

No tree has been built for this block yet, so the clock slew is not
measured. In shift mode both trees carry ``scan_clk``, and the functional
crossings (Gray pointers into their first stages, slots into the head
registers) get a hold check there, which the flow's repair never sees,
since its SDC keeps the clocks apart. If one tree is late against the other
by more than such a path's delay, shift-mode hold fails at those D pins.

Constraints
~~~~~~~~~~~

Times are in ps. ``flow/load_store_unit.sdc`` is the functional SDC that the
flow reads, ``flow/func_mode.sdc`` adds the functional case analysis for
sign-off, and ``flow/test_mode.sdc`` is the shift mode.

============ ================ ======== =========================================
clock        defined on       period   note
============ ================ ======== =========================================
``clk``      port ``clk``     1240     uncertainty 30 setup, 10 hold
``bus_clk``  port ``bus_clk`` 2000     the same uncertainty, asynchronous
``scan_clk`` port             10000    shift mode only
             ``scan_clk``
============ ================ ======== =========================================

================== ====================== ========================= =========================
ports              clock                  input delay (max / min)   output delay (max / min)
================== ====================== ========================= =========================
core port          ``clk`` at mean        40% / 0                   40% / 0
                   arrival
bus port           ``bus_clk`` at mean    40% / 0                   40% / 0
                   arrival
scan ports         ``clk`` and            10% / 0 of each           10% / 0 of each
(functional)       ``bus_clk``
scan and held      ``scan_clk``           40% / 0                   40% / 0
ports (shift)
================== ====================== ========================= =========================

Every scan port is timed against both clocks in functional mode, because a
chain of ``bus`` may begin and end on either clock.

The exceptions, each with its reason in the SDC:

- the two clocks in asynchronous groups with ``-allow_paths``, so that
  their paths stay timed, and every path between them bounded by
  ``set_max_delay -ignore_clock_latency`` 1240, the smaller period, with
  the hold check dropped, as Clock crossing asks;
- the reset pins, bounded at 1240 (1000 in shift mode) with the hold check
  dropped, because each clears its reset synchronizers asynchronously;
- in shift mode, ``test_mode`` = 1 and ``scan_en`` = 1 by case analysis, and
  no setup check from the held functional inputs to the D pins of scan
  flops, which the shift test covers by toggling those inputs on every shift
  cycle;
- in sign-off's functional mode, ``test_mode`` and ``scan_en`` at 0.

Runs
~~~~

The start and the tool branch as far as detailed placement (``hodden
stitch`` at global placement, ``hodden restitch`` after detailed placement)
were run with 4 cores.

============================= ===============================================
step                          result
============================= ===============================================
synthesis, floorplan, global  55 s, 65 s, 81 s
placement
``hodden stitch``,            21 s and 19 s; 8 chains, 2,437 bits, 2 lockup
``hodden restitch``           latches; estimated scan wire 3,267 and 2,733 um
resize, detailed placement    22 s, 55 s
``hodden check`` on the       10 SCANDEF chains, 0 faults
restitched database
chain checker                 ``CHAINCHECK PASS``: 2,429 flop-to-flop hops, 2
                              between clock source points, 2 latches judged
shift test                    ``SHIFT PASS``: 8 chains, 698 shift cycles, the
                              124 held input bits toggled on every cycle
``signoff`` on the restitched ``crossings``, ``structure``, ``size`` and
database                      ``design`` pass; with ``--early``, ``sdc``,
                              ``constrained``, ``exceptions`` and the tap rule
                              pass
``make ci-reduced``, in a     start, both passes and the chain checker, shift
folder of its own             test and scan length passed in 5.8 minutes
============================= ===============================================

The tree, routing, the stock and stock specification branches and the
whole sign-off have not been run.

Smoke test
----------

The smoke test drives the block at its default parameters with
``test_mode`` and ``scan_en`` held at 0. It is self-checking and must pass on
the RTL and on the synthesized netlist. Its requirements:

- A reference model of the memory and the queues' ordering rules. The bench
  keeps the bus slave's memory and the stores taken on the core port and not
  yet acknowledged, in order. A load's expected data is worked out when the
  load is taken, from that memory and the older stores. Every response is
  checked in order: tag, data and error.
- Bus-level checks of the ordering rules: writes in program order, each
  read after every older overlapping write and before every younger one,
  at most one read and one write for each id outstanding. After a bus reset
  the writes may start again from the oldest store not acknowledged.
- After a core reset, the stores not taken by the bus in the two bus edges
  after the pin falls are removed from the model, and the loads taken
  before it expect no response.
- A bus slave that takes requests with random stalls, answers reads in a
  random order after random delays, acknowledges writes in order, returns
  ``bus_rsp_error`` on a few reads, and drops what is outstanding while
  ``bus_rst_n`` is low.
- Random traffic over a few words, so that most loads meet a store: byte,
  halfword and word accesses, partial overlaps, two stores to one address,
  loads followed by stores, and a few illegal accesses. Random
  ``rsp_ready`` stalls.
- The bus clock drifting as in Clocks, and phases that fill the request
  FIFO (slave stalled), fill the response FIFO (a burst of answers on a
  fast bus clock), fill each queue, and empty everything.
- Each reset alone, in mid-traffic, asserted between clock edges, with
  loads in every state and stores pending and sent. The bench checks that
  each port closes as the reset table says and opens at the stated edge:
  a core request held from the pin's rise is taken at c3; after a bus reset
  a response held from the pin's rise is taken at b4 and sets
  ``bus_status[3]``; after a core reset the slave's owed responses are
  taken from b4 and none reaches the core. A request taken in the first
  cycle after each reset ends must reach the bus and complete. Both links
  must be up within eight periods of the slower clock when nothing is
  outstanding.
- Both resets overlapping, released in either order.
- Every counterexample of the protocol models below as a directed case.
- A run fails if it never saw forwarding, a wait on an older store, a store
  held for an older load, both queues full, both FIFOs full, an issue
  conflict, or any status bit that should have been set. ``core_status[5]``
  must never be set.
- A watchdog ends a run that stops making progress.
- A power run (``+workload +bus_period_ns=2.0``) holds the bus clock at its
  signed-off period and runs 6,000 core cycles of random traffic with no
  reset or directed case. Sign-off's power check takes its activity from
  this run, because the drifting runs clock the bus faster than 2,000 ps.
  It fails like any other run but requires none of the events above.

Protocol models
---------------

The queues' forwarding and ordering rules and the FIFOs' reset handshake are
model-checked with rumur. The models are in
``tests/cases/load_store_unit/model``. ``make -C
tests/cases/load_store_unit/model model`` checks both, and ``make ...
model-bugs`` checks that each planted bug below is caught. Neither runs in CI.

- ``lsq.m`` is the core side cycle by cycle: the address stage, both queues
  with every field of the register table that decides anything (valid,
  issued, done, sent, lanes, data, ``blocked_q``, ``older_q``, the pointers
  and ``issue_turn_q``), the response head register, the bounce while
  unlinked and the link flags. The FIFOs are in-order queues and the bus
  slave takes requests in order, answers reads in any order and writes in
  order, as the bus protocol allows. Each reset is one event, seen by both
  domains at once. The bus side links only when nothing is outstanding.
- ``fifo_reset.m`` is one FIFO between the domains at the level of flops:
  both reset pins, all four reset synchronizers, the binary and Gray
  pointers, both pointer synchronizers, both ``u_far_sync`` and both
  ``link_q``. Edges of the two clocks interleave in any order, so every
  ratio is covered, a clock that stops included. A pin's assertion clears
  its two synchronizers at once.

Both check ownership, data, order and deadlock:

================================================ ==================================
check                                            model
================================================ ==================================
a read response or write acknowledgement names   ``lsq.m``
an entry that expects it
a load returns what program order wrote          ``lsq.m``
responses in program order, no load lost         ``lsq.m``
writes reach the bus in program order (after a   ``lsq.m``
bus reset, again from the oldest one not
acknowledged)
never two reads with one id outstanding          ``lsq.m``
every request completes (liveness: from every    ``lsq.m``
state, a state with all requests done can be
reached)
no read of a slot never written, written before  ``fifo_reset.m``
the last reset, or out of order; no write over
an unread slot
a side links only once the far side has cleared  ``fifo_reset.m``
a side links within four of its edges once the   ``fifo_reset.m``
far reset outputs are high
every item written is read once both pins are    ``fifo_reset.m``
high (liveness)
================================================ ==================================

Each model also has ``cover`` properties, all hit, which show that the cases
in question occur: a load takes a store's data, takes the younger of two
overlapping stores, waits for an older store, is allocated at the edge that
frees an overlapping store; a store waits for an older load, is allocated at
the edge that retires a load; a load and a store meet at issue; both FIFOs
fill; an issued load and a sent store go back after a bus reset; a read
answer is dropped before the bus side links; a first stage on either side
takes a pointer value that was never held; the core side sees the FIFO full;
a read follows a reset.

Sizes and results
~~~~~~~~~~~~~~~~~

We use the smallest sizes at which the requests meet: two entries in each
queue and each FIFO, so that two loads, two stores, a full queue and a full
FIFO all occur, and one word of two byte lanes, which gives full cover,
partial overlap and disjoint lanes. The FIFO model has two slots, whose
2-bit Gray pointer is the smallest in which the jump to 0 changes two bits.

============== ========================================= ========== ============ ======= ======
model          size                                      states     rules fired  time    result
============== ========================================= ========== ============ ======= ======
``lsq.m``      2 + 2 entries, FIFOs of 2, 4 requests,    1,317,926  20,617,305   86 s    pass
               2 resets
``fifo_reset`` 2 slots, 4 writes between resets,         131,646    33,818,262   113 s   pass
               3 resets
============== ========================================= ========== ============ ======= ======

Both ran with 4 threads. ``lsq.m`` with 5 requests and one reset also
passed once (3,634,090 states, 294 s), but that is too close to five
minutes for the target, so the model stops at 4 requests.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The edge at which a reset arrives, where some flops see it and others do
  not. Both models take an assertion as seen at once. The rules in Reset and
  crossing hazards stand for it. The RTL must keep to them, and neither the
  models nor a zero-delay simulation can show a breach.
- In ``lsq.m``, the synchronizer lag of the FIFOs' full and empty (a lag
  only stalls), the drift of the bus clock, the tags, illegal accesses, bus
  errors, the status words, and addresses beyond one word (the compare of
  word addresses is a plain equality).
- In ``fifo_reset.m``, the response FIFO. It is the same logic with the
  domains swapped. The bus side's ``open_q`` and its wait for outstanding
  requests only delay the bus side's link and are left out here.
- Neither model checks timing. The bounds on re-opening in Resets are worked
  out by hand and checked by the testbench.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

The reset cases were worked through by hand while writing this document,
before the models, and three decisions came out of them: stores stay in the
store queue until the bus acknowledges them, a store goes to the bus only
once every older load has its data, and the bus side drains the responses
that a core reset orphaned before it links. With a store sent as soon as
older loads are issued, a bus reset that drops an issued read lets that
read be sent again behind a younger store's write (planted bug 2 below).

The first run of ``lsq.m`` failed. After a bus reset its core side linked
again before any core edge, so the sent store was never sent back; a
younger store went to the bus first, and its acknowledgement did not match
the store queue's head. The RTL keeps ``u_core_link.link_q`` low for at
least four core edges after a pin falls, which the Link section now states,
and the model now requires at least one core edge while unlinked. Nothing
else was found in the design. ``fifo_reset.m`` passed on its first run.

We had to decide these points of modelling:

- A first stage that samples a signal changed since its own previous edge
  may take, bit by bit, the value before or after the last change. Earlier
  changes have settled.
- A reset is an event at which the pin's two synchronizer outputs fall
  together, and every slot written before it counts as dead
  (``end_epoch``).
- The environment of ``lsq.m`` takes at most one request per cycle and may
  stall every port for any time. Liveness asks only that completion can
  still be reached, since a slave that never answers is not the LSU's fault.

Planted bugs
~~~~~~~~~~~~

Each model was run with each of its planted bugs, chosen by its ``BUG``
constant, and each failed as below. ``make model-bugs`` repeats these runs.

===================== ================================================ ==============================
model and bug         planted                                          failed on
===================== ================================================ ==============================
``fifo_reset`` 1      a side links as soon as its own clear ends       read of a slot never written
``fifo_reset`` 2      each side tells the other a registered           read of a slot never written
                      "clear ended" flag instead of its reset
                      synchronizer outputs
``lsq`` 1             a newly allocated store forwards its data to     load returns what program
                      waiting loads it covers (forwarding from a       order wrote
                      younger store)
``lsq`` 2             a store is sent once every older load is         load returns what program
                      issued, not done                                 order wrote
``lsq`` 3             a load allocated at the edge that frees an       liveness: every request
                      overlapping store waits for that store           completes
===================== ================================================ ==============================

Counterexamples as test cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trace becomes a directed case of the smoke test. Addresses are in one
word.

1. Bus reset with a sent store not yet taken (the first run of ``lsq.m``).
   Store a word, then a byte to the same word. Stall ``bus_req_ready`` so
   that the first write waits on the port, and assert ``bus_rst_n``. After
   the reset both writes must reach the bus in program order, each once
   after the reset, and ``core_status[5]`` must stay low.
2. Younger store and a waiting load (``lsq`` bug 1). Store byte 0, load the
   halfword, store the halfword, back to back, with the first write held on
   the bus. The load must return the first store's byte 0 and the old
   byte 1, not the second store's data.
3. Bus reset under an outstanding read (``lsq`` bug 2). Load byte 0 twice,
   then store the word twice. Let the slave take both reads and hold their
   answers, then assert ``bus_rst_n``. Both loads must return the old
   byte 0, and no write may be taken by the slave before both loads have
   their data.
4. Load at the edge that frees its store (``lsq`` bug 3). Store a byte and
   load the halfword that holds it, and sweep the slave's acknowledgement of
   the store over the few cycles around the load's allocation. The load must
   complete every time and return the stored byte.
5. Core reset shorter than a bus period (``fifo_reset`` bug 1). With the bus
   clock at three times the core period or more, fill the request FIFO with
   two requests and stall ``bus_req_ready``, then pulse ``core_rst_n`` for
   one core period between two bus edges. No request from before the reset
   may appear on the bus, and the first request after it must.
6. Core reset with no core edge inside it (``fifo_reset`` bug 2). Write one
   request into the FIFO, then pulse ``core_rst_n`` for less than a core
   period while the bus clock runs fast (0.4 times the core period). The bus
   side must not link before the core side has had its edges, and no old
   request may appear.

Cases 5 and 6 need the reset pin to move between clock edges, which the
bench's reset driver must allow.
