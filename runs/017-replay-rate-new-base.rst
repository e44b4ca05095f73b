Run 017: replay rate on short cached lists, new base and revision B
===================================================================

Replay from the cache fell below one output a cycle on back-to-back requests
of short lists. The mend changed the replay fetcher, so it went into a new
base layout, revision B was made again on it by the ECO, and the reference
RTL of the trace match took the same fetcher under a new tag.

Fault
-----

The interface specification (section Replay) asks for one output every cycle
while the blocks of a request's list, and those of the requests after it,
are in the cache. Bench part ``replay_lines`` requests its tiles once to fill
the cache and then back to back, and counts the cycles from the first output
to the last. On the RTL of run 015 (commit ``92fec49``) it failed in every
case but the one of empty requests alone:

.. list-table:: Outputs and cycles from the cache, base RTL
   :header-rows: 1

   * - Case
     - RTL of run 015
     - Mended RTL
   * - Six requests of one two-entry block each, row 6
     - 12 in 17
     - 12 in 12
   * - Two requests of a list of six two-entry blocks, tile (6, 6)
     - 24 in 25
     - 24 in 24
   * - Row 10, lists of 1, 2, 3, 4, 16, 17, 2 and 1 entries, eight orders
     - 46 in 46 to 50 (7 orders fail)
     - 46 in 46
   * - One-entry lists between empty requests, rows 14 and 20
     - 8 in 15
     - 8 in 8
   * - Six empty requests
     - 6 in 6
     - 6 in 6
   * - Random mix of 24 lists in every lane and 8 empty tiles, eight orders
       of 43 to 60 requests
     - 185 to 202 outputs, 12 to 21 cycles over (all fail)
     - one output a cycle in all eight

Revision B failed in the same cases, with every order of row 10 at 47 or 48
cycles and the random mix within a cycle of the base's figures, and both
revisions gave the same figures at ``LANES = 2``.

The fetcher chained the read of the next line only behind a line of one
entry, and took the next request without its start cycle only when that
chain had been made. Behind a list that ended in a line of two entries, and
behind the output of an empty request, it spent a cycle each in ``F_START``,
``F_LOOK`` and ``F_RESULT`` before the next line reached the emitter, which
hid that only behind a line of three entries or more. In the random mix the
idle cycles fell before the first output of requests that followed empty
ones, of two-entry lists and of the heads of long lists.

Mend
----

* The next request's head is looked up straight after a list ends, and after
  the output of an empty request, whenever its record is known and not
  empty.
* When a line that ends its list goes straight to the emitter and the next
  request is empty, that request's output is written to the next-line
  register in the same cycle, and the fetcher moves on to the request after
  it (``fetch_after``).
* A request whose record arrives while the emitter runs dry has its head
  read as it starts, as a chained line. Without this the mix of one-entry
  lists and empty requests still gave 8 outputs in 9 cycles: with four
  request slots, the record of the fifth request arrives a cycle after the
  fetcher could first use it.

The first output on a hit is now taken at the fourth edge after the
accepting edge (the fifth before), within the specification's 5 edges. The rate on misses is unchanged
(70.8% on masked-only lists, 99.6% on full lists).

Reference RTL
-------------

The mend changes the sustained workload's port timing. Against the tag
``rtl-reference`` the read addresses differ from trace line 1065 on, the
replay outputs from line 1091, and the workload ends 7 cycles sooner (6,849
traced cycles against 6,856). The replay fetcher of the implemented RTL,
with its chained reads of run 015 and the three walker and slot rules that
had not changed the trace before, went into the reference RTL as commit
``75e88ef09231``, tagged ``rtl-reference-2`` and merged into main's history
so that every clone holds it::

   trace match: 6849 cycles identical to rtl-reference-2 (75e88ef09231)

The reference with that fetcher gives one output a cycle in ``replay_short``
and ``replay_lines``. Its run of the folded bench part still ends with seven
errors of faults that run 015 mended in other units (``ms_ready`` after the
reset, and an output change between clock edges), which the reference never
took.

New base
--------

The base was built from the mended RTL with the flow of run 015. A first
build with the first two points of the mend alone routed with +11.9 ps of
setup. With all three, the flow's setup after routing is +18.7 ps and its
hold at FF +14.4 ps.

.. list-table:: Base layouts of runs 015 and 017
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 017
   * - Synthesized cells
     - 90,459
     - 91,066
   * - Placed cells
     - 106,436
     - 110,359
   * - Logic from synthesis
     - 54,989
     - 56,477
   * - Setup repair buffers and rebuilt logic
     - 13,561
     - 15,658
   * - Hold buffers
     - 3,498
     - 3,838
   * - Clock gates, clock buffers
     - 1,727, 541
     - 1,723, 542
   * - ``clk`` insertion and skew at SS (own clock report)
     - 281.9, 36.8 ps
     - 277.8, 32.1 ps
   * - ``cfg_clk`` mean insertion minus ``clk`` mean, SS / FF
     - +23.1 / +1.9 ps
     - +12.6 / -0.1 ps

The 3,923 more placed cells are mostly setup repair, hold buffers and logic
of a new synthesis. The fetcher's own share was not counted, and the rest
was not traced.

Revision B
----------

