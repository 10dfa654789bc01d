# Hand-off sessions

set handoff(source) 6_final
if {[info exists ::env(HANDOFF_SOURCE)] && $::env(HANDOFF_SOURCE) ne ""} {
    set handoff(source) $::env(HANDOFF_SOURCE)
}
set handoff(folder) $late(handoff_dir)
set handoff(kit_corners) {ss SS tt TT ff FF}

# The kit's extraction rules hold one corner, so every corner's SPEF comes
# from the same rules and the three files are equal.
proc handoff_spef {corner} {
    global handoff design
    return [file join $handoff(folder) $design(top)_$corner.spef]
}

# Read the routed database with the Liberty of the given corners, its SPEF
# and then the constraints. The SPEF is read ahead of the constraints, so
# that the mean clock arrival that places the port budgets sees the
# extracted wires, as sign-off does. The corners' SPEF files are equal, so
# one read serves every corner, which keeps a session of three corners
# under 6 GB.
proc load_handoff_timing {corners sdc} {
    global handoff design vt_flavours kit_libraries
    set library_folder $design(platform)/lib/NLDM
    define_corners {*}$corners
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set kit_corner [dict get $handoff(kit_corners) $corner]
        foreach flavour $vt_flavours {
            foreach library $kit_libraries {
                read_liberty {*}$option $library_folder/[format $library $flavour $kit_corner]
            }
        }
        read_liberty {*}$option $library_folder/$design(ram_master).lib
    }
    read_db [late_file $handoff(source).odb]
    read_spef [handoff_spef [lindex $corners 0]]
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Lines that source a file or name a path of this machine
proc machine_references {text} {
    return [regexp -all -inline -line {^.*(?:^\s*source\s|/opt/|/work/|/var/|/tmp/|/home/|/usr/).*$} $text]
}
