Run 012: repair trace of release 1.0 and the recovered base
============================================================

Release 1.0 placed 115,998 cells on 91,059 synthesized, 23,095 of them setup
repair buffers and rebuilt logic. We traced every cell that the layout steps
added to the stage that made it and to what it serves, fixed the causes in
one run, and judged it after placement and after the tree stage before
routing it.

Trace of release 1.0
--------------------

``make repair-trace`` reads the placement, tree and routed databases of one
run (``flow/trace_dump.tcl``) and attributes each added cell
(``scripts/repair_trace.py``). A setup buffer is followed back through the
added buffers and the port buffers to the net that synthesis made, which we
call its root, and out to the pins that the root finally reaches. It serves
the scan enable or the test mode if its root is one of those ports, resets if
the root is a reset port or a flop of the reset controller, a macro pin if
the root is a macro or half the pins are, a port path if a port is at either
end, the fanout of one net if the root reaches 32 pins or more, a long wire
if root and pins span 150 um or more, and a logic path otherwise. The trace
was run on the stage databases of the release build of commit ``7646851``.

.. list-table:: Setup repair buffers of release 1.0 by stage that made them
   :header-rows: 1

   * - Serves
     - Placement
     - Tree stage
     - Routing
     - All
   * - Scan enable and test mode
     - 4,929
     - 8,630
     - 0
     - 13,559
   * - Reset distribution
     - 46
     - 4
     - 0
     - 50
   * - Macro pin
     - 135
     - 55
     - 3
     - 193
   * - Port path
     - 30
     - 1
     - 0
     - 31
   * - Fanout of one net
     - 2,762
     - 498
     - 81
     - 3,341
   * - Long wire
     - 188
     - 46
     - 0
     - 234
   * - Logic path
     - 2,561
     - 442
     - 48
     - 3,051
   * - All
     - 10,651
     - 9,676
     - 132
     - 20,459

The 2,636 rebuilt cells all come from the tree stage's setup repair (2,378 on
logic paths, 223 on wide nets, 30 at macro pins). Of the 3,262 hold buffers,
1,564 pad port paths, 774 the SRAM inputs and 893 logic paths, about half of
each made at the tree stage and half on the routes.

One root holds two thirds of the setup buffers::

    13547 scan enable and test mode  PORT/scan_en  leaves 32712 (SE:32712)
       49 fanout of one net          _107842_/Y  leaves 749 (logic:749)
       44 reset distribution         u_reset_ctrl.armed$_DFFE_PP_/QN  leaves 577

