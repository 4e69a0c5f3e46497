# Eresma-BTB

Eresma-BTB is the predecode-driven prefill engine and second-level branch
target buffer of our server core. It takes the 64-byte lines that the L2
returns, finds the AArch64 direct branches in them, and writes them into an
8,192-entry BTB of four banks, which the fetch unit looks up with each 16-byte
fetch block and answers in five cycles. It is built in ASAP7 for 900 MHz at
the slow corner as a top level (`eresma_btb`) with four hardened, identical
bank partitions (`eresma_bank`), in two revisions (`base` and `final`).

![Routed base bank partition](runs/img/bank_base_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes are in
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/).

## Status

Not signed off. The base bank is routed to GDS and has had a whole
`signoff run`, which ended SIGNOFF FAIL on five misses listed below. The top
is placed and its base revision reached global routing with 335 overflow at
the notch's inner corner, so it has no GDS and no whole run. The RTL is
frozen (see the specification's "RTL freeze"). Figures come from builds of
the working tree that became commit `a48b2e3`, made before its last flow fixes
(listed in signoff/pending as not built) and before the lookup front end
stopped registering `lookup_target[1:0]`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS, 5% OCV, 33 ps | 1111 ps | bank base routed: -4.0 ps (12 endpoints); top final placed: +51.1 ps, ideal clocks; top base at global route: -413 ps | bank-base-route-1, top-final-place-1, top-base-groute-1 |
| hold, 8 ps | 0 ps | bank base: +6.2 ps at FF in func, -20.5 ps in shift; top base: -129.6 ps after repair | bank-base-route-1, top-base-groute-1 |
| insertion rate | at least 1500 per 1000 cycles | 1875, both revisions | bench |
| lookup latency | at most 5 cycles | 5, both revisions | bench |
| bank starting utilization, final | 55% | 55.0% of the rows, 52.9% placed | bank-final-place-q8 |
| bank starting utilization, base | near 51% | 43.8% in the final outline (miss) | bank-final-place-q8 |
| SLVT share | at most 28% of cells | bank base routed: 18.1% | bank-base-route-1 |
| channels between partitions | at most 12 um | 12 um by construction, checked by `check_floorplan.py top` | top-final-place-1 |
| plain channel under P3 | no overflow | 0 overflow there; 335 elsewhere at the notch corner | top-base-groute-1 |
| static IR drop | 2% per rail (0.5% bank, 1.5% top) | bank: 0.45% VDD, 0.46% VSS; top not routed | bank-base-route-1 |
| DRC, LVS, antenna | clean | bank base: 0 DRC, LVS and antenna pass; top not routed | bank-base-route-1 |
| coverage | 90% of lines and branches | at least 96.8% at both levels and revisions | Verification |
| mutants | 26 of 30, 14 of 20 in control | met at both levels and revisions, except the final bank: 23 of 30 | Verification |
| bank size | about 20,000 cells | 20,789 (base), 25,779 (final) at QUEUE_DEPTH 8 | Cell counts |
| top's own size | about 17,000 cells | 15,383 | Cell counts |
| sign-off | SIGNOFF PASS at both levels | bank base: SIGNOFF FAIL; top and final bank: not run whole | bank-base-route-1 |

Open items stand in [signoff/pending](signoff/pending) with their figures.
Our own checks are `scripts/check_floorplan.py` (utilization, channel,
SLVT share, pin sides, macro orientation, layers, chains),
`make bank-scan-sim` (scan shift through the bank's chains),
`make four-state` (Icarus, no unknown control output after reset) and
`make flat-timing` (flat timing across the hierarchy, written but not yet
run because the top has no routed netlist).

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator and
Icarus Verilog.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (`.ci/run`) |
| `make VARIANT=base bank-gds` | the bank from RTL through routing and GDS, each stage restartable |
| `make VARIANT=base bank-abstract` | the bank's LEF and Liberty (slow, typical, fast), one session a corner |
| `make VARIANT=base bank-scan-sim` | scan shift simulation through the routed bank's four chains |
| `make VARIANT=base bank-signoff` | `signoff run` whole on the bank |
| `make VARIANT=base top-groute` | the top through global routing on the bank's views (`top-gds` for the rest) |
| `make four-state` | the four-state reset simulation of both revisions |
| `make VARIANT=base flat-timing` | flat timing of both levels' routed netlists, each corner |
| `signoff run signoff/eresma_btb.toml -D variant=final` | sign-off of one level and revision |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels for both revisions, the bank through placement with
`signoff run --early` on it, the floorplan checks, the four-state simulation,
and `signoff run --early` on the top's synthesized netlist. From a clean clone of `c2b8e14` it passed
in 23 minutes on 15 cores. Build results go to `build/`.
