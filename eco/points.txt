# ==============================================================================
# points.txt    rectification point of the release 2.1 ECO
# ==============================================================================
# Sources are registers by instance name, or input ports. The point at an
# output port keeps the routed net that drives the port as the old function.

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
source  error   u_regs.hresp$_DFF_P_
source  reset   hresetn

# ------------------------------------------------------------------------------
# Register port response, held OKAY while hresetn is low
# ------------------------------------------------------------------------------
point   response
at      hresp
old     error
new     error & reset
