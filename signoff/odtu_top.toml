include = ["signoff/odtu_top.limits.toml", "signoff/odtu_top.bumps.toml"]
design = "designs/odtu_top.json"
patience = 3

# axi_clk is clk divided by two outside the block, so the two are one domain.
related_clocks = [["clk", "axi_clk"]]

[vars]
results = "build/odtu_top/results/asap7/odtu_top/base"
slice_results = "build/odtu_slice/results/asap7/odtu_slice/base"
slice_views = "build/odtu_slice/views"
views = "build/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
# In func, the second file leaves the scan data paths' setup unchecked (its reasons in the file).
[[mode]]
name = "func"
sdc = ["constraints/odtu_top.sdc", "constraints/odtu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/odtu_top.sdc"]

# Port budgets in shift, and of the scan ports in both modes
[[timing.port]]
name = ["ln*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["fab_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["irq"]
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled as data by a two-stage synchronizer of its own clock"

# In shift, scan_mode holds both synchronized resets released and scan_en gives every
# synchronizer stage its chain. Sign-off searches no crossing in shift, so no entry names it.

# Structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register bridge answers only OKAY (00) or SLVERR (10), never EXOKAY or DECERR, so bit 0 of both responses is always zero"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]", "s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the registers are 32 bits wide at word addresses, so the two low address bits select nothing, and the interface accepts and ignores the protection bits and the write strobes (every write writes the whole register)"

# Macros
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$views/fakeregfile_128x64_SS.lib", typical = "$views/fakeregfile_128x64_TT.lib", fast = "$views/fakeregfile_128x64_FF.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { slow = "$views/fakeram7_128x64_SS.lib", typical = "$views/fakeram7_128x64_TT.lib", fast = "$views/fakeram7_128x64_FF.lib" }
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "odtu_slice"
lef = "$slice_views/odtu_slice.lef"
gds = "$slice_results/6_final.gds"
lib = { slow = "$slice_views/odtu_slice_slow.lib", typical = "$slice_views/odtu_slice_typical.lib", fast = "$slice_views/odtu_slice_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"
