#!/usr/bin/env python3
# Stitched netlist with one scan input moved one flop back, so that a chain skips a flop
# Expect: scan_shift.chain_
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Find the scan flops with their SI and QN nets
flop = re.compile(r"^\s*SDFH\S+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
flops = []
for match in flop.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    flops.append((match, pins))
driver_of = {pins.get("QN"): (match, pins) for match, pins in flops if pins.get("QN")}

# Move the first SI that a scan flop drives to the SI of that flop
for match, pins in flops:
    previous = driver_of.get(pins.get("SI"))
    if previous is None or previous[0] is match:
        continue
    body = match.group(0)
    moved = body.replace(f".SI({pins['SI']})", f".SI({previous[1]['SI']})")
    if moved == body:
        continue
    text = text[:match.start()] + moved + text[match.end():]
    print(f"scan_shift_moved_si: SI of {match.group(1)} moved from {pins['SI']} to {previous[1]['SI']}")
    open(target, "w").write(text)
    sys.exit(0)
sys.exit("scan_shift_moved_si: no scan flop is fed by another")
