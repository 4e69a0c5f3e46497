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
Figures are from commit `STATUS_COMMIT` unless a row says otherwise.

STATUS_TABLE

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
