Eresma-BTB integration notes
============================

Eresma-BTB is delivered to chip integration as one hard block, the top level
``eresma_btb``, which contains its four bank partitions. It sits in the core
between the L2 fill path on its west side and the fetch unit, whose micro-op
cache fills the notch of its outline. The ports and what happens on them are
given in "Eresma-BTB interface", and the floorplan, clocks and budgets are
derived in "Eresma-BTB plan". The figures below come from the runs named with
them, which are recorded in the project's run records. Both revisions have the
same outline, pins and ports, so a neighbour does not have to change when the
revision changes.

The top-level figures here are those of release 1.0 (``ccfdf23``). The
design has had RTL repairs since. Its banks pass sign-off again, but its
tops do not yet pass sign-off, so a hand-off of the tops from the current
design is not signed off.

Outline and layers
------------------

The outline is an L, a box of 447.12 x 223.56 um with its northeast quarter
(x > 223.56 um, y > 111.78 um) removed for the micro-op cache. The box is
twice as wide as it is high, and half its height is the bank's height plus
one 12 um channel, rounded down to whole rows (111.78 um). The banks are
identical 119.718 x 99.9 um partitions, all placed in R0:

.. list-table:: Bank placement (lower left corner)
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
   * - ``u_bank0``
     - 64.368
     - 0.270
   * - ``u_bank1``
     - 195.696
     - 0.270
   * - ``u_bank2``
     - 327.024
     - 0.270
   * - ``u_bank3``
     - 92.016
     - 111.780

The banks route signals on M1 to M6 and carry supply straps up to M7, which
are their supply pins. The top routes signals on M1 to M7, and M8 and M9 over
the block carry only our supply mesh. In practice the routers start at M2 in
both levels, and M1 holds only the cells' pins and rails. In the signed-off
final top, 4,130 um of its 342,365 um of signal wire is on M7 and none on M1,
and in the base top 2,627 um of 341,603 um (release-1.0).

In the top's floorplan the notch has no rows, a placement blockage and a
routing obstruction on every layer. The top's LEF abstract leaves it open, so the micro-op cache can use all layers there. The
lookup pins stand on the notch's two inner edges and reach 0.192 um into the
L, not into the notch.

The outline, pins and macro placement of both revisions come from the same
committed files. The bank's die is set in the bank's flow configuration, its
pins by the bank's pin-order file, and its macros by the bank's macro
placement script. The top's die follows from the bank's abstract, its pins
from the top's pin-order file and the banks' places from the top's macro
placement script. Two checks hold the final revision to the base. The
``[frozen]`` table of each level's final sign-off configuration compares the
pins, pin order and outline with the routed base database, and
``make floorplan-compare`` compares every macro and bank by name, place and
orientation. On the final bank both pass against the base (bank-final-r1),
and the frozen check passes again after its ECO (bank-final-data).
``make floorplan-compare`` passes on both levels as signed off, and the final
top's frozen check passes in its release sign-off (release-1.0). The
comparison fails
on a layout with one bank moved by 0.54 um, and names it (compare-probe-1).
The frozen check fails on a copy of the final bank with one pin moved by
0.144 um, and names the pin (frozen-probe-1).

Pin order
---------

The fetch and fill neighbours route against the pin order of the top's
pin-order file (``flow/top/pin_order.tcl``). Each pin is a 0.024 um wide
rectangle, 0.192 um long into the die, on the nearest track of its layer. An M5
pin skips the columns of the top's M5 supply straps (a pair every 2.16 um),
so the pitch on those edges opens where a strap stands. The positions below
are pin centres of the base top's floorplan in top-base-route-2, whose M5
pins moved off the straps after top-base-route-1.

