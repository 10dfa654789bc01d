# Hand-off timing model of one corner

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl
source flow/scripts/handoff_common.tcl

set corner ss
if {[info exists ::env(HANDOFF_CORNER)] && $::env(HANDOFF_CORNER) ne ""} {
    set corner $::env(HANDOFF_CORNER)
}
if {![dict exists $handoff(kit_corners) $corner]} {
    error "handoff_liberty: unknown corner $corner"
}
set folder $handoff(folder)
set top $design(top)
set_thread_count $thread_count

# Load this corner alone
# With several corners in one session, the fast model took the slow
# corner's clock-to-output, which hides hold misses at the next level.
load_handoff_timing $corner $folder/${top}_model.sdc

# Leave the clock's source latency out of the model
set_clock_latency -source 0 [all_clocks]
set model $folder/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model

# Drop the date line, so that a rebuilt model compares equal
set channel [open $model]
set text [read $channel]
close $channel
set channel [open $model w]
puts -nonewline $channel [regsub -line {^\s*date\s*:.*$\n} $text {}]
close $channel
puts "handoff_liberty: wrote $model from $handoff(source)"
