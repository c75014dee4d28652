# Fails if SLVT cells are over 28% of a level's standard cells (DB in the
# environment); taps, fillers and hardened blocks are not counted
set limit 28.0
read_db $::env(DB)

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {!$cells} {
  puts "VT SHARE FAIL: no cells"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set line [format "SLVT %d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
  puts "VT SHARE FAIL: $line"
  exit 1
}
puts "VT SHARE PASS: $line"