.. list-table:: Top pins
   :header-rows: 1

   * - interface
     - edge and direction
     - order
     - layer
     - pitch
   * - line fill
     - west, south to north, y 1.020 to 222.540 um
     - ``fill_data[0:255]``, ``fill_valid``, ``fill_ready``,
       ``fill_addr[0:47]``, ``fill_data[256:511]``
     - M4
     - 0.384 to 0.432 um (562 pins spread evenly, each on its nearest track)
   * - lookup request
     - notch inner vertical edge (x = 223.56 um), south to north,
       y 112.764 to 121.980 um
     - ``lookup_valid``, ``lookup_addr[0:47]``
     - M4
     - 0.192 um
   * - lookup result
     - notch inner horizontal edge (y = 111.78 um), west to east,
       x 224.556 to 236.460 um
     - ``lookup_resp_valid``, ``lookup_hit``, ``lookup_type[0:1]``,
       ``lookup_target[0:47]``
     - M5
     - 0.192 um, 0.624 um across a strap pair
   * - scan, clock, resets, AXI4-Lite
     - south, west to east under the west column, x 1.020 to 65.004 um
     - ``scan_in[0:3]``, ``scan_out[0:3]``, ``scan_en``, ``rst_n``, ``clk``,
       ``axi_aresetn``, ``clk_axi_phase``, then the AXI4-Lite channels in the
       order AW, W, B, AR, R
     - M5
     - 0.528 um, up to 0.816 um across a strap pair

The lookup request and result start 1 um from the notch's inner corner, so
the two groups meet the micro-op cache at one corner.

The banks' pins follow the bank's pin-order file (``flow/bank/pin_order.tcl``)
and matter only to a rebuild of the top. They stand on the bank's north edge
on M5, west to east at a pitch of 0.336 um, as 0.024 x 0.48 um rectangles,
with two empty slots between groups. ``clk`` is at the middle of the edge.

.. list-table:: Bank pins, north edge (bank-base-route-2)
   :header-rows: 1

   * - group
     - order
     - x (um)
   * - dispatch
     - ``fill_valid``, ``fill_set[0:8]``, ``fill_tag[0:13]``,
       ``fill_target[0:29]``, ``fill_type[0:1]``
     - 22.188 to 40.668
   * - credit
     - ``fill_credit``
     - 41.676
   * - lookup
     - ``lookup_valid``, ``lookup_addr[0:47]``
     - 42.684 to 58.812
   * - clock
     - ``clk``
     - 59.820
   * - result
     - ``lookup_hit``, ``lookup_type[0:1]``, ``lookup_target[0:47]``
     - 60.828 to 77.628
   * - AXI4-Lite
     - AW, W, B, AR, R channels
     - 78.636 to 111.228
   * - resets and phase
     - ``rst_n``, ``axi_aresetn``, ``clk_axi_phase``
     - 112.236 to 112.908
   * - scan
     - ``scan_en``, ``scan_in[0:3]``, ``scan_out[0:3]``
     - 113.916 to 116.604

Clocks
------

``clk`` is the core clock, 900 MHz (1111 ps) in the functional mode ``func``
and 100 MHz in the scan shift mode ``shift``. It is the block's only clock
pin. The block makes ``clk_axi`` (450 MHz) from it inside, through a clock
gate that opens in every other cycle, and each bank gates its own copy.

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

``clk_axi_phase`` is an ordinary registered ``clk`` output. The master must
read the phase again after every ``axi_aresetn``, because the phase restarts
at its release. A reset of ``rst_n`` alone does not move it.

The top's tree drives each bank's clock pin from a driver of its own, early
by the bank's own insertion delay, so that the bank's registers and the top's
land at one mean arrival. Delay buffers ahead of each tree's root and each
bank driver were added until every tree and bank matched the latest, which
put them all at 525 to 540 ps at SS in the flow's report after the tree
(top-base-route-1). The sign-off runs of each level as it is signed off
measured these mean arrivals on the routed and extracted levels:

