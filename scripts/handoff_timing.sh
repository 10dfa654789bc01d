#!/bin/bash
# Hand-off models against flat timing

set -o pipefail
views=$1
database=$2
out=$3
limit=$4
shift 4
corners=${*:-ss tt ff}
openroad_command="openroad -no_init -no_splash -exit -threads ${THREADS:-2}"

for file in "$views/sched_model.sdc" "$views/sched.v" "$views/sched.lef" "$database"; do
  [ -f "$file" ] || { echo "FAIL handoff_timing.run missing $file"; exit 1; }
done
mkdir -p "$out"

# Time the ports on both sides at each corner
for corner in $corners; do
  for side in flat model; do
    echo "handoff_timing: $side side at $corner, log $out/${side}_$corner.log"
    start=$(date +%s)
    if ! env HANDOFF_CHECK_SIDE=$side HANDOFF_CHECK_CORNER=$corner HANDOFF_CHECK_VIEWS="$views" \
        HANDOFF_CHECK_DB="$database" HANDOFF_CHECK_OUT="$out/${side}_$corner.txt" \
        $openroad_command scripts/handoff_timing.tcl > "$out/${side}_$corner.log" 2>&1; then
      echo "FAIL handoff_timing.run $side side at $corner stopped, log $out/${side}_$corner.log"
      exit 1
    fi
    echo "handoff_timing: $side side at $corner took $(( $(date +%s) - start )) s"
  done
done

# Compare them
tclsh scripts/handoff_compare.tcl "$out" "$limit" $corners
