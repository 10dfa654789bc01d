# SLVT share of the standard cells

set input [expr {[info exists ::env(VT_SHARE_DB)] ? $::env(VT_SHARE_DB) : "build/flow/6_final.odb"}]
set limit_pct 32.0
set platform $::env(FLOW_HOME)/platforms/asap7
puts "vt_share: $input, limit $limit_pct% SLVT"

proc give_up {message} {
    puts "FAIL vt_share.run $message"
    exit 1
}

if {![file exists $input]} {
    give_up "missing input $input"
}

# Read a database, or a netlist on the kit's LEFs
if {[string match *.odb $input]} {
    if {[catch {read_db $input} message]} {
        give_up "read_db: $message"
    }
} else {
    if {[catch {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach tag {L R SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
        }
        read_lef $platform/lef/fakeregfile_128x64.lef
        read_verilog $input
        link_design sched
    } message]} {
        give_up "netlist: $message"
    }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "no design in $input"
}

# Count the cells by flavour
# Every standard cell counts, tie cells and clock buffers included. Fill and
# decap cells (CORE SPACER), tap cells (CORE WELLTAP) and end caps are left
# out, and so are the RAMs, which are not standard cells.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set flavours [dict create L LVT R RVT SL SLVT]
set excluded [dict create]
set unread {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        dict incr excluded "macros"
        continue
    }
    if {$type eq "CORE_SPACER"} {
        dict incr excluded "fill and decap cells"
        continue
    }
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        dict incr excluded "tap and end cap cells"
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
        lappend unread [$master getName]
        continue
    }
    dict incr counts [dict get $flavours $tag]
}
if {[llength $unread] > 0} {
    give_up "[llength $unread] instances of cells with no flavour suffix, such as [lindex [lsort -unique $unread] 0]"
}

set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
if {$total == 0} {
    give_up "no standard cells in $input"
}

# Report the flavours and the share
puts [format "vt_share: %d standard cells counted" $total]
dict for {flavour count} $counts {
    puts [format "  %-5s %8d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
dict for {kind count} $excluded {
    puts [format "  not counted: %d %s" $count $kind]
}

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s vt_share.slvt_share %.2f%% of %d standard cells, limit %.1f%%" $verdict $share $total $limit_pct]
exit [expr {$verdict ne "PASS"}]
