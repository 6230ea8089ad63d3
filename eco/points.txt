# ==============================================================================
# points.txt    rectification point of the release 1.2 ECO
# ==============================================================================
# Sources are registers by instance name, or input ports. The point is the
# net of release 1.1 that computes the old function, whose loads move to the
# new function's cone in the resynthesised netlist.

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
source  okay    u_regs.phase_okay$_DFF_P_
source  write   u_regs.phase_write$_DFFE_PP_
source  word    u_regs.phase_word[9:0]$_DFFE_PP_
source  data0   hwdata[0]
source  arm     u_cdc.cmd_arm$_DFF_P_
source  req     u_cdc.cmd_req$_SDFFE_PP0P_
source  ack     u_cdc.u_sync_ack.q[0]$_DFF_P_
source  reload  u_cdc.u_sync_ack.q[2]$_DFF_P_
source  lrst    u_cdc.u_sync_ack.q[3]$_DFF_P_

# ------------------------------------------------------------------------------
# Command channel busy or in reset, as the address phase of LOAD and ERROR
# writes sees it; release 1.2 adds a LOAD write in its data phase
# ------------------------------------------------------------------------------
point   busy_or_reset
old     arm | req | ack | reload | ~lrst
new     arm | req | ack | reload | ~lrst | (okay & write & (word == 0x00A) & data0)
