# Extraction correlation and layer RC fit

set min_length_um 20.0
set median_limit_pct 10.0
set p95_limit_pct 25.0
set min_nets 10
set layer_pairs {M2-M3 {M1 M2 M3} M4-M5 {M4 M5} M6-M7 {M6 M7}}
set fitted_layers {M1 M2 M3 M4 M5 M6 M7}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set input [setting RC_CORRELATION_DB build/flow/5_1_grt.odb]
set table_file [setting RC_CORRELATION_TABLE flow/tech/layer_rc_table.tcl]
set setup [setting RC_CORRELATION_SETUP flow/scripts/timing_setup.tcl]
set out [setting RC_CORRELATION_OUT build/checks/rc_correlation]
set rules [setting RC_CORRELATION_RULES $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
set failures 0
source [file join [file dirname [info script]] rc_wire_lengths.tcl]

proc give_up {message} {
    puts "FAIL rc_correlation.run $message"
    exit 1
}

proc result {ok name detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] rc_correlation.$name $detail"
    if {!$ok} {
        incr failures
    }
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
    return [lindex $sorted [expr {max(0, $index)}]]
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

puts "rc_correlation: $input, layer RC from $table_file"
foreach file [list $input $table_file $setup $rules] {
    if {![file exists $file]} {
        give_up "missing input $file"
    }
}
file mkdir $out

# Load the routed database and the layer RC under test
if {[catch {read_db $input} message]} {
    give_up "read_db: $message"
}
if {[catch {uplevel #0 [list source $setup]} message]} {
    give_up "timing set-up $setup: $message"
}
if {[catch {uplevel #0 [list source $table_file]} message]} {
    give_up "layer RC table $table_file: $message"
}
dict for {layer values} $layer_rc {
    lassign $values resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
dict for {via resistance} $via_rc {
    set_layer_rc -via $via -resistance $resistance
}
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set scene [sta::find_scene ss]
if {$scene eq "NULL" || $scene eq ""} {
    give_up "no scene ss in the timing set-up"
}

# Take the extraction from the routed database of the same run when the
# input holds only the global route
set detailed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr detailed
    }
}
set routed_db $input
if {$detailed == 0} {
    set routed_db [setting RC_CORRELATION_ROUTED_DB [file join [file dirname $input] 6_final.odb]]
    if {![file exists $routed_db]} {
        give_up "$input holds no detailed route, and there is no routed database $routed_db to extract"
    }
    puts "rc_correlation: $input holds only the global route, extraction from $routed_db"

    # Rename nets as the finishing stage does
    # Finishing gives a net that shares an instance's name a _net suffix, so
    # the routed database's extraction names it so too.
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    puts "rc_correlation: $renamed nets renamed as finishing renames them"
}

# Index the routing layers as the router's per-layer lengths list them
set layer_index [dict create]
set index 0
foreach layer [[ord::get_db_tech] getLayers] {
    dict set layer_index [$layer getName] $index
    incr index
}
foreach layer $fitted_layers {
    if {![dict exists $layer_index $layer]} {
        give_up "no layer $layer in the technology"
    }
}

# Keep the routed signal and clock nets, with their global route length per
# layer, which also decides whether a net is over the length limit
if {![grt::have_routes]} {
    give_up "$input holds no global route"
}
set nets {}
set untimed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {$detailed > 0 && [$net getWire] eq "NULL"} {
        continue
    }

    # A net inside one routing cell has no global route, and no lengths
    set lengths [grt::route_layer_lengths $net]
    set layer_lengths {}
    foreach layer $fitted_layers {
        set length [lindex $lengths [dict get $layer_index $layer]]
        lappend layer_lengths [expr {$length eq "" ? 0.0 : $length / double($scale)}]
    }
    set routed_length [tcl::mathop::+ {*}$layer_lengths]
    if {[get_nets -quiet [$net getName]] eq ""} {
        if {$routed_length > $min_length_um} {
            lappend untimed [$net getName]
        }
        continue
    }
    set via_resistance 0.0
    dict for {via resistance} $via_rc {
        if {[dict exists $layer_index $via]} {
            set cuts [lindex $lengths [dict get $layer_index $via]]
            if {$cuts ne ""} {
                set via_resistance [expr {$via_resistance + $cuts * $resistance}]
            }
        }
    }
    lappend nets [list $net $routed_length $layer_lengths $via_resistance]
}
if {[llength $untimed] > 0} {
    give_up "[llength $untimed] nets over $min_length_um um are unknown to the timer, such as [lindex $untimed 0]"
}
if {[llength $nets] == 0} {
    give_up "no routed signal net in $input"
}
puts "rc_correlation: [llength $nets] routed nets"

# Extract with OpenRCX, in this session or in one of its own on the routed
# database
puts "rc_correlation: extracting $routed_db with $rules"
file delete $out/extracted.spef
if {$routed_db eq $input} {
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $rules} message]} {
        give_up "extract_parasitics: $message"
    }
    write_spef $out/extracted.spef
    routed_wire_lengths $out/routed_lengths.txt $fitted_layers
} else {
    set channel [open $out/extract.tcl w]
    puts $channel "read_db $routed_db"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $rules"
    puts $channel "write_spef $out/extracted.spef"
    puts $channel "source [file normalize [file join [file dirname [info script]] rc_wire_lengths.tcl]]"
    puts $channel "routed_wire_lengths $out/routed_lengths.txt {$fitted_layers}"
    puts $channel "net_pins_file $out/routed_pins.txt"
    close $channel
    set threads [setting RC_CORRELATION_THREADS 4]
    if {[catch {exec openroad -no_init -no_splash -exit -threads $threads $out/extract.tcl > $out/extract.log 2>@1}]} {
        give_up "extraction of $routed_db failed, log $out/extract.log"
    }
}
if {![file exists $out/extracted.spef]} {
    give_up "the extraction wrote no SPEF"
}

