#!/bin/sh
# Layout list with one barred cell, DFFHQx4_ASAP7_75t_L, deleted by hand
# Expect: cell_lists.dont_use_layout
set -e
file=$1/dont_use_layout.txt
cp "$file" "$file.orig"
sed -i '/^DFFHQx4_ASAP7_75t_L$/d' "$file"
if cmp -s "$file" "$file.orig"; then
  echo "cell_lists_hand_edit: DFFHQx4_ASAP7_75t_L was not found in $file"
  exit 1
fi
rm "$file.orig"
echo "cell_lists_hand_edit: removed DFFHQx4_ASAP7_75t_L from $file"
