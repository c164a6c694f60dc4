#!/bin/bash
# Workload rates at both ends of the WINDOW_DEPTH range, over several seeds
#
#   scripts/rate_sweep.sh [BUILD] [FIRST_SEED] [LAST_SEED]
set -euo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/rate_sweep}
first_seed=${2:-1}
last_seed=${3:-12}
stdcells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
status=0

for depth in 8 24; do
  work=$build/depth_$depth
  rm -rf "$work"
  mkdir -p "$work/shard"

  # Verilator overrides parameters of the top module only, and the bench
  # instantiates lli_top without any, so the shard is compiled from a copy
  # with a different default depth.
  for file in rtl/shard/*.v; do
    sed -E "s/(parameter +WINDOW_DEPTH *= *)[0-9]+/\1$depth/" "$file" > "$work/shard/$(basename "$file")"
  done
  if ! grep -Eq "parameter +WINDOW_DEPTH *= *$depth\b" "$work"/shard/*.v; then
    echo "WINDOW_DEPTH $depth: no WINDOW_DEPTH parameter found in rtl/shard"
    exit 1
  fi

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl -Itb \
    rtl/common/*.v "$work"/shard/*.v rtl/top/*.v models/*.v "$stdcells" tb/lli_tb.sv \
    --top-module lli_tb -Mdir "$work/obj" -o lli_tb > "$work/build.log" 2>&1

  printf '%-6s %-5s %-12s %-12s %-12s %s\n' depth seed lookup_rate append_rate stall_cycles verdict
  for seed in $(seq "$first_seed" "$last_seed"); do
    log=$work/workload_$seed.log
    lines=$work/lines_$seed.txt

    # The bench prints each line it accepts under +verbose. Its host keeps
    # req_wr_valid high through the whole workload, so every cycle beyond two
    # between consecutive lines is one in which req_wr_ready held a beat back.
    "$work/obj/lli_tb" +test=workload +period_ns=1.111 +seed="$seed" +verbose 2>&1 \
      | grep -v ': lookup of ' > "$log" || true
    grep -E '^[0-9]+: line [0-9]+ address' "$log" | cut -d: -f1 > "$lines" || true

    lookup_rate=$(awk '/^FIGURE lookup_rate/ {print $3}' "$log")
    append_rate=$(awk '/^FIGURE append_rate/ {print $3}' "$log")
    stalls=$(awk 'NR > 1 && $1 - edge > 2 {count += $1 - edge - 2} {edge = $1} END {print count + 0}' "$lines")
    verdict=$(grep -Eo "BENCH (PASS|FAIL)" "$log" | tail -1 || true)
    [ "${verdict:-}" = "BENCH PASS" ] || status=1
    printf '%-6s %-5s %-12s %-12s %-12s %s\n' "$depth" "$seed" "${lookup_rate:-none}" "${append_rate:-none}" \
      "$stalls" "${verdict:-no verdict}"
    echo "$depth $seed ${lookup_rate:-0} ${append_rate:-0} $stalls" >> "$work/rates.txt"
  done

  awk -v depth="$depth" '
    NR == 1 || $3 < lookup_min {lookup_min = $3}
    NR == 1 || $4 < append_min {append_min = $4}
    {lookup_sum += $3; append_sum += $4; stall_sum += $5}
    END {
      printf "WINDOW_DEPTH %s over %d seeds: lookup min %.4f mean %.4f, append min %.4f mean %.5f, stall cycles %d\n",
        depth, NR, lookup_min, lookup_sum / NR, append_min, append_sum / NR, stall_sum
    }' "$work/rates.txt"
done

exit $status
