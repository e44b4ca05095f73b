Run 015 (draft): paths between the clocks, and the retimed registers
====================================================================

Both parts were run on the base layout of the present RTL (the same layout
as release 1.1, whose clock report gives the same insertion figures).
Revision B was not laid out in this run.

Pin skew between clk and cfg_clk
--------------------------------

The constraints created both clocks at their pins with edges at 0, so the
paths between them were timed as if the GPU top delivered both edges at the
same instant. The AXI4-Lite registers have such paths in both directions
(``write_data`` into ``pool_base_lo``, ``pool_base_lo`` into
``s_axil_rdata``), and the timing models carry port arcs only, so no level
timed them against the skew that a divider at the top delivers. A top that
balances each pin to its own mean insertion drives ``cfg_clk`` 10.1 ps ahead
of ``clk`` at SS and 2.7 ps behind it at FF.

The constraints now allow 21 ps of pin skew at SS and 14 ps at FF, in either
direction. The integration notes (section Clocks) derive the figures. The
bound is set as an uncertainty from each clock to the other. The timer uses
it in place of the common uncertainty, which we checked by setting 30 and
10 ps between the clocks: the crossing slacks moved by 3 and 2 ps, not by 30
and 10. The values are therefore the common 27 and 8 ps plus the bound. A
path report of ``make crossing-report`` at FF shows the line::

   22.00  203.36   inter-clock uncertainty

``make crossing-report`` times both modes at SS and FF, each in a session of
its own, on ``6_final.odb`` and ``6_final.spef``. Its worst register paths
are the same with and without the bound:

* ``cfg_clk`` to ``clk``, setup: ``u_regs.write_req`` to
  ``u_regs.pool_base_lo[13]`` at SS
* ``cfg_clk`` to ``clk``, hold: ``u_regs.write_data[24]`` to
  ``u_regs.pool_base_lo[24]``
* ``clk`` to ``cfg_clk``, setup: ``u_reset_ctrl.u_sync.stage2_n`` to
  ``u_regs.s_axil_rdata[10]`` at SS
* ``clk`` to ``cfg_clk``, hold: ``u_regs.pool_base_lo[21]`` to
  ``u_regs.s_axil_rdata[21]``

.. list-table:: Worst slack in ps, functional mode
   :header-rows: 1

   * - Path, check
     - SS, no bound
     - SS, 21 ps
     - FF, no bound
     - FF, 14 ps
   * - ``cfg_clk`` to ``clk``, setup
     - +261.22
     - +240.22
     - +555.45
     - +541.45
   * - ``cfg_clk`` to ``clk``, hold
     - +97.07
     - +76.07
     - +27.41
     - +13.41
   * - ``clk`` to ``cfg_clk``, setup
     - +183.78
     - +162.78
     - +513.02
     - +499.02
   * - ``clk`` to ``cfg_clk``, hold
     - +71.25
     - +50.25
     - +38.35
     - +24.35

Scan shift gives the same hold figures, because the timer still checks the
data pins of the scan flops there, and about 9.3 ns of setup slack. The
layout flow reads no corner name, so it holds the SS bound at both corners.
In such a session the FF hold from ``cfg_clk`` to ``clk`` reads +6.41 ps on
the same layout.

Sign-off of the present base with the bound passed the timing checks that
it was asked for (``--only sdc,slack,constrained,exceptions``). Each corner
read its own bound, 22 and 41 ps between the clocks at FF and 29 and 48 ps
at SS (hold and setup)::

   PASS  slack        36 of 36 items passed, 614 s
   PASS  exceptions   3 of 3 items passed, 2801 s
   PASS  constrained  19 of 19 items passed, 2801 s
   PASS  sdc          23 of 23 items passed, 2802 s
   figures: period_ns=0.9009 setup_slack_ns=0.027676 hold_slack_ns=0.011064 ...

The design's worst paths lie elsewhere, so its worst setup (+27.7 ps at SS)
and hold (+11.1 ps at FF) are not set by the crossing paths.

The report fails when a section is missing or a line cannot be read. The
make target stopped with exit 2 when the parasitics file was missing, and the
script checks hold it to a cut and a garbled section file, on which it exits
1 (``section shift slow has no end``, ``cannot read: path clk cfg_clk hold
71,25 ...``).

