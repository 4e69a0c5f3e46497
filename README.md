# Eresma-BTB

Eresma-BTB is the predecode-driven prefill engine and second-level branch
target buffer of our server core. It takes the 64-byte lines that the L2
returns, finds the AArch64 direct branches in them, and writes them into an
8,192-entry BTB of four banks, which the fetch unit looks up with each 16-byte
fetch block and answers in five cycles. It is built in ASAP7 for 900 MHz at
the slow corner as a top level (`eresma_btb`) with four hardened, identical
bank partitions (`eresma_bank`), in two revisions (`base` and `final`).

![Base top level as signed off: cells, banks, ring macros, channels and the clock tree, supplies hidden (top-base-eco-6)](runs/img/top_base_eco_clock.png)

![Routing congestion of the base top at global routing (top-base-groute-2)](runs/img/top_base_congestion.png)

![Routed base bank partition](runs/img/bank_base_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes are in
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/).

## Status

The figures here come from commit `309ff5b` and the runs named with them,
which are recorded in [runs/runs.rst](runs/runs.rst). Only a whole
`signoff run` that ends SIGNOFF PASS counts as signed off.

| level, revision | verdict | run | open |
|---|---|---|---|
| bank, base | **SIGNOFF PASS** (28 passed) | bank-base-eco, on bank-base-eco-3 | nothing |
| top, base | **SIGNOFF PASS** (29 passed) | top-base-eco4 | nothing at sign-off; 4,407 hold buffers against the plan's derivation of about 1,600, and two surviving mutants, both listed in signoff/pending |
| bank, final | SIGNOFF OPEN (26 passed) | bank-final-r1, on bank-final-route-1 | hold -3.1 ps at FF on 7 scan links, clock pin slew 92.9 ps at TT on 13 pins, data slew up to 349 ps on 20 pins |
| top, final | not signed off | top-final-route-2 | routed with 4 violations at the notch; its ECO rounds did not finish routing (top-final-eco-2, -3) |

The base top is signed off from its ECO rounds on the routed top
(`make top-eco`). The first (top-base-eco-2) repaired hold, slew and port
skew on extracted wires and routed with 4 violations left in the channel
under the notch. The second only routed those nets again, and came out clean
(top-base-eco-4). Its whole sign-off met setup (+5.6 ps), hold (+8.3 ps at
FF), drc and lvs, and missed slew on 15 pins and port skew on the
`clk_axi_phase` register. The third round repaired 14 of the slew pins and
gave that register a delay buffer (top-base-eco-5), which left one pin
2.1 ps over the slew limit at the end of a 160 um wire. The fourth made the buffer at its end smaller (top-base-eco-6), and the whole sign-off of that result gives **SIGNOFF PASS** on `eresma_btb-base` (setup +12.0 ps at SS, hold +8.3 ps at FF, run top-base-eco4). Its scan chains shift through all four chains, and flat timing passes at every corner (setup +22.0 ps at SS and hold +3.0 ps at FF flat, recorded with top-base-eco-6).

The final bank's ECO routed clean three times but came out worse than the
routed bank each time, on `u_lookup`'s compare paths (bank-final-eco-5 read
setup -17.8 ps), so sign-off judges its routed stage, with its three
misses pending. The final top's ECO did not finish routing in the channel
under the notch: one round stayed at 5,200 violations, and one that routed
more nets again ran 85 minutes on one thread without reaching detailed
routing and was stopped.

