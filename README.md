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

Release 1.0 (`ccfdf23`, tag `release-1.0`) was signed off at every level
and revision with the release bars (see Release). Four RTL faults were
found in it, and `scan_en` was timed in no sign-off mode. All five are
repaired on `main`, and the repaired design is being laid out and signed
off again, so **it is not yet signed off at the tops**: `make -j2
signoff` from a clean checkout of `d11103a` ends with top-signoff FAIL at
both tops (signoff-d11103a, see Open). The last top
layouts that finished sign-off are release 1.0's, at `ccfdf23`; the
repaired banks are signed off (see the table). The mends:

- `fill_ready` is cleared from the core reset synchronizer's output and is
  low from cycle F+3 of a reset of `rst_n` (F being the cycle at whose end
  the pin is first sampled low).
- The AXI reset is asserted straight from its synchronizer's output, so
  the AXI ports take no transfer from the cycle after the first `clk_axi`
  edge that closes F+2 or later. The release comes from a register after
  the hold count.
- Final revision: a repeated lookup in the bank input register whose saved
  hit is the victim way holds the pending insertion's write, so a reported
  hit is never evicted in that cycle.
- Final revision: the victim filter shows each half's own eviction to that
  half's next candidate.
- `scan_en` is timed in `shift` at both levels like `scan_in` (5000 ps in,
  0 ps minimum, clock gates passing `clk`), the ECO rounds repair it there,
  and the bank's views keep its arcs so that the top times it into the
  banks. In `func` it is held low.

The bench checks each fault and was seen to fail on release 1.0's RTL
(bench-faults-1). The base bank's RTL is proven equivalent to release
1.0's, but its netlist came out of synthesis smaller and was laid out
again (repair-1).

| level, revision | verdict on the repaired design | run | open |
|---|---|---|---|
| bank, base | **SIGNOFF PASS** (30 passed, release bars) | bank-base-signoff-5, on `d991f35`, on `7_eco` rebuilt from committed files, with the figures of bank-base-signoff-2 to -4 | nothing |
| bank, final | **SIGNOFF PASS** (31 passed, release bars, the queue fault caught) | bank-final-signoff-5, on `5d9efa7`, on `7_eco` rebuilt from committed files, with the figures of bank-final-signoff-2 to -4 | nothing |
| top, base | **fails**: top-signoff-base FAIL after 566 min in `make -j2 signoff` from a clean checkout of `d11103a`, on two machines (signoff-d11103a); which stage or check failed is not known here | built again from synthesis on the rebuilt base bank's views: global route with 0 overflow, setup -110.8 ps at SS on two bank 0 `lookup_target` nets laid round bank 1 along the sliver under the banks (top-base-groute-9, the figures of top-base-groute-7 and -8); routed with 21 violations left (top-base-route-8); first ECO round with the slivers obstructed: setup -49.5 ps at SS, hold -22.8 ps at FF, 36 slew pins and 16 routing violations (top-base-eco-15, as top-base-eco-13 and -14); second round repaired to +16.9 ps and, with every signal net routed afresh, read setup -62.3 ps at SS on bank 1's `fill_credit`, hold +0.6 ps at FF, 33 slew pins, clock pin slew 65.3 ps against 60 ps and 30 routing violations (top-base-eco-16); its third round was running at 19:45 UTC on 2027-01-01 | ECO rounds and sign-off |
| top, final | **fails**: top-signoff-final FAIL after 305 min and flat-timing-final FAIL in `make -j2 signoff` from a clean checkout of `d11103a`, on two machines (signoff-d11103a); which stage or check failed is not known here | built again from synthesis on the views of bank-final-signoff-5: global route with 0 overflow, setup +2.0 ps at SS, hold +10.1 ps at FF (top-final-groute-8, the figures of top-final-groute-6 and -7); routed with no violation (top-final-route-5); first ECO round as before: setup -137.2 ps at SS on the AXI reset path to `u_axi_slave.bank_bready[2]`, hold +3.6 ps at FF, 52 slew pins, 3 routing violations (top-final-eco-17); its second round was running at 19:45 UTC on 2027-01-01. Before the build was lost it routed with no violation, -66.8 ps at sign-off before any ECO (top-final-route-4); its first ECO round with the slivers obstructed read setup -137.2 ps at SS, hold +3.6 ps at FF, 52 slew pins, 3 routing violations (top-final-eco-15), and its second round repaired to +11.7 ps and was routing (top-final-eco-16) | ECO rounds and sign-off |

The table below gives release 1.0's figures and the repaired
design's where a run has measured them.

