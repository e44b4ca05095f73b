Run 015: repaired RTL on a new base, and revision B on it
==========================================================

Driving the RTL of release 1.1 from its ports against the interface
specification found four faults, and a reading of the constraints and the
sign-off configuration found two checks weaker than the design needs. All six
changed the RTL, the constraints or the sign-off configuration, so they went
into one new base layout, and revision B was made again on it by the ECO.

Faults and mends
----------------

Each fault has a part of its own in the bench run
``test=flush_pending,frame_wait,pool_base,replay_short,replay_high_blocks``.
Every part but ``replay_high_blocks`` failed on the RTL of release 1.1 for the
reason given here and passes on the mended RTL, on both revisions.

* A ``CTRL.FLUSH`` written while a frame-start header waits was spent at once
  on the previous frame and then lost: ``STATUS`` read ``0x81``, the previous
  frame's 16 blocks were written, and after the RELEASE ``STATUS`` read
  ``0x00`` for good with no replay request accepted. ``frame_pending`` was
  set only while no flush was pending, and a plain flush could start beside a
  held header. Every released waiting header now sets ``frame_pending``, no
  plain flush starts beside a frame-start header from the acceptance of its
  header beat (``frame_start_open`` from the ingress), and the pending flush
  runs once the new frame's first meshlet is binned. Replay requests are
  accepted or refused as without the FLUSH until RELEASED is set (part
  ``flush_pending``, four cases).
* ``STATUS.FRAME_WAIT`` read set together with ``RELEASED`` (``0x86``,
  ``0x84`` and ``0x85`` in the three cases), because it followed the internal
  ``frame_pending``. It is now ``waiting_frame_start & ~released &
  ~frame_pending`` (part ``frame_wait``, reads at every offset from -4 to +8
  cycles around the third beat).
* A ``POOL_BASE`` write after a flush in mid-frame split the frame's lists
  under two bases, because the flush writes and the replay reads formed every
  address from the present base: the replay read blocks at the new base that
  had been written at the old one. The top now keeps ``frame_base``, which
  follows ``POOL_BASE`` while no block of the frame is taken and holds from
  the first block to the frame clear (part ``pool_base``).
