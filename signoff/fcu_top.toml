include = "signoff/fcu_top.limits.toml"
design = "designs/fcu_top.json"

[files]
synth = "build/fcu_top/synth.v"
def = "build/fcu_top/final.def"
gds = "build/fcu_top/final.gds"

# Power and IR drop are signed off at line rate, over the window that the
# workload run prints, and not over its whole run, which is mostly the
# pattern load through the register port
[power]
from_ns = "line_rate_from_ns"
to_ns = "line_rate_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/fcu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcu_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The port partition, hardened once and placed four times, with the memories
# inside it. Its Liberty views are written from the final partition with the
# parasitics of the partition's own sign-off run (make views-port).
[[macro]]
name = "fcu_port"
lef = "build/fcu_port/abstract/fcu_port.lef"
gds = "build/fcu_port/final.gds"
lib = { SS = "build/fcu_port/views/fcu_port_SS.lib", TT = "build/fcu_port/views/fcu_port_TT.lib", FF = "build/fcu_port/views/fcu_port_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Drivers and loads at the top pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift every pin counts from the mean scanclk arrival, as the tester
# drives and strobes it
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.acknowledge_level"]
reason = "register port request and acknowledge levels of the four-phase handshake between rclk and hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_rclk_bridge.released", "u_reg_port.u_hclk_bridge.released"]
reason = "release flags of the register port's reset bridge pair"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_address", "u_reg_port.held_wdata", "u_reg_port.response"]
reason = "held request and response, stable while the handshake level that qualifies them crosses"

[[crossing]]
scheme = "other"
from = ["cclk_rst_n", "rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
to = ["u_port*.cclk_rst_n", "u_port*.rx_rst_n"]
reason = "raw resets into the partitions, which synchronize them and are checked at their own level"

[[crossing]]
scheme = "reset"
from = ["cclk_rst_n", "rclk_rst_n"]
reason = "raw resets from outside pins, into the reset synchronizers of the top"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the tester holds the scan inputs in functional use, and with scan_en low no flop takes them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree or edge"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit registers, and the specification has bits 1:0 ignored"
