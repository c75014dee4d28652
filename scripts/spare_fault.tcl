# Faulty copies of a level's spares for the spare check
# Env: DB, OUTPUT, FAULT = untied (one spare input cut from its tie net),
# sparse (every cluster but the first removed) or moved (one spare a site
# to the east)
read_db $::env(DB)
set block [ord::get_db_block]

switch $::env(FAULT) {
  untied {
    set inst [$block findInst spare_0_0]
    if {$inst eq "NULL"} {
      error "no spare_0_0"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
        break
      }
    }
  }
  sparse {
    foreach net [$block getNets] {
      if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
      }
    }
    foreach inst [$block getInsts] {
      if {[regexp {^spare_(\d+)_} [$inst getName] -> index] && $index > 0} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
  }
  moved {
    set inst [$block findInst spare_0_0]
    if {$inst eq "NULL"} {
      error "no spare_0_0"
    }
    lassign [$inst getLocation] x y
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $::env(OUTPUT)
