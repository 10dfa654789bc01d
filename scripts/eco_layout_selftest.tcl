# Self-test of layout_changes (flow/scripts/eco_common.tcl), which the timing
# ECO's check "layout kept" counts on. On a placed database, each case makes
# one change in memory and compares snapshots before and after it: a
# flavour swap must count as a flavour change only, and a cell of another
# size, a moved cell and a net with a pin taken off must each count against
# the layout. Nothing is written back. Run with openroad from the
# repository's top; CHECK_DB names the database.

source flow/scripts/eco_common.tcl

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/3_gpl.odb"}]
if {![file exists $db_file]} {
    puts "FAIL eco_layout.input no database $db_file"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]
set failed 0

proc expect {case got want} {
    global failed
    if {$got eq $want} {
        puts "PASS eco_layout.$case counts {layout flavour nets} = {$got}"
    } else {
        puts "FAIL eco_layout.$case counts {layout flavour nets} = {$got}, want {$want}"
        set failed 1
    }
}

# A placed buffer that has an SLVT twin of the same size and a larger size
set buffer ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx2_ASAP7_75t_(L|R)$} $master] && [$inst getPlacementStatus] eq "PLACED"} {
        set buffer $inst
        break
    }
}
if {$buffer eq ""} {
    puts "FAIL eco_layout.input no placed BUFx2 of flavour L or R in $db_file"
    exit 1
}
set first_master [$buffer getMaster]
set faster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set larger [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
if {$faster eq "NULL" || $larger eq "NULL" || [$larger getWidth] == [$first_master getWidth]} {
    puts "FAIL eco_layout.input no BUFx2_ASAP7_75t_SL, or no BUFx4_ASAP7_75t_R of another width"
    exit 1
}

lassign [snapshot] cells_before nets_before

# A flavour swap keeps the layout
$buffer swapMaster $faster
lassign [snapshot] cells nets
expect flavour_swap [layout_changes $cells_before $nets_before $cells $nets] {0 1 0}

# A cell of another size does not
$buffer swapMaster $larger
lassign [snapshot] cells nets
expect other_size [layout_changes $cells_before $nets_before $cells $nets] {1 0 0}
$buffer swapMaster $first_master

# Nor does a moved cell
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + 54}] $y
lassign [snapshot] cells nets
expect moved [layout_changes $cells_before $nets_before $cells $nets] {1 0 0}
$buffer setLocation $x $y

# Nor a net with a pin taken off
set iterm ""
foreach candidate [$buffer getITerms] {
    if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set iterm $candidate
        break
    }
}
set net [$iterm getNet]
$iterm disconnect
lassign [snapshot] cells nets
expect pin_removed [layout_changes $cells_before $nets_before $cells $nets] {0 0 1}
$iterm connect $net

# Back to the start, nothing counts
lassign [snapshot] cells nets
expect restored [layout_changes $cells_before $nets_before $cells $nets] {0 0 0}

if {$failed} {
    puts "eco_layout_selftest: FAIL"
    exit 1
}
puts "eco_layout_selftest: PASS"
