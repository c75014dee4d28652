# Bad input for the scan shift check: the tile's database with the scan
# enable of one flop in the middle of chain 1 tied low, so that it takes its
# functional input while the chain shifts (DB, OUTPUT in the environment)
source scripts/scan_trace.tcl
read_db $::env(DB)
set block [ord::get_db_block]

set count 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr count
  }
}
set chains [trace_chains $count]
set members [lindex [dict get $chains 1] 3]
set name [lindex $members [expr {[llength $members] / 2}]]
set flop [$block findInst $name]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "scan enable of $name tied low"
write_db $::env(OUTPUT)
