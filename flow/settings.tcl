# Flow settings of sched

# Technology
# Flip-flops, clock gates and clock buffers take the first flavour. LVT is
# first because it gives the crossbar port registers about 20 ps less
# clock-to-output than RVT at SS, and the clock tree less insertion. RVT
# follows for leakage recovery, and SLVT comes last because the specification
# limits it to 32% of instances.
set vt_flavours {LVT RVT SLVT}
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Liberty of each flavour and corner, as the platform names them
set kit_libraries {
  asap7sc7p5t_AO_%1$s_%2$s_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_%1$s_%2$s_nldm_220122.lib.gz
  asap7sc7p5t_OA_%1$s_%2$s_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_%1$s_%2$s_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_%1$s_%2$s_nldm_220123.lib
}

# Synthesis
set synth_top sched
# Build the RTL's own parameter values; an override here would make the
# netlist differ from the design that the bench and sign-off read
set synth_parameters {}
set synth_period_ps 1111

# Timing set-up
if {![info exists timing_mode]} {
    set timing_mode func
}

# Design
set design(top) $synth_top
set design(netlist) build/flow/synth/sched.v
set design(ram_master) fakeregfile_128x64
set design(timing_setup) flow/scripts/timing_setup.tcl
set design(platform) $::env(FLOW_HOME)/platforms/asap7
set design(site) asap7sc7p5t
set design(tap_cell) TAPCELL_ASAP7_75t_L
set design(tie_low) TIELOx1_ASAP7_75t_L
set design(tie_high) TIEHIx1_ASAP7_75t_L
set design(inverter) INVx1_ASAP7_75t_L

# Floorplan
# The core holds the standard cells after scan swap plus the RAMs at this
# utilization. Die height over width.
set floorplan(utilization) 0.50
set floorplan(aspect) 1.5
set floorplan(core_margin) 2.16
set floorplan(die_grid_x) 1.44
set floorplan(die_grid_y) 2.16

# Outline fixed at RTL freeze (82918f1), a locked goal of the specification.
# An empty list sizes the die from the cells.
set floorplan(die_size) {167.04 250.56}

# RAM origins on the sites, the M4 pin tracks and the rows
set floorplan(macro_grid_x) 0.432
set floorplan(macro_grid_y) 2.16

# Ingress channels are sized for the unit's cells and the hold buffers on its
# RAM inputs at this local utilization. Hold repair on a RAM with a
# typical-only view adds about one BUFx2 per input.
set floorplan(channel_utilization) 0.55
set floorplan(hold_buffers_per_ram_input) 1
set floorplan(hold_buffer) BUFx2_ASAP7_75t_R

# Keep-out around each RAM, beside and above or below, in um
set floorplan(ram_halo) {1.08 0.54}

# Least vertical gap between RAM rows. The gap is derived from the south and
# north bands, which are sized for their units' cells.
set floorplan(min_ram_gap) 2.16

# Slot of each ingress port: side, column (0 outer, 1 inner), row from the south
set floorplan(ram_slots) {
    0  west 0 0    1  west 1 0
    2  west 0 1    3  west 1 1
    4  west 0 2    5  west 1 2
    6  west 0 3    7  west 1 3
    8  east 0 0    9  east 1 0
    10 east 0 1    11 east 1 1
    12 east 0 2    13 east 1 2
    14 east 0 3    15 east 1 3
}

# Units held to their places by inclusive regions, each sized for the unit's
# cells at the channel utilization. Centre regions stack up from the south
# edge between the RAM columns, and a north region fills the band above the
# RAM rows. None is held. Holding the matcher, the credit tracker and the
# register file up the centre as well as the egress trackers nearly tripled
# the wire length at global placement, because the placer pads every cell
# and packed those regions at 75 to 80%. Global placement seeds every unit
# in its area instead and leaves it free. A held egress region alone starts
# from its centre and lags the seeded cells, which delays the timing-driven
# reweight until the placer takes its buffers for divergence (GPL-0307).
set floorplan(regions) {}

# Tap cells within the kit's distance
set floorplan(tap_distance) 25

# Pins
set pins(west_east_layers) {M4 M6}
set pins(north_south_layers) {M5 M7}
set pins(depth) 0.288
set pins(corner_keepout) 4.32
set pins(clock_gap) 4.32

# Scan swap: flop masters and their scan twins, in the flop's own flavour
set scan(swap) {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFHQx4  SDFHx4
}
set scan(port_flop) SDFHx4
set scan(port_patterns) {xb_sel* xb_sel_valid*}
set scan(keep_patterns) {DFFASRHQN*}
set scan(chains) 16

# Power grid
set pdn(rail_width) 0.018
set pdn(m5_ram_width) 0.12
set pdn(m5_ram_pitch) 2.16
# M7 straps every 5.4 um keep the M1 and M2 rails short. At 10.8 um the
# placed estimate at SS dropped 14.4 mV (2.3%) on rail ends beside the RAMs.
set pdn(m7_width) 0.288
set pdn(m7_pitch) 5.4
set pdn(m7_offset) 2.7
set pdn(m8_width) 1.152
set pdn(m8_pitch) 10.8
set pdn(m8_offset) 2.7
set pdn(m9_width) 1.152
set pdn(m9_pitch) 10.8
set pdn(m9_offset) 5.4
set pdn(cut_pitch_m6_m7) {0.34 0.08}
# Cut rows of the RAM grid's M5 to M8 stacks. M6 runs horizontally, so its
# pad in each stack is as tall as the cut rows and may be at most 640 nm
# tall. Eight rows at 80 nm with 11 nm of enclosure give 614 nm. Across the
# full 1.152 um of an M8 strap the 14 rows gave 1.094 um.
set pdn(ram_stack_rows) 8
set pdn(cut_pitch_m8_m9) 0.114

# Global placement
set gpl(density) 0.60
set gpl(timing_driven) 1

# Timing-driven placement reweights nets once, at 30% overflow. Each pass
# buffers and sizes every net of the 125,000 cells, which took 15 minutes,
# and the first of the default two came at 63% overflow, where the cells
# still sit in a heap.
set gpl(timing_overflow) {30}
set gpl(routability_driven) 1

# Start the spreading with a density penalty a thousand times the default.
# At the default, wire length alone pulled the seeded units back into one
# heap within 80 iterations, and the units came out where they had been
# without the seed.
set gpl(initial_density_penalty) 8e-2
set gpl(pad) 1

# Port buffers, repair and detailed placement
set place(pad) 0
set place(port_buffer) BUFx4_ASAP7_75t_R
set place(extra_port_buffers) {scan_en}
set place(repair_setup) 1
set place(setup_margin) 0
set place(ram_power) 0.0025

# Search range in sites and rows when legalization leaves a cell unplaced
set place(retry_displacement) {2000 400}

# Routing
set route(signal_layers) {M2 M7}
set route(clock_layers) {M5 M7}
set route(layer_adjustment) 0.25

# Local overrides, such as a test case
if {[info exists ::env(FLOW_OVERRIDE)] && $::env(FLOW_OVERRIDE) ne ""} {
    source $::env(FLOW_OVERRIDE)
}
