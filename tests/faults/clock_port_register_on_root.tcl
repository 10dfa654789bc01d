# Port register clocked from the clock root

set path $::env(CLOCK_ROOT_REGISTER_DB)
puts "clock_port_register_on_root: reading $path"
read_db $path
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

# Find the first register behind ing_valid[0]
# Hold repair puts delay buffers on the input paths, so the search goes
# through up to 16 cells.
set nets [list [[$block findBTerm "ing_valid\[0\]"] getNet]]
set seen [dict create]
set register ""
for {set depth 0} {$depth < 17 && $register eq "" && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    set register $inst
                    break
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        if {$register ne ""} {
            break
        }
    }
    set nets $next
}
if {$register eq ""} {
    puts "clock_port_register_on_root: no register behind ing_valid\[0\]"
    exit 1
}

# Hang its clock pin on the root net, ahead of every tree buffer
set clock_pin [$register findITerm CLK]
set old_net [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect $root
puts "clock_port_register_on_root: CLK of [$register getName] moved from [$old_net getName] to [$root getName]"
write_db $path
