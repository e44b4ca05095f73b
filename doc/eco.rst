Revision B ECO
==============

Revision B changes when a lane closes its open block and adds the
``EARLY_CLOSES`` counter. It is built as a functional ECO on the routed base
database. The base RTL and the flow scripts stay as they are, so that make
rebuilds the base layout, and the RTL change is kept as a patch
(``eco/revb.patch``) that make applies to a copy of the RTL.

RTL change
----------

The patch touches two files, and it is written so that the base's logic
cones keep their functions wherever the revision allows it. The netlist
update then finds those cones again and copies only the terms that are new.

* ``mbr_lane``: an append that fits its block, and for which a block was
  asked for in the cycle before, closes the block behind it
  (``early_close``). The entry is appended, the block's second half is
  queued as a write-back job with pads and the link, the new block becomes
  the tail, and the entry's fill is written as 0. A refused block leaves the
  block open, the entry is still appended and nothing is counted. The event
  is registered as ``early_close_event``.
* The request one cycle ahead asks for a block for an entry that will
  leave fewer than 3 free slots (``next_early_fill``: a fill of 10 or more
  before a masked entry, 12 or more before a full one). An entry that does
  not fit has a higher fill still, so this threshold takes the place of the
  base's fit test in the same expression, and the request adds no gate in
  series to the append loop. Behind an early close of the same list no
  block is asked for, whether the block was granted or not, so the grant
  never reaches ``alloc_req``. A refusal means that the pool is empty until the next frame
  (grants are taken in index order and the pool registers only change
  between frames), so the entry behind it is appended or dropped exactly as
  after a refused request. An entry that does not fit then waits one cycle
  for its request before it is dropped.
* The fill that the lookup ahead compares is the base's one. Only the
  registers that hold the fill (``view_fill`` and the cache entry) take the 0
  of a granted early close. The two fill values that they load in the base
  (``new_fill`` and ``next_fill``) carry ``(* keep *)``, so that synthesis
  builds them as in the base and puts the 0 behind them. Without the
  attribute it folded the 0 into the select lines of the fill multiplexers,
  and the update had to copy those.
* ``mbr_regs``: a fourth counter in the existing counter loop takes the
  lanes' events (0 to 4 a cycle). Its read value is ORed into the read data
  behind the base read select, which reads ``0x02C`` as 0, so that the read
  paths of the other registers stay as they are. The base read data
  (``base_value``) carries ``(* keep *)``, so that synthesis puts the OR
  behind it instead of into the base read multiplexers.

The testbench knows revision B under ``+revb``. All twelve runs of the bench
list pass on the patched RTL with ``+revb`` in the sign-off run ``revb-007``
and again after the held count reads were added to the backpressure run. The
workload, full, exhaustion and evictions runs failed on the fourth
attempt's patched RTL without ``+revb``, which shows that the bench sees the
change; that check was not repeated on the present patch.

ECO steps
---------

``make eco`` runs these steps, each as a stage of its own in
``build/flow/revb``:

#. The RTL is copied and patched (``build/flow/revb/rtl``).
#. Synthesis runs once more on the base RTL to write its operator choices,
   and the stage checks that the netlist comes out exactly as the base one.
   The patched RTL is then synthesized along these choices, so that most
   operators are built as in the base.
#. ``eco/base_ungated.py`` lists the register words that have no clock gate
   in the base netlist, and the revised synthesis gives them none either.
   Without this list synthesis gated the 3,072 replay tag flops that the base
   keeps with multiplexers, which would have needed 192 new gates and
   clock-tree branches.
#. ``eco/graft_gates.py`` gives the new netlist the base's register names and
   clock gate names, and gives any register group that synthesis left
   ungated the base's gate back, with its enable and data cones. Every
   register outside the lanes and the register file also takes its data
   cone from the base netlist, because the revision changes no logic there.
#. ``eco/revb_netlist.tcl`` swaps in the scan flops as the base floorplan
   stage does, and stitches every chain in the base order. Each new flop goes
   right behind the base flop with the most similar name. The listing is
   written to ``reports/scan_chains.txt``.
#. ``eco/counter_cells.py`` replaces the synthesized next-state logic of the
   new counter (see the fifth attempt) with cells of its own and gives the 20
   new flops the ``SDFHx3`` size. It checks the new cells against the
   counter's arithmetic on 2,048 counts, saturation among them, and every
   register input of the design against the netlist before it on random
   words, and stops on any difference. Its self-test
   (``tests/check_scripts.py``) runs it on a committed extract of the
   counter logic, once as it is and once with one bit wired to the wrong
   sum, which it must refuse.
