Design review
=============

The plan was reviewed once before design work, against the requirements and
the plan alone. Each finding below has the case that failed, its severity, the
fix that the plan now carries, and the test or run that covers it. Where the
cover is not in place yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Eight on-screen windows over a 16 x 8 tile area in rotation, all
       entries full. Every block takes its second row in round 9, 32 open
       blocks hold all 64 rows, and the overflow of tile 0 at lane cycle 480
       needs a 65th row, so the lane hangs (at cycle 321 with masked entries
       on fixed tiles). Queuing the close first avoids the hang but leaves
       83% of the append rate.
     - high
     - An open block holds one row. The first half leaves as one 32-byte
       write once it is final, the second half with pads and link at the
       close, and the close is queued before the lane waits for a row.
     - Bench runs ``test=workload`` and ``test=full``: ``append_rate_pct``
       and ``full_append_rate_pct`` are 100. The append-pipeline model with
       2 cache entries and 4 rows, and its planted fault with 2 rows, in the
       model-check notes.
   * - DR-02
     - After a flush every block misses. A single list fetches one block
       per L + 3 cycles, so at L = 20 a list of 9.67 entries a block gives
       42% and masked-only lists 22%.
     - high
     - A request queue and up to four walkers that follow queued lists ahead
       of the output, one AXI4 ID each. The specification states the read
       latency that is hidden. The locked rate goal is on cache hits.
     - Bench run ``test=latency`` at a read latency of 12: 69.5% on
       masked-only lists and 99.6% on full lists, start-up included. The
       second replay of ``test=workload`` gives ``replay_rate_pct`` = 100.
   * - DR-03
     - Frame 1 is flushed and replaying with the output held for 2,000
       cycles. The header of frame 2 clears tags and allocator, frame 2
       writes blocks 0 to about 690, and the walk of frame 1 follows frame 2
       data and links. Frame 2 evictions also rewrite the pointer table.
     - high
     - A frame-start header waits at ingress until software releases the
       previous frame and no replay request is in progress. Requests are
       refused from then until the frame's flush ends.
     - Bench run ``test=frame_hold``; list protocol model.
   * - DR-04
     - AW accepted, WREADY low, then ``rst_n`` falls. The W beats never
       come, the slave pairs the next block's beats with the old address,
       about 41 B responses arrive after the reset and break the flush
       count, and a reused read ID takes stale R beats. ``cfg_rst_n``
       between an AXI4-Lite W handshake and B leaves the master waiting.
     - high
     - The core drains before its internal reset acts: no new addresses, W
       beats of accepted writes sent, B and R taken. The AXI4-Lite slave
       finishes an accepted response first.
     - Bench runs ``test=core_reset``, ``test=core_pulse`` and
       ``test=cfg_reset`` (memory model and protocol checker not reset).
   * - DR-05
     - Tile T is evicted with a link to pre-allocated block P, a flush
       follows, the replay of T prefetches P from memory, T is appended into
       P, another flush follows, and the replay of T hits the stale line.
     - high
     - Replay tags clear at every flush start, and a walker never fetches
       past the list's last entry by count.
     - Bench run ``test=evictions`` with poison-filled memory (tile 0
       evicted, flushed, replayed, appended to and replayed again); list
       protocol model and its planted faults.
   * - DR-06
     - ``rst_n`` falls 100 ps after an edge. With two synchronizer stages and
       a registered ready, handshakes at the next three edges complete (5.4 ns
       for ``cfg_rst_n``).
     - high
     - The ``rst_n`` pin gates ``ms_ready`` and ``rp_req_ready`` at once,
       with a bounded pin-to-port delay. The AXI4-Lite readies are not gated:
       with 900 ps of the port's output budget and a 900.9 ps bound on an
       asynchronous path, a pin-to-port path cannot be timed, so a transfer
       taken in the two ``cfg_clk`` edges before the synchronized reset is
       answered first, as the specification states.
     - Bench runs ``test=core_reset`` and ``test=cfg_reset`` (pin asserted at
       a random phase with every valid held high).
   * - DR-07
     - Revision B was counted at 16 flops and 100 to 150 gates. With the
       0-to-4 event adder, changes in four lanes, repeaters, hold cells and
       legalization moves at 70 to 77% local density, the count is 280 to
       440 against 300.
     - medium
     - Item budget in the plan, about 50% local density with padding around
       the register group and each lane's close logic, and a trial ECO on
       the first routed base database before RTL freeze.
     - ECO change count from the database difference. Five attempts gave
       528, 516, 422, 353 and 290 added or moved instances against 300; the
       fifth (run 008) meets the limit with the counter built gate by gate
       and the request ahead in the place of the base's fit test. See the
       ECO notes.
   * - DR-08
     - Four 16.72 um replay-cache macros with pins on the west edge need
       66.9 um plus channels, about 103 um with facing pairs on 14 um
       channels, against an 80 um east band.
     - high
     - East band from x = 147 um to the east edge, west band narrowed to
       25 um.
     - The floorplan places the replay-cache row from x = 165.5 um to the
       east edge. The CI floorplan check and sign-off placement pass.
   * - DR-09
     - 9,764 um2 of cells in 10,734 um2 of free area is 91% before the clock
       tree. A column of four 28 um macros is 112 um against an 83 um lane
       region, and the 50 ps macro hold needs 2 to 5 hold cells on each of
       3,120 macro inputs.
     - high
     - Pointer-table macros moved to the south-east, each lane's buffers as
       a 2 x 2 block about 60 um tall, bands re-cut, at most 75% per band
       before the clock tree, hold cells in the area budget.
     - The CI floorplan check: 47 to 64% per band after global placement.
       Hold at FF after routing +13.2 ps; the hold cells were not counted
       apart from the other repair cells.
   * - DR-10
     - ``cfg_clk`` at 1,802 ps is not twice 900.9 ps. Edges at 1,801.8 ps
       and 1,802 ps leave 0.2 ps for ``clk`` to ``cfg_clk`` setup.
     - medium
     - The constraints create ``cfg_clk`` at exactly twice the ``clk``
       period from one variable. 1,802 ps is only the limit.
     - The constraints create ``cfg_clk`` as ``2 * clk_period``; the
       sign-off ``sdc`` check holds both periods to their limits.
   * - DR-11
     - 350 ps of tree plus about 34 ps of BUFx2 driver is 384 ps, and 401 ps
       with the 5% late derate, against 380 ps.
     - medium
     - Tree budget 330 ps. The measurement is defined from the port at SS
       without derate and without the external driver.
     - Clock report script (from the port, SS, extracted, no derate): 300 ps
       at SS, 204 ps at FF.
   * - DR-12
     - An own H-tree with the tree builder below 72 clock gates gave 84 ps of
       skew on ASAP7 against 60 ps, and a per-lane gate fed from one tap
       reaches sinks 146 um away.
     - medium
     - Not built as planned: the tree builder balances about 1,700
       inferred clock gates itself, from strong SLVT buffers, and met the
       target without an own H-tree.
     - Clock report script over all 30,738 sinks, the 40 macro clock pins
       included: 36 ps of skew at SS and 33 ps at FF.

