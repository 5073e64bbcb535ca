# copy of seq as seq_mutant, with '!report_changed' of the fetch stop held at 0 or changed as the argument gives
set mode [expr {$argc > 0 ? [lindex $argv 0] : "const0"}]
yosys proc
yosys copy seq seq_mutant
set cell [yosys tee -q -s result.string select -list seq_mutant/t:\$logic_not a:src=*seq.sv:244.88-244.103 %i]
if {[llength $cell] != 1} {
  error "fetch stop term not found once in seq.sv: '$cell'"
}
yosys mutate -mode $mode -module seq_mutant -cell [lindex [split [lindex $cell 0] /] 1] -port Y -portbit 0
