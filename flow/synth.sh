#!/usr/bin/env bash
# Synthesis for the LFE5U-85F
set -euo pipefail
file_list=$1
out=$2
mkdir -p "$out"

# read the sources and map to ECP5 cells
sources=$(grep -v '^#' "$file_list" | tr '\n' ' ')
echo "synth: $(wc -w <<<"$sources") files from $file_list"
TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "
  read_slang rtl/io/ecp5_cells.sv $sources --top router_top;
  hierarchy -top router_top;
  synth_ecp5 -top router_top -nowidelut -json $out/router.json;
  tee -o $out/utilization.txt stat"
grep -E '^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|PDPW16KD|MULT18X18D|EHXPLLL|IDDRX1F|ODDRX1F|DELAYG)$' "$out/utilization.txt" | sort -u
echo "synth: wrote $out/router.json"
