# Database with every other standard cell swapped to SLVT
# Expect: vt_share.slvt_share

set input $::env(VT_SHARE_SOURCE_DB)
set output $::env(VT_SHARE_BAD_DB)
read_db $input
set db [ord::get_db]

set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        continue
    }
    if {[incr index] % 2 == 0} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "vt_share_swap_slvt: $swapped cells swapped to SLVT"
if {$swapped == 0} {
    exit 1
}
write_db $output
