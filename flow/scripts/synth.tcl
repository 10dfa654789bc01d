# Synthesis of sched

yosys -import

set flow_root [file normalize [file join [file dirname [info script]] ../..]]
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavour_tags {LVT L RVT R SLVT SL}

# Load the flow settings
source $flow_root/flow/settings.tcl
set first_tag [dict get $flavour_tags [lindex $vt_flavours 0]]
set out_folder $flow_root/build/flow/synth
file mkdir $out_folder

# Collect the SS Liberty
set liberty_args {}
foreach flavour $vt_flavours {
  foreach library $kit_libraries {
    lappend liberty_args -liberty $library_folder/[format $library $flavour SS]
  }
}
set sequential_library $library_folder/[format [lsearch -inline -glob $kit_libraries *_SEQ_*] [lindex $vt_flavours 0] SS]

# Read the cells that synthesis must not use
set dont_use_args {}
set list_file [open $flow_root/flow/cells/dont_use_synthesis.txt]
foreach line [split [read $list_file] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend dont_use_args -dont_use $line
  }
}
close $list_file

# Read the RAM and every cell as black boxes
read_liberty -lib $library_folder/fakeregfile_128x64.lib
foreach {option library} $liberty_args {
  read_liberty -lib $library
}

# Read the RTL
set parameter_args {}
dict for {name value} $synth_parameters {
  lappend parameter_args -G $name=$value
}
read_slang -j $thread_count --keep-hierarchy --top $synth_top {*}$parameter_args {*}[lsort [glob $flow_root/rtl/*.v]]
hierarchy -check -top $synth_top

# Keep the reset copies apart
# Every copy of a released reset has the same input, so the optimizer would
# merge them into one flip-flop that drives the whole reset tree and the
# output gates. Each bit is mapped to a flip-flop of its own and kept. The
# frontend gives these registers as async-load flip-flops ($aldff).
simplemap {sched_reset_sync*/t:$aldff}
setattr -set keep 1 {sched_reset_sync*/t:$_ALDFF_*}

# Map to generic gates by unit
synth -top $synth_top -run :fine
synth -top $synth_top -noabc -run fine:check

# Name every flip-flop after its register
# Each module is renamed before flattening, so a register keeps the name that
# it has in its own unit rather than that of a wire in the level above.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Count generic gates by unit
# read_slang gives every instance a module of its own, named after its type
# and path. Each module's counts are added to the unit directly below the top
# whose path contains it.
tee -q -o $out_folder/sched_generic_stat.rpt stat
set statistics [tee -q -s result.string stat]
set module_cells {}
set module_flops {}
foreach line [split $statistics \n] {
  if {[string match "=== design hierarchy ===*" $line]} {
    break
  } elseif {[regexp {^=== (\S+) ===} $line -> module]} {
    dict set module_cells $module 0
    dict set module_flops $module 0
  } elseif {[regexp {^\s+(\d+)\s+(?:\S+\s+)?cells$} $line -> count]} {
    dict set module_cells $module $count
  } elseif {[regexp {^\s+(\d+)\s+(?:\S+\s+)?\$_\w*DFF\w*_$} $line -> count]} {
    dict incr module_flops $module $count
  }
}
set unit_rows {}
dict for {module cells} $module_cells {
  set path [lindex [split $module \$] 1]
  set unit $synth_top
  set unit_path ""
  dict for {other -} $module_cells {
    set other_path [lindex [split $other \$] 1]
    if {$other_path ne "" && [string first $other_path. $path.] == 0
        && ($unit_path eq "" || [string length $other_path] < [string length $unit_path])} {
      set unit [lindex [split $other \$] 0]
      set unit_path $other_path
    }
  }
  if {$unit_path eq $path} {
    dict incr unit_rows $unit,instances
  }
  dict incr unit_rows $unit,cells $cells
  dict incr unit_rows $unit,flops [dict get $module_flops $module]
}
set report [open $out_folder/sched_units.rpt w]
puts $report "Generic gates by unit before flattening ($synth_parameters)"
puts $report [format "%-20s %9s %9s %9s" unit instances gates flip-flops]
set total_gates 0
set total_flops 0
foreach unit [lsort -unique [lmap {key value} $unit_rows {lindex [split $key ,] 0}]] {
  set instances [expr {[dict exists $unit_rows $unit,instances] ? [dict get $unit_rows $unit,instances] : 1}]
  puts $report [format "%-20s %9d %9d %9d" $unit $instances [dict get $unit_rows $unit,cells] [dict get $unit_rows $unit,flops]]
  incr total_gates [dict get $unit_rows $unit,cells]
  incr total_flops [dict get $unit_rows $unit,flops]
}
puts $report [format "%-20s %9s %9d %9d" total "" $total_gates $total_flops]
close $report
puts "synth: wrote $out_folder/sched_units.rpt"

# Flatten
flatten
opt -purge

# Map flip-flops
# Only the first flavour's plain flip-flops are offered, and DFFHQx4 is on the
# list, so every register lands on DFFHQN and has an SDFH twin.
dfflibmap -liberty $sequential_library {*}$dont_use_args
opt

# Map logic for the SS corner
# The script maps for delay at the clock period and sizes the gates. ABC
# buffers only nets of more than 20 loads, such as the resets and the decoded
# register selects, so that timing before placement is meaningful. The rest
# of the buffering is left to repair after placement.
set constraint_file [open $out_folder/abc.constr w]
puts $constraint_file "set_driving_cell BUFx2_ASAP7_75t_$first_tag"
puts $constraint_file "set_load 3.9"
close $constraint_file
setundef -zero
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c,-N,20;upsize,-c;dnsize,-c" \
  {*}$liberty_args {*}$dont_use_args -constr $out_folder/abc.constr -D $synth_period_ps

# Flatten the beat selects
# Each crossbar beat select is mapped by ABC on its own, so that the beat stays
# the last gate in front of its registers. It joins the level only now.
setattr -mod -unset keep_hierarchy
flatten

# Tie constants and split pass-through wires
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_tag H -locell TIELOx1_ASAP7_75t_$first_tag L
insbuf -buf BUFx2_ASAP7_75t_$first_tag A Y

# Check and write the netlist
tee -o $out_folder/sched_check.rpt check -mapped
tee -o $out_folder/sched_stat.rpt stat {*}$liberty_args -liberty $library_folder/fakeregfile_128x64.lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_folder/sched.v
puts "synth: wrote $out_folder/sched.v"
