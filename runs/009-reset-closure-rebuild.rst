Run 009: base rebuilt with the reset closure
===========================================

The base was rebuilt from synthesis with three RTL changes and one change of
the clock tree stage, all on the outline of the RTL freeze. The RTL changes
have their reasons in the review table (DR-17, DR-19 to DR-24):

* the meshlet and replay readies are closed by the drain, which comes from
  the reset synchronizer, instead of the raw ``rst_n`` pin, and the
  AXI4-Lite readies are the grants gated by the synchronized request;
* both reset pins low together are the power-on reset, which clears the
  drain timer and resets the configuration slave without waiting for owed
  responses, a short configuration pulse is held until the slave has reset,
  and the registers read their reset values from the start of the drain;
* the replay fetcher no longer sends a walker back when it has taken the
  first beat of the walker's read in flight.

Netlist check from an unknown start
-----------------------------------

The four-state check of the routed netlist (``make x-check``) was not run
before, because the routed netlist never left reset there. Run on the
revision-B netlist of the earlier RTL (layout of sign-off run ``revb-007``)
it gives::

    XCHECK stall: meshlet beat after 5000 cycles
    XCHECK DONE edges 15075 unknowns 120618 stalls 3 beats 2 register_writes 3 register_reads 2 replays 0 axi_writes 0 axi_reads 0
    X CHECK netlist FAIL

The drain timer and the outstanding counts start unknown, and in four-state
gate simulation the core reset never resolves, so ``m_axi_awvalid``,
``m_axi_arvalid``, ``rp_out_valid`` and the AXI4-Lite response valids stay
unknown. On the rebuilt netlists of both revisions, through the
specification's shortest power-on reset (both pins low for 16 ``clk``
cycles) and a burst of traffic::

    XCHECK DONE edges 506 unknowns 0 stalls 0 beats 27 register_writes 4 register_reads 48 replays 4 axi_writes 256 axi_reads 3
    X CHECK netlist PASS

``scan_out`` is not judged: with ``test_mode`` low it shows the last flop of
each chain, which may be a data register without a reset. With it judged,
the base netlist showed an unknown ``scan_out`` in every checked cycle and
nothing else.

Hold buffers
------------

The base of run 006 had 9,887 hold buffers among its 119,375 placed cells.
Tracing every hold chain in the routed netlist and the worst hold path into
each pin that the buffers feed (OpenROAD at FF on the flow's extraction)
gave these causes:

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Ends
     - Median slack before (ps)
   * - Scan shift, flop ``QN`` to ``SI``
     - 7,136
     - 6,537
     - +9.8
   * - SRAM inputs (50 ps hold of the typical-only model)
     - 1,585
     - 1,204
     - -7
   * - Input ports (minimum delay 0)
     - 1,139
     - 834
     - -19
   * - ``scan_in`` ports and register to register
     - 27
     - 18
     - not read

Most scan inputs met hold before buffering and were padded to the route
stage's 12 ps target. Pairs of flops on one clock leaf needed a buffer in 6
of 6,873 cases, pairs whose clock paths part two or more levels up in 32 to
87%, and 78% of the chain hops joined flops on different leaves, because
the chains were stitched by position before the tree existed. The clock tree
stage now restitches each chain after the tree is built (``flow/scan_restitch.tcl``):
same flops and end nets, ordered by branch, then leaf, then position along
the same up-and-down sweep. On the RTL of the reset change this alone took
the hold buffers from 9,887 to 3,432. The SRAM and port causes were not
changed: the SRAM clock pins arrive only 6 ps after the flops on average,
and the port minimum delays are the constraints' own.

The first version of the restitch moved, at each chain's end, the first cell
on the path towards ``scan_out``. Where repair had put an inverter pair there
that also fed logic, that logic then read another flop. Sign-off run
``base-010`` found it::

    FAIL  equiv        5 of 6 items passed, 1183 s
            fail registers: 12 of 30805 registers' next states differ from the synthesised netlist: g_lane[0].u_lane.alloc_req, g_lane[0].u_lane.head_match[10], g_lane[0].u_lane.record_tile[5], g_lane[0].u_lane.started[108], g_lane[0].u_lane.started[142] and 7 more

The run was stopped there. The chain's end now moves only the input of the
scan output's own buffer; the equivalence check passed on the rebuilt layout
(``--only equiv``) before the whole run ``base-011`` started, and the scan
shift through all 16 chains passes.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (commit ``8e6f55c``)
     - Run 009
   * - Synthesized cells
     - 89,979
     - 91,059
   * - Placed cells (fill, decap, taps, end cells and macros apart)
     - 119,375
     - 115,998
   * - Hold buffers
     - 9,887
     - 3,262
   * - Setup repair buffers, rebuilt logic
     - 17,930, 2,124
     - 20,459, 2,636
   * - Clock buffers
     - 569
     - 1,015
   * - ``clk`` tree latency and skew at placement (tree builder's report)
     - 259.7 to 281.5 ps, 21.9 ps
     - 268.4 to 296.5 ps, 28.2 ps
   * - Flow setup at SS, hold at FF after routing (ps)
     - +6.4, +13.7
     - +25.3, +13.9
   * - Cell area with macros, utilization after routing
     - 32,299 um2, 67.2%
     - 32,324 um2, 67.2%
   * - Router DRC, overflow
     - 0, 0
     - 0, 0

Synthesis gave 1,080 more cells after the change, most of them in a
different mapping of logic the change does not touch (more ``AO21`` and
inverters, fewer ``AO221`` and ``AO32``). The tree builder made 996 buffers
for ``clk`` against 552 before, with no leaf of 24 sinks where the earlier
tree had 125; setup repair added 2,529 more buffers than before. Neither
cause was traced: the restitch follows the tree, so the tree stage is the
same as without it, and the earlier run with the faulty chain ends had
15,183 setup repair buffers on the same placement. Placed cells by class for
both revisions are in the README.

Sign-off
--------

The machine was replaced while the first whole run, ``base-011``, was still
running, after 20 checks had passed. The base was rebuilt from the committed
inputs with an empty stage cache and came out the same (setup +25.3 ps at
SS, hold +13.9 ps at FF, 115,998 placed cells, every stage key equal). The
whole run ``base-011`` was then made again alone (``-j 6``, 97 minutes) and
recorded::

    PASS  slack        36 of 36 items passed, 1285 s
    PASS  ir           2 of 2 items passed, 3953 s
    PASS  gatesim      24 of 24 items passed, 4621 s
    PASS  drc          3 of 3 items passed, 5120 s
    PASS  mutants      2 of 2 items passed, 5308 s
    SIGNOFF PASS loris_mbr-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base-009`` (run 006)
     - ``base-011`` (run 009)
   * - Setup at SS, hold at FF (ps)
     - +23.3, +13.2
     - +28.5, +13.7
   * - Power at the sustained workload (mW), macros among it
     - 190.3
     - 193.4, 164.0
   * - Static IR drop, VDD / VSS
     - 1.71% / 1.10%
     - 1.46% / 1.29%
   * - ``clk`` skew, port register skew (ps)
     - not quoted
     - 28.1, 12.0
   * - Line and branch coverage
     - not quoted
     - 99.3%, 98.1%
   * - Mutants caught, all and control
     - not quoted
     - 86.7%, 90.0%

The bench of this run is that of commit ``72de1a7``. Its mutant survivors
and the run ``full`` check that catches one of them came later (README,
Known weaknesses).
