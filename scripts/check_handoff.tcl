# Hand-off views of a level read back against its routed database (DESIGN,
# HANDOFF, DB, MACRO_LEFS, MACRO_LIBS and, where the views hold a module of
# another name, MODULE in the environment)
source flow/kit.tcl
set design $::env(DESIGN)
set level $design
set module [expr {[info exists ::env(MODULE)] ? $::env(MODULE) : $design}]
set folder $::env(HANDOFF)
set corners {SS TT FF}
set netlist [file join $folder $design.v]
set sdcs [list func [file join $folder ${design}_func.sdc] shift [file join $folder ${design}_shift.sdc]]
set lef [file join $folder $design.lef]
set libs {}
foreach corner $corners {
  dict set libs $corner [file join $folder ${design}_$corner.lib]
}

# A macro's views differ from its slow one by the corner's name
proc macro_libs {corner} {
  lmap lib $::env(MACRO_LIBS) { string map [list _SS.lib _$corner.lib] $lib }
}

set failures {}
proc fail {text} {
  lappend ::failures $text
}

proc finish {} {
  foreach failure [lrange $::failures 0 29] {
    puts "HANDOFF FAIL: $failure"
  }
  if {[llength $::failures] > 30} {
    puts "HANDOFF FAIL: [expr {[llength $::failures] - 30}] more faults"
  }
  exit 1
}

# Inputs
set macro_views [concat $::env(MACRO_LEFS) {*}[lmap corner $corners { macro_libs $corner }]]
foreach file [concat $netlist [dict values $sdcs] $lef [dict values $libs] $::env(DB) $macro_views] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[llength $failures]} {
  finish
}

# A read that warns or errs is a fault: an object that the SDC names and the
# netlist lacks is only a warning to the timer
proc quietly {label command} {
  set messages ""
  set failed [catch {tee -quiet -variable messages $command} error]
  set lines [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR)}]
  foreach line $lines {
    fail "$label: $line"
  }
  if {$failed && ![llength $lines]} {
    fail "$label: $error"
  }
  expr {!$failed}
}

# Signal terminals of a block or pins of a master, by name
proc terminals {terms} {
  set ports {}
  foreach term $terms {
    if {[$term getSigType] ni {POWER GROUND}} {
      dict set ports [$term getName] [$term getIoType]
    }
  }
  return $ports
}

