# Units of the tile's and the top's pins, registers and ports, by name,
# for the path class and hold buffer reports

proc unit_of {name} {
  global level
  if {$level eq "gce_tile"} {
    foreach {pattern unit} {
      {^(op_|wgt_load|param_|relu_en|drain_|rst_n|scan_in)} in_port
      {^(res_|scan_out)} out_port
      {u_accumulator_gate|u_drain_gate|u_operand_gate|u_sum_gate|u_product_gate|u_gate} clock_gate
      {sum_read} accumulator_read
      {\.operand_q|operand_} operand
      {product_sum_q|product_} product
      {\.sum_q} sum
      {accumulator_q|accumulator} accumulator
      {drain} drain
      {u_requantizer} requantizer
      {u_weight} weight_bank
      {u_params} params
    } {
      if {[regexp $pattern $name]} { return $unit }
    }
    return other
  }
  foreach {pattern unit} {
    {^act_ret_} act_ret_pin
    {^act_req_} act_req_pin
    {^wgt_} wgt_pin
    {^res_} res_pin
    {^reg_} reg_pin
    {^(rst_n|cfg_rst_n)$} reset_pin
    {^scan_} scan_pin
    {u_icg|u_gate} clock_gate
    {u_xbar\.bank} xbar_input
    {u_xbar\.column\[\d+\]\.u_column\.bank} column_bus
    {u_xbar\.column\[\d+\]\.u_column\.row\[\d+\]\.lane\[\d+\]\.operand} xbar_output
    {u_xbar\.column\[\d+\]\.u_column\.row} select
    {u_xbar\.column} column_ctrl
    {u_xbar} xbar_ctrl
    {u_weight_prefetch\.entry} weight_entry
    {u_weight_prefetch} weight_ctrl
    {u_collector\.entry} collector_entry
    {u_collector} collector
    {u_addr_gen} addr_gen
    {u_req_queue} req_queue
    {u_sequencer} sequencer
    {u_ctrl_regs} ctrl_regs
    {u_reg_port_cfg} reg_port_cfg
    {u_reg_port_core} reg_port_core
    {u_core_reset|u_cfg_reset} reset_sync
  } {
    if {[regexp $pattern $name]} { return $unit }
  }
  # Tile pins: column c holds tile 2c in front and 2c + 1 behind
  if {[regexp {tile\\?\[(\d+)\\?\]\.u_tile/(\w+)} $name -> tile pin]} {
    set row [expr {$tile % 2 ? "back" : "front"}]
    return "${row}_tile_[lindex [split $pin _] 0]"
  }
  return other
}
