LORIS-MBR design
================

LORIS-MBR bins the meshlets that survive the position-only pass into per-tile
lists in memory, and replays the list of a requested tile on demand. It is one
flat block, ``loris_mbr``, in ASAP7 at 1.11 GHz (900.9 ps), with 24 SRAM
macros. The ports, formats and registers are specified in the interface
specification; this page covers how the block is built.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - ingress
     - ``mbr_ingress``
     - Counts beats, assembles a meshlet from three beats into an output
       register.
   * - frame control
     - ``mbr_frame_ctrl``
     - Phases (binning, flushing, flushed), frame start, flush sequence,
       replay enable.
   * - expander
     - ``mbr_expander``
     - Builds 16 tile masks, drops empty and off-screen tiles, pushes up to
       four entries into each lane queue at once.
   * - lane (x ``LANES``)
     - ``mbr_lane``
     - Entry queue, pointer cache, append engine, lane buffer, write-back
       beats, list-started vector.
   * - allocator
     - ``mbr_block_alloc``
     - Bump allocator over the pool, grants in lane order within a cycle.
   * - pointer table
     - ``mbr_pointer_table``
     - One 256-record table per lane for records of evicted and flushed lists;
       replay head reads.
   * - flush
     - ``mbr_flush``
     - Round-robin over the lanes' write-back beats, AXI4 writes, B count.
   * - replay
     - ``mbr_replay``
     - Request queue, record reads, list walkers, block cache, output.
   * - registers
     - ``mbr_regs``
     - AXI4-Lite slave on ``cfg_clk``, register storage and counters on
       ``clk``.
   * - reset control
     - ``mbr_reset_ctrl``
     - Core reset synchronizer, AXI4 drain before the internal reset.

Wrappers: ``mbr_ram_64x64_1r1w`` (``fakeregfile_64x64``), ``mbr_ram_256x64``
(``fakeram_256x64``), ``mbr_ram_256x128`` (``fakeram_256x128``),
``mbr_reset_sync`` and ``mbr_clock_gate``. Every wrapper holds its macro
disabled while ``test_mode`` is high.

Internal conventions
~~~~~~~~~~~~~~~~~~~~

* Every unit on ``clk`` takes ``rst``, the synchronous core reset from reset
  control, active high. No flop has an asynchronous reset.
* A lane's local tile index is ``{y[4:1], x[4:1]}`` with 4 lanes and
  ``{y[4:0], x[4:1]}`` with 2.
* Valid and ready pairs follow the AXI rules: a source holds valid and data
  until ready.

Unit contracts
--------------

Ingress. A beat is accepted when ``ms_valid`` and ``ms_ready`` are high.
``ms_ready`` is a function of flops only (beat count, output register full,
``stop``, a held frame-start meshlet); the top gates it with the ``rst_n`` pin.
The header waits in its own register, and beats 1 and 2 go straight into the
output register, so beat 1 is accepted only once the previous meshlet has left.
A header is also refused while a frame-start meshlet is held, which keeps the
ingress at a meshlet boundary for a flush. With ``stop`` high no header beat is
accepted, but a started meshlet is finished. ``boundary`` is high when no beat
of an unfinished meshlet is held. ``frame_start_open`` is high from the edge
that accepts a frame-start header beat until the meshlet's third beat.

Frame control. ``pass_allow`` lets the held meshlet pass to the expander.
``ingress_stop`` is high while a flush is pending or running. A flush pulses
``replay_clear`` and ``lane_flush_start`` once no request is in progress, the
ingress is at a meshlet boundary, the expander is empty and every lane is idle,
and ends when every ``lane_flush_done`` and ``write_idle`` are high. A flush
written while a frame-start header is in the ingress or held waits for that
frame's first meshlet, so no plain flush starts beside such a header.
``frame_clear`` is a one-cycle pulse that starts a new frame in the lanes, the
allocator, the replay cache and the counters. ``replay_enable`` is a function
of flops only.

Frame pool base. The top keeps ``frame_base``, which follows ``POOL_BASE``
while the allocator's ``used`` count is 0 and holds from the first block
taken until the frame clear. The flush writes and the replay reads take their
addresses from it.

