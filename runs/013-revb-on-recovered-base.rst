Run 013: revision B on the recovered base
=========================================

``make eco`` applies revision B to the routed base of run 012 with the same
patch and the same scripts as run 010, except for two changes that the new
base required. Both came from the first base of run 012, whose tree was
built at 40 ps.

ECO count
---------

On that base the update added or moved 303 instances against the limit of
300. Ten of the added cells were repair buffers: two ``fanout`` buffers on
nets that the patch took past the base's new fanout rule of 32 loads, and
eight ``load_slew`` buffers. Three of the latter drove 32 data pins each from
a cell that the update itself had made (an ``OAI21x1`` or ``NOR2x1``), whose
strongest twin of the same width still missed the slew limit.

* The ECO session lifts the fanout rule. It plans trees for the base's
  placement, and a net that the patch takes past it needs none. 303 to 301.
* In the slew round, a new driver that the trial buffers may take a wider
  cell, since it is placed only by the update. Base drivers keep their
  width and place. 301 to 298.

Of the 21 moved cells on that base, all were base cells that the update's
timing repair sized to a wider cell and the legalizer shifted by one to ten
sites. Limiting that repair to cells of the same footprint changed nothing,
because the kit's libraries give no cell a footprint, so the moves stay.

On the run 012 base with the tree at 45 ps, the update adds or moves 298
instances (273 added, 25 moved, 87 removed, 186 resized), two inside the
limit, against 13 in run 010. Both proofs of ``make eco-equiv`` end with
exit 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (release 1.0)
     - Run 013
   * - Instances added or moved
     - 287 (273 added, 14 moved)
     - 298 (273 added, 25 moved)
   * - Placed cells
     - 116,200
     - 104,167
   * - Flow setup at SS, hold at FF after the ECO (ps)
     - +9.1, +13.9
     - +15.1, +6.0
   * - ``clk`` insertion and skew at SS (own clock report)
     - 291.4 ps, 51.4 ps
     - 281.8 ps, 44.4 ps
   * - ``clk`` insertion and skew at FF
     - 193.5 ps, 33.2 ps
     - 193.3 ps, 33.0 ps
   * - SLVT share
     - 17.8%
     - 8.8%
   * - Router DRC
     - 0
     - 0

Sign-off
--------

The whole sign-off run of revision B on this base (``revb-013``, eight
cores, with ``--record``) ended with SIGNOFF PASS in 50.7 minutes: 30 checks
passed, and antenna, levels, faults and record had nothing to judge, each
with the command's reason. It wrote revision B's row of
``runs/signoff.csv``. Excerpt of its log::

    PASS  frozen       6 of 6 items passed, 350 s
            note: clock_tree: frozen.except allows 20 changes
    PASS  equiv        6 of 6 items passed, 403 s
    PASS  slack        36 of 36 items passed, 414 s
    PASS  power        4 of 4 items passed, 1214 s
    PASS  gatesim      24 of 24 items passed, 2280 s
    PASS  ir           2 of 2 items passed, 2330 s
    PASS  drc          3 of 3 items passed, 2512 s
    PASS  mutants      2 of 2 items passed, 2683 s
    SIGNOFF PASS loris_mbr-revb: 30 passed; not applicable: antenna, levels, faults, record

``make own-checks`` on the same build passed on both revisions in 10.9
minutes at four threads, beside the sign-off run. Before and after, on the
sign-off figures of ``revb-008`` (release 1.0) and ``revb-013``, the own
clock report and the cell classes of each final DEF (``--base`` the base's
DEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 010)
     - Run 013
   * - Flops and latches
     - 30,805
     - 30,805
   * - Logic from synthesis
     - 54,676
     - 56,018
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
     - 23,071
     - 10,042 (8,729 buffers, 1,313 rebuilt)
   * - Slew, load and fanout repair buffers
     - 23
     - 21
   * - Hold buffers
     - 3,261
     - 3,479
   * - Added by the ECO
     - 273
     - 273
   * - Placed cells
     - 116,200
     - 104,167
   * - Cell area, macros included (um2)
     - 19,990.5
     - 19,064.9
   * - Power, all / macros (mW)
     - 193.40 / 163.97
     - 190.29 / 163.97
   * - Clock network, registers, other logic (mW)
     - 15.5, 10.0, 3.9
     - 12.66, 9.80, 3.86
   * - Power outside the macros (mW)
     - 29.4
     - 26.3
   * - Leakage, all cells (mW)
     - 3.4
     - 3.33
   * - Setup at SS; hold at SS and FF (ps)
     - +28.3; +32.7, +13.7
     - +33.1; +35.0, +3.8
   * - ``clk`` insertion and skew at SS (own clock report)
     - 291.4 ps, 51.4 ps
     - 281.8 ps, 44.4 ps
   * - ``clk`` insertion and skew at FF
     - 193.5 ps, 33.2 ps
     - 193.3 ps, 33.0 ps
   * - SLVT share
     - 17.8%
     - 8.8%
   * - Utilization after routing
     - 67.2%
     - 65.4%
   * - Static IR drop, VDD and VSS
     - 1.45%, 1.28%
     - 1.54%, 1.12%
   * - ECO instances added or moved
     - 287
     - 298

Hold at FF has 3.8 ps in hand, against 14.2 ps in the base: the update's
own hold repair ends at a smaller margin than the base's flow. The
sign-off figure is above zero and no limit asks for more, but it is the
figure of revision B nearest its limit after the ECO count.
