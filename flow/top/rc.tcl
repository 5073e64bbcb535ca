# wire resistance
# The platform gives M8 and M9 none, which stops the drop analysis. They take the sign-off value of 0.4 ohm a square
# at the minimum width of 0.04 um.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.47e-1

# engine outputs untouched
# An engine output must reach its clamp gate with no cell between, since a buffer on VDD whose input floats while
# VDD_DEC is off draws current, so repair and hold buffers go after the clamp gates.
set engine_outputs [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_cells -quiet u_engine_*] \
    -filter "direction == output"]]
if {[llength $engine_outputs]} {
    set_dont_touch $engine_outputs
}
