Integration notes
=================

LORIS-MBR is delivered as a hard macro for the GPU top in two revisions, the
base and revision B. Both have the same outline, pins and obstructions, so the
top can take either in the same place (``make handoff-check`` compares the two
abstracts). The ports and registers are specified in the interface
specification. This page lists what the GPU top must provide and what it can
rely on.

Views
-----

``make views`` writes the base views into ``build/flow/base/views`` and
``make eco-views`` those of revision B into ``build/flow/revb/views``. Each
timing model and each SPEF is written in a session of its own corner, so that
a model never carries another corner's delays.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
   * - Layout
     - ``loris_mbr.gds``
     - all
   * - Abstract
     - ``loris_mbr.lef``
     - all
   * - Timing model
     - ``loris_mbr_slow.lib``, ``loris_mbr_typical.lib``,
       ``loris_mbr_fast.lib``
     - SS, TT and FF
   * - Clock arrival at the register that the port budgets count from
     - ``loris_mbr_<corner>_clock_arrival.txt``
     - SS, TT and FF
   * - The timer's own setup, hold and clock-to-output figures of the ports,
       which ``make handoff-check`` holds the models to
     - ``loris_mbr_<corner>_port_figures.txt``
     - SS, TT and FF
   * - Netlist
     - ``loris_mbr.v``
     - all
   * - Parasitics
     - ``loris_mbr_slow.spef``, ``loris_mbr_typical.spef``,
       ``loris_mbr_fast.spef``
     - SS, TT and FF
   * - Constraints
     - ``loris_mbr_func.sdc``, ``loris_mbr_shift.sdc``
     - ``func`` and ``shift``
   * - Pin order
     - ``loris_mbr_pin_order.csv``
     - all

The timing models are written from constraints without driving cells, since
the top places its own drivers. Every setup, hold and clock-to-output arc of
the models carries the OCV derate of the block's sign-off, which is 5% early
and late, and 10% on the SRAM macros inside. The top must therefore set a
derate of 1.0 on the block's cell and derate only its own cells and wires,
the clock path up to the block's pins included. The clock tree latencies in
the models are not derated, since they serve only to balance the clock tree.

Clocks
------

``clk`` and ``cfg_clk`` enter at the south-west corner. ``cfg_clk`` must be
``clk`` divided by two at the GPU top, with every rising edge of ``cfg_clk``
on a rising edge of ``clk`` within the pin skew given below. No synchronizer sits between the two clocks
inside the block, so the paths between them are timed as single-cycle paths
and a ``cfg_clk`` of another phase or source is not supported. In scan shift
both clocks run at 100 MHz from the same tester edge.

The insertion delay of the block's own clock tree, from the pin to the clock
pins of the flops and macros, without the top's driver:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, SS
     - Base, FF
     - Revision B, SS
     - Revision B, FF
   * - ``clk`` insertion, min / mean / max (ps)
     - 252.1 / 270.2 / 282.7
     - 165.7 / 179.5 / 194.7
     - 252.3 / 270.5 / 283.3
     - 165.8 / 179.7 / 195.2
   * - ``clk`` skew (ps)
     - 30.7
     - 29.1
     - 31.0
     - 29.3
   * - ``cfg_clk`` insertion, mean (ps)
     - 269.9
     - 168.8
     - 269.9
     - 168.8

The figures are those of the clock report (``make clock-report``, run by
``make own-checks``) on the views of run 018, built at commit ``bc2f30b``.
The plan allows 380 ps of insertion at SS, so that the block balances with
the shader cores. The 20 flops that revision B adds hang below existing leaf
buffers of the tree, so revision B's insertion is the base's within 0.6 ps.

Pin skew between ``clk`` and ``cfg_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite registers pass each write from ``cfg_clk`` flops to ``clk``
flops (``write_req`` into ``write_seen``) and sample ``clk`` flops into
``s_axil_rdata``. The timing models carry port arcs only, so these paths
are timed in the block alone, against a bound on the skew between the two
pins. The top must deliver each rising edge of ``cfg_clk`` within that
bound of the ``clk`` edge it is divided from, early or late, as its own
timer reports the two pin arrivals with its derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Allowed pin skew (ps)
     - Setup uncertainty between the clocks (ps)
     - Hold uncertainty between the clocks (ps)
   * - SS
     - 21
     - 48
     - 29
   * - FF
     - 14
     - 41
     - 22

The bound was derived from the insertion figures of release 1.1, where the
``cfg_clk`` mean insertion was 10.1 ps above the ``clk`` mean at SS and 2.7 ps
below it at FF:

* A top that balanced each pin to its own mean insertion then drove
  ``cfg_clk`` 10.1 ps ahead of ``clk`` at SS and 2.7 ps behind it at FF.