Not checked:

* Revision B. Its hold at FF had 3.8 ps in hand at release 1.1, and its
  crossing paths were not timed with the bound.
* The bound on a new layout. The repair of the next base layout will hold
  it, and the router's added cells are not known yet.
* The typical corner takes the larger bound, since the constraints name only
  SS and FF.

Retimed registers
-----------------

The ``[[retimed]]`` entry named ``g_lane*.u_lane.queue*``,
``g_lane*.u_lane.head_*`` and ``u_expander.slot_*``. These patterns also
take in the queue pointers (``queue_head``, ``queue_tail``,
``queue_count``) and the expander's ``slot_mask`` and ``slot_meshlet``, and
``head_*`` takes in ``head_match``, the match vector of the one-cycle append
loop. No record listed the registers that the proof reports.

We ran the rtl check alone without the entry, on the final layout::

   FAIL  rtl          5 of 6 items passed, 749 s
         fail registers: 2532 of 30805 registers' next states differ from the RTL: g_lane[0].u_lane.head_masked, g_lane[0].u_lane.head_match[0], ...

Its list of points that are not proved holds 2,532 registers that differ
and 83 that are undecided. The undecided ones rest on the random runs in any
case. The registers that differ are these, in all four lanes:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - What they hold
   * - ``g_lane*.u_lane.queue``
     - 2,336
     - Entry queue, 8 places. The mask (bits 0 to 63), masked bit (88) and
       local tile (89 to 96) of every place. The meshlet field (64 to 87)
       is proved.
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

``head_match`` is among them, so the narrowed entry still leaves what it
feeds to the random runs. Without the entry, the queue pointers,
``slot_mask`` and ``slot_meshlet`` are proved.

The entry now names exactly these six registers, by whole name. The name
``queue`` also covers the meshlet field, which the proof closes without the
entry. The rtl check with it::

   PASS  rtl          7 of 7 items passed, 1343 s
         note: behind [[retimed]], and never changed in the random cycles: g_lane[0].u_lane.queue_count[3], g_lane[0].u_lane.view_match[0], ... and 94 more
         note: not a full proof: 770 of 86305 compare points rest on 20000 random cycles (g_lane[0].u_lane.alloc_req, g_lane[0].u_lane.cur[0], ... and 767 more)

The 64 random runs found no difference. Because the six registers are not
paired, 704 registers that read them are not proved either and rest on the
random runs, among them ``cur``, ``view_match``, ``select`` and most bits of
``queue_tail`` and ``queue_count``. ``queue_head``, ``slot_mask`` and
``slot_meshlet`` are proved, where the earlier patterns had left them to the
random runs as well.

States never reached. The RTL keeps these relations in every state that it
reaches from reset (from the design, not proved here):

* A queue place outside the occupied range holds a stale entry. Nothing
  reads it, because the head is read only while ``queue_count`` is not 0
  and the second place only while it is 2 or more.
* ``head_tile`` and ``head_masked`` equal the fields of the entry that
  becomes the head, whenever the queue holds one.
* ``head_match`` is the match of ``head_tile`` against the pointer cache
  as it stands after the cycle's writes.
* ``slot_full`` equals the AND of its slot's mask, and ``slot_valid`` is
  never set with an empty mask, because all three load in the same cycle.

We did not find which start states the proof takes for its differences. For
two of the registers we evaluated the cells of the final netlist directly,
and found the next state equal to the RTL's:

* ``g_lane[0].u_lane.queue[0][0]``: data over all 2,048 values of
  ``queue_tail`` and the four ``slot_valid`` and ``slot_mask`` bits that it
  reads (``queue[5][17]`` too), and the enable of its clock gate over
  200,000 random values of the four lanes' ``queue_count``, ``queue_tail``,
  ``slot_valid`` and ``slots_valid``.
* ``u_expander.slot_full[0][0]``: the AND of the slot's mask over 2,000
  random ingress states, behind a clock gate enabled by the inverted
  ``slots_valid``, as in the RTL.

For these two, the reported difference therefore does not come from a
simplification that synthesis made with unreachable states, as the earlier
reason said. Its cause is open. The equivalence job proves the routed
netlist equal to the RTL at every port in either case.