# Leave out the nets whose pins differ in the routed database
# An ECO's buffer cuts a net in two, so its global route and its routed
# wire are of different nets; such a net has no extraction of its own in
# this session. A net that the routed database lacks altogether is kept,
# and fails below.
if {$routed_db ne $input} {
    if {![file exists $out/routed_pins.txt]} {
        give_up "the extraction wrote no net pins"
    }
    set routed_pins [dict create]
    set channel [open $out/routed_pins.txt]
    while {[gets $channel line] >= 0} {
        set space [string first " " $line]
        if {$space < 0} {
            dict set routed_pins $line ""
        } else {
            dict set routed_pins [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
        }
    }
    close $channel
    set kept {}
    set changed 0
    foreach entry $nets {
        set name [[lindex $entry 0] getName]
        if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] ne [net_pin_list [lindex $entry 0]]} {
            incr changed
            continue
        }
        lappend kept $entry
    }
    set nets $kept
    puts "rc_correlation: $changed nets left out, whose pins differ in $routed_db"
}

# Read each net's routed wire length
# A net is judged by this length. The global route's own length runs long
# on nets with many pins in a few routing cells, and would add such nets to
# the sample exactly because their estimate is high.
if {![file exists $out/routed_lengths.txt]} {
    give_up "the extraction wrote no routed wire lengths"
}
set wire_lengths [dict create]
set channel [open $out/routed_lengths.txt]
foreach line [split [read $channel] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        set fields [split $line " "]
        dict set wire_lengths [lindex $fields 0] [lrange $fields 1 end]
    }
}
close $channel

