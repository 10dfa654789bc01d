# Hand-off constraints of one mode

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl
source flow/scripts/handoff_common.tcl

set mode func
if {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) ne ""} {
    set mode $::env(HANDOFF_MODE)
}
if {$mode ni {func shift}} {
    error "handoff_sdc: unknown mode $mode"
}
set folder $handoff(folder)
set top $design(top)
set_thread_count $thread_count

# Time the routed block at every corner
# The port budgets then refer to the register nearest the mean clock arrival
# at all three corners, and the written file names that register's pin.
load_handoff_timing [dict keys $handoff(kit_corners)] constraints/${top}_$mode.sdc
set written $folder/${top}_$mode.sdc
write_sdc -no_timestamp $written

# Check that the file stands alone
set channel [open $written]
set text [read $channel]
close $channel
set foreign [machine_references $text]
if {[llength $foreign] > 0} {
    error "handoff_sdc: $written sources a file or names a path of this machine: [lindex $foreign 0]"
}
puts "handoff_sdc: wrote $written, [regexp -all -line {reference_pin} $text] port delays against the mean arrival"

# Write the model's copy without port drivers
# write_timing_model counts the clock port's driving cell into every arc,
# which made a block's hold look better from the top than in flat timing.
if {$mode eq "func"} {
    set model_sdc $folder/${top}_model.sdc
    set output [open $model_sdc w]
    set removed 0
    foreach line [split $text "\n"] {
        if {[string match set_driving_cell* $line]} {
            incr removed
            continue
        }
        puts $output $line
    }
    close $output
    puts "handoff_sdc: wrote $model_sdc without its $removed port drivers"
}
