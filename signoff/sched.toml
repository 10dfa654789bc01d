# Sousel-SCHED: sign-off configuration of the level sched (flat)
include = "signoff/sched.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/sched.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sched_shift.sdc"]

# The kit's own model of this RAM has other pins than its LEF
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched into chains after global placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
