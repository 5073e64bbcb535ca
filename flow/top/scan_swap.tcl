source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes the scan flop of its edge, drive and threshold, and the chains are stitched after placement
# The dec_pgood synchronizer keeps its plain flops, so that nothing but its first stage sees the asynchronous
# input; the reset synchronizers are asynchronous flops with no scan twin.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^DFF[HL]Qx} $master]} {
        error "scan_swap: $master of $name has no scan twin"
    }
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive threshold]} {
        continue
    }
    if {[string match u_pgood_sync.* $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${threshold}]
    set scan_flop [odb::dbInst_create $block $scan_master ${name}.scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # until the chains are stitched, each flop shifts its own output, so that no scan input floats
    set output [[$scan_flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}.scan_loop]
        [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SI] connect $output
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept"

write_db $build/2_1_scan.odb
