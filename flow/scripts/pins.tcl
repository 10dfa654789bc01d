# Pin placement

# Index the ports by bus name
set port_bits [dict create]
set port_names [dict create]
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    dict set port_names $name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend port_bits $base $bit
    } else {
        dict lappend port_bits $name {}
    }
}

proc bus {name {first {}} {count 1}} {
    global port_bits
    if {![dict exists $port_bits $name]} {
        error "no port $name"
    }
    if {$first eq {}} {
        if {[dict get $port_bits $name] eq "{}"} {
            return [list $name]
        }
        set first 0
        set count [llength [dict get $port_bits $name]]
    }
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Width of one port's slice of a bus
proc slice {name} {
    global port_bits
    return [expr {[llength [dict get $port_bits $name]] / 16}]
}

proc port_slice {name port} {
    set width [slice $name]
    return [bus $name [expr {$port * $width}] $width]
}

# Spread pins evenly over a stretch of one edge, alternating layers, each on
# the nearest track of its layer
proc spread_pins {names edge low high layers} {
    global pins block placed_pins port_names
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($high - $low) / double($count)}]
    set die [$block getDieArea]
    for {set i 0} {$i < $count} {incr i} {
        set name [lindex $names $i]
        set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        set target [dbu [expr {$low + ($i + 0.5) * $step}]]
        if {$edge in {west east}} {
            set tracks [$grid getGridY]
        } else {
            set tracks [$grid getGridX]
        }
        set origin [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $origin}]
        set index [expr {round(double($target - $origin) / $pitch)}]
        set index [expr {max(0, min([llength $tracks] - 1, $index))}]
        set best [expr {$origin + $index * $pitch}]
        set width [micron [$layer getWidth]]
        set position [micron $best]
        switch $edge {
            west  { set location [list [micron [$die xMin]] $position]; set size [list $pins(depth) $width] }
            east  { set location [list [micron [$die xMax]] $position]; set size [list $pins(depth) $width] }
            south { set location [list $position [micron [$die yMin]]]; set size [list $width $pins(depth)] }
            north { set location [list $position [micron [$die yMax]]]; set size [list $width $pins(depth)] }
        }
        place_pin -pin_name [dict get $port_names $name] -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        dict set placed_pins $name $edge
    }
}

set placed_pins [dict create]
set die_x0 0.0
set die_x1 $die_width
set edge_low [expr {$die_x0 + $pins(corner_keepout)}]
set edge_high [expr {$die_x1 - $pins(corner_keepout)}]
set centre_x [expr {$die_width / 2.0}]

# Ingress descriptor and grant pins, in a band beside each port's RAM row
set ingress_buses {ing_valid ing_ready ing_queue ing_desc ing_gnt_valid ing_gnt_queue ing_gnt_handle}
dict for {port slot} $ram_slot {
    lassign $slot side column row x y
    set band_low [expr {$y - $ram_gap / 2.0}]
    set band_high [expr {$y + $ram_height + $ram_gap / 2.0}]
    set band_middle [expr {($band_low + $band_high) / 2.0}]
    if {$column == 0} {
        set band_high $band_middle
    } else {
        set band_low $band_middle
    }
    set names {}
    foreach name $ingress_buses {
        lappend names {*}[port_slice $name $port]
    }
    spread_pins $names $side $band_low $band_high $pins(west_east_layers)
}

# Crossbar pins along the south edge between the RAM columns, beside the
# egress region, with the clock and reset at the centre
set south_west {}
set south_east {}
for {set port 0} {$port < 16} {incr port} {
    set names [concat [port_slice xb_sel $port] [port_slice xb_sel_valid $port] [port_slice xb_beat_sent $port]]
    if {$port < 8} {
        lappend south_west {*}$names
    } else {
        lappend south_east {*}$names
    }
}
spread_pins $south_west south $centre_x0 [expr {$centre_x - $pins(clock_gap)}] $pins(north_south_layers)
spread_pins $south_east south [expr {$centre_x + $pins(clock_gap)}] $centre_x1 $pins(north_south_layers)
spread_pins [bus clk] south [expr {$centre_x - 0.5}] [expr {$centre_x + 0.5}] [lrange $pins(north_south_layers) end end]
spread_pins [bus rst_n] south [expr {$centre_x + 1.0}] [expr {$centre_x + 2.0}] [lrange $pins(north_south_layers) 0 0]

# Scan, credit return, ring and status pins along the north edge
set north [bus scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend north {*}[bus scan_in $chain] {*}[bus scan_out $chain]
}
for {set port 0} {$port < 16} {incr port} {
    foreach name {cr_valid cr_class cr_hdr cr_data} {
        lappend north {*}[port_slice $name $port]
    }
}
foreach name {ring_clk ring_rst_n ring_ready ring_in_valid ring_in_data ring_out_valid ring_out_data core_ready} {
    lappend north {*}[bus $name]
}
spread_pins $north north $edge_low $edge_high $pins(north_south_layers)

# Every port must have found its place
set missing {}
foreach bterm [$block getBTerms] {
    if {![dict exists $placed_pins [string map {\\ {}} [$bterm getName]]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    error "ports without a place: [lrange $missing 0 19]"
}

puts $report "\nPins"
foreach edge {west east south north} {
    set count 0
    dict for {name where} $placed_pins {
        if {$where eq $edge} {
            incr count
        }
    }
    puts $report [format "  %-6s %5d" $edge $count]
}
