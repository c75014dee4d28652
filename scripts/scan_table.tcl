# Chain table of a level's database for the shift testbench, traced from the
# ports (LEVEL, DB, OUTPUT, and for the top TILE_CHAINS in the environment)
set level $::env(LEVEL)
source flow/$level.settings.tcl
source scripts/scan_trace.tcl
read_db $::env(DB)

set block_chains {}
if {[info exists ::env(TILE_CHAINS)]} {
  if {![file exists $::env(TILE_CHAINS)]} {
    puts "SCAN CHAINS FAIL: no chain table of the tile ($::env(TILE_CHAINS))"
    exit 1
  }
  set block_chains [read_block_chains $::env(TILE_CHAINS)]
}

set count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr count
  }
}
if {[catch {trace_chains $count $block_chains} chains]} {
  puts "SCAN CHAINS FAIL: $chains"
  exit 1
}

# Report and testbench table
file mkdir $::env(OUTPUT)
set report [open [file join $::env(OUTPUT) chains.rpt] w]
set lengths {}
set inversions {}
set configuration {}
dict for {chain entry} $chains {
  lassign $entry port length inverted
  puts $report "chain $chain $port $length flops inverted $inverted"
  lappend lengths $length
  lappend inversions $inverted
  lappend configuration [expr {$port eq "cfg_clk"}]
}
close $report

set table [open [file join $::env(OUTPUT) scan_chains.svh] w]
puts $table "localparam int CHAINS = $count;"
puts $table "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $table "localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
puts $table "localparam bit CONFIG_CLOCK \[CHAINS\] = '{[join $configuration {, }]};"
close $table

lassign [unchained_flops $scan_exclude] kept stray
set failures [chain_failures $design $chains]
if {[llength $stray]} {
  lappend failures "[llength $stray] plain flops outside the synchronizers, such as [lindex $stray 0]"
}
puts "chains: $count, lengths [lsort -integer -unique $lengths], [llength $kept] synchronizer flops outside"
foreach failure $failures {
  puts "  $failure"
}
if {[llength $failures]} {
  puts "SCAN CHAINS FAIL: [llength $failures] faults"
  exit 1
}
puts "SCAN CHAINS PASS: $count chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end] flops"
