# Units of the design

set unit_patterns {
    ingress.%k {^[a-z_]*ingress[a-z_]*\[(\d+)\]}
    egress     {^[a-z_]*egress[a-z_]*\[(\d+)\]}
    matcher    {^u_matcher()}
    credit     {^u_credit()}
    control    {^u_(regs|ring|core_reset|ring_reset|handshake_reset)}
}
set port_units {
    ingress.%k {^ing_valid\[(\d+)\]$}         1
    ingress.%k {^ing_ready\[(\d+)\]$}         1
    ingress.%k {^ing_queue\[(\d+)\]$}         6
    ingress.%k {^ing_desc\[(\d+)\]$}          64
    ingress.%k {^ing_gnt_valid\[(\d+)\]$}     1
    ingress.%k {^ing_gnt_queue\[(\d+)\]$}     6
    ingress.%k {^ing_gnt_handle\[(\d+)\]$}    40
    egress     {^xb_[a-z_]+\[(\d+)\]$}        1
    credit     {^cr_[a-z]+\[(\d+)\]$}         1
    control    {^ring_[a-z_]+(?:\[(\d+)\])?$} 1
}

# Assign every cell to a unit. Cells named after their module seed the
# units, ports seed the nets they drive, and the remaining cells (named by
# synthesis) join the unit that most of their neighbours belong to.
proc classify_cells {block patterns port_units max_fanout} {
    set unit_of [dict create]
    set insts [$block getInsts]
    foreach inst $insts {
        set name [string map {\\ {}} [$inst getName]]
        foreach {unit pattern} $patterns {
            if {[regexp $pattern $name -> index]} {
                dict set unit_of [$inst getId] [string map [list %k $index] $unit]
                break
            }
        }
    }
    set seeded [dict size $unit_of]

    # Collect each small net's cells and the unit of its port
    set members [dict create]
    set net_unit [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] > $max_fanout} {
            continue
        }
        set ids {}
        foreach iterm $iterms {
            lappend ids [[$iterm getInst] getId]
        }
        dict set members [$net getId] $ids
        foreach bterm [$net getBTerms] {
            set name [$bterm getName]
            foreach {unit pattern width} $port_units {
                if {[regexp $pattern $name -> bit]} {
                    if {[string match *%k* $unit]} {
                        set unit [string map [list %k [expr {$bit / $width}]] $unit]
                    }
                    dict set net_unit [$net getId] $unit
                    break
                }
            }
        }
    }
    set nets_of [dict create]
    foreach inst $insts {
        set ids {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $members [$net getId]]} {
                lappend ids [$net getId]
            }
        }
        dict set nets_of [$inst getId] $ids
    }

    # Vote until no cell changes
    for {set pass 0} {$pass < 30} {incr pass} {
        set changed 0
        foreach inst $insts {
            set id [$inst getId]
            if {[dict exists $unit_of $id]} {
                continue
            }
            set votes [dict create]
            foreach net_id [dict get $nets_of $id] {
                if {[dict exists $net_unit $net_id]} {
                    dict incr votes [dict get $net_unit $net_id] 4
                }
                foreach other [dict get $members $net_id] {
                    if {[dict exists $unit_of $other]} {
                        dict incr votes [dict get $unit_of $other]
                    }
                }
            }
            if {[dict size $votes] > 0} {
                set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
                dict set unit_of $id $best
                incr changed
            }
        }
        if {$changed == 0} {
            break
        }
    }
    return [list $unit_of $seeded]
}
