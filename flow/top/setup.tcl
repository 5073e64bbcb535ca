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
define_corners {*}$corners
foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach vt {RVT LVT} {
        foreach part {AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz
            OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib
            SIMPLE_${vt}_${process}_nldm_211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[subst $part]
        }
    }
    read_liberty -corner $corner [dict get [list slow $::env(TOP_ENGINE_LIB) fast $::env(TOP_ENGINE_FAST_LIB)] $corner]
}
