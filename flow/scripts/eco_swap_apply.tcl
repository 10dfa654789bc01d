# Flavour swaps of the timing ECO after its route, written into its database
# The ECO's last session (flow/scripts/eco_close.tcl) chooses them on its
# own extraction of the route, which changes the wires in memory, so this
# session reads the database that the ECO wrote before it extracted, swaps
# the masters that build/flow/7_eco_swaps.txt gives (one "instance master"
# a line), checks that each swap keeps the cell's size and pins, and writes
# the database and its DEF again.

source flow/settings.tcl
source flow/settings_late.tcl
source flow/scripts/late_common.tcl

read_db [late_file 7_eco.odb]
set block [ord::get_db_block]
set channel [open [late_file 7_eco_swaps.txt]]
set swapped 0
while {[gets $channel line] >= 0} {
    # Instance names hold the netlist's backslashes, so the line is not
    # read as a Tcl list
    if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
        error "eco_swap_apply: unparsed line '$line'"
    }
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_swap_apply: no instance $name or no master $master_name"
    }
    set old [$inst getMaster]
    set old_pins [lsort [lmap mterm [$old getMTerms] {$mterm getName}]]
    set new_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]
        || $old_pins ne $new_pins} {
        error "eco_swap_apply: [$old getName] and $master_name of $name differ in size or pins"
    }
    if {![$inst swapMaster $master]} {
        error "eco_swap_apply: $name did not take $master_name"
    }
    incr swapped
}
close $channel
write_db [late_file 7_eco.odb]
write_def [late_file 7_eco.def]
puts "eco_swap_apply: $swapped cells swapped, database and DEF written"
