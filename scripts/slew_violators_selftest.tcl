# Self-test of slew_violators (flow/scripts/late_common.tcl), which the
# global route and ECO stages use to list the pins over the slew limit.
# Run with tclsh from the repository's top. A stand-in for OpenSTA's
# report_check_types writes a report in the format the proc parses; the
# proc must list each violating pin once, and must stop with an error on a
# line it does not understand rather than skip it.
source flow/scripts/late_common.tcl

set sample ""
proc report_check_types {args} {
    global sample
    set file [lindex $args end]
    set channel [open $file w]
    puts -nonewline $channel $sample
    close $channel
}

set file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] slew_violators_selftest.[pid].rpt]
set failed 0

# A good report: two pins, one of them listed twice (two corners)
set sample "max slew\n\nPin                                    Limit     Slew    Slack\n--------------------------------------------------------------\n_245362_/B                            320.00   390.90   -70.90 (VIOLATED)\nu_a.b\[3\]_reg/D                        320.00   330.10   -10.10 (VIOLATED)\n_245362_/B                            320.00   380.20   -60.20 (VIOLATED)\n\n"
set pins [slew_violators $file]
if {$pins eq [list _245362_/B {u_a.b[3]_reg/D}]} {
    puts "PASS slew_violators.good 2 pins from a report of 3 lines"
} else {
    puts "FAIL slew_violators.good listed {$pins}"
    set failed 1
}

# A report with no violation
set sample "max slew\n\n"
set pins [slew_violators $file]
if {[llength $pins] == 0} {
    puts "PASS slew_violators.empty 0 pins from a report without violations"
} else {
    puts "FAIL slew_violators.empty listed {$pins}"
    set failed 1
}

# A bad report: a line whose slack is not marked as a violation
set sample "max slew\n\nPin                                    Limit     Slew    Slack\n--------------------------------------------------------------\n_245362_/B                            320.00   390.90   -70.90\n"
if {[catch {slew_violators $file} message] && [string match "*not understood*" $message]} {
    puts "PASS slew_violators.bad stopped on the unmarked line: $message"
} else {
    puts "FAIL slew_violators.bad the unmarked line was not refused"
    set failed 1
}

file delete $file
exit $failed
