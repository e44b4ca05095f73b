Run 011: release 1.0, clean rebuild and release runs
====================================================

Release 1.0 is commit ``7646851``. Both revisions passed the sign-off
command's release run there, from a fresh clone with an empty build folder
and an empty stage cache (section Release runs of commit ``7646851``). The
sections before it record the first clean rebuild and the first release run.

The first clean rebuild was made from a fresh clone of commit ``bc35b5a``
with an empty stage cache (``STAGE_CACHE`` pointed at a new folder) by one call of
``make signoff`` with eight threads. Its build part took 22.9 minutes: the
base from synthesis to GDS and views, revision B by ``make eco`` on the routed
base, its views, and both equivalence proofs of ``make eco-equiv``, which
ended with exit 0 and the verdict equivalent (the tools' notes, section Log
excerpts).

The call then stopped at the first sign-off run, which refuses to record
figures in a release run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The figures of revision B were therefore recorded first in a whole run of
its own (``revb-008``, below), and the release runs followed with
``SIGNOFF_FLAGS="--release -j 6"``.

Clean rebuild against the working build
---------------------------------------

Every stage of the clean rebuild has the same key as in the working build of
runs 009 and 010, except the views, whose key holds the thread count of the
call (four in the working build). The results agree byte for byte: both
revisions' DEF, netlist, LEF, timing models at every corner, constraints of
both modes, clock arrival files and pin order. The base GDS differs only in
the dates of its records, and KLayout's comparison of the two layouts finds
them equal.

First release run
-----------------

