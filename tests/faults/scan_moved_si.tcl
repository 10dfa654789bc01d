# Scan input moved one flop back

set path $::env(SCAN_MOVED_SI_DB)
puts "scan_moved_si: reading $path"
read_db $path
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Find the first scan flop whose scan input comes from another scan flop
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getMTerm] getName] ne "QN"} {
        continue
    }
    set previous [$driver getInst]
    if {$previous eq $inst || ![string match SDFH* [[$previous getMaster] getName]]} {
        continue
    }
    set skipped_net [[$previous findITerm SI] getNet]
    if {$skipped_net eq "NULL"} {
        continue
    }

    # Take the previous flop's scan input, so that the chain skips that flop
    $scan_input disconnect
    $scan_input connect $skipped_net
    puts "scan_moved_si: SI of [$inst getName] moved from [$net getName] to [$skipped_net getName]"
    write_db $path
    exit 0
}
puts "scan_moved_si: no scan flop is fed by another"
exit 1