Release 1.0 has not been made. No clean `make signoff` of both revisions has
run, and the final revision is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS, 5% OCV, 33 ps | 1111 ps | bank base +38.4 ps; top base +12.0 ps; bank final +2.3 ps | bank-base-eco, top-base-eco4, bank-final-r1 |
| hold, 8 ps | 0 ps | bank base +3.0 ps; top base +8.3 ps at FF; bank final -3.1 ps (7 endpoints) | bank-base-eco, top-base-eco4, bank-final-r1 |
| hold buffers, top | about 1,600, derived in the plan | 2,173 at global route, 4,407 after the ECO's 20 ps margin (the excess at global route is AXI endpoints repaired with clk_axi's SS latency at FF) | top-base-groute-2, hold-count-1, top-base-eco-2 |
| flat timing across the hierarchy | as the top | base, flat: setup +22.0 ps at SS, hold +3.0 ps at FF (views: +13.0 and +8.3 ps) | flat-base-2, top-base-eco-6 |
| insertion rate | at least 1500 per 1000 cycles | 1875, both revisions | bench |
| lookup latency | at most 5 cycles | 5, both revisions | bench |
| bank starting utilization, final | 55% | 55.0% of the rows, 52.9% placed | bank-final-place-q8 |
| bank starting utilization, base | near 51% | 43.8% in the final outline (miss; the final logic is 24% larger, see sizes-1) | bank-final-place-q8, sizes-1 |
| SLVT share | at most 28% of cells | bank base 17.7%, bank final 16.7%, top base 10.1% | bank-base-route-2, bank-final-route-1, top-base-route-1 |
| channels between partitions | at most 12 um | 12 um by construction, checked by `check_floorplan.py top` | top-final-place-1 |
| plain channel under P3 | no overflow | 0 overflow on the whole top | top-base-groute-2 |
| static IR drop | 2% per rail (0.5% bank, 1.5% top) | bank base 0.45%, bank final 0.45%; top base 0.81% VDD, 0.82% VSS | bank-base-route-2, bank-final-route-1, top-base-eco |
| DRC, LVS | clean | banks: pass; top base: drc and lvs pass | bank-base-eco, bank-final-r1, top-base-eco4 |
| scan shift through every chain | each chain out after its length | bank: pass; top base: pass on 10_eco | scan-top-1, top-base-eco4 |
| coverage | 90% of lines and branches | at least 96.8% at both levels and revisions | Verification |
| mutants | 26 of 30, 14 of 20 in control | met at both levels and revisions; two survivors at the top base, listed | Verification, survivors-1 |
| bank size | about 20,000 cells | 20,789 (base), 25,779 (final) at QUEUE_DEPTH 8 | Cell counts, sizes-1 |
| top's own size | about 17,000 cells | 15,481 (base) | top-base-route-1 |
| sign-off | SIGNOFF PASS at both levels | bank base SIGNOFF PASS; top base **SIGNOFF PASS** (29 passed); bank final SIGNOFF OPEN; top final not run | bank-base-eco, top-base-eco4, bank-final-r1 |

Open items stand in [signoff/pending](signoff/pending) with their figures.
Our own checks are `scripts/check_floorplan.py` (utilization, channel,
SLVT share, pin sides, macro orientation, layers, chains),
`make bank-scan-sim` and `make top-scan-sim` (scan shift through every chain),
`make axi-phase-check` (the banks' `clk_axi` gates against the top's),
`make four-state` (Icarus, no unknown control output after reset) and
`make flat-timing` (flat timing across the hierarchy, each corner).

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
| `make VARIANT=base bank-eco` | the ECO round on the routed bank (slew, setup and hold in both modes on extracted wires), then its GDS |
| `make VARIANT=base bank-scan-sim` | scan shift simulation through the bank's four chains after its ECO |
| `make VARIANT=base bank-signoff` | `signoff run` whole on the bank |
| `make VARIANT=base top-groute` | the top through global routing on the bank's views (`top-gds` for the rest) |
| `make VARIANT=base top-eco` | the ECO rounds on the routed top, against the banks' signed-off views: the first (`7_eco`) may leave routing violations, the second (`8_eco`) routes them afresh, and on the base a third (`9_eco`) repairs slew and a fourth (`10_eco`) resizes one buffer; each later round must route clean |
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
phase check of both revisions. From a clean clone of `9523de0` it passed in
50 minutes, with an empty HOME, on 15 cores shared with a whole sign-off run.
Later commits change only this README, the run records, the plan and the
pending list. Build results go to `build/`.
