#!/usr/bin/env bash
# Testbench check with slang
# read_slang is a synthesis front end, so it stops at delays, strings, DPI calls and loops over
# time once slang itself has parsed and checked the sources. Those refusals are expected here,
# and every other error fails the check.
set -uo pipefail
output=$(yosys -p "read_slang --ignore-timing --ignore-initial $*" 2>&1)
if ! echo "$output" | grep -q "Executing SLANG frontend"; then
  echo "slang_lint: yosys did not run read_slang"
  exit 1
fi
errors=$(echo "$output" | grep -E ": error: " | grep -v -E "unsupported|unsynthesizable|unroll limit|dynamic size")
if [ -n "$errors" ]; then
  echo "$errors"
  echo "slang_lint: fail"
  exit 1
fi
refused=$(echo "$output" | grep -c -E ": error: |Feature unimplemented")
echo "slang_lint: pass, $refused synthesis refusals"
