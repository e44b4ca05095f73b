Run 008: revision B within its instance limit
=============================================

Revision B had added or moved 353 instances against the limit of 300 on the
base of run 006 (fourth ECO attempt, ``signoff/pending``). This run is the
fifth attempt on the same base; every figure below is from ``make eco`` in
``build/flow/revb`` or from the same flow in a folder of its own
(``ECO_VARIANT``), and the ECO notes (Revision B ECO, section Fifth attempt)
list all 21 runs.

Where the 353 came from
-----------------------

Tracing each added cell forward to the registers it feeds gave 106 gates and
inverters in the register file (the new counter's next-state logic with a
load enable, so a multiplexer and an inverter a bit on flops with ``QN``
only, and its read path), 202 cells in the four lanes, of which 39 were cones
that the update's repair rebuilt and 20 were slew and setup buffers, 20 new
flops and 16 base cells that setup repair had upsized and that therefore
moved. The worst path of the ECO was the base append loop into
``alloc_req``, where the request ahead added one ``AO32`` in series.

Changes, in the order they were kept
------------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Added or moved
     - Setup SS (ps)
   * - Fourth attempt
     - 353
     - +3.0
   * - Counter written cell by cell without its enable, upper increment from
       the count alone (``eco/counter_cells.py``), no rebuilt cones in the
       update's repair, x2 drivers for 16 or more loads
     - 337
     - +4.3
   * - Base read data kept (``base_value``), ``SDFHx3`` for the new flops
     - 317
     - +2.8
   * - Request ahead with the early-close threshold in the fit test's place
     - 316
     - -0.5
   * - Three trial updates telling the polarity step which kept nets it
       wrongly trusted
     - 288
     - -11.5
   * - Larger sizes after routing for the ends that threshold swaps leave
     - **290**
     - **+3.1**

The last row is ``build/flow/revb`` as ``make eco`` writes it: 283 cells
added, 94 removed, 120 resized and 7 moved; no router DRC, hold +30.1 ps at
SS and +11.9 ps at FF (``reports/eco_count.txt``, ``reports/5_route.summary``).
Both equivalence proofs of ``make eco-equiv`` and the whole sign-off run of
this layout are given in the README.

Diagnosis of the timing steps
-----------------------------

* With the request ahead in its old form, every run that saved cells in the
  lanes lost slack in the append loop (up to -28.2 ps with the base cells
  locked), because the only remedy was to upsize base cells, which then
  move. The new form puts the threshold where the base compares the fit, so
  the loop keeps its base depth; its worst path then started at a lane's
  ``flush_index`` and passed the new compare gates instead.
* After the trial updates the worst ends were lane clock-gate enables and
  lane 3's ``alloc_req`` and job registers (-11.5 ps after routing and
  threshold swaps). The sizing step on the routed database closed them with
  2 more moved cells and no added cell.