* Replay from the cache gave 7 outputs in 16 cycles for six back-to-back
  requests of one-entry lists, and 6 in 11 for a list of six one-entry
  blocks, because the fetcher spent a cycle on each request's start and two on
  each block. A line of one entry that goes to the emitter now starts the
  read of the next line in the same cycle (a chained read, at the link or at
  the next request's head), whose tag is checked from registers in the cycle
  after, so both cases give one output a cycle (part ``replay_short``). The
  fetcher's tag index is kept decoded in flops.

The sign-off command's mutation check then left a mutant of the new tag
look-up alive (a stuck select of one line's tag bit 6, which only blocks of
index 16,384 and above reach). Part ``replay_high_blocks`` takes 16,464
blocks in one frame and replays 256 one-entry blocks from index 16,384 on,
one on every cache line, at one output a cycle. It fails on that mutant
applied by hand (256 outputs in 268 cycles) and passes on the RTL.

The trace match of the sustained workload against the reference RTL (tag
``rtl-reference``) stays identical over 6,856 cycles: no fix changes the
timing of any port on that workload, so the reference RTL needed no new tag.

Pin skew between clk and cfg_clk
--------------------------------

The constraints created both clocks at their pins with edges at 0, so the
paths between them (``write_data`` into ``pool_base_lo``, ``pool_base_lo``
into ``s_axil_rdata``) were timed as if the GPU top delivered both edges at
the same instant, and the timing models carry port arcs only. A top that
balances each pin to its own mean insertion drives ``cfg_clk`` 10.1 ps ahead
of ``clk`` at SS and 2.7 ps behind it at FF.

The constraints now allow 21 ps of pin skew at SS and 14 ps at FF in either
direction, derived in the integration notes (section Clocks). The bound is an
uncertainty from each clock to the other. The timer uses it in place of the
common one, which we checked by setting 30 and 10 ps between the clocks (the
crossing slacks moved by 3 and 2 ps), so the values are the common 27 and
8 ps plus the bound. The layout flow reads no corner name and holds the SS
bound at both corners.

``make crossing-report`` times both modes at SS and FF, each in a session of
its own, on ``6_final.odb`` and ``6_final.spef``, and is part of
``make own-checks`` for both revisions. It fails on a missing section or an
unread line (exit 1 on a cut and a garbled file in the script checks, exit 2
on a missing parasitics file).

.. list-table:: Worst crossing slack in ps, functional mode
   :header-rows: 1

   * - Path, check
     - Release 1.1 base, SS / FF, no bound
     - Release 1.1 base, SS / FF, with the bound
     - New base, SS / FF, with the bound
     - Revision B, SS / FF, with the bound
   * - ``cfg_clk`` to ``clk``, setup
     - +261.2 / +555.5
     - +240.2 / +541.5
     - +187.1 / +538.7
     - +186.9 / +538.7
   * - ``cfg_clk`` to ``clk``, hold
     - +97.1 / +27.4
     - +76.1 / +13.4
     - +130.2 / +36.5
     - +130.8 / +36.5
   * - ``clk`` to ``cfg_clk``, setup
     - +183.8 / +513.0
     - +162.8 / +499.0
     - +112.6 / +483.4
     - +148.2 / +499.1
   * - ``clk`` to ``cfg_clk``, hold
     - +71.3 / +38.4
     - +50.3 / +24.4
     - +89.6 / +43.8
     - +45.4 / +12.5

Scan shift gives the same hold figures, because the timer still checks the
data pins of the scan flops there. The crossing report leaves out port paths:
``scan_in[0]`` and ``scan_out[0]`` are budgeted against ``clk`` in
functional mode while their flops run on ``cfg_clk``, and they are static
there.

Retimed registers
-----------------

The ``[[retimed]]`` entry named ``g_lane*.u_lane.queue*``,
``g_lane*.u_lane.head_*`` and ``u_expander.slot_*``. These patterns also took
in the queue pointers, the expander's ``slot_mask`` and ``slot_meshlet``, and
``head_match``, the match vector of the one-cycle append loop. The rtl check
alone without the entry, on the release 1.1 base, reported 2,532 registers
whose next states differ and 83 undecided::

   FAIL  rtl          5 of 6 items passed, 749 s
         fail registers: 2532 of 30805 registers' next states differ from the RTL: g_lane[0].u_lane.head_masked, g_lane[0].u_lane.head_match[0], ...

.. list-table:: Registers that the proof reports, in all four lanes
   :header-rows: 1

   * - Registers
     - Bits
     - What they hold
   * - ``g_lane*.u_lane.queue``
     - 2,336
     - Entry queue, 8 places: the mask (bits 0 to 63), masked bit (88) and
       local tile (89 to 96) of every place. The meshlet field is proved.
   * - ``g_lane*.u_lane.head_tile``
     - 32
     - Tile of the next queue head, copied a cycle ahead
   * - ``g_lane*.u_lane.head_masked``
     - 4
     - Masked bit of the next queue head
   * - ``g_lane*.u_lane.head_match``
     - 128
     - Pointer-cache match vector of the next queue head, worked out a cycle
       ahead for the one-cycle append loop
   * - ``u_expander.slot_full``
     - 16
     - Slot mask all ones
   * - ``u_expander.slot_valid``
     - 16
     - Slot on screen with a mask that is not empty

The entry now names exactly these six registers. ``head_match`` is among
them, so what it feeds still rests on the random runs. With the narrowed
entry the rtl check passed on the release 1.1 base (7 of 7 items, the 64
random runs without a difference), and 704 registers that read the six
(``cur``, ``view_match``, ``select``, most bits of ``queue_tail`` and
``queue_count``) rest on the random runs; ``queue_head``, ``slot_mask`` and
``slot_meshlet`` are proved again.

The RTL keeps these relations in every state that it reaches from reset,
from the design and not proved here: a queue place outside the occupied
range holds a stale entry that nothing reads; ``head_tile`` and
``head_masked`` equal the fields of the entry that becomes the head;
``head_match`` is the match of ``head_tile`` against the pointer cache as it
stands after the cycle's writes; ``slot_full`` is the AND of its slot's mask
and ``slot_valid`` is never set with an empty mask. For two of the registers
(``g_lane[0].u_lane.queue[0][0]`` and ``u_expander.slot_full[0][0]``) we
evaluated the final netlist's cells directly and found the next state equal
to the RTL's, so the reported difference does not come from a simplification
with unreachable states as the earlier reason said. Its cause is open, and
the entry's reason says only what the proof reports.

Released pin order
------------------

The pin placer's answer depends on the netlist. On the first new base it
moved the signal pins, and the sign-off command's rebuilt check failed on the
pin order, which the GPU top is built around. That run was stopped. The
floorplan now puts every signal pin back where ``doc/loris_mbr_pin_order.csv``
places it, and the file is an input of the floorplan stage; the built pin
order equals the released one. The fixed pins cost placement 259 ps of worst
slack against 180 with the placer's pins, all of which the repair recovered.

New base
--------

The base was built from the mended RTL with the flow of release 1.1, the
pin skew bound and the released pins. Synthesis gave 90,459 cells (91,059
in release 1.1). The first placement on the mended RTL, with the placer's
pins, had its worst path (-180 ps) in the new fetcher's tag check, from the
decoded line index through the tag read and compare into the output queue
(``fetch_low`` to ``out_empty``); the repair recovered it, and the flow's
setup after routing was +8.3 ps. With the released pins, placement read
-259 ps and routing +14.0 ps.

.. list-table:: Base layout, release 1.1 (run 012) and run 015
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 015
   * - Synthesized cells
     - 91,059
     - 90,459
   * - Placed cells
     - 103,981
     - 106,436
   * - Setup repair buffers, rebuilt logic
     - 8,746, 1,331
     - 10,926, 2,635
   * - Hold buffers
     - 3,480
     - 3,498
   * - Clock gates, clock buffers
     - 1,907, 451
     - 1,727, 541
   * - Flow setup at SS, hold at FF after routing (ps)
     - +6.7, +14.6
     - +14.0, +14.4
   * - ``clk`` insertion and skew at SS (own clock report)
     - 281.6 ps, 28.2 ps
     - 281.9 ps, 36.8 ps
   * - ``clk`` insertion and skew at FF
     - 192.1 ps, 24.2 ps
     - 191.5 ps, 33.7 ps
   * - ``cfg_clk`` mean insertion minus ``clk`` mean, SS / FF
     - +10.1 / -2.7 ps
     - +23.1 / +1.9 ps

The ``cfg_clk`` tree came out 23.1 ps longer than the ``clk`` mean at SS, so
a top that balanced each pin to its own mean would exceed the pin skew bound
at SS. The integration notes now ask the top to balance the two pins to each
other within the bound.

Revision B
----------

On a first base built from the frame and pool-base fixes alone, which had
2.2 ps of setup after routing, the ECO of release 1.1 added or moved 717
instances, because its repair with a 20 ps margin resized 2,761 cells. On
the base of every RTL fix with the placer's pins it added or moved 363 (307
added, 56 moved). The netlist update itself added 307 cells there against
273 on the base of release 1.1: with the same patch and the same choices,
its solver proved 11,208 nets of the revised netlist equal to nets of the
layout against 11,559 on the old base, so more gates of the new logic came
in.