The clone was brought to commit ``37743a2`` (documents and the recorded
figures only, so every stage stayed up to date) and ``make signoff`` was
called again with ``SIGNOFF_FLAGS="--release -j 8"``. It ran both equivalence
proofs again (exit 0), then the base's release run, in 119 minutes::

    PASS  slack        36 of 36 items passed, 726 s
    PASS  equiv        6 of 6 items passed, 913 s
    PASS  ir           2 of 2 items passed, 3230 s
    PASS  gatesim      24 of 24 items passed, 3841 s
    PASS  drc          3 of 3 items passed, 4161 s
    PASS  mutants      2 of 2 items passed, 4311 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS loris_mbr-base: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of ``base-011`` (setup +28.5 ps at SS, hold +13.7 ps
at FF, 193.4 mW, IR 1.46% on VDD, 115,998 placed cells). The mutant score
differs with the bench: 90.0% of all mutants and 85.0% of the control
mutants, against 86.7% and 90.0% in ``base-011``, whose bench came before the
check of reads behind a low ``ARREADY``. Its draw leaves six survivors: the
five listed in the README and one in the core reset's drain timer
(``rtl/mbr_reset_ctrl.sv``, ``drain`` stuck at 1 in the timer's clear),
which no bench run can show, since none withholds a response for the
1,024 cycles of the drain limit. The release run of revision B
started next and was stopped unfinished at the end of its session. Run
``test=core_reset`` gained a phase with every response withheld through two
core resets (commit ``5571b02``), so both release runs were made again on
the new bench, below.

Release runs of commit ``7646851``
----------------------------------

A second fresh clone, of commit ``7646851``, with a build folder and a stage
cache that were both empty, was built and judged by one call::

    make signoff SIGNOFF_FLAGS="--release -j 8" THREADS=8 STAGE_CACHE=<empty folder>

Its build part (both revisions to GDS and views, both proofs of
``make eco-equiv``, both ending with exit 0) took 31.1 minutes, against 22.9
for the first clean rebuild, because the sign-off command's mutants check
ran beside it at four threads for a look ahead. Every result is byte for
byte equal to the working build's of runs 009 and 010, for both revisions:
the synthesised and final netlists, the final DEF, the LEF, the timing
models and SPEF, both modes' constraints, the clock arrival files and the
pin order.

The base's release run took 125.7 minutes::

    PASS  rtl          6 of 6 items passed, 1956 s
    PASS  ir           2 of 2 items passed, 2782 s
    PASS  routing      6 of 6 items passed, 4373 s
    PASS  gatesim      24 of 24 items passed, 4799 s
    PASS  drc          3 of 3 items passed, 5099 s
    PASS  mutants      2 of 2 items passed, 5270 s
    PASS  sdc          23 of 23 items passed, 7537 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS loris_mbr-base: 30 passed; not applicable: frozen, antenna, levels, faults

All 106 of its figures equal those of ``base-011`` but three that follow the
bench: branch coverage 98.3% (98.1%), the mutant score 90.0% of all mutants
(86.7%) and the simulation time. The control mutants score 90.0%. The draw
again holds the mutant in the drain timer that survived the first release
run (number 109, ``drain`` stuck at 1 in the timer's clear), and run
``test=core_reset`` now catches it. Five survive, the five that the README
lists with their reasons: two SRAM enables in test mode, ``frame_clear`` in a lane's close
decision, the drain term in the replay walkers' read choice and the issue
cycle of a walker's read after a call-back.

Revision B's release run took 95.8 minutes::

    PASS  frozen       6 of 6 items passed, 765 s
    PASS  equiv        6 of 6 items passed, 914 s
    PASS  slack        36 of 36 items passed, 983 s
    PASS  rtl          6 of 6 items passed, 3369 s
    PASS  gatesim      24 of 24 items passed, 4316 s
    PASS  drc          3 of 3 items passed, 4565 s
    PASS  mutants      2 of 2 items passed, 4711 s
    PASS  sdc          23 of 23 items passed, 5744 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS loris_mbr-revb: 31 passed; not applicable: antenna, levels, faults

All 111 of its figures equal those of ``revb-008`` but branch coverage
(98.3% against 98.1%) and the simulation time: setup +28.3 ps at SS, hold
+13.7 ps at FF, 193.4 mW, IR 1.45% on VDD, 116,200 placed cells, and 90.0%
of both draws of mutants. Its survivors are the same five as the base's.

The own checks (``make own-checks``) then passed on the clean build, in about
14 minutes with the ECO count: the floorplan check (utilization 62.3% after
placement, chains of 101 and 2,046 to 2,048 flops), the base's clock report
(``clk`` insertion 291.2 ps and skew 32.6 ps
at SS, 193.3 and 25.8 ps at FF), the SLVT share (17.7%), scan shift through
all 16 chains of both routed netlists with no error (revision B's chain 9
holds 2,067 flops), the four-state checks of the RTL and of both routed
netlists, all twelve bench runs of both revisions under the four-state
simulator, the hand-off check (both abstracts agree; every model of both
revisions within the port budgets) and the 29 self-tests of the own checks,
each seen to pass on a good input and to fail on a bad one. The ECO count
came last: 287 instances added or moved (273 added, 71 removed, 89 resized,
14 moved), against the limit of 300. The whole call took 266 minutes and
ended with exit 0.

Hand-off views
--------------

``make handoff-check`` passes on the views of both revisions. The two
abstracts agree in outline (272.862 x 183.33 um), in all 1,200 pin shapes
and in the obstructions. The abstract covers the whole outline on every
layer, so the obstruction comparison cannot see a change of internal
routing. The smallest margins of the slow models against the port budgets
(setup at the inputs, clock to output at the outputs, derated by 5% as
sign-off times them) are in the integration notes (section Port timing).
The AXI4 master's ``m_axi_arready`` has the least, +35.3 ps in both
revisions. The clock pin figures that the top needs:

.. list-table::
   :header-rows: 1

   * - Figure (ps, fF)
     - Base, SS
     - Base, FF
     - Revision B, SS
     - Revision B, FF
   * - ``clk`` tree latency in the model, min / max
     - 236.0 / 279.0
     - 157.2 / 189.2
     - 218.6 / 279.1
     - 150.8 / 189.4
   * - ``clk`` reference register arrival, early / late
     - 234.0 / 273.6
     - 158.2 / 183.8
     - 234.2 / 273.8
     - 158.1 / 184.3
   * - ``cfg_clk`` tree latency in the model, min / max
     - 283.1 / 297.2
     - 179.7 / 187.2
     - 283.1 / 297.2
     - 179.7 / 187.3
   * - ``clk`` pin capacitance
     - 2.955
     - 3.451
     - 2.955
     - 3.451

Against flat timing with the sign-off constraints, the slow model reads
inputs 5 to 11 ps better (the input driving cell is not in it) and outputs 9
to 20 ps worse (clock-path pessimism is not removed in it), on ten ports
compared.
