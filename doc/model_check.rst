Model checking of the list protocol and the append pipeline
===========================================================

The lists in memory are built by several lanes that share one allocator,
closed by overflows, evictions and flushes, written back out of order, and
read back by replay walkers through a direct-mapped cache. We checked these
rules in two Murphi models before the lane, flush and replay RTL was written.
Both run with ``make model`` (Debian package ``rumur``, verifier compiled with
``-O2 -mcx16``, two threads). The runs are not part of CI.

* ``formal/list_protocol.m`` is a model of messages. Each unit is a state
  machine, and the allocator grants, write responses and read data travel as
  messages. A message that its receiver does not expect in its present state
  is an error.
* ``formal/append_pipeline.m`` is one lane cycle by cycle. One rule is one
  clock cycle, in which the environment picks the arriving entry, whether the
  write port takes a beat and whether a flush starts.

Both models are at the smallest size at which requests collide. Every field
that a state does not use is undefined, so a read of it is an error and idle
state does not multiply the state count.

List protocol model
-------------------

Two lanes share the allocator. Lane 0 owns tiles 0 and 1 and has a pointer
cache of one entry, so a second tile evicts the first. Lane 1 owns tile 2. The
pool has 4 blocks. A block holds two entries, one per half, and the link in
the second half. The model contains:

* appends from both lanes, first-touch allocation, overflow closes, and
  evictions and flush closes with a pre-allocated link or, with the pool
  exhausted, the closed link,
* write-back queues of two beats per lane, two AXI4 writes in flight, and B
  responses in any order,
* frame control: ``CTRL.FLUSH``, ``CTRL.RELEASE``, the flushed phase, a
  meshlet held during replay, and a frame-start header held until release
  and replay idle,
* replay with two requests in progress (one read ID each), record reads, a
  walker per request that follows links by count, and an emitter that reads a
  two-line direct-mapped cache (block ``b`` in line ``b mod 2``),
* the cache clear at flush start and at frame start.

Memory is abstract. Every half holds the tile and sequence number of its entry
(or a pad) and, in the second half, the link. A frame start makes every half
unwritten again (poison). The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A block is granted once per frame. Every beat and every link names a
       block of the list that writes it. A half is written at most once per
       frame.
   * - Data
     - Every read finds both halves written in the frame. The replay gives
       exactly the entries stored in the list, and a cache line is used only
       while it matches memory.
   * - Order
     - Entries are stored and replayed in sequence for each tile. An entry is
       dropped only when the pool is used up.
   * - Phases
     - A request is in progress only in the flushed phase with every lane
       idle. A frame starts with no write or read in flight.
   * - Progress
     - From every state, the replay can answer every request, every flush can
       end and every lane can drain (liveness run). No state is stuck.

Append pipeline model
---------------------

One lane with three tiles, a pointer cache of 2 entries, 4 rows, a
write-back queue of 4 beats and an allocator that always grants. The block is
scaled to 7 entry slots and the link, with a first half of 4 slots. Entries
are full (1 slot) or masked (3 slots), so a masked entry can cross the half
boundary and a block can overflow.

The pipeline is the one in the plan. The match stage decides hit, way and
overflow for entry i+1 from the cache as it was at the start of the cycle,
while the append stage finishes entry i. A compare of the two tiles forwards
the append stage's way and new fill. A miss takes one cycle to evict (close
and record write) and one to read the record, or allocates at once on first
touch. An open block holds one row. When the fill reaches the half boundary,
or an entry crosses it, the first-half row is queued. A close is queued
before the lane waits for a row. The write port takes one beat in a cycle when
ready, and frees its row.

The checks are: no entry lost, repeated or out of order at the write port;
every entry written after a flush; every row free, held by exactly one open
block, or queued exactly once; one way per tile; no entry across two blocks;
no close with room left; a wait for a row only while a row is free or queued
(so the wait ends when the port drains); and, in the liveness run, that every
entry can always still reach memory.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time (s)
     - Result
   * - ``list``
     - 4 entries a frame, at most 3 per tile
     - 11,854,606
     - 85.5
     - pass
   * - ``list_liveness``
     - 3 entries a frame, liveness
     - 2,084,262
     - 34.2
     - pass
   * - ``append``
     - 7 entries
     - 7,260,340
     - 113.3
     - pass
   * - ``append_liveness``
     - 6 entries, liveness
     - 1,351,633
     - 44.6
     - pass

``make model`` also runs each model with one rule of the design removed, and
fails unless the model finds the fault. These runs take a few seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule removed
     - Found
   * - ``list_walk_past_count``
     - walker stops at the count
     - read of a half not written in this frame (3,777 states)
   * - ``list_no_tag_clear``
     - cache clear at flush start and at frame start
     - replay of a stale line (359,491 states)
   * - ``append_no_bypass``
     - way and fill bypass by tile compare
     - tile held by two ways (2,652 states)
   * - ``append_two_rows``
     - third and fourth row (2 rows for 2 cache entries)
     - row wait that the port cannot end (1,065 states)