.. list-table:: Mean clock arrival at the registers (ps)
   :header-rows: 1

   * - level and clock
     - SS
     - TT
     - FF
     - run
   * - top base, ``clk`` from the block's pin
     - 490
     - 374
     - 309
     - release-1.0
   * - top base, ``clk_axi`` from the block's pin
     - 477
     - 363
     - 300
     - release-1.0
   * - bank base, ``clk`` from the bank's pin
     - 245
     - 179
     - 141
     - bank-base-eco
   * - bank base, ``clk_axi`` from the bank's pin
     - 305
     - 222
     - 176
     - bank-base-eco
   * - bank final, ``clk`` from the bank's pin
     - 263
     - 192
     - 152
     - bank-final-r1
   * - bank final, ``clk_axi`` from the bank's pin
     - 308
     - 226
     - 179
     - bank-final-r1
   * - top final, ``clk`` from the block's pin
     - 499
     - 380
     - 313
     - release-1.0
   * - top final, ``clk_axi`` from the block's pin
     - 488
     - 370
     - 304
     - release-1.0

The final bank's tree is 18 ps longer at SS than the base's. Both tops'
figures are those of their release sign-offs, each on the views of its own
bank after its ECO, and the final top's clk arrives 9 ps later at SS than
the base's. The final top's third ECO round gave two lookup port registers
clock buffers of their own, and its port skew reads 54.9 ps at most against
55.6 at SS, on ``u_lookup_front.bank_lookup_addr[5]``. The base top's reads
43.3 ps at SS and 48.8 ps at FF, on ``u_lookup_front.bank_lookup_valid[2]``
at FF (release-1.0).

Resets
------

Both resets are asynchronous and active low at the pins. Each enters a
two-flop synchronizer on ``clk``, and must be held low for at least 4 ``clk``
cycles with ``clk`` running. They may be asserted and released in either
order, together or alone. At power-up both are asserted. The constraints
bound each pin's wire to its synchronizer by one ``clk`` period (1111 ps)
and check no hold on it.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - after release
   * - ``rst_n``
     - the core domain: fill path, filter, ring, dispatcher and credits, the
       banks' queues, pipelines, pseudo-LRU state and counters
     - 4 ``clk`` cycles
     - ``fill_ready`` stays low for at least two more cycles, and lookups
       are taken once the release reaches the lookup port register. The
       banks then clear their tag arrays for 256 cycles, in which lookups
       are answered as misses.
   * - ``axi_aresetn``
     - the AXI slaves and configuration registers
     - 4 ``clk`` cycles
     - the AXI ports take no transfer for up to 16 ``clk`` cycles, and
       ``clk_axi_phase`` restarts

A fetch unit does not need to wait for the tag sweep to finish, but it gets
no hits before it ends. An AXI master that keeps offering a transfer through
the 16 cycles is served once the ready signals rise.

Port budgets
------------

The block's port delays count from the mean clock arrival at its registers,
not from the ``clk`` pin. In the final top as signed off that arrival is
499 ps after the pin at SS (release-1.0, see `Clocks`_), and the chip's side of each path has the figure of the
outside column, counted from the same arrival. Every input is constrained with a ``BUFx2_ASAP7_75t_R`` driver and
every output with a 5 fF load. Minimum delays are 0 ps, and the clock
uncertainty is 33 ps for setup and 8 ps for hold.

.. list-table:: Top ports, ``func``
   :header-rows: 1

   * - ports
     - clock
     - outside the block
     - inside the block
   * - ``fill_valid``, ``fill_addr``, ``fill_data`` (in)
     - ``clk``
     - 555 ps
     - 523 ps to the fill port register
   * - ``fill_ready`` (out)
     - ``clk``
     - 555 ps
     - 523 ps
   * - ``lookup_valid``, ``lookup_addr`` (in)
     - ``clk``
     - 445 ps
     - 633 ps to the lookup port register
   * - ``lookup_resp_valid``, ``lookup_hit``, ``lookup_type``,
       ``lookup_target`` (out)
     - ``clk``
     - 500 ps
     - 578 ps from the response register
   * - ``axi_*`` but ``axi_aresetn`` (in and out)
     - ``clk_axi``
     - 1100 ps
     - 1089 ps of the 2222 ps period
   * - ``clk_axi_phase``, ``scan_out`` (out)
     - ``clk``
     - 500 ps
     - 578 ps
   * - ``scan_in`` (in)
     - ``clk``
     - 555 ps
     - 523 ps
   * - ``rst_n``, ``axi_aresetn`` (in)
     - asynchronous
     - 
     - at most 1111 ps from the pin to the synchronizer