Expander. ``in_valid`` and ``in_ready`` move a meshlet into the expander,
which decodes the ranges and builds the tile masks in the same cycle, and
holds up to four entries for each lane in one register stage. ``in_ready`` is
the stage's own empty flag, so the expander takes at most one meshlet every
second cycle, which is more than the stream's one every three. The entries
leave with ``lane_push`` when every lane's ``space`` is high. Slot ``k`` of a
lane holds the ``k``-th of that lane's window tiles in window order (``dy``
outer, ``dx`` inner), and ``lane_entry_valid`` marks the tiles that have an
entry. With 2 lanes a lane gets eight tiles of a window, and they leave in two
pushes (window rows 0 and 1, then 2 and 3). ``empty`` is high when the stage
holds nothing.

Lane. ``space`` is high when the queue has four free places. With ``push``
high, the valid entries enter the queue in slot order. The lane appends the
queue head by the list rules of the interface specification, one entry a cycle
while it hits its pointer cache and has rows. ``alloc_req`` takes one block:
``alloc_ok`` and ``alloc_block`` answer in the same cycle. A pointer-table
access happens at the edge where ``pt_req`` and ``pt_gnt`` are both high; read
data is on ``pt_rdata`` in the next cycle. ``wb_*`` carries finished halves,
pads and link included, slot ``s`` in bits ``[32 (s mod 8) + 31 : 32 (s mod 8)]``.
``flush_start`` is a pulse while the lane is idle: the lane closes every open
block that holds an entry, writes every valid record to the pointer table, and
raises ``flush_done`` once that is done and its write-back queue is empty
(``flush_done`` is high after reset and falls in the cycle after
``flush_start``). Cache entries stay valid after a flush, with the new empty
tail block. ``frame_clear`` empties the pointer cache, the started vector and
the row store. ``idle`` is high when the queue is empty and no append,
eviction or flush step is under way. The write-back queue holds beats with and
without rows (a second half made of pads and the link has none), and the lane
stalls any step that would queue a beat while the queue is full. The lane has
more rows (64) than cache entries (32), so a close never waits for a row that
only a later close could free. ``started[i]`` is set once local tile
``i`` has a list in the frame. ``drop_event``, ``evict_event`` and
``early_close_event`` are one-cycle pulses.

Allocator. ``ok[i] = req[i]`` and ``used + r < pool_blocks``, where ``r`` is
the number of requests from lower lanes; ``block[i] = used + r``. ``used``
counts granted blocks since the last ``clear``. ``exhausted`` is set by a
refused request and cleared by ``clear``.

Pointer table. The replay port wins over every lane port. Read data is valid
in the cycle after the granted access.

Flush. Takes one write-back beat at a time from the lanes in round-robin
order, and raises ``m_axi_awvalid`` and ``m_axi_wvalid`` for it; each falls at
its own handshake. ``m_axi_bready`` is always high. ``outstanding`` is high
while an address or data handshake or a B response is owed; ``idle`` is
``!outstanding`` with no beat held. With ``drain`` high no new beat is taken.
``error_event`` pulses for each BRESP other than OKAY.

