# Eresma-BTB

Eresma-BTB is the predecode-driven prefill engine and second-level branch
target buffer of our server core. It takes the 64-byte lines that the L2
returns, finds the AArch64 direct branches in them, and writes them into an
8,192-entry BTB of four banks, which the fetch unit looks up with each 16-byte
fetch block and answers in five cycles. It is built in ASAP7 for 900 MHz at
the slow corner as a top level (`eresma_btb`) with four hardened, identical
bank partitions (`eresma_bank`), in two revisions (`base` and `final`).

![Placed bank partition, final revision](runs/img/bank_final_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the integration notes are in
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/).

## Status

Not signed off. The RTL of both revisions passes the testbench; the bank is
placed and the top has reached global placement. Nothing has been routed yet.
Figures are from commit `71f9888`, built from a clean clone as CI builds it, unless a row names an earlier run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS, 5% OCV, 33 ps | 1111 ps | bank: +30 ps of setup slack at placement, ideal clocks; top: not placed yet | bank-place-4 |
| hold at FF, 8 ps | 0 ps | bank: +11.5 ps at placement, SS, ideal clocks; FF not run | bank-place-4 |
| insertion rate | at least 1500 per 1000 cycles | 2157 (base), 2127 (final) | bench |
| lookup latency | at most 5 cycles | 5, both revisions | bench |
| bank starting utilization, final | 55% | 55.6% of the rows | bank-place-4 |
| bank starting utilization, base | near 51% | 46.0% at floorplan, in the final outline | bank-place-base-1 (earlier commit) |
| SLVT share | at most 28% of cells | bank: 18.2% placed | bank-place-4 |
| channels between partitions | at most 12 um | not measured: the top is not placed | |
| static IR drop | 2% per rail (0.5% bank, 1.5% top) | not measured | |
| bank size | about 20,000 cells | 27,680 synthesized at QUEUE_DEPTH 16 | bank-place-4 |
| top's own size | about 17,000 cells | 13,577 (base), mapped by Yosys outside the flow | top-rtl-synth |
| sign-off | SIGNOFF PASS at both levels | not run whole; lock, design and bench pass | bench |

Open items stand in [signoff/pending](signoff/pending) with their figures.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator and
Icarus Verilog.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (`.ci/run`) |
| `make VARIANT=final bank-place` | the bank from RTL through placement, with its report and pictures |
| `make VARIANT=final bank-abstract` | the bank's LEF and Liberty (SS, TT, FF), one session a corner |
| `make VARIANT=final top-groute` | the top through global routing on the bank's views |
| `signoff run signoff/eresma_btb.toml -D variant=final` | sign-off of one level and revision |

`make ci` runs `signoff run --only lock,design,bench` at both levels for both
revisions, the bank through global placement with `signoff run --early` on it,
the floorplan checks of `scripts/check_floorplan.py`, and `signoff run --early`
on the top's synthesized netlist. Build results go to `build/`.
