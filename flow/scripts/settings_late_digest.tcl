# Settings of one stage after placement

# Print, in a fixed order, the settings that one late stage reads, so that
# make reruns the stage only when those change. Run with tclsh.
set stage [lindex $argv 0]
source flow/settings.tcl
source flow/settings_late.tcl

set stage_arrays {
    scan_stitch  {design scan stitch route}
    cts          {design place route cts}
    grt          {design route cts grt}
    drt          {design route grt drt}
    finish       {design finish}
    handoff      {design finish}
    eco          {design route cts grt drt finish eco}
}
if {![dict exists $stage_arrays $stage]} {
    puts stderr "settings_late_digest: unknown stage $stage"
    exit 1
}

foreach name {vt_flavours kit_libraries timing_mode} {
    puts "$name = [set $name]"
}
foreach name [dict get $stage_arrays $stage] {
    foreach key [lsort [array names $name]] {
        puts "$name\($key\) = [set ${name}($key)]"
    }
}
