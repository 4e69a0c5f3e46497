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

Release 1.0 is made. Both revisions are signed off at both levels with the
release bars, in the release run (release-1.0): the final bank **SIGNOFF
PASS** (29 passed) and the final top **SIGNOFF PASS** (30 passed) on commit
`17de75d`, and the base bank **SIGNOFF PASS** (28 passed) and the base top
**SIGNOFF PASS** (29 passed) on `24a09df`, each revision with its scan
shift, flat timing and `clk_axi` phase checks passing. The four-state
simulation and the floorplan comparison of the final with the base pass,
and `make handoff` wrote the views of all four levels and revisions with
their manifest. The release run was made in parts, on the commits named
in its record, and not as one uninterrupted `make signoff`.

The base top is signed off on the layout that the committed flow builds
(8 threads). It takes the final's first two ECO rounds, then a third that
routes every signal net afresh and leaves 28 routing violations at the
corner of the channel under the notch, then a round that makes the drivers
of slew pins larger, puts a repeater halfway along five long wires in that
channel (one of them 195 um, mostly on M2, whose far pin read 335 ps of
slew) and a hold buffer before four register pins near a hold miss, and
routes those changes and the violations afresh, clean, and last the swap
round (top-base-trial-5). The release run's third and later rounds wrote
databases identical, byte for byte, to the working build's.

