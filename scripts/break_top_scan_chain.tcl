# Bad input for the scan shift check of the top: the top's database with the
# scan enable of one flop in the middle of chain 1, a chain of the top's own
# core flops, tied low (DB, TILE_CHAINS, OUTPUT in the environment)
source scripts/scan_trace.tcl
read_db $::env(DB)
set block [ord::get_db_block]

set count 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr count
  }
}
set chains [trace_chains $count [read_block_chains $::env(TILE_CHAINS)]]
set flops [lmap name [lindex [dict get $chains 1] 3] {
  expr {[$block findInst $name] ne "NULL" ? $name : [continue]}
}]
if {![llength $flops]} {
  error "chain 1 holds no flop of the top"
}
set name [lindex $flops [expr {[llength $flops] / 2}]]
set flop [$block findInst $name]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "scan enable of $name tied low"
write_db $::env(OUTPUT)
