Design review
=============

The plan was reviewed once before design work, against the requirements and
the plan alone, and the reset section of the specification again when the
reset architecture changed (DR-23), against the requirements and that
section alone. Each finding below has the case that failed, its severity, the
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
     - Bench part ``latency`` at a read latency of 12: 69.5% on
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
     - Bench runs ``test=core_reset`` (its long, short-pulse and phase parts)
       and ``test=cfg_reset`` (memory model and protocol checker not reset).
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
     - The specification states the edges: the readies of each port may be
       high at edges 1 and 2 after the pin falls and are low from edge 3, and
       a transfer taken at edges 1 and 2 is handled as one taken before the
       pin fell (discarded by the core reset, or answered before the
       configuration slave resets). The pin no longer gates a ready directly
       (DR-17).
     - Bench runs ``test=core_reset`` and ``test=cfg_reset`` (pins falling at
       four phases against the clocks in mid-traffic on every interface).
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
     - Both pins low together is the power-on reset (DR-19). A core reset
       alone still ends after 1,024 ``clk`` cycles with counts left, and the
       configuration slave drops an untaken response after 256 ``cfg_clk``
       cycles.
     - Gate-level simulation in sign-off from three random starts and from
       all ones; the four-state netlist check (``make x-check``); bench run
       ``test=power_on``. Run ``test=core_reset`` reaches the 1,024-cycle
       limit in two core resets with every response withheld. The 256-cycle
       limit is not reached by any bench run.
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
     - The short-pulse part of bench run ``test=core_reset`` (found this
       fault in the RTL before the fix, when it was a run of its own).
   * - DR-17
     - The raw ``rst_n`` pin gates ``ms_ready`` and ``rp_req_ready`` through
       logic, so a pin that falls inside a neighbour's setup window changes
       the ready asynchronously and can leave the neighbour metastable.
     - medium
     - The readies are closed by the drain, which comes from the
       synchronizer, so the pin reaches no port except through registers,
       and the pin-to-port bound in the constraints is gone. The logic behind
       a port is not in reset at the two edges that the synchronizer adds, so
       a transfer taken there is handled as one taken earlier.
     - Bench runs ``test=core_reset`` (a check that no output moves while a
       pin changes between edges; it fails on the RTL before the change) and
       the sign-off crossing check.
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

   * - DR-19
     - Four-state simulation of the routed netlist from an all-unknown start:
       the drain timer and the outstanding counts start unknown, so the core
       reset never resolves, and neither does the configuration slave's
       owed-response wait. 120,618 unknown control outputs and no traffic in
       the netlist check of the earlier revision-B layout.
     - high
     - Both pins low together is the power-on reset, decided in the ``clk``
       domain from a synchronizer of each pin: the core resets at once and
       clears the drain timer, and the configuration slave resets without
       waiting for owed responses. The specification gives the sequence
       (both pins low for 16 ``clk`` cycles with both clocks running).
     - ``make x-check`` on the RTL and on the routed netlist of each
       revision, in ``make own-checks``; its self-test fails on a netlist
       whose drain flop loads an unknown value. Bench run ``test=power_on``.
   * - DR-20
     - ``cfg_rst_n`` falls; the write grant, registered at ``cfg_clk`` edge 2
       while the synchronized request was still low, holds ``AWREADY`` and
       ``WREADY`` high at edge 3, where the slave resets. The master sees its
       write taken, and no response ever comes.
     - high
     - The AXI4-Lite readies are the grant registers gated by the
       synchronized request, so no transfer is taken from edge 3.
     - Bench run ``test=cfg_reset`` (write offered at edges 1, 2 and 3); it
       fails on the RTL before the change.
   * - DR-21
     - A ``cfg_rst_n`` pulse of two ``cfg_clk`` cycles while a read response
       waits on ``RREADY``: the synchronized request falls before the
       response is taken, and the slave never resets.
     - medium
     - The request is held until the slave has reset, as the core's is.
     - Bench run ``test=cfg_reset``; it fails on the RTL before the change.
   * - DR-22
     - A write during the core's drain (``STATUS.CORE_RESET`` already set) is
       answered OKAY, and the core reset then clears what it wrote.
     - medium
     - From the start of the drain, writes are answered SLVERR and change
       nothing, and reads return the reset values.
     - Bench run ``test=core_reset``; it fails on the RTL before the change.
   * - DR-23
     - Review of the reset section of the specification: edge counts open to
       two readings, no minimum pulse, the end of a reset undefined where the
       drain outlasts the pin, overlapping resets and the power-on length
       undecided, ``rp_out_valid`` withdrawn without a rule for the consumer,
       the meshlet source's restart after a reset unstated, and stopped
       clocks contradicting the power-on length.
     - medium
     - The section states every port in sampled edges, a pulse of two cycles
       of the domain's clock at least, the end of each reset and the first
       edge that can accept, both pins low together as the power-on reset
       only with the memory and the AXI4-Lite master idle or in reset, and
       the rules for the replay consumer and the meshlet source.
     - Bench runs ``test=core_reset``, ``test=cfg_reset`` and
       ``test=power_on``, each checking the first accepting edge exactly.
   * - DR-24
     - ``latency`` run under the four-state simulator: a full list of 15-entry
       blocks shows gaps of 6 and 2 cycles. The fetcher had taken a block's
       first beat and waited for the second, which the walker's read was
       still to deliver, yet sent the walker back to the block; the walker
       lost its fast step and read the block again.
     - medium
     - A read in flight answers a fetcher that has taken its first beat. The
       specification also states the condition that the rate always needed,
       the second beat in the cycle after the first, since the link arrives
       in it.
     - Bench parts ``latency`` (both beats on time, no gap allowed) and
       ``latency_interleave`` (second beats up to 3 cycles late, which
       may delay the output by their own lateness and no more; it fails on
       20 of 24 seeds with the replay before the fix).
