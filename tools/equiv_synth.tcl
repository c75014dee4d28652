# Synthesis as synth.tcl runs it, with the inner stages written for the
# equivalence check: equiv_synth.tcl LEVEL NETLIST REPORTS STAGES
set stages [lindex $argv 3]
set argv [lrange $argv 0 2]
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::stages
}
source tools/synth.tcl
