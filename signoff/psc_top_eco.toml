include = "signoff/psc_top.limits.toml"
design = "designs/psc_top_eco.json"
patience = 3

[vars]
build = "build"

# The top's own logic and layout are the base revision's, copied into the
# ECO top's build folder, and only its GDS takes the ECO slices
[files]
synth = "$build/psc_top/synth.v"
def = "$build/psc_top_eco/6_final.def"
gds = "$build/psc_top_eco/6_final.gds"

# The whole top level is frozen
[frozen]
start = "$build/psc_top/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the functional ECO changes only the slices, so the top keeps the base revision's netlist and layout"

# No cell of the top is added or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Scan chains in functional mode, held to the stream budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks and resets, driven like every other pin
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/psc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_top.shift.sdc"]

# Hardened partitions, the slice from its ECO revision
[[macro]]
name = "psc_slice"
lef = "$build/psc_slice_eco/views/psc_slice.lef"
gds = "$build/psc_slice_eco/6_final.gds"
lib = { slow = "$build/psc_slice_eco/views/psc_slice.ss.lib", typical = "$build/psc_slice_eco/views/psc_slice.tt.lib", fast = "$build/psc_slice_eco/views/psc_slice.ff.lib" }
report = "$build/signoff/psc_slice_eco/report.json"

[[macro]]
name = "psc_switch"
lef = "$build/psc_switch/views/psc_switch.lef"
gds = "$build/psc_switch/6_final.gds"
lib = { slow = "$build/psc_switch/views/psc_switch.ss.lib", typical = "$build/psc_switch/views/psc_switch.tt.lib", fast = "$build/psc_switch/views/psc_switch.ff.lib" }

# Memories inside the slices, each with the project's own model
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/tb/models/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test mode holds both synchronized resets released, and the tester holds the reset pins steady through shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its pin and released through a two-stage synchronizer in its own domain"

# Scan inputs in functional operation
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in", "u_switch.scan_in"]
modes = ["func"]
reason = "scan_in reaches only scan inputs, which scan_en held at 0 deselects, so the functional constraints cut its setup paths; the scan chain trace of make scan-shift fails if scan_in reaches any other pin"

# APB and core handshake, clock-gate force, core state
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_slave.request_toggle", "u_control.u_core_bridge.acknowledge_toggle", "u_control.u_apb_slave.force_on", "u_control.u_core_reset_sync.sync_stage2", "u_slice*.status_built"]
reason = "each is one bit that toggles or changes rarely, carried by a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_slave.request_write", "u_control.u_apb_slave.request_address", "u_control.u_apb_slave.request_data", "u_control.u_core_bridge.response_data", "u_control.u_core_bridge.response_error"]
reason = "the sender holds these words from its toggle until the acknowledge, and the receiver loads them only once the synchronized toggle shows a new request or answer"


# APB inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map is word-aligned, so the two low address bits are not decoded, and no writable register is wider than 16 bits (TICK_INTERVAL), so the upper half of PWDATA is not read"
