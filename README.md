# Eresma-BTB

Eresma-BTB is the predecode-driven prefill engine and second-level branch
target buffer of our server core. It takes the 64-byte lines that the L2
returns, finds the AArch64 direct branches in them, and writes them into an
8,192-entry BTB of four banks, which the fetch unit looks up with each 16-byte
fetch block and answers in five cycles. It is built in ASAP7 for 900 MHz at
the slow corner as a top level (`eresma_btb`) with four hardened, identical
bank partitions (`eresma_bank`), in two revisions (`base` and `final`).

<img src="runs/img/top_final_eco_clock.png" width="480" alt="Final top level as signed off: cells, banks, ring macros, channels and the clock tree, supplies hidden (top-final-swap-1, release-1.0)">

The specification is the [Eresma-BTB plan](doc/plan.rst), the ports and
registers are in [Eresma-BTB interface](doc/interface.rst), the review of the
plan is in [Eresma-BTB design review](doc/design_review.rst), and chip
integration is described in [Eresma-BTB integration notes](doc/integration.rst).
Runs and their records are in [runs/](runs/).

## Status

The final revision is signed off at both levels with the release bars, in
the release run (release-1.0, on commit `17de75d`, its final top built there
and in the working build byte for byte alike): the final bank **SIGNOFF
PASS** (29 passed) and the final top **SIGNOFF PASS** (30 passed), with
their scan shift, flat timing and `clk_axi` phase checks passing. The base
bank is signed off with the release bars in the same run, continued on
`a9cafc8` (**SIGNOFF PASS**, 28 passed). The base top is **not signed off** on the layout that the
committed flow builds. Its first ECO round, which routes every signal net
afresh, left 5 routing violations at the corner of the channel under the
notch, and its second 60 there; timed one corner at a time, as sign-off
times, those results read setup +7.9 and +20.0 ps at SS. Its third round
routed the violations clean with long detours (one net of 106 fF), which
took setup to -678.4 ps at SS (release-1.0, top-base-trial-1). Its fourth round and its
sign-off have not run on it. The rounds' own checks, with three corners in
one session, read the second round's setup as -26.8 ps: there clk_axi, a
generated clock, takes a latency mixed from the corners, about 125 ps
short at SS, so the ECO misjudges every clk to clk_axi path.

The base top had been signed off before (top-base-eco4, SIGNOFF PASS on
top-base-eco-6), on a layout that the committed flow does not build again:
its detailed routing ran at 5 threads, and the flow runs at 8, where the
same inputs route differently (release-1.0). That result is history, and
the table below does not count it. Only a whole `signoff run` that ends
SIGNOFF PASS counts as signed off.