In ``func``, ``scan_en`` is held at 0 by case analysis and is not timed, and
the setup paths along the scan chains through the banks are false paths, as
"Eresma-BTB plan" explains under its clocks. In ``shift`` every port has
5000 ps outside the block in and out of the 10 ns period. ``scan_en`` is then
timed against ``clk`` like ``scan_in``, into the banks as well, since the
banks' timing views keep its arcs. It is high throughout the shift, so every
clock gate passes ``clk``.

The bank's budgets are the top's share of each path and apply only when
the top is rebuilt. In ``func``, dispatch, credit, result, reset, phase and
``scan_in`` pins have 555 ps outside the bank, the lookup inputs 700 ps, the
AXI4-Lite pins 1100 ps on the bank's ``clk_axi``, and ``scan_out`` 300 ps,
while ``scan_en`` is held at 0 and not timed. In ``shift`` the bank's inputs,
``scan_en`` included, have 5000 ps and ``scan_out`` 4000 ps.

Timing on the bank views
------------------------

The top is signed off on the banks' Liberty views, and its own sign-off
times each bank as one cell. The views differ from the flat netlists in
three ways. They leave out the bank's own derates, because the top derates
the bank as a cell. They drop the bank's ``clk_axi`` and time its AXI
registers from ``clk`` through the gate. And they hold only the bank's
boundary paths, so a path inside a bank is judged by the bank's own
sign-off alone. Flat timing read the base as signed off both ways at every
corner (the banks after their ECO round, the top after its swap round,
release-1.0):

.. list-table:: Worst slack of the base block (ps, release-1.0)
   :header-rows: 1

   * - corner
     - setup, flat
     - setup, on the views
     - hold, flat
     - hold, on the views
   * - SS
     - +7.3
     - +8.1
     - +24.3
     - +33.2
   * - TT
     - +150.6
     - +160.5
     - +9.7
     - +17.8
   * - FF
     - +229.2
     - +244.8
     - +3.0
     - +9.8

Setup at SS reads 0.8 ps worse flat. Hold reads 7 to 9 ps worse flat at
every corner, and the flat worst hold endpoints are scan links inside the
banks (``u_queue.slot_gen[3].data[23]`` at TT and FF), which the views
leave out and the bank's own sign-off judges. The top's SDC sets the
``scan_in`` paths into the banks false for setup in ``func`` by naming the
banks' ``scan_in`` pins as endpoints. Flat, those pins are no endpoints, so
the flat run sets the same exception through them. The paths into the SRAM
macros rest on the kit's typical-only macro models, so every figure on those
paths is an estimate. Flat timing of the final revision as signed off (both levels after their
ECO rounds, release-1.0) reads setup +11.9 ps flat and +21.0 ps on the
views at SS, +154.0 and +169.4 ps at TT, +228.9 and +251.1 ps at FF, and
hold +1.3 ps flat and +5.6 ps on the views at FF, +13.1 and +14.2 ps at TT,
+24.5 and +26.3 ps at SS. So the views read the final's setup 9 to 22 ps
and its hold 1 to 4 ps better than flat timing does, and flat timing
passes at every corner. The worst flat hold endpoint at FF is a scan link
inside each bank (``u_lookup.compare_key[39]``, +1.3 ps), which the views
leave out and the bank's own sign-off judges, at the same +1.3 ps.

Power and IR drop
-----------------

The block has one supply, VDD and VSS. Its top grid is a mesh on M8 and M9
over the whole outline except the notch, joined down through M7 to the
banks' grids. The chip's grid feeds the block at the M9 straps of that mesh,
and our IR analysis places its feed points there. The drop from those
straps to any cell is limited to 2% per rail in total. The drops of the two
levels add, so 1.5% is given to the top and 0.5% to each bank. The drop in
the chip's grid above the M9 straps is not part of that budget.

