# Signals of the DROPPED cone on the routed top: each port of the cone's
# netlist is bound to a pin of the routed netlist, or to a spare flop that
# the ECO takes.
#
# The read data bit enters xfer_rdata[2] through its hold multiplexer (an
# OAI22 that passes the inverse of its data input while access_valid is
# high). The gate that drives that data input ends the bit's tree: a NOR,
# whose inputs are OR terms of the bit, or an AND, whose inputs are
# inverted OR terms. One input is the tree's late branch, about 50 ps from
# the setup limit at SS; the others keep 100 ps and more (runs top-s9 and
# top-s12). The STATUS term joins the input with the most slack, found by
# query, ORed into a NOR's input or ANDed in inverted into an AND's (cone
# variant LEG_AND), so that nothing is added on the late path. Equivalence
# with the patched RTL proves the choice.
proc or_leg {register} {
  set flop [find_inst $register]
  set mux [[driver [[$flop findITerm D] getNet]] getInst]
  set tree {}
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal]} {
      set source [driver [$iterm getNet]]
      if {$source ne "" && [regexp {^(NOR|AND)[2-5]x} [[[$source getInst] getMaster] getName] -> kind]} {
        set tree [$source getInst]
        set variant [expr {$kind eq "AND" ? "LEG_AND" : ""}]
      }
    }
  }
  if {$tree eq {}} {
    error "no NOR or AND feeds the hold multiplexer [$mux getName] of $register"
  }
  set best {}
  set best_slack {}
  foreach iterm [$tree getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set slack [get_property [get_pins "[$tree getName]/$pin"] slack_max]
    if {$best_slack eq {} || $slack > $best_slack} {
      set best $pin
      set best_slack $slack
    }
  }
  puts [format "eco: read term into %s/%s (%s), %.1f ps of setup slack" [$tree getName] $best \
    [[$tree getMaster] getName] $best_slack]
  list [$tree getName] $best $variant
}
lassign [or_leg {u_reg_port_core.xfer_rdata[2]$_DFFE_PP_}] read_gate read_pin cone_variant
set read_leg [list $read_gate $read_pin]

set cone_flops {
  dropped {master SDFHx1_ASAP7_75t_L register u_ctrl_regs.dropped_q clock clk}
}

set cone_inputs {
  valid_n {u_reg_port_core.access_valid$_DFF_P_ QN}
  write_n {u_reg_port_core.access_write$_DFFE_PP_ QN}
  busy_n {u_ctrl_regs.busy_q$_DFFE_PP_ QN}
  wdata0_n {u_reg_port_core.access_wdata[0]$_DFFE_PP_ QN}
  reset_n_n {u_core_reset.rst_n_out$_DFF_P_ QN}
  dropped_n {dropped QN}
}
lappend cone_inputs rdata2_old $read_leg

# The address decodes that the cone reads: the nets of the routed top that
# compute them, found by scripts/eco_taps.py from eco/dropped_taps.txt
source $::env(ECO_TAPS)
foreach name {settings_write status_n high_zero low_is_4 middle_nonzero} {
  if {![dict exists $eco_taps $name]} {
    error "no net for the cone input $name in $::env(ECO_TAPS)"
  }
  lappend cone_inputs $name [dict get $eco_taps $name]
}

set cone_outputs [list dropped_d {dropped D} rdata2_d $read_leg]

# Branches longer than this take a spare buffer: 25 um for the cone's own
# nets, 10 um for its taps on the base's nets
set eco_buffer BUFx4f_ASAP7_75t_L
set eco_buffer_reach 25
set eco_tap_reach 10

# No port of the cone is on a tight path
set cone_late {}
