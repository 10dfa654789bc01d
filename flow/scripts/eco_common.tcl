# Procedures of the timing ECO that its self-test shares
# (scripts/eco_layout_selftest.tcl)

# Record every cell's master and place, and every net's pins
proc snapshot {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getId]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getId] [lsort $pins]
    }
    return [list $cells $nets]
}

# Changes between two snapshots as {layout flavour nets}: cells new, gone,
# moved, turned or of another size; cells that only changed flavour (same
# size, place and orientation, another master); nets whose pins changed
proc layout_changes {cells_before nets_before cells_after nets_after} {
    set changed_layout 0
    set changed_flavour 0
    dict for {id state} $cells_after {
        if {![dict exists $cells_before $id]} {
            incr changed_layout
            continue
        }
        set before [dict get $cells_before $id]
        set master_before [[ord::get_db] findMaster [lindex $before 0]]
        set master_after [[ord::get_db] findMaster [lindex $state 0]]
        if {[lrange $before 1 end] ne [lrange $state 1 end]
            || [$master_before getWidth] != [$master_after getWidth]
            || [$master_before getHeight] != [$master_after getHeight]} {
            incr changed_layout
        } elseif {[lindex $before 0] ne [lindex $state 0]} {
            incr changed_flavour
        }
    }
    dict for {id state} $cells_before {
        if {![dict exists $cells_after $id]} {
            incr changed_layout
        }
    }
    set changed_nets 0
    dict for {id net_pins} $nets_after {
        if {![dict exists $nets_before $id] || [dict get $nets_before $id] ne $net_pins} {
            incr changed_nets
        }
    }
    dict for {id net_pins} $nets_before {
        if {![dict exists $nets_after $id]} {
            incr changed_nets
        }
    }
    return [list $changed_layout $changed_flavour $changed_nets]
}

# Signal nets with two pins or more and no wire
proc open_signal_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

# Nets over the antenna ratio, or -1 when the checker's count is not found
proc antenna_violations {} {
    tee -variable text -quiet {check_antennas}
    if {![regexp {Found (\d+) net violations} $text -> count]} {
        return -1
    }
    return $count
}