* The top's tree is balanced at one corner and follows the other only as
  its delays scale, by the ratio of the block's own ``clk`` insertion at FF
  and SS (0.67). Balanced at SS, 10.7 ps ahead at SS become 7.1 ps at FF.
  Balanced at FF, 2.7 ps behind become 4.1 ps at SS, which the SS figure
  covers.
* The integrator keeps 10 ps at SS and 6.7 ps at FF for its own balancing
  error and derates. With 5% early and late, 10 ps is the spread of two
  separate clock paths of 100 ps each at SS.
* The sums, 20.7 ps at SS and 13.8 ps at FF, are rounded up.

In the layout of run 018 the ``cfg_clk`` mean insertion is 0.3 ps below the
``clk`` mean at SS and 10.7 ps below it at FF, because the ``cfg_clk`` tree
of 101 sinks is built apart from the ``clk`` tree and its length moves from
one layout to the next (12.6 ps above at SS in run 017, 23.1 ps above in
run 015). The top therefore balances the ``cfg_clk`` pin to the ``clk`` pin
within the bound, not to its own mean insertion. The block's own
``cfg_clk`` sinks then arrive up to about 11 ps before the ``clk`` sinks,
which the sign-off timing of the block already includes. The bound in the
constraints stays as derived.

The constraints set the bound as an uncertainty from each clock to the
other. The timer takes such an uncertainty in place of the common one
(27 ps setup, 8 ps hold), so the values in the table are the common ones
plus the bound. Sign-off reads the bound of each corner. The layout flow
times both corners in one session, so its repair holds the SS bound at FF
as well. The timer checks these paths in scan shift too, and the same
bound applies there. ``make crossing-report`` gives the worst setup and
hold slack of the paths in each direction, mode and corner of a routed
layout.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each enters a
two-flop synchronizer in each clock domain, and no pin reaches a port except
through registers. The interface specification (section Resets) gives every
edge. What the GPU top must provide:

* Power-on reset: both pins low together for at least 16 ``clk`` cycles, with
  both clocks running, and with the memory fabric and the AXI4-Lite master
  idle or in reset, because outstanding transfers are abandoned. The pins may
  rise in either order. Outputs are unknown until the power-on reset has
  acted (four ``clk`` edges and three ``cfg_clk`` edges after both pins are
  sampled low), so the neighbours must ignore them until then. Both pins
  low together at any other time is a power-on reset too, with the same
  conditions.
* Core reset alone: ``rst_n`` low for at least two ``clk`` cycles. The block
  first finishes the AXI4 transfers that it has started, so the memory fabric
  must keep answering while ``rst_n`` is low, or be reset with the block (the
  drain gives up after 1,024 cycles). The replay consumer must be reset with
  ``rst_n``, because ``rp_out_valid`` falls without a handshake, and the
  meshlet source must start again with a header.
* Configuration reset alone: ``cfg_rst_n`` low for at least two ``cfg_clk``
  cycles. The AXI4-Lite master must take an owed response within 256
  ``cfg_clk`` cycles or be reset with the slave.
* The readies of a port can still be high at the first two edges of its clock
  after its pin falls. A transfer taken there is handled as one taken before
  the pin fell.

Port timing
-----------

The port budgets of the constraints (meshlet 315 ps, replay 405 ps, AXI4
495 ps, AXI4-Lite 900 ps outside the block) were met at sign-off in every
mode. ``make handoff-check`` reads each revision's slow and fast timing model
and compares its setup, hold and clock-to-output arcs with the same budgets,
counted from the clock arrival file. The smallest margins that it reports
on the views of run 018 (commit ``bc2f30b``):

.. list-table:: Smallest margin of each port group in ps, base / revision B
   :header-rows: 1

   * - Port group
     - Input setup, SS
     - Input hold, FF
     - Output late, SS
     - Output early, FF
   * - Meshlet stream (``clk``)
     - +204.3 / +204.0
     - +20.6 / +21.4
     - +84.9 / +83.9
     - +85.9 / +87.0
   * - Replay (``clk``)
     - +78.2 / +77.1
     - +14.7 / +15.2
     - +76.0 / +58.9
     - +47.8 / +48.4
   * - AXI4 master (``clk``)
     - +28.5 / +28.0
     - +18.6 / +19.1
     - +65.7 / +65.5
     - +38.2 / +38.8
   * - AXI4-Lite slave (``cfg_clk``)
     - +629.7 / +628.4
     - +13.7 / +13.7
     - +503.0 / +503.9
     - +45.3 / +45.3
   * - Scan chains 1 to 15 (``clk``)
     - +130.1 / +129.7
     - +18.7 / +19.5
     - +113.1 / +112.9
     - +48.0 / +48.5

