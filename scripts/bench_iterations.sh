#!/usr/bin/env bash
# Run the contention and rematch runs at 2, 3 and 4 matching iterations
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
failures=0

for n in 2 3 4; do
  copy=$root/build/tb/iterations_$n

  # Copy the RTL and change the default of ITERATIONS
  rm -rf "$copy/rtl"
  mkdir -p "$copy/rtl"
  cp "$root"/rtl/*.v "$copy/rtl/"
  sed -i -E "s/(parameter +ITERATIONS += *)[0-9]+/\1$n/" "$copy/rtl/sched.v"
  if ! grep -Eq "parameter +ITERATIONS += *$n\b" "$copy/rtl/sched.v"; then
    echo "ITERATIONS $n: the default of ITERATIONS in sched.v was not found"
    failures=$((failures + 1))
    continue
  fi

  echo "ITERATIONS $n"
  if ! BUILD_DIR=$copy RTL_DIR=$copy/rtl "$root/scripts/run_bench.sh" "+test=contention" "+test=rematch"; then
    failures=$((failures + 1))
    continue
  fi

  # Check that the testbench read the changed value
  for log in "$copy/test_contention.log" "$copy/test_rematch.log"; do
    if ! grep -q "^iterations $n\$" "$log"; then
      echo "ITERATIONS $n: $(basename "$log") did not read $n from CAPABILITY"
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -ne 0 ]; then
  echo "bench_iterations: $failures failed"
  exit 1
fi
echo "bench_iterations: contention and rematch pass at 2, 3 and 4 iterations"
