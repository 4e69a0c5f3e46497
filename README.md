# Eresma-BTB

Eresma-BTB is the predecode-driven prefill engine and second-level branch
target buffer of our server core. It takes the 64-byte lines that the L2
returns, finds the AArch64 direct branches in them, and writes them into an
8,192-entry BTB of four banks, which the fetch unit looks up with each 16-byte
fetch block and answers in five cycles. It is built in ASAP7 for 900 MHz at
the slow corner as a top level (`eresma_btb`) with four hardened, identical
bank partitions (`eresma_bank`), in two revisions (`base` and `final`).

<img src="runs/img/top_base_eco_clock.png" width="480" alt="Base top level as signed off: cells, banks, ring macros, channels and the clock tree, supplies hidden (top-base-eco-6)">

The specification is the [Eresma-BTB plan](doc/plan.rst), the ports and
registers are in [Eresma-BTB interface](doc/interface.rst), the review of the
plan is in [Eresma-BTB design review](doc/design_review.rst), and chip
integration is described in [Eresma-BTB integration notes](doc/integration.rst).
Runs and their records are in [runs/](runs/).

## Status

The base revision is signed off at both levels, and so is the final bank
(**SIGNOFF PASS**, bank-final-data), after an ECO in three steps: its slow
clock leaves regrouped, its one data net over the slew limit regrouped the
same way, and threshold-voltage flavours swapped. The final top is not
signed off: its last sign-off is on the bank's views before that ECO, with
one pin 2.4 ps over the slew limit and its levels check reading the then
open bank. The ECO moved the bank's Liberty arcs by about 1 ps, so the
final top is being built again on the new views, in the working build and
in the release run, which give the same routed top byte for byte. Built
again, it routes clean (top-final-route-3); its first ECO round reads
setup +2.6 ps at SS, shift hold -14.6 ps at FF and 18 slew pins at SS
(top-final-eco-9), and its second setup +10.2 ps, hold +0.9 ps at FF in
func and -15.0 ps in shift, 5 slew pins at SS and 12 routing violations
for the third round (top-final-eco-10), and its third setup +13.0 ps, one
slew pin at each corner, hold -1.4 ps at FF in func and -17.1 ps in shift,
routed clean (top-final-eco-11). The shift hold miss is one path, from the
`lookup_valid` port to a clock gate's enable. The third round now gives
that enable a hold buffer of its own, which takes func hold to +2.7 ps and
leaves shift hold -12.6 ps at FF on another port path, `lookup_addr[6]` into
`u_lookup_front.bank_lookup_addr[6]` (top-final-eco-12). The swap round had
not run: its Makefile call ran the extraction rules file as a command, and
is fixed. No sign-off has read the rebuilt final top. Release 1.0 has not been made, because its
clean build of both revisions takes about twelve hours and had not finished
(see [Release](#release)).

**The signed-off base top is not rebuilt by the committed flow.** The
release run's clean build of the base top differs from the one that was
signed off (top-base-eco4, built through rounds run on earlier commits): its
detailed routing stops at the flow's 20 iterations with 4 violations, where
top-base-route-3 had none, and its first ECO round starts from setup +13.9
ps at SS, where top-base-eco-2 started from +11.1 ps. The rounds tuned on the
earlier layout do not close it: after its third round it reads setup -33.3
ps at SS and 7 slew pins, and its fourth round stops, because its edit names
a buffer (`wire6303`) that is another cell in this layout. The cause of the
first difference is not traced. So the base top's SIGNOFF PASS stands for a
database that `make` does not make again, and the base top needs closing
again on the layout that the flow now gives. The final bank's figures come from commit
`66f6865` (bank-final-data), the others from commit
`e25499c` and the runs named with them
(the final top's third ECO round ran on `7a6216a`, before its slew edit moved
to a file of its own), recorded in [Runs](runs/runs.rst). Only a whole
`signoff run` that ends SIGNOFF PASS counts as signed off.

| level, revision | verdict | run | open |
|---|---|---|---|
| bank, base | **SIGNOFF PASS** (28 passed) | bank-base-eco, on bank-base-eco-3 | nothing |
| top, base | **SIGNOFF PASS** (29 passed) | top-base-eco4, on top-base-eco-6 | nothing at sign-off; 4,407 hold buffers against the plan's derivation of about 1,600, and two surviving mutants, both listed in signoff/pending. The committed flow does not build this database again: its clean build reads setup -33.3 ps after the third round and stops in the fourth (release-1.0) |
| bank, final | **SIGNOFF PASS** (29 passed) | bank-final-data, on bank-final-swap-3 | nothing |
| top, final | SIGNOFF OPEN (28 passed) | top-final-eco3, on top-final-eco-7, on the bank's views before its ECO | slew 322.4 ps against 320 on one pin at SS, and its levels check, which read the final bank when it was open; being built again on the views of the bank after its ECO: third ECO round done (top-final-eco-12), with a shift hold miss of 12.6 ps at FF |

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS, 5% OCV, 33 ps | 1111 ps | bank base +38.4 ps; top base +12.0 ps; bank final +11.0 ps; top final +9.1 ps (on the bank's earlier views) | bank-base-eco, top-base-eco4, bank-final-data, top-final-eco3 |
| hold, 8 ps | 0 ps | bank base +3.0 ps; top base +8.3 ps at FF; bank final +1.3 ps at FF; top final +3.1 ps at FF (on the bank's earlier views) | bank-base-eco, top-base-eco4, bank-final-data, top-final-eco3 |
| hold buffers, top | about 1,600, derived in the plan | base 4,407 (2,173 at global route; the excess is AXI endpoints repaired with clk_axi's SS latency at FF); final 2,272 (2,138 at global route) | top-base-groute-2, hold-count-1, top-base-eco-2, top-final-eco-7 |
| flat timing across the hierarchy | as the top | base, flat: setup +22.0 ps at SS, hold +3.0 ps at FF (on the views +13.0 and +8.3 ps); final, with the banks before their ECO, flat: setup +0.6 ps at SS, hold -3.1 ps at FF in the banks' scan links (on the views +8.7 and +3.1 ps); not yet run on the banks after it | top-base-eco-6, flat-final-2 |
| insertion rate | at least 1500 per 1000 cycles | 1875, both revisions | bank-base-eco, top-base-eco4, bank-final-data |
| lookup latency | at most 5 cycles | 5, both revisions | bank-base-eco, top-base-eco4, bank-final-data |
| bank starting utilization, final | 55% | 55.0% of the rows, 52.9% placed | bank-final-place-q8 |
| bank starting utilization, base | near 51% | 43.8% in the final outline (miss; the final logic is 24% larger, see sizes-1) | bank-final-place-q8, sizes-1 |
| SLVT share | at most 28% of cells | bank base 17.7%, bank final 16.7%, top base 10.1% | bank-base-route-2, bank-final-route-1, top-base-route-1 |
| channels between partitions | at most 12 um | 12 um by construction, checked by `check_floorplan.py top` | top-final-place-1 |
| plain channel under P3 | no overflow | 0 overflow on the whole top | top-base-groute-2 |
| static IR drop | 2% per rail (0.5% bank, 1.5% top) | bank base 0.45%, bank final 0.45%; top base 0.81% VDD, 0.82% VSS; top final 0.81% VDD, 0.82% VSS | bank-base-eco, bank-final-data, top-base-eco4, top-final-eco3 |
| DRC, LVS | clean | banks: pass; top base: pass; top final: pass | bank-base-eco, bank-final-data, top-base-eco4, top-final-eco3 |
| scan shift through every chain | each chain out after its length | banks: pass (the final bank also after its ECO); top base: pass on its fourth ECO round; top final: pass on its third ECO round | scan-top-1, scan-bank-final-data, top-base-eco4, scan-final-3 |
| coverage | 90% of lines and branches | at least 96.8% at both levels and revisions | Verification |
| mutants | 26 of 30, 14 of 20 in control | met at both levels and revisions; two survivors at the top base, listed | Verification, survivors-1 |
| bank size | about 20,000 cells | 20,789 (base), 25,779 (final) at QUEUE_DEPTH 8 | Cell counts, sizes-1 |
| top's own size | about 17,000 cells | 15,481 (base), 15,227 (final) | top-base-eco4, top-final-eco3 |
| sign-off | SIGNOFF PASS at both levels | bank base, top base and bank final **SIGNOFF PASS**; top final SIGNOFF OPEN | bank-base-eco, top-base-eco4, bank-final-data, top-final-eco3 |

Closed: the base revision at both levels, its scan shift, flat timing and
floorplan comparison, the top on a database that the committed flow no
longer builds (see above). The final bank, signed off after its ECO, which
routes as little as it can in three steps. Its slow clock leaves are
regrouped, each half of a leaf's sinks on a buffer at its own centre, and
only the nets whose pins changed are routed again
(`flow/common/eco_clock_regroup.tcl`, bank-final-split-3): no clock pin is
over 57 ps at TT (92.9 before). Its one data net over the slew limit (a
BUFx24 in a corner of its 99 OR5x1 loads, on the bank's worst setup path,
up to 345.5 ps) is regrouped the same way on two buffers of the driver's
cell, which adds no stage to that path (`flow/common/eco_data_regroup.tcl`,
bank-final-data-1). Then cells are swapped between LVT, RVT and SLVT
twins, which share outline and pins, so no wire moves
(`flow/common/eco_vt_swap.tcl`, bank-final-swap-3): setup +11.0 ps at SS,
hold +1.3 ps at FF, no slew pin over the limit (bank-final-data). The
earlier repair rounds lost setup where their routing laid neighbouring
nets again (bank-final-cause-1); a clock split that routed neighbours
again made another leaf slower (bank-final-split-1). The final top's
setup, hold, port skew, clock tree, frozen, drc, lvs, IR drop and scan
shift checks on the bank's earlier views, and the comparison of its banks
and macros with the base's (compare-final-3). The frozen check of sign-off
and `make floorplan-compare` were each seen to fail on a moved pin or bank
(frozen-probe-1, compare-probe-1). The release run's clean build repeated
the signed-off base bank, ECO round included, and signed it off with the
release bars (release-1.0). CI passed on `bba7941` (ci-bba7941).

Open:

- The final top: its last sign-off (top-final-eco3) is on the bank's views
  before the bank's ECO, with one slew pin 2.4 ps over the limit. Built
  again on the views of the bank after it, its second ECO round leaves one
  shift hold path 15.0 ps short at FF, into `u_lookup_front.u_address_gate`
  from `lookup_valid` (top-final-eco-10), 17.1 ps after the third, with
  func hold 1.4 ps short (top-final-eco-11). With the third round's new
  hold edit for that enable, func hold is +2.7 ps and shift hold -12.6 ps
  at FF on `lookup_addr[6]` (top-final-eco-12); the swap round (`10_eco`)
  is not made to fix a miss of that size. Its flat timing has
  not been run on the bank after its ECO.
- The base top as the committed flow builds it (release run): setup -33.3
  ps at SS and 7 slew pins after its third ECO round, and a fourth round
  that stops on a cell of the earlier layout; not signed off (see above).
- The base top has 4,407 hold buffers against the plan's 1,600.
- Release 1.0 (below).

Open items stand in [signoff/pending](signoff/pending) with their figures.
Our own checks are `scripts/check_floorplan.py` (utilization, channel,
SLVT share, pin sides, macro orientation, layers, chains),
`make bank-scan-sim` and `make top-scan-sim` (scan shift through every chain),
`make axi-phase-check` (the banks' `clk_axi` gates against the top's),
`make four-state` (Icarus, no unknown control output after reset) and
`make flat-timing` (flat timing across the hierarchy, each corner).

## Both revisions

| base | final |
|---|---|
| <img src="runs/img/top_base_eco_clock.png" width="400" alt="Base top as signed off (top-base-eco-6)"> | <img src="runs/img/top_final_eco_clock.png" width="400" alt="Final top after its third ECO round (top-final-eco-7)"> |
| <img src="runs/img/bank_base_routed.png" width="400" alt="Routed base bank (bank-base-route-2)"> | <img src="runs/img/bank_final_routed.png" width="400" alt="Routed final bank (bank-final-route-1)"> |

The tops are drawn with cells, banks, ring macros and the clock tree, and
the supplies hidden. Both revisions share the outline, pins and macro
placement, and the final's sign-off holds it to the base's pins, pin order
and outline.

## Release

Release 1.0 has not been made. It is to be the result of one `make -j2
signoff SIGNOFF_FLAGS=--release` from a clean clone, which builds both
revisions from RTL to GDS through their ECO rounds, runs `signoff run
--release` whole on every level, and then our own checks. The run under way
began from a clean clone of `fba3d68` at 22:44 UTC on 2026-12-26 and has
been continued in its folder on later commits, each time from the stages
that it had finished (the first such run, from `d3e2f50`, was lost with its
machine). In it the base bank ends **SIGNOFF PASS** with the release bars at
every continuation, with the signed-off figures. On 2026-12-27 the final
revision's part was stopped at 07:07 UTC, while the final bank's ECO gained
its data regrouping round, and started again at 07:58 on `66f6865` with
`make VARIANT=final signoff-revision SIGNOFF_FLAGS=--release`, the line that
`make signoff` runs for it, while the base's part went on. The final bank's
ECO there wrote a routed netlist identical, byte for byte, to the working
build's, and its release sign-off ended **SIGNOFF PASS** (29 passed, 70
minutes with the ECO). The final top was then built on its views; its routed
stage is identical to top-final-route-3, and its first ECO round went through
the same violation counts as top-final-eco-9. The base's part ended at 11:20
UTC: the base bank **SIGNOFF PASS**, its scan shift and the `clk_axi` phase
check PASS, and the base top FAIL, since its fourth ECO round stopped (see
[Status](#status)), which failed the base top's scan shift and flat timing
steps too, for want of its database. At landing the final top was in its
second ECO round. Its record is release-1.0 in the run records.

The base's chain sets its length, which the stages' own times give as about
twelve hours at 8 threads: the bank's flow (2.2 h) and ECO (2.1 h), the
top's flow (1.5 h), the top's four ECO rounds (4.8 h) and sign-off (1 h).
That is longer than a run can be left going here, so the run is continued
from the stages that it finished. make dates each unmodified tracked file by the last
commit that changed it, so a checkout laid anew does not redo a finished
stage. Where a miss remains after three recorded attempts, it stays in
signoff/pending with its best figure and cause, and the release goes on from
the best routed database.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, KLayout, Verilator and
Icarus Verilog.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (`.ci/run`) |
| `make VARIANT=base bank-gds` | the bank from RTL through routing and GDS, each stage restartable |
| `make VARIANT=base bank-abstract` | the bank's LEF and Liberty (slow, typical, fast), one session a corner |
| `make VARIANT=base bank-eco` | the ECO round on the routed bank, then its GDS: on the base it repairs slew, setup and hold in both modes on extracted wires and routes the changes; on the final it regroups its slow clock leaves and its one data net over the slew limit, each group on a buffer at its own centre, routing only the changed nets, then swaps cells between LVT, RVT and SLVT and routes nothing |
| `make VARIANT=base bank-scan-sim` | scan shift simulation through the bank's four chains after its ECO |
| `make VARIANT=base bank-signoff` | `signoff run` whole on the bank |
| `make VARIANT=base top-groute` | the top through global routing on the bank's views (`top-gds` for the rest) |
| `make VARIANT=base top-eco` | the four ECO rounds on the routed top, the same on both revisions, against the banks' signed-off views: the first (`7_eco`) repairs slew, setup and hold (10 ps margin) and routes every signal net afresh, the second (`8_eco`) repairs what that moved and routes the changed nets, the third (`9_eco`) makes edits only (hold buffers for port input registers short of hold, larger drivers for the slew pins, and on the final the clocks of two lookup port registers and a hold buffer for the lookup address gate's enable), and the fourth (`10_eco`) swaps cells between LVT, RVT and SLVT and routes nothing |
| `make VARIANT=base top-scan-sim` | scan shift through the top's four chains with the banks' netlists |
| `make VARIANT=base axi-phase-check` | RTL check that every bank's clk_axi gate is enabled with the top's |
| `make handoff` | the hand-off views of every level and revision, with a manifest |
| `make floorplan-compare` | the final revision's macros and banks against the base's |
| `make signoff` | both revisions, every level to GDS through its ECO rounds, `signoff run` whole on each level, then the scan shift simulations, flat timing, the `clk_axi` phase check, the four-state simulation and the floorplan comparison; prints each verdict (`make -j2 signoff` runs the revisions side by side, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make VARIANT=base signoff-revision` | the same for one revision |
| `make four-state` | the four-state reset simulation of both revisions |
| `make VARIANT=base flat-timing` | flat timing of both levels' routed netlists, each corner |
| `signoff run signoff/eresma_btb.toml -D variant=final` | sign-off of one level and revision |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels for both revisions, the bank through placement with
`signoff run --early` on it, the floorplan checks, the four-state simulation,
and `signoff run --early` on the top's synthesized netlist, and the `clk_axi`
phase check of both revisions. From a clean clone of `bba7941` it passed in
about 32 minutes, with an empty HOME, on 15 cores shared with the release run
and the final top's flow (ci-bba7941).
Later commits change the README, the run records, the final top's third ECO round and the call of its swap round, which `make ci` does not run. Build results go
to `build/`.