#. ``eco/revb_eco.tcl`` reads ``build/flow/base/5_route.odb`` and takes out
   the fill. A trial of the netlist update lists the cells that it would
   add and is taken back. ``eco/polarity.py`` then gives each new gate the
   form (the gate itself, its dual cell with inverted inputs and output, or
   an inverting twin) that needs the fewest inverters, and checks by
   simulation that every register, macro and port input keeps its signal.
   The counter's own cells keep their forms, and a new gate that drives 16
   or more pins takes its x2 size. A trial update of that answer shows the
   inverters that the update still adds where the step took a kept net for
   a polarity; the step runs again without trusting those, four times in
   all, and the answer whose trial adds the fewest cells is kept.
#. Every base cell is locked while the routed design takes on the rewritten
   netlist, so that legalization places only the new cells. The update is
   timed on extracted wires. Repair of the new cells only sizes them and
   swaps pins and thresholds: it adds no buffer for setup, moves no cell,
   copies no gate and rebuilds no cone of logic.
#. An inverter that the update added as the only reader of its driver's
   output goes, and the driver takes its inverting twin (AND2 and NAND2,
   AO21 and AOI21, and so on), small drives included. A base driver takes
   a twin only where it is no wider, so that it keeps its place, and no
   driver takes a twin that drives less strongly than the inverter, whose
   loads it takes over. A twin
   whose input pins are named otherwise (``AO331`` has ``C`` where
   ``AOI331`` has ``C1``) is built anew under the driver's name and place,
   since a swap keeps pins by name. A base cell that the update built anew
   under its own name goes back to its base place, and the new cells that
   it drives follow it. A base name that the update gave to another cell in
   another place is a new gate, counted as moved in any case, and is placed
   and sized like the new cells from here on.
#. The paths that are still late are mended by a second setup repair that
   may change base cells too, but only by threshold swaps, which keep every
   width, with a margin of 20 ps on the estimated wires. That margin covers
   the difference to extraction, which was 18 ps at a margin of 2 ps.
#. A new flop that the update hung on a clock net that feeds leaf buffers
   moves below the nearest of those buffers, which carries the same clock,
   and on down until its net feeds no further clock buffer, so that it sits
   at leaf level like the base flops.
#. Every tie cell that the netlist update added for a pin that turned
   constant is removed, and the pin takes the net of the nearest base tie
   cell of the same kind.
#. The new scan flops are moved from the ``scan_en`` port to the scan enable
   net of the base flop before them in the chain. Fill goes back and the
   changed nets are routed in detail. Hold is checked on extracted wires,
   and only ends that miss get a hold cell. Ends that miss setup on
   extracted wires get threshold swaps alone (margin 3 ps), which leave the
   wires as routed.
#. For the 200 worst late ends, each new cell that loads a base driver on
   the path from more than 3 um moves next to that driver, or to the middle
   of all such drivers where it loads several. A base cell of the path that
   a new cell drives from more than 3 um counts among them. The new cells
   are sized for their new wires with the base cells held. The
   changed nets are routed and extracted again, in two rounds at most.
#. A base cell on a late path may then take a larger size only where its
   row has room up to the next base cell or macro, and new cells there give
   way. A size that does not fit, or a shift made by the repair's own
   legalization, is taken back and the cell is held in the next round, so
   that no base cell moves. Ends that still miss after that take larger
   sizes that may shift base cells, and the changed nets are routed again.
#. The finishing stage runs on the ECO database as it does for the base.
#. ``eco/count_changes.py`` compares the base and ECO DEF files and lists
   every added, removed, resized and moved instance in
   ``reports/eco_changes.txt``. Fill and decap cells are not counted. It fails
   when more than 300 instances are added or moved, and it runs last, so
   that all views are written even then.

Equivalence
-----------

``make eco-equiv`` proves revision B in two steps with the project's
equivalence job:

#. The revised synthesis (``1_synth.v``) against the patched RTL, hinted by
   its own synthesis stages, as the base job does.
#. The ECO netlist (``5_route.v``) against the revised synthesis, with
   ``scan_en`` and ``test_mode`` held at 0 and the scan outputs taken off
   both sides, hinted by the stages of both the base and the revised
   synthesis, with a budget of 3,600 s.

Both ended with exit 0 (equivalent, registers free, mode replace) for the
final run of the fourth attempt and for run u of the fifth, where they took
about one and four minutes (``build/equiv/revb-synth`` and
``build/equiv/revb-layout``). ``6_final.v``
is the same file as ``5_route.v``. A single proof of the ECO netlist against
the RTL had ended twice without a verdict in the second attempt (1,751
registers and clock gates without a partner), so the revised synthesis
serves as the step between them.

Results
-------

