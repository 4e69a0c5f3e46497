# Eresma-BTB

Eresma-BTB is the predecode-driven prefill engine and second-level branch
target buffer of our server core. It takes the 64-byte lines that the L2
returns, finds the AArch64 direct branches in them, and writes them into an
8,192-entry BTB of four banks, which the fetch unit looks up with each 16-byte
fetch block and answers in five cycles. It is built in ASAP7 for 900 MHz at
the slow corner as a top level (`eresma_btb`) with four hardened, identical
bank partitions (`eresma_bank`), in two revisions (`base` and `final`).

![Routed base top level](runs/img/top_base_routed.png)

![Routed base bank partition](runs/img/bank_base_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes are in
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/).

## Status

Not signed off. Both levels of the base revision are routed to GDS and have
had whole `signoff run`s in both modes (`func`, `shift`); so has the final
bank. The banks' runs ended SIGNOFF FAIL and the top's last run SIGNOFF
OPEN, on the misses below, which stand in
[signoff/pending](signoff/pending). The final top has not been built past
placement. The RTL is frozen (see the specification's "RTL freeze"). The
figures come from builds and runs of the files in commit `633a703`; the top's
whole run used its sign-off configuration from before three fixes, and the
fixed checks ran again alone (see runs/runs.rst, top-base-route-1).

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS, 5% OCV, 33 ps | 1111 ps | bank base -8.2 ps (13 endpoints); bank final +2.3 ps; top base -29.0 ps (2 endpoints, AXI address into u_bank3) | bank-base-route-2, bank-final-route-1, top-base-route-1 |
| hold, 8 ps | 0 ps | bank base +2.1 ps; bank final -3.1 ps (7 endpoints); top base -38.3 ps at FF (71 endpoints) | bank-base-route-2, bank-final-route-1, top-base-route-1 |
| flat timing across the hierarchy | as the top | base, SS: setup -8.1 ps flat (inside the banks) against -29.0 ps on the views; FF: hold -38.3 ps both ways | flat-base-1 |
| insertion rate | at least 1500 per 1000 cycles | 1875, both revisions | bench |
| lookup latency | at most 5 cycles | 5, both revisions | bench |
| bank starting utilization, final | 55% | 55.0% of the rows, 52.9% placed | bank-final-place-q8 |
| bank starting utilization, base | near 51% | 43.8% in the final outline (miss) | bank-final-place-q8 |
| SLVT share | at most 28% of cells | bank base 17.7%, bank final 16.7%, top base 10.1% | bank-base-route-2, bank-final-route-1, top-base-route-1 |
| channels between partitions | at most 12 um | 12 um by construction, checked by `check_floorplan.py top` | top-final-place-1 |
| plain channel under P3 | no overflow | 0 overflow on the whole top | top-base-route-1 |
| static IR drop | 2% per rail (0.5% bank, 1.5% top) | bank base 0.45%, bank final 0.45%; top base 0.81% VDD, 0.82% VSS | bank-base-route-2, bank-final-route-1, top-base-route-1 |
| DRC, LVS | clean | banks: 0 DRC, LVS pass; top base: 0 DRC, LVS pass | bank-base-route-2, bank-final-route-1, top-base-route-1 |
| coverage | 90% of lines and branches | at least 96.8% at both levels and revisions | Verification |
| mutants | 26 of 30, 14 of 20 in control | met at both levels and revisions (final bank 27 of 30) | Verification |
| bank size | about 20,000 cells | 20,789 (base), 25,779 (final) at QUEUE_DEPTH 8 | Cell counts |
| top's own size | about 17,000 cells | 15,481 (base) | top-base-route-1 |
| sign-off | SIGNOFF PASS at both levels | bank base and bank final SIGNOFF FAIL, top base SIGNOFF OPEN (all misses pending); top final not run | bank-base-route-2, bank-final-route-1, top-base-route-1 |

Open items stand in [signoff/pending](signoff/pending) with their figures.
Our own checks are `scripts/check_floorplan.py` (utilization, channel,
SLVT share, pin sides, macro orientation, layers, chains),
`make bank-scan-sim` (scan shift through the bank's chains),
`make four-state` (Icarus, no unknown control output after reset) and
`make flat-timing` (flat timing across the hierarchy, each corner).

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
| `make VARIANT=base signoff` | both levels of a revision to GDS, then `signoff run` whole on the bank and on the top |
| `make four-state` | the four-state reset simulation of both revisions |
| `make VARIANT=base flat-timing` | flat timing of both levels' routed netlists, each corner |
| `signoff run signoff/eresma_btb.toml -D variant=final` | sign-off of one level and revision |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels for both revisions, the bank through placement with
`signoff run --early` on it, the floorplan checks, the four-state simulation,
and `signoff run --early` on the top's synthesized netlist. From a clean clone of `633a703` it passed
in 23 minutes, with an empty HOME, on 15 cores shared with a sign-off run. Build results go to `build/`.
