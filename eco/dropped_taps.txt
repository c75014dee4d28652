# Nets of release 1.4's routed top that the DROPPED cone reads in place of
# decoding the access address again (scripts/eco_taps.py): each register
# below by its value (its flop's QN inverted), each tap by its function of
# them. The script proves each function on every state of the registers and
# binds the tap to the net that computes it; the cone's ports of the same
# names read them.
register valid u_reg_port_core.access_valid$_DFF_P_
register write u_reg_port_core.access_write$_DFFE_PP_
register busy u_ctrl_regs.busy_q$_DFFE_PP_
register a0 u_reg_port_core.access_addr[0]$_DFFE_PP_
register a1 u_reg_port_core.access_addr[1]$_DFFE_PP_
register a2 u_reg_port_core.access_addr[2]$_DFFE_PP_
register a3 u_reg_port_core.access_addr[3]$_DFFE_PP_
register a4 u_reg_port_core.access_addr[4]$_DFFE_PP_
register a5 u_reg_port_core.access_addr[5]$_DFFE_PP_
register a6 u_reg_port_core.access_addr[6]$_DFFE_PP_
register a7 u_reg_port_core.access_addr[7]$_DFFE_PP_
register a8 u_reg_port_core.access_addr[8]$_DFFE_PP_
register a9 u_reg_port_core.access_addr[9]$_DFFE_PP_
register a10 u_reg_port_core.access_addr[10]$_DFFE_PP_
register a11 u_reg_port_core.access_addr[11]$_DFFE_PP_
register a12 u_reg_port_core.access_addr[12]$_DFFE_PP_
register a13 u_reg_port_core.access_addr[13]$_DFFE_PP_
register a14 u_reg_port_core.access_addr[14]$_DFFE_PP_
register a15 u_reg_port_core.access_addr[15]$_DFFE_PP_
# A register write that is not ignored (RTL: settings_write)
tap settings_write valid & write & ~busy
# The address is not STATUS (16'h0008)
tap status_n ~(~a15 & ~a14 & ~a13 & ~a12 & ~a11 & ~a10 & ~a9 & ~a8 & ~a7 & ~a6 & ~a5 & ~a4 & a3 & ~a2 & ~a1 & ~a0)
# CTRL (16'h0004) in three parts
tap high_zero ~a15 & ~a14 & ~a13 & ~a12 & ~a11 & ~a10 & ~a9 & ~a8
tap low_is_4 ~a3 & a2 & ~a1 & ~a0
tap middle_nonzero a7 | a6 | a5 | a4
