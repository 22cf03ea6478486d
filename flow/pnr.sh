#!/usr/bin/env bash
# Place, route and pack on the frozen pinout
set -euo pipefail
netlist=$1
out=$2
seed=${3:-1}
placer=${PLACER:-heap}
router=${ROUTER:-router1}
mkdir -p "$out"

# router2 converges further on the whole design with its alternate weights
router_options=()
if [ "$router" = router2 ]; then
  router_options=(--router2-alt-weights)
fi

# place and route with every clock constrained
echo "pnr: $netlist, seed $seed, placer $placer, router $router"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$netlist" --lpf constraints/router.lpf \
  --seed "$seed" --placer "$placer" --router "$router" "${router_options[@]}" --pre-place flow/floorplan.py \
  --textcfg "$out/router.config" --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
  --sdf "$out/router.sdf" --log "$out/pnr.log" --quiet

# pack the bitstream
ecppack --compress "$out/router.config" "$out/router.bit"
echo "pnr: wrote $out/router.bit"
