Layout runs
===========

Every run of the full-size base layout that decided something. Timing is the
flow's own at the end of the stage reached (slow corner setup, fast corner
hold), and a sign-off column gives the command's verdict where one was run.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Sign-off
   * - 001
     - tag ``rtl-reference``
     - placement
     - -340.9
     - -890,184
     - not run
     - 1 track
     - not run
     - 16,890 (synthesis)
     - not run
   * - 002
     - restructured RTL, lane macros on tracks
     - routing
     - -10.7
     - -34.8
     - +6.7
     - 0
     - 0
     - 32,152
     - slack, DRC, LVS, routing pass; IR 3.5% / 3.7% fail
   * - 003
     - frozen RTL and outline
     - views
     - +30.7
     - 0
     - +3.3
     - 0
     - 0
     - 31,498
     - not run (clock insertion 409.8 ps by the clock report)
   * - 004
     - strong clock buffers, lane-buffer grid
     - views
     - +37.5
     - 0
     - +5.0
     - 0
     - 0
     - 31,455
     - hold at FF -4.5 ps on two scan inputs; IR 1.42% / 1.17%, DRC, LVS,
       routing, power, gatesim and mutants pass (run stopped before the
       constraint audits)
   * - 005
     - hold on extracted wires aimed at 12 ps
     - views
     - +1.7
     - 0
     - +13.2
     - 0
     - 0
     - 31,673
     - run ``base-004``: 17 checks pass, slack at SS +52.8 ps setup and at
       FF +8.2 ps hold; stopped by the kernel before DRC; run ``base-005``:
       LVS, DRC, routing, power and IR pass (VDD 1.39%, VSS
       1.04%); constraint audits
       (``clocks``, ``sdc``, ``constrained``, ``exceptions``) pass in
       ``base-006``
   * - 006
     - replay walker call-back (RTL after freeze)
     - views
     - +6.4
     - 0
     - +13.7
     - 0
     - 0
     - 32,299
     - runs ``base-007`` and ``base-009``: SIGNOFF PASS (28 checks, whole run), setup +23.3 ps
       at SS, hold +13.2 ps at FF, IR 1.71% / 1.10%
   * - 007
     - planned H-tree, experiment on the placement of run 006
     - global routing
     - -39.0
     - -211.9
     - -0.5
     - 0
     - not run
     - 32,659 (after the tree stage)
     - not run; the flow keeps its own tree
   * - 008
     - revision B ECO on run 006, fifth attempt
     - views
     - +3.1
     - 0
     - +11.9
     - 0
     - 0
     - 290 instances added or moved
     - run ``revb-007``: SIGNOFF PASS, 29 checks (setup +11.6 ps, hold
       +11.8 ps, IR 1.71% / 1.10%)
   * - 009
     - reset closure and replay fix (RTL after freeze), chains restitched
       after the tree
     - views
     - +25.3
     - 0
     - +13.9
     - 0
     - 0
     - 32,324
     - run ``base-011``: SIGNOFF PASS (28 checks, whole run), setup +28.5 ps
       at SS, hold +13.7 ps at FF, IR 1.46% / 1.29%
   * - 010
     - revision B ECO on run 009, seventh attempt (slew round)
     - views
     - +9.1
     - 0
     - +13.9
     - 0
     - 0
     - 287 instances added or moved
     - run ``revb-008``: SIGNOFF PASS (30 checks, whole run), setup
       +28.3 ps at SS, hold +13.7 ps at FF, IR 1.45% / 1.28%
   * - 011
     - release 1.0: clean rebuild of runs 009 and 010 from an empty stage
       cache
     - views
     - +25.3
     - 0
     - +13.9
     - 0
     - 0
     - 32,324
     - release runs of commit ``7646851`` from a fresh clone and an empty
       stage cache: SIGNOFF PASS on the base (30 checks) and on revision B
       (31 checks); own checks pass
   * - revb
     - revision B ECO on run 006, gate forms by polarity
     - views
     - +3.0
     - 0
     - +6.2
     - 0
     - 0
     - 353 instances added or moved
     - partial runs ``revb-002`` to ``revb-004`` passed every check that
       finished (constraint audits not finished); replaced by run 008
   * - revb
     - revision B ECO on run 005
     - views
     - +12.6
     - 0
     - +11.6
     - 0
     - 0
     - 422 instances added or moved
     - run ``revb-001``: 24 checks pass (frozen, equivalence, slack, DRC,
       LVS, IR and the rest), constraint audits not run
   * - 012
     - release 1.0 traced; fanout rule, tree at 40 ps, no setup margin at
       the tree
     - views
     - +4.6
     - 0
     - +14.3
     - 0
     - 0
     - 31,442
     - ``base-012a``: 22 checks pass, stopped before the constraint audits
       ended; 27.1 mW outside the macros, over the goal of 26.5 mW
   * - 012
     - tree at 45 ps
     - views
     - +6.7
     - 0
     - +14.6
     - 0
     - 0
     - 31,401
     - ``base-012``: SIGNOFF PASS, 29 checks, recorded; 26.3 mW outside
       the macros
   * - 013
     - revision B on the run 012 base
     - ECO
     - +15.1
     - 0
     - +6.0
     - 0
     - 0
     - 298 instances added or moved
     - ``revb-013``: SIGNOFF PASS, 30 checks, recorded; 26.3 mW outside
       the macros
   * - 014
     - release 1.1, fresh clone of ``7317918``, empty stage cache
     - views, ECO
     - +6.7
     - 0
     - +14.6
     - 0
     - 0
     - 31,401
     - release runs: base SIGNOFF PASS (30 checks), revision B SIGNOFF
       PASS (31 checks); 134.4 minutes in all
   * - 015
     - mended RTL, pin skew bound, released pins
     - views
     - +14.0
     - 0
     - +14.4
     - 0
     - 0
     - 31,553
     - ``base-015``: SIGNOFF PASS, 29 checks, recorded; 27.9 mW outside
       the macros
   * - 015
     - revision B on the run 015 base
     - ECO
     - +4.1
     - 0
     - +5.5
     - 0
     - 0
     - 308 instances added or moved
     - ``revb-015``: SIGNOFF PASS, 30 checks, recorded; 27.9 mW outside
       the macros
   * - 016
     - revision B on the run 015 base, with the ECO steps of run 016
     - ECO
     - +4.3
     - 0
     - +5.3
     - 0
     - 0
     - 291 instances added, none moved
     - ``revb-016``: SIGNOFF PASS, 30 checks, recorded; 27.9 mW outside
       the macros
   * - 017
     - replay fetcher mended, new base
     - views
     - +18.7
     - 0
     - +14.4
     - 0
     - 0
     - 31,769
     - ``base-017``: SIGNOFF PASS, 29 checks, recorded; 28.2 mW outside
       the macros
   * - 017
     - revision B on the run 017 base, with the ECO rules of run 017
     - ECO
     - +3.0
     - 0
     - +3.3
     - 0
     - 0
     - 262 instances added or moved
     - ``revb-017``: SIGNOFF PASS, 30 checks, recorded; 28.2 mW outside
       the macros
   * - 018
     - replay fetcher holds a chained line after a held output, new base
     - views
     - +14.3
     - 0
     - +14.4
     - 0
     - 0
     - 31,964
     - ``base-018``: SIGNOFF PASS, 29 checks, recorded; 28.0 mW outside
       the macros
   * - 018
     - revision B on the run 018 base, with the ECO rules of run 018
     - ECO
     - +3.0
     - 0
     - +7.1
     - 0
     - 0
     - 295 instances added or moved
     - ``revb-018``: SIGNOFF PASS, 30 checks, recorded; 28.0 mW outside
       the macros

Cell area includes the macros from run 002 on. Sign-off run ``base-004`` was
stopped by the kernel's out-of-memory killer after 22 minutes, while the
revision-B sign-off and a CI rehearsal ran beside it; its finished checks are
quoted above, and the layout checks that it had not reached were run again
alone as ``base-005``. Earlier, ``base-001`` was stopped the same way. A
sign-off run needs about 12 GB for its own process and must run alone. Sign-off runs are named by
their output folder under ``build/signoff`` (run 004: ``base-003``, run 005:
``base-004``, run 006: ``base-007`` and ``base-009``, revision B: ``revb-001``,
run 008: ``revb-007``, run 009: ``base-011``, run 010: ``revb-008``, run 012: ``base-012a`` and ``base-012``, run 013: ``revb-013``, run 014: ``base`` and ``revb`` in the clone's own build folder, run 015: ``base``, stopped once for the pins, ``base``, ``base-015`` and ``revb-015``, run 016: ``revb-016``, stopped on a layout that the proof had found not equivalent, then stopped after its slew check failed, and ``revb-016``, run 017: ``base-017`` and ``revb-017``, run 018: ``base-018`` and ``revb-018``). Run 007 gives
its figures at global routing without repair, so its WNS is not comparable
with the routed runs.
