include = "signoff/sbm_slice.limits.toml"
design = "designs/sbm_slice.json"

[files]
synth = "build/sbm_slice/synth.v"
odb = "build/sbm_slice/final.odb"
gds = "build/sbm_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/sbm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sbm_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and until then the RTL ties scan_out low"

# Every slice port is registered on both sides, and the hub takes 40% of the period outside.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