| target | limit | release 1.0 (release-1.0) | repaired design | run |
|---|---|---|---|---|
| core clock, SS, 5% OCV, 33 ps | 1111 ps | bank base +38.4 ps; bank final +11.0 ps; top base +7.6 ps; top final +20.4 ps | bank base +33.3 ps; bank final +23.3 ps; tops not yet | bank-base-signoff-2, bank-final-signoff-2 |
| hold, 8 ps | 0 ps | bank base +3.0 ps at FF; bank final +1.3 ps at FF; top base +9.8 ps and top final +5.6 ps at FF, func and shift | bank base +1.2 ps at FF; bank final +7.3 ps at FF; tops not yet | bank-base-signoff-2, bank-final-signoff-2 |
| `scan_en` in `shift` | 0 ps setup and hold slack | not timed | bank base: hold +52.8 ps at FF, setup +3093.5 ps at SS; tops not yet | repair-1 |
| hold buffers, top | about 1,600, derived in the plan | base 2,551; final 2,674 (2,173 in the base at global route; the excess is AXI endpoints repaired with clk_axi's SS latency at FF) | base 1,526 and final 1,807 at global route, with the flow's constraints without `clk_axi`; final 1,825 after its first ECO round | release-1.0, top-final-eco-13, top-base-groute-2, hold-count-1, top-base-groute-7, top-final-groute-6, top-final-eco-15 |
| flat timing across the hierarchy | as the top | base, flat: setup +7.3 ps at SS, hold +3.0 ps at FF (on the views +8.1 and +9.8 ps); final, flat: +11.9 and +1.3 ps (on the views +21.0 and +5.6 ps) | not yet | release-1.0 (`flat-timing-base`, `flat-timing-final`) |
| insertion rate | at least 1500 per 1000 cycles | 1875, both revisions | 1875, both revisions | release-1.0, bench-faults-1 |
| lookup latency | at most 5 cycles | 5, both revisions | 5, both revisions | release-1.0, bench-faults-1 |
| bank starting utilization, final | 55% | 55.0% of the rows, 52.9% placed | not yet measured | bank-final-place-q8 |
| bank starting utilization, base | near 51% | 43.8% in the final outline (miss; the final logic is 24% larger, see sizes-1) | not yet measured (19,705 cells synthesized) | bank-final-place-q8, sizes-1 |
| SLVT share | at most 28% of cells | bank base 17.7%, bank final 16.7%, top base 11.5% (2,424 of 21,132), top final 10.1% (2,122 of 21,031) | not yet counted | bank-base-route-2, bank-final-swap-3, release-1.0 |
| channels between partitions | at most 12 um | 12 um by construction, checked by `check_floorplan.py top` | unchanged | top-final-place-1 |
| plain channel under P3 | no overflow | 0 overflow on the whole top | 0 overflow on the base top | top-base-groute-2, top-base-groute-3 |
| static IR drop | 2% per rail (0.5% bank, 1.5% top) | bank base 0.45%, bank final 0.45%; top base 0.81% VDD, 0.82% VSS; top final 1.45% VDD (one repeater at the notch's lower edge), 0.82% VSS | passed at both banks; tops not yet | release-1.0, bank-base-signoff-2, bank-final-signoff-2 |
| DRC, LVS | clean | every level and revision: pass | both banks pass; tops not yet | release-1.0, bank-base-signoff-2, bank-final-signoff-2 |
| scan shift through every chain | each chain out after its length | every level and revision: pass | not yet run | release-1.0 (`bank-scan-sim`, `top-scan-sim`) |
| coverage | 90% of lines and branches | 100% at the final top; at least 96.8% at every level and revision | 100% at the final top and bank; at least 96.8% elsewhere | release-1.0, bench-faults-1 |
| mutants | 26 of 30, 14 of 20 in control | met at every level and revision (top base 29 of 30 and 19 of 20) | met: top final 29 and 20, top base 29 and 19 (also with the queue checks of bench-queue-1), bank final 28 and 20, bank base 29 and 20 | release-1.0, bench-faults-1, bench-queue-1 |
| bank size | about 20,000 cells | 20,789 (base), 25,779 (final) at QUEUE_DEPTH 8 | 19,705 (base), 25,792 (final) | Cell counts, sizes-1, bank-base-signoff-2 |
| top's own size | about 17,000 cells | 15,481 (base), 15,227 (final) synthesized; 21,132 (base) and 21,031 (final) placed | not yet | release-1.0 |
| all cells, both levels | about 97,000 | 86,853 (base), 104,379 (final) | not yet | release-1.0 |
| sign-off | SIGNOFF PASS at both levels | **SIGNOFF PASS** at every level and revision, with the release bars | both banks; both tops fail | release-1.0, bank-base-signoff-2, bank-final-signoff-2, signoff-d11103a |

Open:

- `make -j2 signoff` from a clean checkout of `d11103a`, run on two
  other machines, exits with 2: top-signoff-base FAIL (566 min),
  top-signoff-final FAIL (305 min) and flat-timing-final FAIL (6 min),
  with four-state and floorplan-compare PASS (signoff-d11103a). Their logs
  and the other steps' verdicts were not available here, so which stage
  or check failed at each top is not known, and no run here has ended the
  second ECO round of either repaired top. The last figures measured
  here stand in signoff/pending (`top_signoff`). The `eresma_btb` rows of
  `runs/signoff.csv` are release 1.0's figures, unchanged since
  `ccfdf23`; no sign-off of the repaired tops has recorded figures. The
  flow now keeps a failed stage from being read as made: a top or bank
  ECO round that must end with no routing violation and does not writes
  its result as `NAME_failed` and fails, make deletes the target of any
  recipe that fails after writing it, and in `make signoff` a step on a
  level whose sign-off step could not build it fails at once, naming that
  step's log. The run of `d11103a` had none of this, so its later steps
  may have been built on a failed round's database.
- The build of every stage was lost when the machine was replaced after
  `ce876a8`, and was made again from committed files (rebuild-1). Both
  banks came out as before and pass sign-off again with the same figures
  (bank-base-signoff-3, bank-final-signoff-3). It was lost again after
  `5cf322b`, with the tops' ECO rounds and the banks' hand-off views
  (rebuild-2), and a third time after `b983c0d`, before the rebuilt banks'
  sign-off could land. Every stage is being built again from committed
  files (rebuild-3): both banks came out as before and pass sign-off with
  the same figures (bank-base-signoff-4, bank-final-signoff-4), and the
  base top reproduces its global route and routing (top-base-groute-8,
  top-base-route-7). From an empty build the banks took about 2 h 45 min
  (base) and 6 h 10 min (final) at 8 threads side by side, and the tops'
  ECO rounds, two of which route every signal net afresh in about two
  hours each, cannot end before the machine's runs stop at 06:30 UTC on
  2026-12-31: at 05:40 the base top was in its second ECO round
  (top-base-eco-14) and the final top in detailed routing
  (top-final-groute-7). The tops' ECO figures below name the runs that
  made them before the loss. The build was lost a fourth time after
  `d11103a` (rebuild-4). The base bank came out as before and passes
  sign-off with the same figures (bank-base-signoff-5), and the base
  top's global route and routing are as before (top-base-groute-9,
  top-base-route-8). The checkout was then laid anew and the build
  survived (resume-1): the final bank's ECO ended as before and it passes
  sign-off with the configuration that holds the queue fault
  (bank-final-signoff-5), the base top's first ECO round came out as
  before (top-base-eco-15), and the final top was built again through
  global routing with the same figures (top-final-groute-8) and routed
  with no violation (top-final-route-5). The base top's second ECO round
  ended with setup -62.3 ps at SS, 30 routing violations and a clock pin
  at 65.3 ps (top-base-eco-16), and the final top's first came out as
  before (top-final-eco-17). At 19:45 UTC on 2027-01-01 the base top was
  in its third ECO round and the final top in its second. Each of these
  rounds routes every signal net afresh in about two hours, so neither
  top can reach sign-off before the machine's runs stop.
- The repaired design's tops are not laid out to sign-off. Both were
  built again from synthesis with the flow's constraints of clk-axi-flow-1
  (see the next item). Their routers laid some nets from the banks' pins
  in the spine under the notch round a bank, through the 0.27 um sliver
  between the banks and the die's south edge: two or four of bank 0's
  `lookup_target` nets on the base at global routing (-110.8 ps,
  top-base-groute-7), bank 0's AXI read data with chains of the repair's
  wire buffers on the final (107 slew pins at sign-off before any ECO,
  top-final-route-4), and bank 1's `lookup_target[2]` after the final's
  first ECO round (-215.2 ps, top-final-eco-14). The repair cannot buffer
  a net that a bank's pin drives. The first ECO round now obstructs the
  slivers and holds back 5% of each layer at global routing (`5b72177`);
  run so, the final's first round read setup -137.2 ps at SS on an AXI
  reset path of the flow's repairs, hold +3.6 ps at FF, 52 slew pins and
  3 routing violations (top-final-eco-15); the base's first round read
  -49.5 ps at SS and -22.8 ps of hold at FF (top-base-eco-13). The later
  rounds of both were running when the build was lost (rebuild-2). The flow's own global routing still leaves
  the slivers open. The ECO rounds after routing were written for earlier
  layouts: they act only where what they look for is found. No ECO
  script or patch has been taken out of the rounds for the new layout, so
  none is kept aside as retired.
- A write to a bank register takes effect only at its word address (bits
  1:0 zero), while reads and the top's registers ignore address bits 1:0;
  "Eresma-BTB interface" says so. The RTL was not changed for it.
- The flow's repairs and the ECO rounds time the three corners in one
  session, where `clk_axi`, a generated clock, did not get each corner's
  own delays on its source path through the `clk` trunk to its gate: at
  FF its gate's output came 179 ps late, and at SS a capture clock 90 ps
  early (clk-axi-corners-1). The flow's constraints therefore time the
  registers behind that gate from `clk` through it once the scan flops are
  in, with two-cycle multicycle paths among them and to and from the
  banks' AXI pins, while sign-off keeps `clk_axi`; with them a three-corner
  session reads the same worst setup and hold as sign-off's constraints
  with one corner alone (clk-axi-flow-1), and the tops' hold buffers after
  the tree fell to 1,578 (base) and 1,584 (final). Sign-off of a top built
  so has not yet run.
- Release 1.0's final top had a static IR drop on VDD of 1.45% against
  1.5%, at one repeater (`wire6710`) on the notch's lower edge, where the
  M8 and M9 mesh stops.
- The tops' hold buffers (release 1.0: base 2,551, final 2,674) stand
  above the plan's derivation of about 1,600.
- A bank queue that issued a candidate in a cycle in which it dropped or
  discarded an entry passed the bench. The bench now catches it in its
  resets and review runs, and the fault is kept as a `[[fault]]` of both
  levels' sign-off (bench-queue-1). No counter counts a disabled bank's
  discards, and the interface does not say at which point `bank_enable`
  is checked, so the bench changes `bank_enable` only with the bank's
  queue empty.
- Mutants that survive the bench: at the base top a counter clear that an
  AXI reset cuts and a two-cycle later entry into reset, at the final top
  the same counter clear (signoff/pending, survivors-1), at the final bank
  two in the order of the halves' first marks, and at the base bank an
  increment of a counter that the base never counts (bench-faults-1).
- The final bank's logic share (+24% over the base) and the base bank's
  utilization in the final outline stay as listed.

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

The repaired final top as routed, before its ECO rounds (top-final-route-4;
drawn by `flow/top/images.tcl`):

<img src="runs/img/top_final_route4_clock.png" width="600" alt="Repaired final top, routed, before its ECO rounds (top-final-route-4)">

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
| `make VARIANT=base bank-eco` | the ECO round on the routed bank, then its GDS: on the base it repairs slew, setup and hold in both modes on extracted wires and routes the changes; on the final it first repairs the same way, then regroups its slow clock leaves and any buffered data net over the slew limit, each group on a buffer at its own centre, routing only the changed nets, then swaps cells between LVT, RVT and SLVT and routes nothing |
| `make VARIANT=base bank-scan-sim` | scan shift simulation through the bank's four chains after its ECO |
| `make VARIANT=base bank-signoff` | `signoff run` whole on the bank |
| `make VARIANT=base top-groute` | the top through global routing on the bank's views (`top-gds` for the rest) |
| `make VARIANT=base top-eco` | the ECO rounds on the routed top against the banks' signed-off views, through the top's GDS. On the final: the first (`7_eco`) repairs slew, setup and hold (10 ps margin) and routes every signal net afresh, the second (`8_eco`) repairs what that moved and routes every signal net afresh again, the third (`9_eco`) makes edits only (hold buffers for port input registers short of hold, larger drivers for the slew pins, the clocks of two lookup port registers and a hold buffer for the lookup address gate's enable), and the fourth (`10_eco`) swaps cells between LVT, RVT and SLVT and routes nothing. The base takes the same first two; its third routes every signal net afresh, a fourth (`10_eco`) makes slew drivers larger, puts repeaters halfway along long wires and hold buffers before register pins near a hold miss, and routes those and the third's violations afresh, and the swap round comes last (`11_eco`) |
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
in 15 minutes 56 seconds, and on `46df5e5`, which holds the repaired RTL,
the bench of bench-faults-1 and the new constraints, in 25 minutes 16
seconds on a loaded machine, and on `65f052b`, which adds the banks'
recorded figures, in 19 minutes 23 seconds, and on `6e04bb0`, which adds
the bench check of bench-reset-lookups-1 and the top flow's keep-out and
second ECO round of `ce876a8`, in 40 minutes on a machine loaded with two
layout runs, each from a clean clone with an empty HOME (ci-ccfdf23,
ci-46df5e5, ci-65f052b, ci-6e04bb0), and on `c143e20`, which adds the
flow's constraints without `clk_axi`, the floorplan hook's scan swap and
the base's corner keep-out, in 26 minutes 28 seconds on a machine loaded
with two layout runs (ci-c143e20), and on `9a8d13e`, which adds the
top's global-route retry, the slivers' obstruction and the final's second
ECO round routing every net, in 21 minutes 48 seconds on a machine loaded
with two layout runs (ci-9a8d13e). Build results go to `build/`.
