# entries ahead of the top's own, since the first entry that matches takes a
# crossing
# the registered decode of REVISION and SCRATCH samples the held address and
# direction in every clk cycle. They settle within the crossing's bound of
# one clk period after the request leaves pclk, and serve rises at least one
# period after the request's first synchronizer stage takes it, so these
# flip-flops are read only once they hold the present access
[[crossing]]
scheme = "other"
from = ["u_spine.u_apb.hold_*"]
to = ["u_spine.u_regs.revision_read*", "u_spine.u_regs.scratch_read*", "u_spine.u_regs.scratch_written*", "u_spine.u_regs.granted_held*"]
reason = "registered decode of REVISION and SCRATCH: the held fields are stable for one clk period before serve reads these flip-flops"
