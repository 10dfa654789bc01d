# Sousel-SCHED: sign-off configuration of the level sched (flat)
include = "signoff/sched.limits.toml"
design = "design.json"
patience = 4

# Folder of the final database (the timing ECO's, written after fill)
[vars]
flow = "build/flow"

[files]
synth = "build/flow/synth/sched.v"
odb = "$flow/7_eco.odb"
gds = "$flow/7_eco.gds"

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

# Crossbar registers and the registers behind each beat, clocked on a branch
# of their own ahead of the register mean
[[timing.offset]]
name = [
    "u_core_reset.port_released[0]_reg",
    "u_core_reset.port_released[1]_reg",
    "u_core_reset.port_released[2]_reg",
    "u_core_reset.port_released[3]_reg",
    "u_core_reset.port_released[4]_reg",
    "u_core_reset.port_released[5]_reg",
    "u_core_reset.port_released[6]_reg",
    "u_core_reset.port_released[7]_reg",
    "u_core_reset.port_released[8]_reg",
    "u_core_reset.port_released[9]_reg",
    "u_core_reset.port_released[10]_reg",
    "u_core_reset.port_released[11]_reg",
    "u_core_reset.port_released[12]_reg",
    "u_core_reset.port_released[13]_reg",
    "u_core_reset.port_released[14]_reg",
    "u_core_reset.port_released[15]_reg",
    "u_egress_gen*.u_egress.active_input*",
    "u_egress_gen*.u_egress.idle_beat_reg",
    "u_egress_gen*.u_egress.in_release*",
    "u_egress_gen*.u_egress.out_release_reg",
    "u_egress_gen*.u_egress.pending_valid_reg",
    "u_egress_gen*.u_egress.released_reg",
    "u_egress_gen*.u_egress.remaining*",
    "u_egress_gen*.u_egress.select_valid_reg",
    "u_egress_gen*.u_egress.xb_sel*",
]
reason = "the crossbar interface is timed against the clock pin (720 ps each way), so the select registers must be clocked ahead of the register mean for their clock-to-pin time; every register that a beat pin reaches shares their branch, so that one hold delay on the beat's stem serves them all"

# Hand-off views
# The small views in views/ must equal those that make handoff has just built
# from the final database. The large ones are listed by sha256 in
# views/manifest.sha256.
[[rebuilt]]
committed = "views/sched.lef"
built = "build/handoff/sched.lef"

[[rebuilt]]
committed = "views/sched_*.lib"
built = "build/handoff/sched_*.lib"

[[rebuilt]]
committed = "views/sched_func.sdc"
built = "build/handoff/sched_func.sdc"

[[rebuilt]]
committed = "views/sched_shift.sdc"
built = "build/handoff/sched_shift.sdc"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.*"]
modes = ["func"]
reason = "core reset, asserted at once and released on clk through its two-flop synchronizer and the port copies beside it"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.*", "u_handshake_reset.*"]
modes = ["func"]
reason = "ring reset, released on ring_clk for the ring node and on clk for the core half of the register handshake"

# Register handshake
[[crossing]]
scheme = "synchronizer"
from = ["u_ring.ring_request_reg"]
to = ["u_regs.u_request_sync.capture*"]
reason = "four-phase request of a ring access, taken into clk by two flip-flops"

[[crossing]]
scheme = "synchronizer"
from = ["u_regs.core_ack_reg"]
to = ["u_ring.u_ack_sync.capture*"]
reason = "four-phase acknowledge of a ring access, taken into ring_clk by two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_write_reg", "u_ring.ring_address*", "u_ring.ring_write_data*"]
reason = "direction, address and write data, held by the ring node while its request is high and used by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data*", "u_regs.core_error_reg"]
reason = "read data and error, held by the core while its acknowledge is high and taken by the ring node only after the synchronized acknowledge"

# Own checks on planted faults
[[fault]]
patch = "tests/faults/four_state_lost_reset.patch"
command = "make check-four-state"
says = "FAIL four_state_reset.xb_sel_valid"

# The matcher's first iteration with bit 0 of its matched-input mask
# undriven, seen at the ports as unknown grant and select valids and in the
# RTL as a signal with an undriven bit
[[fault]]
name = "matcher_undriven_bit_ports"
patch = "tests/faults/matcher_undriven_bit.patch"
command = "make check-four-state"
says = "FAIL four_state_reset.ing_gnt_valid"

[[fault]]
name = "matcher_undriven_bit_lint"
patch = "tests/faults/matcher_undriven_bit.patch"
command = "make check-rtl-undriven"
says = "FAIL rtl_undriven.sched_matcher.stage_in_matched"

# The logic's reset flop cleared asynchronously again
[[fault]]
patch = "tests/faults/reset_reach_async_reset.patch"
command = "make check-reset-reach"
says = "FAIL reset_reach.u_core_reset.u_regs.core_ack"

[[fault]]
name = "scan_moved_si"
build = "env SCAN_MOVED_SI_DB=build/flow/7_eco.odb openroad -no_init -no_splash -exit tests/faults/scan_moved_si.tcl"
command = "make check-scan-shift"
says = "FAIL scan_shift.chain_"
needs = ["build/flow/7_eco.odb"]

[[fault]]
name = "vt_share_swap_slvt"
build = "env VT_SHARE_SOURCE_DB=build/flow/7_eco.odb VT_SHARE_BAD_DB=build/flow/7_eco.odb openroad -no_init -no_splash -exit tests/cases/vt_share_swap_slvt.tcl"
command = "make check-vt-share"
says = "FAIL vt_share.slvt_share"
needs = ["build/flow/7_eco.odb"]

# The layer RC table is fitted by this check and installed by make
# layer-rc-table, so the fault damages it as a built file.
[[fault]]
name = "rc_correlation_scaled_table"
build = "tclsh tests/cases/rc_correlation_scaled_table.tcl flow/tech/layer_rc_table.tcl flow/tech/layer_rc_table.tcl"
command = "make check-rc-correlation"
says = "FAIL rc_correlation.M2-M3_median"
needs = ["build/flow/5_1_grt.odb", "build/flow/7_eco.odb"]

# The check reads the report of the last whole run in build/signoff/sched,
# which a whole run empties before its faults check. Judge this fault with
# --only faults and another --out, after a whole run.
[[fault]]
name = "stage_margins_changed_figure"
build = "python3 tests/cases/stage_margins_changed_figure.py build/signoff/sched/report.json build/signoff/sched/report.json"
command = "make check-stage-margins"
says = "FAIL stage_margins.post_route_setup"

[[fault]]
name = "clock_port_register_on_root"
build = "env CLOCK_ROOT_REGISTER_DB=build/flow/4_cts.odb openroad -no_init -no_splash -exit tests/faults/clock_port_register_on_root.tcl"
command = "make check-clock-report"
says = "FAIL clock_report.port_registers_clk_ss"
needs = ["build/flow/4_cts.odb"]