The first attempt ran on the first routed base database, the second on the
base as rebuilt after RTL freeze. The third ran on the base as rebuilt with
the present hold margins (setup +1.7 ps, hold +32.4 ps at SS and +13.2 ps at
FF, no DRC). Counts come from ``reports/eco_changes.txt`` and slacks from
``reports/5_route.summary``, on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - First, repair
     - Second, final
     - Third, setup buffers
     - Third, final
   * - Cells added
     - 486
     - 516
     - 518
     - 416
   * - Cells removed
     - 121
     - 99
     - 119
     - 119
   * - Cells resized
     - 1,368
     - 0
     - 0
     - 35
   * - Cells moved
     - 661
     - 0
     - 0
     - 6
   * - Added or moved (limit 300)
     - 1,147
     - 516
     - 518
     - 422
   * - Router DRC
     - 0
     - 0
     - 0
     - 0
   * - Setup WNS, SS (ps)
     - -6.8
     - 3.3
     - 1.0
     - 12.6
   * - Hold WNS, SS (ps)
     - -42.9
     - 13.9
     - 32.1
     - 32.2
   * - Hold WNS, FF (ps)
     - -18.5
     - 2.2
     - 11.5
     - 11.6

Without repair the first attempt had added or moved 528 cells and missed
setup by 467.7 ps. In the second attempt sizing alone gave 362 cells and
missed setup by 59.1 ps. The setup WNS at FF of the final run of the third
attempt is +179.8 ps. Its change is made of these parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Second
     - Third
   * - Gates of the revised netlist
     - 219
     - 252
   * - New flops (16 counter, 4 event)
     - 20
     - 20
   * - Inverters from the netlist step
     - 89
     - 124
   * - Tie cells from the netlist step
     - 12
     - 0
   * - Buffers for slew and capacitance
     - 13
     - 20
   * - Buffers for setup
     - 161
     - 0
   * - Hold cells
     - 2
     - 0
   * - Base cells moved
     - 0
     - 6

In the final run the netlist step gave 1,273 of the 132,133 inputs of
registers, macros and output ports another signal, took 252 gates from the
revised netlist, and of the 116,303 base cells removed 119 and added 421,
25 of which were the tie cells that a later step replaces.

All 20 new flops hang on existing leaf buffers of the clock tree, and no
clock gate or clock buffer is added. They join chain 7, behind the flops of
the other counters and the lanes' ``evict_event`` flops.

The steps of the third attempt, each on the same ECO flow:

.. list-table::
   :header-rows: 1

   * - Change
     - Added or moved
     - Setup WNS, SS (ps)
   * - Early close decided from registered state, own fill for the request
     - 619
     - -4.0
   * - Base request and fill compare kept, read value ORed behind the base
       read select
     - 584
     - 0.9
   * - Grant kept off ``alloc_req``, new tie cells replaced by base tie nets
     - 518
     - 1.0
   * - No buffers in setup repair
     - 416
     - -49.9
   * - Threshold swaps of base cells, margin 2 ps
     - 420
     - -16.0
   * - Threshold swaps of base cells, margin 20 ps
     - 422
     - 12.6

The first two rows ran on the base before the last hold-margin change, the
others on the present base. Setup repair with buffers had started from
-272.9 ps at ``alloc_req`` in the second attempt and from -43.5 ps (at
``job_tail``) in the third. The second setup repair with threshold swaps
closed the rest without a single added cell. Loading the new counter in
every cycle, without its enable, was tried on top of the final change and
taken back: synthesis rebuilt more of the counter loop, and the count rose to
472 with setup at -3.4 ps.

Fourth attempt, on the rebuilt base
-----------------------------------

The base was rebuilt before this attempt (setup +6.4 ps, hold +31.1 ps at
SS and +13.7 ps at FF, no DRC, in ``build/flow/base/reports/5_route.summary``).
On this base the unchanged ECO flow gives a larger change than on the old
one. A trial of the netlist update alone on ``build/flow/base/5_route.odb``
with the flow's ``2_eco.v`` brought 348 gates, 119 inverters, 20 flops and
55 tie cells.

Where the inverters come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The update pairs the nets of the new netlist with nets of the layout by
function. Where a new gate reads a signal whose inverse is the only form that
the layout drives, it inserts an inverter. We traced every inverter of the
trial to its driver and its readers:

.. list-table::
   :header-rows: 1

   * - Driver of the inverter's input
     - Readers
     - Inverters
   * - Base cell
     - New gates
     - 52
   * - Base flop (``QN`` only, no inverter in the base)
     - New gates
     - 4
   * - New flop (``SDFHx1`` has ``QN`` only)
     - New gates
     - 18
   * - New gate
     - New gates
     - 23
   * - New gate
     - Base cells
     - 22

