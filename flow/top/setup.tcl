set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)
file mkdir $build

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_ENGINE_LEF)

# timing at the slow corner, and at the fast one too where a stage repairs hold
if {![info exists corners]} {
    set corners slow
}
source $platform/liberty_suppressions.tcl

# clock gates in scan shift
# The SEQ views are read from a copy in which the ICG's conditional CLK to GCLK falling arc has no condition. With
# SE held at 1, OpenSTA takes that arc as active and disables the plain one, so no clock reaches the registers
# behind a clock gate.
proc clock_gate_view {file folder} {
    set input [open $file]
    set text [read $input]
    close $input
    set condition {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {![regsub -all $condition $text {\1} text]} {
        error "setup: no conditional clock gate arc in $file"
    }
    file mkdir $folder
    set copy $folder/[file tail $file]
    set output [open $copy.[pid] w]
    puts -nonewline $output $text
    close $output
    file rename -force $copy.[pid] $copy
    return $copy
}

define_corners {*}$corners
foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach vt {RVT LVT} {
        foreach part {AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz
            OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib
            SIMPLE_${vt}_${process}_nldm_211120.lib.gz} {
            set file $platform/lib/NLDM/asap7sc7p5t_[subst $part]
            if {[string match SEQ_* $part]} {
                set file [clock_gate_view $file $build/liberty]
            }
            read_liberty -corner $corner $file
        }
    }
    read_liberty -corner $corner [dict get [list slow $::env(TOP_ENGINE_LIB) fast $::env(TOP_ENGINE_FAST_LIB)] $corner]
}