We changed three steps, each for a reason seen in the logs:

* The repair with a 20 ps margin after the update was meant to keep every
  footprint, but the kit's cells have no footprints, so its size step widened
  base cells that the legalizer then moved. It now swaps thresholds only.
* The polarity step's four answers do not improve in order (trials of 323,
  315, 312 and 307 added cells on the final base), and the last answer was
  kept untried. Every answer is now tried and the best is kept. Four more
  rounds gave no better answer.
* The update hung two new flops on a clock net that feeds leaf buffers, one
  buffer ahead of every base flop, and revision B's ``clk`` skew at SS rose
  to 61.3 ps, over the limit of 60. Such a flop now moves below the nearest
  of those buffers. The skew at SS is 36.7 ps, as in the base.

The final count is 308 instances added or moved (298 added, 10 moved, 107
removed, 69 resized), 8 over the limit of 300. Of the added cells, 183 are
gates of the new logic, 47 inverters for polarities that the layout does
not have, 48 cells of the new counter's next-state logic and the 20 new
flops. The moved cells are base cells that the last setup step
after routing resized and shifted. These attempts to keep base cells in
place were judged on the same base and taken back:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Added or moved
     - Setup after routing
   * - New cells sized before routing, base cells untouched after routing
     - 300
     - -71.1 ps
   * - Base cells sized after routing only where at least four free sites
       lie on their right
     - 300
     - -37.6 ps
   * - The same with one free site
     - 303
     - -23.0 ps
   * - The same, and base cells with room sized before routing as well
     - 306
     - -14.4 ps
   * - Base cells with room sized before routing, all after routing
     - 321
     - +3.7 ps
   * - Base cells that the repair shifted put back in size and place
     - failed
     - extraction found 3 shorts
   * - Margin of the threshold swaps raised from 20 to 40 ps
     - 306
     - -22.6 ps

