#!/usr/bin/env bash
# Build the testbench once and run every run of it
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb}
rtl=${RTL_DIR:-$root/rtl}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period=1.111

runs=(
  "+test=workload"
  "+test=rematch"
  "+test=contention"
  "+test=credits"
  "+test=voq_full"
  "+test=core_reset"
  "+test=ring_reset"
  "+test=registers"
  "+test=idle_beat"
  "+test=long_distance"
  "+test=waiting"
  "+test=random +seed=1"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build
mkdir -p "$build"
echo "building the testbench in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -j 4 --x-initial unique --x-assign unique --top-module sched_tb -Mdir "$build/obj" -o sched_tb \
    "$rtl"/*.v "$root/macros/fakeregfile_128x64.v" "$cell_model" \
    "$root/model/sched_model.sv" "$root/tb/sched_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed"
  exit 1
fi

# Run
failures=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  (cd "$root" && "$build/obj/sched_tb" $run +period_ns=$period) > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    result=FAIL
    failures=$((failures + 1))
  fi
  printf "%-22s %s %6.2f s  %s\n" "$name" "$result" "$seconds" \
    "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ $result = FAIL ]; then
    grep -E "BENCH FAIL|cycle [0-9]+:" "$log" | head -n 3 | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "total run time %.1f s, %d failed\n" "$total" "$failures"
[ $failures -eq 0 ]
