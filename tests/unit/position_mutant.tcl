# copy of pipeline_control as pipeline_mutant, with one bit of the position register after the issue stage changed
# The mode (inv by default) and the bit (3 by default) may be given as arguments.
set mode [expr {$argc > 0 ? [lindex $argv 0] : "inv"}]
set bit [expr {$argc > 1 ? [lindex $argv 1] : 3}]
yosys proc
yosys copy pipeline_control pipeline_mutant
set cell [yosys tee -q -s result.string select -list pipeline_mutant/w:p2_position %ci1:+\$dff\[Q\] t:\$dff %i]
if {[llength $cell] != 1} {
  error "position register not found once in pipeline_control: '$cell'"
}
yosys mutate -mode $mode -module pipeline_mutant -cell [lindex [split [lindex $cell 0] /] 1] -port Q -portbit $bit
