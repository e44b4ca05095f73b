Run 016: revision B within its limit on the base of run 015
===========================================================

On the base of run 015 the ECO added or moved 308 instances (298 added, 10
moved), 8 over the limit of 300. This run changed the ECO steps only. The
base layout, the patch and the revised netlist are those of run 015, and the
base's sign-off run ``base-015`` stands.

A clean build gave a different ECO
----------------------------------

From an empty build folder, ``make eco`` added or moved 757 instances. The
netlist stage ran right after placement and read the placer's scan chain
listing, while the routed base keeps the chains as the clock tree stage
restitched them. The update then rewired 28,706 pins. The stage now waits
for the base route and reads the restitched listing, and a clean build gives
the recorded ECO again. The runs of run 015 had been built after the base
route, so their figures stand.

Where the moves came from
-------------------------

We read the worst path after the update and routing, before the last setup
repair (setup -75.4 ps, 2,044 ends late). It runs from
``u_alloc.candidate[0][13]`` to lane 2's ``alloc_req`` through base cells only,
and two small base drivers on it had taken far new loads::

   base                                      fanout  cap   slew  delay
   remap32194/Y (A2O1A1Ixp33)                  2      1.2   44.6   20.7
   _139320_/Y (INVx1)                          2      1.1   19.9   15.2
   after the update and routing
   remap32194/Y (A2O1A1Ixp33)                  3      8.9  183.1   82.8
   _139320_/Y (INVx1)                          4     15.0  161.2   77.0

The new loads were a new AND2 52 um from ``remap32194`` and a new AND4 63 um
from ``_139320_``. The update places a new cell among all its pins, and
legalization with the base cells locked takes it further where rows are
full. The last repair then widened such base drivers, and in rows where
48,407 base cells abut their right neighbour the widened cells shifted.

Steps added
-----------

* Inverters absorbed. An added inverter that is the only reader of its
  driver's output goes, and the driver takes its inverting twin. A base
  driver takes a twin only where it is no wider. Eight inverters went (five
  behind new gates, three behind base gates). Six of the twins are small
  drives (``AOI332xp33``, ``NAND4xp75``, ``OAI221xp5``, ``OAI331xp33`` and
  two ``AOI331xp33``), which the flow keeps out of synthesis and repair to
  spare pin access. The router left no violation.
* Base cells back in place. The update builds ``_146543_`` anew under its
  own name, 34 um from its base place, which counted as a move in every
  attempt. It goes back to its base place, and the new cells that it drives
  follow it.
* New cells near late drivers. After routing, every new cell that loads a
  base driver on one of the 200 worst late paths from more than 3 um moves
  next to that driver, and the new cells are sized for their new wires with
  the base cells held. Two rounds took setup from -79.8 to -64.8 ps.
* Sizes in place. A base cell may take a larger size only where its row has
  room up to the next base cell or macro. A size that does not fit, or a
  shift that the repair's own legalization made, is taken back, and the cell
  is held in the next round. Three rounds took setup to +3.3 ps, with three
  sizes taken back and no cell moved.

The older last repair, which may move base cells, still follows, but it found
no late end.

Attempts
--------

Each row is a whole ECO on the base of run 015 with eight threads, counted by
``eco/count_changes.py`` against the base DEF, with the flow's own setup at
SS after routing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Added or moved
     - Setup (ps)
   * - Run 015 steps
     - 308 (298 added, 10 moved)
     - +4.1
   * - Update repair free to move new cells
     - 309 (298, 11)
     - +3.8
   * - New cells at the weighted median of their pins after the update
     - 310 (298, 12)
     - +3.6
   * - The same, weighted by driver strength as well
     - 319 (298, 21)
     - -7.1
   * - New cells moved by trial on placement estimates
     - 312 (298, 14)
     - +3.8
   * - Inverters absorbed
     - 304 (290, 14)
     - +3.6
   * - and new cells near late drivers
     - 294 (291, 3)
     - +2.5
   * - Inverters absorbed, base cells back in place, sizes in place, then
       the older repair from -35.3 ps
     - 328 (291, 37)
     - +1.9
   * - All four steps, shifts not taken back
     - 296 (291, 5)
     - +3.3
   * - All four steps, twins swapped by pin name
     - 291 (291, 0)
     - +3.3, proof failed
   * - All four steps, the put-back cell's loads left in place
     - 291 (291, 0)
     - +3.2, slew failed
   * - **All four steps**
     - **291 (291, 0)**
     - **+4.3**

