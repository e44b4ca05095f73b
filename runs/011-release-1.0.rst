Run 011: release 1.0, clean rebuild and release runs
====================================================

Release 1.0 was built from a fresh clone of commit ``bc35b5a`` with an empty
stage cache (``STAGE_CACHE`` pointed at a new folder) by one call of
``make signoff`` with eight threads. Its build part took 22.9 minutes: the
base from synthesis to GDS and views, revision B by ``make eco`` on the routed
base, its views, and both equivalence proofs of ``make eco-equiv``::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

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

Release runs
------------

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
started next and had not ended at this record's commit, so no release
verdict of revision B, and no own check of the clean build, is recorded yet.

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