# Liberty, parsed as text. The timer keeps the pins of the first library
# that holds a cell, so it would not show the second corner's own. Every
# signal bit must have a pin group of its own, because a bus bit without one
# still exists by its bus type but has no capacitance or timing. Returns the
# ports with their directions and the arcs {type related_pin} of each pin.
proc liberty_ports {label path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text

  set stack {}
  set statement ""
  set types {}
  set buses {}
  set pins {}
  set cells {}
  set arcs {}
  foreach token [regexp -all -inline {"[^"]*"|[{};]|[^"{};]+} $text] {
    if {$token ni {"\{" "\}" ";"}} {
      append statement $token
      continue
    }
    set statement [string trim $statement]
    set form ""
    if {[regexp {^(\w+)\s*\((.*)\)$} $statement -> kind arguments]} {
      set form group
      set names [lmap name [split $arguments ,] { string trim $name " \t\n\"" }]
    } elseif {[regexp {^(\w+)\s*:\s*(.*)$} $statement -> kind value]} {
      set form simple
      set value [string trim $value \"]
    }
    if {($token eq "\{" && $form ne "group") || ($token eq "\}" && $statement ne "") ||
        ($token eq ";" && $form eq "")} {
      error "cannot parse \"[string range $statement 0 60]\" before $token"
    }
    set statement ""
    set parent [lindex $stack end]
    set depth [llength $stack]
    switch -- $token {
      "\{" {
        set group [list $kind [lindex $names 0]]
        if {$depth == 1 && $kind eq "cell"} {
          lappend cells [lindex $names 0]
        } elseif {$depth == 1 && $kind eq "type"} {
          dict set types [lindex $names 0] {bit_from "" bit_to ""}
        }
        if {[lindex $stack 1] eq [list cell $::module]} {
          if {$kind eq "bundle"} {
            fail "$label: bundle [lindex $names 0] is not read"
          } elseif {$kind eq "pin" && $depth == 2} {
            foreach name $names {
              dict set pins $name ""
            }
            set group [list pin $names]
          } elseif {$kind eq "pin" && $depth == 3 && [lindex $parent 0] eq "bus"} {
            foreach name $names {
              if {![regexp "^[lindex $parent 1]\\\[(\\d+)\\\]\$" $name]} {
                fail "$label: pin $name in bus [lindex $parent 1]"
              }
              dict set pins $name ""
            }
            set group [list pin $names]
          } elseif {$kind eq "bus" && $depth == 2} {
            dict set buses [lindex $names 0] {bus_type "" direction ""}
          } elseif {$kind eq "timing" && [lindex $parent 0] in {pin bus}} {
            set group [list timing [lindex $parent 1] [lindex $parent 0]]
            set arc_type combinational
            set arc_related ""
          }
        }
        lappend stack $group
      }
      "\}" {
        if {!$depth} {
          error "unbalanced \}"
        }
        lassign $parent group name of
        if {$group eq "timing"} {
          foreach pin [expr {$of eq "bus" ? [list "bus $name"] : $name}] {
            dict lappend arcs $pin [list $arc_type $arc_related]
          }
        }
        set stack [lrange $stack 0 end-1]
      }
      ";" {
        if {$form ne "simple"} {
          continue
        }
        lassign $parent group name
        if {$depth == 1 && $kind eq "bus_naming_style" && $value ne {%s[%d]}} {
          fail "$label: bus naming style $value"
        } elseif {$depth == 2 && $group eq "type" && $kind in {bit_from bit_to}} {
          dict set types $name $kind $value
        } elseif {[lindex $stack 1] ne [list cell $::module]} {
          continue
        } elseif {$group eq "bus" && $kind in {bus_type direction}} {
          dict set buses $name $kind $value
        } elseif {$group eq "pin" && $kind eq "direction"} {
          foreach pin $name {
            dict set pins $pin $value
          }
        } elseif {$group eq "timing" && $kind eq "timing_type"} {
          set arc_type $value
        } elseif {$group eq "timing" && $kind eq "related_pin"} {
          set arc_related $value
        }
      }
    }
  }
  if {[llength $stack] || [string trim $statement] ne ""} {
    error "ends inside a group"
  }
  if {$cells ne [list $::module]} {
    fail "$label: cells {$cells}, expected $::module alone"
  }

  # Bus bits take the bus direction where their own is not given
  set ports {}
  dict for {bus entry} $buses {
    set type [dict get $entry bus_type]
    set range [expr {[dict exists $types $type] ? [dict values [dict get $types $type]] : ""}]
    if {[llength $range] != 2 || ![string is integer -strict [lindex $range 0]] ||
        ![string is integer -strict [lindex $range 1]]} {
      fail "$label: bus $bus has no bit range"
      continue
    }
    lassign [lsort -integer $range] low high
    for {set bit $low} {$bit <= $high} {incr bit} {
      set name $bus\[$bit\]
      if {[dict exists $arcs "bus $bus"]} {
        dict lappend arcs $name {*}[dict get $arcs "bus $bus"]
      }
      if {[dict exists $pins $name]} {
        set direction [dict get $pins $name]
        dict set ports $name [expr {$direction eq "" ? [dict get $entry direction] : $direction}]
        dict unset pins $name
      }
    }
  }
  dict for {name direction} $pins {
    if {[regexp {\[\d+\]$} $name] && ![dict exists $buses [regsub {\[\d+\]$} $name ""]]} {
      fail "$label: pin $name outside its bus"
    }
    dict set ports $name $direction
  }
  list [dict map {name direction} $ports {
    expr {$direction eq "" ? "NONE" : [string toupper $direction]}
  }] $arcs
}

# Scan arcs of a model: setup and hold on every scan_in bit and a clock to
# output arc on every scan_out bit, against the clock of the bit's chain.
# The top's first TOP_CFG_CHAINS chains are the configuration domain's.
proc scan_clock {chain} {
  if {$::module ne "gce_top"} {
    return clk
  }
  set channel [open rtl/gce_pkg.sv]
  set package [read $channel]
  close $channel
  if {![regexp {localparam int TOP_CFG_CHAINS = (\d+);} $package -> configuration]} {
    error "no TOP_CFG_CHAINS in gce_pkg"
  }
  expr {$chain < $configuration ? "cfg_clk" : "clk"}
}

proc check_scan_arcs {label ports arcs} {
  set checked 0
  foreach name [lsort -dictionary [dict keys $ports]] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> side chain]} {
      continue
    }
    set clock [scan_clock $chain]
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    foreach type [expr {$side eq "in" ? {setup_rising hold_rising} : {rising_edge}}] {
      if {[list $type $clock] ni $found} {
        fail "$label: $name has no $type arc to $clock"
      }
    }
    incr checked
  }
  if {!$checked} {
    fail "$label: no scan ports"
  }
  return $checked
}

# Terminals of one view against those of another
proc compare {label ports reference reference_label} {
  dict for {name direction} $reference {
    if {![dict exists $ports $name]} {
      fail "$label lacks port $name of the $reference_label"
    } elseif {[dict get $ports $name] ne $direction} {
      fail "$label has $name as [dict get $ports $name], the $reference_label as $direction"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $reference $name]} {
      fail "$label has port $name, which the $reference_label lacks"
    }
  }
}

