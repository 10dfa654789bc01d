#!/usr/bin/env python3
# Stage slack against sign-off

import argparse
import hashlib
import json
import math
import os
import re
import sys

LIMIT_PS = 30.0

# Last printed digit of the flow's reports, in ps
ROUNDING_PS = 0.05

parser = argparse.ArgumentParser(description="Post-CTS and post-route worst slack against sign-off's")
parser.add_argument("--flow-dir", default="build/flow")
parser.add_argument("--signoff", default="build/signoff/sched/report.json")
parser.add_argument("--settings", default="flow/settings_late.tcl")
parser.add_argument("--eco", action="store_true", help="take post-route slack from the ECO stage's report")
arguments = parser.parse_args()

failures = 0


def give_up(message):
    print(f"FAIL stage_margins.run {message}")
    sys.exit(1)


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} stage_margins.{name} {detail}")
    if not ok:
        failures += 1


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        give_up(f"'{text}' in {where} is not a number")
    if not math.isfinite(value) or abs(value) > 1e6:
        give_up(f"'{text}' in {where} is no slack")
    return value


# Read the repair margins of a stage from the late settings
def margins(prefix):
    if not os.path.exists(arguments.settings):
        give_up(f"missing {arguments.settings}")
    text = open(arguments.settings).read()
    found = {}
    for kind in ("setup", "hold"):
        match = re.search(rf"^\s*set\s+{prefix}\({kind}_margin\)\s+(\S+)\s*$", text, re.M)
        if not match:
            give_up(f"{arguments.settings} sets no {prefix}({kind}_margin)")
        found[kind] = number(match.group(1), arguments.settings)
    return found


# Read a corner table of a stage report, written by report_corner_timing
def corner_table(path, title):
    if not os.path.exists(path):
        give_up(f"missing stage report {path}")
    lines = open(path).read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.strip() == title]
    if len(starts) != 1:
        give_up(f"{path} holds the section '{title}' {len(starts)} times, not once")
    rows = {}
    index = starts[0] + 1
    if index >= len(lines) or not re.match(r"^\s*corner\s+setup WNS\s+setup TNS\s+hold WNS\s+hold TNS\s*$", lines[index]):
        give_up(f"no corner table under '{title}' in {path}")
    for line in lines[index + 1:]:
        if not line.strip() or "with the shift paths" in line:
            break
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("ss", "ff"):
            give_up(f"unread line in '{title}' of {path}: {line.strip()}")
        rows[fields[0]] = {"setup": number(fields[1], path), "hold": number(fields[3], path)}
    if sorted(rows) != ["ff", "ss"]:
        give_up(f"'{title}' in {path} gives corners {sorted(rows)}, not ss and ff")
    return rows, lines


# Read sign-off's figures
if not os.path.exists(arguments.signoff):
    give_up(f"missing sign-off report {arguments.signoff}; a whole sign-off run must exist first")
try:
    report = json.load(open(arguments.signoff))
except (OSError, ValueError) as error:
    give_up(f"cannot read {arguments.signoff}: {error}")
if report.get("early"):
    give_up(f"{arguments.signoff} is of an early run on a placed database")
figures = report.get("figures", {})
signoff = {}
for kind in ("setup", "hold"):
    key = f"{kind}_slack_ns"
    if key not in figures:
        give_up(f"{arguments.signoff} has no figure {key}; a whole sign-off run must exist first")
    signoff[kind] = 1000.0 * number(str(figures[key]), arguments.signoff)
print(f"stage_margins: sign-off {arguments.signoff}, verdict {report.get('verdict')}, "
      f"setup {signoff['setup']:.1f} ps, hold {signoff['hold']:.1f} ps")

# Sign-off must have timed the layout that the flow reports on
for path, digest in report.get("inputs", {}).items():
    if not path.endswith(".odb"):
        continue
    if not os.path.exists(path):
        give_up(f"sign-off timed {path}, which no longer exists")
    with open(path, "rb") as database:
        if hashlib.sha256(database.read()).hexdigest() != digest:
            give_up(f"{path} changed after the sign-off run")
    print(f"stage_margins: sign-off timed {path}, unchanged since")

# Stages and where their slack stands
route_stage = ("post_route", "7_eco.rpt", "After the ECO, extracted", "eco") if arguments.eco else \
              ("post_route", "6_final.rpt", "Timing with extracted parasitics", "grt")
stages = [("post_cts", "4_cts.rpt", "Timing after repair", "cts"), route_stage]

for stage, file_name, title, margin_prefix in stages:
    path = os.path.join(arguments.flow_dir, "reports", file_name)
    rows, lines = corner_table(path, title)
    margin = margins(margin_prefix)
    flow = {kind: min(rows["ss"][kind], rows["ff"][kind]) for kind in ("setup", "hold")}

    # Hold of the shift paths, where the stage reports it
    for line in lines:
        match = re.match(r"^\s*hold WNS at FF with the shift paths\s+(\S+)\s+ps\s*$", line)
        if match:
            flow["hold"] = min(flow["hold"], number(match.group(1), path))
    print(f"stage_margins: {stage} from {path} '{title}', setup {flow['setup']:.1f} ps, "
          f"hold {flow['hold']:.1f} ps, margins {margin['setup']:g} and {margin['hold']:g} ps")

    # The stage sees its slack less its repair margin
    for kind in ("setup", "hold"):
        seen = flow[kind] - margin[kind]
        pessimism = signoff[kind] - seen
        detail = (f"{pessimism:+.1f} ps ({'pessimistic' if pessimism >= 0 else 'optimistic'}), "
                  f"{seen:.1f} ps with the {margin[kind]:g} ps margin against sign-off's {signoff[kind]:.1f} ps, "
                  f"limit 0 to {LIMIT_PS:g} ps")
        result(-ROUNDING_PS <= pessimism <= LIMIT_PS + ROUNDING_PS, f"{stage}_{kind}", detail)

print(f"stage_margins: {failures} failed")
sys.exit(1 if failures else 0)
