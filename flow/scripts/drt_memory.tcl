# Memory guard of detailed routing

source flow/settings.tcl
source flow/settings_late.tcl

# The guard of detailed routing, in the routing stage and in the ECO's route
# session (no argument), or of the ECO's other sessions (argument eco),
# which run on the C library's allocator and have a figure of their own
set stage [expr {$argc > 0 ? [lindex $argv 0] : "drt"}]
if {$stage eq "eco"} {
    set need $eco(memory_gib)
    set environment {}
} else {
    set need $drt(memory_gib)
    set environment $drt(environment)
}

# The allocator that the router's process is to preload must load
# A small process started with the same environment must map the library
# and print no complaint of the allocator about its settings.
foreach setting $environment {
    if {[regexp {^LD_PRELOAD=(.+)$} $setting -> library]} {
        set errors [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] drt_allocator.[pid].err]
        set maps ""
        set reason ""
        if {![file isfile $library]} {
            set reason "$library not found"
        } elseif {[catch {exec env {*}$environment cat /proc/self/maps 2> $errors} maps]} {
            set reason "a process started with it failed: $maps"
        } else {
            set channel [open $errors]
            set complaints [string trim [read $channel]]
            close $channel
            if {![regexp -line "^\\S+ \\S+ \\S+ \\S+ \\d+ +[string map {. \\.} $library]\$" $maps]} {
                set reason "$library not mapped by a process started with it: [lindex [split $complaints \n] 0]"
            } elseif {$complaints ne ""} {
                set reason [lindex [split $complaints \n] 0]
            }
        }
        file delete $errors
        if {$reason ne ""} {
            puts "CHECK FAIL drt allocator               $reason"
            puts "drt_memory: detailed routing not started, since without its allocator it needs more memory than it is allowed; install the library that drt(environment) names (Debian's libjemalloc2) and check its settings there"
            exit 1
        }
        puts "CHECK PASS drt allocator               $library mapped, settings taken"
    }
}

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
    $available $free(MemAvailable) $free(SwapFree) $need]
if {$available < $need} {
    puts "CHECK FAIL drt memory                  $detail"
    if {$stage eq "eco"} {
        puts "drt_memory: the ECO's session not started, since the kernel would stop it part way; stop other runs or add swap first"
    } else {
        puts "drt_memory: detailed routing not started, since the kernel would stop it part way; stop other runs or add swap first"
    }
    exit 1
}
puts "CHECK PASS drt memory                  $detail"