Replay. The cache keeps slot 15 of each line with the block's entry count
in bits ``[31:28]`` in place of the link's top bits, so a walker that hits a
line needs no decode. The pool-exhaustion link marker is not kept, because the
record's count ends every walk. A walker on a list longer than one block asks
for the next block in the cycle after the second beat (the fast step), and may
run ahead of the fetcher. A fetcher miss that no read in flight answers sends
the request's walker back to the missing block; a walker that was sent back in
the cycle before takes no fast step, so it answers at its next beat even on a
list longer than the cache's 256 lines. When a line of one entry goes
straight from the cache to the emitter, the fetcher reads the next line in the
same cycle (a chained read), at the line's link or at the next request's head,
and checks its tag from registers in the cycle after. A chained line that
misses is dropped, and the fetcher returns to it through its tag lookup. A
chained line that the emitter cannot take in that cycle, because an output is
held or the emitter is busy, waits in the next-line register, which is always
free then. A request whose record arrives after the fetcher reached it has
its head read in the same way, whenever the next-line register is free by the
next cycle.
Chained reads are made only while the request's walker is idle or probing its
head, so that a walker that reads memory is not overtaken. The fetcher goes
from the end of a list, or from the output of an empty request, straight to
the tag lookup of the next request's head whenever that request's record is
known and not empty. When a line that ends its list goes straight to the
emitter and the next request is empty, that request's output goes into the
next-line register in the same cycle, and the fetcher moves on to the request
after it. The fetcher thus keeps the emitter busy on lines of two entries and
on empty requests as well as on one-entry lines, and a cycle with
``out_ready`` low costs no later output cycle.
``req_ready`` is ``enable``, not ``drain``, and queue space, from
flops only. ``busy`` is high from the cycle after a request handshake until its
last output has been accepted and every read that it issued has returned. A
read ID is used again only after its R data is back. ``outstanding`` is high while an AR handshake is
pending or R beats are owed. ``clear`` empties the cache while ``busy`` is low.
With ``drain`` high, no new address is issued, R beats are taken and dropped,
and ``out_valid`` is low. ``error_event`` pulses for each RRESP other than
OKAY.

Registers. The AXI4-Lite channel registers run on ``cfg_clk``. The readies
rise one cycle after the valids are seen, because the valids arrive 900 ps into
the ``cfg_clk`` period. A write is
passed to ``clk`` by a request flop on ``cfg_clk`` held for one ``cfg_clk``
period; the ``clk`` side writes once on the request's first cycle. Reads select
``clk`` registers directly into the ``cfg_clk`` read-data register. Both are
single-period paths, since every ``cfg_clk`` edge is a ``clk`` edge. Counters
add the lanes' pulses of a cycle, saturate at 65,535 and clear with
``frame_clear``.

Reset control. Each reset pin passes a two-flop synchronizer in each clock
domain. From the synchronized core request, ``drain`` is high and closes
``ms_ready`` and ``rp_req_ready``, and ``core_rst`` rises when neither
``wr_outstanding`` nor ``rd_outstanding`` is high, or 1,024 cycles later. It
falls with the synchronized request. When the synchronized configuration
request is high as well (power-on), ``core_rst`` rises at the next edge and the
drain timer clears, so no register of the sequence waits on a count that may
start unknown. The configuration slave does the same with the synchronized
core request: its reset then acts without waiting for owed responses. The
AXI4-Lite readies are the grant registers gated by the synchronized request.

Append loop
-----------

The requirements' loop closes in one cycle: a lane matches the tile in its
pointer cache, adds the entry to the block fill, detects the overflow and takes
a block from the shared allocator, because the next meshlet may hit the same
tile. The first complete RTL did all of it in the append stage, after the
queue's output register, and is kept as the reference (git tag
``rtl-reference``, commit ``412bc6ca9339``). The same RTL with the replay
fetcher of the implemented RTL is tagged ``rtl-reference-2`` (commit
``75e88ef09231``), and the sustained workload's port trace is matched
against it (``tests/trace_match.py``). At placement its worst path ran
from one lane's output register through the tag compare, the fit decision,
the allocator's rank of the requesting lanes and the next lane's grant into
its write-back count, 341 ps over the period.

The restructured lane keeps every register boundary at its ports and the stage
count. It works out, one cycle ahead, the cache state that the next entry will
see: the match, fill, closed and started state, the count saturation and the
victim. When the next entry's tile equals the current one's, a compare forwards
the current entry's new fill and state in place of the cache contents. Loads,
closes, evictions and frame clears pass through the same next-state logic, so
a stall needs no cancel path. The block request, the cache read select, the
lowest free row and the write-back count come from flops, and the allocator
holds its next sums (``used + k``) in flops, so a grant is a compare and a
select. The trace match (``tests/trace_match.py``) runs the sustained workload
on the tagged and the current RTL with the same stimulus and memory responses
and compares every port in every cycle.

Floorplan
---------

