# M6 turned vertical, which the track set-up must refuse
# Expect: tracks: M6 is not HORIZONTAL
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
[[ord::get_db_tech] findLayer M6] setDirection VERTICAL
source flow/tech/tracks.tcl
