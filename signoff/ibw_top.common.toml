# memories inside the partition, with our models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan, the rtl ties scan_out low"

# resets, each taken through its own two-flop synchronizer
# each partition is a hardened block with its own reset synchronizer,
# judged by the partition's own sign-off
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_port*"]
modes = ["func"]
reason = "core reset pin into each partition's rst_n pin, which feeds only the partition's own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, synchronized in the spine"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "apb reset pin, synchronized to pclk in the spine"

# only 8 bits of each writable register exist
[[allow]]
what = "unread_input"
names = ["apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]",
         "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]",
         "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]",
         "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the writable registers QUOTA and CREDITS hold bits 7:0, and the interface specification ignores the upper bits of a write"

# apb handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_apb.request*"]
reason = "apb request, two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_regs.acknowledge*", "u_spine.u_regs.core_ready*"]
reason = "acknowledge and core reset state, two-flop synchronizers into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb.hold_*"]
reason = "address and write data are held from before the request until its acknowledge, and read in clk only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_regs.response_*"]
reason = "read data and error are held from before the acknowledge until the next request, and read in pclk only under the synchronized acknowledge"

# budgets that the specification leaves open: scan pins in functional mode,
# and in shift mode the functional ports keep their functional budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "seg*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "drain*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "verdict_*"
modes = ["shift"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 4.0]

# the writer sends only three of the four event codes
[[coverage.exclude]]
module = "ibw_port_commit"
text = ["default: begin"]
reason = "the writer sends only the end, forwarded end and truncation event codes, so the fourth code of the two-bit kind never reaches the log write"
