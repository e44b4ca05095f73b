Integration notes
=================

LORIS-MBR is delivered as a hard macro for the GPU top: GDS, LEF, Liberty at
the slow, typical and fast corners, the final netlist, SPEF and the functional
SDC, all built by ``make views`` (base) and ``make eco`` (revision B, whose
views are written the same way from its layout). This page lists what the GPU top must provide and what it can rely
on. The ports and registers are specified in the interface specification.

Clocks
------

* ``clk`` enters at the south-west corner. Its insertion delay inside the
  block is at most 380 ps from the pin at SS, without derate and without the
  external driver, so that the block balances with the neighbouring shader
  cores. The Liberty view carries the latency.
* ``cfg_clk`` must be ``clk`` divided by two at the GPU top, with every
  rising edge aligned to a rising edge of ``clk``. No synchronizer sits
  between the two clocks inside the block, so a ``cfg_clk`` that is not
  derived this way is not supported.
* In scan shift both clocks run at 100 MHz.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each enters
a two-flop synchronizer in each clock domain; no pin reaches a port except
through registers. The interface specification gives every edge. What the GPU
top must provide:

* Power-on: both pins low together for at least 16 ``clk`` cycles with both
  clocks running, with the memory fabric and the AXI4-Lite master idle or in
  reset, since outstanding transfers are abandoned. The pins may rise in
  either order. Outputs are unknown until the power-on reset has acted, so
  the neighbours must ignore them until then.
* Both pins low together at any other time is a power-on reset too, with the
  same condition on the fabric and the master.
* Each pin alone: at least two cycles of its clock. A core reset first lets
  the AXI4 master finish what it has started, so the memory fabric must keep
  answering while ``rst_n`` is low, or be reset with the block (the drain
  ends after 1,024 cycles). The AXI4-Lite master must take an owed response
  within 256 ``cfg_clk`` cycles or be reset with the slave.
* The replay consumer must be reset with ``rst_n``, since ``rp_out_valid``
  falls at a core reset without a handshake, and the meshlet source must
  start again with a header.
* The readies of a port can still be high at the first two edges after its
  pin falls; a transfer taken there is handled as one taken before.

AXI4 master
finish what it has started, so the memory fabric must keep answering while
``rst_n`` is low. The fabric may be reset with the block, in which case the
drain ends after 1,024 cycles.

AXI4 master
-----------

The block issues 32-byte writes and 64-byte reads (INCR, one and two beats of
256 bits). The following AXI4 signals are not ports and must be tied at the
GPU top: ``AWCACHE``/``ARCACHE`` (the system's default for GPU data),
``AWPROT``/``ARPROT``, ``AWLOCK``/``ARLOCK`` (0) and ``AWQOS``/``ARQOS``.
Write IDs are the lane numbers 0 to 3 and read IDs the replay slots 0 to 3.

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

The pin order for the GPU top, with every port's edge, layer and centre, is
``doc/loris_mbr_pin_order.csv``; the views stage writes it again with every
layout. Signals use M2 to M7. M8 and M9 carry power, and the block's supply
pins are on M9.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional mode. Sixteen chains run
from ``scan_in[i]`` to ``scan_out[i]``; chain 0 holds the ``cfg_clk`` flops.
``test_mode`` holds every SRAM disabled, so the SRAM contents are not tested
by scan.