The outline is a 3:2 rectangle sized from the synthesized netlist with scan
flops at 62% utilization. At RTL freeze (commit ``4717fa5``) 17,620 um2 of
cells and 12,172 um2 of macros gave a core of 268.542 x 179.010 um (48,072
um2) inside a 2.16 um margin, a die of 272.862 x 183.330 um. These numbers
are now fixed in the floorplan script, which reports the utilization that a
later netlist reaches in them.

.. list-table::
   :header-rows: 1

   * - Band
     - Extent
     - Contents
   * - West
     - x 0 to 25 um
     - ingress and expander, beside the meshlet pins
   * - Centre
     - x 25 to 162 um, below a flush band of 12% of the height
     - four lane regions in a 2 x 2 arrangement, lane ``{y[0], x[0]}`` in the
       matching quadrant, with its four buffer macros as a 2 x 2 block of
       back-to-back pairs whose pins face the lane logic on both sides
   * - East
     - x 162 um to the east edge
     - the four replay-cache macros in a row under the north edge and the four
       pointer-table macros along the south edge, each row as two facing
       pairs on 18 um channels (14 um of rows plus the 2 um halos), with the
       replay logic between them beside the replay pins

Every macro keeps a 2 um halo and is placed on the row and track grid, so
that its M4 pins lie on M4 tracks; the upper macro of each lane column starts
on the next 2.16 um line. Pins sit by prefix on their edges: ``m_axi_*``
north, ``ms_*`` west, ``rp_*`` east between the two macro rows,
``s_axil_*`` in the west half of the south edge and the scan pins in its east
half, and ``clk``, ``cfg_clk``, ``rst_n`` and ``cfg_rst_n`` between 2 and 9 um
from the south-west corner.

The supply grid has M1 and M2 rails, M5 and M6 straps, M5 crossing every
macro's M4 supply stripes, and an M8 and M9 mesh at a 10.8 um pitch joined to
M6 by short M7 straps. The block's supply pins are on M9. Signals use M2 to M7.
Each lane-buffer register file draws about 7.3 mW on 8.36 x 28 um, seven times
the block's average density, so the register files get their own grid: M5 at a
2.16 um pitch, M6 at 2.7 um and M7 at 4.0 um, joined to their M4 stripes and
up to M8. This took the static drop from 3.5% to 1.4% on VDD.

Clocks
------

``clk`` enters at the south-west corner and reaches the far corner of the
core over about 440 um of wire. The tree is built by the tree builder from SLVT
buffers (BUFx6f to BUFx24, a BUFx24 root, 24 sinks a leaf) with a skew bound of
30 ps, half the 60 ps target, which leaves the rest to routing and extraction,
and the nets above the leaves run on M6 and M7 at double spacing. Left to pick
its own cells, the tree builder used small buffers in up to 11 levels and
reached 410 ps. The SRAM clock pins hang on the register tree. The insertion delay is
measured from the ``clk`` port to every register and macro clock pin at SS,
with propagated clocks and extracted parasitics and without the OCV derate;
the budget is 330 ps against the 380 ps target, which leaves room for the
driver's slew and a derated report.

``cfg_clk`` clocks only the AXI4-Lite channel registers near the south pins.
Its root is delayed by buffers to the mean ``clk`` arrival, so that transfers
between the two clocks, which are timed as single-period paths, hold without
padding.

Clock gating is inferred by synthesis for every register group of 16 bits or
more with an enable (about 1,900 gates), with the test enable on ``scan_en``.
The plan's coarse gates per unit and H-tree tap were not built; the tree
builder balances the gated leaves, and the clock report measures the result.

Flow
----

Each stage is a Tcl script that reads the previous checkpoint and writes its
own: synthesis, floorplan with the scan swap and the supply grid, placement
with the scan stitch, clock tree with the scan chains restitched by clock
leaf and timing repair, routing, finishing (fill, GDS merge, final netlist
and picture) and the hand-off views. The chains are first stitched by
position, so that placement sees their wires, and restitched once the tree
exists, so that a chain hop mostly joins two flops on one leaf and needs no
hold buffer against the clock derate. The Makefile
runs them and keys each stage by the content of its inputs, so a checkout
with unchanged inputs reuses the cached results. The tools that run each step
are listed in ``tools/README.rst``.
