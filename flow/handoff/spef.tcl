# The databases are flat, so a '/' in a SPEF name is part of the name, which the Verilog netlist holds escaped.
# Sign-off writes such names with '|' as the divider and the extraction with a bare '/'. The copy takes '/' as the
# divider and escapes it in every name, so that the netlist and the parasitics read together.
set source [open $::env(HANDOFF_SPEF)]
set text [read $source]
close $source

set start [string first *NAME_MAP $text]
if {$start < 0} {
    set start [string first *PORTS $text]
}
if {$start < 0} {
    set start [string first *D_NET $text]
}
if {$start < 0} {
    error "$::env(HANDOFF_SPEF) has no name map, ports or nets"
}
set head [string range $text 0 [expr {$start - 1}]]
set body [string range $text $start end]
if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
    error "$::env(HANDOFF_SPEF) has no divider line"
}
if {$divider ni {| /}} {
    error "$::env(HANDOFF_SPEF) has the divider $divider, neither '|' nor '/'"
}
if {[string first \\/ $body] >= 0} {
    error "$::env(HANDOFF_SPEF) escapes '/' already"
}
regsub -line {^\*DIVIDER\s+\S} $head {*DIVIDER /} head
set body [string map {/ \\/} $body]

set copy [open $::env(HANDOFF_OUTPUT) w]
puts -nonewline $copy $head$body
close $copy
