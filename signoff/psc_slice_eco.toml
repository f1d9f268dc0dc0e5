include = "signoff/psc_slice.limits.toml"
design = "designs/psc_slice_eco.json"

[vars]
build = "build"

# The patched RTL's synthesis is the reference, and the layout is the base's
# routed slice with the ECO made on it
[files]
synth = "$build/psc_slice_eco/synth.v"
def = "$build/psc_slice_eco/6_final.def"
gds = "$build/psc_slice_eco/6_final.gds"

# Only the ties of the class-to-rank tables change
[frozen]
start = "$build/psc_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO swaps tie cells of the class-to-rank tables in place and routes their nets again, and the macros, pins, clock tree and every other cell stay as the base revision signed them off"

# The specification's limits on the ECO
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# Streams at the die edge, the top's 560 ps port budget and 60 ps for its wires across the edge margin and gating
[[timing.port]]
name = ["ingress*", "egress*"]
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Crossings between a slice and the switch core, across a channel of at most 10 um:
# 300 ps for the sender, 50 ps for the route, 770 ps for the receiver
[[timing.port]]
name = ["offer_*", "insert_*", "release_*", "read_request_*", "read_grant_*", "reader_ready_*", "lane_*", "deliver_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.82]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Crossings to the top's own logic, 250 ps for the sender, 150 ps for the route, 720 ps for the receiver
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.87]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/psc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_slice.shift.sdc"]

# Memories, each with the project's own model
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


# Stream inputs
[[allow]]
what = "unread_input"
names = ["ingress0_tkeep[0]", "ingress1_tkeep[0]"]
reason = "TKEEP is a run of ones from bit 0 on every beat, so bit 0 is always set and the byte count is taken from the other bits"
