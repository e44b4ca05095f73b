LORIS-MBR interface specification
=================================

LORIS-MBR takes culled meshlets from the position-only pass, bins each
meshlet's primitives into per-tile lists in memory, and replays the list of a
requested tile in append order. This page states what is seen at the ports and
in the registers. It is complete enough to build a testbench from, and the
reference model (``model/mbr_model.py``) follows it.

All numbers are decimal unless written in hexadecimal (``0x``). A field
``[h:l]`` is a bit range, with bit 0 the least significant.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.11 GHz (900.9 ps).
   * - ``cfg_clk``
     - in
     - Configuration clock, ``clk`` divided by two outside the block. Every
       rising edge of ``cfg_clk`` coincides with a rising edge of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``cfg_rst_n``
     - in
     - Configuration reset, active low, asynchronous at the pin.

Every port except ``s_axil_*`` is timed to ``clk``. The ``s_axil_*`` ports are
timed to ``cfg_clk``.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Screen
     - 32 x 32 tiles. Tile number ``t = {y[4:0], x[4:0]}``.
   * - Window
     - 4 x 4 tiles at origin ``(x0, y0)``. Window tile ``(dx, dy)`` is screen
       tile ``(x0 + dx, y0 + dy)``, and is dropped when either coordinate is
       above 31.
   * - Primitives per meshlet
     - 64
   * - Block
     - 64 bytes, 16 slots of 32 bits. Slots 0 to 14 hold entries, slot 15 the
       link.
   * - Block index
     - 20 bits. Block ``b`` lies at byte address ``POOL_BASE + 64 * b``.
   * - Lanes
     - 4 (parameter ``LANES``; 2 is also supported). A tile belongs to lane
       ``{y[0], x[0]}`` with 4 lanes and ``x[0]`` with 2.
   * - Pointer cache
     - 32 open lists per lane. A lane that holds 32 lists and gets an entry
       for another tile evicts the list that was loaded into the cache first
       (a list reloaded after an eviction counts from its reload), which
       ``EVICTIONS`` counts. Lists stay loaded across a flush. A first entry
       that finds no block still evicts the oldest list of a full cache, and
       loads none. A meshlet's entries reach their lane in window order
       (``dy`` outer, ``dx`` inner).

Meshlet stream
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ms_valid``
     - in
     - Beat valid.
   * - ``ms_ready``
     - out
     - Beat accepted when ``ms_valid`` and ``ms_ready`` are both high at a
       rising edge of ``clk``.
   * - ``ms_data[255:0]``
     - in
     - Beat data.

A meshlet is three beats. The block counts beats, so the first beat after
reset, and every third beat after it, is a header. ``ms_ready`` stays high
while no lane gets more than six entries in any two consecutive meshlets, at
most a quarter of them masked, no list is evicted and the AXI4 write channel is
always ready.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[23:0]``
     - Meshlet index.
   * - ``[24]``
     - Frame start.
   * - ``[29:25]``
     - ``x0``
   * - ``[34:30]``
     - ``y0``
   * - ``[255:35]``
     - Ignored.

Beat 1 holds primitives 0 to 31 and beat 2 primitives 32 to 63. Primitive
``p`` of a beat lies in bits ``[8p+7:8p]``:

.. list-table:: Primitive byte
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - ``x_lo``
   * - ``[3:2]``
     - ``x_hi``
   * - ``[5:4]``
     - ``y_lo``
   * - ``[7:6]``
     - ``y_hi``

Primitive ``p`` covers window tile ``(dx, dy)`` when
``x_lo <= dx <= x_hi`` and ``y_lo <= dy <= y_hi``. A primitive with
``x_lo > x_hi`` or ``y_lo > y_hi`` covers no tile.

Entries
-------

For every window tile that is on screen, the tile's mask is the 64-bit vector
whose bit ``p`` is set when primitive ``p`` covers the tile. A tile with an
empty mask gets no entry. A tile whose mask is all ones gets a full entry
(kind 1, one slot). Any other tile gets a masked entry (kind 2, three slots).

