#!/usr/bin/env bash
# Undriven bits in the RTL
#
# Verilator's lint reads the RTL with the RAM model and the clock gate cell
# and reports each signal of the RTL that has bits without a driver. Such a
# bit is 0 in a two-state simulation (the testbench runs on Verilator), an
# unknown in a four-state one, and a floating net or a constant of the
# synthesis tool's choosing in the netlist, so no two views of the design
# need agree on it. Every UNDRIVEN warning on a file of the RTL folder fails
# the check; warnings on the kit's cell model and every other warning class
# are not judged here. A lint that cannot run, or that stops on an error,
# fails the check.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/checks/rtl_undriven}
ram_model=$root/macros/fakeregfile_128x64.v
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "FAIL rtl_undriven.run $*"
  exit 1
}

# Check the inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
rtl=$(cd "$rtl" 2> /dev/null && pwd) || fail "missing RTL folder ${1:-$root/rtl}"
for file in "$rtl/sched.v" "$ram_model" "$cell_model"; do
  [ -f "$file" ] || fail "missing input $file"
done
command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$work" || fail "cannot create $work"
modules=$(ls "$rtl"/*.v | wc -l)

# Lint the design from its top with every warning class but UNDRIVEN off
echo "rtl_undriven: verilator --lint-only on $modules files of $rtl"
verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wwarn-UNDRIVEN \
  --top-module sched "$rtl"/*.v "$ram_model" "$cell_model" > "$work/lint.log" 2>&1
status=$?
if grep -q "^%Error" "$work/lint.log" || [ $status -ne 0 ]; then
  grep "^%Error" "$work/lint.log" | head -n 10
  fail "verilator exited with $status, log $work/lint.log"
fi

# Judge each UNDRIVEN warning on a file of the RTL folder
# Verilator writes: %Warning-UNDRIVEN: FILE:LINE:COLUMN: MESSAGE: 'SIGNAL'[BITS]
warnings=$(grep -c "^%Warning-UNDRIVEN: " "$work/lint.log")
failed=0
while IFS= read -r line; do
  if [[ ! $line =~ ^%Warning-UNDRIVEN:\ ([^:]+):([0-9]+):[0-9]+:\ (.*)$ ]]; then
    fail "line not understood: $line"
  fi
  file=${BASH_REMATCH[1]}
  number=${BASH_REMATCH[2]}
  message=${BASH_REMATCH[3]}
  [ "$(dirname "$file")" = "$rtl" ] || continue
  signal=$(echo "$message" | sed -n "s/.*'\([^']*\)'.*/\1/p")
  [ -n "$signal" ] || fail "no signal name in: $line"
  echo "FAIL rtl_undriven.$(basename "$file" .v).$signal $message ($(basename "$file") line $number)"
  failed=$((failed + 1))
done < <(grep "^%Warning-UNDRIVEN: " "$work/lint.log")

if [ $failed -gt 0 ]; then
  echo "rtl_undriven: $failed signals of the RTL with undriven bits ($warnings UNDRIVEN warnings in all), log $work/lint.log"
  exit 1
fi
echo "PASS rtl_undriven.bits no undriven bit in the $modules files of the RTL ($warnings UNDRIVEN warnings, all on files outside the RTL, not judged)"
