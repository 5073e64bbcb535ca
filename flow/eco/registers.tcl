source [file join [file dirname [info script]] .. top setup.tcl]
read_db $::env(TOP_ECO_START)

# registers, latches, clock gates and blocks of the start database, whose names the new netlist shares
set output [open $build/start_registers.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} [$master getName]] || [$master isBlock]} {
        puts $output [$inst getName]
        incr count
    }
}
close $output
puts "registers: $count registers and blocks"