Synthesis maps the new cones without knowing which polarity of a signal the
routed layout already has, and the layout's repair has rebuilt some of the
base cones since (``remap`` cells). For 49 of the 56 inverters behind a base
driver, a simulation of the base found no net of the needed polarity, so
the fix has to change the new gates rather than the matching.

We also found that 77 of the added cells rebuilt part of the replay tag
compare in front of ``u_replay.fetch_hit``, whose function the revision does
not change. The update rebuilds such cones when the new netlist reaches the
same function through another structure.

Changes
~~~~~~~

* ``eco/graft_gates.py`` gives every register outside the lanes and the
  register file its data cone from the base netlist. The update then finds
  these cones cell by cell, and the rebuilt replay logic is gone.
* ``eco/polarity.py``, called from the netlist hook, works on a trial of the
  update that is taken back. Each gate that the update would add may take
  its dual cell with all inputs and the output inverted (``AO32`` as
  ``OA33`` with ``B3`` on ``B2``, ``AND4`` as ``OR4``), its inverting twin,
  or the twin of its dual. The forms are chosen by annealing over the count
  of signals that are read in a polarity that nothing drives. The real
  update then takes the rewritten netlist.
* Ends that still miss setup on extracted wires get threshold swaps after
  routing. The margin of 20 ps on estimated wires had left one end 6.0 ps
  short on the rebuilt base.
* The patch keeps ``new_fill`` and ``next_fill`` (see RTL change), which
  took the gates of the revised netlist from 239 to 188.

The first version of the polarity step let a kept net stand in for a
polarity wherever random simulation gave it the same values. That is not a
proof. The layout proof ended without a verdict (exit 2), and a proof of the
rewritten netlist against its input named a difference under a guessed
pairing at ``u_regs.counter_value[3][3]`` and ``[4]``, behind a gate that the
step had changed. Random words can miss a difference that needs many bits at
once, such as the counter's saturation term (13 bits at 1). The step now only
writes inverters, and the update's solver drops those for which the layout
has a net. The rewritten netlist of the same trial then proved equal to its
input (exit 0).

Results
~~~~~~~

Counts come from ``reports/eco_count.txt`` and ``reports/eco_changes.txt``,
slacks from ``reports/5_route.summary``, all in ``build/flow/revb``. Each
column adds one change to the one before. The first is the flow as it was,
run on the rebuilt base, and the second had no setup swaps after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow before
     - Base cones outside the change
     - Gate forms, late swaps
     - Kept fill values
   * - Gates of the revised netlist
     - 326
     - 254
     - 239
     - 188
   * - New flops
     - 20
     - 20
     - 20
     - 20
   * - Inverters from the update
     - 107
     - 110
     - 68
     - 68
   * - Buffers and rebuilt cells from repair
     - 72
     - 27
     - 52
     - 61
   * - Cells added
     - 525
     - 411
     - 379
     - 337
   * - Cells removed
     - 159
     - 134
     - 110
     - 85
   * - Cells resized
     - 159
     - 134
     - 88
     - 126
   * - Cells moved
     - 21
     - 18
     - 19
     - 16
   * - Added or moved (limit 300)
     - 546
     - 429
     - 398
     - 353
   * - Router DRC
     - 0
     - 0
     - 0
     - 0
   * - Setup WNS, SS (ps)
     - -21.9
     - -4.8
     - 7.3
     - 3.0
   * - Setup TNS, SS (ps)
     - -68.6
     - -14.8
     - 0.0
     - 0.0
   * - Hold WNS, SS (ps)
     - 31.1
     - 31.1
     - 31.1
     - 31.1
   * - Setup WNS, FF (ps)
     - 174.2
     - 174.0
     - 173.7
     - 174.1
   * - Hold WNS, FF (ps)
     - 6.2
     - 6.0
     - 9.7
     - 6.2

Both proofs of ``make eco-equiv`` ended with exit 0 for the last three
columns. In the last run the polarity step found 242 new gates, cut the
inverters that they need from 103 to 52 by its own count, and gave 100
gates another form. Threshold swaps after routing changed 30 cells and took
setup at SS from -1.7 ps to +3.0 ps. The repair cells of the last run are
19 buffers for slew and capacitance, 3 buffers for setup and 39 cells of
rebuilt cones.

The update does not respond smoothly to these settings, and the following
were tried on top of the last column and left out:

.. list-table::
   :header-rows: 1

   * - Try
     - Added or moved
   * - No rebuilt cones in repair (``-skip_remap``)
     - 363
   * - ``base_value`` kept too
     - 380
   * - ``next_append_req`` and ``base_value`` kept too
     - 435
   * - ``close_block`` and ``first_touch`` kept too
     - 414

Fifth attempt
-------------

