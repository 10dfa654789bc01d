# Hand-off netlists, parasitics and abstract

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/common.tcl
source flow/scripts/late_common.tcl
source flow/scripts/handoff_common.tcl

set_thread_count $thread_count
read_db [late_file $handoff(source).odb]
set block [ord::get_db_block]
set folder $handoff(folder)
file mkdir $folder
set top $design(top)

# Find the cells without devices
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}

# Write the netlists
write_verilog -remove_cells $physical $folder/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $folder/${top}_power.v
puts "handoff: netlists $top.v and ${top}_power.v without [llength $physical] physical masters"

# Write the abstract
# Each layer's obstruction covers the block's own shapes, bloated and merged,
# so a layer is blocked only where the block has metal on it. The writer
# also lists the implant layers of the cells, which no router reads, so they
# are taken out.
set raw_lef $folder/${top}_raw.lef
write_abstract_lef $raw_lef
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend routing_layers [$layer getName]
    }
}
set channel [open $raw_lef]
set output [open $folder/$top.lef w]
set in_obstruction 0
set keep 1
set dropped {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep [expr {$layer in $routing_layers}]
        if {!$keep} {
            lappend dropped $layer
        }
    }
    if {$keep} {
        puts $output $line
    }
}
close $channel
close $output
file delete $raw_lef
puts "handoff: abstract $top.lef, obstructions of [join [lsort -unique $dropped] {, }] left out"

# Extract with the platform's rules
source flow/tech/extraction.tcl
extract_parasitics -ext_model_file $extraction_rules
set first [lindex [dict keys $handoff(kit_corners)] 0]
write_spef [handoff_spef $first]
foreach corner [lrange [dict keys $handoff(kit_corners)] 1 end] {
    file copy -force [handoff_spef $first] [handoff_spef $corner]
}
puts "handoff: parasitics [join [lmap corner [dict keys $handoff(kit_corners)] {file tail [handoff_spef $corner]}] {, }] from $handoff(source)"
