# release 3.1: entries that must come before the top's own, since the
# first entry that matches takes a crossing
# the registered decode of REVISION and SCRATCH samples the held address and
# direction in every clk cycle. They settle within the crossing's bound of
# one clk period after the request leaves pclk, and serve rises at least one
# period after the request's first synchronizer stage takes it, so these
# flip-flops are read only once they hold the present access
[[crossing]]
scheme = "other"
from = ["u_spine.u_apb.hold_*"]
to = ["spare_g6_SDFHx1_0", "spare_g7_SDFHx1_0", "spare_g7_SDFHx1_1", "spare_g9_SDFHx1_0"]
reason = "registered decode of release 3.1: held fields stable for one clk period before serve reads these flip-flops"
