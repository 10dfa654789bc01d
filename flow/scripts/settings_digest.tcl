# Settings of one stage

# Print, in a fixed order, the settings that one stage reads, so that make
# reruns a stage only when those change. Run with tclsh.
set stage [lindex $argv 0]
source flow/settings.tcl

set technology {vt_flavours kit_libraries timing_mode}
set stage_settings {
    synth        {variables {vt_flavours kit_libraries synth_top synth_parameters synth_period_ps} arrays {}}
    floorplan    {variables technology arrays {design floorplan pins scan}}
    scan         {variables technology arrays {design scan}}
    pdn          {variables technology arrays {design floorplan pdn}}
    global_place {variables technology arrays {design floorplan gpl route}}
    place        {variables technology arrays {design place route}}
    picture      {variables {} arrays {}}
    check        {variables technology arrays {design floorplan pins scan route}}
}
if {![dict exists $stage_settings $stage]} {
    puts stderr "settings_digest: unknown stage $stage"
    exit 1
}

set variables [dict get $stage_settings $stage variables]
if {$variables eq "technology"} {
    set variables $technology
}
foreach name $variables {
    puts "$name = [set $name]"
}
foreach name [dict get $stage_settings $stage arrays] {
    foreach key [lsort [array names $name]] {
        puts "$name\($key\) = [set ${name}($key)]"
    }
}