The layout times ``scan_en`` in the functional mode with its 450 ps budget,
so that its tree is built and the shift paths get hold repair in the same
session. Nothing planned that tree. Timing-driven placement and then setup
repair buffered it piece by piece, 2.4 scan flops a buffer, and the scan
enable pins were the worst endpoints in most rounds of the tree stage's
repair (the tools' notes, section Log excerpts, give the rows):

.. list-table::
   :header-rows: 1

   * - Round
     - Buffers in
     - WNS (ps)
     - TNS (ns)
     - Ends missing
     - Worst end
   * - before repair
     - 0
     - -339.4
     - -118.8
     - 6,304
     - ``u_replay.walker_state[3][0]`` D
   * - fourth
     - 9,002
     - -34.1
     - -163.9
     - 9,897
     - ``clockgate$_168`` SE
   * - sixth
     - 12,071
     - -22.3
     - -122.5
     - 9,467
     - ``u_replay.tag_block[200][0]`` SE

The clock gates take their clock about 100 ps before the registers behind
them (204 ps against 310 ps at the tree stage), so the scan enable pins of
the gates are the latest of these ends.

The repair margins stack. The tree stage repaired setup to 10 ps, on top of
the 1 to 1.5% of the period (9 to 13 ps) that the repair adds for the wires
to come, and the global-route round to 5 ps. The flow ended at +25.3 ps and
sign-off at +28.5 ps, about 3% of the period more than the target needs.

Clock tree from 552 to 996 buffers
----------------------------------

The tree stage of run 006 (commit ``8e6f55c``) was built again from its
checkout with an empty stage cache and compared with that of run 009. The
tree builder took a leaf slew of its own in both, from the libraries and its
load ratio:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 009
   * - Leaf slew aim (tree builder's log)
     - 37.8 ps
     - 33.4 ps
   * - ``clk`` buffers
     - 552
     - 996
   * - Leaf buffers
     - 485
     - 872
   * - Leaves driving 24 pins
     - 125
     - 0
   * - Latency, skew at the tree
     - 259.7 to 281.5 ps, 21.9 ps
     - 268.4 to 296.5 ps, 28.2 ps

With the same libraries and settings, the aim fell by 4.4 ps between the two
netlists. The message names only the libraries and the load ratio, so the
part of the netlist that moved it is not known. At the lower aim no leaf
drives 24 pins, and the tree took 444 more buffers. ``make tree-probe`` ran
the tree stage's command alone on the placed base of release 1.0 at given
leaf slews:

.. list-table::
   :header-rows: 1

   * - Leaf slew
     - ``clk`` buffers
     - Latency (ps)
     - Skew (ps)
   * - builder's own, 33.4 ps
     - 996
     - 268.4 to 296.5
     - 28.2
   * - 38 ps
     - 635
     - 286.1 to 315.4
     - 29.4
   * - 40 ps
     - 695
     - 254.4 to 281.1
     - 26.7
   * - 42 ps
     - 617
     - 264.7 to 296.0
     - 31.2
   * - 45 ps
     - 447
     - 267.6 to 303.9
     - 36.2

The count does not fall evenly with the slew, since the builder also adds
buffers to balance the branches. 45 ps gave the fewest buffers but took the
tree past its 30 ps skew bound, which revision B's ECO widens further. We
chose 40 ps, the lowest latency and skew of the set.

The 2,529 more setup buffers of run 009 against run 006 also follow from the
trace. After the tree stage, run 006 had 11,822 buffers on the scan enable and
2,055 on logic paths, run 009 13,559 and 3,084. Its timing-driven placement
had put 4,929 buffers on the scan enable against 685.

Fixes
-----

All of these went into one run:

* Nets of more than 32 loads get a buffer tree planned before timing repair
  (a fanout limit of 32 in every layout session). The scan enable's tree is
  then placed by location and only sized for timing. The 32 follows the
  tree's own clusters of 24 sinks with some room.
* The clock tree aims at 40 ps at the register pins.
* Setup repair takes no margin of its own at the tree stage and 2 ps on global
  routes. The round on extracted wires keeps its 2 ps and its 12 ps hold aim.
* After setup repair at the tree stage, the cells on paths with slack are
  taken down in size and threshold. The step was taken back in this run,
  because the setup repair left only +2.9 ps.

The scan enable keeps its functional budget, and every port budget,
uncertainty and derate stays. We did not time the scan enable at the shift
rate in the layout, which would have built a slow tree, because the
specification gives the test ports a 450 ps budget in the functional mode.

Results before routing
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 012
   * - Setup WNS, TNS after placement (ps)
     - -295.1, -5,218
     - -82.3, -11,228
   * - Tree stage: ends missing setup before repair, WNS (ps)
     - 6,304, -339.4
     - 12,008, -120.0
   * - Tree stage repair: buffers inserted, removed
     - 12,212, 7,472
     - 10,572, 16,067
   * - ``clk`` buffers, latency and skew at the tree (ps)
     - 996, 268.4 to 296.5, 28.2
     - 593, 258.2 to 280.9, 22.6
   * - Cells after the tree stage (fill and taps apart)
     - 114,286
     - 102,828
   * - Setup WNS at SS, hold WNS at FF after the tree stage (ps)
     - +1.5, +5.8
     - +2.9, +6.0

Placement ends with more negative slack than before, since its buffers no
longer hide the scan enable's loads, and the tree stage's repair takes out
more buffers than it puts in.

Attempts that did worse
-----------------------

Each of these was judged at the tree stage or after routing and left out:

* The scan enable timed at the shift mode's budget of 5 ns, by an input delay
  of -4,099 ps in the layout's constraints. Hold then read that arrival as
  well and missed by 4,073 ps at the SRAM enables and 33,939 ends. It would
  also have moved a budget of the specification, so it was dropped for the
  fanout rule.
* Synthesis with the script's goal set to power: 88,592 synthesized cells against
  91,083, 1,725 clock gates against 1,907, but 112,211 cells after the tree
  stage, with 20,592 setup buffers. Placement started at a TNS of -515.6 ns.
* Synthesis with the script's goal set to area: 89,773 synthesized cells, 113,485
  after the tree stage, with 21,003 setup buffers.
* Hold repaired once, on global routes and extracted wires, with none at the
  tree stage: 4,010 hold buffers against 3,892, and 111,744 cells placed
  against 111,622 with taps.

After release 1.1 was built, two more changes were judged at the tree stage
on its placement, against movable cell area 18,907 um2 and setup at SS
+2.7 ps there:

* Placement and setup repair set to give slack beyond the target for area
  and power, in every layout session: 19,476 um2 and -0.1 ps.
* A fanout rule of 64 loads in place of 32, to halve the trees on logic
  nets: 18,747 um2 after placement against 18,982, but 19,205 um2 and
  +1.3 ps after the tree stage, whose setup repair then did more.

Both did worse and were left out.

Smaller gating groups would also have cut cells at synthesis
(at least 8 bits a gate: 84,513 cells), but with 3,781 clock gates against 1,907.
Each gate's clock pin toggles every cycle, so we did not route it.

First base and its power
------------------------

The base of these fixes, with the tree at 40 ps, placed 105,023 cells and
routed with +4.6 ps of setup at SS and +14.3 ps of hold at FF in the flow,
no overflow and no router DRC. Its whole sign-off run (``base-012a``) passed
22 checks, slack, power, IR drop, DRC, LVS, the gate-level simulations and
the mutants among them, and was stopped while the two constraint audits were
still running, once the power figure had shown the goal missed. Nothing was
recorded. The power check's own instance list gives 27.1 mW outside the
macros against 29.4 mW in release 1.0:

.. list-table:: Power outside the macros at the sustained workload (mW)
   :header-rows: 1

   * - Group of cells
     - Release 1.0
     - Tree at 40 ps
     - Tree at 45 ps
   * - Clock buffers
     - 11.95
     - 9.96
     - 8.91
   * - Clock gates
     - 3.54
     - 3.44
     - 3.73
   * - Flops
     - 10.01
     - 9.80
     - 9.79
   * - Other cells
     - 3.90
     - 3.91
     - 3.86
   * - All
     - 29.40
     - 27.11
     - 26.29

The clock buffers were still the largest group after the flops. Of their
9.96 mW, 6.4 mW is the switching of the tree's wires and sink pins and
3.5 mW their own internal power. Two changes of the tree were then routed:

* LVT buffers in place of SLVT, whose internal power per edge is 20 to 30%
  higher at the same size. The tree took 700 buffers against 593, with a
  latency of 295.9 to 326.0 ps against 258.2 to 280.9 ps, and the layout
  placed 105,040 cells. Its power was not measured, since the larger count
  takes back most of the gain per buffer.
* A leaf slew of 45 ps. The tree took 433 buffers, with a latency of 263.1
  to 290.3 ps and 27.2 ps of skew, and the layout placed 103,981 cells. The
  power check alone (``signoff run --only power``) gave 190.27 mW in all,
  163.97 mW of it in the macros, so 26.29 mW outside them. The flops took
  9.79 mW as at 40 ps, so the slower edge cost them nothing measurable.

The flow takes 45 ps. That layout is the base of the sign-off below.

Trace of the new base
---------------------

``make repair-trace`` on the layout with the tree at 45 ps:

.. list-table:: Added cells by what they serve, release 1.0 and run 012
   :header-rows: 1

   * - Serves
     - Setup buffers
     - Rebuilt logic
     - Hold buffers
   * - Scan enable and test mode
     - 13,559 / 2,130
     - 0 / 0
     - 10 / 5
   * - Reset distribution
     - 50 / 49
     - 0 / 0
     - 0 / 3
   * - Macro pin
     - 193 / 184
     - 30 / 7
     - 774 / 1,235
   * - Port path
     - 31 / 31
     - 0 / 0
     - 1,564 / 1,298
   * - Fanout of one net
     - 3,341 / 3,894
     - 223 / 127
     - 6 / 22
   * - Long wire
     - 234 / 214
     - 5 / 6
     - 15 / 21
   * - Logic path
     - 3,051 / 2,244
     - 2,378 / 1,191
     - 893 / 896
   * - All
     - 20,459 / 8,746
     - 2,636 / 1,331
     - 3,262 / 3,480

The scan enable keeps 2,119 buffers for its 32,712 pins, since its paths
still meet a 450 ps budget through the clock gates' early clock. The fanout
rule adds about 550 buffers on wide nets that repair left alone before, and
timing repair takes 800 fewer on logic paths. The hold buffers at the SRAM
inputs rose by 461, with the macros' clock arrival at SS the same as before
(257.9 to 279.1 ps against 258.6 to 278.2 ps) and the flow's 15 ps of extra
hold margin there unchanged. That rise was not traced further.

The same trace, made again on the working build of release 1.1 (commit
``7317918``), finds 9,903 of the 10,077 setup buffers and rebuilt cells with
45 ps or more of setup slack at their output on the extracted layout: 5,632
buffers made at placement, 2,741 at the tree stage and 215 on the routes,
and 1,315 rebuilt cells. 3,270 of the placement's buffers build the trees of
the fanout rule on logic nets, such as 56 buffers for one net of 1,081 loads.
Slack at a buffer's output says only that its paths have room, not that the
buffer can go: its driver would then take the load. A step that takes out
such buffers where the slack stays positive was not tried, and is the
largest source of cells that the trace leaves open.

Sign-off
--------

The whole sign-off run of the base with the tree at 45 ps (``base-012``,
eight cores, with ``--record``) ended with SIGNOFF PASS: 29 checks passed,
and frozen, antenna, levels, faults and record had nothing to judge on this
run, each with the command's reason. It wrote the base's row of
``runs/signoff.csv``. Before and after, on the sign-off figures of
``base-011`` (release 1.0) and ``base-012``, the own clock report and the
cell classes of each final DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs 009, 011)
     - Run 012
   * - Flops and latches
     - 30,805
     - 30,805
   * - Logic from synthesis
     - 54,721
     - 56,069
   * - Clock gates
     - 1,907
     - 1,907
   * - Clock buffers
     - 1,015
     - 451
   * - Tie cells
     - 60
     - 62
   * - Port buffers
     - 1,109
     - 1,109
   * - Setup repair buffers and rebuilt logic
     - 23,095
     - 10,077 (8,746 buffers, 1,331 rebuilt)
   * - Slew, load and fanout repair buffers
     - 24
     - 21
   * - Hold buffers
     - 3,262
     - 3,480
   * - Placed cells
     - 115,998
     - 103,981
   * - Cell area, macros included (um2)
     - 19,959.6
     - 19,035.9
   * - Power, all / macros (mW)
     - 193.37 / 163.97
     - 190.27 / 163.97
   * - Clock network, registers, other logic (mW)
     - 15.5, 10.0, 3.9
     - 12.65, 9.79, 3.86
   * - Power outside the macros (mW)
     - 29.4
     - 26.3
   * - Leakage, all cells (mW)
     - 3.4
     - 3.33
   * - Setup at SS; hold at SS and FF (ps)
     - +28.5; +32.7, +13.7
     - +27.7; +35.0, +14.2
   * - ``clk`` insertion and skew at SS (own clock report)
     - 291.2 ps, 32.6 ps
     - 281.6 ps, 28.2 ps
   * - ``clk`` insertion and skew at FF
     - 25.8 ps skew
     - 192.1 ps, 24.2 ps
   * - SLVT share
     - 17.7%
     - 8.7%
   * - Utilization after routing
     - 67.2%
     - 65.3%
   * - Static IR drop, VDD and VSS
     - 1.46%, 1.29%
     - 1.54%, 1.12%

The goal of at most 26.5 mW outside the macros is met with 0.2 mW in hand.
The goal of at most 100,000 placed cells is missed by 3,981: the scan enable
and the hold buffers, the two largest groups left, stay at their budgets and
margins, which this release does not move.
