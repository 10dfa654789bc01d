# Hand-off views: netlist, parasitics, abstract and constraints

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl

# Pick the source database
# The views follow the final database, or the ECO's where HANDOFF_SOURCE
# names it.
set source 6_final
if {[info exists ::env(HANDOFF_SOURCE)] && $::env(HANDOFF_SOURCE) ne ""} {
    set source $::env(HANDOFF_SOURCE)
}
load_routed_stage [late_file $source.odb]
set block [ord::get_db_block]
set folder $late(handoff_dir)
file mkdir $folder
set top $design(top)

# Write the netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $folder/$top.v

# Extract with the platform's rules
source flow/tech/extraction.tcl
extract_parasitics -ext_model_file $extraction_rules
write_spef $folder/$top.spef

# Write the abstract
write_abstract_lef -bloat_occupied_layers $folder/$top.lef

# Write the mode's constraints as timed here, with the tree's mean arrival
# resolved into reference pins
foreach corner {ss ff} {
    read_spef -corner $corner $folder/$top.spef
}
write_sdc $folder/${top}_$timing_mode.sdc

# Write a copy without port drivers for the timing models, since
# write_timing_model would count the clock port's driver into every arc
set channel [open $folder/${top}_$timing_mode.sdc]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $folder/${top}_model.sdc w]
foreach line $lines {
    if {![string match *set_driving_cell* $line]} {
        puts $channel $line
    }
}
close $channel

puts "handoff: wrote [join [glob -directory $folder -tails $top.v $top.spef $top.lef ${top}_*.sdc] {, }] in $folder from $source"
