# Electrical and setup repair on placed wires
source flow/common.tcl
open_stage

estimate_parasitics -placement

# A buffer at every port that switches, which timing repair keeps
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Where the settings ask for it, the net from each port to its buffer is
# held, so that no later repair takes the buffer out. In run top-w1 a setup
# repair removed the one at act_ret_valid and left the pin driving two clock
# gates and a repeater, which sign-off fails (port_buffers).
if {[info exists hold_port_buffers] && $hold_port_buffers} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      set_dont_touch [sta::db_net_to_sta $net]
      incr held
    }
  }
  puts "port buffers held: $held"
}

# scan_en is held by case analysis, so its net is buffered only on request
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin

# Where the settings ask for it, the scan enable's repeaters are held from
# later sizing: in the tile, hold repair sized them down to delay cells that
# drove ten pins at 361 ps of routed slew in shift mode, where the flow's
# func mode holds the net constant (run tile-s4)
set block [ord::get_db_block]
set queue [expr {[info exists hold_scan_enable] && $hold_scan_enable ? [list [[$block findBTerm scan_en] getNet]] : {}}]
set held 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}
puts "scan enable: $held repeaters held"

report_stage
save_stage
