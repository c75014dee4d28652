# Netlist of a database without its physical-only cells (DB, OUTPUT in the
# environment)
read_db $::env(DB)
set skip {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend skip [$master getName]
    }
  }
}
file mkdir [file dirname $::env(OUTPUT)]
write_verilog -remove_cells $skip $::env(OUTPUT)
