# Settings of one stage after placement

# Print, in a fixed order, the settings that one late stage may read, so
# that make reruns the stage when those change and not for a comment or for
# a setting that only later stages read. Run with tclsh.
#
# Every late stage prints every array and setting of both settings files,
# save the arrays of the stages after it: only the detailed route and ECO
# scripts (and the router's memory guard) read `drt`, and only the ECO's
# scripts read `eco`. The stamp therefore holds no sha256 of the settings
# file itself. The memory that the router's guard asks to find free before
# the stage starts, drt(memory_gib), is left out too: no stage reads it,
# and a new figure measured on a route must not route again.
set stage [lindex $argv 0]
source flow/settings.tcl
source flow/settings_late.tcl

set later_arrays {
    scan_stitch  {drt eco}
    cts          {drt eco}
    grt          {drt eco}
    drt          {eco}
    finish       {eco}
    handoff      {drt eco}
    eco          {}
}
if {![dict exists $later_arrays $stage]} {
    puts stderr "settings_late_digest: unknown stage $stage"
    exit 1
}

foreach name {vt_flavours kit_libraries timing_mode synth_top synth_parameters synth_period_ps} {
    puts "$name = [set $name]"
}
set skip [dict get $later_arrays $stage]
foreach name [lsort [info globals]] {
    if {![array exists ::$name] || $name in {env tcl_platform} || $name in $skip} {
        continue
    }
    foreach key [lsort [array names ::$name]] {
        if {"$name\($key\)" eq "drt(memory_gib)"} {
            continue
        }
        puts "$name\($key\) = [set ::${name}($key)]"
    }
}
