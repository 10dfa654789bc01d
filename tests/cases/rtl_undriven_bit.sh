#!/bin/sh
# Matcher whose first iteration leaves bit 0 of its matched-input mask
# without a driver
# Expect: rtl_undriven.sched_matcher.stage_in_matched
set -e
file=$1/sched_matcher.v
cp "$file" "$file.orig"
sed -i "s/^\( *assign stage_in_matched\)\[15:0\] = 16'd0;$/\1[15:1] = 16'd0;/" "$file"
if cmp -s "$file" "$file.orig"; then
  echo "rtl_undriven_bit: the first iteration's matched-input mask was not found in $file"
  exit 1
fi
rm "$file.orig"
