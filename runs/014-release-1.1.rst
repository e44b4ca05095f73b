Run 014: release 1.1, release runs from a fresh clone
=====================================================

Release 1.1 is commit ``7317918``, the commit that holds both revisions'
figures of runs 012 and 013 as recorded by ``base-012`` and ``revb-013``. A
fresh clone of it, with no ``build/`` folder and ``STAGE_CACHE`` pointed at
a new empty folder, was built and judged by one call::

    make signoff SIGNOFF_FLAGS="--release -j 8" THREADS=8 STAGE_CACHE=<empty folder>

It started at 15:10, took 134.4 minutes and ended with exit 0, the
ECO count being the last step.

A first call of the same kind, at 14:09 from a clone in another folder, had
no copy of the specification's lock files beside the clone, so the sign-off
command's lock check, which holds the testbench and the limits to the
specification's, had nothing to compare and was not applicable. Its build
part and its base release run ran in full: SIGNOFF PASS with 29 checks
passed and lock, frozen, antenna, levels and faults not applicable, every
figure as recorded by ``base-012``, the same five mutant survivors. It was
stopped during revision B's release run, and the call was made again from a
clone beside the lock files at 15:10, which the sections below record.

Build part
----------

The base from synthesis to GDS and views, revision B by ``make eco`` on the
routed base, its views, and both equivalence proofs of ``make eco-equiv``
took 12.5 minutes. Both proofs ended with exit 0 and the verdict
equivalent (the tools' notes, section Log excerpts).

Every stage has the same key as in the working build of runs 012 and 013
(commit ``7317918`` changes documents and recorded figures only) except
the views of both revisions, whose inputs include the GDS, whose records
carry the date they were written. Every view but the GDS (LEF, netlist,
timing models and SPEF at SS, TT and FF, the constraints of both modes, the
clock arrival and port figure files, the pin order) and the final DEF,
netlist and SPEF of both revisions are byte for byte equal to the working
build's. KLayout's comparison of the two builds' GDS finds them equal for
both revisions.

Base release run
----------------

The base's release run took 55.5 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 443 s
    PASS  slack        36 of 36 items passed, 598 s
    PASS  ir           2 of 2 items passed, 1327 s
    PASS  gatesim      24 of 24 items passed, 2626 s
    PASS  drc          3 of 3 items passed, 2717 s
    PASS  mutants      2 of 2 items passed, 2871 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS loris_mbr-base: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those recorded by ``base-012``: setup +27.7 ps at SS,
hold +35.0 ps at SS and +14.2 ps at FF, 190.27 mW of which 163.97 mW in the
macros, IR 1.54% on VDD, 103,981 placed cells, ``clk`` skew 30.4 ps in the
command's own clock check. 90.0% of all mutants and 90.0% of the control
mutants are caught; the five survivors are those that the README lists.

Revision B release run
----------------------

Revision B's release run took 54.9 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 445 s
    PASS  frozen       6 of 6 items passed, 450 s
    PASS  slack        36 of 36 items passed, 544 s
    PASS  ir           2 of 2 items passed, 1976 s
    PASS  gatesim      24 of 24 items passed, 2892 s
    PASS  drc          3 of 3 items passed, 2932 s
    PASS  mutants      2 of 2 items passed, 3062 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS loris_mbr-revb: 31 passed; not applicable: antenna, levels, faults

Its figures equal those recorded by ``revb-013``: setup +33.1 ps at SS,
hold +35.0 ps at SS and +3.8 ps at FF, 190.29 mW of which 163.97 mW in the
macros, IR 1.54% on VDD, 104,167 placed cells, 273 cells added and 25 moved,
``clk`` skew 48.0 ps in the command's own clock check. 90.0% of all mutants
and 90.0% of the control mutants are caught, with the same five survivors.

Own checks and ECO count
------------------------

``make own-checks`` then passed in 11 minutes: the floorplan check, the
clock report and the SLVT share of both revisions, scan shift through all
16 chains of both, the four-state checks of the RTL and both routed
netlists, the bench under the four-state simulator on both revisions, the
hand-off check (LEF comparison and the four timing models) and 30
self-tests. Its figures equal those of the working build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - ``clk`` insertion and skew at SS (ps)
     - 281.6, 28.2
     - 281.8, 44.4
   * - ``clk`` insertion and skew at FF (ps)
     - 192.1, 24.2
     - 193.3, 33.0
   * - SLVT share
     - 8.7%
     - 8.8%

The ECO count came last: 273 cells added, 87 removed, 186 resized and 25
moved, so 298 added or moved against the limit of 300.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 011)
     - Release 1.1 (run 014)
   * - Placed cells, base / revision B
     - 115,998 / 116,200
     - 103,981 / 104,167
   * - Power outside the macros (mW)
     - 29.4 / 29.4
     - 26.3 / 26.3
   * - Setup at SS (ps)
     - +28.5 / +28.3
     - +27.7 / +33.1
   * - Hold at FF (ps)
     - +13.7 / +13.7
     - +14.2 / +3.8
   * - ECO instances added or moved
     - 287
     - 298
   * - Checks passed in the release runs
     - 30 / 31
     - 30 / 31
   * - Wall time of the call
     - 266 minutes
     - 134.4 minutes

The call took half the time of release 1.0's on a machine of the same kind,
with the same thread counts. The build part took 12.5 minutes against 31.1
and the sign-off runs 55 minutes each against 126 and 96; that machine was
not measured further, so the cause of the difference is not known.
