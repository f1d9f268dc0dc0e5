include = "signoff/psc_switch.limits.toml"
design = "designs/psc_switch.json"

[vars]
build = "build"

[files]
synth = "$build/psc_switch/synth.v"
def = "$build/psc_switch/6_final.def"
gds = "$build/psc_switch/6_final.gds"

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
sdc = ["constraints/psc_switch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_switch.shift.sdc"]

# Memories, each with the project's own model
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Offers
[[allow]]
what = "unread_input"
names = ["offer_descriptor[29]", "offer_descriptor[30]", "offer_descriptor[31]", "offer_descriptor[69]", "offer_descriptor[70]", "offer_descriptor[71]", "offer_descriptor[109]", "offer_descriptor[110]", "offer_descriptor[111]", "offer_descriptor[149]", "offer_descriptor[150]", "offer_descriptor[151]", "offer_descriptor[189]", "offer_descriptor[190]", "offer_descriptor[191]", "offer_descriptor[229]", "offer_descriptor[230]", "offer_descriptor[231]", "offer_descriptor[269]", "offer_descriptor[270]", "offer_descriptor[271]", "offer_descriptor[309]", "offer_descriptor[310]", "offer_descriptor[311]"]
reason = "bits 31 to 29 of each offer's descriptor hold its source, which the concentrators take from the port that the offer arrives on and write into the inserted descriptor"
