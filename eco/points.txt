# ==============================================================================
# points.txt    rectification points of the release 2.1 ECO
# ==============================================================================
# Sources are registers by instance name, or input ports. A point at an
# output port keeps the routed net that drives the port as held. A new
# function that names held keeps the old function and changes the structure;
# held then carries the function of its held line. A point at a cell's input
# pin moves that load alone.

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
source  error   u_regs.hresp$_DFF_P_
source  ready   u_regs.slave_ready$_DFF_P_
source  early   u_regs.early_phase$_SDFF_PP0_
source  reset   hresetn

# ------------------------------------------------------------------------------
# Register port response, held OKAY while hresetn is low
# ------------------------------------------------------------------------------
point   response
at      hresp
old     error
new     error & reset

# ------------------------------------------------------------------------------
# hreadyout, with hresetn one gate from the port
# ------------------------------------------------------------------------------
# The routed path from hresetn runs through the OAI gate, the output buffer
# and five hold buffers, about 300 ps at SS against the 233 ps that the
# register port's budgets leave. The hold buffers now carry the registers'
# part alone, as its complement, and hresetn joins after them.
point   ready_core
net     output1407/A
old     ~reset | (ready & ~early)
new     ~ready | early

point   ready
at      hreadyout
old     ~reset | (ready & ~early)
held    ~ready | early
new     ~(reset & held)