# Read the extraction before the estimate
# A net that the SPEF leaves out then has no wire capacitance, and fails
# below, instead of keeping its estimate.
if {[catch {read_spef -corner ss $out/extracted.spef} message]} {
    give_up "read_spef: $message"
}
set extraction [dict create]
foreach entry $nets {
    lassign $entry net routed_length layer_lengths via_resistance
    set sta_net [get_nets -quiet [$net getName]]
    set extracted [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    set resistance [expr {[rsz::sum_parasitic_network_resist $sta_net] / 1000.0 - $via_resistance}]
    dict set extraction [$net getName] [list $extracted $resistance]
}

# Estimate from the stored global route
puts "rc_correlation: estimating parasitics from the global route"
estimate_parasitics -global_routing

# Pair the estimate with the extraction
# A sample holds the net's name, routed wire length, global route length per
# layer, estimate, extraction, resistance, global route length, routed
# length per layer and signal type.
set samples {}
set no_wire [lrepeat [llength $fitted_layers] 0.0]
foreach entry $nets {
    lassign $entry net routed_length layer_lengths via_resistance
    set name [$net getName]
    set sta_net [get_nets -quiet $name]
    set estimate [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    lassign [dict get $extraction $name] extracted resistance
    set wire [expr {[dict exists $wire_lengths $name] ? [dict get $wire_lengths $name] : [list 0.0 {*}$no_wire]}]
    lappend samples [list $name [lindex $wire 0] $layer_lengths $estimate $extracted $resistance \
        $routed_length [lrange $wire 1 end] [$net getSigType]]
}

# Sort each net to the layer pair that carries most of its route
proc pair_of {layer_lengths} {
    global layer_pairs fitted_layers
    set best ""
    set best_length -1.0
    foreach {pair layers} $layer_pairs {
        set length 0.0
        foreach layer $layers {
            set length [expr {$length + [lindex $layer_lengths [lsearch -exact $fitted_layers $layer]]}]
        }
        if {$length > $best_length} {
            set best $pair
            set best_length $length
        }
    }
    return $best
}

set errors [dict create]
set guide_errors [dict create]
set long_nets 0
set unextracted 0
foreach sample $samples {
    lassign $sample name routed layer_lengths estimate extracted resistance guide
    if {$extracted > 0.0 && $guide > $min_length_um} {
        dict lappend guide_errors [pair_of $layer_lengths] [expr {100.0 * ($estimate - $extracted) / $extracted}]
    }
    if {$routed <= $min_length_um} {
        continue
    }
    if {$extracted <= 0.0} {
        incr unextracted
        continue
    }
    incr long_nets
    dict lappend errors [pair_of $layer_lengths] [expr {100.0 * ($estimate - $extracted) / $extracted}]
}
if {$unextracted > 0} {
    give_up "$unextracted nets over $min_length_um um have no extracted capacitance"
}

# Check each layer pair
# The median is of the signed error, so it shows the bias of the estimate.
# The 95th percentile is of the error's size, so it shows the spread.
puts "\nWire capacitance, global-route estimate against extraction, nets over $min_length_um um"
puts [format "  %-6s %7s %10s %10s" pair nets "median %" "p95 |%|"]
set table_rows {}
foreach {pair layers} $layer_pairs {
    set values [expr {[dict exists $errors $pair] ? [dict get $errors $pair] : {}}]
    if {[llength $values] < $min_nets} {
        lappend table_rows [list $pair [llength $values] "" ""]
        continue
    }
    set sizes [lmap value $values {expr {abs($value)}}]
    lappend table_rows [list $pair [llength $values] [median $values] [percentile $sizes 0.95]]
}
foreach row $table_rows {
    lassign $row pair count middle spread
    if {$middle eq ""} {
        puts [format "  %-6s %7d %10s %10s" $pair $count - -]
    } else {
        puts [format "  %-6s %7d %10.1f %10.1f" $pair $count $middle $spread]
    }
}
puts ""
foreach row $table_rows {
    lassign $row pair count middle spread
    if {$middle eq ""} {
        result 0 ${pair}_nets "$count nets over $min_length_um um, at least $min_nets needed to judge"
        continue
    }
    result [expr {abs($middle) <= $median_limit_pct}] ${pair}_median \
        [format "%+.1f%% over %d nets, limit %g%%" $middle $count $median_limit_pct]
    result [expr {$spread <= $p95_limit_pct}] ${pair}_p95 \
        [format "%.1f%% over %d nets, limit %g%%" $spread $count $p95_limit_pct]
}

# Show the error's spread per layer pair
# Bins are 10% wide on the signed error, with the ends open.
proc print_histogram {errors} {
    global layer_pairs
    set edges {-40 -30 -20 -10 0 10 20 30 40 50}
    puts "\nError histogram, nets per bin of signed error"
    set header [format "  %-6s %8s" pair "< -40"]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        append header [format " %8s" "$low..$high"]
    }
    puts "$header [format %8s ">= 50"]"
    foreach {pair layers} $layer_pairs {
        if {![dict exists $errors $pair]} {
            continue
        }
        set counts [lrepeat [expr {[llength $edges] + 1}] 0]
        foreach value [dict get $errors $pair] {
            set bin 0
            foreach edge $edges {
                if {$value >= $edge} {
                    incr bin
                }
            }
            lset counts $bin [expr {[lindex $counts $bin] + 1}]
        }
        set line [format "  %-6s" $pair]
        foreach count $counts {
            append line [format " %8d" $count]
        }
        puts $line
    }
}
print_histogram $errors

# Split the error of the nets beyond the limit
# Each net's estimate over its extraction is the product of three factors:
# global route length over routed length, the table's mean capacitance per
# um on the guides' layers over that on the wires' layers, and the table's
# capacitance of the routed wires over the extraction.
puts "\nNets beyond $p95_limit_pct%, median factor of global route over extraction"
puts [format "  %-6s %-5s %6s %6s %8s %8s %8s   %s" pair side nets clock length layers "C/um" "nets led by length, layers, C/um"]
set table_capacitance [lmap layer $fitted_layers {lindex [dict get $layer_rc $layer] 1}]
foreach {pair layers} $layer_pairs {
    foreach side {high low} {
        set factors {{} {} {}}
        set largest {0 0 0}
        set clocks 0
        foreach sample $samples {
            lassign $sample name routed layer_lengths estimate extracted resistance guide wire type
            if {$routed <= $min_length_um || $extracted <= 0.0 || [pair_of $layer_lengths] ne $pair} {
                continue
            }
            set error [expr {100.0 * ($estimate - $extracted) / $extracted}]
            if {($side eq "high" && $error <= $p95_limit_pct) || ($side eq "low" && $error >= -$p95_limit_pct)} {
                continue
            }
            set guide_model 0.0
            set wire_model 0.0
            foreach length $layer_lengths wire_length $wire c $table_capacitance {
                set guide_model [expr {$guide_model + $length * $c}]
                set wire_model [expr {$wire_model + $wire_length * $c}]
            }
            if {$guide <= 0.0 || $wire_model <= 0.0} {
                continue
            }
            if {$type eq "CLOCK"} {
                incr clocks
            }
            set net_factors [list [expr {$guide / $routed}] \
                [expr {($guide_model / $guide) / ($wire_model / $routed)}] [expr {$wire_model / $extracted}]]
            set sign [expr {$side eq "high" ? 1.0 : -1.0}]
            set top 0
            for {set i 0} {$i < 3} {incr i} {
                lset factors $i [linsert [lindex $factors $i] end [lindex $net_factors $i]]
                if {$sign * log([lindex $net_factors $i]) > $sign * log([lindex $net_factors $top])} {
                    set top $i
                }
            }
            lset largest $top [expr {[lindex $largest $top] + 1}]
        }
        set count [llength [lindex $factors 0]]
        if {$count == 0} {
            puts [format "  %-6s %-5s %6d" $pair $side 0]
            continue
        }
        puts [format "  %-6s %-5s %6d %6d %8.2f %8.2f %8.2f   %s" $pair $side $count $clocks \
            [median [lindex $factors 0]] [median [lindex $factors 1]] [median [lindex $factors 2]] [join $largest ", "]]
    }
}

# Show the old sample for comparison, not judged
puts "\nFor comparison, nets whose global route is over $min_length_um um (not judged)"
puts [format "  %-6s %7s %10s %10s" pair nets "median %" "p95 |%|"]
foreach {pair layers} $layer_pairs {
    if {[dict exists $guide_errors $pair]} {
        set values [dict get $guide_errors $pair]
        set sizes [lmap value $values {expr {abs($value)}}]
        puts [format "  %-6s %7d %+10.1f %10.1f" $pair [llength $values] [median $values] [percentile $sizes 0.95]]
    }
}

# Fit per-layer capacitance and resistance to the extraction
# Each net's extracted value is taken as its per-layer route lengths times
# the layer's value per um, solved by least squares on the relative error.
# A layer with little route keeps its value from the table, and so does one
# whose fit comes out at or below zero.
proc fit_layers {samples column current} {
    global fitted_layers min_length_um
    set count [llength $fitted_layers]
    set totals [lrepeat $count 0.0]
    foreach sample $samples {
        set lengths [lindex $sample 2]
        for {set i 0} {$i < $count} {incr i} {
            lset totals $i [expr {[lindex $totals $i] + [lindex $lengths $i]}]
        }
    }
    set all [tcl::mathop::+ {*}$totals]
    set free {}
    for {set i 0} {$i < $count} {incr i} {
        if {$all > 0 && [lindex $totals $i] > 0.005 * $all} {
            lappend free $i
        }
    }
    while {[llength $free] > 0} {
        set size [llength $free]
        set matrix {}
        for {set r 0} {$r < $size} {incr r} {
            lappend matrix [lrepeat [expr {$size + 1}] 0.0]
        }
        foreach sample $samples {
            if {[lindex $sample 1] <= $min_length_um} {
                continue
            }
            set target [lindex $sample $column]
            if {$target <= 0.0} {
                continue
            }
            set lengths [lindex $sample 2]
            set fixed 0.0
            for {set i 0} {$i < $count} {incr i} {
                if {[lsearch -exact $free $i] < 0} {
                    set fixed [expr {$fixed + [lindex $lengths $i] * [lindex $current $i]}]
                }
            }
            set weight [expr {1.0 / ($target * $target)}]
            for {set r 0} {$r < $size} {incr r} {
                set lr [lindex $lengths [lindex $free $r]]
                for {set c 0} {$c < $size} {incr c} {
                    set lc [lindex $lengths [lindex $free $c]]
                    lset matrix $r $c [expr {[lindex $matrix $r $c] + $weight * $lr * $lc}]
                }
                lset matrix $r $size [expr {[lindex $matrix $r $size] + $weight * $lr * ($target - $fixed)}]
            }
        }
        set solution [solve $matrix]
        if {$solution eq ""} {
            return ""
        }
        set negative {}
        foreach i $free value $solution {
            if {$value <= 0.0} {
                lappend negative $i
            }
        }
        if {[llength $negative] == 0} {
            set fitted $current
            foreach i $free value $solution {
                lset fitted $i $value
            }
            return $fitted
        }
        set kept {}
        foreach i $free {
            if {$i ni $negative} {
                lappend kept $i
            }
        }
        set free $kept
    }
    return $current
}

# Gaussian elimination with partial pivoting on an augmented matrix
proc solve {matrix} {
    set size [llength $matrix]
    for {set c 0} {$c < $size} {incr c} {
        set pivot $c
        for {set r [expr {$c + 1}]} {$r < $size} {incr r} {
            if {abs([lindex $matrix $r $c]) > abs([lindex $matrix $pivot $c])} {
                set pivot $r
            }
        }
        if {abs([lindex $matrix $pivot $c]) < 1e-30} {
            return ""
        }
        set row [lindex $matrix $pivot]
        lset matrix $pivot [lindex $matrix $c]
        lset matrix $c $row
        for {set r 0} {$r < $size} {incr r} {
            if {$r == $c} {
                continue
            }
            set factor [expr {[lindex $matrix $r $c] / [lindex $matrix $c $c]}]
            for {set k $c} {$k <= $size} {incr k} {
                lset matrix $r $k [expr {[lindex $matrix $r $k] - $factor * [lindex $matrix $c $k]}]
            }
        }
    }
    set solution {}
    for {set r 0} {$r < $size} {incr r} {
        lappend solution [expr {[lindex $matrix $r $size] / [lindex $matrix $r $r]}]
    }
    return $solution
}

# Estimate errors with another capacitance table, by layer pair, scaling
# each net's estimate by the ratio of its route's capacitance in both tables
proc refitted_errors {samples old new} {
    global min_length_um
    set found [dict create]
    foreach sample $samples {
        lassign $sample name routed layer_lengths estimate extracted
        if {$routed <= $min_length_um || $extracted <= 0.0} {
            continue
        }
        set old_model 0.0
        set new_model 0.0
        foreach length $layer_lengths c0 $old c1 $new {
            set old_model [expr {$old_model + $length * $c0}]
            set new_model [expr {$new_model + $length * $c1}]
        }
        if {$old_model <= 0.0} {
            continue
        }
        set refitted [expr {$estimate * $new_model / $old_model}]
        dict lappend found [pair_of $layer_lengths] [expr {100.0 * ($refitted - $extracted) / $extracted}]
    }
    return $found
}

set old_resistance [lmap layer $fitted_layers {lindex [dict get $layer_rc $layer] 0}]
set old_capacitance [lmap layer $fitted_layers {lindex [dict get $layer_rc $layer] 1}]
set new_capacitance [fit_layers $samples 4 $old_capacitance]
set new_resistance [fit_layers $samples 5 $old_resistance]
if {$new_capacitance eq "" || $new_resistance eq ""} {
    give_up "the layer fit has no solution"
}

set route_totals [lrepeat [llength $fitted_layers] 0.0]
foreach sample $samples {
    set i 0
    foreach length [lindex $sample 2] {
        lset route_totals $i [expr {[lindex $route_totals $i] + $length}]
        incr i
    }
}

# Keep the fit uncentred
# Each pair's error has a long tail of estimates that run high, so the
# least-squares fit leaves the median a few percent low. Scaling a pair until
# its median is zero moved the 95th percentile of M4-M5 from 30% to 38% on
# the first routing pass, so the fit is used as it stands.

# Show the fit and what it would give on the same routes
puts "\nFitted layer RC, per um"
puts [format "  %-5s %12s %12s %12s %12s %10s" layer "R table" "R fitted" "C table" "C fitted" "route um"]
foreach layer $fitted_layers r0 $old_resistance r1 $new_resistance c0 $old_capacitance c1 $new_capacitance total $route_totals {
    puts [format "  %-5s %12.5g %12.5g %12.5g %12.5g %10.0f" $layer $r0 $r1 $c0 $c1 $total]
}
puts "\nWith the fitted table, scaled from this estimate"
puts [format "  %-6s %7s %10s %10s" pair nets "median %" "p95 |%|"]
dict for {pair values} [refitted_errors $samples $old_capacitance $new_capacitance] {
    set sizes [lmap value $values {expr {abs($value)}}]
    puts [format "  %-6s %7d %+10.1f %10.1f" $pair [llength $values] [median $values] [percentile $sizes 0.95]]
}

# Write the fitted table for review
set signal_layers {M2 M3 M4 M5 M6 M7}
set signal_length 0.0
set signal_resistance 0.0
set signal_capacitance 0.0
foreach layer $fitted_layers r $new_resistance c $new_capacitance total $route_totals {
    dict set layer_rc $layer [list $r $c]
    if {$layer in $signal_layers} {
        set signal_length [expr {$signal_length + $total}]
        set signal_resistance [expr {$signal_resistance + $total * $r}]
        set signal_capacitance [expr {$signal_capacitance + $total * $c}]
    }
}
if {$signal_length <= 0.0} {
    give_up "no route on $signal_layers"
}
# Name the run that the table comes from
set input_digest [lindex [exec sha256sum $input] 0]
if {[catch {exec git rev-parse --short HEAD} commit]} {
    give_up "cannot read the commit: $commit"
}
if {[catch {exec git status --porcelain --untracked-files=no} changes] || $changes ne ""} {
    append commit " with local changes"
}

set fitted_file $out/layer_rc_table.tcl
set channel [open $fitted_file w]
puts $channel "# Layer RC table"
puts $channel "# Generated by scripts/rc_correlation.tcl from the global route of $input"
puts $channel "# (sha256 [string range $input_digest 0 15]) and the OpenRCX extraction of $routed_db,"
puts $channel "# at commit $commit, [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC."
puts $channel "# Resistance in kohm per um (kohm per cut for vias), capacitance in fF per um."
set all_route [tcl::mathop::+ {*}$route_totals]
set fitted_names {}
set kept_names {}
foreach layer $fitted_layers total $route_totals {
    if {$all_route > 0 && $total > 0.005 * $all_route} {
        lappend fitted_names $layer
    } else {
        lappend kept_names $layer
    }
}
puts $channel "# Made by make -f scripts/checks.mk check-rc-correlation RC_DB=$input"
puts $channel "# RC_ROUTED_DB=$routed_db, and installed by make -f scripts/checks.mk layer-rc-table."
puts $channel "# [join $fitted_names {, }] are fitted by least squares on the relative error over"
puts $channel "# $long_nets nets whose routed wire is longer than $min_length_um um. The via resistance is"
puts $channel "# taken off each net's extracted resistance before the fit. [join [concat $kept_names M8 M9] {, }]"
puts $channel "# and the vias keep the values of $table_file.\n"
puts $channel "# Routing layers: resistance, capacitance"
puts $channel "set layer_rc \{"
dict for {layer values} $layer_rc {
    puts $channel [format "  %s {%.5e %.5e}" $layer {*}$values]
}
puts $channel "\}\n"
puts $channel "# Via resistance per cut"
puts $channel "set via_rc \{"
dict for {via resistance} $via_rc {
    puts $channel "  $via $resistance"
}
puts $channel "\}\n"
puts $channel "# Wire estimates before routing"
puts $channel "# Signal wires take the mix of M2 to M7 that this route used."
puts $channel [format "set signal_wire_rc {%.5e %.5e}" [expr {$signal_resistance / $signal_length}] [expr {$signal_capacitance / $signal_length}]]
puts $channel "set clock_wire_layers \{$clock_wire_layers\}"
close $channel
puts "rc_correlation: fitted table written to $fitted_file"

puts "rc_correlation: $failures failed"
exit [expr {$failures > 0}]
