#!/bin/sh
# Egress tracker whose remaining-beat count loses its reset
# Expect: four_state_reset.xb_sel_valid
set -e
file=$1/sched_egress.v
cp "$file" "$file.orig"
sed -i 's/^\( *remaining <= \)remaining_next;$/\1beat_sent ? remaining_on_beat : remaining_on_idle;/' "$file"
if cmp -s "$file" "$file.orig"; then
  echo "four_state_lost_reset: the reset term was not found in $file"
  exit 1
fi
rm "$file.orig"
