# Filler cells in every gap of the rows, taps kept
source flow/common.tcl
open_stage {SS FF}

filler_placement $fill_cells
global_connect
check_placement -verbose

# Each row must be full from end to end
set block [ord::get_db_block]
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $spans [$box yMin]]} {
    foreach span [dict get $spans [$box yMin]] {
      lassign $span left right
      if {$left >= [$box xMin] && $right <= [$box xMax]} {
        incr covered [expr {$right - $left}]
      }
    }
  }
  if {$covered != [$box xMax] - [$box xMin]} {
    incr gaps
  }
}
if {$gaps} {
  error "$gaps rows are not filled"
}
puts "fill: [llength [$block getRows]] rows full"

save_stage
