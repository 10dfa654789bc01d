# Hand-off timing model of one corner

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl

set corner ss
if {[info exists ::env(HANDOFF_CORNER)] && $::env(HANDOFF_CORNER) ne ""} {
    set corner $::env(HANDOFF_CORNER)
}
if {![dict exists {ss SS ff FF} $corner]} {
    error "handoff_liberty: unknown corner $corner"
}
set source 6_final
if {[info exists ::env(HANDOFF_SOURCE)] && $::env(HANDOFF_SOURCE) ne ""} {
    set source $::env(HANDOFF_SOURCE)
}
set folder $late(handoff_dir)
set top $design(top)
set_thread_count $thread_count

# Load this corner's libraries alone
# With both corners in one session, the fast model took the slow corner's
# clock-to-output, which hides hold misses at the next level.
define_corners $corner
set kit_corner [dict get {ss SS ff FF} $corner]
foreach flavour $vt_flavours {
    foreach library $kit_libraries {
        read_liberty $design(platform)/lib/NLDM/[format $library $flavour $kit_corner]
    }
}
read_liberty $design(platform)/lib/NLDM/$design(ram_master).lib
read_db [late_file $source.odb]

# Read the parasitics and the constraints without port drivers
read_spef $folder/$top.spef
read_sdc $folder/${top}_model.sdc
set_propagated_clock [all_clocks]

# Leave the clock's source latency out of the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $folder/${top}_$corner.lib
puts "handoff_liberty: wrote $folder/${top}_$corner.lib from $source"
