# Flow settings after placement

# Stage folders
# Every stage from scan stitching on reads and writes its checkpoints and
# reports here. FLOW_DIR moves a run onto a copy of the placed database, with
# its hand-off views beside it.
set late(flow_dir) build/flow
set late(handoff_dir) build/handoff
if {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" && $::env(FLOW_DIR) ne $late(flow_dir)} {
    set late(flow_dir) $::env(FLOW_DIR)
    set late(handoff_dir) [file join $::env(FLOW_DIR) handoff]
}

# Scan stitching
# Chains per clock, in the order of their scan ports. Each clock's flops are
# cut into strips across the die, one a chain, and each strip is walked in an
# even number of serpentine bands so that its chain starts and ends at the
# north edge beside its scan ports.
set stitch(clock_chains) {clk 15 ring_clk 1}
set stitch(bands) 4
# Each chain takes its crossbar branch registers last (1), so that no chain
# steps from the branch into the register tree; 0 keeps the walk order.
set stitch(branch_last) 1
set stitch(first_stage_pattern) {*_sync.capture_reg}

# Scan enable tree: each buffer drives at most this many pins of one area
set stitch(enable_buffer) BUFx4_ASAP7_75t_R
set stitch(enable_fanout) 24

# Clock tree
set cts(root_buffer) BUFx24_ASAP7_75t_SL
set cts(buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts(cluster_size) 20
set cts(cluster_diameter) 20
set cts(gate_master) ICGx4_ASAP7_75t_SL

# Registers farther than the reach from their leaf clock driver, in um, and
# registers on branch nets get a buffer of their own, one for each group of
# the cluster diameter. A group that takes a leaf buffer's place takes its
# master, and any other group the split buffer.
set cts(split_reach) 30
set cts(split_buffer) BUFx12f_ASAP7_75t_SL

# RAM clock pins and crossbar registers hang on taps of the register tree,
# each group on its own buffer. A tap is moved until the group's arrival at
# SS lies within the tolerance of its target, in ps.
set cts(ram_buffer) BUFx6f_ASAP7_75t_SL
set cts(tap_tolerance) 8
set cts(tap_passes) 3

# Crossbar and beat registers on a branch of their own from the clock pin,
# its mean set against the register mean at SS, in ps. Buffers at the
# branch head add delay until the mean lies within the tolerance below its
# target. With the branch 35 ps ahead (run r6) xb_sel_valid missed its
# output budget by 57.7 ps after the tree, and 65 ps ahead (run r6c) by
# 25.2 ps, with the beat registers' own setup at -14.3 ps. 85 ps ahead (run
# r6d) setup after global route's repair was left on crossbar outputs alone
# (-56.2 ps on xb_sel[45], 13 endpoints), so the branch is set 85 ps ahead
# with the crossbar registers moved to their pins.
set cts(crossbar_offset) -85

# The branch's registers are clocked apart from the mean for the crossbar's
# pin timing, so the port register window leaves them out, as the offset
# list of the sign-off configuration does. Only * is special in a name, as
# there. They are reported on their own.
set cts(offset_registers) {
    u_core_reset.port_released[0]_reg
    u_core_reset.port_released[1]_reg
    u_core_reset.port_released[2]_reg
    u_core_reset.port_released[3]_reg
    u_core_reset.port_released[4]_reg
    u_core_reset.port_released[5]_reg
    u_core_reset.port_released[6]_reg
    u_core_reset.port_released[7]_reg
    u_core_reset.port_released[8]_reg
    u_core_reset.port_released[9]_reg
    u_core_reset.port_released[10]_reg
    u_core_reset.port_released[11]_reg
    u_core_reset.port_released[12]_reg
    u_core_reset.port_released[13]_reg
    u_core_reset.port_released[14]_reg
    u_core_reset.port_released[15]_reg
    u_egress_gen*.u_egress.active_input*
    u_egress_gen*.u_egress.idle_beat_reg
    u_egress_gen*.u_egress.in_release*
    u_egress_gen*.u_egress.out_release_reg
    u_egress_gen*.u_egress.pending_valid_reg
    u_egress_gen*.u_egress.released_reg
    u_egress_gen*.u_egress.remaining*
    u_egress_gen*.u_egress.select_valid_reg
    u_egress_gen*.u_egress.xb_sel*
}
# Buffer for the egress loads that a crossbar register or gate leaves behind
# when it moves to its port
set cts(crossbar_split_buffer) BUFx4_ASAP7_75t_SL
set cts(branch_head) BUFx16f_ASAP7_75t_SL
set cts(branch_delay) BUFx2_ASAP7_75t_SL
set cts(branch_tolerance) 5
set cts(branch_delay_limit) 16

# Clock targets at SS, in ps. The mean and the crossbar window are reported
# only. The port register window is sign-off's, 5% of the core period.
set cts(mean_limit) 200
set cts(crossbar_window) {150 190}
set cts(port_register_window) 55

# Repair after the tree, margins in ps. Setup repair is bounded by its move
# count. On the first routed pass the tree stage's slack, with margins of 0
# and 10 ps, was 37.1 ps (setup) and 39.1 ps (hold) better than sign-off's,
# mostly from clock wires that grew in routing, and a setup margin of 40 ps
# was set against that when global route did no repair. Global route and
# the ECO now repair, and on run r8 the tree stage's setup (-11.7 ps at SS,
# repaired towards 40 ps) stood 16.8 ps below sign-off's 5.1 ps before the
# margin, so with it the stage read 56.8 ps more pessimistic than sign-off,
# outside the specification's window of 0 to 30 ps. The setup margin is
# therefore 0: the measured offset of 16.8 ps alone lies near the middle of
# the window, and any margin above 13 ps leaves it (*Hold buffers in the ECO
# on run r8*, Stage margins in the plan).
# A hold margin of 50 ps made 21,468 endpoints fail in run r3; how many of
# them were scan inputs was not counted (the kit's scan flop keeps its scan
# input's hold arc with scan_en low, read from its Liberty). The hold margin
# is 10 ps. Run r10 tried 0 (d875ba4): the repair kept 72 hold buffers and
# left -36.5 ps at FF (TNS -1,966.7 ps) where run r9's, with 10 ps, left
# -18.2 ps (TNS -380.1 ps), and global route, whose hold repair routes each
# buffer as it goes, then spent over three hours in its first round against
# run r9's 51 minutes for the whole stage, on a machine about half as fast
# (*Full run r10*). With 10 ps the
# stage reads about 31.6 ps more pessimistic than sign-off's hold, just
# outside the window of 0 to 30 ps (Stage margins in the plan).
set cts(setup_margin) 0
set cts(setup_iterations) 500
set cts(hold_margin) 10

# Global routing
# The placement's congestion estimate with a quarter of every layer held
# back ended without overflow (M3 the fullest at 60%). Harder cuts on M2 and
# M3 left the router in maze rip-up for over 15 minutes.
set grt(layer_adjustments) {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set grt(congestion_iterations) 50
set grt(critical_nets) 0
set grt(repair_timing) 1
set grt(setup_iterations) 2000
# Repair rounds at most, each followed by routing the repaired nets again;
# a round runs only while setup misses on the routes of the round before.
set grt(repair_rounds) 2

# Repair margins from global route on, in ps. On the first routed pass the
# flow's extracted slack equalled sign-off's in setup and stood 10 ps below
# it in hold with these margins, so the routed stages carry their own
# margins, apart from the tree's.
set grt(setup_margin) 0
# Slew and capacitance margins of global route's design repair, in percent.
# Run r7b's sign-off counted 60 pins over the slew limit at SS, worst
# 390.9 ps, on nets that global route had left clean; detailed routes are
# longer than their global routes (see the extraction correlation record),
# so the repair keeps a fifth of the limit in hand.
set grt(slew_margin) 20
set grt(cap_margin) 20
set grt(hold_margin) 10
set grt(antenna_iterations) 3

# Detailed routing
# The router's result follows its thread count, so the count is fixed here.
# One run of the flow has the machine to itself, and 14 threads leave one of
# its 15 cores free. On 5 threads the first routing pass took 2 h 44 min at
# 42.4 GB, and on 8 threads (run r8) 26 min 40 s at 43.1 GB, so the memory
# follows the pass, not the thread count.
set drt(threads) 14
set drt(end_iteration) 64

# Allocator of the router's process
# Each worker of a routing pass keeps what it allocated until its batch of
# workers ends. The C library's allocator keeps what a batch then frees in
# the per-thread heaps that it came from, resident, so run r14's route grew
# from 44.5 GB in its first pass to 48.9 GB. The routing stage's process
# preloads jemalloc (Debian's libjemalloc2), whose background thread
# gives freed pages back to the kernel after a second: run r15's route
# peaked at 43.7 GB (41.7 GiB), the memory that one batch holds (*Full run
# r15*). The guard checks that the library loads with these settings.
set drt(environment) {LD_PRELOAD=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2 MALLOC_CONF=background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0}

# Memory that detailed routing must find free before it starts, in the
# routing stage and in the ECO's route session, in GiB of MemAvailable plus
# SwapFree: the larger measured peak, 43.1 GiB of the ECO's route session
# on run r16 (41.7 GiB for the routing stage on run r15), and 2.3 GiB for
# the rest of the machine.
set drt(memory_gib) 45.5

# The ECO's route of every signal net runs in a session of its own with
# the router's environment and guard (flow/scripts/eco_detail.tcl). Its
# first and last sessions, which swap flavours, stay on the C library's
# allocator: on jemalloc, run r15's single-session ECO stopped with a
# segmentation fault in the Tcl interpreter during its fourth round of
# flavour swaps, and did not in a second session on 7 threads, for a cause
# not found (*Full run r15*). Memory that each of those two sessions must
# find free before it starts, in GiB: on run r16 they peaked at 7.4 and
# 6.5 GiB (*Full run r16*).
set eco(memory_gib) 16

# Fill and streaming
# The filler placer fills next to each flavour with fillers of that flavour
set finish(fill_cells) {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set finish(empty_cells) {fakeregfile_.*}

# Engineering change
set eco(input) 6_final.odb
# in_place: flavour swaps only, every wire kept; reroute: every repair move and
# a detailed route of the whole die, which on run r7b's database needed more
# than the machine's 47 GiB and 16 GiB of swap (run record of the ECO)
set eco(mode) in_place
# The ECO repairs on its own extraction of the routed database, whose setup
# equalled sign-off's on run r7b (-28.1 ps at SS in both). The 5 ps cover the
# estimate of the wires that the ECO adds until they are routed.
set eco(setup_margin) 5
set eco(setup_iterations) 2000
set eco(hold_margin) 5
# Rounds of flavour swaps in mode in_place
set eco(swap_rounds) 20

# Local overrides, such as a run on a copy
if {[info exists ::env(FLOW_OVERRIDE)] && $::env(FLOW_OVERRIDE) ne ""} {
    source $::env(FLOW_OVERRIDE)
}
