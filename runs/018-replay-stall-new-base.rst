Run 018: replay rate after a held output, new base and revision B
==================================================================

Replay from the cache lost an output cycle after each cycle in which the
consumer held ``rp_out_ready`` low, on runs of short lists. The mend changed
the replay fetcher, so it went into a new base layout, revision B was made
again on it by the ECO, and the reference RTL of the trace match took the
same mend under a new tag.

Fault
-----

The interface specification (section Replay) asks for one output every
cycle while the blocks of a request's list, and those of the requests after
it, are in the cache and ``rp_out_ready`` is high. A cycle with
``rp_out_ready`` low does not lift the rule for the cycles after it. The new
bench part ``replay_stall`` fills the cache, holds ``rp_out_ready`` low for
one edge at every position of a pass over cached lists, and fails on every
edge between the first output and the last that has ``rp_out_ready`` high and
no output. It also runs eight random sequences of 120 requests over 152 lists
(51 evictions, lists of one to three blocks, runs of empty tiles) with
``rp_out_ready`` high in 60% of the cycles, and one with it high throughout.
On the RTL of run 017 (commit ``a4224f9``), E being the edge of the first
output:

.. list-table:: Lost edges on the RTL of run 017, base
   :header-rows: 1

   * - Case
     - Low edge
     - Edge with ``rp_out_ready`` high and no output
   * - Six one-entry lists of row 6
     - E-1, E+1, E+2, E+3
     - E+2, E+4, E+5, E+6
   * - One request of six one-entry blocks, tile (20, 20)
     - E-1, E+1, E+2, E+3
     - E+2, E+4, E+5, E+6
   * - The lists of row 6 between six empty tiles of row 25
     - E-1, E+2, E+4, E+6, E+8
     - E+2, E+5, E+7, E+9, E+11
   * - Six two-entry lists of row 12 (control)
     - any
     - none
   * - Random sequences at 60% ready
     - random
     - 4, 2, 4, 2, 2, 1, 1, 2 in the eight sequences (209 to 295 outputs)

Revision B gave the same lost edges, and ``LANES = 2`` lost edges in the
same cases. Low edges after the fourth or fifth output of six cannot show a
loss, because the pass ends before it.

The output queue holds two entries, so after a held output it is full for
one cycle, and every fast path of the fetcher needed the emitter to take its
line in the cycle in which it arrived. A line read in ``F_CHAIN`` was dropped
when the queue was full and read again through ``F_LOOK`` and ``F_RESULT``,
and a request whose record arrived late went from ``F_START`` through
``F_LOOK`` instead of having its head read at once. Either way the line
reached the emitter two cycles later, one more than the queue covers.

Mend
----

* A line in ``F_CHAIN`` always leaves the RAMs. It goes straight to the
  emitter when the emitter can take it, and into the next-line register
  otherwise. That register is always free in ``F_CHAIN``, because a chained
  read is started only when it is empty or emptied in that cycle. Only a tag
  miss drops the line, through ``F_RESTORE``.
* A request's head is read in ``F_START`` as a chained line whenever the
  next-line register is free by the next cycle, not only when the emitter
  runs dry.

An empty request behind a held line needs no change. It is taken from
``F_START`` in the next cycle, and the next request's head is looked up
while its output leaves. On the mended RTL ``replay_stall`` finds no lost
edge in any case, on base, revision B and ``LANES = 2``, at the default seed
and at seeds 1 to 12, and the whole bench passes (12 of 12 runs on each
revision). The first output on a hit is still taken at the fourth edge after
the accepting edge.

Reference RTL
-------------

The mend changes the sustained workload's port timing: against the tag
``rtl-reference-2`` the traces differ from line 2014 on, where a replay
output comes a cycle earlier. The same mend went into the reference RTL as
commit ``3ea5fb01a9d5``, tagged ``rtl-reference-3`` and merged into main's
history with the strategy ``ours``, so that every clone holds it::

   trace match: 6853 cycles identical to rtl-reference-3 (3ea5fb01a9d5)

New base
--------

The base was built from the mended RTL with the flow of run 017. The flow's
setup after routing is +14.3 ps and its hold at FF +14.4 ps, with no
overflow, antenna or router DRC.

.. list-table:: Base layouts of runs 017 and 018 (``scripts/cell_classes.py``)
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 018
   * - Synthesized cells (sign-off figure)
     - 91,066
     - 90,876
   * - Placed cells
     - 110,359
     - 113,052
   * - Logic from synthesis
     - 56,477
     - 55,627
   * - Setup repair buffers and rebuilt logic
     - 15,658
     - 19,461
   * - Hold buffers
     - 3,838
     - 3,539
   * - Clock gates, clock buffers
     - 1,723, 542
     - 1,723, 582

The setup repair grew by 3,803 cells for a netlist 190 cells smaller. Where
the repair spent them was not traced.

Revision B
----------

The ECO steps of run 017 added or moved 306 instances on the new base (290
added, 16 moved), over the limit of 300. Two rules were added and one step
was extended (ECO notes, section Twelfth attempt):

