#!/usr/bin/env bash
# Four-state reset simulation
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/checks/four_state}
bench=$root/tests/four_state_tb.v
ram_model=$root/macros/fakeregfile_128x64.v
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
time_limit=${FOUR_STATE_TIMEOUT:-300}

fail() {
  echo "FAIL four_state_reset.run $*"
  exit 1
}

# Check the inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$rtl/sched.v" "$bench" "$ram_model" "$cell_model"; do
  [ -f "$file" ] || fail "missing input $file"
done
command -v iverilog > /dev/null || fail "iverilog not found"
mkdir -p "$work" || fail "cannot create $work"

# Compile the RTL with the RAM model and the clock gate cell
echo "four_state_reset: compiling $rtl with Icarus"
if ! iverilog -g2005 -s four_state_tb -o "$work/four_state.vvp" \
    "$bench" "$rtl"/*.v "$ram_model" "$cell_model" > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | tail -n 20
  fail "Icarus could not compile the design, log $work/compile.log"
fi

# Simulate
echo "four_state_reset: simulating, log $work/simulation.log"
timeout "$time_limit" vvp -n "$work/four_state.vvp" > "$work/simulation.log" 2>&1
status=$?
grep "^four_state_tb:" "$work/simulation.log"
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "simulation exited with $status"
grep -q "^four_state_tb: done" "$work/simulation.log" || fail "simulation ended before its report"

# Read one result line per item
items="core_ready ing_ready ing_gnt_valid xb_sel_valid scan_out ing_gnt_queue ing_gnt_handle xb_sel
       ring_ready ring_out_valid ring_out_data ready traffic"
failed=0
for item in $items; do
  count=$(grep -c "^RESULT \(PASS\|FAIL\) $item:" "$work/simulation.log")
  [ "$count" -eq 1 ] || fail "expected one result line for $item, found $count"
  line=$(grep "^RESULT \(PASS\|FAIL\) $item:" "$work/simulation.log")
  verdict=$(echo "$line" | cut -d" " -f2)
  echo "$verdict four_state_reset.$item ${line#*: }"
  [ "$verdict" = PASS ] || failed=$((failed + 1))
done
unknown_lines=$(grep "^RESULT" "$work/simulation.log" | grep -vc "^RESULT \(PASS\|FAIL\) [a-z_]*:")
[ "$unknown_lines" -eq 0 ] || fail "$unknown_lines result lines could not be read"

if [ $failed -gt 0 ]; then
  echo "four_state_reset: $failed items failed"
  exit 1
fi
echo "four_state_reset: every item passed"