This attempt ran on the same base as the fourth (``build/flow/base``, setup
+6.4 ps at SS, hold +13.7 ps at FF). Of the 353 cells of the fourth, the
counter with its read path took 106 gates and inverters besides its 16
flops, and the four lanes 202 cells, 59 of them buffers and rebuilt cones
from repair.

The counter cell by cell
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis builds the new counter as the other three, with a load enable.
On flops that have only ``QN`` every held bit then needs an inverter and a
multiplexer. ``eco/counter_cells.py`` takes out the 61 to 63 cells of that
logic and writes 52 cells without an enable, since an idle cycle adds 0:

* The low three bits add the four events with three full adders. ``FAx1``
  has inverted outputs, so a full adder of inverted inputs (the flops'
  ``QN``) gives true outputs; two inverters turn polarity between the
  adders, and one gives bit 1 its true sum.
* The upper thirteen bits form their increment from the count alone: an OR
  chain on ``QN`` gives, for each bit, "not all lower upper bits are ones",
  and an XNOR a bit gives the inverted incremented bit. An ``AOI221`` a bit
  then picks the held bit (no carry from the low part), the increment (a
  carry) or 1 (a carry with all upper bits at one), and 0 under the clear.
  The events thus reach the flops through about seven gates. A first version
  with the carry rippling through the upper bits missed setup by 668 ps on
  estimated wires before repair.
* Bits 0 to 3 take an ``OA21`` of their sum, the overflow and the clear.

The clear of the old logic is found by simulation (a net from outside it
under which every next-state bit is 0, and its inverse), so that the new
cells read the same nets. The counter and event flops take ``SDFHx3``, which
removed the slew buffers that the update had put on their outputs.

Results
~~~~~~~

Each run starts from the same base and differs from the one named by the
change given; counts are from ``reports/eco_count.txt`` and flow slacks from
``reports/5_route.summary`` of each run's folder. Runs that were not kept
were made in folders of their own beside ``build/flow/revb`` (``make eco
ECO_VARIANT=...``), with scripts outside the repository.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Added or moved
     - Setup SS (ps)
   * - a
     - fourth attempt's final column
     - 353
     - +3.0
   * - b
     - a, with the counter cell by cell (carry rippling), x2 drivers
     - 349
     - not recorded
   * - c
     - b, with the counter's upper part formed from the count alone
     - 356
     - +0.5
   * - d
     - c, no rebuilt cones in the update's repair (``-skip_remap``)
     - 337
     - +4.3
   * - e
     - d, the counter's cells left out of the polarity step
     - 338
     - +6.2
   * - f
     - e, footprint match in the update's repair too
     - 338 (same layout as e)
     - +6.2
   * - g
     - e, ``base_value`` kept and ``SDFHx3`` for the new flops
     - 317
     - +2.8
   * - h
     - g, base cells locked in the first setup repair
     - 306
     - -28.2
   * - i
     - g, with base cells locked and then free in two setup repairs
     - 317 (same layout as g)
     - +2.8
   * - j
     - g, the fill's 0 put into ``new_fill`` instead of the two registers
     - 298
     - -74.9
   * - k
     - j, the polarity step trusting no kept net
     - 299
     - -71.0
   * - l
     - g, the polarity step trusting no kept net
     - 326
     - -0.6
   * - m
     - g, the update's repair limited to sizing, pin swaps and threshold
       swaps
     - 314
     - -1.3
   * - n
     - g, three trial updates, each telling the polarity step which kept
       nets it had wrongly trusted
     - 302
     - -18.9
   * - o
     - n, setup margin of 40 ps in the first setup repair
     - 314
     - -13.5
   * - p
     - n, the gates ahead of ``alloc_req`` and ``job_count`` keeping their
       synthesized forms
     - 342
     - -0.3
   * - q
     - g, the request ahead written with the threshold in place of the fit
       test
     - 316
     - -0.5
   * - r
     - q, the update's repair limited as in m
     - 314
     - -1.5
   * - s
     - q, setup margin of 20 ps in the update
     - 325
     - -0.3
   * - t
     - q, trial updates as in n
     - 288
     - -11.5
   * - u
     - t, larger sizes after routing for the ends that threshold swaps
       leave
     - **290**
     - **+3.1**

Run u is the ECO of ``make eco``: 283 cells added, 94 removed, 120 resized
and 7 moved (290 against the limit of 300); no router DRC, setup +3.1 ps at
SS, hold +30.1 ps at SS and +11.9 ps at FF. The added cells are the 20 new
flops; 84 in the register file (48 under the counter's own names, 17
inverters, among them the counter's that the update wrote under its own
names, and 19 gates of the read path and its select); and 179 in the lanes
(138 gates, 28 inverters, 6 buffers for slew and 7 for setup). Run g had
been the ECO before (317).

