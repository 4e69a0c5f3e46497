#!/usr/bin/env bash
# Landing checks: lock, design, bench and early constraints of both levels and
# revisions, then the bank through global placement and the floorplan checks.
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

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

for variant in base final; do
  for level in eresma_bank eresma_btb; do
    run signoff run signoff/$level.toml -D variant=$variant -j 8 \
      --only "$function_checks" --out build/ci/$level-$variant
  done
done

# Bank through global placement, final revision (it sets the outline)
run make VARIANT=final NUM_CORES=8 bank-place
run signoff run signoff/eresma_bank.toml -D variant=final -j 8 \
  --early build/bank/final/results/3_3_place_gp.odb --out build/ci/eresma_bank-final.early
run make VARIANT=final bank-check

# The top is not placed in CI: its constraints are held to the synthesized netlist
run make VARIANT=final top-synth
run signoff run signoff/eresma_btb.toml -D variant=final -j 8 \
  --early build/top/final/results/1_2_yosys.v --out build/ci/eresma_btb-final.early

if [ "$status" -eq 0 ]; then
  echo "ci: 1 passed, 0 failed"
else
  echo "ci: 0 passed, 1 failed"
fi
exit "$status"
