# Scan flops in place of the plain ones, but for synchronizer stages
source flow/common.tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# DFFHQN to SDFH and DFFLQN to SDFL, same drive and flavour; both keep QN
set swapped 0
set kept {}
set matched {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
      dict incr matched $pattern
    }
  }
  if {$skip} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  $inst rename ${name}__plain
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan setLocation $x $y
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  odb::dbInst_destroy $inst
  incr swapped
}

foreach pattern $scan_exclude {
  if {![dict exists $matched $pattern]} {
    error "no synchronizer stage matches $pattern"
  }
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer stages kept"
set file [open [file join $reports $stage.rpt] w]
puts $file "swapped $swapped"
puts $file "kept [llength $kept]"
foreach name [lsort $kept] {
  puts $file "  $name"
}
close $file

save_stage