Removing only one of the two cache clears passes (12.5 million and 14.0
million states). Within a frame a half is written once, and the walker reads
only closed blocks, so a line never goes stale. Across frames either clear is
enough, because a replay always follows a flush. We keep both.

Counterexamples and tests
-------------------------

Each of these is a testbench case.

* **Read ID released early.** The first version of the list model retired a
  request once its last output was accepted. Two requests for the same tile
  in a row each fetch the head block. The second request's read returns
  first and fills the line. The first request then emits all its entries from
  the cache and ends while its own read is still owed, and its ID is given to
  the next request. Test: one entry for tile T, flush, three requests for T
  back to back, with R data for the first read ID held back until the second
  request has finished. Every request must give T's entries, and the protocol
  checker must see no ID reused while its R beats are owed.
* **Walker past the count.** One entry for a tile, flush (the block is closed
  with a link to an empty pre-allocated block), replay of the tile. A walker
  that follows the last link reads the unwritten block. Test: the memory
  model's poison pattern in unwritten blocks, and a check that no AR names a
  block that the frame has not written.
* **Stale line across frames.** Replay tile A in one frame, start a new frame,
  bin tile B so that it gets the same block index, flush, replay B. Test: the
  output is B's entries. The testbench's frame-start run covers this when the
  second frame's first list reuses block 0.
* **Bypass without the way.** Entries for tiles A, B, C, C of one lane in
  consecutive cycles, with C not in the cache. The second C entry is decided
  while the first one is installing C, misses, and installs C a second time.
  Test: back-to-back entries for a tile that is not in the pointer cache, at
  first touch and after an eviction, followed by a replay of that tile.
* **Rows equal to cache entries.** With as many rows as open blocks, an entry
  that crosses the half boundary needs a second row while every row is held
  by an open block, and the lane hangs. The design has 64 rows for 32
  entries. The sustained run in lockstep covers the row supply.
* **Write-back queue overflow.** The first version of the pipeline model
  bounded the write-back queue by the rows. A block whose fill ends exactly at
  the half boundary holds no row, so its close queues a beat of pads and link
  without one, and evictions of such blocks fill the queue while the port is
  held. Test: with ``m_axi_awready`` held low, tiles that end at slot 8 are
  evicted in turn until the lane stalls. No beat may be lost once the port
  resumes.

Decisions made in the models
----------------------------

The documents were silent on these points, and the models fix them as
follows.

* A request keeps its read ID, and replay stays busy, until every read that it
  issued has returned, not only until its last output is accepted.
* A walker runs at most one block ahead of the block from which its request
  emits. When another request's read has replaced the line, the emitter reads
  the block again on its request's ID.
* The walker does not skip a block that is already cached.
* A block takes its row at its first entry, so a pre-allocated tail holds no
  row. A first half that ends exactly at the half boundary is queued at once.
* The write-back queue holds beats without rows, and a step of the append
  stage waits while fewer than two places are free. This is a write-port
  stall.
* The match stage is decided again in every cycle in which it is held. The
  append stage changes tags only in cycles in which it does not finish an
  entry, so the tile compare is the only bypass needed.
* The oldest pointer-cache entry is the one loaded first.
* A record is written only with an empty tail, because it has no fill field.
  An eviction or flush therefore closes every block that holds an entry.
* A block whose overflow allocation was refused stays open and full. The next
  flush or eviction closes it with the closed link.
* A ``CTRL.FLUSH`` written while a frame-start header waits stays pending and
  flushes the new frame after its first meshlet.
* The allocator may serve the lanes in any order. Lane order within a cycle
  is not needed for correctness.

Not modelled
------------

* Entry sizes in the list model: every entry is one half. In the base
  revision a masked entry that does not fit, with the pool used up, is
  dropped while a later full entry of the same tile can still fit, so the
  replay would skip an entry rather than end early. The specification should
  either close the list at the first drop or state the gap.
* Revision B's early close, AXI4 error responses, every reset, count
  saturation, and changes to the pool registers.
* The expander and ingress beats. A meshlet carries one entry, and a
  frame-start meshlet is always for tile 0 (the cut that brought the list
  model under five minutes).
* AW and W order. Memory takes a write and answers it in one step, and a read
  returns both beats at once.
* In the pipeline model: pool exhaustion, the other lanes, replay access to
  the pointer table, and appends during a flush (the flush starts on an idle
  lane). The entry queue ahead of the match stage holds one entry.
* Performance. The models check ordering and progress, not rates.
