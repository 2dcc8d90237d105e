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
sdc = ["signoff/sbm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["signoff/sbm_top.shift.sdc"]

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

# Ports that the interface specification leaves without function (Interface, sections
# Registers and Grants): APB addresses are byte addresses with bits 1:0 ignored, no register
# field lies above bit 16, hc_cmd_data bits 15:13 and 63:32 are ignored, and no register
# reads a 1 in the read-data bits below, which only ID could set and whose value has them 0.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address and the registers are words: bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field lies above bit 16 (REGION bits 16:8 are the widest), so these write-data bits are ignored"

[[allow]]
what = "unread_input"
names = ["hc_cmd_data[13]", "hc_cmd_data[14]", "hc_cmd_data[15]", "hc_cmd_data[32]", "hc_cmd_data[33]", "hc_cmd_data[34]", "hc_cmd_data[35]", "hc_cmd_data[36]", "hc_cmd_data[37]", "hc_cmd_data[38]", "hc_cmd_data[39]", "hc_cmd_data[40]", "hc_cmd_data[41]", "hc_cmd_data[42]", "hc_cmd_data[43]", "hc_cmd_data[44]", "hc_cmd_data[45]", "hc_cmd_data[46]", "hc_cmd_data[47]", "hc_cmd_data[48]", "hc_cmd_data[49]", "hc_cmd_data[50]", "hc_cmd_data[51]", "hc_cmd_data[52]", "hc_cmd_data[53]", "hc_cmd_data[54]", "hc_cmd_data[55]", "hc_cmd_data[56]", "hc_cmd_data[57]", "hc_cmd_data[58]", "hc_cmd_data[59]", "hc_cmd_data[60]", "hc_cmd_data[61]", "hc_cmd_data[62]", "hc_cmd_data[63]"]
reason = "hc_cmd_data bits 15:13 and 63:32 are ignored by the grant format"

[[allow]]
what = "constant_output"
names = ["apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has a field in these read-data bits, and the ID value 0x5342_4D01 has them 0"

# scan lock-up latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where each slice's scan chain passes into its last top register; they are transparent while clk is low, so the top register takes the slice's bit half a cycle after the slice launches it, and they feed only scan inputs"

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