The lane of run q's patch was proved sequentially equal to the lane of run
g's patch with Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct`` on the
two patched ``mbr_lane`` modules, the lane-buffer wrapper as a black box):
8,290 of 8,290 equivalence points proved. The same script with the masked
threshold changed from 10 to 11 left one point unproved. This check was run
by hand and is not part of the flow; the flow's own proofs and the bench
cover the patch as committed.

What the runs show:

* Run j saves 19 cells by letting ``new_fill`` carry the 0, which makes the
  zero of ``view_fill`` and of the cache entry one gate. It puts the block
  grant on the path into ``alloc_req`` (through ``next_fill`` and the
  request ahead, where it is masked, but static timing sees the path) and
  misses setup by 75 ps. The patch keeps the two zeros.
* The update does not respond smoothly: the same change can move the count
  by 10 to 25 cells in either direction (runs l and n against g), because
  the update's repair and matching start from different placements of the
  new gates.
* The worst path of runs a to p is the base append loop, from the
  allocator's candidates through the lanes' request ahead to ``alloc_req``,
  where the previous patch added one gate in series (an ``AO32``). Each run
  that saved cells in the lanes lost slack there, and run g closed it by
  upsizing 13 base cells, which then moved. The request written with the
  threshold in the fit test's place (run q) took that gate out of the loop.
* A polarity step that trusts kept nets found by random words writes a gate
  and an inverter where the inverting twin alone would do, since a net of
  the base can look equal to a new function whose difference needs many
  bits at once. Trial updates that hand their inverters back to the step
  (runs n and t) saved 14 to 28 cells. On run q's patch the ends that they
  left short after routing (-11.5 ps at lane clock-gate enables and lane 3's
  ``alloc_req`` and job registers) took larger sizes in a last routed step
  (run u), which moved 2 more cells.

Sixth attempt, on the base of run 009
-------------------------------------

The base was rebuilt with the reset closure, the replay walker fix and the
scan chains restitched after the clock tree (run 009). The patch changed only
where the base change required it: the read view of the register file is
now keyed on ``drain`` instead of ``core_rst``, in the base read select and
in the new counter's read. Counts are from ``reports/eco_count.txt``, slacks
from ``reports/5_route.summary`` (SS setup, FF hold).

The first runs went on a base whose restitch had moved a logic inverter at
some chain ends (found by sign-off run ``base-010``, see run 009). Their
layouts are void, and they are listed because they decided the flow:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Added or moved
   * - 1
     - fifth attempt's flow on a base with the first reset change only
     - 294 (283 added, 11 moved)
   * - 2
     - same flow with the replay fix in the base
     - 342 (326 added, 16 moved)
   * - 3
     - the update timed on extracted wires
     - 332 (326 added, 6 moved)
   * - 4
     - a last slew repair in the base's route stage
     - no change: the base had no slew miss left
   * - 5
     - repair outside the update with unchanged nets held
     - 2,815: the repair worked on the whole design; dropped
   * - 6
     - base nets that the update's slew repair buffered, held in a second
       update
     - 332: none qualified, since every such net had gained a load of a new
       gate
   * - 7
     - lane and register-file registers whose data input carries the same
       random words as the base's take the base cone
     - 312 (299 added, 13 moved)
   * - 8
     - 7, and internal nets of the changed cones that equal a base net read
       it
     - 402; dropped
   * - 9
     - 7, with only words of at least 64 ones and zeros compared
     - 351; dropped
   * - 10
     - 7, and the update's setup repair by sizes and swaps only
     - 300 (292 added, 8 moved)

Run 10's layout proof ended without a verdict, which showed that the random
words of run 7 were not enough. On the corrected base:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Added or moved
     - Setup, hold (ps)
   * - 11
     - run 10's flow, the random words drawn with ones at several rates
     - 357 (327 added, 30 moved); layout proof without a verdict, and a
       register-by-register proof found 30 next-state bits that differ
       (``view_fill``, ``job_count``): the lane registers' grafting was
       dropped
     - +4.9
   * - 12
     - the fifth attempt's grafting, the update timed on extracted wires and
       its setup repair by sizes and swaps only
     - 305 (294 added, 11 moved); both proofs exit 0
     - +10.1, +13.9
   * - 13
     - 12, and a fourth polarity round
     - **303 (289 added, 14 moved)**
     - **+6.5, +13.9**
   * - 14
     - 13, and a fifth polarity round
     - 306 (291 added, 15 moved)
     - +11.5, +13.9
   * - 15
     - 13, and setup repair of the update within each cell's footprint
     - 303, the same layout: the 14 moved cells do not come from sizing
     -
   * - 16
     - 13, and ``SDFHx4`` for the new flops
     - 516 (205 moved by the larger flops)
     - +9.4

