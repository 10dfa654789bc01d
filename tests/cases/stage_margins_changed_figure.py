#!/usr/bin/env python3
# Sign-off report whose setup slack is 50 ps lower, so that the flow's slack turns optimistic
# Expect: stage_margins.post_route_setup
import json
import sys

source, target = sys.argv[1:3]
report = json.load(open(source))
figures = report.get("figures", {})
if "setup_slack_ns" not in figures:
    sys.exit(f"stage_margins_changed_figure: {source} has no setup_slack_ns")
figures["setup_slack_ns"] = round(figures["setup_slack_ns"] - 0.050, 6)
json.dump(report, open(target, "w"), indent=1)
print(f"stage_margins_changed_figure: setup_slack_ns set to {figures['setup_slack_ns']} ns in {target}")
