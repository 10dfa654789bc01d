# Reset reach netlist

yosys -import

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set rtl_folder $::env(RESET_REACH_RTL)
set json_file $::env(RESET_REACH_JSON)
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Load the flow settings
source $flow_root/flow/settings.tcl

# Read the clock gate cell and the RAM as black boxes
# The RTL instantiates the RVT clock gate whatever the flow's flavours are.
read_liberty -lib $library_folder/[format [lsearch -inline -glob $kit_libraries *_SEQ_*] RVT SS]
read_verilog -lib $flow_root/macros/fakeregfile_128x64.v

# Read the RTL as synthesis does
set parameter_args {}
dict for {name value} $synth_parameters {
  lappend parameter_args -G $name=$value
}
read_slang -j $thread_count --keep-hierarchy --top $synth_top {*}$parameter_args {*}[lsort [glob $rtl_folder/*.v]]
hierarchy -check -top $synth_top

# Turn processes into registers
yosys proc

# Keep the reset synchronizer flops apart
# Synthesis keeps them too, so each source is named after its own register.
setattr -set keep 1 {sched_reset_sync*/t:$*dff*}

# Mark the ports of every module
# A register that drives an output port is named after the register, not
# after the port.
setattr -set module_port 1 x:*

# Flatten and fold enables and sync resets into the registers
setattr -mod -unset keep_hierarchy
flatten
opt

# Split the logic into single-bit gates
# The registers stay whole, so that each keeps its enable and sync reset
# ports. Single-bit gates keep the cones exact, where a word-wide cell would
# join every bit of its inputs to every bit of its output.
techmap t:\$*dff* t:\$*dlatch* %u %n
opt_clean

# Write the netlist
tee -o [file rootname $json_file]_stat.rpt stat
write_json $json_file
puts "reset_reach: wrote $json_file"
