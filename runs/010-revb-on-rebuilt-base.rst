Run 010: revision B on the rebuilt base
=======================================

Revision B was applied again with ``make eco`` on the routed base of run
009. The patch changed only where the base change required it (the register
file's read view keyed on ``drain``). Every run of the sixth and seventh
attempts, with its count and slack, is in the ECO notes (Revision B ECO,
sections Sixth attempt and Seventh attempt). This record gives the outcome.

The fifth attempt's flow gave 294 instances added or moved on a base with
the first reset change alone, and 342 once the replay fix was in the base
too. The base synthesis after that change maps the lanes differently (1,080
more cells in all), and the revised synthesis lands on fewer of the base's
cells: 38 more added cells next to lane registers and 15 more next to
register-file registers. Three changes to the update were kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Added or moved
     - Setup SS, hold FF (ps)
   * - Fifth attempt's flow, rebuilt base (before the chain-end fix)
     - 342 (326 added, 16 moved)
     - not kept
   * - Update timed on extracted wires, setup repair by sizes and swaps
       only, on the corrected base
     - 305 (294 added, 11 moved)
     - +10.1, +13.9
   * - A fourth polarity round
     - **303 (289 added, 14 moved)**
     - **+6.5, +13.9**

A grafting of lane registers whose data input matched the base's on random
words reached 300, but its layout proof ended without a verdict, and a
register-by-register proof then found 30 next-state bits that differ
(``view_fill`` and ``job_count``, which the revision changes behind a wide
condition that random words almost never meet). It was dropped, and the
sixth attempt ended 3 over the limit.

Slew round
----------

The machine was replaced before the sign-off run, and the rebuild from the
committed inputs gave the same base (setup +25.3 ps at SS, hold +13.9 ps at
FF, 115,998 placed cells) and the same ECO, 303 instances added or moved.
22 of the ECO's added cells were buffers of the update's slew repair, on 20
nets driven by weak inverters, full adders, copied gates and six of the new
counter flops. The update now runs a trial that lists those drivers, gives
each the strongest cell of its own function and footprint, takes the trial
back and updates the layout again:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth attempt
     - Seventh attempt
   * - Added or moved
     - 303 (289 added, 14 moved)
     - **287 (273 added, 14 moved)**
   * - Removed, resized
     - 71, 94
     - 71, 89
   * - Slew repair buffers of the update
     - 22 on 20 nets
     - 6 on 6 nets
   * - Setup at SS, hold at FF (flow, ps)
     - +6.5, +13.9
     - +9.1, +13.9
   * - Router DRC
     - 0
     - 0

The 18 drivers with a stronger twin were sized: 11 base cells in the layout
and 7 new cells in the netlist. Both proofs of ``make eco-equiv`` end with
exit 0 on the kept layout, each with the verdict that the two designs are
equivalent, with the scan enable and test mode held at 0 (the tools' notes,
section Log excerpts, give the line).

The first proves the revised synthesis against the patched RTL, the second
the ECO netlist against the revised synthesis. The four-state netlist check
passes on the ECO netlist, and the netlist of the revision-B layout of the
earlier RTL fails it (run 009).

Sign-off
--------

The whole run ``revb-008`` on the layout of the seventh attempt, alone
(``-j 6``, 116 minutes, the routing check slowed by a CI rehearsal beside
it), was recorded::

    PASS  frozen       6 of 6 items passed, 646 s
    PASS  equiv        6 of 6 items passed, 1260 s
    PASS  slack        36 of 36 items passed, 1293 s
    PASS  ir           2 of 2 items passed, 3233 s
    PASS  gatesim      24 of 24 items passed, 5709 s
    SIGNOFF PASS loris_mbr-revb: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``revb-007`` (run 008)
     - ``revb-008`` (run 010)
   * - Instances added or moved
     - 290
     - 287
   * - Setup at SS, hold at SS / FF (ps)
     - +11.6, not quoted / +11.8
     - +28.3, +32.7 / +13.7
   * - Power at the sustained workload (mW)
     - 190.3
     - 193.4
   * - Static IR drop, VDD / VSS
     - 1.71% / 1.10%
     - 1.45% / 1.28%
   * - ``clk`` skew, port register skew (ps)
     - not quoted
     - 47.3, 12.0
   * - Mutants caught, all and control
     - not quoted
     - 90.0%, 90.0%

The bench of this run is that of commit ``cc11211``, with the check of reads
queued behind a low ``ARREADY``.