.. list-table:: Entry layout in a block
   :header-rows: 1

   * - Slot
     - Contents
   * - ``s``
     - ``{kind[1:0], 6'b0, meshlet[23:0]}``
   * - ``s + 1`` (kind 2 only)
     - ``mask[31:0]``
   * - ``s + 2`` (kind 2 only)
     - ``mask[63:32]``

Slots after the last entry of a closed block, up to slot 14, hold pads (the
word 0, kind 0). Slot 15 holds the link: ``{12'b0, next[19:0]}``, or
``0xFFFFFFFF`` when the list was closed because the pool ran out. An entry
never spans two blocks.

Lists
-----

Each tile has one list per frame. A list starts at its head block, and each
block links to the next. The entries of a tile's list are in the order in which
their meshlets were accepted.

A block is closed, and a new block is linked to it, in these cases:

* The next entry for the tile does not fit in the free slots (base revision).
* In revision B, fewer than 3 free slots remain after an append (an early
  close, also when the block has just become exactly full). The closing block
  gets pads at once, and the next entry starts in the new block. When no block
  is left for the link, the block stays open and is not counted.
* A flush, or an eviction of the tile from its lane's pointer cache, finds the
  block with at least one entry. The link then names a new, empty block that
  becomes the list's tail, so that later entries of the same frame continue
  the list.

Blocks are taken in increasing index order from 0, shared by all lanes. When
two or more lanes take blocks in the same cycle, lower lane numbers get lower
indices. The order of blocks in memory is therefore not part of this
specification; what the replay returns is.

Pool exhaustion
~~~~~~~~~~~~~~~

The pool holds ``POOL_BLOCKS`` blocks. When an entry needs a new block and
none is left, the entry is dropped, ``DROPS`` counts it and
``STATUS.POOL_EXHAUSTED`` is set until the next frame start. Every refused
block sets it, also one that a flush or an eviction asked for. A list whose open
block must be closed by a flush or an eviction while no block is left is closed
with the link ``0xFFFFFFFF``, and every later entry of that tile in the frame is
dropped. A list's count saturates at 65,535 entries, and later entries of that
tile are dropped too. Entries that were accepted before the drop are replayed
normally. A later entry of the same tile that still fits the open block (a full
entry after a dropped masked one) is appended, so a replayed list can miss
entries in its middle; ``DROPS`` tells software that the frame must be binned
again with a larger pool.

Frames, flush and replay
------------------------

The block is in one of three phases, which ``STATUS`` shows.

.. list-table::
   :header-rows: 1

   * - Phase
     - Entered by
     - Meshlets
     - Replay requests
   * - Binning
     - reset, or a meshlet passed to binning
     - accepted
     - not accepted (``rp_req_ready`` low)
   * - Flushing
     - a ``CTRL.FLUSH`` write, or for one written while a frame-start header
       waits, the binning of that frame's first meshlet
     - no new header; the rest of a started meshlet is accepted
     - not accepted
   * - Flushed
     - the end of a flush
     - accepted
     - accepted

A flush written in the flushed phase keeps ``FLUSHED`` set while it runs, so
``STATUS`` can read ``FLUSHING`` and ``FLUSHED`` together. A flush starts once
no replay request is in progress and the meshlet in
progress, if any, has all three beats. Every meshlet accepted before the flush
is binned, every open block that holds an entry is closed, and the flush ends
when every write has its B response. ``STATUS.FLUSHED`` is then set, and all
lists of the frame are complete in memory. A flush also empties the replay
cache.

In the flushed phase, a meshlet that has all three beats stops the acceptance
of new replay requests, and is passed to binning once no request is in
progress. Passing a meshlet to binning ends the flushed phase and clears
``STATUS.FLUSHED``. A request therefore always replays the lists as they were
at the end of the flush. A request and the last beat of a meshlet may be
accepted in the same cycle; the request is then replayed first.

A header with the frame-start bit set is held, with ``ms_ready`` low after its
third beat, until ``STATUS.RELEASED`` is set. Replay requests are accepted
meanwhile. Once ``RELEASED`` is set, no new request is accepted, and when none
is in progress the block flushes the previous frame if a meshlet was binned
since its last flush, starts a new, empty frame (every list empty, every block
free, the replay cache empty, ``DROPS``, ``EVICTIONS``, ``AXI_ERRORS``,
``EARLY_CLOSES``, ``AXI_ERROR`` and ``POOL_EXHAUSTED`` cleared, ``RELEASED`` and
``FLUSHED`` cleared) and bins the meshlet in it. ``CTRL.RELEASE`` sets
``RELEASED``, and ``RELEASED`` is set after reset. A RELEASE written while a
frame start is under way may be absorbed by it, so one meant for the new frame
is written once ``RELEASED`` reads 0.

A frame-start header waits from the edge that accepts its header beat until
its meshlet is binned. A ``CTRL.FLUSH`` written while it waits, alone or
together with RELEASE, stays pending and flushes the new frame once its first
meshlet is binned. Until then nothing is written for it, ``FLUSHING`` reads 1,
``FLUSHED`` keeps its value, and replay requests are accepted or refused as
they would be without the FLUSH.

Replay
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rp_req_valid``
     - in
     - Request valid.
   * - ``rp_req_ready``
     - out
     - Request accepted when both are high at a rising edge.
   * - ``rp_req_tile[9:0]``
     - in
     - Tile number.
   * - ``rp_out_valid``
     - out
     - Output valid. Once high, it stays high with the data unchanged until
       ``rp_out_ready`` is high, except when the core reset asserts.
   * - ``rp_out_ready``
     - in
     - Output accepted when both are high at a rising edge.
   * - ``rp_out_tile[9:0]``
     - out
     - Tile of the request.
   * - ``rp_out_meshlet[23:0]``
     - out
     - Meshlet index of the entry.
   * - ``rp_out_mask[63:0]``
     - out
     - Primitive mask of the entry (all ones for a full entry).
   * - ``rp_out_last``
     - out
     - Last output of the request.
   * - ``rp_out_empty``
     - out
     - The request's only output, for a tile with no entry in the frame (or
       an error, below). Meshlet and mask are 0.

Each request gives its tile's entries in append order, the last one with
``rp_out_last`` set, or one output with ``rp_out_empty`` and ``rp_out_last``
set. Requests are answered in the order in which they were accepted.

Timing on cache hits. The replay keeps the blocks that it has read in a cache
of 256 blocks (block ``b`` in line ``b mod 256``), which is emptied by every
flush. When the head block of a request is in the cache, the first output is
valid at most 5 rising edges after the edge that accepted the request, with
``rp_out_ready`` high and no request ahead of it. While the blocks of a
request's list, and those of the following requests, are in the cache and
``rp_out_ready`` is high, one output leaves every cycle.

Misses. A block that is not in the cache is read from memory with one AXI4
read of 64 bytes. Once a list has missed, its later blocks may be read from
memory even when they are cached. Up to 4 accepted requests have their lists
read ahead of the output at once, one AXI4 read ID each. With a read latency of ``L`` cycles from
the address handshake to the first data beat, and the second beat in the
cycle after the first, a list of full entries keeps one output a cycle in
steady state for ``L`` up to 12, after the first block, as long as each of its
blocks but the last holds 15 entries. The next block's address is known only
once a block's link has arrived in the second beat, so a second beat that
comes later (behind beats of other reads) delays the output by as many
cycles, and a block with fewer entries (closed by a flush or an eviction, or
early in revision B, which leaves 13) is followed by a few cycles without
output at ``L`` = 12.

Reads behind a low ARREADY. The block presents one read address at a time.
When requests for lists that have not been replayed since the last flush are
accepted while no request is in progress and ``m_axi_arready`` is low, their
head reads queue behind the one presented. If ``m_axi_arready`` stays low for
at least 16 cycles after the last of these requests is accepted, the block then
keeps ``m_axi_arvalid`` high, with the next address in the cycle after each
handshake, until all of these reads have been taken. Beyond this and the rates
above, the cycle in which a read is presented and the order of the reads of
different requests are not specified.

An R response other than OKAY ends the request: the entries before the failed
block are given as usual, followed by one output with ``rp_out_empty`` and
``rp_out_last`` set, and ``AXI_ERRORS`` counts the response. Each request
reads the blocks that miss the cache on its own read ID, so an error response
ends only that request.

AXI4 master
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Value
   * - ``m_axi_awaddr[39:0]``, ``m_axi_araddr[39:0]``
     - Byte address in the pool.
   * - ``m_axi_awid[3:0]``
     - The lane number.
   * - ``m_axi_awlen[7:0]``, ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``
     - 0, 5 (32 bytes), 1 (INCR).
   * - ``m_axi_wdata[255:0]``, ``m_axi_wstrb[31:0]``, ``m_axi_wlast``
     - Half a block, all strobes set, WLAST set.
   * - ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``
     - Write response.
   * - ``m_axi_arid[3:0]``
     - The read slot (0 to 3).
   * - ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``
     - 1 (two beats), 5, 1 (INCR).
   * - ``m_axi_rdata[255:0]``, ``m_axi_rid[3:0]``, ``m_axi_rresp[1:0]``,
       ``m_axi_rlast``
     - Read data, first beat slots 0 to 7.

Every write is one 32-byte beat to a 32-byte-aligned address: slots 0 to 7 of a
block at ``POOL_BASE + 64 b`` or slots 8 to 15 at ``POOL_BASE + 64 b + 32``.
Slot ``s`` of the half lies in ``wdata[32 (s mod 8) + 31 : 32 (s mod 8)]``. A
half is written once per closing of its block, and only after it is final. The
block never reads a half that it has not written in the same frame, so the
memory need not be initialised. ``AWVALID`` and ``WVALID`` of one write may rise
in either order. Write responses are counted, not matched by ID; a BRESP other
than OKAY counts in ``AXI_ERRORS`` and the flush still ends. Read data may
return in any order between IDs.

Output bits without a function (ID bits 3:2, address bits below the 32-byte or
64-byte alignment) are 0. Payloads are free while their valid is low. Cache,
protection, lock and QoS signals are not ports; the integration ties them.

AXI4-Lite slave
---------------

Ports ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``,
``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``,
``s_axil_wstrb[3:0]``, ``s_axil_bvalid``, ``s_axil_bready``,
``s_axil_bresp[1:0]``, ``s_axil_arvalid``, ``s_axil_arready``,
``s_axil_araddr[11:0]``, ``s_axil_rvalid``, ``s_axil_rready``,
``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, on ``cfg_clk``.

A write is accepted with ``AWREADY`` and ``WREADY`` high in the same cycle,
once both valids are high. Only one write or one read is in progress at a
time; when a write and a read are both waiting, the write goes first. Address
bits ``[1:0]`` are ignored. A write with ``WSTRB`` other than ``4'b1111`` is
written whole. A write takes effect before its B response, and a read that
follows its B response returns the new value. A read returns the registers as
they are in the ``clk`` cycle before the edge that accepts its address. Unmapped addresses read 0 and
ignore writes, with OKAY, and so do writes to read-only registers.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4D425204``
     - ``[31:8]`` ``0x4D4252``, ``[3:0]`` number of lanes
   * - ``0x004``
     - ``CTRL``
     - WO
     - 0
     - ``[0]`` FLUSH, ``[1]`` RELEASE; writing 1 starts the action, reads 0
   * - ``0x008``
     - ``STATUS``
     - RO
     - ``0x00000004``
     - ``[0]`` FLUSHING, ``[1]`` FLUSHED, ``[2]`` RELEASED, ``[3]``
       POOL_EXHAUSTED, ``[4]`` AXI_ERROR (an error response since frame
       start), ``[5]`` CORE_RESET, ``[6]`` REPLAY_BUSY (a replay request is
       in progress, from the edge that accepts it until its last output has
       been taken and every read that it issued has returned), ``[7]``
       FRAME_WAIT (a frame-start header is held and ``RELEASED`` is not yet
       set)
   * - ``0x010``
     - ``POOL_BASE_LO``
     - RW
     - 0
     - ``[31:6]`` pool base address bits ``[31:6]``; ``[5:0]`` read 0
   * - ``0x014``
     - ``POOL_BASE_HI``
     - RW
     - 0
     - ``[7:0]`` pool base address bits ``[39:32]``
   * - ``0x018``
     - ``POOL_BLOCKS``
     - RW
     - 0
     - ``[19:0]`` number of blocks in the pool
   * - ``0x01C``
     - ``BLOCKS_USED``
     - RO
     - 0
     - ``[20:0]`` blocks taken in this frame
   * - ``0x020``
     - ``DROPS``
     - RO
     - 0
     - ``[15:0]`` entries dropped, saturating
   * - ``0x024``
     - ``EVICTIONS``
     - RO
     - 0
     - ``[15:0]`` pointer-cache evictions, saturating
   * - ``0x028``
     - ``AXI_ERRORS``
     - RO
     - 0
     - ``[15:0]`` B responses and R beats other than OKAY, saturating (a
       two-beat read with both beats failing counts twice)
   * - ``0x02C``
     - ``EARLY_CLOSES``
     - RO
     - 0
     - Base revision: reads 0. Revision B: ``[15:0]`` early closes since
       frame start, saturating

The pool registers are written between frames (before the first meshlet, or
after a flush). ``POOL_BLOCKS`` takes effect for the next block taken. A frame
keeps the pool base with which its first block was taken until the frame ends,
so a ``POOL_BASE`` write takes effect for the first block of the next frame, or
of this frame if it has taken no block yet. Every block of a frame, and every
read and write of it, lies under that base.

Resets
------

Both reset pins are asynchronous and active low. Each pin enters a two-flop
synchronizer in each clock domain, and no other logic reads a pin, so a pin
reaches an output only through those registers. Below, edge 1 is the first
rising edge of the domain's clock that samples the pin at its new level,
and the following edges count on from it. A pin that changes within an
edge's setup and hold window may be sampled one edge later, which moves
every edge below one cycle later in time. A pin must stay at its new level
for at least two cycles of its domain's clock. A shorter pulse may be missed.

.. list-table:: Ports after a reset pin falls
   :header-rows: 1

   * - Port
     - Can be high when sampled at
     - 0 when sampled at
   * - ``ms_ready``, ``rp_req_ready``
     - ``clk`` edges 1 and 2 after ``rst_n`` falls
     - ``clk`` edge 3 and every later edge until the core reset ends
   * - ``rp_out_valid``
     - ``clk`` edges 1 and 2
     - ``clk`` edge 3 and every later edge until the core reset ends
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - ``cfg_clk`` edges 1 and 2 after ``cfg_rst_n`` falls
     - ``cfg_clk`` edge 3 and every later edge until the slave's reset ends

The logic behind a port is not yet in reset at edges 1 and 2, so a transfer
taken there is handled as one taken before the pin fell. A meshlet beat is
then discarded with the rest of the frame when the core resets, and a replay
request gets no output entry. An AXI4-Lite transfer is answered before the
slave resets, except in a power-on reset. ``rp_out_valid`` falls without a
handshake, so the replay consumer must be reset with ``rst_n``, and the
meshlet source must start again with a header after a core reset, because the
block takes the first beat after it as a header.

Power-on reset
~~~~~~~~~~~~~~

Both pins low together is the power-on reset. The ``clk`` domain decides it,
from its own synchronizers of both pins, and the configuration slave follows
that decision. It resets every register of the block, from any start state,
an unknown one included, and waits neither for the drain nor for owed
responses:

* Counted in ``clk`` edges from when both pins are sampled low, every
  register on ``clk`` holds its reset value after edge 4, and every register
  on ``cfg_clk`` after the third ``cfg_clk`` edge. No control output is
  unknown after that.
* Outstanding AXI4 transfers are abandoned and owed AXI4-Lite responses are
  dropped. Both pins may therefore be low together only while the memory and
  the AXI4-Lite master are idle or in reset, and then for at least 16 cycles
  of ``clk`` with both clocks running.
* The pins may rise in any order. While only one is low, the block is in that
  reset alone, as described below.

A pin may change while the clocks are stopped, but a reset acts only while
both clocks run. Outputs are unknown from power-up until the power-on reset
has acted, so neighbours must ignore them until then.

Core reset alone
~~~~~~~~~~~~~~~~

A pulse of ``rst_n`` of two ``clk`` cycles or more while ``cfg_rst_n``
is high:

* A new ``m_axi_awvalid`` or ``m_axi_arvalid`` can be sampled high at ``clk``
  edge 3 at the latest (its address was taken at edge 2), and none is raised
  later. One that is high is held until its handshake. A write whose address or
  data is already valid is finished, and every outstanding B and R response
  is taken (R data is discarded). Only then does the core logic reset, or
  1,024 cycles after the pin fell if a response is still missing then. A
  memory that answers later than that must be reset with the block.
* Every register on ``clk`` resets in one edge: the pool registers, counters
  and status, every list and the replay cache. The pointer table's records
  are read only for lists that the frame has started, so they need no reset.
* The core logic resets at the second edge after the drain's last B
  handshake, or the third after its last R handshake (or after the 1,024
  cycles). The core reset ends at the later
  of that edge and the third ``clk`` edge after the pin rises. ``STATUS``
  reads ``CORE_RESET`` set from edge 2 until it ends. The first edge that
  can accept a meshlet beat is the next one, so the fourth after the pin
  rises at the earliest. Replay requests wait for the first flush, as after
  any reset.
* The AXI4-Lite slave keeps running. While ``CORE_RESET`` is set, reads
  return the registers' reset values (``STATUS`` reads ``0x24``, ``ID`` its
  constant, every other register 0), and writes are answered with SLVERR and
  change nothing.

