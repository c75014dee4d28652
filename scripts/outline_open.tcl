# Opens the routed top: DB (the flow's database) or DEF with the kit's and
# the tile's abstracts, for a session that can't read the flow's database
source flow/kit.tcl

# Timing views first, where the session times the layout
if {[info exists outline_corners]} {
  define_corners {*}$outline_corners
  foreach corner $outline_corners {
    foreach lib [concat [kit_libs $corner] build/gce_tile/views/gce_tile_$corner.lib] {
      read_liberty -corner $corner $lib
    }
  }
}

if {[info exists ::env(DEF)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs build/gce_tile/views/gce_tile.lef] {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_db $::env(DB)
}

proc um {value} {
  ord::dbu_to_microns $value
}

# Tiles by index
proc routed_tiles {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "gce_tile" && [regexp {tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }
  if {[dict size $tiles] != 12} {
    error "found [dict size $tiles] tiles, not 12"
  }
  return $tiles
}