Run 13 was the ECO of ``make eco`` until the seventh attempt: 289 cells
added, 71 removed, 94 resized and 14 moved, no router DRC. Of the added
cells, 147 are new gates of the revised cones, 51 inverters where a new gate
reads the inverse of a kept net, 48 counter cells, 20 new flops, 24 slew
buffers and 4 others. Ten of the 24 slew buffers sit on base nets that gained
a load of a new gate (weak base inverters and full-adder outputs), six on the
new counter's outputs and the rest on new gates' outputs. The base synthesis
after the RTL change maps the lanes differently (1,080 more cells in all),
and the revised synthesis lands on fewer of the base's cells: run 2 against
run 1 added 38 more cells next to lane registers and 15 more next to
register-file registers.

Seventh attempt, a slew round
-----------------------------

In run 13 the update's slew repair added 22 buffers on 20 nets, and they
counted against the limit like any other cell. We read each one back to its
net. Eight sat on six of the new counter flops (``SDFHx3`` in the regular
threshold, driving three or four loads over 33 to 90 um), nine on weak
inverters (``INVxp33`` to ``INVx2``) that gained a load or a longer wire,
three on full adders and two on gates that the update had copied. Most of these drivers have a stronger cell of
the same footprint, a larger drive or a faster threshold, which keeps the
cell in its place and needs no new one.

The update therefore starts with a slew round. A trial update runs in full
and lists the drivers that its slew repair buffered, each driver takes the
strongest cell of its own function and footprint, and the trial is taken
back. Base drivers are resized in the layout and new ones in the netlist
(``eco/slew_sizes.py``), and the update then runs as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Added or moved
     - Setup, hold (ps)
   * - 13
     - sixth attempt, repeated on the rebuilt machine
     - 303 (289 added, 14 moved)
     - +6.5, +13.9
   * - 17
     - 13, and the slew round (18 drivers: 11 sized in the layout, 7 in
       the netlist)
     - **287 (273 added, 14 moved)**
     - **+9.1, +13.9**

Run 17 is the ECO of ``make eco``: 273 cells added, 71 removed, 89 resized
and 14 moved, with no router DRC. The slew repair of the update now adds 6
buffers on 6 nets, where no cell of the driver's footprint was strong enough
(the full adders have a single size). Run 13 repeated the same count and
slacks as on the first machine, so the flow repeats exactly at eight threads.

Eighth attempt, on the recovered base
-------------------------------------

Release 1.1 rebuilt the base with a fanout rule of 32 loads and a clock tree
at a leaf slew of 45 ps (runs 012 and 013). On its first version the
unchanged update added or moved 303 instances. Two fanout buffers sat on
nets that the patch took past the base's fanout rule, and three of the eight
slew buffers on nets of 32 data pins driven by cells that the update had
made, whose strongest twin of the same width was not strong enough.

* The ECO session lifts the fanout rule, which serves the base's placement
  alone.
* A new driver that the slew round's trial buffers may take a wider cell in
  the netlist, where it has no place yet. Base drivers keep their width.

.. list-table::
   :header-rows: 1

   * - Base
     - Change
     - Added or moved
     - Setup, hold (ps)
   * - tree at 40 ps
     - seventh attempt unchanged
     - 303 (282 added, 21 moved)
     - not judged
   * - tree at 40 ps
     - fanout rule lifted
     - 301 (280 added, 21 moved)
     - not judged
   * - tree at 40 ps
     - and wider new drivers (21 drivers: 11 sized in the layout, 10 in the
       netlist)
     - 298 (277 added, 21 moved)
     - +3.0, +9.6
   * - tree at 45 ps
     - the same
     - **298 (273 added, 25 moved)**
     - **+15.1, +6.0**

The moved cells are base cells that the update's timing repair sized to a
wider cell, shifted by one to ten sites. Limiting that repair to cells of
the same footprint changed nothing, since the kit's libraries give no cell a
footprint.

Ninth attempt, on the base of run 015
-------------------------------------

The base of run 015 carries the mended RTL and the released pins. With the
same patch and choices, the update adds 298 to 307 cells on it against 273
on the recovered base, because its solver matches fewer nets of the new
logic to the layout. Three steps changed: the second setup repair swaps
thresholds only, the polarity step keeps its best answer, and new flops move
below leaf buffers (run 015).

.. list-table::
   :header-rows: 1

   * - Change
     - Added or moved
     - Setup, hold (ps)
   * - eighth attempt unchanged, the placer's pins
     - 363 (307 added, 56 moved)
     - not judged
   * - threshold swaps only, best polarity answer, released pins
     - 312 (299 added, 13 moved)
     - +4.3, +4.9
   * - and new flops below leaf buffers
     - **308 (298 added, 10 moved)**
     - **+4.1, +5.5**