.. list-table:: Power at TT on the ``workload`` activity, and static IR drop
   :header-rows: 1

   * - level and revision
     - power
     - IR drop (limit)
     - run
   * - bank, base
     - 22.8 mW
     - 0.45% (0.5%)
     - release-1.0
   * - bank, final
     - 23.9 mW
     - 0.45% (0.5%)
     - release-1.0
   * - whole block, base
     - 122.9 mW
     - 0.81% VDD, 0.82% VSS in the top (1.5%)
     - release-1.0
   * - whole block, final
     - 127.1 mW
     - 1.45% VDD, 0.82% VSS in the top (1.5%)
     - release-1.0

The final block's worst path from the M9 straps to a cell therefore drops at
most 1.45% + 0.45% = 1.90% of the 2%. Its worst VDD drop in the top (10.1 mV)
is at one repeater, ``wire6710``, at (334.9, 111.8) um on the notch's lower
edge, where the M8 and M9 mesh stops; before the final's ECO rounds the top
read 0.81%. A repeater placed there by a later ECO can take the top over
its 1.5%, so that edge wants a closer look before any further ECO. The analysis counts 3 mW for each
``fakeram_256x128``, 2 mW for each ``fakeram_256x64`` and 1.5 mW for each
``fakeregfile_128x64``, 46 mW of macro power for the block. These power and
IR figures are estimates, because the macro power is the figure assumed by
the analysis and not a model of the macros.

Hand-off views
--------------

``make handoff`` writes the views of both levels and both revisions from the
routed databases, and ``make VARIANT=base handoff-bank`` or ``handoff-top``
writes one. They go to ``build/handoff/LEVEL-VARIANT/`` and are not kept in
the repository. The bank is handed off from the stage that its views for the
top were written from. Nothing is rebuilt, and a level whose database is
missing fails its target by name while the others are still written. Each level is
handed off from the stage that it is signed off from: the base bank after
its ECO round (``7_eco``), the base top after its swap round (``11_eco``),
the final bank after its ECO (``7_eco``), and the final top after its swap
round (``10_eco``). The release run wrote the views of both revisions from
their signed-off databases, with the manifest (release-1.0). The pin order for the
neighbours is handed over as the committed pin-order files themselves, which
the table under `Pin order`_ describes.

.. list-table::
   :header-rows: 1

   * - view
     - top (``eresma_btb``)
     - bank (``eresma_bank``)
   * - GDS
     - ``eresma_btb.gds``, with the banks merged in
     - ``eresma_bank.gds``
   * - LEF
     - ``eresma_btb.lef``, the abstract with the L's obstructions
     - ``eresma_bank.lef``, the abstract that the top is built on
   * - Liberty
     - not written, since the top is timed from its netlist and parasitics
       on the bank views
     - ``eresma_bank_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - netlist
     - ``eresma_btb.v``, banks instantiated as ``eresma_bank``
     - ``eresma_bank.v``
   * - SPEF
     - ``eresma_btb_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``eresma_bank_slow.spef``, ``_typical.spef``, ``_fast.spef``
   * - SDC
     - ``eresma_btb.func.sdc``, ``eresma_btb.shift.sdc``
     - ``eresma_bank.func.sdc``, ``eresma_bank.shift.sdc``

The SPEF files are extracted by OpenRCX with the kit's rules. The kit has one
set of rules for all corners, so the three files of a level are the same
extraction under three names. The SDC files are our constraints of each
mode, read on the routed level and written back by the timer. Our
constraints place each port delay at the mean clock arrival through a helper
of our sign-off tool, and the written files name the register clock pin
that stands for that mean instead, so they need no helper. Times are in ps
and loads in fF.

``build/handoff/manifest.tsv``, written by ``scripts/manifest.py``, lists every
file with its size, SHA-256, the make target that wrote it, the commit
(``git describe``, with ``-dirty`` when the checkout had changes) and the
source databases with their build times. A level that failed is listed as not
written.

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