| level, revision | verdict | run | open |
|---|---|---|---|
| bank, base | **SIGNOFF PASS** (28 passed, release bars) | release-1.0 (`bank-signoff-base`), on the base bank's ECO round | nothing |
| top, base | not signed off (no sign-off run on this layout) | release-1.0, top-base-trial-1 | routing violations at the notch's corner (60 after the second ECO round, whose setup reads +20.0 ps at SS one corner at a time), and the third round's detours (-678.4 ps); see Open |
| bank, final | **SIGNOFF PASS** (29 passed, release bars) | release-1.0 (`bank-signoff-final`), on bank-final-data-1 and bank-final-swap-3 | nothing |
| top, final | **SIGNOFF PASS** (30 passed, release bars) | release-1.0 (`top-signoff-final`), on top-final-swap-1 | nothing |

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS, 5% OCV, 33 ps | 1111 ps | bank base +38.4 ps; bank final +11.0 ps; top final +20.4 ps; top base not closed (+20.0 ps at SS after its second ECO round, with 60 routing violations left; -678.4 ps after its third) | release-1.0 |
| hold, 8 ps | 0 ps | bank base +3.0 ps at FF; bank final +1.3 ps at FF; top final +5.6 ps at FF, func and shift; top base +1.4 ps at FF after its first ECO round (on its three-corner check) | release-1.0 |
| hold buffers, top | about 1,600, derived in the plan | final 2,674; base 2,547 after its first ECO round (2,173 at global route; the excess is AXI endpoints repaired with clk_axi's SS latency at FF) | top-final-eco-13, top-base-groute-2, hold-count-1, release-1.0 |
| flat timing across the hierarchy | as the top | final, flat: setup +11.9 ps at SS, hold +1.3 ps at FF (on the views +21.0 and +5.6 ps); base: not run on the layout that the flow builds | release-1.0 (`flat-timing-final`) |
| insertion rate | at least 1500 per 1000 cycles | 1875, both revisions | release-1.0 |
| lookup latency | at most 5 cycles | 5, both revisions | release-1.0 |
| bank starting utilization, final | 55% | 55.0% of the rows, 52.9% placed | bank-final-place-q8 |
| bank starting utilization, base | near 51% | 43.8% in the final outline (miss; the final logic is 24% larger, see sizes-1) | bank-final-place-q8, sizes-1 |
| SLVT share | at most 28% of cells | bank base 17.7%, bank final 16.7%, top final 10.1% (2,122 of 21,031) | bank-base-route-2, bank-final-swap-3, top-final-swap-1 |
| channels between partitions | at most 12 um | 12 um by construction, checked by `check_floorplan.py top` | top-final-place-1 |
| plain channel under P3 | no overflow | 0 overflow on the whole top | top-base-groute-2 |
| static IR drop | 2% per rail (0.5% bank, 1.5% top) | bank base 0.45%, bank final 0.45%; top final 1.45% VDD (one repeater at the notch's lower edge), 0.82% VSS | release-1.0 |
| DRC, LVS | clean | banks: pass; top final: pass | release-1.0 |
| scan shift through every chain | each chain out after its length | banks: pass; top final: pass | release-1.0 (`bank-scan-sim`, `top-scan-sim-final`) |
| coverage | 90% of lines and branches | 100% at the final top; at least 96.8% at every level and revision | release-1.0, Verification |
| mutants | 26 of 30, 14 of 20 in control | met at both levels and revisions; two survivors at the top base, listed | Verification, survivors-1 |
| bank size | about 20,000 cells | 20,789 (base), 25,779 (final) at QUEUE_DEPTH 8 | Cell counts, sizes-1 |
| top's own size | about 17,000 cells | 15,481 (base), 15,227 (final) synthesized; 21,031 placed (final) | release-1.0 |
| all cells, both levels | about 97,000 | 104,379 (final) | release-1.0 |
| sign-off | SIGNOFF PASS at both levels | bank base, bank final and top final **SIGNOFF PASS** with the release bars; top base not signed off | release-1.0 |

Closed: the final revision at both levels, with the release bars, its scan
shift, flat timing and `clk_axi` phase checks; the base bank; the
comparison of the final's banks and macros with the base's, on the final as signed off against the base bank after its ECO and the base top's routed stage, whose banks and macros the ECO rounds do not move (compare-final-4)
and the frozen check of the final's pins, pin order and outline against the
base's routed top, which passes in the final top's sign-off. The final top
was closed in four ECO rounds, of which the base now takes the first two: the
first repairs on the routed top's extraction with a 10 ps hold margin and
routes every signal net afresh (top-final-eco-9), the second repairs what
that moved (top-final-eco-10), the third makes edits only: a hold buffer
for the lookup address gate's enable, hold buffers for six port input
registers that the shift mode read short of hold, clock buffers for two
lookup port registers and larger drivers for five slew pins, routing 64
nets (top-final-eco-13), and the fourth swaps 262 cells between LVT, RVT
and SLVT and routes nothing (top-final-swap-1). The final bank was closed
by regrouping its slow clock leaves and its one data net over the slew
limit, each group on a buffer at its own centre, routing only the changed
nets, then swapping threshold-voltage flavours (bank-final-split-3,
bank-final-data-1, bank-final-swap-3). The frozen check of sign-off and
`make floorplan-compare` were each seen to fail on a moved pin or bank
(frozen-probe-1, compare-probe-1). CI passed on `f98b349` (ci-f98b349).

Open:

- The base top on the layout that the committed flow builds (release-1.0).
  Its routed stage stops at the flow's 20 iterations with 4 violations, and
  every ECO round's routing leaves violations within 10 um of (225, 110) um,
  the corner of the channel under the notch: 5 after the first round, 60
  after the second, 28 after a trial third round that routed every signal
  net afresh (top-base-trial-1). Timed one corner at a time, setup reads
  +7.9, +20.0 and +16.8 ps at SS on those three results. The third round
  as it stood in the release run routed the second's violations clean, but
  with detours that took setup to -678.4 ps (top-base-eco-9). A trial third round that routed every net
  afresh, followed by a round that routed its 28 violations afresh, ended
  clean with setup +16.6 ps at SS with SS alone (top-base-trial-2), and the
  swap round on that passed sign-off's slack and clock checks (setup +7.6
  ps, hold +7.2 ps) and failed slew on three pins, up to 333.9 ps against
  320 (top-base-trial-3, `--only`). The flow's base now takes those rounds,
  with slew drivers made larger in the round after the third; the release
  run was making them at landing, and no sign-off has read the result. The earlier base top, routed at 5 threads, was
  signed off (top-base-eco4) but is not what the flow builds.
- The ECO rounds' checks and repairs time the three corners in one session,
  where clk_axi, a generated clock, takes a latency mixed from the corners
  (289 ps at SS, against 414 ps with SS alone on the base). So they read
  every clk to clk_axi path more than 100 ps worse than sign-off does, report
  setup misses there that sign-off does not see (-21.9 and -26.8 ps on the
  base's first two rounds), and repair those paths needlessly. The final
  top passed its sign-off with the same rounds.
- The final top's static IR drop on VDD is 1.45% against 1.5%, at one
  repeater (`wire6710`) on the notch's lower edge, where the M8 and M9 mesh
  stops; it was 0.81% before the ECO rounds placed a repeater there. Its
  margin is 0.05%.
- The top's hold buffers (final 2,674) stand above the plan's derivation of
  about 1,600.
- Release 1.0 is not complete (below).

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
| <img src="runs/img/top_base_eco_clock.png" width="400" alt="Base top as signed off on its earlier layout (top-base-eco-6)"> | <img src="runs/img/top_final_eco_clock.png" width="400" alt="Final top as signed off (top-final-swap-1)"> |
| <img src="runs/img/bank_base_routed.png" width="400" alt="Routed base bank (bank-base-route-2)"> | <img src="runs/img/bank_final_routed.png" width="400" alt="Routed final bank (bank-final-route-1)"> |

The tops are drawn with cells, banks, ring macros and the clock tree, and
the supplies hidden. Both revisions share the outline, pins and macro
placement, and the final's sign-off holds it to the base's pins, pin order
and outline.

## Release

Release 1.0 has not been made: its final revision is complete and signed
off with the release bars, and its base top is not. It is the result of
one `make -j2 signoff SIGNOFF_FLAGS=--release` from a clean clone, which
builds both revisions from RTL to GDS through their ECO rounds, runs
`signoff run --release` whole on every level, and then our own checks. The
run began from a clean clone of `fba3d68` at 22:44 UTC on 2026-12-26 and has
been continued in its folder on later commits, each time from the stages
that it had finished; make dates each unmodified tracked file by the last
commit that changed it, so a checkout laid anew does not redo a finished
stage. The whole chain takes about twelve hours at 8 threads, longer than a
run can be left going here.

On 2026-12-27 the final revision's part was continued on `17de75d` with
`make VARIANT=final signoff-revision SIGNOFF_FLAGS=--release`, the line that
`make signoff` runs for it. Its verdicts:

```
bank-signoff-final           SIGNOFF PASS               13 min
top-signoff-final            SIGNOFF PASS              119 min
bank-scan-sim-final          PASS                        0 min
top-scan-sim-final           PASS                       14 min
flat-timing-final            PASS                        6 min
axi-phase-check-final        PASS                        0 min
```

The final top's second, third and fourth ECO rounds there wrote routed
netlists identical, byte for byte, to the working build's (top-final-eco-10,
top-final-eco-13, top-final-swap-1). `make VARIANT=final handoff-bank
handoff-top` then wrote the final revision's hand-off views from the signed-off
databases. The base's part was continued on `a9cafc8`: its bank ends
**SIGNOFF PASS** with the release bars (28 passed), and its top is not
closed: its third ECO round read setup -844.7 ps at SS on its extraction,
so its fourth round was stopped and its sign-off not run (see
[Status](#status)). The base top's rounds now in the flow were started in
the release run's folder at 18:11 UTC on `1a85539` (`make VARIANT=base
top-eco`) and were running at landing. Release 1.0 waits for the base top.
The four-state simulation passed for both revisions (`make four-state`).
The floorplan comparison, as `make signoff` runs it after both revisions,
and the manifest of the hand-off views, which `make handoff` writes for all
four levels and revisions, need the base top's last stage and have not run
on this layout; its script, run by hand on the final as signed off against
the base bank after its ECO and the base top's routed stage, passes
(compare-final-4). The record is release-1.0 in the run records.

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
| `make VARIANT=base top-eco` | the four ECO rounds on the routed top, the same on both revisions, against the banks' signed-off views: the first (`7_eco`) repairs slew, setup and hold (10 ps margin) and routes every signal net afresh, the second (`8_eco`) repairs what that moved and routes the changed nets, the third (`9_eco`) makes edits only (hold buffers for port input registers short of hold, larger drivers for the slew pins, and on the final the clocks of two lookup port registers and a hold buffer for the lookup address gate's enable), and the fourth (`10_eco`) swaps cells between LVT, RVT and SLVT and routes nothing. On the base the third round routes every signal net afresh, a round (`10_eco`) makes the drivers of slew pins larger and routes the third's violations at the notch's corner afresh, and the swap round comes last (`11_eco`) |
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
phase check of both revisions. From a clean clone of `f98b349` it passed in
17 minutes 32 seconds, with an empty HOME, on 15 cores shared with the
release run (ci-f98b349). Later commits change only the README and the run
records. Build results go
to `build/`.
