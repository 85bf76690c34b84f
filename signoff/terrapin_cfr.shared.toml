patience = 4

# clk_in is divided from the same PLL as clk_dfe with a common rising edge, and the constraints
# time every path between them
related_clocks = [["clk_dfe", "clk_in"]]

# The macros are read through copies of the kit's typical views without power of their own
# (scripts/macro_power_views.py), and power.toml adds the specification's power of each.

# scan ports in functional operation: the specification budgets them only in shift, so they keep
# the budgets of the data ports of their chain's clock (405 ps on clk_dfe, 815 ps on clk_in)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lib = { typical = "build/macro_views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lib = { typical = "build/macro_views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]
lib = { typical = "build/macro_views/fakeram7_64x28.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan flop, joins the clock gates' test enable to scan_en and stitches nine chains after placement"

[[crossing]]
scheme = "reset"
from = ["rst_dfe_n"]
to = ["u_rst_dfe.stage"]
modes = ["func"]
reason = "asynchronous reset of the clk_dfe domain, released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_in_n"]
to = ["u_rst_in.stage"]
modes = ["func"]
reason = "asynchronous reset of the clk_in domain, released through its two-flop synchronizer"