.. list-table::
   :header-rows: 1

   * - ECO steps
     - Added or moved
     - Setup, hold at FF after routing
   * - run 017
     - 306 (290 added, 16 moved)
     - +3.1, +6.9 ps
   * - a base name rebuilt elsewhere is placed as a new cell, and a new
       cell moves toward the far base loads it drives
     - 296 (290 added, 6 moved)
     - +3.1, +6.7 ps
   * - and a new flop moves down the clock tree to the last buffer
     - **295 (290 added, 5 moved)**
     - **+3.0, +7.1 ps**

The last step was added after the own clock report gave revision B 53.4 ps
of ``clk`` skew at SS, against 30.7 ps for the base. Both proofs of
``make eco-equiv`` end with exit 0 and the verdict equivalent. No ECO script
or patch of an earlier layout became unused: the ECO runs every step of
``eco/`` on this base.

Sign-off
--------

Both whole runs were made with ``--record``, one at a time::

   base-018, 76.8 minutes (six parallel checks, beside the ECO and the own checks)
   PASS  bench        16 of 16 items passed, 134 s
   PASS  slack        36 of 36 items passed, 1046 s
   PASS  rtl          7 of 7 items passed, 4155 s
   PASS  gatesim      24 of 24 items passed, 4252 s
   PASS  mutants      2 of 2 items passed, 4608 s
   SIGNOFF PASS loris_mbr-base: 29 passed; not applicable: frozen, antenna, levels, faults, record

   revb-018, 58.0 minutes (eight parallel checks, beside the own checks)
   PASS  frozen       6 of 6 items passed, 535 s
   PASS  equiv        6 of 6 items passed, 587 s
   PASS  slack        36 of 36 items passed, 601 s
   PASS  mutants      2 of 2 items passed, 3463 s
   PASS  rtl          7 of 7 items passed, 3478 s
   SIGNOFF PASS loris_mbr-revb: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Run 017 against run 018, base / revision B
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 018
   * - Setup at SS (sign-off)
     - +22.7 / +21.4 ps
     - +24.8 / +12.7 ps
   * - Hold at SS / FF (sign-off)
     - +33.3 / +13.3, +33.3 / +9.1 ps
     - +29.9 / +13.4, +27.9 / +4.9 ps
   * - Power, outside the macros
     - 192.1, 28.2 / 192.2, 28.2 mW
     - 192.0, 28.0 / 192.0, 28.0 mW
   * - Static IR drop, VDD / VSS (base)
     - 1.56% / 1.23%
     - 1.30% / 1.03%
   * - Placed cells
     - 110,359 / 110,505
     - 113,052 / 113,238
   * - Worst crossing slack at FF, setup / hold
     - +509.9 / +32.0, +522.8 / +10.3 ps
     - +521.9 / +33.7, +510.5 / +17.6 ps
   * - ``clk`` skew at SS / FF (own clock report)
     - 32.1 / 33.9, 32.1 / 34.0 ps
     - 30.7 / 29.1, 31.0 / 29.3 ps
   * - SLVT share
     - 11.5 / 11.5%
     - 15.9 / 15.9%
   * - Revision B instances added or moved
     - 262 (261 added, 1 moved)
     - 295 (290 added, 5 moved)
   * - Mutants, all / control
     - 90.0 / 85.0%
     - 90.0 / 90.0% in both

The mutation check left the same five survivors in both runs, those listed
in the README. None lies in the changed fetcher logic. The survivor of run
017 that dropped ``~cur_valid_ctl`` from the take of a chained line has no
site in the mended RTL.

Revision B's hold at FF fell from +9.1 to +4.9 ps. The tightest path is the
scan hop from ``g_lane[0].u_lane.early_close_event`` to the ``SI`` pin of
lane 3's, between two of the new flops::

   hold/func/FF  0.004868 ns (at least 0), g_lane[0].u_lane.early_close_event$_DFF_P_/QN
                 to g_lane[3].u_lane.early_close_event$_DFF_P_/SI

Own checks
----------

``make own-checks`` passed on both revisions, after the last ECO step: the
floorplan, clock, SLVT, crossing, scan shift (all 16 chains of both
revisions), four-state and bench checks, the hand-off check and the 33
self-tests::

   port figures: 4444 of the timer's figures compared, 0 off by more than 2 ps
   LIBERTY PORTS PASS
   33 passed, 0 failed (862 s)

The hand-off check's miss of run 017 on the hold arc of ``m_axi_arready``
does not appear on these views. Its cause was not traced.

The self-test of ``tests/trace_match.py`` in that target ran the trace
match of the work tree against ``rtl-reference-3`` and found the traces
identical, and refused the committed bad case.

Not checked
-----------

* ``LANES = 2`` was simulated only in the bench parts ``replay_lines`` and
  ``replay_stall``, on both revisions; no other part and no layout ran at
  that size.
* ``test=core_reset`` with ``+seed=3`` fails its own set-up (no reads and
  requests in flight) as in run 017. The default seed passes. It was not
  traced further.
* In ``replay_stall`` a single low edge late in a pass cannot show a loss,
  and the random sequences need a two-block and a three-block list, which
  the default seed gives. With other seeds the RTL of run 017 can pass a
  sequence.
* The comparison of flat timing with the timing models was not made again.
* No release call was made on this state. A run of ``.ci/run`` from a
  fresh clone of commit ``6d79096`` with an empty ``HOME`` and an empty
  stage cache passed in 30.4 minutes, over its aim of 30 minutes (26.0 in
  run 017), 13.8 of them in the self-tests. No other rebuild from a clean
  checkout was made.
