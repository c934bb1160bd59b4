# the kit's register file models have the wrong ports, so all three use ours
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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, taken through the partition's own two-flop reset synchronizer"

# the length is formed from the byte count minus one in five bits
[[allow]]
what = "unread_input"
names = ["seg_bytes[5]"]
reason = "a segment carries 1 to 32 bytes and the design keeps the count as bytes minus one in five bits, so bit 5, set only for 32, carries nothing more"

# partition budgets, derived from the routed top in the budget document
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# segments and drain, under the top's pins at the die edge, measured on the
# routed top
[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [-0.035, 0.445]
output_ns = [-0.025, 0.545]

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [-0.025, 0.470]
output_ns = [-0.025, 0.545]

# registers in the spine strip, up to 300 um away
[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [-0.040, 0.555]

[[timing.port]]
name = "quota*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "drop_*"
modes = ["func"]
output_ns = [-0.040, 0.555]

[[timing.port]]
name = "pages*"
modes = ["func"]
output_ns = [-0.040, 0.555]

# scan pins and rst_n of the top on the west edge, up to 640 um away
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.5]

# scan pins in functional mode, as the spine edge
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.010, 0.430]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

# functional ports keep their functional budgets in shift mode
[[timing.port]]
name = "seg_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "verdict_*"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "quota*"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "drop_*"
modes = ["shift"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "pages*"
modes = ["shift"]
output_ns = [0.0, 0.550]
