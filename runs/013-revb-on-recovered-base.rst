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