The worst path of the first attempt runs from ``u_alloc.candidate[0]`` to
lane 2's ``alloc_req`` through base cells only, which the update had
rewired for the early-close request. Closing it needs base cells of larger
sizes, and in a row packed at the base's density (48,407 of the base cells
abut their right neighbour) a larger cell shifts.

Both proofs of ``make eco-equiv`` end with exit 0 and the verdict
equivalent. The flow's own figures after the ECO are +4.1 ps of setup at
SS and +5.5 ps of hold at FF.

Sign-off
--------

A first whole run of the base on this layout, ``base`` (eight cores, with
``--record``), ended with SIGNOFF PASS in 47 minutes (29 checks passed).
The bench part ``replay_high_blocks`` was added while it ran, so the base was
run again as ``base-015``, which recorded the base's figures. Revision B's
run ``revb-015`` recorded its figures. Excerpts of their logs::

   base-015, 54.0 minutes
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  crossings    3 of 3 items passed, 275 s
   PASS  slack        36 of 36 items passed, 940 s
   PASS  rtl          6 of 6 items passed, 1109 s
   PASS  gatesim      24 of 24 items passed, 2954 s
   PASS  mutants      2 of 2 items passed, 3218 s
   figures: ... power_mw=191.89 period_ns=0.9009 setup_slack_ns=0.024616 hold_slack_ns=0.013826 ...
   SIGNOFF PASS loris_mbr-base: 29 passed; not applicable: frozen, antenna, levels, faults, record

   revb-015, 49.1 minutes
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  frozen       6 of 6 items passed, 374 s
           note: clock_tree: frozen.except allows 20 changes
   PASS  slack        36 of 36 items passed, 447 s
   PASS  mutants      2 of 2 items passed, 2911 s
   SIGNOFF PASS loris_mbr-revb: 30 passed; not applicable: antenna, levels, faults, record

The own checks (``make own-checks``) passed on both revisions in 17.7
minutes: the floorplan, the clock reports (skew at SS 36.8 ps in the base and
36.7 ps in revision B, limit 60 ps), the SLVT share (10.6% on both), scan
shift through all 16 chains, the four-state checks, the bench under the
four-state simulator, the crossing reports, the hand-off check and 33
self-tests.

.. list-table:: Release 1.1 and run 015, base / revision B
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 012, 013)
     - Run 015
   * - Setup at SS (sign-off)
     - +27.7 / +33.1 ps
     - +24.6 / +13.4 ps
   * - Hold at FF (sign-off)
     - +14.2 / +3.8 ps
     - +13.8 / +11.3 ps
   * - Power, outside the macros
     - 190.3, 26.3 / 190.3, 26.3 mW
     - 191.9, 27.9 / 191.9, 27.9 mW
   * - Placed cells
     - 103,981 / 104,167
     - 106,436 / 106,627
   * - ``clk`` skew at SS (own clock report)
     - 28.2 / 44.4 ps
     - 36.8 / 36.7 ps
   * - SLVT share
     - 8.7 / 8.8%
     - 10.6 / 10.6%
   * - Revision B instances added or moved
     - 298
     - 308
   * - Mutants, all / control
     - 90.0 / 90.0%
     - 90.0 / 85.0%

Not checked
-----------

* No release call was made on this state, and no CI run from a fresh clone
  other than the one named in the README.
* ``LANES = 2`` and revision B at 2 lanes were not simulated.
* The rtl check without the ``[[retimed]]`` entry and the evaluation of the
  retimed registers were run on the release 1.1 base, not again on the new
  one; the narrowed entry passed in both whole runs of the new one.
* The comparison of flat timing with the timing models was not made again.
