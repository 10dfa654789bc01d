# Timing set-up

set flow_root [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set library_folder $platform/lib/NLDM
set flavour_tags {LVT L RVT R SLVT SL}

# Load the flow settings
source $flow_root/flow/settings.tcl

# Pick the mode
# A caller may set timing_mode before sourcing this file, or TIMING_MODE in
# the environment.
if {[info exists ::env(TIMING_MODE)]} {
  set timing_mode $::env(TIMING_MODE)
}
if {$timing_mode ni {func shift}} {
  error "timing_setup: unknown mode $timing_mode"
}
puts "timing_setup: mode $timing_mode, flavours $vt_flavours, $thread_count threads"

# Pin the thread count
set_thread_count $thread_count

# Read technology and cell LEFs
# A stage that starts from a database already holds them.
if {![ord::db_has_tech]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $flavour_tags $flavour]_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
}

# Define corners
define_corners ss ff

# Read Liberty for each corner
# The standard cells come first, so the session works in ps and fF. The RAM
# has only a typical view, which serves both corners.
foreach corner {ss ff} kit_corner {SS FF} {
  foreach flavour $vt_flavours {
    foreach library $kit_libraries {
      read_liberty -corner $corner $library_folder/[format $library $flavour $kit_corner]
    }
  }
  read_liberty -corner $corner $library_folder/fakeregfile_128x64.lib
}

# Read the netlist
# Without a loaded database the synthesized netlist is read, or the one that
# the caller names in timing_netlist.
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists timing_netlist]} {
    set timing_netlist $flow_root/build/flow/synth/sched.v
  }
  read_verilog $timing_netlist
  link_design sched
}

# Bar cells from repair
set dont_use {}
set list_file [open $flow_root/flow/cells/dont_use_layout.txt]
foreach line [split [read $list_file] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend dont_use $line
  }
}
close $list_file
set_dont_use $dont_use

# Apply layer RC
source $flow_root/flow/tech/layer_rc.tcl

# Read the mode's constraints
read_sdc $flow_root/constraints/sched_$timing_mode.sdc
