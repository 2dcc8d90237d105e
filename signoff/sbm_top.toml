include = ["signoff/sbm_top.limits.toml", "signoff/sbm_top.sources.toml"]
design = "designs/sbm_top.json"
# The top holds four slices besides its own logic, so every tool gets three times its
# usual time.
patience = 3

[files]
synth = "build/sbm_top/synth.v"
odb = "build/sbm_top/final.odb"
gds = "build/sbm_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/sbm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sbm_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "sbm_slice"
lef = "build/sbm_slice/sbm_slice.lef"
gds = "build/sbm_slice/final.gds"
lib = { slow = "build/sbm_slice/sbm_slice_slow.lib", typical = "build/sbm_slice/sbm_slice_typical.lib", fast = "build/sbm_slice/sbm_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top chains are stitched after placement, and until then the RTL ties scan_out low"

# Test ports carry no functional budget, and in shift the tester drives and strobes every port
# at 40% of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, sampled by its own two-stage synchronizer on clk and another on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset, sampled by a two-stage synchronizer on pclk and another on clk"

# apb bridge
[[crossing]]
scheme = "synchroniser"
from = ["apb_req$*"]
modes = ["func"]
reason = "request level of the four-phase handshake, sampled by a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["apb_ack$*"]
modes = ["func"]
reason = "acknowledge level of the four-phase handshake, sampled by a two-stage synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["apb_req_addr*", "apb_req_wdata*", "apb_req_write*"]
modes = ["func"]
reason = "address, data and direction are loaded with the request and held until the acknowledge, and the register file uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["apb_ack_rdata*", "apb_ack_error*"]
modes = ["func"]
reason = "read data and error flag are loaded before the acknowledge and held until the request falls, and the bridge loads them only on the synchronized acknowledge"

# scan inputs into the slices
[[crossing]]
scheme = "other"
from = ["scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]"]
to = ["u_slice*.scan_in*"]
modes = ["func"]
reason = "each drives only a slice's scan_in, which reaches nothing but scan-flop SI pins, and scan_en holds every slice flop on its functional input in this mode; its setup is false here for that reason"
