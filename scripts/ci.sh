#!/usr/bin/env bash
# Landing checks: lock, design, bench, coverage and mutants of both levels and revisions, the
# four-state reset simulation and the clk_axi phase check of both revisions, the bank through
# global placement with the floorplan checks, and early constraint checks at both levels.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/ci

status=0
run() {
  echo "== $*"
  if ! "$@"; then
    echo "FAILED: $*"
    status=1
  fi
}

run signoff lock

function_checks="lock,design,bench"
if [ -f signoff/ci_function_checks ]; then
  function_checks="$(cat signoff/ci_function_checks)"
fi

# The function checks run in two lanes of four threads beside the bank flow's six. Each lane
# logs to its own file, which is printed once it ends.
lane() {
  local variant=$1 lane_status=0
  for level in eresma_bank eresma_btb; do
    echo "== signoff run signoff/$level.toml -D variant=$variant --only $function_checks"
    signoff run signoff/$level.toml -D variant=$variant -j 4 \
      --only "$function_checks" --out build/ci/$level-$variant || { echo "FAILED: $level $variant"; lane_status=1; }
  done
  return $lane_status
}
lane base > build/ci/lane-base.log 2>&1 &
lane_base=$!
lane final > build/ci/lane-final.log 2>&1 &
lane_final=$!

# Bank through global placement, final revision (it sets the outline)
run make VARIANT=final NUM_CORES=6 bank-place
run signoff run signoff/eresma_bank.toml -D variant=final -j 2 \
  --early build/bank/final/results/3_3_place_gp.odb --out build/ci/eresma_bank-final.early
run make VARIANT=final bank-check

# The top is not placed in CI: its constraints are held to the synthesized netlist, which
# reads the placed bank's views.
run make VARIANT=final NUM_CORES=6 BANK_ABSTRACT_STAGE=3_place top-synth
run signoff run signoff/eresma_btb.toml -D variant=final -j 2 \
  --early build/top/final/results/1_2_yosys.v --out build/ci/eresma_btb-final.early

run make four-state
run make VARIANT=base axi-phase-check
run make VARIANT=final axi-phase-check

for pid in $lane_base $lane_final; do
  if ! wait $pid; then
    status=1
  fi
done
cat build/ci/lane-base.log build/ci/lane-final.log

if [ "$status" -eq 0 ]; then
  echo "ci: 1 passed, 0 failed"
else
  echo "ci: 0 passed, 1 failed"
fi
exit "$status"