Output arcs are read at the constraints' load of 5 fF on top of the port's
own pin capacitance, as a top's timer adds them. The models carry the clock
tree's latency as well. At SS the ``clk`` pin's latency runs from 228.5 to
271.1 ps in the base and from 228.7 to 271.6 ps in revision B, and at FF from
153.7 to 190.8 ps in the base and from 153.9 to 191.2 ps in revision B. The
pin capacitance of ``clk`` is 2.832 fF at SS and 3.328 fF at FF in both
revisions. Every arc of the four models lies within the check's tolerance
of 2 ps of the timer's own figure (4,444 figures a model). On the release
1.0 models, flat timing with the sign-off
constraints read inputs 5 to 11 ps worse than the models, because the
constraints' input driving cell is not in them, and outputs 9 to 20 ps
better, because clock-path pessimism is not removed in them. That comparison
was not made again on later models.

AXI4 master
-----------

The block issues 32-byte writes and 64-byte reads (INCR, one and two beats of
256 bits). The following AXI4 signals are not ports and must be tied at the
GPU top: ``AWCACHE`` and ``ARCACHE`` (the system's attribute for GPU data),
``AWPROT`` and ``ARPROT``, ``AWLOCK`` and ``ARLOCK`` (0), ``AWQOS`` and
``ARQOS``, and ``AWREGION`` and ``ARREGION`` (0). Write IDs are the lane
numbers 0 to 3 and read IDs the replay slots 0 to 3. ``BRESP`` is counted,
not matched to an ID, and every R response other than OKAY ends its replay
request.

Power and IR drop
-----------------

The power at the sustained workload (bench run ``workload``, typical corner)
is 192.0 mW in the base (sign-off run ``base-018``) and in revision B
(``revb-018``). The 24 SRAM macros take 164.0 mW of it in two
parts. Their Liberty models give 122.8 mW at the workload's activity, as the
sign-off power run's list of instances shows, and the specification's macro
powers add 41.2 mW on top (1.2 mW for each of the 16 register files, 2.0 mW
for each of the four 256 x 64 memories and 3.5 mW for each of the four
256 x 128 memories). Both parts are estimates, because the models are the
kit's example SRAM views. The standard cells take 28.0 mW in the base: the
clock network 12.3 mW, the registers 11.8 mW and other logic 3.9 mW. Glitch
power is left out, because the activity comes from a simulation without cell
delays.

The static IR drop of the block, with the supply fed over its own M9 straps,
is 1.30% on VDD (9.1 mV of 0.7 V) and 1.03% on VSS (7.2 mV) in the base
(sign-off run ``base-018``). The drops of the levels add, so of the chip's
budget of 2% a rail the block uses 65% on VDD and 52% on VSS. The top's grid
must deliver the supply to the block's M9 straps within the remaining 0.70%
on VDD (4.9 mV) and 0.97% on VSS (6.8 mV), measured at the block's straps
under this power.

Pins and floorplan
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``m_axi_*``
   * - West
     - ``ms_*``
   * - East
     - ``rp_*``
   * - South
     - ``s_axil_*``, ``scan_*``, ``test_mode``; ``clk``, ``cfg_clk``,
       ``rst_n`` and ``cfg_rst_n`` within 10 um of the south-west corner

The pin order, with every port's edge, layer and centre, is
``doc/loris_mbr_pin_order.csv``. The views stage writes it again with every
layout, and the two revisions' files are equal. Signals use M4 and M5 at the
edges and M2 to M7 inside. M8 and M9 carry power, and the block's supply pins
are straps on M9.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional mode. Sixteen chains run
from ``scan_in[i]`` to ``scan_out[i]`` and shift one bit per rising edge at
100 MHz with ``scan_en`` high. Chain 0 holds the 101 ``cfg_clk`` flops and
shifts on ``cfg_clk``. The others shift on ``clk``. Every scan flop drives
its chain from its inverted output, so a chain inverts a bit once per flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - Base
     - Revision B
   * - 0
     - 101
     - 101
   * - 1, 6, 11
     - 2,046 each
     - 2,046 each
   * - 3, 5
     - 2,048 each
     - 2,048 each
   * - 9
     - 2,047
     - 2,067
   * - 2, 4, 7, 8, 10, 12 to 15
     - 2,047 each
     - 2,047 each

The chain order of each layout is in ``reports/scan_chains.txt`` of its
results. ``test_mode`` holds every SRAM disabled, so the SRAM contents are
not tested by scan. It may be raised only while the block is idle (flushed,
with no replay request in progress), and the SRAMs then keep their contents.
Raised while entries are written, it loses them. ``scan_out`` shows the last
flop of each chain with ``test_mode`` low, which may be a data register
without a reset, so a four-state simulation of the GPU can see it unknown
after the power-on reset.