Every attempt with inverters absorbed but the last swapped the twins by pin
name, which left two drivers with their old cells (below), so their layouts
were not equivalent to the revision and only their counts and slacks were
judged. The moves of placed new cells before routing worked on estimated wires
and gained nothing after routing. In the attempt with the weighted median, a
new gate on a late path moved away from its driver, and setup ended short.
In the attempt with the older repair after sizes in place, that repair
widened 37 cells whose rows had no room.

A proof and a sign-off run that failed
--------------------------------------

The first version of the inverter step swapped each driver for its twin in
place. The swap keeps pins by name, and ``AO331x1`` has an input ``C`` where
``AOI331xp33`` has ``C1``, so two such drivers kept their old cell while
their inverters went. The flow's figures gave no sign of it, and the layout
proof of ``make eco-equiv`` ended NOT-EQUIVALENT (exit 1) with a difference
at ``s_axil_rdata[7]``. A revision-B sign-off run started on that layout was
stopped. A twin whose pins are named otherwise is now built anew under the
driver's name and place, each input paired by its letter.

The next whole run of revision B failed one check, which the flow had printed
but not counted::

   FAIL  electrical   11 of 13 items passed, 370 s
           fail slew/func/SS: 3 pins over; worst eco42744/A 0.3747 ns (at most 0.32)

``_146543_`` (``NOR2xp33``), put back in its base place, was left 34 um from
the three new cells that it drives. The run was stopped, those loads now move
with the cell, and the route summary counts slew and capacitance violations.

Result
------

``make eco`` (commit ``7def700``) adds 291 cells and moves none: 291 against
the limit of 300. Of the added cells, 20 are the new flops, 39 inverters, 1
a hold buffer, and the rest gates of the new logic and of the counter. 72
base cells changed size or threshold in place, and 107 went. The flow's own
figures are +4.3 ps of setup at SS and +5.3 ps of hold at FF, with no router
violation and no slew or capacitance violation::

   inverters absorbed: 8
   base cells back in place: 1
   late drivers, round 0: 7 new cells moved, setup -66.51182556152344
   late drivers, round 1: 10 new cells moved, setup -64.78794860839844
   sizes in place, round 0: 2 taken back, setup -8.454902648925781
   sizes in place, round 1: 1 taken back, setup -4.955726623535156
   sizes in place, round 2: 0 taken back, setup 3.3306198120117188
   cells_added 291
   cells_moved 0
   added_or_moved 291

Both proofs of ``make eco-equiv`` end with exit 0 (equivalent, registers
free, mode replace), in about five minutes together.

Sign-off
--------

The whole run ``revb-016`` (eight cores, with ``--record``) ended with
SIGNOFF PASS in 50 minutes and recorded revision B's figures. Excerpts of its
log::

   PASS  frozen       6 of 6 items passed, 257 s
           note: clock_tree: frozen.except allows 20 changes
   PASS  electrical   13 of 13 items passed, 380 s
   PASS  slack        36 of 36 items passed, 386 s
   PASS  equiv        6 of 6 items passed, 416 s
   PASS  mutants      2 of 2 items passed, 2673 s
   figures: ... power_mw=191.91 period_ns=0.9009 setup_slack_ns=0.01516 hold_slack_ns=0.011315 ...
   SIGNOFF PASS loris_mbr-revb: 30 passed; not applicable: antenna, levels, faults, record

The mutants that survive are the six of run 015. The own checks (``make
own-checks``) passed on both revisions in 12.4 minutes, the 33 self-tests
among them, with revision B's clock report, SLVT share (10.6%), crossing
report and scan shift made on this layout.

.. list-table:: Revision B in runs 015 and 016
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 016
   * - Instances added or moved (limit 300)
     - 308 (298 added, 10 moved)
     - 291 (291 added, 0 moved)
   * - Setup at SS, hold at SS / FF (sign-off)
     - +13.4, +36.6 / +11.3 ps
     - +15.2, +36.6 / +11.3 ps
   * - Worst crossing slack, setup / hold at FF
     - +499.1 / +12.5 ps
     - +481.6 / +12.3 ps
   * - ``clk`` skew at SS / FF (own clock report)
     - 36.7 / 33.7 ps
     - 36.7 / 33.7 ps
   * - Placed cells
     - 106,627
     - 106,620
   * - Power, outside the macros
     - 191.9, 27.9 mW
     - 191.9, 27.9 mW

Not checked
-----------

* The base was not run again; its layout, views and sign-off run
  ``base-015`` are those of run 015.
* The new steps were tried on this base only. On another base the update's
  count and the room in the rows differ.
* No release call was made. A run of ``.ci/run`` from a fresh clone of
  commit ``8c03314`` with an empty ``HOME`` and an empty stage cache passed in
  21.4 minutes, and ``make eco`` in that clone wrote the same routed DEF as
  the build that ``revb-016`` judged; no other rebuild from a clean checkout
  was made.
