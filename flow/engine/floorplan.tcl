read_db $::env(ENGINE_INPUT)

# outline at 1:1.6 for 53% after the clock tree and hold repair, with a margin of four rows
initialize_floorplan -site asap7sc7p5t \
    -die_area {0 0 118.8 189.54} \
    -core_area {1.08 1.08 117.72 188.46}
source $::env(ENGINE_PLATFORM)/openRoad/make_tracks.tcl

# signals stay on M1 to M6, because M7 and above belong to the top
set_routing_layers -signal M2-M6 -clock M4-M6

write_db $::env(ENGINE_OUTPUT)
