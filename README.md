# Eresma-BTB

Eresma-BTB is the predecode-driven prefill engine and second-level branch
target buffer of our server core. It takes the 64-byte lines that the L2
returns, finds the AArch64 direct branches in them, and writes them into an
8,192-entry BTB of four banks, which the fetch unit looks up with each 16-byte
fetch block and answers in five cycles. It is built in ASAP7 for 900 MHz at
the slow corner as a top level (`eresma_btb`) with four hardened, identical
bank partitions (`eresma_bank`), in two revisions (`base` and `final`).

![Base top level at global routing: cells, banks, ring macros and the clock tree (top-base-groute-2)](runs/img/top_base_groute_clock.png)

![Routing congestion of the base top at global routing (top-base-groute-2)](runs/img/top_base_congestion.png)

![Routed base bank partition](runs/img/bank_base_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes are in
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/).

## Status

Signed off: the base bank (SIGNOFF PASS, run bank-base-eco). Not yet signed
off: the final bank and both tops. Their last whole `signoff run`s are still
those of commit `633a703` (bank-final-route-1, top-base-route-1), which ended
SIGNOFF FAIL and SIGNOFF OPEN on the misses in
[signoff/pending](signoff/pending). Later figures come from partial runs
(`signoff run --only`) and from the flow's own reports, and each row names
its run.

The base top was routed from the floorplan whose M5 pins skip the supply
straps, with 0 violations (top-base-route-3). Its sign-off without drc and
the RTL-level checks meets setup (+11.9 ps), the `scan_out` timing in shift,
clock pin slew, `equiv` and `rtl`, and its scan chains shift through all
four chains in simulation. It misses hold at FF on 28 dispatch registers
(-30.0 ps), data slew on repeaters of long nets, and port skew on 3
registers by up to 2.6 ps. These are what the ECO round is for
(`make top-eco`). Its first try moved a register onto a leaf 130 um away
and was dropped (top-base-eco-1). The second routed with 4 violations left and,
on its own extraction, meets hold (+8.3 ps at FF) and clock slew, keeps
setup (+3.6 ps), and still has 15 slew violations at SS (top-base-eco-2).
Its 20 ps hold margin doubled the hold buffers to 4,407, which is too many.
The final top is routed with 4 violations at the notch
(top-final-route-2), and its ECO round was stopped in routing
(top-final-eco-1).

The banks' ECO now splits long high-fanout nets by location, which the
worst bank path (`check_row` to the pseudo-LRU) ends on, and estimates every
new net from the placement. Before routing, it reads +38.3 ps of setup on the
base bank (from -8.2 ps) and +20.5 ps on the final, with slew and hold met.
Its first routing stopped on a pin without access and then stayed at 665
violations on the base, most of them clock nets rebuilt with the tree's
double spacing (bank-base-eco-1). With those nets routed without it, and the
pin's net routed afresh from the start, the base bank's round routed clean
(bank-base-eco-3). Its whole `signoff run` gives **SIGNOFF PASS** on
`eresma_bank-base` (setup +38.4 ps, hold +3.0 ps, run bank-base-eco), and
its scan chains shift in simulation. Sign-off now reads the ECO's result of
each bank (`BANK_SIGNOFF_STAGE = 7_eco`). The runs are in [runs/runs.rst](runs/runs.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS, 5% OCV, 33 ps | 1111 ps | bank base +38.4 ps (signed off); bank final +2.3 ps; top base +11.9 ps routed | bank-base-eco, bank-final-route-1, top-base-route-3 |
| hold, 8 ps | 0 ps | bank base +3.0 ps (signed off); bank final -3.1 ps (7 endpoints); top base -30.0 ps at FF routed (28 endpoints) | bank-base-eco, bank-final-route-1, top-base-route-3 |
| hold buffers, top | about 1,600, derived in the plan | 2,173 at global route; the 570 over the derivation are AXI endpoints that the flow repairs with clk_axi's SS latency at FF | top-base-groute-2, hold-count-1 |
| flat timing across the hierarchy | as the top | base, SS: setup -8.1 ps flat (inside the banks) against -29.0 ps on the views; FF: hold -38.3 ps both ways | flat-base-1 |
| insertion rate | at least 1500 per 1000 cycles | 1875, both revisions | bench |
| lookup latency | at most 5 cycles | 5, both revisions | bench |
| bank starting utilization, final | 55% | 55.0% of the rows, 52.9% placed | bank-final-place-q8 |
| bank starting utilization, base | near 51% | 43.8% in the final outline (miss; the final logic is 24% larger, see sizes-1) | bank-final-place-q8, sizes-1 |
| SLVT share | at most 28% of cells | bank base 17.7%, bank final 16.7%, top base 10.1% | bank-base-route-2, bank-final-route-1, top-base-route-1 |
| channels between partitions | at most 12 um | 12 um by construction, checked by `check_floorplan.py top` | top-final-place-1 |
| plain channel under P3 | no overflow | 0 overflow on the whole top | top-base-groute-2 |
| static IR drop | 2% per rail (0.5% bank, 1.5% top) | bank base 0.45%, bank final 0.45%; top base 0.81% VDD, 0.82% VSS | bank-base-route-2, bank-final-route-1, top-base-route-1 |
| DRC, LVS | clean | banks: 0 DRC, LVS pass; top base: 0 router violations and LVS pass (drc not yet run on it) | bank-base-route-2, bank-final-route-1, top-base-route-3 |
| scan shift through every chain | each chain out after its length | bank: pass; top base: pass on the routed netlist | scan-top-1, top-base-route-3 |
| coverage | 90% of lines and branches | at least 96.8% at both levels and revisions | Verification |
| mutants | 26 of 30, 14 of 20 in control | met at both levels and revisions (final bank 27 of 30) | Verification |
| bank size | about 20,000 cells | 20,789 (base), 25,779 (final) at QUEUE_DEPTH 8 | Cell counts, sizes-1 |
| top's own size | about 17,000 cells | 15,481 (base) | top-base-route-1 |
| sign-off | SIGNOFF PASS at both levels | bank base SIGNOFF PASS; bank final SIGNOFF FAIL and top base SIGNOFF OPEN (all misses pending, older runs); top final not run | bank-base-eco, bank-final-route-1, top-base-route-1 |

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
| `make VARIANT=base top-eco` | two ECO rounds on the routed top, against the banks' signed-off views: the first (`7_eco`) may leave routing violations, the second (`8_eco`) routes them afresh with the slew misses left and must route clean |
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
phase check of both revisions. From a clean clone of `fac784f` it passed in
30 minutes, with an empty HOME, on 15 cores shared with four ECO rounds. Build results go to `build/`.
