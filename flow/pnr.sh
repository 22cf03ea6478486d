#!/usr/bin/env bash
# Place, route and pack on the frozen pinout
set -euo pipefail
netlist=$1
out=$2
seed=${3:-1}
placer=${PLACER:-heap}
mkdir -p "$out"

# place and route with every clock constrained
echo "pnr: $netlist, seed $seed, placer $placer"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$netlist" --lpf constraints/router.lpf \
  --seed "$seed" --placer "$placer" --pre-place flow/floorplan.py \
  --textcfg "$out/router.config" --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
  --sdf "$out/router.sdf" --log "$out/pnr.log" --quiet

# pack the bitstream
ecppack --compress "$out/router.config" "$out/router.bit"
echo "pnr: wrote $out/router.bit"
