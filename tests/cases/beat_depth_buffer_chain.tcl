# Four buffers in front of every load of xb_beat_sent[5]
# Expect: beat_depth.depth

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set net [[$block findBTerm "xb_beat_sent\[5\]"] getNet]
set loads [$net getITerms]

# Build the chain from the port
set driver_net $net
for {set stage 0} {$stage < 4} {incr stage} {
    set buffer [odb::dbInst_create $block $master beat_depth_chain_$stage]
    set chain_net [odb::dbNet_create $block beat_depth_chain_net_$stage]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $chain_net
    set driver_net $chain_net
}

# Move the loads to its end
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driver_net
}
puts "beat_depth_buffer_chain: [llength $loads] loads of xb_beat_sent\[5\] behind 4 buffers"
