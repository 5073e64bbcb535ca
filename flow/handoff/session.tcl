# the kit's libraries of one corner and the memories' single view
set platform $::env(HANDOFF_PLATFORM)
source $platform/liberty_suppressions.tcl
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT}_${corner}_nldm_2\[12\]*.lib*]] {
    if {![string match *_SEQ_* $library]} {
        read_liberty $library
        continue
    }

    # OpenSTA passes no rising edge through an ICG whose enable is held by case analysis, because of the condition
    # on its clock arc, so the sequential cells are read from a copy without it
    set source [open $library]
    set text [read $source]
    close $source
    set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$removed == 0} {
        error "$library: no clock gate condition to remove"
    }
    set copy [file tempfile copy_file [file rootname [file tail $library]]]
    puts -nonewline $copy $text
    close $copy
    read_liberty $copy_file
    file delete $copy_file
}
foreach memory {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# the engine's view of this corner, at the top
if {[info exists ::env(HANDOFF_ENGINE_LIB)] && $::env(HANDOFF_ENGINE_LIB) ne ""} {
    read_liberty [string map [list CORNER $corner] $::env(HANDOFF_ENGINE_LIB)]
}

# extracted parasitics, whose names may use another divider than the netlist's
proc read_parasitics {file} {
    set header [open $file]
    set divider /
    while {[gets $header line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $header
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
}
