#!/usr/bin/env bash
# Line coverage runs of the top-level tests
set -uo pipefail
if [ $# -lt 5 ]; then
  echo "usage: coverage.sh BINARY FOLDER TIMEOUT PLUSARGS TEST..." >&2
  exit 2
fi
binary=$1
folder=$2
limit=$3
plusargs=$4
shift 4
parallel=${JOBS:-4}

[ -x "$binary" ] || { echo "coverage: error: no testbench at $binary"; exit 1; }
rm -rf "$folder"
mkdir -p "$folder"

# run the tests side by side, each into its own log and data file
for name in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do sleep 1; done
  echo "coverage: $name started"
  # shellcheck disable=SC2086
  timeout "$limit" "$binary" +test="$name" $plusargs +verilator+coverage+file+"$folder/$name.dat" \
    > "$folder/$name.log" 2>&1 &
done
wait

# require a pass and a data file from every test
failed=0
data=()
for name in "$@"; do
  if ! grep -q '^[0-9]* passed, 0 failed$' "$folder/$name.log"; then
    echo "coverage: error: $name did not pass, see $folder/$name.log"
    failed=$((failed + 1))
  elif [ ! -s "$folder/$name.dat" ]; then
    echo "coverage: error: $name left no coverage data"
    failed=$((failed + 1))
  else
    echo "coverage: $name $(grep '^[0-9]* passed, 0 failed$' "$folder/$name.log")"
    data+=("$folder/$name.dat")
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "coverage: error: $failed of $# tests gave no coverage"
  exit 1
fi

# merge the runs and write one record per line
echo "coverage: merging $# runs"
verilator_coverage --write "$folder/merged.dat" "${data[@]}" || exit 1
verilator_coverage --write-info "$folder/merged.info" "$folder/merged.dat" || exit 1
