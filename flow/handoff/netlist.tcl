read_db $::env(HANDOFF_DB)

# cells with supply pins alone (taps, decaps, fill) stay out of the netlists
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(HANDOFF_OUTPUT)
write_verilog -include_pwr_gnd -remove_cells $physical [file rootname $::env(HANDOFF_OUTPUT)].pg.v