| level, revision | verdict | run | open |
|---|---|---|---|
| bank, base | **SIGNOFF PASS** (28 passed, release bars) | release-1.0 (`bank-signoff-base`), on the base bank's ECO round | nothing |
| top, base | **SIGNOFF PASS** (29 passed, release bars) | release-1.0 (`top-signoff-base`), on the swap round after top-base-trial-5's rounds | nothing |
| bank, final | **SIGNOFF PASS** (29 passed, release bars) | release-1.0 (`bank-signoff-final`), on bank-final-data-1 and bank-final-swap-3 | nothing |
| top, final | **SIGNOFF PASS** (30 passed, release bars) | release-1.0 (`top-signoff-final`), on top-final-swap-1 | nothing |

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS, 5% OCV, 33 ps | 1111 ps | bank base +38.4 ps; bank final +11.0 ps; top base +7.6 ps; top final +20.4 ps | release-1.0 |
| hold, 8 ps | 0 ps | bank base +3.0 ps at FF; bank final +1.3 ps at FF; top base +9.8 ps and top final +5.6 ps at FF, func and shift | release-1.0 |
| hold buffers, top | about 1,600, derived in the plan | base 2,551; final 2,674 (2,173 in the base at global route; the excess is AXI endpoints repaired with clk_axi's SS latency at FF) | release-1.0, top-final-eco-13, top-base-groute-2, hold-count-1 |
| flat timing across the hierarchy | as the top | base, flat: setup +7.3 ps at SS, hold +3.0 ps at FF (on the views +8.1 and +9.8 ps); final, flat: +11.9 and +1.3 ps (on the views +21.0 and +5.6 ps) | release-1.0 (`flat-timing-base`, `flat-timing-final`) |
| insertion rate | at least 1500 per 1000 cycles | 1875, both revisions | release-1.0 |
| lookup latency | at most 5 cycles | 5, both revisions | release-1.0 |
| bank starting utilization, final | 55% | 55.0% of the rows, 52.9% placed | bank-final-place-q8 |
| bank starting utilization, base | near 51% | 43.8% in the final outline (miss; the final logic is 24% larger, see sizes-1) | bank-final-place-q8, sizes-1 |
| SLVT share | at most 28% of cells | bank base 17.7%, bank final 16.7%, top base 11.5% (2,424 of 21,132), top final 10.1% (2,122 of 21,031) | bank-base-route-2, bank-final-swap-3, release-1.0 |
| channels between partitions | at most 12 um | 12 um by construction, checked by `check_floorplan.py top` | top-final-place-1 |
| plain channel under P3 | no overflow | 0 overflow on the whole top | top-base-groute-2 |
| static IR drop | 2% per rail (0.5% bank, 1.5% top) | bank base 0.45%, bank final 0.45%; top base 0.81% VDD, 0.82% VSS; top final 1.45% VDD (one repeater at the notch's lower edge), 0.82% VSS | release-1.0 |
| DRC, LVS | clean | every level and revision: pass | release-1.0 |
| scan shift through every chain | each chain out after its length | every level and revision: pass | release-1.0 (`bank-scan-sim`, `top-scan-sim`) |
| coverage | 90% of lines and branches | 100% at the final top; at least 96.8% at every level and revision | release-1.0, Verification |
| mutants | 26 of 30, 14 of 20 in control | met at every level and revision (top base 29 of 30 and 19 of 20); survivors listed in signoff/pending; the final top's three control survivors are caught by the bench since the release (29 of 30, 20 of 20) | release-1.0, survivors-1, survivors-2 |
| bank size | about 20,000 cells | 20,789 (base), 25,779 (final) at QUEUE_DEPTH 8 | Cell counts, sizes-1 |
| top's own size | about 17,000 cells | 15,481 (base), 15,227 (final) synthesized; 21,132 (base) and 21,031 (final) placed | release-1.0 |
| all cells, both levels | about 97,000 | 86,853 (base), 104,379 (final) | release-1.0 |
| sign-off | SIGNOFF PASS at both levels | **SIGNOFF PASS** at every level and revision, with the release bars | release-1.0 |

Closed: both revisions at both levels, with the release bars, their scan
shift, flat timing and `clk_axi` phase checks, the hand-off views of all
four and their manifest; the comparison of the final's banks and macros
with the base's (`make floorplan-compare`, release-1.0) and the frozen
check of the final's pins, pin order and outline against the base's routed
top, which passes in the final top's sign-off. The frozen check of sign-off
and `make floorplan-compare` were each seen to fail on a moved pin or bank
(frozen-probe-1, compare-probe-1). The final top was closed in four ECO
rounds: the first repairs on the routed top's extraction with a 10 ps hold
margin and routes every signal net afresh (top-final-eco-9), the second
repairs what that moved (top-final-eco-10), the third makes edits only (a
hold buffer for the lookup address gate's enable, hold buffers for six port
input registers that the shift mode read short of hold, clock buffers for
two lookup port registers and larger drivers for five slew pins, routing 64
nets, top-final-eco-13), and the fourth swaps 262 cells between LVT, RVT
and SLVT and routes nothing (top-final-swap-1). The final bank was closed
by regrouping its slow clock leaves and its one data net over the slew
limit, each group on a buffer at its own centre, routing only the changed
nets, then swapping threshold-voltage flavours (bank-final-split-3,
bank-final-data-1, bank-final-swap-3).

Open:

- The ECO rounds' checks and repairs time the three corners in one session,
  where clk_axi, a generated clock, takes a latency mixed from the corners
  (289 ps at SS, against 414 ps with SS alone on the base). So they read
  every clk to clk_axi path more than 100 ps worse than sign-off does
  (-37.1 ps on the base's round after the third, where sign-off reads the
  block's worst setup at +7.6 ps) and repair those paths needlessly. Both
  tops passed their sign-off with it, and the flow still has it.
- The final top's static IR drop on VDD is 1.45% against 1.5%, at one
  repeater (`wire6710`) on the notch's lower edge, where the M8 and M9 mesh
  stops; it was 0.81% before the ECO rounds placed a repeater there. Its
  margin is 0.05%.
- The tops' hold buffers (base 2,551, final 2,674) stand above the plan's
  derivation of about 1,600.
- Mutants that survive the bench: at the base top a counter clear that an
  AXI reset cuts and a two-cycle later entry into reset, at the final top
  the same counter clear (signoff/pending, survivors-1). The release's
  final top also let three through in the banks' PLRU and cancel logic,
  which the bench catches since the release (survivors-2).
- The final bank's logic share (+24% over the base) and the base bank's
  utilization in the final outline (43.8%) stay as listed.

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
| <img src="runs/img/top_base_eco_clock.png" width="400" alt="Base top as signed off (release-1.0, the swap round after top-base-trial-5)"> | <img src="runs/img/top_final_eco_clock.png" width="400" alt="Final top as signed off (top-final-swap-1)"> |
| <img src="runs/img/bank_base_routed.png" width="400" alt="Routed base bank (bank-base-route-2)"> | <img src="runs/img/bank_final_routed.png" width="400" alt="Routed final bank (bank-final-route-1)"> |

The tops are drawn with cells, banks, ring macros and the clock tree, and
the supplies hidden. Both revisions share the outline, pins and macro
placement, and the final's sign-off holds it to the base's pins, pin order
and outline.

## Release

Release 1.0 is commit `ccfdf23` (tag `release-1.0`), the design as signed
off in the release run. CI passed on it (ci-ccfdf23). The release run is
`make signoff SIGNOFF_FLAGS=--release` in a folder of its own, started
from a clean clone of `fba3d68` at 22:44 UTC on 2026-12-26, which builds
both revisions from RTL to GDS through their ECO rounds, runs
`signoff run --release` whole on every level, and then our own checks. It
was continued in its folder on later commits, each time from the stages
that it had finished; make dates each unmodified tracked file by the last
commit that changed it, so a checkout laid anew does not redo a finished
stage. The final revision's part ran on `17de75d` and the base's on
`24a09df`, with the base top's recorded figures (`7cc2b89`) pulled in
while its sign-off ran. Its verdicts:

```
bank-signoff-base            SIGNOFF PASS               10 min
top-signoff-base             SIGNOFF PASS               23 min
bank-scan-sim-base           PASS                        0 min
top-scan-sim-base            PASS                        9 min
flat-timing-base             PASS                        5 min
axi-phase-check-base         PASS                        0 min
bank-signoff-final           SIGNOFF PASS               13 min
top-signoff-final            SIGNOFF PASS              119 min
bank-scan-sim-final          PASS                        0 min
top-scan-sim-final           PASS                       14 min
flat-timing-final            PASS                        6 min
axi-phase-check-final        PASS                        0 min
four-state                   PASS                        0 min
floorplan-compare            PASS                        0 min
```

The minutes are those of each step's last run; the rounds before a
sign-off ran as their own steps, and the whole chain takes about twelve
hours at 8 threads. `make handoff` then wrote the views of all four levels
and revisions from the signed-off databases, 38 files with their manifest
(`build/handoff/manifest.tsv`, on `7cc2b89`). The record is release-1.0 in
the run records.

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
| `make VARIANT=base top-eco` | the ECO rounds on the routed top against the banks' signed-off views, through the top's GDS. On the final: the first (`7_eco`) repairs slew, setup and hold (10 ps margin) and routes every signal net afresh, the second (`8_eco`) repairs what that moved and routes the changed nets, the third (`9_eco`) makes edits only (hold buffers for port input registers short of hold, larger drivers for the slew pins, the clocks of two lookup port registers and a hold buffer for the lookup address gate's enable), and the fourth (`10_eco`) swaps cells between LVT, RVT and SLVT and routes nothing. The base takes the same first two; its third routes every signal net afresh, a fourth (`10_eco`) makes slew drivers larger, puts repeaters halfway along long wires and hold buffers before register pins near a hold miss, and routes those and the third's violations afresh, and the swap round comes last (`11_eco`) |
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
phase check of both revisions. It passed on the release commit `ccfdf23`
in 15 minutes 56 seconds and on `0d95a79`, which adds the bench of
survivors-2, in 17 minutes 20 seconds, each from a clean clone with an
empty HOME (ci-ccfdf23, ci-0d95a79). Later commits change only the README
and the run records. Build results go to `build/`.