The moved cells are base cells that the last setup repair after routing
resized, in rows where a larger cell has no room in place. Run 015 lists the
attempts to keep them in place, each of which left setup short.

Tenth attempt, on the same base
-------------------------------

The worst path before the last repair ran through base cells only, but two
small base drivers on it had taken new loads 52 and 63 um away, which cost
them 62 ps each. Four steps were added: inverters absorbed into their
drivers, base cells that the update built anew put back in place, new cells
moved next to the late base drivers they load, and base cells sized only
where their rows have room (run 016).

.. list-table::
   :header-rows: 1

   * - Change
     - Added or moved
     - Setup, hold (ps)
   * - ninth attempt
     - 308 (298 added, 10 moved)
     - +4.1, +5.5
   * - inverters absorbed (twins swapped by pin name, not equivalent)
     - 304 (290 added, 14 moved)
     - +3.6, +6.1
   * - all four steps
     - **291 (291 added, 0 moved)**
     - **+4.3, +5.3**

Eleventh attempt, on the base of run 017
----------------------------------------

The base of run 017 carries the mended replay fetcher. On it the steps of
the tenth attempt left two drivers far too weak for their loads: an
absorbed inverter's 20 loads went to an ``AOI332xp33``, and the second round
of moves took a new ``AO332x2`` 72 um from one of its small base drivers
toward another. Two rules were added: no twin drives less strongly than the
inverter that it replaces, and a new cell that several late drivers load
moves to their middle (run 017).

.. list-table::
   :header-rows: 1

   * - Change
     - Added or moved
     - Setup, hold (ps)
   * - tenth attempt
     - 271 (256 added, 15 moved)
     - -379.4, +3.5
   * - twins at least as strong as the inverter
     - 262 (261 added, 1 moved)
     - -327.1, +3.5
   * - and new cells at the middle of their late drivers
     - **262 (261 added, 1 moved)**
     - **+3.0, +3.3**

Twelfth attempt, on the base of run 018
---------------------------------------

The base of run 018 carries the fetcher that holds a chained line. On it the
steps of the eleventh attempt added or moved 306 instances (290 added, 16
moved). Before the last sizing step only two ends missed, ``alloc_req`` of
lanes 2 and 0 (-38.9 and -30.4 ps), and that step upsized 15 base cells,
which then moved:

* Lane 2. The update had rebuilt the base name ``_150311_`` (``NAND2xp5``
  in the base, ``AND5x2`` now) 31 um from its base place, where an
  ``AOI22xp33`` of the base drove it (242 ps of slew). Such a cell counts as
  moved in any case, so it now leaves the held cells and is placed and
  sized like the new ones.
* Lane 0. The new ``AOI211x1`` into ``alloc_req`` sat 43 um from the flop.
  A base cell of a late path that a new cell drives from afar now counts
  among the places that the new cell moves to.

The own clock report then gave revision B 53.4 ps of ``clk`` skew at SS,
against 30.7 ps for the base. The earliest sink was the new flop
``g_lane[1].u_lane.early_close_event``, which the leaf step had moved one
buffer down, onto a net that fed seven more clock buffers. The step now
moves a new flop down until its net feeds no clock buffer.

.. list-table::
   :header-rows: 1

   * - Change
     - Added or moved
     - Setup, hold at FF after routing
   * - eleventh attempt
     - 306 (290 added, 16 moved)
     - +3.1, +6.9 ps
   * - rebuilt base names placed as new cells, far base loads
     - 296 (290 added, 6 moved)
     - +3.1, +6.7 ps
   * - and new flops down to the last clock buffer
     - **295 (290 added, 5 moved)**
     - **+3.0, +7.1 ps**

Of the 290 added cells, 178 are new gates of the revised cones (4 of them
under their synthesis names), 44 inverters, and 68 cells and flops of the
new counter. Of the 44 inverters, 16 are the only reader of their driver
but stay: three drivers have no inverting twin (two full adders and a
buffer), and for the others the twin would drive less strongly than the
inverter or is wider than the base driver.

Open points
-----------

* The limit of 300 is met with 5 instances in hand on the base of run 018.
  The update's count moves with the base netlist (273 added on the
  recovered base, 298 on the base of run 015, 261 on the base of run 017,
  290 on the base of run 018), so a new base needs a new count.
* For 7 of the 16 counter bits the read path takes two cells (an inverter
  for ``Q``, since no scan flop has a ``Q`` output, and the AO21 into the
  read data). The other 9 bits read ``QN`` through one OAI21.
