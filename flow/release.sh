#!/usr/bin/env bash
# Every result of a release from a clean checkout
set -uo pipefail
build=${BUILD:-build}
out=$build/release
mkdir -p "$out"
summary=$out/summary.txt

# refuse a tree with changes, because the release names a commit
if [ -n "$(git status --porcelain --untracked-files=normal)" ]; then
  echo "release: error: the checkout has changes, commit or remove them first"
  git status --short | head -n 20
  exit 1
fi

# refuse a machine that lacks a tool of the release, because a step would fail only when it starts
missing=""
for tool in yosys nextpnr-ecp5 ecppack verilator verilator_coverage iverilog rumur g++ python3; do
  command -v "$tool" > /dev/null || missing="$missing $tool"
done
if [ -n "$missing" ]; then
  echo "release: error: not installed:$missing (rumur comes from Debian's rumur package)"
  exit 1
fi

commit=$(git rev-parse --short HEAD)
echo "release: commit $commit" | tee "$summary"
start=$(date +%s)

# run one make step into its own log and note its result and time
step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "release: $name started"
  if make "$@" > "$out/$name.log" 2>&1; then
    result=pass
  else
    result=FAIL
  fi
  printf '%-16s %s  %5d s\n' "$name" "$result" $(( $(date +%s) - begin )) >> "$summary"
  echo "release: $name $result"
}

# one synthesis, with the tests beside it, then packing
step lint lint
step synth-test -j2 synth test
step pack pack SYNTH_STEP=

# the model checkers use every core and stop at a wall-clock limit, so they run before the streams
step model model

# the long steps in three streams
(
  step pnr-seeds pnr-seeds SYNTH_STEP=
) &
(
  step test-top-full JOBS=5 test-top-full
  step test-top-xinit JOBS=5 test-top-xinit
  step mutants mutants
  step skeleton skeleton
) &
(
  step coverage JOBS=5 coverage
  step coverage-full JOBS=5 coverage-full
  step gate-smoke JOBS=5 gate-smoke SYNTH_STEP=
) &
wait

# the place-and-route table, and the verdict
echo "release: done in $(( $(date +%s) - start )) s" >> "$summary"
tail -n 25 "$out/pnr-seeds.log" > "$out/pnr-seeds.txt"
cat "$summary"
if grep -q ' FAIL ' "$summary"; then
  echo "release: error: failed steps:$(awk '$2 == "FAIL" {printf " %s", $1}' "$summary")"
  exit 1
fi
echo "release: pass"