The ECO steps of run 016 added or moved 271 instances on the new base (256
added, 15 moved), but setup after routing was -379.4 ps with 44 slew
violations. The worst path ran through an ``AOI332xp33`` that had taken over
the 20 loads of an absorbed inverter (1,264 ps of slew). With absorption
limited to twins that drive at least as strongly as the inverter, setup was
-327.1 ps: the second round of moves near late drivers took a new
``AO332x2`` 72 um away from one of its small base drivers (an
``INVxp33``, 646 ps of slew) toward another::

   _135160_/Y (INVxp33_ASAP7_75t_R)       1   14.2  646.5  338.0
   _141151__eco52257/Y (AO332x2_ASAP7_75t_L)   1   19.7  148.4  184.4

A new cell that several late drivers load now moves to their middle.

.. list-table::
   :header-rows: 1

   * - ECO steps
     - Added or moved
     - Setup, hold at FF after routing
   * - run 016
     - 271 (256 added, 15 moved)
     - -379.4, +3.5 ps
   * - twins at least as strong as the inverter
     - 262 (261 added, 1 moved)
     - -327.1, +3.5 ps
   * - and new cells at the middle of their late drivers
     - **262 (261 added, 1 moved)**
     - **+3.0, +3.3 ps**

The moved cell is the base cell ``_147198_`` (``AO21x2``). Both proofs of
``make eco-equiv`` end with exit 0 and the verdict equivalent. No ECO script
or patch of an earlier layout became unused: the ECO runs every step of
``eco/`` on this base, and the step that puts rebuilt base cells back in
place found none to move.

Sign-off
--------

Both whole runs were made with ``--record``, one at a time::

   base-017, 58.0 minutes (six parallel checks)
   PASS  bench        16 of 16 items passed, 103 s
   PASS  slack        36 of 36 items passed, 717 s
   PASS  rtl          6 of 6 items passed, 1690 s
   PASS  gatesim      24 of 24 items passed, 3081 s
   PASS  mutants      2 of 2 items passed, 3460 s
   SIGNOFF PASS loris_mbr-base: 29 passed; not applicable: frozen, antenna, levels, faults, record

   revb-017, 46.5 minutes
   PASS  frozen       6 of 6 items passed, 361 s
   PASS  slack        36 of 36 items passed, 415 s
   PASS  equiv        6 of 6 items passed, 549 s
   PASS  mutants      2 of 2 items passed, 2758 s
   SIGNOFF PASS loris_mbr-revb: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Runs 015 and 016 against run 017, base / revision B
   :header-rows: 1

   * - Figure
     - Runs 015, 016
     - Run 017
   * - Setup at SS (sign-off)
     - +24.6 / +15.2 ps
     - +22.7 / +21.4 ps
   * - Hold at SS / FF (sign-off)
     - +36.6 / +13.8, +36.6 / +11.3 ps
     - +33.3 / +13.3, +33.3 / +9.1 ps
   * - Power, outside the macros
     - 191.9, 27.9 / 191.9, 27.9 mW
     - 192.1, 28.2 / 192.2, 28.2 mW
   * - Static IR drop, VDD / VSS (base)
     - 1.38% / 1.10%
     - 1.56% / 1.23%
   * - Placed cells
     - 106,436 / 106,620
     - 110,359 / 110,505
   * - Worst crossing slack at FF, setup / hold
     - +483.4 / +36.5, +481.6 / +12.3 ps
     - +509.9 / +32.0, +522.8 / +10.3 ps
   * - ``clk`` skew at SS / FF (own clock report)
     - 36.8 / 33.7, 36.7 / 33.7 ps
     - 32.1 / 33.9, 32.1 / 34.0 ps
   * - SLVT share
     - 10.6 / 10.6%
     - 11.5 / 11.5%
   * - Revision B instances added or moved
     - 291 (291 added, 0 moved)
     - 262 (261 added, 1 moved)
   * - Mutants, all / control
     - 90.0 / 85.0%
     - 90.0 / 85.0%

The mutation check left five survivors in the base run and six in revision
B's, those listed in the README; none lies in the new fetcher logic.

Own checks
----------

``make own-checks`` passed the floorplan, clock, SLVT, crossing, scan shift
(all 16 chains of both revisions), four-state and bench checks, and failed
the hand-off check on one arc of both revisions' slow models::

   port figures: 4444 of the timer's figures compared, 1 off by more than 2 ps
   FAIL hold m_axi_arready clk rise: the model gives 145.9 ps, the timer 142.9 ps
   LIBERTY PORTS FAIL

The model asks 3 ps more hold at that pin than the timer, which errs on the
safe side for the top. The cause was not traced, and the miss stands. The
failure stopped the target before its self-tests, which were run after it
on their own: 33 passed, 0 failed.

Not checked
-----------

* ``LANES = 2`` was simulated only in the bench part ``replay_lines``, on
  both revisions; no other part and no layout ran at that size.
* ``test=core_reset`` with ``+seed=3`` fails its own set-up (no reads and
  requests in flight) on the RTL of run 015 and on the mended RTL alike. The
  default seed passes. It was not traced further.
* The random mix of ``replay_lines`` replays no list that an eviction wrote
  to the pointer table, keeps ``rp_out_ready`` high and starts each timed
  pass from idle.
* The comparison of flat timing with the timing models was not made again.
* No release call was made on this state. A run of ``.ci/run`` from a fresh
  clone of commit ``3a934df`` with an empty ``HOME`` and an empty stage cache
  passed in 26.0 minutes; no other rebuild from a clean checkout was made.
