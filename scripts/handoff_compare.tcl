# Port slack of the model against the flat block

lassign $argv folder limit
set corners [lrange $argv 2 end]

proc read_figures {file} {
    set figures [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign $line port direction setup hold
        dict set figures $port [list $direction $setup $hold]
    }
    close $channel
    return $figures
}

proc is_number {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

set failed 0
set overall 0.0
set overall_where ""
foreach corner $corners {
    set flat [read_figures $folder/flat_$corner.txt]
    set model [read_figures $folder/model_$corner.txt]

    # Compare every port, grouped by bus
    set groups [dict create]
    set missing {}
    dict for {port values} $flat {
        lassign $values direction flat_setup flat_hold
        set group [regsub {\[\d+\]$} $port {}]
        if {![dict exists $model $port]} {
            lappend missing $port
            continue
        }
        lassign [dict get $model $port] - model_setup model_hold
        foreach check {setup hold} flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] {
            if {[is_number $flat_value] != [is_number $model_value]} {
                lappend missing "$port $check"
                continue
            }
            if {![is_number $flat_value]} {
                continue
            }
            set difference [expr {$model_value - $flat_value}]
            if {![dict exists $groups $group $check] || abs($difference) > abs([dict get $groups $group $check])} {
                dict set groups $group $check $difference
                dict set groups $group ${check}_port $port
            }
        }
        set count [expr {[dict exists $groups $group count] ? [dict get $groups $group count] + 1 : 1}]
        dict set groups $group count $count
    }

    # Report the largest difference of each group
    puts "handoff_compare: $corner, model slack minus flat slack, ps"
    puts [format "  %-16s %6s %9s %9s" group ports setup hold]
    set largest 0.0
    set where ""
    foreach group [lsort [dict keys $groups]] {
        set row [dict get $groups $group]
        set cells {}
        foreach check {setup hold} {
            if {[dict exists $row $check]} {
                set value [dict get $row $check]
                lappend cells [format %9.2f $value]
                if {abs($value) > abs($largest)} {
                    set largest $value
                    set where "[dict get $row ${check}_port] $check"
                }
            } else {
                lappend cells [format %9s -]
            }
        }
        puts [format "  %-16s %6d %s" $group [dict get $row count] [join $cells]]
    }
    if {abs($largest) > abs($overall)} {
        set overall $largest
        set overall_where "$where at $corner"
    }

    # Judge the corner
    if {[llength $missing] > 0} {
        puts "FAIL handoff_timing.${corner}_arcs [llength $missing] ports timed on one side only, first [lrange $missing 0 4]"
        incr failed
    } else {
        puts "PASS handoff_timing.${corner}_arcs every port timed on both sides"
    }
    set verdict [expr {abs($largest) <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "%s handoff_timing.%s largest difference %.2f ps (%s), limit %s ps" $verdict $corner $largest $where $limit]
}
puts [format "handoff_compare: largest difference over %s is %.2f ps, %s" [join $corners {, }] $overall $overall_where]
exit [expr {$failed > 0}]
