Runs
====

Every run that decided something, newest first. Slack is at SS with ideal
clocks before the clock tree, 5% OCV and 33 ps of setup uncertainty. Hold is
the placed worst hold slack, also at SS with ideal clocks; FF has not been
run at placement. Overflow is the global router's; before
global routing the column is empty. Area is standard-cell area from the
placement report. The fakeram and fakeregfile macros have typical views only,
so every slack that crosses a macro is an estimate.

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

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - source
   * - bank, final
     - 27,859
     - the bank flow's synthesis at QUEUE_DEPTH 16 (bank-place-3)
   * - top, own logic, base
     - 13,577
     - top-rtl-synth: Yosys mapped to ASAP7 LVT SS with the banks as black boxes, outside the flow
   * - total, final
     - about 125,000
     - four banks and the top's own logic, from the two rows above

The bank is about 39% over the plan's estimate of 20,000 cells. QUEUE_DEPTH 8
is the accepted depth nearest that estimate and has not been built yet, so the
planned size in the specification still stands uncorrected.

Not run
-------

Coverage, mutants, gate-level simulation, clock trees, routing and every
check that needs a routed layout. The top's placement and global route are
still in progress and have no figures here.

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