A second review of the plan, by reading only, gave six more cases. Each was
checked against the design as built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - At power-up both reset pins are low and the flops hold random values,
       so the drain waits on outstanding counts that no memory will ever
       answer, and the core never resets. The configuration slave can hang
       the same way on a response flop that starts at 1.
     - high
     - The drain ends after 1,024 ``clk`` cycles even with counts left, and
       the configuration slave drops an untaken response after 256
       ``cfg_clk`` cycles. The specification states both power-up lengths.
     - Gate-level simulation in sign-off from three random starts and from
       all ones, every run; the power-up reset of every bench run uses the
       stated minimum lengths.
   * - DR-14
     - After a flush, requests for tiles A and T are accepted and A's output
       is held; a further meshlet appends to T, T's count rises, and the
       queued request for T follows a link into a block whose write has not
       completed.
     - high
     - A meshlet is passed to binning only while no request is in progress,
       and a waiting meshlet stops new requests, so a request always sees
       the lists as they were at the end of the flush.
     - Bench run ``test=frame_hold``: requests for two tiles held at the
       output, then a meshlet for one of them; the replay shows the list at
       the flush, and the next flush adds the entry. Passes.
   * - DR-15
     - ``CTRL.FLUSH`` arrives while a header is accepted and its range beats
       are not. Closing at once leaves queued entries after the flush;
       waiting for an empty pipeline with ``ms_ready`` low never completes
       the meshlet.
     - high
     - A flush stops new headers only, takes the rest of a started meshlet,
       waits for the expander and lane queues to empty, and then closes.
     - Bench run ``test=frame_hold``: ``CTRL.FLUSH`` between a header and its
       range beats; the flush covers the meshlet. Passes.
   * - DR-16
     - ``rst_n`` low for 10 cycles with a read outstanding for 150: the pin
       no longer gates the readies, the core is not yet reset, and a header
       is accepted that the later reset discards, or the reset never acts.
     - high
     - The reset request is held until the drain and the internal reset are
       done, and the readies stay low for that whole time.
     - Bench run ``test=core_pulse`` (found this fault in the RTL before the
       fix).
   * - DR-17
     - The raw ``rst_n`` pin gates ``ms_ready`` and ``rp_req_ready`` through
       logic, so a pin that falls inside a neighbour's setup window changes
       the ready asynchronously and can leave the neighbour metastable.
     - medium
     - Not fixed: the plan gates the readies by the pin so that no transfer
       is taken after the pin falls (DR-06), and the pin-to-port paths are
       bounded in the constraints. Taking the readies from the synchronized
       reset instead would let two more edges accept transfers. Open, and
       listed for the integration, which must assert ``rst_n`` away from the
       neighbours' sampling edge or accept the risk.
     - Not covered: no simulation shows metastability.
   * - DR-18
     - 65,537 meshlets in one tile wrap a 16-bit count, and the replay, which
       ends by count, drops almost the whole list without an error.
     - medium
     - The count saturates at 65,535, and every later entry of that tile is
       dropped and counted in ``DROPS``, which the specification states.
     - Bench run ``test=exhaustion``: 65,540 entries for one tile give
       ``DROPS`` = 5, the specified memory image, and a replay of all 65,535
       entries. The check first found a fault in the replay: after 1,950
       entries (130 blocks) the walker, stepping to the next block at every
       second beat, was more than 256 blocks ahead, had overwritten the lines
       the fetcher still needed, and took its fast step ahead of the fetcher's
       call back until the list's end. A walker called back in the cycle
       before now takes no fast step.
