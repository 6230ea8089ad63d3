# ==============================================================================
# points.txt    rectification points of the release 2.1 ECO
# ==============================================================================
# Sources are registers by instance name, or input ports. Each point lies on
# the buffers that drive an output port, so that the port keeps its buffer:
# at the last buffer's input, or behind the port at the first buffer's input.
# held is the point's own net, with the function of its held line.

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
# The AND joins the registered response after its hold buffers.
point   response
at      hresp
old     error
new     held & reset

# ------------------------------------------------------------------------------
# hreadyout, with hresetn one gate from its output buffer
# ------------------------------------------------------------------------------
# In the base, hresetn reaches hreadyout through the OAI gate, the output
# buffer and five hold buffers, about 290 ps at SS against the 233 ps that
# the register port's budgets leave. The hold buffers now carry the
# registers' part alone, as its complement, and hresetn joins after them.
point   ready_core
behind  hreadyout
old     ~reset | (ready & ~early)
new     ~ready | early

point   ready
at      hreadyout
old     ~reset | (ready & ~early)
held    ~ready | early
new     ~(reset & held)
