# Memory guard of detailed routing

source flow/settings.tcl
source flow/settings_late.tcl

# Read free memory and swap
set channel [open /proc/meminfo]
set meminfo [read $channel]
close $channel
foreach key {MemAvailable SwapFree} {
    if {![regexp -line "^$key:\\s+(\\d+) kB" $meminfo -> kilobytes]} {
        puts "drt_memory: /proc/meminfo has no $key"
        exit 1
    }
    set free($key) [expr {$kilobytes / 1048576.0}]
}
set available [expr {$free(MemAvailable) + $free(SwapFree)}]

# Compare with the router's measured need
set detail [format "%.1f GiB free (MemAvailable %.1f, SwapFree %.1f), need %s GiB" \
    $available $free(MemAvailable) $free(SwapFree) $drt(memory_gib)]
if {$available < $drt(memory_gib)} {
    puts "CHECK FAIL drt memory                  $detail"
    puts "drt_memory: detailed routing not started, since the kernel would stop it part way; stop other runs or add swap first"
    exit 1
}
puts "CHECK PASS drt memory                  $detail"
