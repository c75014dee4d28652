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

proc read_timing {{corner SS}} {
  global kit_no_scan_twin
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
  foreach lib [macro_files MACRO_LIBS] {
    read_liberty $lib
  }
  set_dont_use $kit_no_scan_twin
}

proc read_constraints {} {
  global level kit_dir
  read_sdc constraints/${level}_func.sdc
  source [file join $kit_dir setRC.tcl]
  set_extraction_rules_file [file join $kit_dir rcx_patterns.rules]
}

# The checkpoint of the stage before
proc open_stage {} {
  read_db $::env(INPUT)
  read_timing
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
  report_design_area > $file
  report_worst_slack -max >> $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
}
