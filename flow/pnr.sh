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

# Place and route with every clock constrained. router2 never gives up on a design that does not
# converge, so the run is stopped after PNR_TIMEOUT seconds and fails with its last overuse count.
limit=${PNR_TIMEOUT:-14400}
echo "pnr: $netlist, seed $seed, placer $placer, router $router, limit $limit s"

# A run that is allowed to fail timing still writes its route and bitstream, but it cannot sign
# anything off.
timing_options=()
if [ "${TIMING_ALLOW_FAIL:-0}" = 1 ]; then
  timing_options=(--timing-allow-fail)
  echo "pnr: timing allowed to fail, not a sign-off run"
fi
status=0
timeout "$limit" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$netlist" --lpf constraints/router.lpf \
  --seed "$seed" --placer "$placer" --router "$router" "${router_options[@]}" "${timing_options[@]}" --pre-place flow/floorplan.py \
  --textcfg "$out/router.config" --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
  --sdf "$out/router.sdf" --log "$out/pnr.log" --quiet || status=$?
if [ "$status" -ne 0 ]; then
  if [ "$status" -eq 124 ]; then
    echo "pnr: error: stopped after $limit s, place and route not finished"
    grep -E '^Info: +iter=' "$out/pnr.log" | tail -n 1 || true
  else
    echo "pnr: error: nextpnr exited with $status"
  fi
  exit 1
fi

# pack the bitstream
ecppack --compress "$out/router.config" "$out/router.bit"
echo "pnr: wrote $out/router.bit"
