include = "signoff/odtu_slice.limits.toml"
design = "designs/odtu_slice.json"

# The layout is the timing ECO eco2 on the flow's routed slice (make slice-eco2,
# run 84). Another variant is judged with -D layout=build/odtu_slice/results/asap7/odtu_slice/base.
[vars]
results = "build/odtu_slice/results/asap7/odtu_slice/base"
layout = "build/odtu_slice/results/asap7/odtu_slice/eco2"
views = "build/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/odtu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/odtu_slice.sdc"]

# First port budgets
# Each registered port on the store side keeps 200 ps of the cycle inside the
# slice. The requests to the bank arbiter give the top 150 ps of wire and 620 ps
# for the arbiter and grant register. Shift keeps the functional figures.
[[timing.port]]
name = ["ln_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rxw_owner", "rxw_grant", "rxw_refuse", "txr_owner", "txr_grant", "txr_rvalid", "txr_rhit", "txr_rdata",
        "cm_*", "mf_tx_index", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "rst_n", "scan_in"]
input_ns = [0.0, 0.77]

[[timing.port]]
name = ["rxw_trib", "rxw_data", "rxw_backlog", "txr_trib", "txr_backlog", "jc_*", "mf_rx_start", "mf_rx_lock", "mf_tx_start", "mf_tx_timing",
        "mf_tx_sof", "cfg_rvalid", "cfg_rdata", "st_alarm", "scan_out"]
output_ns = [0.0, 0.77]

[[timing.port]]
name = ["rxw_valid", "rxw_bank", "rxw_row", "rxw_lap", "txr_valid", "txr_consume", "txr_stale", "txr_bank", "txr_row", "txr_lap"]
output_ns = [0.0, 0.77]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Macros
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$views/fakeregfile_128x64_SS.lib", typical = "$views/fakeregfile_128x64_TT.lib", fast = "$views/fakeregfile_128x64_FF.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

# The top's context SRAMs, for the top's bench that tests the slice in place
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# Structure
[[allow]]
what = "constant_output"
names = ["cfg_rdata[23]", "cfg_rdata[31]"]
reason = "no slice register has a field in bit 23 or bit 31, so those read-data bits are always zero"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[7]", "cfg_wdata[23]", "cfg_wdata[31]"]
reason = "no slice register has a field in bit 7, 23 or 31 (the calendar words and the control register leave them unused), so synthesis drops those write-data bits"
