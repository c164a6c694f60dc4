#!/bin/bash
# Workload rates at both ends of the WINDOW_DEPTH range
set -euo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/rate_sweep}
stdcells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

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

  "$work/obj/lli_tb" +test=workload +period_ns=1.111 > "$work/workload.log" 2>&1 || true
  lookup_rate=$(awk '/^FIGURE lookup_rate/ {print $3}' "$work/workload.log")
  append_rate=$(awk '/^FIGURE append_rate/ {print $3}' "$work/workload.log")
  verdict=$(grep -Eo "BENCH (PASS|FAIL)" "$work/workload.log" | tail -1)
  echo "WINDOW_DEPTH $depth: lookup_rate ${lookup_rate:-none} append_rate ${append_rate:-none} (${verdict:-no verdict})"
done
