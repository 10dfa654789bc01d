# Reset reach of a gate netlist

yosys -import

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set netlist_file $::env(RESET_REACH_NETLIST)
set json_file $::env(RESET_REACH_JSON)
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Load the flow settings
source $flow_root/flow/settings.tcl

# Read every cell of the flow's flavours with its function
# Yosys cannot build the clock gate from its state table and skips it, so
# the sequential Liberty is read once more as black boxes, which adds only
# the clock gates.
foreach flavour $vt_flavours {
  foreach library $kit_libraries {
    set liberty_file $library_folder/[format $library $flavour SS]
    puts "reset_reach: reading $liberty_file"
    read_liberty -ignore_miss_func $liberty_file
    if {[string match *_SEQ_* $library]} {
      read_liberty -lib -ignore_redef $liberty_file
    }
  }
}
read_verilog -lib $flow_root/macros/fakeregfile_128x64.v

# Read the netlist
puts "reset_reach: reading $netlist_file"
read_verilog $netlist_file
hierarchy -check -top $design(top)

# Name each cell's flip-flop
# The unused flop that Yosys builds for the inverted state is removed, and
# the other gets a public name, so that after flattening it is named after
# its instance.
opt_clean
yosys rename -enumerate -pattern flop% {t:$_DFF*}

# Mark the ports of the top
setattr -set module_port 1 $design(top)/x:*

# Flatten the cells into gates and flip-flops
# Only constants are folded and the never-active set of the reset
# synchronizer flops is removed. A full opt would merge the synchronizer's
# port copies, which share their inputs, and fold the gates in front of each
# flop into enables and sync resets.
flatten -noscopeinfo
opt_expr
opt_dff -nodffe -nosdff
opt_clean

# Turn the single-bit flip-flops into registers of the RTL's form
techmap -map $flow_root/scripts/reset_reach_flops.v {t:$_DFF*}
opt_clean

# Write the netlist
tee -o [file rootname $json_file]_stat.rpt stat
write_json $json_file
puts "reset_reach: wrote $json_file"
