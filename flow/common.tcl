# Session set-up shared by the layout stages

set level $::env(LEVEL)
set stage $::env(STAGE)
set build [file join build $level]
set reports [file join $build reports]
source flow/kit.tcl
source flow/$level.settings.tcl

proc macro_files {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc read_views {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [macro_files MACRO_LEFS]] {
    read_lef $lef
  }
}

# A macro's views differ from its slow one by the corner's name
proc macro_libs {corner} {
  lmap lib [macro_files MACRO_LIBS] { string map [list _SS.lib _$corner.lib] $lib }
}

proc read_timing {{corner SS}} {
  global kit_no_scan_twin
  foreach lib [concat [kit_libs $corner] [macro_libs $corner]] {
    read_liberty $lib
  }
  set_dont_use $kit_no_scan_twin
  design_cells
}

# A level's repair_dont_use names cells that the slew, length and setup
# repairs may not use; hold repair takes them back (hold_cells)
proc design_cells {} {
  if {[info exists ::repair_dont_use]} {
    set_dont_use $::repair_dont_use
  }
}

proc hold_cells {} {
  if {[info exists ::repair_dont_use]} {
    unset_dont_use $::repair_dont_use
  }
}

# Slow and fast corners in one session, for the clock tree and the repairs
# behind it
proc read_corners {{corners {SS FF}}} {
  global kit_no_scan_twin
  set ::session_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [kit_libs $corner] [macro_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $kit_no_scan_twin
  design_cells
}

# Once the database holds a clock tree, the SDC counts its port budgets from
# the tree's mean arrival and the clocks are propagated
proc tree_built {} {
  expr {[odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built] ne "NULL"}
}

proc read_constraints {} {
  global design kit_dir
  set ::clock_tree_built [tree_built]
  read_sdc -mode func constraints/${design}_func.sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # Behind the tree the shift mode is timed beside the functional one, at
  # every corner, so that hold repair covers the scan ports and chains
  if {$::clock_tree_built && [info exists ::session_corners]
      && ![llength [get_modes shift]]} {
    read_sdc -mode shift constraints/${design}_shift.sdc
    foreach corner $::session_corners {
      define_scene shift_$corner -mode shift -liberty [concat [kit_libs $corner] [macro_libs $corner]]
    }
    set_mode func
  }
  source [file join $kit_dir setRC.tcl]
  set_extraction_rules_file [file join $kit_dir rcx_patterns.rules]
  if {$::clock_tree_built} {
    set_clock_wires
  }
}

# The port budgets count from a register near the tree's mean arrival, which
# the timer only knows once the wires are estimated or extracted. A level
# with constraints_on_wires set reads its constraints again at that point,
# before its repairs.
proc constraints_on_wires {} {
  global design
  if {![info exists ::constraints_on_wires] || !$::constraints_on_wires || ![tree_built]} {
    return
  }
  read_sdc -mode func constraints/${design}_func.sdc
  set_propagated_clock [all_clocks]
  if {[llength [get_modes shift]]} {
    read_sdc -mode shift constraints/${design}_shift.sdc
    set_mode func
  }
}

# The platform estimates clock wires at 51 ohm/um, the tree's upper levels
# run on M5 at 19. This replaces the extraction rules for the estimates of
# signal wires too, so it waits for the tree.
proc set_clock_wires {} {
  global clock_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
}

# The checkpoint of the stage before, at the slow corner or at those given
proc open_stage {{corners SS}} {
  read_db $::env(INPUT)
  if {$corners eq "SS"} {
    read_timing
  } else {
    read_corners $corners
  }
  read_constraints
}

proc save_stage {} {
  global build stage
  write_db [file join $build $stage.odb]
  write_def [file join $build $stage.def]
}

proc report_stage {} {
  global reports stage
  set file [file join $reports $stage.rpt]
  report_design_area
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_design_area > $file
  report_worst_slack -max >> $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $file
}
