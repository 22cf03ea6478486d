#!/usr/bin/env bash
# Place and route on several seeds side by side
set -uo pipefail
netlist=$1
out=$2
committed=$3
shift 3
seeds=("$@")
mkdir -p "$out"

# run each seed with its checks, keeping every exit status for the summary
for seed in "${seeds[@]}"; do
  (
    dir=$out/seed-$seed
    rm -rf "$dir"
    mkdir -p "$dir"
    echo "pnr-seeds: seed $seed started"
    PLACER=static ROUTER=router1 flow/pnr.sh "$netlist" "$dir" "$seed" > "$dir/pnr.out" 2>&1
    echo $? > "$dir/pnr.status"
    python3 flow/report.py "$dir/pnr.log" --routed "$dir/routed.json" > "$dir/report.txt" 2>&1
    echo $? > "$dir/report.status"
    python3 flow/hold.py "$dir/router.sdf" > "$dir/hold.txt" 2>&1
    echo $? > "$dir/hold.status"
    python3 flow/crossings.py "$dir/report.json" --minimum 275 --sdf "$dir/router.sdf" --routed "$dir/routed.json" \
      --buses host_request host_read sram_write sram_readback > "$dir/crossings.txt" 2>&1
    echo $? > "$dir/crossings.status"
    python3 flow/paths.py "$dir/report.json" --sdf "$dir/router.sdf" --endpoints 25 > "$dir/paths.txt" 2>&1
    echo "pnr-seeds: seed $seed done"
  ) &
done
wait

# draw the committed seed's placement
if [ -f "$out/seed-$committed/routed.json" ]; then
  python3 flow/placement_png.py "$out/seed-$committed/routed.json" "$out/placement.png"
fi

python3 flow/seeds.py "$out" --committed "$committed" --seeds "${seeds[@]}"