Configuration reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A pulse of ``cfg_rst_n`` of two ``cfg_clk`` cycles or more while ``rst_n`` is
high:

* A write or read that was accepted gets its response first. The slave then
  resets, even if the pin has risen by then. A response that is not taken
  within 256 ``cfg_clk`` cycles of edge 2 is dropped, so the AXI4-Lite master
  must take it by then or be reset with the slave.
* The slave's reset ends at the third ``cfg_clk`` edge after the pin rises,
  or at the edge at which the slave resets if a response held it longer.
  Because a grant follows the valids by one edge, the first edge that can
  accept a transfer is the second after the end (the fifth after the pin
  rises at the earliest).
* The core keeps running, and its registers keep their values.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - Test mode. Holds every SRAM disabled. 0 in functional mode. It may
       be raised only while the block is idle (flushed, no replay request
       in progress); the SRAMs then keep their contents. Raised while entries
       are written, it loses them.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs. Chain 0 holds the ``cfg_clk`` flops.
   * - ``scan_out[15:0]``
     - out
     - Chain outputs. 0 in the RTL; the chains are stitched in the layout.

The chain order and lengths are those of the layout, and the hand-off lists
them. A chain shifts one bit per rising edge with ``scan_en`` high,
and every scan flop drives its chain with its inverted output, so a chain
inverts a bit once per flop it passes.
