Eresma-BTB integration notes
============================

Eresma-BTB is delivered to chip integration as one hard block, the top level
``eresma_btb``, which contains its four bank partitions. It sits in the core
between the L2 fill path on its west side and the fetch unit, whose micro-op
cache fills the notch of its outline. The ports and what happens on them are
given in "Eresma-BTB interface", and the floorplan, clocks and budgets are
derived in "Eresma-BTB plan".

Outline and pins
----------------

The outline is an L, a rectangle of 416 x 208 um with its northeast quarter
(x > 208 um, y > 104 um) removed. These are the first sizes, and the signed-off
LEF gives the final ones. The notch holds no cells, wires or supply straps of
ours, so the micro-op cache can use all layers there.

The pins are placed as the plan's floorplan section shows: line fill on the
west edge, lookup requests on the notch's inner vertical edge and lookup
results on its inner horizontal edge, both near the inner corner, and AXI4-Lite,
clock, resets, phase and scan on the south edge under the west column. Their
order along each edge is written in the top's pin-order file
(``flow/top/pin_order.tcl``), which the flow reads and which is written for the
fetch and fill neighbours to route against. The banks' pins follow the bank's
pin-order file (``flow/bank/pin_order.tcl``). Both files, and the outline, are
the same for the base and final revisions, so a neighbour does not have to
change when the revision changes.

Signal routing of the block stops at M7. M8 and M9 over the block carry only
our supply mesh.

Clocks
------

``clk`` is the core clock, 900 MHz, and must reach the block's ``clk`` pin from
the core's tree with the latency that the timing models give. The block makes
``clk_axi`` (450 MHz) from it inside, so there is no second clock pin.

The AXI master runs on ``clk`` and uses ``clk_axi_phase`` as its clock enable.
It launches and samples the ``axi_*`` ports only at the rising edge of ``clk``
that ends a cycle in which ``clk_axi_phase`` is high. For example:

.. list-table::
   :header-rows: 1

   * - ``clk`` cycle
     - ``clk_axi_phase``
     - at the edge that ends the cycle
   * - n
     - 1
     - a ``clk_axi`` edge, the master launches and samples
   * - n + 1
     - 0
     - no ``clk_axi`` edge, the master holds its outputs
   * - n + 2
     - 1
     - a ``clk_axi`` edge

The ``axi_*`` ports have 1,100 ps of the 2,222 ps ``clk_axi`` period outside
the block, and ``clk_axi_phase`` itself has the ordinary ``clk`` output budget
of 500 ps. The master must read the phase again after every ``axi_aresetn``,
because the phase restarts at its release. A reset of ``rst_n`` alone does not
move it.

Reset sequencing
----------------

``rst_n`` and ``axi_aresetn`` are asynchronous, active low, and must each be
held low for at least 4 ``clk`` cycles with ``clk`` running. They may be
asserted and released in either order, together or alone. At power-up both are
asserted.

After ``rst_n`` rises, ``fill_ready`` stays low for at least two more cycles
and lookups are not taken until the synchronized release reaches the lookup
port register. The banks then clear their tag arrays for 256 cycles, during
which lookups are answered as misses. The fetch unit does not need to wait for
the sweep to finish, but it gets no hits before it ends.

After ``axi_aresetn`` rises, the AXI ports take no transfer for up to 16
``clk`` cycles. A master that keeps offering a transfer through that time is
served once the ready signals rise.

Power
-----

The block has one supply, VDD and VSS. Its top grid is a mesh on M8 and M9 over
the whole outline except the notch, joined down through M7 to the banks'
grids. The chip's grid feeds the block at the M9 straps of that mesh, and the
IR analysis places its feed points there. The block's static drop from those
straps to any cell is limited to 2% per rail in total, of which 1.5% is in the
top and 0.5% in each bank. The drop in the chip's grid above the M9 straps is
not part of that budget.

The block's power at the ``workload`` activity, and its static drop, are
recorded with the sign-off runs. The analysis counts 3 mW for each
``fakeram_256x128``, 2 mW for each ``fakeram_256x64`` and 1.5 mW for each
``fakeregfile_128x64``, which is 46 mW of macro power for the block.

Hand-off views
--------------

The Makefile builds these views from the signed-off databases, for both levels
and both revisions (``VARIANT=base`` and ``VARIANT=final``):

.. list-table::
   :header-rows: 1

   * - view
     - top (``eresma_btb``)
     - bank (``eresma_bank``)
   * - GDS
     - layout with the banks merged in
     - layout
   * - LEF
     - abstract with the L outline, pins and obstructions
     - abstract used by the top
   * - Liberty
     - timing model for each sign-off corner
     - timing model used by the top
   * - netlist
     - Verilog of the top, banks instantiated as ``eresma_bank``
     - Verilog
   * - SPEF
     - parasitics of the routed top
     - parasitics of the routed bank
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
     - constraints of the bank

Chip integration needs the top's views. The bank's views are delivered so that
the top can be rebuilt and timed flat. The paths into the SRAM macros rest on
the kit's typical-only macro models, so the timing models are estimates on
those paths.

Notes for the fetch unit
------------------------

A lookup is answered five cycles after it is presented, in every case, and
lookups are never stalled. The answer is the branch with the smallest slot at
or after the lookup address within its 16-byte block.

The result carries the branch's type and target but not its slot, so the
fetch unit must find where its block ends by its own predecode of the fetched
instructions, which is the first branch of the reported type at or after
the fetch address. Because the tag is folded, a hit can come from another
block that shares the folded tag, and the same predecode is what catches it.

Target bits 47:32 of a hit are always those of the lookup address, since a
stored branch does not leave its 4 GB region.