# Netlist linked with the cell and macro views of one corner at a time, then
# the constraints of both modes. With no other corner's libraries loaded, a
# driving cell that names one of them is an error.
set ports {}
set linked 0
foreach corner $corners {
  ord::clear
  read_lef $tech_lef
  foreach file [concat $cell_lefs $::env(MACRO_LEFS)] {
    read_lef $file
  }
  foreach file [concat [kit_libs $corner] [macro_libs $corner]] {
    read_liberty $file
  }
  foreach library [get_libs *] {
    if {![regexp "_${corner}(_|\$)" [get_name $library]]} {
      fail "$corner session holds the library [get_name $library]"
    }
  }
  if {![quietly "netlist at $corner" [list read_verilog $netlist]] ||
      ![quietly "netlist at $corner" [list link_design $module]]} {
    continue
  }
  if {$corner eq [lindex $corners 0]} {
    set linked 1
    set ports [terminals [[ord::get_db_block] getBTerms]]
    puts "netlist: [dict size $ports] ports, [llength [[ord::get_db_block] getInsts]] instances"
  }
  dict for {mode sdc} $sdcs {
    if {[quietly "SDC of $mode at $corner" [list read_sdc -mode $mode $sdc]]} {
      puts "SDC of $mode at $corner: read against the netlist, clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
    }
  }
}

# Routed database, and the abstract against its die. The database must be
# empty for read_db, so the netlist's session is cleared first.
ord::clear
if {[catch {read_db $::env(DB)} error]} {
  fail "routed database: $error"
  finish
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set routed [terminals [$block getBTerms]]
puts [format "routed database: %d ports, die %.3f x %.3f um" [dict size $routed] \
  [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]
if {$linked} {
  compare netlist $ports $routed "routed database"
}

if {[quietly LEF [list read_lef $lef]]} {
  set master [[ord::get_db] findMaster $module]
  if {$master eq "NULL"} {
    fail "LEF has no macro $module"
  } else {
    set width [$master getWidth]
    set height [$master getHeight]
    if {$width != [$die dx] || $height != [$die dy]} {
      fail [format "LEF size %.3f x %.3f um, die %.3f x %.3f um" [expr {double($width) / $unit}] \
        [expr {double($height) / $unit}] [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]
    }
    set pins [terminals [$master getMTerms]]
    if {$linked} {
      compare LEF $pins $ports netlist
    }
    puts [format "LEF: %d pins, size %.3f x %.3f um" [dict size $pins] \
      [expr {double($width) / $unit}] [expr {double($height) / $unit}]]
  }
}

# Timing models
dict for {corner file} $libs {
  if {[catch {liberty_ports "$corner Liberty" $file} result]} {
    fail "$corner Liberty: $result"
    continue
  }
  lassign $result pins arcs
  if {$linked} {
    compare "$corner Liberty" $pins $ports netlist
  }
  set scan [check_scan_arcs "$corner Liberty" $pins $arcs]
  puts "$corner Liberty: [dict size $pins] pins, scan arcs on $scan scan ports"
}

# Slice script of the hand-off, run in the hand-off folder with nothing but
# the files beside it, against the repository's on the routed database. The
# settings set globals of their own, so this comes last.
proc slice_sites_of {settings script} {
  uplevel #0 [list source $settings]
  uplevel #0 [list source $script]
  lsort -index 0 [lmap site [slice_sites] {
    lassign $site inst x y
    list [$inst getName] $x $y
  }]
}

set repository [pwd]
cd $folder
set handed_failed [catch {slice_sites_of $level.settings.tcl slices.tcl} handed]
cd $repository
if {$handed_failed} {
  fail "slice script in the hand-off folder: $handed"
} elseif {[catch {slice_sites_of flow/$level.settings.tcl scripts/slices.tcl} reference]} {
  fail "slice script of the repository: $reference"
} else {
  set differ {}
  foreach site $handed expected $reference {
    if {$site ne $expected} {
      lappend differ "[lindex $site 0] at {[lrange $site 1 2]}, [lindex $expected 0] at {[lrange $expected 1 2]}"
    }
  }
  if {[llength $handed] != [llength $reference]} {
    fail "slice script in the hand-off folder gives [llength $handed] sites, the repository's [llength $reference]"
  }
  foreach difference [lrange $differ 0 4] {
    fail "slice sites differ: $difference"
  }
  puts "slice script in the hand-off folder: [llength $handed] sites, [expr {[llength $handed] - [llength $differ]}] equal to the repository's"
}

if {[llength $failures]} {
  finish
}
puts "HANDOFF PASS: $level, [dict size $ports] ports, constraints read at [join $corners {, }], scan arcs in every model, slice sites from the hand-off folder"
