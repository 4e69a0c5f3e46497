Runs
====

Every run that decided something, newest first. Slack is at SS with 5% OCV
and 33 ps of setup uncertainty, with ideal clocks before the clock tree and
propagated clocks after it. Hold is the worst hold slack of the same stage.
Overflow is the global router's, and DRC is the detailed router's violation
count. Area is standard-cell area from the placement report. The fakeram and
fakeregfile macros have typical views only, so every slack that crosses a
macro is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level, revision
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - top-final-eco-1
     - top, final
     - ECO on top-final-route-2, routing not finished
     - +10.5 (estimated)
     - 0
     - +20.0 (FF, estimated)
     - 
     - 118 at iteration 12
     - 
   * - top-base-eco-2
     - top, base
     - ECO on top-base-route-3, routing not finished
     - +2.4 (estimated)
     - 0
     - +20.0 (FF, estimated)
     - 
     - 73 at iteration 10
     - 
   * - top-final-route-2
     - top, final
     - detailed route, stopped at 20 iterations
     - -4.4 (ECO's extraction)
     - 
     - -20.2 (FF)
     - 0
     - 4
     - 
   * - bank-base-eco-1
     - bank, base
     - ECO on bank-base-route-2, routing stopped
     - +38.3 (estimated)
     - 0
     - +10.0 (FF, estimated)
     - 
     - 665
     - 
   * - bank-final-eco-2
     - bank, final
     - ECO on bank-final-route-1, stopped
     - +20.5 (estimated)
     - 0
     - +10.0 (FF, estimated)
     - 
     - 
     - 
   * - top-base-eco-1
     - top, base
     - ECO on top-base-route-3, dropped
     - +5.9
     - 0
     - -29.7 (FF)
     - 
     - 0
     - 
   * - top-base-route-3
     - top, base
     - detailed route, sign-off without drc and the bench checks
     - +11.9
     - 0
     - -30.0 (FF, 28 endpoints)
     - 0
     - 0
     - 
   * - hold-count-1
     - top, base
     - hold buffers by group, on top-base-groute-2
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-base-groute-2
     - top, base
     - global route, new pins
     - +0.04
     - 0
     - +9.4 (FF)
     - 0
     - 
     - 
   * - top-final-groute-2
     - top, final
     - global route, new pins
     - +4.58
     - 0
     - +10.0 (FF)
     - 0
     - 
     - 
   * - top-final-groute-1
     - top, final
     - global route
     - +1.42
     - 0
     - met (10 ps margin)
     - 0
     - 
     - 
   * - top-base-route-2
     - top, base
     - detailed route stopped
     - +1.08 (global route)
     - 0
     - +10.1 (FF, global route)
     - 0
     - 46 to 53
     - 
   * - bank-final-eco-1
     - bank, final
     - ECO routed, sign-off stopped
     - -27.6
     - -1424
     - pass
     - 
     - 0
     - 
   * - flat-base-1
     - both, base
     - flat timing
     - -8.1
     - -185.9
     - -38.3 (FF)
     - 
     - 
     - 
   * - top-base-route-1
     - top, base
     - routed, GDS, whole sign-off
     - -29.0
     - -31.1
     - -38.3 (FF)
     - 0
     - 0
     - 14.1% of the rows placed
   * - bank-final-route-1
     - bank, final
     - routed, GDS, whole sign-off
     - +2.3
     - 0
     - -3.1 (FF)
     - 0
     - 0
     - 3,987 (70.0% with macros)
   * - bank-base-route-2
     - bank, base
     - routed, GDS, whole sign-off
     - -8.2
     - -47.3
     - +2.1 (FF)
     - 0
     - 0
     - 3,204 (63.4% with macros)
   * - top-base-groute-1
     - top, base
     - global route
     - -413
     - 
     - -129.6
     - 335
     - 
     - 
   * - top-final-place-1
     - top, final
     - global and detailed placement
     - +51.1
     - 0
     - -12.1
     - 
     - 
     - 13.8% of the core
   * - bank-base-route-1
     - bank, base
     - routed, GDS, whole sign-off
     - -4.0
     - -29.8
     - +6.2 (FF)
     - 0
     - 0
     - 3,152 (62.9% with macros)
   * - bank-final-place-q8
     - bank, final
     - global and detailed placement
     - +76
     - 0
     - 
     - 
     - 
     - 52.9% of the rows
   * - bank-place-4
     - bank, final
     - global and detailed placement
     - +30.5
     - 0
     - +11.5
     - 
     - 
     - 8,128 (67% of the core)
   * - bank-place-3
     - bank, final
     - global and detailed placement
     - +18.0
     - 0
     - +11.7
     - 
     - 
     - 8,163 (67% of the core)
   * - bank-place-base-1
     - bank, base
     - global and detailed placement
     - +87.1
     - 0
     - +11.1
     - 
     - 
     - 45.3% of the core
   * - bank-place-2
     - bank, final
     - global and detailed placement
     - +104.4
     - 0
     - +11.2
     - 
     - 
     - 8,017 (66% of the core)
   * - bank-place-1
     - bank, final
     - global and detailed placement
     - -58.4
     - -441.8
     - 
     - 
     - 
     - 8,035 (66% of the core)
   * - bench
     - top and bank, both
     - RTL testbench, ten runs
     - 
     - 
     - 
     - 
     - 
     - 

Records
-------

top-base-eco-2 and top-final-eco-1
   The second ECO round on the base top and the first on the final, with
   the port register edit limited to leaves within 25 um, the clock leaf
   split, the long-net split, and hold repaired to a 20 ps margin.

   .. list-table::
      :header-rows: 1

      * - func
        - base before
        - base after repair
        - final before
        - final after repair
      * - setup, SS
        - +11.1 ps
        - +2.4 ps
        - -4.4 ps
        - +10.5 ps
      * - hold, FF
        - -30.0 ps
        - +20.0 ps
        - -20.2 ps (shift -30.3)
        - +20.0 ps
      * - slew violations, SS
        - 47
        - 0
        - 41
        - 1
      * - cells added / nets routed again
        - 
        - 2,331 / 8,994
        - 
        - 2,108 / 8,294

   The port edit moved no register on either top. It gave 7 early port
   registers on the base (5 leaves) and 11 on the final (3 leaves) a
   ``BUFx4f`` of their own. The clock leaf split added 5 buffers on the base
   and 10 on the final, among them one for the dispatcher's credit counters,
   whose leaf buffer stands 75 um away (83 ps of clock slew at SS). The
   20 ps hold margin found 1,627 endpoints short on the base, and cost about
   2,200 hold buffers there and 2,000 on the final (the cells added, less
   those of repair_design and the edits), about as many as the flow had put
   in. It took the base's estimated setup down to +2.4 ps. The round's
   summary line for hold buffers reads the resizer's counter, which gave 78
   and 135 here, and is wrong. That margin is too wide, and the next round should go back to
   10 ps with the repair of FF in a session of its own (see hold-count-1).

   Neither round finished routing before the session ended: the base stood
   at 73 violations in its tenth iteration and the final at 118 in its
   twelfth, each iteration taking up to 20 minutes. No sign-off has read
   either result.

top-final-route-2
   The final top's first detailed route (from top-final-groute-2) kept one
   to five violations from its 16th iteration on, at 20 minutes an
   iteration: a short and spacing at (223.6, 111.8) at the notch, among the
   lookup response's output buffers and port pins, on ``_03665_``,
   ``_03506_`` and ``bank_lookup_addr[6]``. It was stopped at the 43rd
   iteration and run again with ``DETAILED_ROUTE_END_ITERATION = 20``, which
   left 4 violations at the same place. The ECO round routes those nets
   afresh. Its own extraction reads setup -4.4 ps at SS, hold -20.2 ps at FF
   (shift -30.3 ps), 41 slew violations, and 83.1 ps of clock slew at the
   credit counters.

   Changing ``flow/top/config.mk`` for that setting made a later ``make`` of
   the final top run synthesis again, which removed ``1_2_yosys.v`` before
   it was stopped. The netlist was written again by ``make top-synth`` with
   the same script and inputs. Later stages were kept.

bank-base-eco-1 and bank-final-eco-2
   ECO rounds on the routed banks with the long-net split, placement
   estimates under the extraction, and the clock leaf split. The worst
   paths of both banks end on nets that fan a chosen way out to the
   pseudo-LRU's set groups: 36 to 104 loads, whose far loads arrived 70 to
   120 ps after the driver with up to 370 ps of slew (base ``_08045_``, 104
   loads, 119 ps; final ``net2477``, 99 loads, 107 ps). The edit split 12
   such nets on the base (40 buffers) and 18 on the final (56 buffers).

   .. list-table::
      :header-rows: 1

      * - at SS, func
        - base before
        - base after repair
        - final before
        - final after repair
      * - setup
        - -8.2 ps
        - +38.3 ps
        - +2.3 ps
        - +20.5 ps
      * - hold at FF
        - +2.2 ps (shift -0.6)
        - +10.0 ps
        - -3.1 ps
        - +10.0 ps
      * - slew violations
        - 37
        - 0
        - 20
        - 0

   The "after repair" figures are estimates: the changed nets are not yet
   routed. The first try of this repair on the final (without estimates for
   new nets) had read +21.0 ps and routed to -27.6 ps, so only a routed
   result counts.

   Routing did not finish. On both banks the router stopped at its second
   iteration on a scan input without an access point
   (``u_lookup.input_key[22]/SI``, ``u_lookup.result_high[5]/SI``), and the
   round then destroyed that net's wire and routed again from the start. On
   the base, the second try stayed at 665 violations from its fourth to its
   64th iteration: 528 of them were clock nets that the round had rebuilt
   with the tree's double-spacing rule, against the rails at their pins. The
   final's second try was stopped for the same reason. Rebuilt nets now drop
   that rule, routing stops at 20 iterations, pins without access from an
   earlier try are routed afresh from the start, and both rounds run again.

top-base-eco-1
   The first ECO round on the routed base top (``make top-eco``), with the
   port register edit reaching 150 um, the long-net split and hold repair
   at a 10 ps margin. It added 392 cells, resized 55, routed 1,925 nets again
   and ended with 0 violations after 13 iterations.

   .. list-table::
      :header-rows: 1

      * - at SS / FF, func
        - before (extracted)
        - after repair (estimated)
        - after routing (extracted)
      * - setup
        - +11.1 / +246 ps
        - +10.3 / +246 ps
        - +5.9 / +247 ps
      * - hold
        - +28.8 / -30.0 ps
        - +25.1 / +10.3 ps
        - +21.6 / -29.7 ps
      * - slew violations
        - 47 / 9
        - 0 / 0
        - 10 / 4
      * - worst clock pin slew
        - 55.4 ps
        - 53.6 ps
        - 327.3 ps

   The edit moved ``u_lookup_front.bank_lookup_valid[0]`` onto the leaf of
   ``bank_lookup_valid[1]``, whose nearest sink stood 132 um away. That leaf
   then reached the register over 130 um of wire, with 327 ps of slew at its
   clock pin, and its new clock (447 ps at FF) is what fails hold by 29.7 ps.
   The edit was given a reach of 25 um, and hold repair a margin of 20 ps, to
   cover the difference between estimated and routed wire on new nets. This
   result was not signed off.

top-base-route-3
   The base top of top-base-groute-2 routed in detail: 0 violations after 44
   minutes at 5 threads, where top-base-route-2 had stopped at 46 to 53 on
   pins under the M5 straps. A ``signoff run --only`` of every check but
   drc, lock and the bench, coverage, mutant and gate-level checks (out
   folder top-base-r3) gave:

   .. list-table::
      :header-rows: 1

      * - item
        - top-base-route-1
        - top-base-route-3
      * - setup, func, SS
        - -29.0 ps
        - +11.9 ps
      * - output setup, shift, SS (``scan_out``)
        - -625 ps
        - met
      * - hold, FF
        - -38.3 ps, 71 endpoints
        - -30.0 ps, 28 endpoints
      * - port skew, SS / FF
        - 62 / 72 ps on 58 registers
        - 58.2 / 56.9 ps on 3 / 1 registers
      * - clock pin slew, TT
        - 60.5 ps
        - met
      * - data slew, SS
        - 148 pins, 584 ps
        - 47 pins, 431 ps
      * - equiv and rtl (16 bank scan_in pins, 8 compactor counters)
        - open
        - pass

   The scan chains in the RTL's order settled both ``equiv`` and ``rtl``,
   including the eight compactor counters that ``rtl`` had left undecided:
   they were undecided because of the mismatched scan pins elsewhere, not
   because of the counters themselves. ``make top-scan-sim`` passes on the
   routed netlist through all four chains (``SCAN SHIFT PASS``).

   The hold misses are all ``u_dispatcher.slot[1]`` to ``port[1]``: the
   cluster buffer behind the port[1] gate (``clk_cluster_4``, 21 loads) takes
   96 ps at FF, nearly all of it the wire from the gate, which global routing
   had read shorter. The slew misses are repeaters on long nets. The port
   skew misses are single registers: ``bank_lookup_valid[0]`` and ``[2]``
   hang on two of four leaves 104 ps apart at SS, and a few staging ring and
   fill port registers sit on short early leaves at the west edge. These
   three are the targets of the top's ECO.

hold-count-1
   ``scripts/hold_buffers.tcl`` on the databases of top-base-groute-2, one
   openroad session of one thread each: the global-route database with the
   three corners as the flow reads them (1 min 46 s), the database after the
   tree (1 min 55 s), the global-route database at FF alone (1 min 2 s) and
   with the ``shift`` constraints (1 min 19 s). The script follows every
   hold buffer forward to the endpoints that it feeds and back to its
   startpoints, groups it, then takes all hold buffers out and reads each
   group's hold again on the same tree. Wires are estimated from placement
   throughout. The global-route database gives::

      group                        endpoints  buffers  per endpoint     HB    BUF
      ring macro inputs                  159      128          0.81    118     10
      fill port input registers          554     1083          1.95   1083      0
      lookup input registers              52       94          1.81     93      1
      bank input pins                      0        0             -      0      0
      AXI inputs and registers           126      746          5.92    631    115
      dispatch registers                  21       64          3.05     42     22
      scan links                          41       41          1.00     32      9
      other                              247       17          0.07     17      0
      total                             1200     2173          1.81   2016    157

      without hold buffers at FF, deficit = 10 ps - slack, one HB 42.1 ps (ps)
      group                        endpoints  short  launch    path  capture   hold  deficit   worst     HB
      ring macro inputs                  159    140     351      22      359     50     20.5    36.1    140
      fill port input registers          554    554     332      11      399      5     78.8   103.4   1354
      lookup input registers              52     51     332      12      414      5     92.7    94.9    147
      AXI inputs and registers           126    120     332      20      535      4    176.3   219.1    572
      dispatch registers                  21     21     387      12      487      6     99.7   121.5     63
      scan links                          41     38     357       0      374      5      3.9    28.9     38
      other                              247      4     352      19      364      5    -33.7     0.8      4
      bank input pins with a hold check: 516, worst slack 41.1 ps

   The database after the tree has the same groups with 2,022 buffers (637
   on the AXI group, 118 on the ring) and the same deficits within 1 ps. The
   derivation and its table are in the plan, under the top's clocks: about
   1,600 buffers, against 2,173.

   Nearly all of the difference is on the AXI group. The flow's first hold
   repair after the tree started from ``-207.433 | -51164.773 |
   u_axi_slave.bank_wdata[14]$_DFF_P_/D`` and found 992 endpoints short
   (RSZ-0046), while at FF timed on its own no AXI endpoint needs more than
   69 ps. In a session with three corners the FF path of that endpoint shows
   the capture clock through ``clk_core_root`` at 323.78 ps, the SS value,
   where the launch clock passes the same buffer at 184.53 ps, and the
   ``clk_axi`` gate's output at 438.52 ps, also as at SS. Defining FF first
   changes nothing. So the generated clock's source latency is taken from the
   slow corner at every corner, and the repair pads every ``clk_axi``
   endpoint by about 150 ps at FF. The figures of the AXI group:

   .. list-table::
      :header-rows: 1

      * - figure
        - three corners, one session
        - FF alone
      * - ``u_clocking.u_axi_clock_gate`` output at FF
        - 438.5 ps
        - 288.5 ps
      * - AXI registers' clock at FF, median with OCV
        - 535 ps
        - 385 ps
      * - endpoints short without buffers
        - 120 of 126
        - 73 of 126
      * - median and worst deficit at FF
        - 176.3 and 219.1 ps
        - 5.8 and 69.1 ps
      * - HB4xp67 needed, summed by endpoint
        - 572
        - 133
      * - ``bank_wdata[14]`` with its six buffers, at FF
        - +3.9 ps
        - +168.7 ps

   Placement estimates read the short port paths faster than the global
   routes. With all buffers in place, in the same session, the fill
   registers' median hold slack at FF is -3.5 ps on placement estimates and
   +26.8 ps on global routes, and the lookup registers' -15.6 and +18.3 ps.
   The worst endpoint is at -34.8 ps on placement estimates
   (``u_dispatcher.port[1].tag[10]``) and at +6.7 ps on global routes. The plan therefore takes the pin-to-register paths from
   the global routes.

   With the ``shift`` constraints, ``scan_en`` at 1 turns off the hold checks
   of the scan flops' D pins, so none of the fill, AXI or dispatch endpoints
   has a hold check there. What shift checks among the buffered endpoints is
   44 ring inputs, 6 lookup endpoints, 8 scan links and 10 others, and with
   the buffers in place placement estimates read -15.9 ps at FF in shift
   (``u_lookup_front.request_valid``). How much of the AXI group's 133 at FF
   comes from the shift budget that the flow adds to the AXI inputs was not
   measured.

   The script stops with ``HOLD ERROR: no hold buffers (hold*) in
   .../3_place.odb`` on the placed database, and with ``HOLD ERROR:
   162 hold buffers left unclassified, more than 49`` on a scratch copy of
   the global-route database in which 300 repair buffers were renamed
   ``hold_*``, exiting 1 both times. No repair was tried with FF in a session
   of its own, TT is not reported, and the sign-off's reading of ``clk_axi``
   at FF was not examined.

top-final-groute-2
   The final top on the final bank's views from the new pin placement,
   through global routing: 2,070 hold buffers after the tree, 2,138 at
   global route, 0 overflow, setup +4.58 ps at SS and hold +31.0 / +17.7 /
   +10.0 ps at SS / TT / FF. Its floorplan and placement were compared with
   the base's: ``check_floorplan.py compare`` passes on all eight macros and
   banks at both stages, and the 2,814 pin shapes of the two floorplans are
   identical (a listing of each, compared line by line). The frozen check of
   sign-off needs the routed base and was not run. The picture is
   ``runs/img/top_final_groute_clock.png``.

top-base-groute-2
   The base top from a new floorplan whose M5 pins skip the supply strap
   columns (see top-base-route-2), through placement, the clock tree and
   global routing with the flow of top-base-route-2. The stitch again gave
   chains of 839, 839, 839 and 840 top flops with 2 lockup latches. After the
   tree the clock pins arrive at 284 to 599 ps at SS (the bank pins first,
   as the tree plans), with 2,022 hold buffers
   and -42.9 ps of hold left for global route. At global route: 0 overflow,
   setup +0.04 ps at SS (``u_fill_port.reserved[6]``, from ``fill_valid``),
   hold +31.6 / +16.9 / +9.4 ps at SS / TT / FF, and 2,173 hold buffers.
   Detailed routing was not started, since it could not end before the
   session's landing. The pictures ``runs/img/top_base_groute_clock.png``
   and ``runs/img/top_base_congestion.png`` are of this run.

top-base-route-2
   The base top again from synthesis, with the chains stitched in the RTL's
   order, the AXI multicycle paths at the banks, hold repaired at SS, TT and
   FF and in shift, the kit's HB cells free for hold repair, a 20% slew
   margin, and the clock gates at the notch left on their net instead of
   behind a cluster buffer. The banks are the routed ones of
   bank-base-route-2 and bank-final-route-1, read through a copy of their
   views.

   The cause of the old hold misses was read from top-base-route-1 before
   the run: the dispatch port registers behind ``u_dispatcher.port[1]``'s
   gate were clocked 128 ps after their source registers at SS and 110 ps at
   FF, because the gate hung on a cluster buffer and drove two clusters over
   long wires (95 ps of wire at FF ahead of one of them), and the lookup
   front end's port registers came through two cluster buffers and a gate,
   about 100 ps after the mean. The AXI address into ``u_bank3`` was timed
   one ``clk`` period where the design has two, since the bank's view cannot
   hold its own ``clk_axi``. With the multicycle paths, the same routed
   database read +1082 ps on that path.

   .. list-table::
      :header-rows: 1

      * - figure
        - top-base-route-1
        - top-base-route-2
      * - top registers' clock arrival at SS after the tree
        - 525 to 540 ps mean per tree
        - 488 to 597 ps, means 526 to 539 ps per tree and bank
      * - hold buffers after the tree
        - 4,764
        - 2,004
      * - hold buffers at global route
        - 4,926
        - 2,097
      * - worst setup at global route, SS
        - 
        - +1.08 ps
      * - worst hold at global route, SS / TT / FF
        - 
        - +28.5 / +17.4 / +10.1 ps
      * - global-route overflow
        - 0
        - 0

   Hold left after the tree's repair was -20.4 ps at FF on the AXI read
   data registers (RSZ-0064), and the repair at global route took it to the
   10 ps margin. The 2,097 hold buffers sit mostly at the inputs: one on
   about 1,100 on the 555 fill inputs (one ahead of each input buffer of
   ``fill_data`` and one after it), about 90 on the lookup address and
   valid, and about 400 on the AXI inputs and registers, which in shift
   count from the mean ``clk`` arrival (counted by chain from the
   global-route database). The
   congestion map is ``runs/img/top_base_congestion.png``.

   Detailed routing (6 threads) came to 52 violations after about 80
   minutes and stayed between 46 and 53 through every further iteration.
   They sit where port pins meet the supply: M5 port pins on the south edge
   against VSS (``axi_araddr[4]``, ``axi_rdata[27]``, ``scan_out[1]`` and six
   more, 0.227 to 0.248 um from the die's edge) and ``lookup_target`` pins
   and bank obstructions at the notch's inner corner near (223.6, 111.8) um.
   The same pins held the last 80 violations of top-base-route-1 for 45
   minutes before they cleared.

   Read from the global-route database, the cause is the floorplan. The
   south pins are M5 shapes from the die's edge up to 0.192 um, and the
   top's M5 VSS and VDD straps (0.12 um wide, every 2.16 um) run down to
   0.248 um. Where the pin pitch (0.48 to 0.528 um) puts a pin under a strap,
   as at ``axi_araddr[4]`` (x 40.368 um, strap 40.32 to 40.44 um), the pin's
   end faces the strap's end 0.056 um away on the same layer, and every
   access to it breaks an end-of-line or spacing rule. The notch's
   ``lookup_target`` pins meet the straps the same way. The run was
   stopped, and the pin placement now skips the strap columns (commit
   ``ecc0909``): on the new floorplan no M5 pin stands closer than 0.072 um
   to a strap, and ``check_floorplan.py`` fails a pin whose own track holds
   a strap that ends less than 0.5 um from it (23 pins on the old placed
   final top, none on the banks or the new floorplan).

top-final-groute-1
   The final top on the final bank's views, with the same flow as
   top-base-route-2: 2,014 hold buffers after the tree, 2,226 at global
   route, 0 overflow, setup +1.42 ps and hold met at every corner with the
   10 ps margin. Its detailed routing was started at 3 threads and stopped
   after 90 minutes at 133 violations, once the pin fix made its floorplan
   old.

bank-final-eco-1
   ``make VARIANT=final bank-eco``: the ECO round on the routed final bank
   (bank-final-route-1). Before any change the misses were read from the
   routed database with the sign-off parasitics. Base and final setup and
   slew share one cause: the flow repaired on placement estimates, and a
   far pin estimated at 159 ps of slew reads 370 to 392 ps once extracted
   (the INVx13 net with 104 loads in the base, a BUFx24 net with 99 loads in
   the final). The final's hold miss is a bare scan hop whose capture gate
   comes 34 ps after the launch, and its clock-pin slew is a gated leaf whose
   buffer the builder put 30 um from 11 of its 12 registers. In the base,
   the chosen way's fan-out to the group decoders, clock-gate enables and
   the 256 sets is 354 ps of the 1032 ps path (34%), 265 ps of it pure
   distribution.

   The round ran func, shift and func again in sessions of its own (OpenSTA
   in this build crashed when modes were switched in one session), added 20
   clock buffers, 14 repair buffers and 145 hold buffers, and routed to 0
   violations in about 105 minutes at 4 threads, since the router's first
   iteration covers the whole die. A whole sign-off run of the result was
   stopped at the end of the session. The checks that had ended::

      slack setup/func/SS: -0.027561 ns, check_row[0] to u_plru set_bits, 106 of 8588 endpoints (was +2.3 ps)
      slack hold: pass in both modes (was -3.1 ps at FF)
      clocks slew/func/TT: 65.458 ps (at most 60), 5 of 4032 pins (was 92.9 ps on 13)
      electrical slew/func/SS: 7 pins, place2597/A 0.4178 ns (was 20 at SS, 12 at TT, 35 at FF; TT and FF pass)

   Setup got worse because ``repair_design`` put one repeater in series with
   the 99-load net, which then still drove all 99 loads. Inside the repair
   session the new net had no wire, so one stage looked enough. The next
   try should estimate the new nets' wires before repair and split the loads
   by place. Sign-off therefore still reads the routed bank (the stage named
   by ``BANK_SIGNOFF_STAGE``). The ECO summary's count of removed cells is
   wrong (29,176, where none were removed), and the "before shift" lines were
   taken with ``scan_en`` not yet set false as a launch point.

bank-base-eco-1
   The same round on the routed base bank. The repair passes split the
   INVx13 net and estimated setup at +28.4 ps with 65 hold buffers, but the
   router stopped twice with DRT-1231 on ``u_lookup.input_key[22]``'s SI pin,
   about 50 minutes in each time, and the third try was stopped at the end
   of the session. The retry now keeps such pins and rebuilds their nets from
   the start. An earlier ECO try had grown to 337,798 violations; its script
   set no routing layers in its session, which is the likely cause, not a
   proven one.

scan-top-1
   The new stitch on a scratch placement of the base top: chains of 839,
   839, 839 and 840 top flops, 2 lockup latches and 3 inverters, every flop
   on a chain, each chain crossing ``u_bank0`` to ``u_bank3`` in order, and
   ``check_floorplan.py top`` passing (it fails with 20 chain errors on the
   old placement). A shift simulation of that netlist with the base banks'
   routed netlists brought every chain out after exactly its length (4127,
   4127, 4127, 4128) in 12 minutes. The routed top of top-base-route-1 fails
   the same bench, with chains 1 to 3 returning ``scan_in`` inverted, because
   the old stitch left an odd count of flops there and no inverter.

axi-phase-1
   ``make VARIANT=base axi-phase-check`` and the final: 5,447 and 5,638
   cycles checked (unknown and random start) with every bank's ``clk_axi``
   gate enable equal to the top's, through 18 reset episodes and a stretch
   of shift. The bench failed on four mutants, among them the banks' phase
   taken one register late and a phase that is wrong only after an
   ``axi_aresetn`` restart.

flat-base-1
   ``make VARIANT=base flat-timing`` on the routed base top and the rebuilt
   base bank: each corner in an sta session of its own, once flat (both
   netlists, each bank's parasitics read under its instance path) and once
   with the top on the bank's timing view of the same corner. It took 12
   minutes in all. Worst slack in ps:

   .. list-table::
      :header-rows: 1

      * - corner
        - flat setup
        - flat hold
        - on the views, setup
        - on the views, hold
      * - SS
        - -8.1
        - +25.1
        - -29.0
        - +25.0
      * - TT
        - +160.8
        - -6.8
        - +174.0
        - -6.8
      * - FF
        - +240.6
        - -38.3
        - +258.5
        - -38.3

   Flat, the worst setup path at SS is the banks' own check_row to
   pseudo-LRU path (-8.1 ps, as in the bank's sign-off), while the top's
   -29.0 ps on the views (AXI address into ``u_bank3``) is at -8.1 ps or
   better flat, so the view is pessimistic there by at least 21 ps. Hold at
   the top's worst endpoints is the same both ways. Inside the banks, flat
   hold is at least +3.4 ps at FF (the bank alone: +2.1 ps) and +25.1 ps at
   SS. The worst bank-internal slacks are the same in all four copies.

   The first attempt stopped with ``FLAT ERROR: u_bank0 has 0 AXI clock
   gates, expected one``: a hierarchical search did not find the banks'
   ``clk_axi`` gates by their path, and a plain search does. Pointed at a
   missing parasitics file, the script prints ``FLAT ERROR: FLAT_TOP_SPEF
   names build/top/base/results/missing.spef, which does not exist`` and
   exits 1.

top-base-route-1
   The base top, synthesized again on the rebuilt bank's views (15,481
   cells, 3,357 flops, 38 clock gates), placed (17,299 cells, 14.1% of the
   rows, +51.9 ps with ideal clocks), then through the clock tree, global
   and detailed routing, fill and GDS. The clock tree was rebuilt in parts
   after the top-base-groute-1 tree was read path by path: the builder had
   put the root of its one tree at the notch's inner corner (its sinks' box
   centre), 330 um from the port, and the clk_axi gate sat at the notch
   beside the phase register, 200 um from most of its registers. Scratch
   runs of the tree step on the placed top, each read at the slowest paths,
   settled these changes: a hand-placed trunk from the port, a driver for
   each bank pin, the builder only over the west column, 30 um cluster trees
   at the notch and in the strips, delay buffers at each root and bank driver
   to one mean arrival, and the AXI slave pulled to the foot of the west
   column after global placement. A placement region for the slave made the
   global placer diverge (GPL-0304), so the pull is done by moving cells.

   .. list-table::
      :header-rows: 1

      * - figure
        - one tree (top-base-groute-1)
        - tree in parts
      * - mean register arrival, SS
        - 792 ps
        - 525 to 540 ps for every tree and bank
      * - hold violations before repair
        - 1,500 endpoints, -60.4 ns in all
        - 1,007 endpoints, -39.9 ns in all
      * - hold buffers after the tree
        - 7,704
        - 4,764 (and 162 more at global route)
      * - global-route overflow
        - 335, at the notch corner
        - 0, with 10% of each layer held back

   With 25% held back, the same tree still overflowed by 429 at the notch
   corner, where the spine under the notch carries every bus to P1 and P2
   and the lookup pins' wires. Detailed routing took 70 minutes at 8 threads
   to 0 violations; its last 80 violations sat at the notch corner's pins
   and at the south edge's pins, and took 45 of those minutes. The picture is
   ``runs/img/top_base_routed.png``.

   ``signoff run`` whole in both modes took 35 minutes at -j 10, with DRC
   the last check to end, and ended SIGNOFF FAIL. Equiv and rtl could not
   run, because ``[[inserted]]`` named the banks' ``scan_in`` pins, which are
   no ports. A ``shift`` entry for the resets matched no crossing, since that
   mode is not searched, and eight unread address inputs were not listed.
   After those three fixes to the configuration, ``--only structure,crossings,equiv,rtl``
   passed structure and crossings, and equiv and rtl found the banks'
   ``scan_in`` pins fed from lockup latches where the RTL chains the banks
   directly, with 8 counter registers of ``u_compactor`` undecided in rtl.
   The real misses of the whole run::

      slack setup/func/SS: -0.029003 ns, u_axi_slave.write_address[4] to u_bank3/axi_awaddr[4], 2 of 7561 endpoints
      slack hold/func/FF: -0.038337 ns, u_dispatcher.slot[1].set[4] to port[1].set[4], 71 endpoints (TT: -6.8 ps, 5)
      slack output_setup/shift/SS: -0.62533 ns, u_bank3/scan_out[0] to scan_out[0], 4 endpoints
      slack hold/shift: -20.7 ps at SS on 32 AXI inputs, -38.3 ps at FF on 131 endpoints
      clocks port_skew/func/SS/clk: 0.061892 ns (at most 0.05555), 58 of 669 port registers, the lookup front end's
      clocks slew/func/TT: 60.52 ps (at most 60), 2 of 3374 pins, the reset synchronizers' first stages
      electrical slew/func/SS: 148 pins over, place5443/A 0.5837 ns (at most 0.32)
      levels: the base bank's own run is SIGNOFF FAIL

   The AXI setup miss comes from pulling the AXI slave into the west column:
   its bank-side registers now drive 400 um to ``u_bank3``. The ``scan_out``
   miss is in the chain's design, since each chain ends on ``u_bank3``'s
   lockup latch, which launches on the falling edge. DRC (0 violations
   beyond the stock classes, 207 of 1035 windows), LVS, IR drop (0.81% VDD,
   0.82% VSS against 1.5%), power (123 mW at TT on the workload),
   placement, grid, routing, gatesim, coverage (99.7% and 98.0%), mutants
   (29 of 30, 19 of 20) and the goals passed. A second whole run with
   ``--record``, on the fixed configuration at -j 6 (51 minutes), ended
   SIGNOFF OPEN: 23 checks passed, equiv, rtl, slack, clocks, electrical and
   levels hold only the misses above under their pending rows, and
   runs/signoff.csv has the base top's figures.

bank-final-route-1
   The final bank at QUEUE_DEPTH 8, placed with the current flow, through the
   clock tree (2,883 hold buffers), global routing with 18% of
   each layer held back, detailed routing (2 h 16 min at 5 threads, to 0
   violations), fill and GDS. ``signoff run`` whole in both modes ended
   SIGNOFF FAIL with these real misses::

      slack hold/func/FF: -0.003107 ns, u_lookup saved_gen[1].key[13] to compare_key[13] SI, 7 of 8588 endpoints
      slack hold/shift/FF: the same 7 endpoints
      clocks slew/func/TT: 92.928 ps (at most 60), 13 of 4032 pins over, in half_gen[0]
      electrical slew/func/SS: 20 pins over, _32815_/B1 0.3493 ns (at most 0.32); 12 at TT, 35 at FF

   Setup passed at SS with +2.3 ps. DRC (0 violations), LVS, IR drop (0.45%
   on both rails), power (23.9 mW at TT on the workload), gatesim, equivalence,
   crossings, coverage (100% of lines and branches) and mutants (27 of 30, 20
   of 20 in control) passed. The rows of the final bank in signoff/pending
   now hold only these misses. The picture is
   ``runs/img/bank_final_routed.png``.

bank-base-route-2
   The base bank rebuilt from synthesis with the flow fixes of
   bank-base-route-1: 20 ps of setup margin, the shift-mode input minimum
   delay during hold repair, BUFx8 delay buffers in the tree, scan_en repair
   before global routing and a port buffer at each ``scan_out``. Placement to
   GDS took about 2 h 15 min at 5 threads, 101 minutes of it in detailed
   routing, which ended with 0 violations. ``signoff run`` whole in both modes
   took 27 minutes at -j 3 and ended SIGNOFF FAIL with two real misses::

      slack setup/func/SS: -0.00816 ns, check_row[0] to u_plru set_bits[1], 13 of 7098 endpoints, 0.0473 ns in all
      electrical slew/func/SS: 37 pins over, _33995_/A 0.3706 ns (at most 0.32)

   The slew misses sit on two high-fanout data nets, an INVx13 with 105 loads
   and a BUFx6f with 34. Three misses of the first build are gone:

   .. list-table::
      :header-rows: 1

      * - item
        - bank-base-route-1
        - bank-base-route-2
      * - setup, SS
        - -4.0 ps, 12 endpoints
        - -8.2 ps, 13 endpoints
      * - hold in shift, FF
        - -20.5 ps
        - +2.7 ps
      * - clock-pin slew, TT (limit 60 ps)
        - 77 ps
        - 44 ps
      * - scan-enable slew (limit 320 ps)
        - 355 ps
        - within the limit
      * - port buffer on ``scan_out``
        - missing
        - present

   Everything else passed: DRC 0 violations, LVS, IR drop 0.45% on both
   rails against 0.5%, power 22.8 mW at TT on the workload, clock latency
   245 ps (clk) and 304 ps (clk_axi) at SS, clock-pin slew 44 ps at TT, port
   skew within limits, coverage 99.5% of lines and 96.8% of branches, mutants
   29 of 30 and 20 of 20, gatesim, equivalence and crossings. The antenna
   check reports n/a, since the kit has no antenna rules. ``make bank-scan-sim``
   on the routed netlist printed ``SCAN SHIFT PASS``. No ECO was tried on this
   database. The picture is ``runs/img/bank_base_routed.png``, and the views
   for the top were written from it one corner a session.

top-base-groute-1
   The base top on the routed base bank's views, through the clock tree and
   global route. The tree takes the banks' insertion delay from their views,
   so their clock pins are tapped early by 309 to 338 ps, and gated groups
   arrive at 705 to 826 ps at SS. Repair after the tree added 7,704 hold
   buffers and left one endpoint at -129.6 ps. The worst setup path
   (-413 ps) ended at ``scan_out[3]``, which the constraints now treat as a
   shift path only. Global route ended with 335 overflow (M2 106, M4 159,
   M6 51), all in 230 gcells at x 220 to 240 um, y 100 to 120 um, which is
   the notch's inner corner where the lookup pins stand at 0.192 um pitch
   and the lookup fan-out to four banks starts. None is in the plain channel
   under P3. Detailed routing was stopped, since it would not converge from
   there, so the top has no GDS and no whole sign-off run. Two fixes follow
   from the congestion map and are not tried yet: a wider lookup pin pitch
   and a tree built without the clock rule (the router stripped it net by
   net). The hold buffers come from inputs with a 0 ps minimum delay, the ring
   macros' 50 ps hold and the bank boundary. ``signoff run --early`` on the
   tree database passed lock, placement, sdc and exceptions, and failed
   constrained on the two unconstrained ``lookup_target[1:0]`` registers of
   the lookup front end, which the RTL change below removes.

top-final-place-1
   The final top on the placed depth-8 bank views. The outline is now
   computed from the bank's LEF (the 99.9 um bank gives the same
   447.12 x 223.56 um die). 15,383 cells synthesized and 16,886 placed, with
   13.8% utilization. ``check_floorplan.py top`` passed, with its
   utilization window now 6 to 24% (half to twice the specification's 12%),
   and the chains of 840, 840, 840 and 839 top flops. It failed on a copy
   with one chain link cut (``scan chain 0 does not reach scan_out[0]``) and
   on a copy with rows left under a bank (300 overlap lines). The picture
   is ``runs/img/top_final_placed.png``.

bank-base-route-1
   The base bank from the depth-8 RTL through scan stitching, the clock tree,
   routing, fill and GDS, then ``signoff run`` whole in both modes (59 minutes
   at -j 2). Four chains of 822 flops each, with six DLLx1 lockup latches.
   The clock tree holds the macro clock pins off during the build and hangs
   them on the nearest leaf afterwards. Latency is 235 to 311 ps at SS with
   77 ps of skew. Hold repair added 2,632 buffers. Detailed routing took 94
   minutes to 0 violations. The verdict was SIGNOFF FAIL, with these real
   misses::

      slack setup/func/SS: -0.004042 ns, check_row to u_plru set_bits, 12 of 7098 endpoints
      slack hold/shift/FF: -0.020517 ns, axi_awaddr[2] to u_regs.write_to_control, 11 endpoints
      clocks slew/func/TT: 77.268 ps (at most 60), 21 of 3294 pins over
      electrical slew/func/SS: 33 pins over, scan enables at 0.3545 ns (at most 0.32)
      electrical port_buffers: scan_out[0..3] meet logic with no buffer

   Everything else passed its items: DRC 0 violations, LVS, antenna, IR
   0.45% (VDD) and 0.46% (VSS) against 0.5%, power 22.64 mW at TT on the
   workload, coverage 99.5% of lines and 96.8% of branches, mutants 28 of 30
   and 20 of 20 in control, gatesim, equivalence and crossings. A scripted ECO
   for the setup and hold misses was tried on the routed database. Its
   incremental detailed route grew to 337,798 violations and was stopped,
   so it is not in the repository. The fixes went into the flow instead (20 ps
   setup margin, the shift-mode input minimum delay during hold repair, BUFx8
   delay buffers in the tree, scan_en repair before global routing, a port
   buffer at each scan_out) and have not been built. ``make bank-scan-sim``
   on the routed netlist printed ``SCAN SHIFT PASS`` for four chains of 822,
   and with one link cut it printed ``SCAN SHIFT FAIL: 1 of 4 chains``. The
   picture is ``runs/img/bank_base_routed.png``.

bank-final-place-q8
   The final bank at ``QUEUE_DEPTH`` 8 sized again at 55%. It synthesizes to
   25,779 cells (4,026 flops, 106 clock gates, 3,356 um2), which with its scan
   flops fills 55.0% of the 6,634 um2 of rows in a 119.718 x 99.9 um die
   (was 123.228 wide). Placed utilization is 52.9% and placed setup +76 ps.
   The base (20,789 cells) fills 43.8% of the same rows, against the
   expected 51%, and ``check_floorplan.py`` fails it. Its global route
   overflowed by four tracks in the 4.32 um channel between the west macros
   until the final revision's routing layers kept 18% in reserve instead of
   the platform's 25%, and its detailed route was stopped unfinished.

Verification
   ``signoff run --only lock,design,bench,coverage,mutants`` at both levels
   and revisions (-j 3), after the bench gained the checks below. The final
   bank's sharper checks: the queue's slot order after a tag sweep
   (``hazards``), the mark queue's bound once per way with an exact
   ``MARK_FULL_MISSES`` count (``marks``), marks placed just before an
   insertion reads its set (``protection``), and a third replacement round
   for lost pseudo-LRU touches (``replacement``). They caught mutants 3, 17,
   18, 24 and 92.

   .. list-table::
      :header-rows: 1

      * - configuration
        - lines, branches (%)
        - mutants caught, all (bar 26 of 30)
        - control (bar 14 of 20)
      * - top, base
        - 99.74, 98.0
        - 29
        - 19
      * - bank, base
        - 99.52, 96.8
        - 29
        - 20
      * - top, final
        - 100, 100
        - 29
        - 17
      * - bank, final
        - 100, 100
        - 27 (was 23)
        - 20

   The bench has twelve runs, the limit, and they take 26 to 31 s together
   against the 40 s limit. The final bank's survivors 7 and 29 change which
   half issues its mark first when both are ready, and 30 lets a queue
   insertion issue in one half in the cycle of a retry in the other. Each
   moves one write by a cycle relative to a lookup, an order that the
   interface leaves free until the insertion settles, so no port check can
   demand it.
   ``make four-state`` printed ``four-state: PASS (base, final)`` over 900
   cycles each. It converts the RTL with Yosys for Icarus, which cannot read
   the queue's constant functions, and now shares the bench's interface and
   design instance. With the reset of ``lookup_resp_valid`` removed in a copy
   it printed ``cycle 4: lookup_resp_valid is unknown``.
   ``clk_axi_phase`` is unknown for five cycles after the release, because
   the toggle is reset through ``axi_aresetn``. It is checked from the end
   of the AXI reset hold.

bank-place-4
   A clean build of commit 71f9888, in which each half's next candidate is
   chosen a cycle ahead into a register and the victim filter is checked at
   issue. Synthesis gave 27,680 cells (4,631 flops, 114 clock gates), placement
   met setup by 30 ps at SS, and the floorplan checks passed::

      utilization 55.6% (26163 cells, 3877 um2 over 6979 um2 of rows)
      SLVT 4762 of 26163 cells (18.2%)
      check_floorplan bank: PASS

bank-place-3
   The CI build of commit 49d5c72 from a clean clone, the first with the age
   limit at the sixteenth tick. Synthesis gave 27,859 cells (4,629 flops,
   114 clock gates), and placement met setup by 18 ps at SS. The worst paths
   end in the pseudo-LRU flops of half 1 (from ``check_row``), which is the
   one-cycle read-modify-write that the requirements name as a risk. The
   floorplan checks passed::

      utilization 56.1% (26541 cells, 3912 um2 over 6979 um2 of rows)
      SLVT 4662 of 26541 cells (17.6%)
      check_floorplan bank: PASS

bank-place-base-1
   The base revision in the final revision's outline (123.228 x 99.9 um die).
   The die, core, all 554 pin boxes and the four macro placements of the two
   placed databases were compared and are equal. Setup is met by 87 ps, but
   the base starts at 46.0% utilization, not near the 51% that the
   requirements expect, because the final revision synthesizes to about 19%
   more cell area than the base rather than about 8%. ``check_floorplan.py``
   therefore fails on the base with its 48 to 62% window. The window was not
   widened, and the miss is listed in signoff/pending.

Floorplan checks on bad inputs
   ``scripts/check_floorplan.py`` was run on two damaged copies of the final
   bank's placed database, and each exited 1:

   ::

      FAIL half_gen\[1\].u_half.u_target_ram.u_macro (MY) turns its pins away from the logic
      FAIL signal net lookup_valid has wire on M7

   The first copy had the east target macro flipped to MY, the second an M7
   wire added to ``lookup_valid``.

bank-place-1 and bank-place-2
   The first placement of the final bank missed setup by 58 ps, all on paths
   from the lookup input register (``u_lookup.input_key``) to a half's check
   register (``check_tag``). The bank RTL and its flow settings both changed
   before the second placement, which met setup with 104 ps to spare; its worst
   path runs from a half's check register (``check_mark``) into the pseudo-LRU
   flops of the other half. Vt mix after placement: LVT 30.2%, RVT 48.5%,
   SLVT 21.3% (limit 28%).

   ::

      synthesized: 25935 cells, 4611 flops, 114 clock gates, 2841 buffers, 4 macros
      placed: 24666 cells, 4611 flops, 114 clock gates, 1563 buffers, 4 macros, 1290 taps and fill
      Design area 8017 um^2 66% utilization.
      wns max 0.00
      worst slack min 11.20

   Both placements predate the last change to the queue's age limit (expiry
   moved from the fifteenth to the sixteenth tick), which adds 16 flip-flops.
   The bank is not routed, so no DRC figure exists.

bench
   ``signoff run --only lock,design,bench`` at both levels for both revisions
   passed all thirteen items. The workload run printed
   ``FIGURE insertions_per_kcycle 2157`` (base) and ``2127`` (final), against
   the goal of at least 1500, and ``FIGURE lookup_latency_cycles 5`` in both.
   Before the age-limit change the review run failed in both revisions: with
   a half held by lookups for 236 cycles, five queued candidates were dropped
   at 225 to 240 cycles instead of 240 to 256.

Cell counts
-----------

The flow's synthesis at ``QUEUE_DEPTH`` 8, the accepted depth nearest the
20,000-cell bank estimate (16 gave 27,680 cells for the final bank):

.. list-table::
   :header-rows: 1

   * - level
     - base
     - final
   * - bank
     - 20,789
     - 25,779
   * - top, own logic
     - 15,383
     - 15,383
   * - whole block, four banks and the top
     - 98,539
     - 118,499

The base meets the estimates (97,000 in all). The final bank is 24% larger
than the base where about 8% was expected, and the specification now plans
these counts.

Not run
-------

Flat timing (the top has no routed netlist), the top's clock tree with the
final revision, the top's detailed routing and GDS, a whole sign-off run of
the top or of the final bank, and the final bank's GDS.

top-groute-0 (scratch, flow edits not committed)
   The top was taken through placement and global routing by scratch runs
   whose SDC and flow edits are still uncommitted and untested in CI, on a
   copy of the final bank's views with its clock pin capacitance changed. The
   real bank sets the outline at 447.12 x 223.56 um (74,967 um2 of L, against
   the plan's 64,900), with the west column 53.1 um wide. Figures: 15,708
   synthesized cells, 17,145 placed, placed setup at SS +39.8 ps (ideal
   clocks), placed hold -12.2 ps, global-route overflow 0 on every layer, and
   447 nets through the channel under P3 using 324 of its 724 tracks. After an
   unrepaired clock tree, timing at global route read WNS -205.7 ps with
   528 ps of skew, because the 38 gated subtrees arrive 300 to 500 ps late and
   the bank view's clock pin reports 539 fF. The floorplan check failed only
   its top utilization window (14.4% against 30 to 75%), which does not fit a
   top whose outline the banks set. Nothing here was run through signoff.
