# Report procedures of the placement and later stages

# Unit of a timing path's start or end: the top instance of a register, or
# the interface of a port
proc path_unit {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[get_ports -quiet $name] ne ""} {
        regexp {^([a-z]+)_} $name -> interface
        return "port $interface"
    }
    if {[regexp {^([A-Za-z_]+)(\[\d+\])?\.} $name -> unit]} {
        return $unit
    }
    return "other"
}

# Worst setup paths at SS, one per endpoint, and the failing endpoints by unit
proc report_unit_paths {report count} {
    puts $report "\nWorst $count setup paths at SS"
    puts $report [format "  %9s  %-16s %-16s %s" "slack ps" "start unit" "end unit" "endpoint"]
    set worst {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend worst [list [get_property $path slack] $path]
    }
    foreach entry [lrange [lsort -real -index 0 $worst] 0 [expr {$count - 1}]] {
        lassign $entry slack path
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        puts $report [format "  %9.1f  %-16s %-16s %s" $slack [path_unit $start] [path_unit $end] [get_full_name $end]]
    }
    set groups [dict create]
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set key "[path_unit [get_property $path startpoint]] -> [path_unit [get_property $path endpoint]]"
        set slack [get_property $path slack]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] number worst
            dict set groups $key [list [incr number] [expr {min($worst, $slack)}]]
        } else {
            dict set groups $key [list 1 $slack]
        }
    }
    puts $report "\nFailing setup endpoints at SS by start and end unit"
    puts $report [format "  %-40s %9s %9s" "start -> end" endpoints "worst ps"]
    foreach {key value} [lsort -stride 2 -index {1 1} -real $groups] {
        lassign $value number worst
        puts $report [format "  %-40s %9d %9.1f" $key $number $worst]
    }
}
