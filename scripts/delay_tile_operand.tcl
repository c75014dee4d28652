# Bad input for the latency check: the top's database with two more
# registers between the crossbar and op_data[0] of the last tile, six stages
# from the return pins in all (DB, OUTPUT in the environment)
read_db $::env(DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]

set tile ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gce_tile" && [regexp {tile\\?\[11\\?\]} [$inst getName]]} {
    set tile $inst
  }
}
if {$tile eq ""} {
  error "no tile 11"
}
set pin [$tile findITerm op_data\[0\]]
set clock [[$tile findITerm clk] getNet]
set net [$pin getNet]
# The back row's input nets are dont_touch in the routed database
$net setDoNotTouch 0
$pin disconnect

foreach stage {1 2} {
  set flop [odb::dbInst_create $block $master extra_operand_stage_$stage]
  [$flop findITerm D] connect $net
  [$flop findITerm CLK] connect $clock
  set net [odb::dbNet_create $block extra_operand_stage_$stage]
  [$flop findITerm QN] connect $net
}
$pin connect $net
puts "two registers before [$tile getName]/op_data\[0\]"
write_db $::env(OUTPUT)
