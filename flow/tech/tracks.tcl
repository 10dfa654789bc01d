# Layer directions and routing tracks

# Check the layer directions
# The pin sides, the RAM crossings on M6 and the power straps are planned on
# these directions, which come from the technology LEF. A kit that differs
# must stop the floorplan rather than give pins that the router cannot reach.
set layer_directions {
    M1 VERTICAL   M2 HORIZONTAL M3 VERTICAL
    M4 HORIZONTAL M5 VERTICAL   M6 HORIZONTAL
    M7 VERTICAL   M8 HORIZONTAL M9 VERTICAL
}
foreach {name direction} $layer_directions {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getDirection] ne $direction} {
        error "tracks: $name is not $direction in the technology LEF"
    }
}

# Make the platform's tracks
# The platform's script is used as it stands. Its M2 tracks come seven to
# each 270 nm row, one on the rail at the row edge, so that they meet the
# cells' pins, which no single pitch does. Every other layer takes its LEF
# pitch (36 nm on M1 and M3, 48 nm on M4 and M5, 64 nm on M6 and M7, 80 nm on
# M8 and M9).
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts "tracks: [llength [[ord::get_db_block] getTrackGrids]] layers with tracks, directions as planned"
